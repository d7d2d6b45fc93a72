r29: release 1.2, sign-off on a clean clone
============================================

``make signoff`` ran on a clean clone of commit 7d45ba8 with an empty HOME,
8 cores, and ``build`` linked to an empty cache folder, from 22:27 to 23:44
(77 minutes). It rebuilt release 1.1 from the sources, signed off both levels,
ran release 1.1's own checks and hand-off, then ran the ECO of r27 and r28 on
the routed top, signed off the ECO'd top and ran every own check of the top on
it. It ended::

    SIGNOFF PASS msf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    eco: cells added by the netlist change 344
    eco: cells added by repair 104
    eco: cells moved, fill aside 0
    eco: cells removed, fill aside 0
    SIGNOFF PASS msf_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make signoff-eco: the ECO'd top and every check passed
    make signoff: every level and every check passed

The 344 cells of the change are 318 placed with the netlist change and 26 clock
buffers on 16 copied branches; sign-off counts 448 cells added in all.
The release 1.1 figures equal r26's to the last digit. ``.ci/run`` passed on a
second clean clone of the same commit in 1,122 s, with 4 cores, beside the run
above. The release bars are at the end.

Before and after
----------------

Release 1.1 is the rebuilt base layout, release 1.2 the ECO'd top, both from
this run. Sign-off's figures unless the row names the own check.

=================================================  ======================  ======================
figure                                             release 1.1             release 1.2
=================================================  ======================  ======================
cells added / removed / moved / resized (frozen)   --                      448 / 0 / 0 / 0
nets rerouted (frozen)                             --                      1,375
placed cells, fill aside                           21,975                  22,423
cells of the top's synthesis                       11,987                  12,379
top setup, func, slow                              +0.523 ns               +0.297 ns
top setup, func, fast                              +2.384 ns               +2.383 ns
top hold, fast: func / capture / shift             +0.013 / +0.003 /       +0.031 / +0.031 /
                                                   +0.013 ns               +0.031 ns
top hold, func, slow                               +0.040 ns               +0.065 ns
new logic, setup slow / hold fast (ECO's own       --                      +0.357 / +0.120 ns
extraction, r28)
flat setup, func, slow / fast (own check)          +0.092 / +2.383 ns      +0.092 / +2.383 ns
flat hold, fast: func / capture / shift            +0.013 / +0.004 /       +0.031 / +0.031 /
                                                   +0.013 ns               +0.031 ns
flat insertion delay, slow / fast                  3.039 / 1.306 ns        3.093 / 1.334 ns
flat skew, slow / fast                             0.700 / 0.360 ns        0.747 / 0.385 ns
reference arrival (port budgets), slow / fast      2.689 / 1.136 ns        2.714 / 1.148 ns
four taps, slow (own check)                        0.8468 0.8466 0.8402    0.8511 0.8509 0.8442
                                                   0.8400 ns               0.8440 ns
four taps, fast                                    0.3521 0.3520 0.3499    0.3537 0.3536 0.3514
                                                   0.3498 ns               0.3514 ns
band / strip lag, slow                             0.268 / 0.238 ns        0.288 / 0.259 ns
band / strip lag, fast                             0.111 / 0.128 ns        0.122 / 0.142 ns
hold buffers (own check)                           665, 1.20%              696, 1.22%
static IR drop, top                                0.352% (4.22 mV)        0.357% (4.29 mV)
current density, worst (own check)                 33.5%, Metal1           33.9%, Metal1
power on the workload                              181.4 mW                182.1 mW
clock power                                        8.23 mW                 8.56 mW
wire length                                        2,364,178 um            2,467,402 um
scan chains 0 to 7, the top's own registers        698 697 698 697         698 697 707 728
                                                   698 698 697 699         725 703 709 699
=================================================  ======================  ======================

The new registers moved the clock a little: they load the branches that they
copy and the strip's reset and scan enable trees, so the taps are 0.004 ns
later and the lags up to 0.02 ns longer, inside the window. Setup fell on the
reset's recovery path into the band (``u_reset_sync.top_stage`` to
``u_band.band_valid[1]/RESET_B``), whose reset tree the lookup's new registers
load. Hold rose everywhere to the ECO repair's margin: the repair timed
``scan_en`` in capture mode, which the flow's stage had left constant, and kept
0.03 ns in hand.

Own checks on the ECO'd top, all passed in this run: flat timing in three modes
at both corners, taps and lags, trunk layers (98.4% to 99.9% of each trunk on
TopMetal1 and TopMetal2), the monitor keep-out, hold-buffer area, current
density, the scan shift through every chain at its new length, the reset
X-check of the patched RTL and of the ECO'd netlist, and the equivalence of the
ECO'd netlist with the patched RTL (exit 0). The hand-off of release 1.2 in
``build/handoff_eco`` read back: the views within 0.012 ns of the routed blocks
in 18 comparisons, the port slacks within 0.0001 ns of sign-off's, and the LEF
open over the monitor site.

Function checks on the patched copy, within the ECO's sign-off: the bench's 12
runs (the table check's run ``parity`` among them) on the RTL, and on the
synthesized and the ECO'd netlist from random starts (gatesim, 24 items), with
the upset model of the table SRAMs in both; coverage (lines 100%, one branch,
the drop counter's saturation, not reached); mutants.

Sign-off excerpts
-----------------

From ``build/signoff/eco/msf_top/report.json`` of this run::

    frozen   ports, pins, pin_order, outline, placement: 0 changes each
             cells_added 448, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1375
    goals    cells_added 448 (at most 595); cells_moved, cells_removed, cells_resized 0 (at most 0)
             bench_egress_throughput_pct 100 (at least 99.5); bench_first_word_latency_max 35 (at most 36)
    equiv    5665 of 5665 registers' next states proved equal to the synthesised netlist
    rtl      5665 of 5665 registers' next states proved equal to the RTL
    slack    setup/func/slow   0.35676 ns, u_lookup.g_copy[0].capture_q[23]$_DFF_P_/Q to u_ahb_port.ahb_hrdata[23]$_DFF_PP0_/D
             hold/func/fast    0.030929 ns, u_lookup.g_copy[0].din_q[12]$_DFF_P_/Q to u_lookup.u_table0.u_macro/A_DIN[12]
             hold/capture/fast 0.030929 ns, the same path
             hold/shift/fast   0.030949 ns, u_band.band_data[28]$_DFF_P_/Q to u_band.map_q[185]$_DFF_P_/SCD
    clocks   port_skew/capture/slow 0.23198 ns (at most 0.6), u_lookup.g_copy[1].found_entry_q[2]$_DFFE_PP_/CLK

The worst setup of the clock group, +0.357 ns, is a new path: copy 0's
capture register through the record's read OR into ``ahb_hrdata[23]``. The
design's worst setup, +0.297 ns, is the reset's recovery into the band.

Release bars
------------

``make release`` on the same clone, after the run above, 23:44 to 00:28::

    SIGNOFF PASS msf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS msf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS msf_top_eco: 32 passed; not applicable: rebuilt, faults

Nothing was open: ``signoff/pending`` is empty.


Unchecked
---------

Density and the kit's extra DRC rules at the top, as in r26. The ECO's own
timing report covers the functional mode only; the test modes rest on sign-off
and the flat run.
