Integration notes
=================

Akaroa-MSF is delivered as one hard block, ``msf_top``, with four hardened copies
of the output-group partition ``msf_group`` inside it. This guide tells you what
you receive, what the chip has to provide around the block and which figures
rest on estimates. Ports and registers are in ``doc/interface.rst``, and the
floorplan, power grid and clock tree in ``doc/floorplan.rst``.

Release 1.5
-----------

Release 1.5 mends the AHB slave's answer around a reset (``doc/interface.rst``,
Reset) as an ECO of release 1.4's routed top. For the chip:

- After power-on, and after a scan test, hold ``rst_n`` low for at least three
  rising edges of ``clk`` and keep every master off the port meanwhile. A
  transfer that a reset meets now gets the ERROR response at once, in reset
  too, so a master on a shared bus that keeps running sees the ERROR, never an
  OKAY without effect.
- The partition and its views are release 1.4's. The top's netlist, GDS, SPEF
  and timing views are new (``make handoff`` writes them to
  ``build/handoff_eco``). The ECO moved no cell and kept the ports, the pins
  with their shapes and order, the outline, the clock tree and the monitor
  site's opening, as the ECO's frozen check and the keep-out check show.
- The design is not signed off: three of the project's own checks stand open in
  ``signoff/pending`` (the README lists them).

The ECO adds no register: ``error_first`` takes the register that held
``capture_in_reset``, in its place in the chain, so the chains are release
1.4's:

==========  =====================
chain       release 1.4 and 1.5
==========  =====================
0           716
1           715
2           717
3           716
4           716
5           716
6           716
7           716
==========  =====================

The lengths count the top's own registers on each chain, its 60 spare registers
included; each chain also passes two partitions' chains, of 1,069 or 1,070
registers each (34 spare registers in each partition).

Spare cells
-----------

``doc/floorplan.rst`` (Spare cells) gives the plan: groups of spare cells on a
grid, each register within 280 um of a spare register, every spare input tied
to a tie cell of its group and every output open. The hand-off's
``msf_group_spares.csv`` and ``msf_top_spares.csv`` list every spare cell with
its name, type, group, place, orientation and the net on each pin. The cells are
fixed and dont_touch, named ``spare_<group>_<cell>_<n>``; each group holds two
scan registers (``reg_reset``, on the level's reset tree, and ``reg_noreset``,
RESET_B tied high), XOR2, NAND2, NOR2, AND2, OR2, MUX2, inverters, a ``buf_2``,
a ``buf_8``, a hold delay cell and an antenna diode, or, where no register
stands, a smaller logic group.

To make a fix in metal alone:

1. Pick the nearest group with the cells you need from the report, and list
   every spare cell you take in ``flow/spares/used.txt``, with any tie cell
   whose output you take as a constant.
2. Take a gate's input off its tie net and onto your logic, and give its output
   its loads. Leave every input you do not use tied.
3. A spare register is already on the clock tree, on ``scan_en`` and in a scan
   chain. Move its D pin from the tie net to your logic and give Q its loads: Q
   keeps driving the next scan input, so the chain stays whole. ``reg_reset``
   already has the reset; ``reg_noreset`` needs none. A register that must be
   gated holds its value through the group's MUX2.
4. A wire to or from a group should stay within about 280 um between pins
   (0.65 ns of wire at the slow corner for the weakest gate); a longer one takes
   the group's ``buf_8``. An input reached by a long wire on one layer keeps to
   the kit's antenna ratio for about 240 um into a NAND2, NOR2 or inverter; a
   longer one jumps to a higher layer near the input. The group's diode serves
   a net from a port or a partition pin, placed beside that pin.
5. Sign the result off with a ``[frozen]`` table that keeps ``base_layers`` and
   lets the used spare cells' connections differ, then run ``make spares-group``
   or ``make spares-top``, which hold the rest of the spare cells to the plan.

A group serves a fix of a few cells. A change of release 1.2's size (344 cells,
84 registers) is beyond what the spare cells hold and needs a new placement.

Views
-----

``make handoff`` writes the views of both levels from the routed layouts into
``build/handoff/msf_top`` and ``build/handoff/msf_group``. It needs the outputs
of ``make signoff`` (the extracted parasitics, the tap reports and the flat
timing summary) and stops, naming the target to run, if one is missing. None of
the views is kept in the repository, and none of them names a file of the
machine that built it or needs the sign-off command.

