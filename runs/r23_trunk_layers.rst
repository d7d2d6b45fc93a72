The H-tree's trunks on their planned layers
===========================================

The top's trunk script draws the H-tree's vertical runs (``clk_trunk``,
``clk_centre``) on TopMetal1 and its horizontal runs on TopMetal2 just before
detailed routing. The router's per-net layer setting kept the horizontal runs,
but in r21 its first pass had ripped up both vertical runs and routed them on
Metal2 to Metal5 (on r21's routed top: ``clk_trunk`` 702 um on Metal2 and
454 um on Metal4, ``clk_centre`` 953 um on Metal2 and 493 um on Metal4).
Records r22 and the documents of release 1.0 said that r22 had them off their
layers too. That was wrong: it came from a trial on r21's layout, and r22's
routed top, measured as below, has both on TopMetal1. The router had kept them
there by chance, not by anything that the flow held.

Change
------

``flow/msf_top/trunk_routes.tcl`` now records each trunk it draws and turns it
into a special net, its shapes special wires, at the end of the script, so that
the detailed router leaves it in place. ``flow/msf_top/route_branches.tcl``, the
stage on the routes that sets the branch delays, draws the trunks again as
ordinary wires for each extraction and makes them special around each of its
detailed routes; the final database holds them as ordinary wires.

``make trunk-layers`` reads the routed top's database (``scripts/check_trunks.tcl``)
and fails unless each trunk net, vertical and horizontal, has at least 95% of
its length on TopMetal1 to TopMetal2; the rest is the via stacks and the short
Metal5 jogs to the buffers. ``make check-trunk-layers-fails`` moves
``clk_trunk``'s run to Metal4 in a copy of the routed top and expects the check
to fail naming that net. Both run in ``make signoff``.

Trial
-----

On r22's layouts (commit c73a9fc's working tree, the top rebuilt from its
global route with the partition of r22), the check passed with every trunk at
98.4% to 99.9% on plan, and ``signoff run --only slack,clocks,electrical``
passed on the top with setup +0.523 ns and hold +0.003 ns. The band and strip
lags came out 0.268/0.111 ns and 0.238/0.128 ns (slow/fast), inside the window,
after three rounds of the branch stage. The clean clone of record r26 gave the
same figures.

Trunk lengths by layer, as ``scripts/check_trunks.tcl`` measures them:

===================  ==================================  ==================================
net                  r22 (b302a98, rebuilt)              r26 (590d4ca)
===================  ==================================  ==================================
``clk_trunk``        1,158.8 um, 99.6%: TopMetal1        1,158.8 um, 99.7%: TopMetal1
                     1,154.6, Metal5 3.4, Metal4 0.8     1,155.3, Metal5 3.4
``clk_centre``       1,472.6 um, 98.4%: TopMetal1        1,468.0 um, 98.4%: TopMetal1
                     1,448.5, Metal5 24.0                1,444.0, Metal5 24.0
``clk_north``        603.4 um, 98.2%: TopMetal2 564.9,   611.4 um, 98.6%: TopMetal2 563.2,
                     TopMetal1 27.5, Metal5 11.0         TopMetal1 39.5, Metal5 8.7
``clk_south``        595.2 um, 98.5%: TopMetal2 563.2,   595.2 um, 98.5%: TopMetal2 563.2,
                     TopMetal1 23.4, Metal5 8.7          TopMetal1 23.4, Metal5 8.7
``clk_run_*``        283.4 to 294.2 um, 99.9%:           281.5 to 288.1 um, 99.9%:
                     TopMetal2 278.2 to 282.7            TopMetal2 278.2 to 282.7
===================  ==================================  ==================================

``clk_run_*`` stands for the four repeater runs ``clk_run_u_group0`` to ``3``.
The r22 column was measured on a rebuild of commit b302a98's top against the
partition of r26, whose sources are unchanged since b302a98; its sign-off slack
(setup +0.4746, hold +0.0092 ns) equals r22's to the last printed digit.
