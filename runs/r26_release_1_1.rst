Release 1.1: make signoff and the release bars on a clean clone of 590d4ca
==========================================================================

Commit 590d4ca holds the changes of run records r23 (trunks as special nets,
checked on the routed top), r24 (monitor site open in the top's LEF, keep-out
set once and checked on the routed top) and r25 (standalone hand-off SDCs and
test-mode views, read back against sign-off). No RTL changed, and the
partition's sources are unchanged since release 1.0 (b302a98): its routed
layout and its sign-off figures came out the same as r22's.

Runs
----

- ``make signoff`` on a clean clone of 590d4ca, ``build`` linked to an empty
  cache folder, with an empty HOME and 8 cores for the flow: 11:40 to 12:22
  (43 minutes), ending ``make signoff: every level and every check passed``.
  Its steps now include the trunk-layer, keep-out and LEF-opening checks, the
  hand-off SDCs with the port slack comparison, the test-mode views in the
  read-back, and the failing cases of each.
- ``.ci/run`` on a second clean clone of 590d4ca, beside it, with the flow at
  4 cores (``NUM_CORES=4``) to leave room: passed in 11 minutes.
- ``signoff run --release`` at both levels on the first clone, after its
  recorded runs: SIGNOFF PASS at both levels, the partition's started
  once its recorded run had ended, beside the top's recorded run.
- For the "before" column: commit b302a98's top rebuilt against this run's
  partition, ``signoff run --only slack,clocks,electrical`` on it (setup
  +0.4746, hold +0.0092 ns, r22's figures to the last digit), ``make
  tap-report``, and ``scripts/check_trunks.tcl`` on its routed database.

Before and after
----------------

=======================================  =========================  =========================
figure                                   release 1.0 (r22)          release 1.1 (r26)
=======================================  =========================  =========================
partition setup / hold                   +0.093 / +0.090 ns         +0.093 / +0.090 ns
top setup / hold (sign-off)              +0.475 / +0.009 ns         +0.523 / +0.003 ns
flat setup / hold, every path            +0.092 / +0.009 ns         +0.092 / +0.004 ns
flat insertion, slow / fast              2.990 / 1.296 ns           3.039 / 1.306 ns
flat skew, slow / fast                   0.659 / 0.353 ns           0.700 / 0.360 ns
taps, slow (u_group0 to 3)               0.8391, 0.8390, 0.8338,    0.8468, 0.8466, 0.8402,
                                         0.8336 ns                  0.8400 ns
taps, fast (u_group0 to 3)               0.3493, 0.3493, 0.3473,    0.3521, 0.3520, 0.3499,
                                         0.3472 ns                  0.3498 ns
tap spread, slow / fast                  0.0055 / 0.0021 ns         0.0068 / 0.0023 ns
band lag, slow / fast                    0.234 / 0.108 ns           0.268 / 0.111 ns
strip lag, slow / fast                   0.212 / 0.119 ns           0.238 / 0.128 ns
``clk_trunk`` by layer                   TopMetal1 1,154.6, Metal5  TopMetal1 1,155.3, Metal5
                                         3.4, Metal4 0.8 um         3.4 um
``clk_centre`` by layer                  TopMetal1 1,448.5, Metal5  TopMetal1 1,444.0, Metal5
                                         24.0 um                    24.0 um
horizontal trunks on TopMetal2           98.2 to 99.9%              98.5 to 99.9%
hold buffers, partition / top            1.36% / 1.20%              1.36% / 1.20%
IR drop, partition / top                 0.10% / 0.35%              0.10% / 0.35%
current density, Metal1, top             33.4%                      33.5%
views against routed blocks              0.011 ns, func only        0.012 ns, three modes
hand-off SDC port slack vs sign-off      (SDC not standalone)       within 0.0001 ns
=======================================  =========================  =========================

The r22 column's timing, insertion, skew, lag and hold-buffer figures are
record r22's; its taps and trunk lengths come from the rebuild above. In
release 1.0 the trunks lay on their layers by chance (r23). Holding them there
as special nets changed the top's detailed routes a little: the
taps came 0.008 ns later at the slow corner, the band and strip lags rose by
0.034 and 0.026 ns at the slow corner (inside the 0.1 to 0.3 ns window), the
latest register, in the band, came 0.049 ns later, the top's setup slack rose
by 0.048 ns and its hold slack fell to 0.003 ns.

Sign-off lines::

    SIGNOFF PASS msf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS msf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS msf_top: 31 passed; not applicable: frozen, rebuilt, faults              (--release)

Excerpts of the recorded sign-off reports (worst items)::

    msf_group slack   hold/capture/fast_1p32V_m40C 0.0905 ns, scan_en to rst_q$_DFF_PN0_/SCE
    msf_group slack   setup/func/slow_1p08V_125C 0.093154 ns, u_buffer.u_bank1.u_macro/A_DOUT[63]
                      to u_buffer.gen_capture[1].capture[63]$_DFF_P_/D
    msf_group clocks  port_skew/func/slow_1p08V_125C/clk 0.1214 ns (at most 0.5)
    msf_group ir      drop/VDD 0.097083 % (at most 2); drop/VSS 0.080667 %
    msf_group drc     ran 862 KLayout rules, 0 violations
    msf_top   slack   hold/capture/fast_1p32V_m40C 0.003455 ns, scan_en to
                      u_reset_sync.release_stage[0]$_DFF_PN0_/SCE
    msf_top   slack   hold/func/fast_1p32V_m40C 0.012852 ns, u_lookup.g_copy[0].din_q[24]$_DFF_P_/Q
                      to u_lookup.u_table0.u_macro/A_DIN[24]
    msf_top   clocks  port_skew/func/slow_1p08V_125C/clk 0.075496 ns (at most 0.5)
    msf_top   ir      drop/VDD 0.345 % (at most 1); drop/VSS 0.35175 %
    msf_top   drc     ran 590 KLayout rules, 0 violations
    msf_top   routing 0 of 22071 signal nets open; antenna: 0 nets break a rule

The own checks of that run: floorplan, clock tree, hold area and current
density of both levels, the SRAM leads, the taps and lags, the trunk layers,
the monitor keep-out on the routed top, flat timing in three modes at two
corners, the scan shift of every chain, the reset X-check, the equivalence of
both final netlists, the hand-off with its read-back (LEF both ways, views in
three modes, port slack under the hand-off SDCs, paths), and the failing cases
of utilization, leads, flat timing, LEF, LEF opening, keep-out, view timing,
hand-off SDC, paths and trunk layers, each of which failed on its bad input as
intended.

Not checked: density at either level, and the kit's extra rules at the top and
in the release runs. The repository keeps no tags, so release 1.1 is not
tagged; it is commit 590d4ca.
