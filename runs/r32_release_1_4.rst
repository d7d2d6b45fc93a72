r32: release 1.4, sign-off on a clean clone
============================================

Release 1.4 mends three faults of release 1.3's RTL (the AHB port's answer to
transfers around a reset, ``rst_n`` pulses that no edge samples, and the RTL's
assertions in scan test), gives the forward hop a hold budget that composes
with the band's, and measures the flat skew over every sink of the tree. Both
levels were laid out again from the sources.

``make signoff`` ran on a clean clone of commit 54ad155 with an empty HOME, 8
cores, and ``build`` linked to an empty cache folder, from 23:08 to 23:59 (51
minutes). Both levels got SIGNOFF PASS::

    SIGNOFF PASS msf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: failed: checks-group tap-report flat-timing

Three own checks failed, and each stands in ``signoff/pending``:

- ``make flat-timing``: the skew over every sink is 0.932 ns at the slow corner,
  against 0.8 ns (0.361 ns fast). Over the registers alone it is 0.761 ns.
- ``make hold-area-group`` (in ``checks-group``): hold buffers take 2.13% of
  the partition's cell area, against under 2%.
- ``make tap-report``: the band registers lag the north partitions' registers
  0.093 ns at the fast corner, against 0.1 to 0.3 ns.

Release 1.4 is therefore not signed off. ``.ci/run`` passed on a second clean
clone of 54ad155 in 1,408 s, beside the run above. The release bars are at the
end.

RTL faults and their tests
--------------------------

The bench's three new runs failed on release 1.3's RTL and pass on the mended
RTL (Verilator, the bench built against a copy of d5a6c9e's ``rtl/``)::

    BENCH FAIL reset_shared: 32 errors, first: write of 008 taken with rst_n low: hreadyout 1 hresp 0 in the first cycle out of reset, expected a wait state
    BENCH FAIL reset_pulse: 4852 errors
        TABLE write cut in data-phase cycle 1: entry 460 reads 29b90f0f, expected a2d90f0f or d646f0f0
        no transfer served after a pulse in data-phase cycle 4 of a TABLE write
        AHB read of 008 gave 00000007, expected 00000030
    %Error: msf_buffer.sv:328: Assertion failed in msf_tb.dut.u_group1.u_buffer   (scan_traffic, L = 8 and L = 4)

A mutant of the first mended RTL's reset synchronizer (the table path's reset
stuck high) survived the first version of ``reset_pulse``. The run now reads
another entry right after the pulse, which catches it. At L = 4 the bench's
egress model does not fit (it assumes two writer groups), so ``make
scan-traffic-small`` checks the assertions, the registers, the table and that
cells leave, but not each egress word.

Layout runs
-----------

The forward hop's output ``-min`` of -0.2 ns changed the partition's hold
repair, and with it the ECO's cuts. The first partition read a bank's read path
at -0.080 ns at sign-off where the ECO's extraction had +0.043 ns, so the third
round repairs setup with 0.15 ns in hand. A net then came back from the
detailed router 2.9 mm long for a 0.2 mm hop, at 1.41 ns of slew: global routing
had sent the cuts' nets up the 4.8 um margin east of the banks, which stand flush
with the core's east edge, and the detailed router led them round the banks. A
capacity cut in that margin (``set_global_routing_region_adjustment``) left every
result unchanged, to the last digit, and was taken out again. Blockages on Metal2
and Metal4 in the margin while the ECO routes, removed before the database is
written, cured it (r32-group-4 in ``runs.csv``)::

    figures: wire_length_um=3.1068e+06 period_ns=8 setup_slack_ns=0.56576 hold_slack_ns=0.048526

The top on the mended RTL missed capture mode's setup on ``scan_en``, which the
function mode holds constant::

    fail setup/capture/slow_1p08V_125C: -0.5529 ns (at least 0), scan_en to u_ingress5.stage[132]$_DFF_P_/SCE; 32 of 19048 endpoints miss

The stage on the routes keeps the function mode's 8 ns. Timed that way on the
failing layout the same path read -12.545 ns, exactly 12 ns under sign-off's
20 ns capture figure, so the stage now repairs setup with a margin of -11.7 ns
in capture mode. Slew is kept with 20% in hand there, and a last slew round on
the final routes mends two lookup nets that came back longer after being routed
again (1.31 ns).

The first full run in the working tree measured the flat skew over every sink
at 0.932 ns. The partition's SRAM clock pins lead their registers by about
0.2 ns on purpose, and the band lags the partitions by up to 0.3 ns. One attempt
with a lead of 0.05 ns broke the partition's recovery on its reset (-0.123 ns,
47 endpoints) and was not kept.

Before and after
----------------

Release 1.3 is r31, release 1.4 this run. Sign-off's figures unless the row
names the own check.

=================================================  ======================  ======================
figure                                             release 1.3             release 1.4
=================================================  ======================  ======================
partition setup, func, slow / fast                 +0.041 / +1.153 ns      +0.566 / +1.205 ns
partition hold, fast, every mode                   +0.049 ns               +0.049 ns
top setup, func / capture, slow                    +0.586 / -- ns          +0.555 / +0.356 ns
top hold, fast: func / capture / shift             +0.031 / +0.029 /       +0.028 / +0.028 /
                                                   +0.031 ns               +0.028 ns
