Standalone hand-off constraints and test-mode views
===================================================

Release 1.0's hand-off SDC sourced the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which a chip team does not have, and its views were read
back in the functional mode only: the capture and shift views were written from
the functional constraints and held no scan paths.

Changes
-------

- ``scripts/handoff_sdc.tcl`` writes ``constraints/LEVEL_MODE_CORNER.sdc`` for
  each level, mode and corner: the project's constraints of the mode with the
  files that they source written in, and each port delay's ``-reference_pin``
  written out as the register that the constraints choose on the routed level
  with sign-off's parasitics of that corner. It fails on a source outside the
  project that is not the sign-off helper, and if any call of the helper is
  left. Each file names the register and its arrival in its first lines.
- ``scripts/port_slack.tcl`` times every port path of a level, mode and corner
  under those constraints, and ``scripts/compare_port_slack.py`` compares each
  endpoint's slack with sign-off's own report (``sta.tsv``); the two must agree
  within 0.01 ns. Both scripts run in the timer that sign-off uses
  (``tools/README.rst`` gives the reason).
- ``scripts/view_timing.tcl`` refuses constraints after which
  ``at_mean_arrival`` is defined, so a read-back cannot lean on the helper.
- ``scripts/check_handoff_paths.py`` fails on any absolute path of the build
  machine in the hand-off folders.
- ``flow/view_constraints.tcl`` writes each test mode's constraints as after
  the tree, and the abstract step writes a capture and a shift view for each
  corner, one session a mode and corner. The top's test-mode views are written
  against the partition's views of the same mode. The read-back now judges all
  three modes.

Trials on r22's layouts (sign-off's parasitics of r22) put the reference
register in another place at one corner with the place-and-route tool's timer,
and its output slacks 0.23 ns from sign-off's; in sign-off's timer every
endpoint agreed within 0.0002 ns and the views within 0.011 ns.

Results of the clean clone of record r26 (commit 590d4ca)
---------------------------------------------------------

=========  ======  ===============================================  ===============
level      corner  reference register (clock pin)                   arrival
=========  ======  ===============================================  ===============
msf_group  slow    ``u_desc_queue.head[5]$_DFFE_PP0P_``             1.488 ns
msf_group  typ     ``gen_egress[0].u_egress.left[0]$_DFF_PP0_``     0.929 ns
msf_group  fast    ``u_knockout.contend_q[7]$_DFF_PP0_``            0.615 ns
msf_top    slow    ``u_regs.g_counter[28].value[3]$_DFFE_PP0P_``    2.689 ns
msf_top    typ     ``u_regs.g_counter[29].value[21]$_DFFE_PP0P_``   1.692 ns
msf_top    fast    ``u_ingress9.stage[92]$_DFF_P_``                 1.135 ns
=========  ======  ===============================================  ===============

Each register equals sign-off's reference at its corner in every mode. Under
the nine hand-off SDCs of each level, 1,393 to 15,157 port path endpoints a mode
and corner at the top and 4,779 to 13,318 in the partition agreed with sign-off
within 0.0001 ns. The 18 views (both levels, three corners, three modes)
agreed with their routed blocks within 0.012 ns (the top's ``ahb_hwdata[3]``
input setup at the slow corner) against a tolerance of 0.05 ns. The path check
scanned 55 files and found none.

Failing cases in that run:

- ``msf_top_func_slow.sdc`` with the reference moved to
  ``u_ingress3.stage[115]$_DFF_P_/CLK``, whose clock arrives 0.020 ns later:
  the port slack check failed on 1,387 of 1,393 endpoints (largest -0.0211 ns)
  and named both registers;
- the partition's hand-off with its SDC sourcing ``/opt/signoff/sdc.tcl``: the
  read-back session stopped with "at_mean_arrival is defined after reading the
  constraints, which must stand alone";
- the same folder with a LEF naming the routed partition's database: the path
  check named both files and lines.

Not done: the top's own sign-off times the partitions by their functional views
in every mode, as its configuration gives them, so it does not judge the top's
scan enable and reset into the partitions' registers in the test modes; the
flat run does, in all three modes (capture hold at the fast corner +0.004 ns
in r26).
