r34: two sentences on reset corrected, CI on a clean clone
==========================================================

Two sentences that release 1.5 added to ``doc/interface.rst``, Reset, were not
true of the design. The design's behaviour serves the master in both cases, so
only the documents changed, in commit 521d574. No RTL, constraint, flow,
layout or test changed; the only build input touched is a comment in
``eco/bench.patch``. The sign-off figures therefore stay r33's, and ``make
signoff`` was not run again.

A TABLE write met by a reset
----------------------------

``doc/interface.rst`` said that a TABLE write handed to the table path before
``rst_n`` fell is written to both table copies with its own data.
``doc/spec.rst``, Reset, says both copies or neither, and the design does what
the specification says. The write is lost where ``rst_n`` falls before its
request has gone to the SRAMs, one to five cycles after the handover, and
an ``in_soc`` with ``in_valid`` is on any ingress link's pins in the cycle of the
fall. The cause was read in ``msf_lookup``:

.. code-block:: systemverilog

    assign locked_next = locked | (|(in_soc & in_valid));
    assign tp_next = locked ? tp + 5'd1 : START_PHASE;
    ...
    slot_free <= ~(locked_next & (tp_next[PHASE_BITS-1:SLOT_BITS] == '0));

``rst_top_n`` clears the timer at once, and in reset its next state still takes
the pins, with the next tp at 0, a lookup slot. The free-slot
register has no reset, so the table slot is busy in the cycle after the fall,
and the table path's reset (``table_stage[2]``) falls at the second edge after
the assertion, before the waiting request can go. The request is registered one
cycle after the handover, so a fall in the cycle right after it always meets
this. With ``test_mode`` high the table path's reset is ``rst_n`` itself. The
two copies always agree, and the master, told ERROR, writes the entry again in
either case.

The sentence now reads "is written to both table copies, with its own data, or
to neither, although it ends with ERROR", and the README's note that such a
write might be lost and was not tested is gone. The bench's pulse test checks
that the write reaches both copies; it runs with the timer unlocked and no cell
on the pins, and the comment above its check now says so.

Resets in scan test
-------------------

``doc/interface.rst`` said that every assertion of ``rst_n`` is a reset,
however short, while ``doc/integration.rst``, Scan test, asks that a reset in
scan test span a rising edge of ``clk``, since with ``test_mode`` high the table
path takes ``rst_n`` only at clock edges (review row G7). The interface now
limits the first sentence to ``test_mode`` low and states the scan-test rule
beside it; G7 names both documents.

==========================================  ==========================================
before                                      after
==========================================  ==========================================
a write handed over before ``rst_n`` fell   ... is written to both table copies, with
is written to both table copies, with its   its own data, or to neither, although it
own data, although it ends with ERROR       ends with ERROR
every assertion of ``rst_n`` is a reset,    with ``test_mode`` low, every assertion of
however short, even one that no rising      ``rst_n`` is a reset, however short ...;
edge of ``clk`` samples                     with ``test_mode`` high, a reset must span
                                            a rising edge of ``clk``
==========================================  ==========================================

Run
---

``.ci/run`` ran on a clean clone of 521d574 with an empty HOME, 8 cores and
``build`` linked to an empty cache folder, from 07:55 to 08:31 (2,153 s), and
passed. Its test lane ran the bench, coverage and mutants on the patched copy,
with the changed comment, and its flow lane rebuilt both levels and the ECO::

    SIGNOFF PARTIAL msf_top_eco (not signed off): 5 passed; not run: gatesim, ...
    PASS  slack        72 of 72 items passed, 34 s
    PASS  frozen       7 of 7 items passed, 36 s
    reset check: msf_top_rtl PASS on bus tied alone
    ahb_power_up: PASS, 1024 power-ups answered as specified in cycles 0 to 10
    power-up check: fails on the planted fault, as it must
    ci: pass

Not run or not checked
----------------------

- The case of the TABLE write was not simulated here. Its cause was read from
  the RTL, and no test of it was added.
- ``make signoff`` and ``make release`` were not run again, since no input of
  the layouts or of sign-off's checks changed; the figures in the README are
  r33's, from commit e276d47.
- The partitions' timing views are written one corner a session with no
  ``set_driving_cell`` (``tools/tools.mk``, ``level_abstract``), as sign-off's
  closing notes now ask. This was read, not run again.
