r33: release 1.5, the AHB port's power-up fix as an ECO, sign-off on a clean clone
====================================================================================

Release 1.5 mends the AHB slave's answer around a reset as an ECO of release
1.4's routed top. ``rtl/`` stays release 1.4's, the RTL and bench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, and ``flow/msf_top/eco.tcl`` edits
the routed top, which ``make`` rebuilds from release 1.4's sources.

``make signoff`` ran on a clean clone of commit e276d47 with an empty HOME, 8
cores, and ``build`` linked to an empty cache folder, from 03:51 to 05:40 (109
minutes; ``.ci/run`` ran beside it for the last 53). It rebuilt release 1.4 at
both levels with the same sign-off figures as r32, to the last digit
(``runs/signoff.csv``), then ran the ECO and signed off its top::

    SIGNOFF PASS msf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS msf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS msf_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make signoff-eco: failed: eco:tap-report eco:flat-timing
    make signoff: failed: checks-group tap-report flat-timing signoff-eco

The failures are release 1.4's three open items, on the base and again on the
ECO'd top with the same figures: the flat skew over every sink (0.932 ns
against 0.8 ns), the partition's hold-buffer area (2.13% against 2%, in
``checks-group``) and the band's fast lag (0.093 ns against 0.1 ns). They stay
in ``signoff/pending``. As in r32, ``checks-group`` stopped at the hold-area
miss, and ``make current-group leads-group`` then passed on the same clone.
Release 1.5 is therefore not signed off. ``.ci/run`` passed on a second clean
clone (4dc819a, which adds only a tools note) in 3,129 s, beside the run above.
The release bars are at the end.

The fault
---------

On a bus with this slave alone (``ahb_hready`` = ``ahb_hreadyout``),
``ahb_hreadyout`` is low during reset, so ``ahb_hready`` is low at every edge of
the power-up reset and release 1.4's address-phase capture kept its power-up
contents. Where they held a valid transfer marked as taken in reset,
``capture_ok``, which ``rst_n`` clears, made it look like a transfer taken while
``rst_n`` is low, and the port answered it after the release with a wait and
the two-cycle ERROR. Such contents cannot be told apart from a real transfer
taken with ``rst_n`` low on a shared bus, so the mend gives that transfer its
ERROR at once, during the reset, and keeps nothing across it. The response
registers have no reset and run in reset, ``error_first`` marks the first ERROR
cycle, and while nothing waits no register of the response takes an input from
itself, so four-state simulation settles as the hardware does.

The new power-up check (``make ahb-power-up``, the port's eight unreset
registers forced to each of 256 values, idle and reading master, 3 and 8 edges
of reset) on release 1.4's RTL::

    ahb_power_up: 3-edge reset, idle master: 32 of 256 states fail
    ... cycle 3: hreadyout 0 hresp 0, expected 1 0 (hreadyout 00000111111 hresp 00001100000 from cycle 0)
    ahb_power_up: FAIL, 128 of 1024 power-ups give a response out of place

and the reset check with ``ahb_hready`` taken from ``ahb_hreadyout``: ``cycle 3
after release: ahb_hreadyout = x``. Both pass on the patched RTL and its
netlists in this run. The bench's new and changed reset runs fail on release
1.4's RTL with lines such as ``write of 008 taken with rst_n low: hreadyout 0
hresp 0, expected the first ERROR cycle`` (295 errors in
``power_up,reset,reset_shared``); its power-up runs pass there, since RTL
simulation starts from zeros.

Review
------

The fix was reviewed by cases worked cycle by cycle and simulated on the port
alone, independently of its design (``doc/design_review.rst``, G3 to G7). The
first version still decided "taken with ``rst_n`` low" from two registers on
two paths: an assertion shortly before an edge cleared ``capture_ok`` from the
pin while ``capture_in_reset`` still took the synchronized reset as high, so
the transfer counted as cut and ended OKAY without effect. Every transfer that
``rst_n`` meets now gets the ERROR response, ``capture_ok`` alone deciding, and
``capture_in_reset`` is gone. A read in its last cycle when ``rst_n`` fell ended
OKAY with zero data, since the read data register kept its reset; it now has
none, and its next state takes ``rst_top_n``. The four-state netlist check first
failed on both buses with the response registers feeding themselves, which led
to ``error_first``.

The ECO
-------

``flow/msf_top/eco.tcl`` finds the port's registers and the old logic's signals
by name and checks each gate's type, adds the new next-state logic (13 gates),
32 AND gates and a buffer that release the read data by ``rst_top_n``, and a
tie cell on each of the 34 registers that lose their reset, moves
``capture_in_reset``'s register to ``error_first``, renames 35 registers as
synthesis of the patched RTL names them, and removes the 10 gates that only the
old logic used. It places the new cells at the mean of their pins, routes the
changed nets, repairs on its own extraction, and fills::

    cells added by the netlist change 80
    cells added by repair 4
    cells moved, fill aside 0
    cells removed, fill aside 10

