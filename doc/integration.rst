Integration notes
=================

Akaroa-MSF is delivered as one hard block, ``msf_top``, with four hardened copies
of the output-group partition ``msf_group`` inside it. This guide tells you what
you receive, what the chip has to provide around the block and which figures
rest on estimates. Ports and registers are in ``doc/interface.rst``, and the
floorplan, power grid and clock tree in ``doc/floorplan.rst``.

Views
-----

``make handoff`` writes the views of both levels from the routed layouts into
``build/handoff/msf_top`` and ``build/handoff/msf_group``. It needs the outputs
of ``make signoff`` (the extracted parasitics, the tap reports and the flat
timing summary) and stops, naming the target to run, if one is missing. None of
the views is kept in the repository.

=============================  ===========================================================
file                           contents
=============================  ===========================================================
``LEVEL.gds``                  the layout, with the SRAMs' and, for the top, the
                               partitions' layouts merged
``LEVEL.lef``                  abstract: size, pins, and obstructions over every routing
                               layer that the level uses
``LEVEL_slow.lib``,            timing views at 1.08 V and 125 C, 1.20 V and 25 C, and
``LEVEL_typ.lib``,             1.32 V and -40 C, each written in a session of its own from
``LEVEL_fast.lib``             the functional constraints without port drivers, on
                               parasitics extracted for that corner
``LEVEL.v``, ``LEVEL.pg.v``    the final netlist with scan chains and antenna diodes,
                               without and with supply pins
``slow_1p08V_125C.spef``,      the parasitics of the routed level at each corner, from
``typ_1p20V_25C.spef``,        sign-off's extraction, which match ``LEVEL.v``
``fast_1p32V_m40C.spef``
``constraints/``               the SDC of each mode (``LEVEL_func.sdc``,
                               ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``) and the files
                               that they source
``msf_group_budgets.txt``      the partition's port budgets as a table, generated from its
                               SDC by ``scripts/port_budgets.py``
``htree.tcl``                  the script that builds the top's H-tree
``6_taps_slow.csv``,           the four tap arrivals and the band and strip lags of the
``6_taps_fast.csv``            routed top
``flat_timing.csv``            flat timing of both levels, both corners, every mode
=============================  ===========================================================

The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets
each port budget from the register nearest the mean clock arrival (see Clock
below). Your flow needs that file, or a procedure of the same name that returns
``-clock clk -reference_pin PIN`` for that register.

Before the views are copied out, ``make handoff`` reads them back. Each LEF must
hold exactly the routed DEF's pins, on the same layers and rectangles, its size
and an obstruction on every layer that the routes use. Each Liberty view is
timed with the level's own SDC beside the routed block at the same corner on
sign-off's parasitics, and the two must agree within 0.05 ns on every port's
clock-to-output and input setup and hold. Only the functional mode is compared,
because the views are written in that mode and hold no scan paths. Run record
r22 gives the figures.

Outline, pins and layers
------------------------

The block is 2,258.88 x 3,636.36 um. Signals enter and leave on Metal2 to
Metal5 at the edges given in ``doc/floorplan.rst``: the ingress links and the
scan inputs on the north edge, the egress links on the west and east edges
level with their partitions, and the AHB slave, ``rst_n``, ``scan_en``,
``test_mode`` and the scan outputs on the south edge, west of the keep-out. The
clock pin ``clk`` is at the middle of the north edge.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 only for its
power grid and the horizontal runs of its clock tree. The LEF obstructs every
routing layer over the whole block. Do not route chip signals over it.

The supply pins are the ends of the TopMetal2 straps, 4.0 um wide at a 50 um
pitch, on the west and east edges: ``VDD`` at y = 40.78 + 50 k um and ``VSS`` at
y = 15.78 + 50 k um, 72 of each on each edge. Feed every strap end from the
chip's grid. The static IR drop budget is 3% per rail, of which the top's own
grid holds 1% and each partition 2%. Sign-off measured 0.35% at the top and
0.10% inside a partition (run record r22), with the straps fed at these
points.

Monitor keep-out
----------------

The block leaves the 300 x 300 um square on its south edge from x = 1,479.44 to
1,779.44 um empty for the chip's process and temperature monitor. It has no
cells, no rows and no signal or clock routes, and only the top's TopMetal2
supply straps cross it. The LEF shows it obstructed like the rest of the block,
so cut it out of the obstruction by hand if the monitor is to be placed there.
The monitor may use any layer up to TopMetal1 inside the square and must leave
the TopMetal2 straps in place.

Clock
-----

``clk`` is the only clock: 125 MHz in operation, and 50 MHz in scan shift and
capture, on the same pin. The block owns its clock tree
from the pin, an H-tree to the four partitions and the partitions' own trees.
Drive the pin from a buffer no stronger than ``sg13g2_buf_8``.

Every port budget counts from one reference, the same in the top's sign-off,
in the flat run and in these views: the register of the top's own logic (not a
partition's) whose clock arrival, midway between early and late, lies nearest
the mean arrival at all of the top's rising-edge registers. In the hand-off SDC,
``at_mean_arrival clk`` finds that register. Its arrival and the insertion delay
to the latest register are:

==================================  ============  ============
figure                              slow, 1.08 V  fast, 1.32 V
==================================  ============  ============
reference arrival (port budgets)    2.649 ns      1.129 ns
latest register (insertion delay)   2.990 ns      1.296 ns
skew over every register            0.659 ns      0.353 ns
==================================  ============  ============

The figures are those of the flat run of record r22, which times both levels
with their final netlists and sign-off's parasitics. The top's own sign-off
found the same reference arrival (2.649 and 1.128 ns). An input budget is the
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
synchronizer's clear pins, within one 8 ns period. The fabric synchronizes the
release and leaves reset three rising edges after ``rst_n`` rises. An AHB master
on the same reset can start a transfer in the first cycle after the release of
``rst_n``: the slave holds it with ``ahb_hreadyout`` low until the fabric is out
of reset. With ``test_mode`` high every reset comes straight from ``rst_n``,
which is then timed against ``clk`` with the budget above.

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
both levels' final netlists.

Estimates
---------

These figures rest on models rather than on a layout that the block owns:

- every path into or out of an SRAM, and the SRAMs' clock pins, on the SRAMs'
  Liberty models as the kit ships them;
- the top's own sign-off, which times each partition by its timing view; the
  flat run, which times both levels' netlists together, is the check of it;
- the IR drop and current density, on sign-off's static analysis with the
  SRAMs' supply pins as loads, and with the straps fed at their ends;
- the keep-out's contents, which are the chip's.
