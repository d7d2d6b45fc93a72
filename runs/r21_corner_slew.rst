Top clock branches: the partitions' tree delay at each corner's own slew
=======================================================================

Run r20 left one difference untraced: the stage on the top's routes
(``flow/msf_top/route_branches.tcl``) read the fast-corner lags of the band and
the strip 0.014 ns below the tap report's, on the same parasitics. This record
traces it, gives the fix, and records ``make signoff`` end to end on the fixed
commit.

Cause
-----

A lag is the mean arrival at a branch's registers less the arrival at the
partitions' registers of its row, which is the tap's arrival plus the
partition's own tree delay. That delay is looked up in the partition's timing
view of the corner at the slew at the partition's clock pin. The stages read
that slew as the pin's ``slew_max_rise`` property, which takes the worst over
every corner loaded in the session. The tap report runs one corner a session;
the tree stage and the stage on the routes run with the slow and the fast
corner loaded together, so at the fast corner they looked the view up at the
slow corner's slew.

The routed top of r20 (commit 9291561), with sign-off's parasitics of trial x14,
read once in a session with both corners loaded:

=====================================  ===========  ===========  ===========
u_group0's clock pin, fast corner      slew         tree delay   band lag
=====================================  ===========  ===========  ===========
``slew_max_rise`` (both corners)       0.0699 ns    0.6478 ns    0.1014 ns
``report_slews -scenes fast``          0.03 ns      0.6329 ns    0.1163 ns
tap report (fast corner alone)         --           0.6329 ns    0.1163 ns
=====================================  ===========  ===========  ===========

The 0.0149 ns of tree delay is the whole difference. The slow corner is not
affected.

Fix
---

``flow/msf_top/arrivals.tcl`` gains ``::branch_slew``, which reads the greatest
rising slew at a pin for one corner from ``report_slews -scenes``; the targets
of the tree stage and of the stage on the routes (``branch_delay.tcl``) and the
tap report use it. In the same two-corner session the fast corner's tree delay
then reads 0.6329 ns, equal to the tap report's.

Rebuild of the top (commit ebf0b50)
-----------------------------------

The top was rebuilt from the tree stage against the same partition views. The
tree stage made the same choices as in r20 (the band six delay stages, the strip
two); only its fast-corner lags read 0.015 ns higher. On the routes, round 1
read the band at 0.250 and 0.105 ns (slow, fast), in the window, and left it;
in r20 the same branch had read 0.090 ns at the fast corner and was rebuilt. The
strip read 0.100 and 0.030 ns and was rebuilt with three stages. Round 2 read
the strip at 0.283 and 0.117 ns, in the window, and the rounds ended there
(r20 measured five rounds); the hold repair then added 63 cells (r20: 90).

Judged by ``signoff run signoff/msf_top.toml --only slack,electrical`` (trial
x15), the tap report on its parasitics and ``make hold-area-top``: slack and
electrical PASS, setup +0.784 ns, hold +0.012 ns (r20: +0.776 and +0.009 ns);
the stage's lags equal the tap report's at both corners to the picosecond; hold
buffers 1.31% of cell area (r20: 1.34%).

make signoff at commit ebf0b50
------------------------------

``make signoff`` on a clean clone of commit ebf0b50, with an empty ``HOME``,
ran in 1 hour 39 minutes and ended ``make signoff: every level and every check
passed``. The partition is unchanged from r20. Its top layout is the one of
trial x15: ``.ci/run`` on another clean clone of the same commit (pass, 24
minutes 27 seconds) built a routed DEF and final netlist identical to those of
the main build. ``runs/signoff.csv`` now holds the figures of this run.

::

    SIGNOFF PASS msf_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  slack        72 of 72 items passed, 196 s
    PASS  electrical   28 of 28 items passed, 188 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  lvs          11 of 11 items passed, 2478 s
    PASS  drc          3 of 3 items passed, 2549 s
    figures: ... setup_slack_ns=0.78382 hold_slack_ns=0.011999 timed_endpoints=49461 ...
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lines after the partition's verdict are the top's.

=======================================  ==========================================  =========
check                                    figure                                      limit
=======================================  ==========================================  =========
partition setup, hold (sign-off)         +0.088 ns, +0.090 ns                        >= 0
top setup, hold (sign-off)               +0.784 ns, +0.012 ns                        >= 0
IR drop                                  0.10% partition, 0.35% top                  2%, 1%
partition tree                           insertion 1.62 ns slow, skew 0.34 ns (all   5.1, 0.5
                                         sinks)
tap arrivals                             within 0.029 ns slow, 0.020 ns fast         0.1 ns
band lag behind the north partitions     0.250 ns slow, 0.105 ns fast                0.1 to 0.3
strip lag behind the south partitions    0.283 ns slow, 0.117 ns fast                0.1 to 0.3
hold-buffer area                         1.36% partition, 1.31% top                  2%
current density, worst                   Metal1 15.3% partition, 33.9% top           100%
flat register paths, setup (slow)        +0.086 ns                                   >= 0
flat register paths, hold (fast)         +0.014 ns in every mode                     >= 0
flat insertion delay, skew               3.04 ns and 0.54 ns slow; 1.40 ns and       5.1, 0.8
                                         0.32 ns fast
scan shift                               8 top chains and 4 partition chains pass
reset X-check                            no unknown control output after reset
equivalence, both final netlists         equivalent (scan_en, test_mode held low)
=======================================  ==========================================  =========

As in r20, the flat run reports the port paths but does not judge them:
against budgets from the flat mean clock arrival they miss hold by up to
0.093 ns at the fast corner (r20: 0.101 ns), while each level's own sign-off
judges its ports against its own registers and passes.

What is left
------------

Nothing is in ``signoff/pending``. The top's hold slack at sign-off is 0.012 ns:
the repair on the routes keeps 0.01 ns in hand on parasitics that equal
sign-off's. The band's fast-corner lag now lies 0.005 ns above the window's
lower edge and the strip's slow-corner lag 0.017 ns below its upper edge: the
stages' lags at the slow corner are about 2.3 times those at the fast corner,
so both corners fit only for fast lags of about 0.10 to 0.12 ns.