======================================  ===========================================================
file                                    contents
======================================  ===========================================================
``LEVEL.gds``                           the layout, with the SRAMs' and, for the top, the
                                        partitions' layouts merged
``LEVEL.lef``                           abstract: size, pins, and obstructions over every routing
                                        layer that the level uses; at the top, the monitor site
                                        is left open (see Monitor site)
``LEVEL_slow.lib``,                     functional timing views at 1.08 V and 125 C, 1.20 V and
``LEVEL_typ.lib``,                      25 C, and 1.32 V and -40 C, each written in a session of
``LEVEL_fast.lib``                      its own from the functional constraints without port
                                        drivers, on parasitics extracted for that corner
``LEVEL_capture_CORNER.lib``,           the same views in scan capture and scan shift mode, for
``LEVEL_shift_CORNER.lib``              each of the three corners (see Test-mode views)
``LEVEL.v``, ``LEVEL.pg.v``             the final netlist with scan chains and antenna diodes,
                                        without and with supply pins
``slow_1p08V_125C.spef``,               the parasitics of the routed level at each corner, from
``typ_1p20V_25C.spef``,                 sign-off's extraction, which match ``LEVEL.v``
``fast_1p32V_m40C.spef``
``constraints/LEVEL_MODE_CORNER.sdc``   one SDC for each mode (``func``, ``capture``, ``shift``)
                                        and corner (``slow``, ``typ``, ``fast``), nine a level,
                                        each complete in itself (see Constraints)
``msf_group_budgets.txt``               the partition's port budgets as a table, generated from its
                                        SDC by ``scripts/port_budgets.py``
``LEVEL_spares.csv``                    every spare cell: name, type, group, place, orientation,
                                        placement status, dont_touch and the net on each pin
``htree.tcl``                           the script that builds the top's H-tree
``6_taps_slow.csv``,                    the four tap arrivals and the band and strip lags of the
``6_taps_fast.csv``                     routed top
``flat_timing.csv``                     flat timing of both levels, both corners, every mode
======================================  ===========================================================

Constraints
~~~~~~~~~~~

Each SDC is the project's constraints of that mode with the files that they
source written in, and with every port delay's ``-reference_pin`` written out:
the clock pin of the register whose arrival the port budgets count from (see
Clock). That register is found on the routed level at each corner, with
sign-off's parasitics of that corner, and is not the same at every corner, so
read each corner's SDC with that corner's SPEF and Liberty. The register is the
same in every mode of a corner. The first lines of each file name it and give
its clock arrival. Read back in the timer that sign-off uses, with nothing of
the sign-off command loaded, the SDC gives every port path the slack that
sign-off reported within 0.01 ns (see Read-back).

Test-mode views
~~~~~~~~~~~~~~~

The capture and shift views are written from the capture and shift
constraints, each corner in a session of its own. Both hold ``test_mode`` at 1
by case analysis and time ``rst_n``, ``scan_in`` and ``scan_out`` against
``clk`` with the budgets below; the capture views also time ``scan_en``, which
the shift views hold at 1. The functional ports are in them too, timed at the
test clock. Their library and cell
names are those of the functional view, so load one mode's views in a session.
The top's test-mode views are written with the partitions' views of the same
mode, so that the top's scan enable and reset reach the partitions' registers
as on the chip.

Read-back
~~~~~~~~~

Before the views are copied out, ``make handoff`` reads them back:

- each LEF must hold exactly the routed DEF's pins, on the same layers and
  rectangles, its size and an obstruction over the routed metal of every layer
  that the routes use; at the top it must leave the monitor site open below
  TopMetal2, obstruct on TopMetal2 exactly the supply straps that cross it, and
  still cover all routed metal round it;
- each Liberty view, in each of the three modes, is timed with the hand-off SDC
  of its mode and corner beside the routed block on sign-off's parasitics, and
  the two must agree within 0.05 ns on every port's clock-to-output and input
  setup and hold;
- every port path is timed under the hand-off SDC in the timer that sign-off
  uses, and each endpoint's slack must be sign-off's within 0.01 ns;
- no file may hold an absolute path of the build machine.