flat setup, slow, func / capture (own check)       +0.041 / -- ns          +0.555 / +0.125 ns
flat hold, fast, every mode (own check)            +0.030 ns               +0.028 ns
flat insertion delay, slow                         3.132 ns                3.064 ns
flat skew, slow / fast (own check)                 0.743 / 0.352 ns,       0.932 / 0.361 ns, every
                                                   registers alone,        sink; 0.761 ns slow,
                                                   midway arrival          registers alone
partition skew, all sinks, slow / fast (own)       0.412 / 0.170 ns        0.408 / 0.177 ns
four taps, slow (own check)                        0.9057 to 0.9122 ns     0.8987 to 0.9056 ns
four taps, fast                                    0.3724 to 0.3744 ns     0.3699 to 0.3723 ns
band / strip lag, slow                             0.299 / 0.274 ns        0.264 / 0.283 ns
band / strip lag, fast                             0.102 / 0.143 ns        0.093 / 0.111 ns
hold buffers, partition / top (own check)          1.18% / 1.14%           2.13% / 1.82%
static IR drop, partition / top                    0.128% / 0.333%         0.120% / 0.368%
power on the workload, partition / top             34.6 / 183.6 mW         35.1 / 186.6 mW
placed cells, top                                  23,538                  24,965
partition utilization, routed (own check)          63.8%                   64.4% (window 61.5% to
                                                                           64.5%)
farthest register from a spare register            255 um / 262 um         255 um / 261 um
scan chains, the top's own registers               715 716 716 715         716 715 717 716
                                                   715 716 716 716         716 716 716 716
scan chains, partition                             1,069 1,070 1,069 1,070 1,069 1,070 1,069 1,070
views against the routed blocks (read-back)        within 0.036 ns         within 0.033 ns
hand-off SDC port slack against sign-off           within 0.0001 ns        within 0.0001 ns
=================================================  ======================  ======================

The partition gained setup from the third round's setup repair. Its hold
buffers rose by 0.95 points of its cell area, 385 of them on the forward hop
(1.12%), which its new output ``-min`` asks for; the SRAM inputs took 402
(0.99%). At the top, the capture repair and the band's stages moved the hold
buffers up by 0.68 points. The band's fast lag fell 9 ps under the window: the
stage on the routes ended its five rounds at 0.266 ns slow and 0.094 ns fast
with eight delay stages, and its estimate with other stages was 0.201 and
0.055 ns.

Flat timing (``build/msf_top/reports/.../flat_timing.csv``: mode, corner, setup
WNS and TNS, hold WNS and TNS, reference, insertion, skew over every sink, over
the registers alone, sinks)::

    func,slow,0.555,0.000,0.068,0.000,2.734,3.064,0.932,0.761,22898
    capture,slow,0.125,0.000,0.068,0.000,2.734,3.064,0.932,0.761,22898
    shift,slow,4.389,0.000,0.068,0.000,2.734,3.064,0.932,0.761,22898
    func,fast,2.421,0.000,0.028,0.000,1.158,1.323,0.361,0.304,22898
    capture,fast,5.144,0.000,0.028,0.000,1.158,1.323,0.361,0.304,22898
    shift,fast,5.144,0.000,0.028,0.000,1.158,1.323,0.361,0.304,22898

The earliest sink at the slow corner is the clock pin of a descriptor SRAM in
``u_group3`` (2.132 ns), the latest a band register of the lookup (3.064 ns).
The capture mode's flat setup, +0.125 ns, is on a path from an input port;
the top's own sign-off times the partitions by their views there and read
+0.356 ns.

LEF against release 1.3
-----------------------

``scripts/compare_lef.py`` on release 1.3's LEF files, built at d5a6c9e by
``make abstract-group``, ``make top-final`` and ``make top-views``, against this
run's ``build/handoff``::

    compare lef: msf_top 2258.88 BY 3636.36, 700 pins in the same order: True, 40 obstruction lines; antenna figures on 3125 and 3205 lines, not compared
    compare lef: PASS, outline, pins, pin order and obstructions equal
    compare lef: msf_group 1079.04 BY 1402.38, 934 pins in the same order: True, 12 obstruction lines; antenna figures on 5670 and 5883 lines, not compared
    compare lef: PASS, outline, pins, pin order and obstructions equal

Own checks
----------

Passed: the floorplan and utilization checks, the partition's clock tree at
both corners, the top's hold-buffer area and current density (the partition's
current density and SRAM leads were run after the release bars, below), the
spare cells and their failing case, the scan shift of every chain, the reset
X-check of the RTL and of both netlists, the equivalence of both levels' final
netlists with scan, the monitor keep-out, the trunk layers, the hand-off and
its read-back, and every other failing case. Failed: flat timing (skew, slow
corner), the partition's hold-buffer area and the band's fast lag, as above.

Not checked: the density rules and the kit's extra DRC rules at the top, as in
earlier releases.

Release bars
------------

``make release`` on the same clone, after the run above, from 23:59 to 00:24::

    SIGNOFF PASS msf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS msf_top: 31 passed; not applicable: frozen, rebuilt, faults

The bars judge the sign-off command's checks and the record against
``runs/signoff.csv``, which this run wrote; the three own checks above stay
open. The partition's current density and SRAM leads, which ``make`` left out
of ``checks-group`` after the hold-area miss, were run afterwards on the same
clone and build (``make current-group leads-group``): worst 14.7% of the limit
on Metal1, and the leads read one corner a session equal to the two-corner
reading within 0.002 ns. Both passed.