Trials on the working tree, each judged by a sign-off run of slack, frozen and
equivalence against release 1.4's figures:

- The first trial let the router touch clock nets: it moved eight of the
  strip's leaves and the table SRAMs' branch, which went onto TopMetal2, since
  the script gave the router no layer limits. The route now keeps to the flow's
  layers, holds every clock net below the trunks as a special net with its
  wires kept, and knows cells by database id, so that renamed registers leave
  their clock nets alone. No clock net is routed again, and hold stayed at
  +0.028063 ns.
- Held clock wires shut in the pins of some new cells (DRT-0073). New cells
  under a clock wire on Metal1 or Metal2 are placed again with those wires as
  placement blockages (5 cells here).
- The read data's release: from one net of the reset tree it cost the recovery
  path into the lookup 0.8 ps of setup; from the tree's nets beside each
  register, 8 ps; through a buffer of its own, 0.06 ps, which was kept.

Before and after
----------------

Release 1.4 is r32, whose base this run rebuilt with equal figures; release 1.5
is the ECO'd top of this run. Sign-off's figures unless the row names the own
check. The partition is the same layout in both.

=================================================  ======================  ======================
figure                                             release 1.4             release 1.5
=================================================  ======================  ======================
top setup, func, slow                              +0.555036 ns            +0.554976 ns
top setup, capture, slow                           +0.356312 ns            +0.355080 ns
top setup, func, fast                              +2.421790 ns            +2.421932 ns
top hold, fast, func / capture / shift             +0.028063 ns            +0.028073 ns
top hold, slow                                     +0.068210 ns            +0.068210 ns
flat setup, slow, func / capture (own check)       +0.555 / +0.125 ns      +0.555 / +0.124 ns
flat setup to the outputs, func, slow (own check)  +1.400 ns               +1.231 ns
flat hold, fast / to the outputs, slow (own)       +0.028 / +0.819 ns      +0.028 / +0.839 ns
flat insertion delay, slow                         3.064 ns                3.064 ns
flat skew, slow / fast (own check)                 0.932 / 0.361 ns        0.932 / 0.361 ns
four taps, slow / fast (own check)                 0.8987 to 0.9056 /      the same
                                                   0.3699 to 0.3723 ns
band lag, slow / fast (own check)                  0.264 / 0.093 ns        0.264 / 0.093 ns
strip lag, slow / fast (own check)                 0.2832 / 0.1108 ns      0.2833 / 0.1109 ns
hold buffers, top (own check)                      1.82%                   1.82%
static IR drop, top                                0.368%                  0.368%
current density, top, worst (own check)            38.2% (Metal1)          38.2% (Metal1)
power on the workload, top                         186.558 mW              186.560 mW
placed cells, top                                  24,965                  25,039
cell area, top                                     561,346 um2             561,972 um2
farthest register from a spare register (top)      261 um                  261 um
scan chains, the top's own registers               716 715 717 716         the same
                                                   716 716 716 716
bench runs; coverage of lines; mutants             12; 100%; 96.7%         12; 100%; 96.7%
=================================================  ======================  ======================

Four figures are worse, each by the ECO's own wires and cells:

- Capture-mode setup lost 1.2 ps on the scan enable's path into the band
  (``scan_en`` to ``u_ingress5.stage[132]``): the net of ``rebuffer6844``, which
  runs through the south strip, gained 0.76 fF from the new wires beside it.
  The flat run's capture setup lost 1 ps on the same path.
- The flat run's setup to the outputs fell from +1.400 to +1.231 ns, now at
  ``ahb_hrdata[10]``; the AHB outputs stay well inside their 4.4 ns budget.
  The cause was not traced further.
- Power rose by 0.002 mW and the strip's slow lag by 0.1 ps.

The functional setup lost 0.06 ps and reads +0.555 ns as before. No attempt
was made to win these back, since each would have needed another ECO and
another run of the whole sign-off.

Release bars
------------

``make release`` ran on the same clone after ``make signoff`` (54 minutes)::

    SIGNOFF PASS msf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS msf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS msf_top_eco: 32 passed; not applicable: rebuilt, faults

The bars judge the sign-off command's checks; the three own checks above stay
open.

Not run or not checked
----------------------

- The bench's power-up runs exercise power-up contents only in sign-off's
  gate-level runs from random and all-ones starts; the forced-state check
  (``make ahb-power-up``) runs on the RTL alone.
- The race between ``capture_ok`` and the synchronized reset (G3) was simulated
  only in the review, with a delay on the synchronized reset; the bench's
  simulations have no delays.
- A TABLE write handed to the table path could, by a reading of the RTL that no
  run tested, be lost if a cell's word 0 is on the ingress pins in the cycle
  ``rst_n`` falls.
- Neither level's DRC checked density, and the top's runs left out the kit's
  extra rules, as in earlier releases.
