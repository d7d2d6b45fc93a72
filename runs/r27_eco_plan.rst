r27: table check, the ECO plan
==============================

Release 1.2 adds a check bit to each connection-table entry and checks it at
every lookup (``doc/spec.rst``, Table check). Release 1.1 (commit 590d4ca, r26)
is signed off and handed to the chip team, so the change is made as an ECO of its
routed top: the RTL, bench and model changes are patches in ``eco/`` that
``make eco-sources`` applies to a copy in ``build/eco/src``, and
``flow/msf_top/eco.tcl`` writes the netlist change into release 1.1's routed
database as edits. The partitions are untouched. ``make`` still rebuilds release
1.1 and signs it off from the same checkout.

Logic of the change
-------------------

The patched RTL (``eco/rtl.patch``) changes three modules and no port.

- ``msf_lookup``: the write data registers of both copies take bit 30 as the
  XOR of bits 31 and 29:0 of the port's write data. Each copy checks its capture
  register (XOR of its 32 bits) and gates the entry's ``valid`` bit with the
  result, ahead of the holding registers and of slot 7's tag. A lookup in error,
  while the cell timer is locked, sets ``found_q``, and the first one of a cell time loads ``found_entry_q`` with
  the entry's address, carried two cycles (``addr_d``, ``captured_addr``)
  from the address register to the capture. ``report_phase`` (tp = 11) shows the
  result and clears ``found_q``.
- ``msf_regs``: ``TABLE_ERROR`` at word 3 (flag, copy, entry), ``enable_tag``
  (``ENABLE`` one cycle late, so that the record sees ``ENABLE`` as at tp = 10,
  where the drops are decided) and the read multiplexer.
- ``msf_top``: the three signals from the lookup to the registers.

A first version checked the SRAM's output before the capture register. The
SRAM's read takes 6.79 ns of the 8 ns at the slow corner (clock to ``A_DOUT``),
which left the capture register 1.02 ns of slack and the check -1.8 to -4.4 ns
after routing, so the check moved behind the capture register, where slot 7's
path to the tag registers had 4.3 ns of slack on the routes. Copy 1 serves no
table read, so release 1.1 kept only 19 of its 32 capture bits (synthesis took
out the reserved bits 18 to 30, which nothing read); the check needs all 32, and
the ECO adds those 13 registers.

Synthesis of the patched RTL (``make eco-synth``) gives 84 registers more and
one fewer than release 1.1's: ``u_regs.tab_wdata[30]``, whose only loads were the
two write data bits that now take the check bit. The ECO keeps that register in
place, unloaded but for its scan successor, because removing it would move the
scan chain and is not needed for the function.

The edits
---------

``flow/msf_top/eco.tcl`` runs on ``build/msf_top/results/ihp-sg13g2/msf_top/base/6_final.odb``
in the flow variant ``eco``. It reconnects four kinds of pins and adds the rest:

=============================================  ======  ==============================================
edit                                           cells   where
=============================================  ======  ==============================================
check-bit tree (XOR2), write data bit 30 of    30      beside the write data registers, two D pins
both copies reconnected                                reconnected
capture registers of copy 1, bits 18 to 30     13      copy 1's capture clock
capture check trees (XOR2), two copies         62      beside the capture registers
valid gating (NOR2B) on each copy's AND of     2       one AND input pin reconnected each
``valid`` and the map's OR
lookup and error logic, address pipeline,      85      near the lookup; 58 registers
first error's entry (two copies)
report phase, error OR, copy and entry         13      near the lookup; 1 register
multiplexers toward the registers
``TABLE_ERROR`` decode, flag, copy, entry,     44      near the AHB port; 12 registers, 11 read data
``enable_tag``, read data ORs                          D pins reconnected
tie cells for the registers without reset      69      one beside each, as synthesis gives them
clock branch buffers                           26      below
=============================================  ======  ==============================================

The netlist change is 344 cells. Registers take the names that synthesis of the
patched RTL gives them, so that
the equivalence checks pair them. Each new cell is put at the mean place of the
pins on its data nets and legalized with every placed cell locked; fill cells
are taken out first and put back in the sites left free. Clocks: every leaf of
the tree near the new registers holds its fanout limit of eight, so the 84 new
registers, in groups of up to eight within 100 um, hang on new branches: each
copies the branch of the nearest leaf from the lowest net above it that has
room, one to three buffers of the same cells beside the originals, with the new
leaf among its group, so that the registers sit at the leaves' depth. Resets come from the nearest net of the same reset tree with
room. Scan: each new register is stitched in just ahead of the chain successor
of the nearest register on its clock tree, and the chains are walked again from
``scan_in`` to their last register to write the new chain report.

The changed nets are routed by the router from global routing on, with the
H-tree's trunks drawn again by the flow's own procedure, held as special nets
while it routes, and compared shape for shape with release 1.1's. Timing is then
repaired on the extracted routes at both corners, with every release 1.1 cell
marked dont_touch and the repair kept from moving cells, the tree and cones of
logic: buffers go onto nets and the new cells may be sized. Hold is repaired in
func, capture and shift mode, as the flow's stage on the routes does. The new
and repair cells are legalized alone, their nets routed again, and the script
fails if any release 1.1 cell moved or was removed.

The figure in the goals
-----------------------

The configuration ``signoff/msf_top_eco.toml`` keeps ``cells_moved``,
``cells_removed`` and ``cells_resized`` at 0. ``cells_added`` is bounded by the
netlist change plus its repair. When the goal was set, the change had 339 cells
(21 clock buffers; the final placement needs 26, so 344), and for
the repair a repeater each 300 um on the 11 nets that cross the die from the
lookup to the registers (about 3.3 mm, so 11 x 12 = 132), a fanout split on each
of the 40 nets that gained loads past eight (the capture outputs, the address
and table-stage nets), and a hold cell on the data or scan input of each of the
84 new registers: 256 in all. The goal was therefore set at 595 cells added,
from 339 + 256; with the final 344 cells the same count gives 600. Sign-off
counted 448 (r29).