Each check is also run on a bad input and seen to fail: a LEF pin moved by
2 um, a LEF with no TopMetal1 obstruction, a monitor site covered on Metal3, an
opening 20 um wider than the site, straps left unobstructed, a view with one
port's arcs half as long again, an SDC naming a register 0.02 ns from the
reference, an SDC that loads the sign-off command's procedures, and a view
folder with absolute paths.
Run record r32 gives release 1.4's figures: the views within 0.033 ns of their
routed blocks in every mode and corner, and the port slacks within 0.0001 ns of
sign-off's. The
read-back also holds each level's spare-cell report in the hand-off folder to
the routed layout (``scripts/check_spares.py``).

Outline, pins and layers
------------------------

The block is 2,258.88 x 3,636.36 um. Signals enter and leave on Metal2 to
Metal5 at the edges given in ``doc/floorplan.rst``: the ingress links and the
scan inputs on the north edge, the egress links on the west and east edges
level with their partitions, and the AHB slave, ``rst_n``, ``scan_en``,
``test_mode`` and the scan outputs on the south edge, west of the keep-out. The
clock pin ``clk`` is at the middle of the north edge.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 only for its
power grid and the horizontal runs of its clock tree; the tree's two vertical
runs lie on TopMetal1 in the centre channel. The LEF obstructs every routing
layer over the whole block but the monitor site. Do not route chip signals
over it.

The supply pins are the ends of the TopMetal2 straps, 4.0 um wide at a 50 um
pitch, on the west and east edges: ``VDD`` at y = 40.78 + 50 k um and ``VSS`` at
y = 15.78 + 50 k um, 72 of each on each edge. Feed every strap end from the
chip's grid. The static IR drop budget is 3% per rail, of which the top's own
grid holds 1% and each partition 2%. Sign-off measured 0.37% at the top and
0.12% inside a partition (run record r32), with the straps fed at these
points.

Monitor site
------------

The block leaves the 300 x 300 um square on its south edge from x = 1,479.44 to
1,779.44 um and y = 0 to 300 um empty for the chip's process and temperature
monitor. It has no cells, no rows and no signal or clock routes, and only the
top's TopMetal2 supply straps cross it. The square is set once in the flow
(``flow/msf_top/keepout.mk``), and the floorplan, the LEF writer and the checks
all take it from there.

The top's LEF shows the square as free: no obstruction inside it on Metal1 to
TopMetal1 or on the vias up to TopVia2, and no pin. On TopMetal2 it obstructs
only the twelve supply straps that cross the square from west to east, each
4.0 um wide: ``VSS`` centred at y = 15.78, 65.78, 115.78, 165.78, 215.78 and
265.78 um, and ``VDD`` at y = 40.78, 90.78, 140.78, 190.78, 240.78 and
290.78 um. Inside the square the straps have no vias down to TopMetal1. Round
the square everything is obstructed as before. Place the monitor from the LEF
as delivered: it may use any layer up to TopMetal1 inside the square, may
take its supply from the straps through its own TopVia2 vias, and must leave
the straps in place.

``make keepout-top`` checks the routed top's database for cells, rows and
routed wires inside the square other than the TopMetal2 supply, and fails on a
copy with a Metal3 signal wire drawn into it (``make check-keepout-fails``).
In run records r26, r29, r31 and r32 it found nothing in the square but the twelve
straps.

Clock
-----

``clk`` is the only clock: 125 MHz in operation, and 50 MHz in scan shift and
capture, on the same pin. The block owns its clock tree
from the pin, an H-tree to the four partitions and the partitions' own trees.
Drive the pin from a buffer no stronger than ``sg13g2_buf_8``.

Every port budget counts from one reference, the same in the top's sign-off,
in the flat run and in these views: the register of the top's own logic (not a
partition's) whose clock arrival, midway between early and late, lies nearest
the mean arrival at all of the top's rising-edge registers. The hand-off SDC of
each corner names that register's clock pin as the ``-reference_pin`` of every
port delay:

======  ==============================================  ===============
corner  reference register (clock pin ``CLK``)          clock arrival
======  ==============================================  ===============
slow    ``u_ahb_port.ahb_hrdata[21]$_DFF_PP0_``         2.734 ns
typ     ``u_regs.g_counter[31].value[17]$_DFFE_PP0P_``  1.721 ns
fast    ``u_ingress2.stage[11]$_DFF_P_``                1.158 ns
======  ==============================================  ===============

Several registers lie within a picosecond of the mean, so the one named may
differ from corner to corner; your flow should take the name from the SDC of
the corner that it times rather than choose its own. The insertion delay to the
latest register and the skew are:

==================================  ============  ============
figure                              slow, 1.08 V  fast, 1.32 V
==================================  ============  ============
reference arrival (port budgets)    2.734 ns      1.158 ns
latest register (insertion delay)   3.064 ns      1.323 ns
skew over every sink                0.932 ns      0.361 ns
skew over the registers alone       0.761 ns      0.304 ns
==================================  ============  ============

The figures are release 1.4's, from the flat run of record r32, which times both
levels
with their final netlists and sign-off's parasitics; the arrivals in the first
table are the top's own, from the same parasitics. An input budget is the
latest arrival at the pin after the reference register's clock edge, and an
output budget the time that the chip's path needs after the pin before its
capturing register, counted the same way:

==============================  ============================  ==========  ===========
ports                           edge                          input (ns)  output (ns)
==============================  ============================  ==========  ===========
``in_*``                        north                         3.6
``out_*``                       west (links 0-3, 8-11),                   3.2
                                east (links 4-7, 12-15)
``out_ready``                   with its link                 3.2
``ahb_*``                       south, west of the keep-out   4.4         4.4
``scan_en``, ``test_mode``      south                         4.0
``scan_in``                     north                         4.0
``scan_out``                    south                                     4.0
``rst_n``, test modes only      south                         4.0
==============================  ============================  ==========  ===========

Every input may change at the reference edge itself (a minimum delay of 0), and
every output holds until then.

Reset
-----

``rst_n`` may be asserted at any time. Its assertion reaches only the reset
synchronizer's clear pins and the AHB port's capture flag, within one 8 ns
period. The fabric synchronizes the
release and leaves reset three rising edges after ``rst_n`` rises. An AHB master
on the same reset can start a transfer in the first cycle after the release of
``rst_n``: the slave holds it with ``ahb_hreadyout`` low until the fabric is out
of reset. With ``test_mode`` high every reset comes straight from ``rst_n``,
which is then timed against ``clk`` with the budget above. The assertion of
``rst_n`` changes ``out_valid`` and ``out_soc`` between clock edges, so a sink
that is not reset with the fabric must tolerate a cell cut short. The AHB
outputs change only at clock edges.

The AHB port's capture and response registers have no reset. After power-on and
after a scan test, hold ``rst_n`` low and keep every master off the port for as
many edges as ``doc/interface.rst``, Reset, asks.

Scan test
---------

Hold ``test_mode`` high for the whole of a scan test. ``scan_en`` high shifts
the eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 50 MHz.
Chain *c* runs through the top band, chain *c* mod 4 of the north and then the
south partition of its column (chains 0 to 3 west, 4 to 7 east), and the south
strip. Every chain segment that leaves a level ends in a lockup latch, so shift
hold does not depend on the spread of the clock taps. ``scan_out`` is held low
while ``test_mode`` is low, so it does not toggle in normal operation and needs
no timing there. ``make scan-shift`` shifts a pattern through every chain of
both levels' final netlists. The RTL's assertions are held off while
``test_mode`` is high, because scan leaves every register in any state. Assert
``rst_n`` before you lower ``test_mode``, since the state is undefined until then. With
``test_mode`` high the table path takes ``rst_n`` only at rising edges of ``clk``,
so a reset in scan test must span one.

Estimates
---------

These figures rest on models rather than on a layout that the block owns:

- every path into or out of an SRAM, and the SRAMs' clock pins, on the SRAMs'
  Liberty models as the kit ships them. The kit characterizes its SRAMs' fast
  corner at 1.32 V and -55 C, and its cells' at 1.32 V and -40 C; it has no
  SRAM view at -40 C. The flow and the fast-corner views, the flat run and
  sign-off all read the SRAMs' 1.32 V, -55 C Liberty with the cells' 1.32 V,
  -40 C Liberty: the flow, the views and the flat run take the kit's files, and
  sign-off takes the 256x64 SRAM's from the flow's platform folder, whose copy
  differs from the kit's only in the unit of one pin's capacitance limit. The
  SRAMs' fast figures are therefore those of a colder die than the cells';
- the top's own sign-off, which times each partition by its functional timing
  view, in the test modes too; the flat run, which times both levels' netlists
  together in every mode, is the check of it;
- the IR drop and current density, on sign-off's static analysis with the
  SRAMs' supply pins as loads, and with the straps fed at their ends;
- the keep-out's contents, which are the chip's.
