r30: spare cells, the plan on trial layouts
==========================================

Release 1.3 folds the table check into ``rtl/`` and implements both levels
again with spare cells (``doc/floorplan.rst``, Spare cells). These runs, on this
machine from the working tree between commits 82aa76a and the release, decided
the plan. Each ran the flow from placement with 8 threads; the figures are the
flow's and the own checks' unless a sign-off run is named.

Partition, first grid
---------------------

The first plan put register groups over a 4 x 5 grid with a 300 um reach, 17
groups, 5,490 um2 (1.21% of the placed standard cells). ``make spares-group``
passed (farthest register 271 um from a spare register) and the failing case
failed on both faults. Equivalence of the routed netlist with its 34 spare
registers passed (registers free, ``scan_en`` = 0). Sign-off's structure check
then stopped at reading the netlist::

    ERROR structure ... Cannot add cell `\spare_000_tiehi_0' because a signal
    with the same name was already created

Each tie cell had the name of its net. The nets are now ``spare_NNN_low_N`` and
``spare_NNN_high_N``; the whole partition sign-off then passed but for
electrical (a scan enable leaf at 1.008 ns against 1.0 ns) and the record,
which a trial configuration has none of. DRC with the kit's extra rules and LVS
passed with the spare cells in.

Top, first and second builds
----------------------------

The first top with groups stopped at the tree stage::

    htree_south (sg13g2_buf_16) overlaps spare_032_dlygate4sd3_0 (sg13g2_dlygate4sd3_1)
    htree_strip (sg13g2_buf_16) overlaps spare_032_inv_1 (sg13g2_inv_1)
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The H-tree's buffers are placed at planned sites at the tree stage, after the
spare cells, so the insertion now keeps clear of those sites
(``SPARE_KEEPOUT``). The second build routed, but its spare check failed: 62
registers stood in the centre channel and the west margin, the farthest
(``u_lookup.table_stage[2]``) 1,350 um from a spare register; and a spare
register's scan input came from a partition's ``scan_out``, which the check
did not know. Register groups now go wherever registers stand, the check
follows the chains through the partitions, and groups may take up to six rows
where the free rows are narrow (the margins are 25.6 um wide).

Review
------

The review of the plan (``doc/design_review.rst``, P1 to P9) found the first
reach optimistic: at sign-off's slow capacitance a NOR2 or XOR2 leg of 300 um
costs 0.55 ns. The reach was derived again from the slack that the register
inputs of these layouts have at the slow corner:

=============================  =========  =====
slack at a register's D input  partition  top
=============================  =========  =====
1.0 ns or more                 99.1%      99.3%
1.3 ns or more                 95.7%      98.7%
1.5 ns or more                 90.8%      98.4%
2.0 ns or more                 76.8%      93.8%
=============================  =========  =====

A fix may take 1.5 ns: 0.2 ns in the gate and 0.65 ns of wire each way. At 1.12
times the flow's capacitance, with the slew held to 0.9 ns, the XOR2 drives 336
um, 280 um between pins at a detour of 1.2 (``scripts/spare_reach.py``). The
grids reach 260 um from each cell's centre; register groups stand only where
registers do, and logic groups elsewhere. The partition got a 4 x 6 grid,
whose lines leave each macro pin channel in one line: 22 groups, 17 of them with
registers, 6,080 um2, 1.33%; farthest register 248 um from a spare register.

Partition ECO
-------------

With the spare cells in, sign-off read a scan enable leaf at 1.008 ns at the
ECO's slew margin of 5%. At 10% the second round left a scan path 0.015 ns short
of hold at sign-off::

    fail hold/func/fast_1p32V_m40C: -0.014661 ns (at least 0),
    u_buffer.bank_din[1]$_DFF_P_/Q to u_buffer.gen_capture[0].capture[9]$_DFF_P_/SCD

The second round now repairs hold on the ends that miss, in function and shift
mode, with 0.02 ns in hand. Sign-off's slack and electrical checks then passed:
setup +0.449 ns, hold +0.025 ns.

Top, congestion
---------------

With the new partition views the top failed global routing::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
    up to 153% near (1137.6, 3139.2) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion ran the whole length of the centre channel. The channel held
1,173 cells against 728 in release 1.2, 92 of them registers (31 before): the
table check, now in the RTL, pulled 60 of the lookup's registers into it, and
their clock branches, the spare registers beside them and the chains overflowed
its vertical tracks. A soft placement blockage now keeps global placement out of
the centre channel. The next build routed (6 gcell edges short at the end of
global routing, none after detailed routing), with sign-off's slack, electrical
and clock checks passing: setup +0.557 ns, hold +0.031 ns. Its spare check
failed on 42 of the lookup's registers that had moved into the channel between
the partition rows, up to 518 um from a spare register, where the keep-out for
the H-tree had left no group; and on the reset of the east margin's spare
register, which the check could not trace through a reset tree of over 30
buffers. That build also failed sign-off's electrical check: the strip's tree
reached those registers from a first stage 930 um down the centre channel
(``htree_strip_delay13896/A`` at 1.058 ns, at most 1.0).

The keep-out now covers each H-tree buffer's site alone, 20 um and two rows
round it; a second soft blockage covers the channel between the partition rows;
and the check traces through up to 400 buffers. The next build left 8 of the
lookup's entry registers in the channels, up to 1,348 um from a spare register:
global placement had put them over a partition, and legalizing moved them to
the nearest rows. The insertion now counts a register over a macro beyond the
macro's nearest edge (25 of 5,710 at the top), and puts a register group at the
middle of the spread of its grid cell's registers, so that it reaches the
outermost; with the mean place instead, one register stood 356 um away.

The last build of this record routed with 20 gcell edges short at the end of
global routing and none after detailed routing. Sign-off's slack, electrical and
clock checks passed (setup +0.878 ns, hold +0.029 ns, skew 0.424 ns), and the
spare check passed: 41 groups, 832 cells, 11,806 um2, 2.46% of the top's
480,332 um2 of placed standard cells; 68 spare registers; the farthest of the
5,665 registers 255 um from a spare register.

Release run, first attempt
--------------------------

``make signoff`` on a clean clone of 3bbcb69 (the first run of r31) failed. The
partition, now built with register groups at the middle of their registers'
spread, failed sign-off's electrical check::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst eco_midway15246/A 1.123 ns (at most 1)

The ECO cuts a long net halfway and times the cut's new nets on estimates; this
one is led round bank 0, which stands flush with the core's east edge. The ECO
now repairs slew to 20% in hand at the cut, and a third round repairs slew, with
15% in hand, and hold on the second round's routes and routes again the nets it
changed (6 in the trial). Sign-off's slack and electrical checks then passed on
the partition: setup +0.152 ns, hold +0.059 ns.

The top failed slack, electrical and clock skew::

    fail setup/func/slow_1p08V_125C: -0.89797 ns (at least 0), ahb_hwdata[15] to
    u_regs.queue_limit[4]$_DFFE_PP1P_/D
    fail slew/func/slow_1p08V_125C: 2 pins over; worst clkbuf_3_0_0_clk_strip/A 1.015 ns
    fail port_skew/func/slow_1p08V_125C/clk: 0.59497 ns (at most 0.5)

Global placement had left 25 registers over the partitions, which legalizing
put into the channels; the strip's tree reached them and the spare registers
beside them over 1,500 um, its late branch took 0.81 ns in one buffer, and the
hold buffers that the late clock called for on the AHB inputs broke setup. The
hook after global placement now moves every register over a partition or in a
channel to its module's area, the band's lower edge for the band's modules and
the strip's upper edge for the strip's (25 moved).

With the registers out of the channels, global routing failed on the centre
channel along its whole length in every build: the synthesized top has 119 nets
between the band's and the strip's modules against 100 in release 1.1, and the
40 um channel's estimated tracks fall short (capacity 19 to 20, use 30 in a
gcell). More rounds of rip-up (100) did not converge. The channels and margins
now keep 5% of Metal2 and none of Metal4 for pin access (the band and the strip
keep 65% and 15%, as before), and global routing may end with congestion, which
the detailed router resolves, as it did for release 1.2's ECO: that build routed
with no violation after detailed routing, and sign-off's slack, electrical,
clock and routing checks passed (setup +0.521 ns, hold +0.030 ns, skew 0.373
ns); the farthest register stood 268 um from a spare register.

Release run, second attempt
---------------------------

The second clean run (f96e88f) and its CI failed the partition's spare check::

    check spares msf_group: register gen_writer[6].u_writer.gen_hold.hold[27]$_DFF_P_ lies 307 um from the
    nearest spare register, over 280 um

A group's target was the middle of the spread of the registers within 50 um of
its grid cell, which pulled it 25 um or more off the cell's centre on the core's
edge; the target is now the spread of the registers inside the cell, and of those
near it only where none stands inside (farthest register 255 um). The partition
built so failed sign-off's electrical check again (``load_slew14975/A`` at 1.321
ns): the third round's repair had buffered a net that the router still led round
bank 0. The third round now first cuts the nets with slow sinks halfway along
their routes, as the second does, and sign-off's slack and electrical checks
passed (setup +0.041 ns, hold +0.049 ns).

The top built on that partition routed clean by the router's count, but
sign-off's check of the routes flagged one Metal5 spacing fault::

    fail rules/Metal_Spacing/Metal5: 1 in routing/violations.txt: u_ingress6.stage[79] at 1022.795 3333.645 um

The net's wire carried a patch 210 by 10 nm (``RECT ( -205 100 5 110 )`` in the
DEF) beside a wrong-way Metal5 jog; the router's own check of the database found
no violation. The stage on the routes now routes again every net with a Metal5
patch under 20 nm (58 in that build, 12 left after it), and sign-off's slack,
electrical, clock and routing checks passed: setup +0.586 ns, hold +0.029 ns,
skew 0.338 ns, farthest register 262 um from a spare register.

Not checked in these runs: the flat run, the hand-off and the whole sign-off of
the top with the final partition; they ran in r31.
