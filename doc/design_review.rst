Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second review of the plan added cases S1 to S4.
Release 1.2's table check was reviewed the same way, against the requirements,
its specification and its ECO plan (run record r27): cases E1 and E2 are that
review's, and E3 to E6 were found while the ECO was built and timed. Release
1.3's spare-cell plan was reviewed by someone who had no part in it, against
the requirements, the specification and the plan, on trial layouts: cases P1
to P9 are that review's. Cases F1 to F5 are faults found in release 1.3 after
its sign-off, in the RTL, a port budget and the flat skew figure. Cases G1 and
G2 are faults found in release 1.4 after its sign-off. Release 1.5's fix of
the AHB port was then reviewed against the requirements and the specification,
independently of its design, by cases worked cycle by cycle and simulated on
the port alone: cases G3 to G7 are that review's, and G8 was found by reasoning
about the fix. Each
row gives the failing case, its severity, the fix now in the design, and the test
or run that covers it. Bench runs are named by their ``+test`` argument (see
``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One output holds ``out_ready`` low, or is offered two cells a cell time. Its
       queue takes all 128 cells in about 125 cell times, after which every copy
       for the other three outputs is dropped as buffer full.
     - medium
     - One queue limit for every output (``QUEUE_LIMIT``, 48 after reset, 1 to
       128). A copy is admitted only below the limit, a refused copy is a
       contention drop, and a cell is taken only for a winner with an admitted
       copy.
     - bench ``r1``
   * - R2
     - With three writer groups, an idle reader given a descriptor by the bypass
       reads word 0 one frame before it is written and sends the previous
       occupant's data.
     - medium
     - A reader starts a cell no earlier than frame G of the cell time in which
       it was written. The design meets this by construction: no descriptor
       reaches a next register before pp = 4, and start chances are frames 2
       and 6. L is also kept at 8 or below.
     - bench ``r2`` (idle output, just reused cell number, every word compared)
   * - R3
     - Counting 12 delay stages in the first plan put word 0 three cycles behind
       the tag, so the crossbar selects came one cycle early and the last word of
       every lane went to the wrong writer.
     - low
     - The pipeline is restated from one count in the specification. The tag is
       at tp = 11 and data word 0 at tp = 13, after the input register and 12
       delay stages, because the lookup slots start at tp = 0.
     - every run compares every word; ``latency`` measures the first word
   * - R4
     - An AHB access in the first cycle after reset completes OKAY and its write
       is lost, and transfers while ``rst_n`` is low are accepted the same way.
     - medium
     - ``ahb_hreadyout`` is low from the first edge after reset assertion until
       every block behind the port is released, except in the ERROR response.
       The address-phase capture has no reset, and a flag that every assertion
       of ``rst_n`` clears at once tells how to answer it. A transfer taken in
       reset at an edge with ``rst_n`` high waits and is carried out; every
       other transfer that a reset meets before it completes gets the ERROR
       response at once (see S2, F1, F2, G1 and G3).
     - bench ``reset``, ``reset_shared``, ``reset_pulse``
   * - R5
     - L above 8 costs a cycle of latency (37 cycles), and winning it back by
       loading the lookup result straight into the band tag leaves about 0.6 ns
       for 1 mm of wire at the slow corner.
     - medium
     - L is set within 4 to 8, and the band tag keeps its own register.
     - bench ``latency``; the lookup path's slack after placement
   * - R6
     - Reset asserted in the middle of a table write changes the SRAM's inputs
       inside its setup or hold window and leaves a partial or misplaced entry.
     - medium
     - Every SRAM input comes from a register without asynchronous reset. The
       table path's enables are cleared by a copy of the reset that is
       synchronized on assertion too (see S3).
     - bench ``r6``
   * - R7
     - An idle output starts a cell only every 16 cycles, so a downstream whose
       ready drops for one cycle in that phase receives nothing.
     - low
     - The interface document gives the sampling edges as offsets from the cell
       boundary.
     - bench ``r7`` (ready toggling at 16 and 32 cycles)
   * - R8
     - The west column, the only north-to-south path past the macros, would carry
       800 to 930 wires on 1,340 tracks if the writers sat in the north region,
       and the descriptor macros side by side are wider than the banks.
     - high
     - Writers, bank control and read data registers sit in the column at the
       mouths of the bank channels. The descriptor macros are a stacked facing
       pair below the banks.
     - global route of the macro-only floorplan with the ``fwd_*`` bundle, in
       ``runs/``
   * - R9
     - SRAM input hold (0.8 to 1.05 ns) and the band hop at the fast corner need
       delay cells worth 2.5 to 3% of cell area, against 2%.
     - medium
     - SRAM clock pins hang off an early branch, and the band's registers are
       clocked from the H-tree's north branch points, a little after the
       partitions' band input registers. Hold-cell area is budgeted by path
       class (see S4 for the size of the lead).
     - hold-buffer area script; flat hold at the fast corner (clock tree stage)
   * - R10
     - A scan link from a north partition's last flop to the south partition's
       first flop misses hold at the fast corner by about 0.5 ns.
     - medium
     - Every chain segment that ends at a level boundary ends in a lockup latch.
     - shift-mode flat hold; scan shift simulation (scan stitching stage)
   * - R11
     - The top band's content fills a 380 um band to 70 to 74%.
     - medium
     - The registers and counters move to the south strip, and the band grows to
       about 420 um.
     - the top's first placement, utilization by region, in ``runs/``
   * - S1
     - Two links of equal priority send to one congested output every cell time.
       Once its queue is at the limit, one place frees a cell time, and with a
       pointer that advances one lane a cell time, link 0 ranks ahead of link 1
       in 15 of 16 cell times.
     - medium
     - Equal priorities rank the least recently admitted lane first, by a
       pairwise order matrix updated once a cell time. The two links take turns.
     - bench ``knockout`` (two-link share)
   * - S2
     - On a shared bus, an AHB write issued in the first cycle after ``rst_n``
       rises completes its address phase while the fabric is still in reset. The
       write is lost, yet the master later sees OKAY. A bench that ties HREADY to
       HREADYOUT hides it.
     - medium
     - The address-phase capture has no reset, so it takes the transfer, which
       is carried out after release while ``ahb_hreadyout`` stays low (see R4).
     - bench ``reset``, with ``ahb_hready`` from another slave
   * - S3
     - Gating ``A_MEN`` with the asynchronously asserted reset can drop it inside
       the SRAM's setup and hold window, so one table copy takes a write and the
       other does not, and links 0-7 and 8-15 then route one connection
       differently.
     - medium
     - The table path (request, address, data, enables) has no asynchronous
       reset. Its enables are cleared by a copy of the reset that changes only at
       clock edges and sees every assertion (see F2), so an issued write completes
       in both copies and only new writes are blocked.
     - bench ``r6``
   * - S4
     - An SRAM clock lead of 0.5 ns uses the whole 0.5 ns skew limit of a
       partition, and with the band's lag of up to 0.3 ns and the tap spread it
       exceeds the 0.8 ns flat limit.
     - medium
     - The partition's SRAM lead is built at about 0.2 ns, and the band's and
       the strip's lags are set on the routes, on sign-off's parasitics, within
       the architecture's 0.1 to 0.3 ns at both corners. Counted over every
       sink, SRAM clock pins included (F5), the flat skew is over the limit at
       the slow corner, and the item is open in ``signoff/pending`` (run record
       r32). A lead of 0.05 ns, tried once, broke the partition's reset
       recovery and was not kept.
     - skew, hold-buffer and flat timing scripts (clock tree stage)
   * - E1
     - A ``rst_n`` pulse that spans one rising edge during a ``TABLE`` read of
       an entry in error: the table path's reset clears the table stages but not
       the read-done register of copy 0, so the read's capture is taken for a
       lookup and the entry is recorded in ``TABLE_ERROR`` without any lookup,
       against "a TABLE read records nothing".
     - medium
     - A lookup in error counts only while the cell timer is locked, which no
       reset leaves set (``hit`` takes ``locked``, an AND3 in the ECO).
     - bench ``parity`` (one-edge reset during a table read); equivalence of the
       ECO'd netlist (r28)
   * - E2
     - The ECO plan's table of edits and its clock paragraph no longer matched
       the script, which copies whole clock branches (26 buffers, not 11 leaves).
     - low
     - The plan (r27) now states the branches, the cells of the change and
       the bound of the goal.
     - r27; ``cells_added`` goal at sign-off (r28)
   * - E3
     - A check of the SRAM's output before the capture register: the SRAM's
       read takes 6.79 ns of the 8 ns at the slow corner, and after routing the
       check missed setup by 1.8 to 4.4 ns.
     - high
     - The check is made on the capture register in the next cycle; slot 7's
       path to the tag registers had 4.3 ns of slack, and the record moved to
       tp = 11.
     - slack at sign-off (r28); bench ``parity``
   * - E4
     - Release 1.1 kept only 19 of copy 1's 32 capture bits, since nothing read
       its reserved bits 18 to 30, so an upset in them could not be seen.
     - high
     - The ECO adds those 13 capture registers on copy 1's capture clock.
     - bench ``parity`` (reserved bit of copy 1); equivalence (r28)
   * - E5
     - Every clock leaf near the new registers held its fanout limit of eight;
       a first attempt hung them on far leaves, with clock slews of 1.8 ns and
       port skew of 1.35 ns.
     - medium
     - New registers hang on copies of their nearest leaf's branch, from the
       lowest net with room.
     - clocks and electrical at sign-off (r28)
   * - E6
     - The capture-mode hold of ``scan_en`` into the reset synchronizer's first
       stage, +0.003 ns in release 1.1, fell to -0.010 ns once the new branches
       loaded the south strip's tree; the flow's repair leaves ``scan_en``
       constant in capture mode and never saw it.
     - medium
     - The ECO's hold repair times ``scan_en`` and ``rst_n`` in capture mode
       from the mean clock arrival, as sign-off does, with 0.03 ns in hand.
       From release 1.3 the flow's stage on the routes does the same
       (``ROUTE_CAPTURE_HOLD_MARGIN``).
     - slack at sign-off (r28, r31)
   * - P1
     - The top's H-tree buffers are placed at planned sites at the tree stage,
       after the spare cells: ``htree_south`` and ``htree_strip`` landed on
       the fixed logic group at the midline of the row channel, and the tree
       stage stopped on two overlaps (DPL-0033).
     - high
     - The insertion keeps out of the tap channels between the outer taps and
       of the midline buffers' sites (``SPARE_KEEPOUT``). The middle of the
       row channel then has no group; its cells are buffers and repeaters of
       the tree and the partitions' pins.
     - the top's tree stage (r30); ``make spares-top``
   * - P2
     - The top has registers outside the band and the strip: release 1.2's
       and the first trial's placers put up to 67 registers in the centre
       channel and 15 in the west margin, up to 1,350 um from a spare
       register, so ``make spares-top`` failed on the first build.
     - high
     - A grid cell takes a register group wherever registers stand within
       50 um of it after global placement, in the channels and margins too.
     - ``make spares-top``, every register within 280 um (r30)
   * - P3
     - The partition's pin channel between banks 0 and 1 had no group: the
       grid's line boundary cut its rows into slivers under the 15% rule, and
       the groups of the line went north of bank 0. The check measured
       registers only, and none stands there.
     - medium
     - The grid has six lines, each pin channel inside one; the channels get
       logic groups. The check gives the farthest working cell from a group
       (252 um in the partition in r30), without judging it; a measure along
       legal paths round the macros was not written.
     - ``make spares-group`` (r30)
   * - P4
     - Spare registers in grid cells without working registers drag the scan
       chains to them: four spare outputs carried 3,417 um of scan wire in the
       first trial, and a fix that loads such an output pays for that wire.
     - medium
     - Register groups stand only where registers stand; elsewhere a logic
       group. The length of a spare register's scan output is not bounded by
       a check.
     - r30, spare output lengths in the trial
   * - P5
     - Release 1.2's own change cannot be built from the spare cells: 13 of
       its 84 registers and 14 of its 92 XOR2 had a spare within 300 um.
     - medium
     - The plan states that a group serves a fix of a few cells and that a
       change of release 1.2's size needs a new placement.
     - ``doc/floorplan.rst``, Spare cells
   * - P6
     - The first reach, 300 um, rested on the flow's wire capacitance and the
       kit's 2.5 ns slew limit: at sign-off's slow capacitance a NOR2 or XOR2
       leg of 300 um costs 0.55 ns, and its slew breaks the design's 1.0 ns
       limit with the flow's allowance for sign-off.
     - medium
     - The reach is derived from the slack that 91% and 98% of the register
       inputs have, at 1.12 times the capacitance, a 0.9 ns slew and a detour
       of 1.2: 280 um between pins.
     - ``scripts/spare_reach.py``; ``make spares-group spares-top``
   * - P7
     - The spare-cell check passed a spare register's reset moved onto a
       working data net and a mirrored spare gate, and would fail after the
       first real fix, with nothing to record which spare cells a fix took.
     - medium
     - The reset is traced back to the root of the working registers' resets,
       the orientation is compared, and ``flow/spares/used.txt`` lists spare
       cells taken by fixes, which are then held to type and place alone.
     - ``make check-spares-fails`` (four faults)
   * - P8
     - The flow's antenna diodes stand only on nets from input ports and
       partition pins, so the group's diode helps a fix only on such a net,
       and only beside the pin.
     - low
     - The integration notes say so; a fix wire into a spare gate keeps to
       the kit's ratio by its own length (about 240 um into a NAND2, NOR2 or
       inverter input on one layer) or by a jump to a higher layer.
     - ``doc/integration.rst``, Spare cells
   * - P9
     - With the spare cells counted, the routed partition has 0.24 points
       left below the 64.5% ceiling of the utilization window, and a group's
       reset net can already hold eight loads, so the register without reset
       cannot take it without breaking the fanout limit.
     - low
     - The window judges the cells that serve the function, and the spare
       cells' share is printed beside it. A fix that gives the register
       without reset a reset takes it through the group's ``buf_2``.
     - ``make floorplan-group-routed``
   * - F1
     - On a shared bus, with a master that is not reset with the fabric, a
       register or table write whose address phase is taken while ``rst_n`` is
       low ends with OKAY after the release and is never carried out, since the
       capture was cleared at every edge with ``rst_n`` low.
     - high
     - The flag that ``rst_n`` clears marks the transfer as taken in reset, and
       the port gives it the two-cycle ERROR response and changes nothing; from
       release 1.5 it does so at once, in reset (G1).
     - bench ``reset_shared``
   * - F2
     - A ``rst_n`` pulse that no rising edge samples, in the data phase of a
       table access, leaves ``ahb_hreadyout`` low for good, because the table
       path's reset never falls and the acknowledge comes while the port is in
       reset. In the first data-phase cycle of a table write it issues the
       write with data that a reset master no longer drives.
     - high
     - The flag that ``rst_n`` clears at once cuts the transfer, and the table
       path's reset is cleared at once in its first stage, so it falls two edges
       after any assertion and cancels what was not yet issued. An access that
       the table path's reset cut is marked as not issued.
     - bench ``reset_pulse``
   * - F3
     - Scan shift entered while cells flow stops the simulation on the RTL's
       assertions, because the clock gates are forced open and gated registers
       take any state.
     - low
     - Every assertion is held off while ``test_mode`` is high.
     - bench ``scan_traffic``, at L = 8 and, from a copy of the RTL, at L = 4
   * - F4
     - The partition was closed for hold on ``band_*`` from 0.1 ns, but promised
       ``fwd_*`` no later than 0 ns, while a south partition's tap may trail the
       north one's by 0.1 ns. The forward hop's hold rested on the top and flat
       runs alone.
     - medium
     - ``fwd_*`` carries an output ``-min`` of -0.2 ns, so the forward data
       reaches the pins no earlier than 0.2 ns after the mean clock arrival, and
       the partition is closed against it (``doc/floorplan.rst``, Partition port
       budgets).
     - partition sign-off, port budgets; flat timing
   * - F5
     - The flat skew left every SRAM clock pin out and took the arrival midway
       between early and late, while the partition's check counts every sink
       at late arrivals (slow) and early ones (fast).
     - medium
     - The flat run measures skew over every sink as the partition check does.
       The figure is over 0.8 ns and stands in ``signoff/pending`` (see S4).
     - ``make flat-timing``
   * - G1
     - On a bus with this slave alone, ``ahb_hready`` is low at every edge of the
       power-up reset, so the address-phase capture keeps its power-up contents.
       Where they look like a transfer taken while ``rst_n`` is low, the port
       answers a transfer that nobody made with a wait and the two-cycle ERROR
       after the release, in about one power-up in three, and a read from the
       first cycle after the release waits two cycles longer.
     - high
     - The port answers every transfer that ``rst_n`` meets at once, in reset
       too, and drops it from the capture at the first edge with ``ahb_hready``
       low, so nothing is kept across the reset. The response registers have no
       reset, and ``error_first`` marks the first ERROR cycle. Whatever the
       registers held at power-on settles within three edges of ``rst_n`` low.
     - ``make ahb-power-up``; bench ``power_up`` and ``power_up_read``
   * - G2
     - The four-state reset check tied ``ahb_hready`` high, so the capture took
       the idle bus in reset and G1 did not show. With ``ahb_hready`` taken from
       ``ahb_hreadyout``, ``ahb_hreadyout`` was unknown in cycle 3.
     - medium
     - The check runs on both buses, at RTL and on the netlists.
     - ``make xcheck-rtl-eco xcheck-netlist-eco``
   * - G3
     - A transfer taken at an edge shortly after ``rst_n`` falls: ``capture_ok``
       is already cleared from the pin while ``capture_in_reset`` still takes
       the synchronized reset as high, so the transfer counted as cut and ended
       OKAY after the release without effect (release 1.4 too).
     - high
     - ``capture_ok`` alone decides: every transfer that ``rst_n`` meets before
       it completes gets the ERROR response. ``capture_in_reset`` is gone.
     - bench ``reset``, ``reset_shared``; the race itself was simulated only in
       the review, with a delay on the synchronized reset
   * - G4
     - A read in its last data-phase cycle when ``rst_n`` falls: the read data
       register was cleared at once while ``ahb_hreadyout`` was not, so the read
       ended OKAY with zero data.
     - medium
     - The read data register has no reset and is cleared at clock edges.
     - bench ``reset_shared``
   * - G5
     - A master on its own reset that selects the port at the first edge of the
       power-on reset, with ``error_first`` set at power-on, sees an ERROR
       response without its first cycle.
     - low
     - None in the RTL: ``doc/interface.rst``, Reset, allows no transfer to the
       port in the first three edges of ``rst_n`` low after power-on.
     - none
   * - G6
     - At gate level, a master that holds a NONSEQ to the port through the reset
       on a bus with this slave alone keeps ``ahb_hreadyout`` unknown in a
       four-state simulation, because the capture, the response and
       ``ahb_hready`` form a loop. Real registers settle.
     - low
     - None: an AHB-Lite master drives IDLE in reset, as the reset check's bench
       does.
     - none
   * - G7
     - With ``test_mode`` high, a ``rst_n`` pulse that no clock edge samples does
       not reach the table path, so a TABLE read that it cuts is acknowledged
       late and the next read returns the previous entry (release 1.4 too).
     - low
     - None in the RTL: ``doc/interface.rst``, Reset, and
       ``doc/integration.rst``, Scan test, ask for ``rst_n`` low across a clock
       edge in scan test.
     - none
   * - G8
     - The response registers take ``rst_sync_n`` and ``rst_top_n``, which fall
       at once with ``rst_n``, as data. An assertion within a register's setup
       window of the edge that takes a wrong-size transfer can leave
       ``ahb_hresp`` and ``error_first`` apart, and the first ERROR cycle then
       lasts two cycles.
     - low
     - None: the response stays an ERROR and ends.
     - none
