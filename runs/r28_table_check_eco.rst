r28: table check, the ECO to sign-off
=====================================

The ECO of r27 was run on release 1.1's routed top, rebuilt by ``make`` from
commit 6bae036 (its sign-off figures equal r26's to the last digit: setup
+0.522531 ns, hold +0.003455 ns). Seven runs of ``flow/msf_top/eco.tcl`` took it
from a first netlist change to SIGNOFF PASS. Each run took 4 to 25 minutes on 8
threads; what decided each next step is below. The figures of the final layout
are those of the clean-clone run r29.

Steps
-----

1. **Check on the SRAM's output.** The first netlist change checked
   ``A_DOUT`` before the capture register. After routing, the paths into the
   first-error registers missed setup by 4.4 ns at the slow corner, and by
   1.8 ns after repair, because the SRAM's clock-to-output is 6.79 ns of the
   8 ns period::

       u_lookup.u_table0.u_macro/A_DOUT[0]   6.785   9.108 ^
       eco_read_check0_4_0/X (xor2)           1.138  11.829 ^
       u_lookup.g_copy[0].error_q/D                  12.291    slack -1.823

   The capture register itself had 1.016 ns. The check moved behind the
   capture register (r27), where slot 7's path to the tag registers had 4.3 ns;
   the record moved from tp = 10 to tp = 11, and the specification with it.

2. **Copy 1's capture bits.** Synthesis of the patched RTL showed 13 new
   registers, ``u_lookup.g_copy[1].capture_q[18..30]``: release 1.1 had dropped
   them, since nothing read copy 1's reserved bits. The ECO adds them on copy 1's
   capture clock.

3. **Clock leaves.** Every leaf of the tree near the new registers held its
   fanout limit of eight. Hung on the nearest leaves with room, up to 800 um
   away, the new registers failed sign-off's clock slew (1.157 ns at the typical
   corner, limit 0.15) and port skew (1.35 ns, limit 0.6). Copying the nearest
   leaf's branch from the lowest net with room (one to three buffers, 26 in all)
   cleared both. Two more causes of far leaves were found on the way: delay
   cells in the south strip's branch stopped the walk to the tree's root, and
   the record registers, placed at the mean of their pins, landed halfway
   between the top band and the south strip; they now stand beside
   ``u_regs.enable``.

4. **Capture-mode hold.** Sign-off read ``scan_en`` into
   ``u_reset_sync.release_stage[0]/SCE`` at -0.014 ns in capture mode at the
   fast corner (release 1.1: +0.003 ns), as the new branches load the strip's
   tree. The flow's stage on the routes keeps ``scan_en`` constant in capture
   mode and had never repaired that path. The ECO's hold repair now times
   ``scan_en`` and ``rst_n`` from the mean clock arrival in capture mode and
   keeps 0.03 ns in hand; the path then met, and the top's worst hold became
   +0.031 ns.

5. **Review fault E1.** A reset of one edge during a ``TABLE`` read recorded a
   false error (``doc/design_review.rst``). The lookup's hit now takes
   ``locked``, an AND3 in place of the AND2.

6. **Slew.** Sign-off's slow corner read 1.102 ns of slew, against 1 ns, on two
   of the long nets from the lookup to the record registers, which the repair
   had left at 10% margin on its own extraction. The nets that the change made
   or loaded are now repaired with 25% in hand, every other net held.

After step 6 the working tree at commit 0e39d07 gave SIGNOFF PASS on
``signoff/msf_top_eco.toml`` (31 checks) and ``make signoff-eco`` passed every
own check of the top on the ECO'd layout. The bench case for E1 came after
that run and changes no layout.

What the script reports
-----------------------

From the final run's log (``build/msf_top/logs/.../eco/eco.log``)::

    eco: cells added by the netlist change 344  (318 cells, 26 clock buffers)
    eco: cells added by repair 104
    eco: cells moved, fill aside 0
    eco: cells removed, fill aside 0
    eco: 169 shapes of the trunks drawn again as in release 1.1
    eco: 84 new registers stitched into the scan chains

On the ECO's own extraction, the worst paths through a new or reconnected pin
are +0.357 ns of setup at the slow corner (into ``ahb_hrdata[23]`` through the
record's read OR) and +0.120 ns of hold at the fast corner (into
``u_lookup.g_copy[1].captured_addr[7]``).

Not checked
-----------

The ECO script's own timing report covers the functional mode; the test modes
rest on sign-off and the flat run. New cells were legalized up to 167 um from
their targets, where the top band is full; timing met with them there.
