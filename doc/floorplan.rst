Floorplan and clocking
======================

The fabric is one top level and four placed copies of the output-group partition
``msf_group``. The die is 2,258.88 x 3,636.36 um. From north to south it holds the
top band with the ingress controllers, the lookup and the band registers, the two
north partitions, the two south partitions and the south strip with the AHB port,
the registers and the monitor's keep-out. The partitions stand two by two on the
die's vertical midline with 40 um channels between them. Each north partition
forwards the band to the partition below it across the horizontal channel.

You build the layout with ``make flow``, which synthesizes both levels, places
the partition, writes its abstract and places the top. ``tools/README.rst`` says
which tool runs each step. The scripts named below are in ``flow/``, and every
size quoted here is set in them or in ``flow/*/config.mk``.

Partition
---------

Outline
~~~~~~~

The partition is a rectangle 1.3 times as tall as wide at 62% utilization. Its
outline was derived from the first placement of the synthesized RTL, with
L = 8 (run record r02):

=========================================================  ==============
item                                                       area (um2)
=========================================================  ==============
four 256x64 banks, 784.48 x 118.78 um                      372,722
two 256x32 descriptor macros, 416.64 x 118.78 um           98,977
standard cells at placement, port buffers and repair in    370,035
scan flip-flops in place of 3,936 plain ones               57,100
clock tree, timing repair and hold buffers (5%)            21,400
total                                                      920,200
core at 62%                                                1,484,200
=========================================================  ==============

A core of that area 1.3 times as tall as wide is 1,068.5 x 1,389.1 um. The width
is rounded up to 1,069.44 um (2,228 sites), an even number of 0.48 um tracks, so
that the centre of the north edge lies on a Metal2 and Metal4 track. The height
is 369 rows of 3.78 um, 1,394.82 um. The die adds ten sites (4.8 um) on the west
and east and one row on the south and north, 1,079.04 x 1,402.38 um, whose height
is 1.2997 times its width.

Utilization is the area of the standard cells, fill cells left out, and of the
macros over the area of the core (the rows' bounding box, 1,491,676 um2). The
placed partition is 62.1% full. The clock tree, its repairs, the ECO and the
183 input buffers beside the pins bring the routed partition to 63.9% (run
record r22).

Macros
~~~~~~

The macros are found by their master names, placed and fixed by
``flow/msf_group/floorplan.tcl``. All SRAM pins lie on one edge, so each pair
faces one shared pin channel of 90.72 um: the upper macro is placed R0 with its
pins down, the lower one MX with its pins up. Pairs stand back to back 22.68 um
apart, which the halos fill. The four banks are stacked against the east edge of
the core, upper pair first in name order, and the descriptor pair sits below them
flush with the south-east corner, since side by side the two descriptor macros
would be wider than the banks.

===============================  ======  ==================  ================
macro                            orient  lower left (um)     pins face
===============================  ======  ==================  ================
``u_buffer.u_bank0``             R0      289.76, 915.20      channel below
``u_buffer.u_bank1``             MX      289.76, 705.70      channel above
``u_buffer.u_bank2``             R0      289.76, 564.24      channel below
``u_buffer.u_bank3``             MX      289.76, 354.74      channel above
``u_desc_queue.u_desc0``         R0      657.60, 213.28      channel below
``u_desc_queue.u_desc1``         MX      657.60, 3.78        channel above
===============================  ======  ==================  ================

Rows are cut 20 um around every macro (``flow/msf_group/rows.tcl``), so no cell
enters a halo. Each pin channel has a soft placement blockage, which keeps the
placer's other logic out of it and leaves its mouth to the registers at the SRAM
pins.

The column west of the banks is 284.96 um wide, 264.96 um of it outside the
halos, with 1,187 upright tracks on Metal2 and Metal4. It is the only north to
south path past the macros, because the SRAMs block Metal1 to Metal4 and Metal5
runs east to west. The north region above the banks' halo is 344.6 um tall and
holds the band input registers and the concentrator. Run record r01 gives what
the column carries at global route.

Pins
~~~~

Pins are placed by ``flow/msf_group/pins.tcl`` on Metal2 to Metal5, on tracks.
The band lanes sit in the west part of the north edge, lane by lane, and each
forwarded bit leaves on the south edge straight below its band bit, so that the
partition below receives it across the 40 um channel without a jog. The south
edge is free of macros there, since the descriptor pair starts at x = 657.6 um.

=======  ==============================================  ===========================================
edge     ports                                           place (um from the west or south corner)
=======  ==============================================  ===========================================
north    ``clk``                                         539.52, the exact centre, Metal4
north    ``band_*``, 28 pins a lane, lanes 0 to 15       24.0 to 453.1, 0.96 pitch, Metal2 and Metal4
north    ``scan_in[3:0]``                                458.4 to 467.0
north    ``rst_n``, ``scan_en``, ``test_mode``,          1,011.8 to 1,052.2, toward the top's
         ``queue_limit[7:0]``, ``drop_pulse[3:0]``       centre channel
south    ``fwd_*``, below their band bits                24.0 to 453.1
south    ``scan_out[3:0]``, below ``scan_in``            458.4 to 467.0
west     ``out_*`` and ``out_ready`` of outputs 0 to 3   254.5 to 458.6, 2.52 pitch, Metal3 and Metal5
=======  ==============================================  ===========================================

Placed MY, the east partitions present their egress pins on the die's east edge,
and the clock pin stays at the centre of the north edge.

Global placement pulls the buffer of an input port toward its loads, on the
band lanes up to 800 um from the pin. A timing view lumps the wire that a port
drives into the pin's capacitance, which put the partition's view up to 0.1 ns
off the routed block at the slow corner (run record r22). The ECO therefore
puts a buffer beside the pin of every input whose farthest load lies more than
100 um away, 183 of them, as its last edit.

The banks and the descriptor macros stand flush with the core's east edge, and
the 4.8 um margin between that edge and the die's holds no pin. Global routing
counts the few vertical tracks there and sends nets up the margin past the
banks, which the detailed router cannot follow: one came back 2.9 mm long for a
0.2 mm hop. The ECO therefore blocks the margin to Metal2 and Metal4 beside
those macros while it routes, so that it cuts slow nets on the routes that the
detailed router takes, and removes the blockages before it writes the database
(run record r32).

.. figure:: images/msf_group_floorplan.png
   :width: 500

   The routed partition (``make pictures``): the four banks against the east
   edge and the descriptor pair below them in blue, their pin channels hatched,
   the placed cells in grey and the upper levels of the clock tree in red. The
   band lanes enter on the north edge, the forwarded lanes leave on the south
   edge and the egress links on the west edge.

Power grid
~~~~~~~~~~

``flow/msf_group/pdn.tcl`` builds Metal1 rails on the rows and TopMetal1 straps
2.2 um wide at a 75.6 um pitch for each supply, joined to the rails by via
stacks. The TopMetal1 straps are the partition's supply pins. A macro grid puts
Metal5 straps 2.0 um wide at a 20 um pitch across each SRAM, over its upright
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and joins them to Metal4
below and TopMetal1 above. The partition holds 2.0% of the 3% static drop limit.

Top
---

.. figure:: images/msf_top_floorplan.png
   :width: 600

   The routed top (``make pictures``), each partition drawn from its own DEF:
   SRAMs in blue, partition outlines in black, placed cells in grey, the H-tree
   in red, placement blockages hatched green and the monitor keep-out hatched
   orange. The power grids are left out.

Die
~~~

The die is built up from the partition, 1,079.04 x 1,402.38 um:

=====================================  ============  ===========================
item                                   size (um)     note
=====================================  ============  ===========================
west and east margins                  30.40 each    egress port buffers
partition columns                      1,079.04      two
centre channel                         40.0          repeaters, H-tree trunk
die width                              2,258.88      midline at 1,129.44
south strip                            330.0         AHB port, registers, keep-out
partition rows                         1,402.38      two
channels between rows and to the band  40.0 each     tap buffers
top band                               421.6         to the die's north edge
die height                             3,636.36      960 rows of core
=====================================  ============  ===========================

``flow/msf_top/floorplan.tcl`` places ``u_group0`` (north-west) and ``u_group2``
(south-west) R0 at x = 30.40 um, and ``u_group1`` (north-east) and ``u_group3``
(south-east) MY at x = 1,149.44 um, with the south row at y = 330.0 um and the
north row at y = 1,772.38 um. Top rows are cut only 2 um around the partitions,
so that the 40 um channels keep their rows.

Soft placement blockages cover the centre channel between the strip and the
band and the channel between the partition rows
(``flow/msf_top/strip_region.tcl``), so that global placement leaves them to the
H-tree, the repeaters that repair adds later and the spare cells. Without them
the placer pulled 60 of the lookup's table-check registers into the centre
channel, whose vertical tracks their clock branches overflowed at global
routing, and with the centre channel alone blocked it put 42 of them into the
other channel, where the strip's tree reached them through a 930 um wire (run
record r30).
Registers that global placement still leaves over a partition are moved to their
module's area before legalizing (``flow/msf_top/global_place.tcl``): the band's
lower edge for the band's modules, the strip's upper edge for the strip's. The
centre channel carries every net between band and strip, 119 in the synthesized
netlist against 100 in release 1.1, so global routing keeps only 5% of Metal2 and
none of Metal4 there for pin access (``flow/msf_top/pre_grt.tcl``), against 65%
and 15% in the band and the strip, and may end with congestion that the detailed
router then resolves.
After detailed routing the stage on the routes takes up and routes again every
net that carries a Metal5 patch under 20 nm (``scripts/thin_patches.py``): the
router passes such patches, but read back from the DEF one of them stood as a
10 nm step that sign-off's check of the routes flagged as Metal5 spacing (run
record r31). The stage also repairs capture mode's setup on ``scan_en`` up to
the band, which the function mode holds constant, and repairs slew once more on
the final routes (run record r32).

The two table SRAMs of ``msf_lookup`` stand R0, pins down toward the lookup logic
and the band registers, either side of the centre channel's line with 80 um
between them, their lower edges at y = 3,341.24 um. Rows are kept 20 um from
them by placement blockages.

The keep-out for the process and temperature monitor is the 300 x 300 um square
on the south edge centred 500 um east of the midline, x = 1,479.44 to
1,779.44 um. It has a placement blockage, routing obstructions on Metal1 to
TopMetal1, and no rows, so that only the TopMetal2 grid crosses it. The south
partitions start 30 um above it. Its position is set once, in
``flow/msf_top/keepout.mk``, for the floorplan scripts, the LEF writer and the
checks; ``make keepout-top`` checks the routed top's database for anything in
it but the TopMetal2 supply.

Pins
~~~~

=======  ===================================================  ======================================
edge     ports                                                place
=======  ===================================================  ======================================
north    ``clk``                                              1,129.44 um, the midline
north    ``in_data``, ``in_valid``, ``in_soc`` of link i      centred in the i-th sixteenth of the
                                                              array's width, 2.88 um pitch
north    ``scan_in[c]``                                       beside link 2c, over its column
west     links 0 to 3 and 8 to 11 with ``out_ready``          level with the partitions' pins
east     links 4 to 7 and 12 to 15 with ``out_ready``         level with the partitions' pins
south    AHB, ``rst_n``, ``scan_en``, ``test_mode``,          990 to 1,269 um, west of the keep-out
         ``scan_out``
=======  ===================================================  ======================================

Power grid
~~~~~~~~~~

``flow/msf_top/pdn.tcl`` builds Metal1 rails in the top's own rows, TopMetal1
straps 2.2 um wide at a 37.8 um pitch, close enough that each 40 um channel holds
one of each supply, and TopMetal2 straps 4.0 um wide at a 50 um pitch over the
whole die, whose ends on the die edges are the fabric's supply pins. A macro grid
joins the partitions' TopMetal1 pins to the TopMetal2 straps that cross them, and
another gives the table SRAMs the same Metal5 straps as in the partition. The top
holds 1.0% of the static drop, so the two levels add up to the 3% limit. Signals
route on Metal2 to TopMetal1; TopMetal2 is left to the grid and the clock tree's
trunks.

Clocking
--------

The clock pin is at the middle of the die's north edge, and each partition's
clock pin at the exact centre of its north edge, mirrored or not. The four taps
therefore lie 559.52 um either side of the midline (x = 569.92 and
1,688.96 um), two in the channel above the north row and two in the channel
above the south row.

The top's H-tree (``flow/msf_top/htree.tcl``) runs from a root buffer beside the
clock pin down the centre channel to a centre buffer midway between the tap
rows, then to two branch buffers, and from each along a horizontal run with a
repeater halfway to the tap buffers above the partitions' clock pins. All four
root-to-tap paths pass the same cells, and the tree is kept out of timing
repair. The trunks are drawn just before detailed routing
(``flow/msf_top/trunk_routes.tcl``): the vertical runs on TopMetal1 in the
centre channel (1,155 and 1,444 um), the horizontal runs on TopMetal2 between
the grid's straps (563 um for each branch net and 278 to 283 um for each
repeater's run), each reached from its buffers by a via stack and a short
Metal5 jog. Drawn before global routing, they took away the global router's
last way out of the top's congestion. Once drawn they are made special nets, so
that the detailed router leaves them in place, and the router's own per-net
layer setting keeps every other net on Metal2 to TopMetal1. The stage on the
routes draws them again as ordinary wires for each extraction and makes them
special around each of its detailed routes. Without that the router had ripped
up the two vertical runs in its first pass and routed them again on Metal2 to
Metal5 (run record r21; r22 kept them by chance, run record r23). ``make
trunk-layers`` measures each trunk on the routed database and wants 95% of its
length on TopMetal1 and TopMetal2: in run record r26 they lay 98.4%
(``clk_centre``) to 99.9% there, the rest being via stacks and jogs.
The four root-to-tap paths share those two nets, so their delay is common to
all four taps.

Side buffers at the branch points feed the top band's and the south strip's own
trees, delayed so that those registers lag the partitions' by 0.1 to 0.3 ns at
both corners (``flow/msf_top/branches.tcl`` at the tree stage, and again on the
routes by ``flow/msf_top/route_branches.tcl``). The delay stages slow 2.4 times
from the fast to the slow corner and the partitions' trees 2.3 times, so a lag
of 0.1 ns at the fast corner comes with 0.25 to 0.3 ns at the slow one; the
plan's narrower 0.1 to 0.2 ns could not be held at both corners. The tree stage
aims at 0.1 to 0.2 ns, since the trunks, drawn just before detailed routing,
make the taps earlier and raise the lags. On the routes the stages are chosen
again in rounds, each timed on an extraction that equals sign-off's (the same
extractor, cut resistance and capacitance spread by corner), until the lags lie
in the window. The same stage then reads the port budgets again against the
clock as routed and repairs slew, load and hold in every mode. The
partitions' own tree delay comes from their timing view of each corner, looked
up at that corner's slew at the clock pin. The band lags 0.268 ns slow and
0.111 ns fast, the strip 0.238 ns and 0.128 ns (run record r26).

Inside the partition the tree starts at the north clock pin, balanced with no
skew on purpose. Each SRAM's clock pin hangs off the tree net that leads the
registers at its pins by about 0.2 ns at the slow corner
(``flow/msf_group/cts_post.tcl``, run record r08), not the 0.5 ns of the first
plan, which would have used the whole 0.5 ns skew limit. The table SRAMs at the
top hang off a node about 0.4 ns ahead of the band's registers.

Partition port budgets
----------------------

The partition's port budgets count, like the top's, from the mean clock arrival
at its registers. Each input budget is the latest arrival at the partition pin,
and each output budget the time that the path outside the pin needs before the
capturing register, both after that mean. The figures below use the slow corner:
0.3 to 0.45 ns clock to output for a flip-flop, and about 0.45 ns a millimetre
for buffered wire on Metal2 to Metal4. The tap arrivals match within 0.1 ns, and
the top band's registers are clocked 0.1 to 0.3 ns after the partitions' band
input registers. The -min of an input is the earliest arrival after that mean,
and an output's -min is minus the earliest arrival it must keep to. It is 0 for
every port but the band and the forward hop below.

==================  =====  ==========  ===================================================================
ports               kind   max (ns)    derivation
==================  =====  ==========  ===================================================================
``band_*``          in     2.6         top band register 0.3 late, clock to output 0.45, up to 1.2 mm of
                                       buffered wire to both north partitions 0.55 plus fan-out, about
                                       1.5; 2.6 also covers the forward hop below
``fwd_*``           out    5.6         the hop must arrive at the south partition within its band budget:
                                       8.0 - 2.6 + 0.15 (channel and tap spread) rounds to 5.6, which
                                       leaves 2.15 for clock to output and 1.5 mm of column inside
``out_*``           out    3.8         the top's 3.2 at the die pin, 0.3 for 30 um and a port buffer,
                                       0.3 for the partition's mean arrival against the top's
``out_ready``       in     3.8         the top's 3.2 at the die pin plus the same 0.6
``drop_pulse``      out    3.0         about 3.1 mm of buffered wire to the counters in the south strip
                                       (1.6), their setup and the clock offset
``queue_limit``     in     3.0         ``msf_regs`` in the south strip: clock to output and 3.1 mm
``rst_n``           in     3.0         the released reset from the top's synchronizer, as above; 6.0 in
                                       capture and shift, where it comes from the pin through the bypass
``scan_en``,        in     6.0         the top's 4.0 at the pin and 3.1 mm
``test_mode``
``scan_in``         in     1.0 (fall)  launched on the falling edge by the lockup latch that ends the
                                       segment above
``scan_out``        out    2.0         60 um to the first flip-flop below, from this level's lockup latch
==================  =====  ==========  ===================================================================

The band and forward budgets are chosen together, because the same partition
launches the forward hop and captures it: the north partition's ``fwd_*`` output
budget plus the south partition's ``band_*`` input budget, less the channel and
the tap spread, fills the period. At placement the forward paths leave the north
partition at 1.9 ns, inside their 2.15 ns.

The hop's hold budget composes the same way. The south partition is closed for
hold with its ``band_*`` inputs arriving no earlier than 0.1 ns after its mean
clock, the later top band's clock gives it that on the band, and its tap may
trail the north partition's by up to 0.1 ns. The north partition must therefore
keep its ``fwd_*`` data from reaching its pins earlier than 0.1 + 0.1 = 0.2 ns
after its own mean, so ``fwd_*`` carries an output -min of -0.2 ns and every
partition is closed against it. The channel's wire only adds to the margin.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix after tape-out can be made in the metal layers alone.
Release 1.2's change (run record r27) is the model of what such fixes are made of: XOR2 trees, NAND, NOR, AND and
OR gates, multiplexers, inverters, buffers, registers with and without reset, tie cells and clock buffers. The
groups hold those cells, on a grid fine enough that a fix's wire stays within what a path can afford at 125 MHz.
A group serves a fix of a few cells; a change of release 1.2's size (344 cells, 84 registers) is beyond what the
spare cells can hold and needs a new placement. The cells are put in by ``flow/spares/insert.tcl``, with the
contents and the reach set once in ``flow/spares/cells.mk`` and each level's regions in its ``config.mk``.

Contents
~~~~~~~~

A register group stands where the level's registers stand; a logic group, without registers, where none do (the
partition's pin channels between facing macros, most of the top's channels), so that no spare register drags a
scan chain or a clock branch into an area with no register of its own.

============================  ========  =====  =========  ==============================================
cell                          register  logic  um2 each   why
============================  ========  =====  =========  ==============================================
``sg13g2_sdfrbpq_1``, reset   1         --     63.50      a register on the level's reset tree
``sg13g2_sdfrbpq_1``, none    1         --     63.50      a register without reset, RESET_B tied high, as
                                                          synthesis builds one
``sg13g2_xor2_1``             2         1      14.52      parity and compare trees (92 XOR2 in release 1.2)
``sg13g2_nand2_1``            2         1      7.26       decode and gating
``sg13g2_nor2_1``             2         1      7.26       gating (release 1.2 gated ``valid`` with a NOR2)
``sg13g2_and2_1``             1         --     9.07       enables
``sg13g2_or2_1``              1         --     9.07       flag ORs
``sg13g2_mux2_1``             1         --     18.14      a register's hold or load multiplexer
``sg13g2_inv_1``              2         2      5.44       polarity
``sg13g2_buf_2``              1         2      9.07       repeater, fanout split
``sg13g2_buf_8``              1         1      23.59      clock buffer for a new leaf, strong repeater
``sg13g2_dlygate4sd3_1``      1         1      16.33      hold delay on a short new path
``sg13g2_antennanp``          1         1      5.44       antenna diode for a long fix wire
``sg13g2_tielo``              4         2      7.26       ties every input low, seven loads each
``sg13g2_tiehi``              1         --     7.26       ties the register without reset
total                         22 cells  12     323 / 118
============================  ========  =====  =========  ==============================================

Every input is tied: the gates' inputs, the diode and the registers' D pins to a tie-low cell of the group, the
register without reset's RESET_B to the group's tie-high cell. A tie cell takes seven loads, one under the
kit's fanout limit of eight, so that a fix can take a constant from any of them. No gate output is connected.

Reach and grid
~~~~~~~~~~~~~~

A fix may take 1.5 ns from a path at the slow corner. In the first trial layouts of this release, 91% of the
partition's register data inputs and 98% of the top's had that much setup slack (the flow's extraction at the
slow corner, 4,247 and 5,681 inputs). Of the 1.5 ns, about 0.2 ns go to the spare gate itself and 0.65 ns of wire
to each leg, from the logic to the group and back. ``scripts/spare_reach.py`` reads the kit's slow Liberty and the
flow's wire estimate (2.07 ohm and 0.173 fF per um), scales the capacitance by 1.12 as sign-off's slow corner
reads it, and gives, for each spare cell, its delay into a wire and one input, with the wire's Elmore delay, and
the slew at the far end:

.. code-block:: text

   spare reach: slow corner, input slew 0.097 ns, wire 2.07 ohm/um and 0.173 fF/um times 1.12, 3 fF at the far end; leg budget 0.65 ns of wire, slew at most 0.9 ns
   cell                             0        100        200        300        340        400        500   reach (um)
   sg13g2_xor2_1            0.18/0.08  0.35/0.33  0.54/0.57  0.72/0.81  0.80/0.91  0.91/1.05  1.11/1.30      336
   sg13g2_nand2_1           0.10/0.06  0.24/0.22  0.38/0.40  0.52/0.57  0.58/0.64  0.67/0.74  0.81/0.92      455
   sg13g2_nor2_1            0.11/0.08  0.29/0.31  0.48/0.55  0.66/0.79  0.74/0.89  0.85/1.03  1.04/1.27      344
   sg13g2_and2_1            0.16/0.04  0.25/0.16  0.34/0.28  0.44/0.40  0.48/0.44  0.54/0.52  0.64/0.64      657
   sg13g2_or2_1             0.18/0.04  0.28/0.15  0.36/0.27  0.44/0.39  0.47/0.44  0.53/0.51  0.62/0.63      703
   sg13g2_mux2_1            0.26/0.06  0.36/0.16  0.44/0.28  0.52/0.40  0.56/0.45  0.61/0.52  0.71/0.64      688
   sg13g2_inv_1             0.07/0.05  0.17/0.15  0.26/0.27  0.35/0.39  0.39/0.44  0.45/0.51  0.55/0.63      651
   sg13g2_buf_2             0.14/0.03  0.18/0.09  0.23/0.15  0.29/0.21  0.31/0.23  0.34/0.27  0.40/0.33     1024
   sg13g2_buf_8             0.14/0.03  0.15/0.04  0.17/0.06  0.19/0.07  0.20/0.07  0.21/0.08  0.24/0.10     1547
   sg13g2_dlygate4sd3_1     0.62/0.06  0.73/0.17  0.82/0.29  0.91/0.41  0.94/0.45  0.99/0.52  1.10/0.64      666
   sg13g2_sdfrbpq_1         0.34/0.05  0.43/0.16  0.52/0.28  0.62/0.40  0.66/0.45  0.72/0.52  0.82/0.64      656
   spare reach: delay/slew in ns by wire length, the wire's own delay included; the weakest logic gate, sg13g2_xor2_1, drives 336 um of wire, 280 um between pins at a detour of 1.2

The weakest gate, the XOR2 of drive 1, drives 336 um of wire within the leg's 0.65 ns, with a slew of 0.9 ns at
the far end, under the design's 1.0 ns limit. Routed wires run longer than the distance between their pins (1.2
times or more on a quarter of the partition's two-pin nets of that length), so the reach of a group is 280 um
between pins: every register must lie within 280 um of a spare register, measured along x and y between cell
origins. A fix on a path with less slack takes the group's ``buf_8`` as a repeater, or the nearer group.

Each region is cut into the regular grid with the fewest cells whose every point lies within 260 um of the cell's
centre, along x and y ((w + h) / 2 at most 260 um); the 20 um left of the 280 um allow for a group placed off the
centre by the free rows and for its own width. A grid cell gets a group when free rows cover at least 15% of it,
so that cells inside the banks get none. It gets a register group when registers stand within 50 um of it after
global placement (the placer leaves some over a macro's edge, which legalizing brings into the nearest rows), and
a logic group otherwise; in the top's west and east margins, which hold the egress port buffers, it gets a register
group where registers stand and none otherwise.

===============================  ====================  ==========  ==============================
level, region                    size (um)             grid        groups (trial)
===============================  ====================  ==========  ==============================
partition                        1,069.44 x 1,394.82   4 x 6       22: 17 register, 5 logic
top band                         2,249.28 x 457.82     8 x 2       every cell a register group
south strip                      2,249.28 x 326.22     12 x 1      register groups, but the
                                                                   keep-out and east of it
centre channel                   40.00 x 2,844.76      1 x 6       register or logic
channel between partition rows   2,198.08 x 40.00      5 x 1       logic, but where the H-tree
                                                                   runs
west and east margins            25.60 x 2,844.76      1 x 6       register where registers stand
===============================  ====================  ==========  ==============================

The band region takes in the 40 um channel above the north partitions. The top's H-tree buffers are placed at the
tree stage, after the spare cells, at planned sites in the two tap channels and on the midline, so the insertion
keeps 20 um and two rows clear round each of those sites (``SPARE_KEEPOUT`` in ``flow/msf_top/config.mk``). The partition's grid
lines, 232.47 um apart, leave each pin channel between facing macros inside one line, so that the channels get
groups. The groups' count, area and share of the standard cells in the release are given in its run record.

Placement
~~~~~~~~~

``flow/spares/insert.tcl`` runs at the end of the hook after global placement, before the scan chains are
stitched and before the clock tree. It finds the free space by query of the database: the rows, less hard
placement blockages, macros with their halos, every fixed cell, the H-tree's sites and the groups placed before.
A register group takes two adjacent rows at the free sites nearest the middle of the spread of the registers
inside the grid cell (of those near it, where none stands inside), so that its registers share their clock
branches and chains and reach the outermost of them; a logic
group those nearest the centroid of the cell's free rows. A register that global placement leaves over a macro is
counted beyond the macro's nearest edge, where legalizing puts it. Where the free rows are narrow (the top's 25.6 um margins) a group takes up to six rows. The
movable cells of global placement are left to the legalizer, which places around the group. Each cell is fixed and named
``spare_<group>_<cell>_<n>`` (``spare_007_reg_reset_0``, ``spare_007_nor2_1``, ``spare_007_tielo_2``), so that
a query or a later ``[frozen]`` except finds them by ``spare_*``. The gates are set dont_touch at once, so that
no repair, buffer removal or fill step removes, moves or resizes them. The registers are set dont_touch by
``flow/spares/protect.tcl`` after the last repair of the level (the partition's ECO on the routes, the top's
stage on the routes): until then the tree builder must connect their clock pins and hold repair may buffer their
scan inputs, which a dont_touch cell refuses. The insertion writes its list of cells and places
(``spares_inserted.csv`` in the level's reports), against which the routed level is checked.

Spare registers
~~~~~~~~~~~~~~~

A register used by a metal-only fix needs a clock, a reset and a place in a scan chain, none of which the metal
layers alone can give it: release 1.2 found every clock leaf near its new registers at the fanout limit of eight
and had to copy 16 branches of the tree (review row E5). The spare registers are therefore built in: each is a
sink of the clock tree from the start (its clock pin on the level's root clock, ``clk``, so the tree builder
clusters it with its neighbours), its scan enable on ``scan_en``, and it is stitched into the scan chains by
location with every other register; its data pin is tied low, so that it captures 0 in the scan test. The
register with reset takes the reset net of the nearest register on the level's reset tree, the other has RESET_B
tied high. A fix reconnects the data pin from the tie cell to its logic and gives Q its loads: Q keeps driving
the next scan input, so the chain stays whole. A fix that needs a gated clock holds the register with the group's
multiplexer instead.

Their cost is the clock pin load of two registers a register group on the tree and the tree's buffers for them:
the release's run record gives their count, the insertion delay, skew and power with them, and the spare cells'
share of the power. ``make spares-group`` and ``make spares-top`` show on the routed layout that
each spare register's clock pin is on a clock net of the tree, its scan enable traced back to ``scan_en``, its
scan input driven by the chain and its output reaching only the next scan input, its data pin tied low in its
group and its reset on the reset tree or tied high; ``make scan-shift`` shifts through every chain with them in
it, and the clock checks count them among the tree's sinks.

Check and report
~~~~~~~~~~~~~~~~

``scripts/spare_report.tcl`` writes each level's spare-cell report from its routed database: every cell found
by its name, with type, group, place, orientation, placement status, dont_touch and the net on each pin.
``scripts/check_spares.py`` then holds the routed DEF, the report and the insertion's list to the plan: the same
cells, of the same type, in the same place and orientation, fixed and dont_touch; every gate input tied to a tie
cell of its own group and every tie cell driving only its group's inputs, at most seven; no gate output with a
load; the registers connected as above, the reset of the register with reset traced back to the root of the
working registers' resets; and every register within 280 um of a spare register. It also gives the farthest
working cell from any group, without judging it. A spare cell that a fix takes is listed in
``flow/spares/used.txt`` and then held to its type and place alone; the list is empty in release 1.3. ``make
check-spares-fails`` moves a spare NAND2's input onto a working net and a working buffer's input onto its output,
mirrors the NAND2 and moves a spare register's reset onto the working net in a copy of the routed partition, and
expects the check to fail on all four.

Utilization
~~~~~~~~~~~

The spare cells serve no function, so ``scripts/check_floorplan.py`` judges the partition's utilization without
them against the window below, and prints their area, their share of the standard cells and the utilization with
them beside it; for the top, which has no target, it prints both figures.

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed DEF and the flow's
settings to the targets above, and ``make place-group`` and ``make place-top``
run it on every placement:

========================================  =========================================
check                                     limit
========================================  =========================================
partition aspect                          1.3, within 2%
partition utilization, flops as scan      61.5 to 64.5%, placed and routed, spare cells
                                          left out and given beside
macro orientations                        R0 and MX; partitions R0 and MY
banks against the east edge, facing       three facing pairs, soft blockage in
pairs                                     each pin channel
halos                                     no cell within 20 um of a macro
channels between partitions               40 um at most; array on the midline
keep-out                                  placement and routing blockages, nothing
                                          inside but TopMetal2
pin sides and layers                      as in the tables above; clock centred
routing layers                            Metal1 to Metal5 in the partition,
                                          below TopMetal2 at the top
scan chains                               traced with ``--chains`` once stitched
========================================  =========================================

The utilization window holds the 1.8 points that the flow adds between
placement and routing, with half a point or more to spare on each side, so a
partition more than half a point emptier or fuller than planned fails.
``make floorplan-group-routed`` runs the check on the routed partition.
``make check-floorplan-fails`` moves the partition's clock pin to the south edge
of a copy of the placed DEF and expects the check to fail, and ``make
check-utilization-fails`` widens a placed partition's rows by 9% (57% full).
