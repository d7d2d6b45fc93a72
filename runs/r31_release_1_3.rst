r31: release 1.3, sign-off on a clean clone
============================================

``make signoff`` ran on a clean clone of commit d5a6c9e with an empty HOME, 8
cores, and ``build`` linked to an empty cache folder, from 07:19 to 08:09 (49
minutes). It built both levels from the sources with the table check in the RTL
and the spare cells in, signed them off, and ran every own check and the
hand-off. It ended::

    SIGNOFF PASS msf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: every level and every check passed

Two earlier clean runs of this release failed and were stopped; r30 records
their faults and the fixes that followed. ``.ci/run`` passed on a second clean
clone of d5a6c9e in 1,082 s, beside the run above. The release bars are at the
end.

Before and after
----------------

Release 1.2 is r29's ECO'd top on release 1.1's partition, release 1.3 this run.
Sign-off's figures unless the row names the own check.

=================================================  ======================  ======================
figure                                             release 1.2             release 1.3
=================================================  ======================  ======================
partition setup, func, slow / fast                 +0.093 / --  ns         +0.041 / +1.153 ns
partition hold, fast, every mode                   +0.090 ns               +0.049 ns
top setup, func, slow / fast                       +0.297 / +2.383 ns      +0.586 / +2.382 ns
top hold, fast: func / capture / shift             +0.031 / +0.031 /       +0.031 / +0.029 /
                                                   +0.031 ns               +0.031 ns
top hold, func, slow                               +0.065 ns               +0.176 ns
flat setup, func, slow / fast (own check)          +0.092 / +2.383 ns      +0.041 / +2.382 ns
flat hold, fast, every mode                        +0.031 ns               +0.030 ns
flat insertion delay, slow / fast                  3.093 / 1.334 ns        3.132 / 1.393 ns
flat skew, slow / fast                             0.747 / 0.385 ns        0.743 / 0.352 ns
partition skew, all sinks, slow / fast (own)       0.34 ns / --            0.412 / 0.170 ns
reference arrival (port budgets), slow / fast      2.714 / 1.148 ns        2.819 / 1.213 ns
four taps, slow (own check)                        0.8511 0.8509 0.8442    0.9122 0.9118 0.9061
                                                   0.8440 ns               0.9057 ns
four taps, fast                                    0.3537 0.3536 0.3514    0.3744 0.3743 0.3725
                                                   0.3514 ns               0.3724 ns
band / strip lag, slow                             0.288 / 0.259 ns        0.299 / 0.274 ns
band / strip lag, fast                             0.122 / 0.142 ns        0.102 / 0.143 ns
trunks on TopMetal1 and TopMetal2 (own check)      98.4% to 99.9%          98.4% to 99.9%
hold buffers, partition / top (own check)          1.36% / 1.22%           1.18% / 1.14%
static IR drop, partition / top                    0.10% / 0.357%          0.128% / 0.333%
current density, worst, partition / top (own)      13.3% / 33.9%, Metal1   15.7% / 33.3%, Metal1
power on the workload, partition / top             34.3 / 182.1 mW         34.6 / 183.6 mW
clock power, top                                   8.56 mW                 8.66 mW
spare cells' share of power, typical, default      --                      partition 0.26%, top
activity (own check, ``make spare-power``)                                 0.38%, nearly all in the
                                                                           spare registers' clock
                                                                           pins
placed cells, partition / top, fill aside          -- / 22,423             26,997 / 23,538
spare cells, partition / top                       --                      434 in 22 groups / 792
                                                                           in 41 groups
spare cell area, share of the placed standard      --                      6,080 um2, 1.33% /
cells, partition / top                                                     10,986 um2, 2.29%
spare registers, partition / top                   --                      34 / 60
utilization, partition, placed / routed, without   62.1% / 63.9%           62.2% / 63.8%, and
the spare cells (own check)                                                62.6% / 64.2% with them
utilization, top, placed, without / with           --                      82.0% / 82.1%
farthest register from a spare register            --                      255 um / 262 um
(own check, reach 280 um), partition / top
wire length, partition / top                       3,000,960 /             3,030,298 /
                                                   2,467,402 um            2,592,817 um
scan chains, the top's own registers               698 697 707 728         715 716 716 715
                                                   725 703 709 699         715 716 716 716
