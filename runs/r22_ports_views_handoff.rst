Flat port timing, per-corner views, partition port buffers and the hand-off
===========================================================================

Run r21 signed off both levels but left the flat run's port paths unjudged, the
partition's utilization window at 5 points, the partition's SRAM clock leads
unchecked with one corner a session, and ``make handoff`` without the top's LEF
and Liberty. This record covers the changes for those items, the trials that
decided them (failed ones too) and ``make signoff`` end to end on a clean clone
of the resulting commit.

Flat port timing
----------------

The flat run read the port budgets from ``at_mean_arrival clk``, which in a flat
session takes the mean over both levels' registers. The partitions' registers
arrive later than the top's own, so the reference moved 0.11 ns (fast) to
0.21 ns (slow) later and the port paths missed hold by up to 0.093 ns. The top's
own sign-off times the partitions by their views and so takes the mean over the
top's registers alone. ``scripts/flat_timing.tcl`` now finds that register
itself, names it in ``port_reference`` and sources the port budgets again, and
judges every path. The reset's budget in the test modes moved into
``constraints/msf_top_ports.sdc`` so that it follows the same reference.

On the r21 layouts (commit ebf0b50, sign-off's parasitics of r21), with the
script of commit cdf9efe:

=====================  ===================  ===================
fast corner, func      flat mean (r21)      top's reference
=====================  ===================  ===================
reference arrival      1.132 ns             1.243 ns
input hold WNS         -0.093 ns            +0.012 ns
output hold WNS        --                   +0.245 ns
=====================  ===================  ===================

The first version re-sourced only the port file, so the reset's budget in
capture and shift mode kept the flat mean and missed hold by 0.087 ns; with the
reset in the port file every mode passed at both corners. ``make
flat-timing-fails`` raises the ingress setup budget from 3.6 to 7.9 ns in a copy
of the port file, and the run fails on it (setup WNS -2.721 ns on r21's layout).

SRAM clock leads, one corner a session
--------------------------------------

``scripts/sram_leads.tcl`` reads the six SRAM clock leads on the routed
partition and on the tree stage's database, with the slow corner alone, the
fast corner alone, and both loaded both as properties (as
``flow/msf_group/cts_post.tcl`` reads them) and per scene. On r21's partition
every reading agreed to the printed 0.0001 ns, for example bank 0 at 0.1431 ns
slow and 0.0477 ns fast on the routes. Arrivals are computed corner by corner,
so the properties' worst over the corners is the slow late and the fast early
arrival; the slew property does mix corners (0.0295 ns alone, 0.0617 ns with
both loaded at bank 0's clock pin), but the stage does not read it. The stage
was left as it is. ``make check-leads-fails`` shows the comparison failing on a
lead shifted by 5 ps.

Utilization
-----------

The floorplan check counts standard cells, fill cells left out, and macros over
the core. On r21's partition it read 62.1% placed and 63.7% routed, so the
window became 61.5 to 64.5%, and the check runs on the routed partition too
(``make floorplan-group-routed``). ``make check-utilization-fails`` widens a
placed partition's rows by 9% (57.0%), and the check fails.

Timing views on each corner's parasitics
----------------------------------------

The views were written on the flow's one extraction, at nominal capacitance and
a tenth of the kit's via resistance, for every corner. Read back against the
routed blocks on sign-off's parasitics (``make handoff-readback``), the r21
views were off by up to 0.40 ns (partition input setup at the slow corner) and
0.29 ns (top clock-to-output at the slow corner). ``flow/view_parasitics.tcl``
now extracts each routed level in OpenROAD with the kit's via resistance, as the
top's stage on the routes does, and writes a copy for each corner with sign-off's
capacitance spread; each corner's view is written on its own copy. The top's
views then agreed within 0.019 ns, and the partition's within 0.044 ns at the
fast corner but not at the slow one: three inputs (``band_soc[15]``,
``band_map[23]``, ``band_map[53]``) were 0.105 ns off. Their ports drove 600 to
800 um of wire themselves, because global placement pulls a port's buffer
toward its loads, and a view lumps such a wire into the pin's capacitance.

Trials for the partition's port buffers
---------------------------------------

Every trial buffers the inputs whose farthest load lies more than 100 um from
the pin (183 of them). Each was judged by ``signoff run --only
slack,electrical,clocks`` on the partition.

=====  ==========================================  ===========================================  =========
trial  change                                      result                                       decision
=====  ==========================================  ===========================================  =========
g22b   buffers moved beside their pins after       tree 0.24 ns longer, skew 0.514 ns (limit    rejected
       global placement, whole partition rebuilt   0.5); slew 1.001 ns, SRAM output 64.69 fF
g22c   buffers in the ECO's first round, and the   touched 909 nets; slews up to 1.475 ns at    rejected
       ECO's second round on the slow corner's     the slow corner; up to three rounds left
       capacitance                                 1.48 ns in the ECO's own extraction
g22e   buffers after the tree (cts_post.tcl),      slews grew from round to round in the        rejected
       ECO rounds as in g22c                       ECO's own extraction (2.03 ns)
g22f   buffers after the tree, r21's ECO           three slews 1.04 to 1.06 ns (cut buffers'    rejected
                                                   inputs round bank 0)
g22g   buffers as the ECO's last edit, r21's ECO   one slew 1.007 ns on a net left uncut        rejected
g22h   as g22g, long nets cut from 0.8 ns          slack, electrical, clocks pass; setup        kept
       instead of 0.85 ns                          +0.093, hold +0.091 ns
=====  ==========================================  ===========================================  =========

The failed nets of g22c to g22g all run from the north region round bank 0 to
the east end of a pin channel, 2.9 mm of route for 0.3 mm of distance, and the
in-session extraction reads their slew 15 to 20% below sign-off's. In g22h the
partition's tree is r21's (insertion 1.617 ns slow, skew 0.338 ns), hold buffers
1.36% of the cell area, and the routed partition 63.9% full.

The top rebuilt against g22h's views (trial x22h, 4 iterations of the branch
rounds ending with band lags of 0.234 and 0.108 ns and strip lags of 0.212 and
0.119 ns) passed slack, electrical and clocks with setup +0.475 ns and hold
+0.009 ns. Its setup fell from +0.784 ns, since the slow views now carry the
slow corner's capacitance. The read-back then agreed within 0.011 ns on every
port in func mode at all three corners, at both levels.

The H-tree's vertical runs
--------------------------

The vertical trunk runs ``clk_trunk`` and ``clk_centre`` are drawn on TopMetal1,
but the routed top has them on Metal2 to Metal5, in r21 as in r22. A session on
r21's ``5_1_grt.odb`` with ``report_net_routing`` showed both nets on their
layers after ``trunk_routes.tcl`` and off them after the first detailed route
(1,186 of 1,229 um and 1,528 of 1,626 um off); the antenna round changed
nothing. With every other net held to Metal2 to Metal5, ``clk_trunk`` stayed on
TopMetal1 but ``clk_centre`` did not, after a short at its Metal4 via stack in
the first iteration. This is left open.

Clean clone
-----------

``make signoff`` ran on a clean clone of commit b302a98 with an empty HOME, 8
cores (02:29 to 04:18, 1 hour 49 minutes), and ended with ``make signoff: every
level and every check passed``. ``.ci/run`` on a second clean clone of the same
commit passed in 27 minutes; both clones built the same partition DEF and the
same top DEF and netlist. ``signoff run --release`` then passed at both levels
in the first clone, after its record had been written.

=====================================  =====================  =====================
figure                                 r21 (ebf0b50)          r22 (b302a98)
=====================================  =====================  =====================
partition setup / hold                 +0.088 / +0.090 ns     +0.093 / +0.090 ns
top setup / hold                       +0.784 / +0.012 ns     +0.475 / +0.009 ns
flat setup / hold, every path          ports not judged       +0.092 / +0.009 ns
flat insertion / skew, slow            3.04 / 0.54 ns         2.99 / 0.66 ns
band lag, slow / fast                  0.250 / 0.105 ns       0.234 / 0.108 ns
strip lag, slow / fast                 0.283 / 0.117 ns       0.212 / 0.119 ns
tap spread, slow / fast                0.029 / 0.020 ns       0.006 / 0.002 ns
hold buffers, partition / top          1.36% / 1.31%          1.36% / 1.20%
partition utilization, placed/routed   62.1% / 63.7%          62.1% / 63.9%
die area, partition / top (um2)        1,513,224 / 8,214,101  1,513,224 / 8,214,101
IR drop, partition / top               0.10% / 0.35%          0.10% / 0.35%
worst current density, Metal1          15.3% / 33.9%          13.3% / 33.4%
views against routed blocks, func      not read back          within 0.011 ns
=====================================  =====================  =====================

Sign-off lines::

    SIGNOFF PASS msf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS msf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS msf_top: 31 passed; not applicable: frozen, rebuilt, faults              (--release)

The own checks of that run: floorplan, clock tree, hold area and current density
of both levels, the SRAM leads (every reading within 0.002 ns), the taps and
lags, flat timing in three modes at two corners, the scan shift of every chain,
the reset X-check, the equivalence of both final netlists, the hand-off views
with both read-backs, and the failing cases of utilization, leads, flat timing,
LEF and view timing, each of which failed on its bad input as intended.

A one-off count on the clean top's DEF found none of its 397,372 routed wire
segments and no cell inside the keep-out. The flow's final DEF carries no
routing obstructions, though the database holds the keep-out's six; the
floorplan check of the routed top therefore fails on that item and runs only on
the placed DEF.

Not checked: density at either level, and the kit's extra rules at the top and
in the release runs; the views in capture and shift mode, which hold no scan
paths and whose read-back is timed but not judged.

Correction (run record r23): the section on the H-tree's vertical runs took
r21's figures for r22's. Measured on a rebuild of r22's top (the same sign-off
slack to the last digit), both runs lie on TopMetal1: ``clk_trunk`` 1,154.6 of
1,158.8 um and ``clk_centre`` 1,448.5 of 1,472.6 um. The router had kept them
there by chance.