scan chains, partition                             1,061 each              1,069 1,070 1,069 1,070
views against the routed blocks (read-back)        within 0.012 ns         within 0.036 ns
hand-off SDC port slack against sign-off           within 0.0001 ns        within 0.0001 ns
=================================================  ======================  ======================

Setup at the top rose by 0.29 ns, where release 1.2's ECO had left the reset's
recovery into the band short; the lookup's first-error registers now stand in
the band, placed with the rest of the logic. The partition lost setup to the
ECO's third round (r30), which cuts the nets that the router leads round bank 0.
Hold at the top keeps the route stage's 0.03 ns aim in capture mode to within
1 ps, now that the stage times ``scan_en`` from the mean clock arrival there.
The taps are 0.06 ns later at the slow corner; the cause was not traced. The
stages on the routes chose the lags again inside their window, the band's slow
lag 1 ps under its upper edge.

Spare cells
-----------

``make spares-group`` and ``make spares-top`` on the routed levels::

    check spares msf_group: 434 spare cells in 22 groups, 34 registers, 490 gate inputs tied, 283 gate outputs open, 541 tie loads
    check spares msf_group: the farthest of 4244 registers, gen_writer[6].u_writer.gen_hold.hold[27]$_DFF_P_, lies 255 um from a spare register (reach 280 um)
    check spares msf_group: PASS
    check spares msf_top: 792 spare cells in 41 groups, 60 registers, 893 gate inputs tied, 519 gate outputs open, 983 tie loads
    check spares msf_top: the farthest of 5665 registers, u_ingress8.stage[23]$_DFF_P_, lies 262 um from a spare register (reach 280 um)
    check spares msf_top: PASS

The farthest working cell from any group is 252 um away in the partition and
779 um at the top, where the row channel's middle is kept for the H-tree's
buffers; that figure is given, not judged. ``make check-spares-fails`` failed
the check on all four planted faults. The spare registers' clock pins are on
the trees' leaves: both levels' clock checks and the flat run count them among
the sinks, and the scan shift passed through every chain with them in it.
``make spare-power``::

    spare power: level 54.130 mW, 434 spare cells 0.1407 mW (0.260%), of which 34 registers 0.1407 mW
    spare power: level 68.009 mW, 792 spare cells 0.2598 mW (0.382%), of which 60 registers 0.2597 mW

(typical corner, the timer's default activity, each share of that session's own
total, which differs from sign-off's workload figure).

LEF against release 1.2
-----------------------

``scripts/compare_lef.py`` on the LEF files that ``make handoff`` writes, release
1.2's from a build of 7d45ba8 (``build/msf_group/results/.../eco/msf_group.lef``
and ``build/msf_top/results/.../eco/msf_top.lef``, which ``make handoff`` copies
into ``build/handoff_eco``; that build ran the targets that write them, not the
whole ``make handoff``, which needs a sign-off run) against this run's
``build/handoff``::

    compare lef: msf_top 2258.88 BY 3636.36, 700 pins in the same order: True, 40 obstruction lines; antenna figures on 3277 and 3125 lines, not compared
    compare lef: PASS, outline, pins, pin order and obstructions equal
    compare lef: msf_group 1079.04 BY 1402.38, 934 pins in the same order: True, 12 obstruction lines; antenna figures on 5581 and 5670 lines, not compared
    compare lef: PASS, outline, pins, pin order and obstructions equal

The top's obstructions hold the monitor site's opening, so it too is
release 1.2's. The script failed, as it should, when given the partition's LEF
against the top's (pins, order and obstructions differ).

Own checks
----------

All passed in this run: the floorplan and utilization checks, the partition's
insertion delay and skew at both corners (1.687 ns and 0.412 ns at the slow
corner), the SRAM leads, hold-buffer area, current density, taps and lags,
flat timing in three modes at both corners, the scan shift of every chain, the
reset X-check of the RTL and of both netlists, the equivalence of both levels'
final netlists with scan, the monitor keep-out, the trunk layers, the spare
cells, the hand-off and its read-back, and every failing case.

Release bars
------------

``make release`` on the same clone, started once both levels had signed off, 08:06 to 08:27::

    SIGNOFF PASS msf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS msf_top: 31 passed; not applicable: frozen, rebuilt, faults

Nothing was open: ``signoff/pending`` is empty.

Unchecked
---------

Density and the kit's extra DRC rules at the top, as before. The spare cells'
reach is measured along x and y, not along the paths that a fix can take round
the macros, and no fix was routed to a spare cell.
