Akaroa-MSF interface
====================

This page gives what you see at the fabric's ports and registers. The function
behind them, and the cycle numbers *c* and tp used below, are defined in
``doc/spec.rst``. Every port is synchronous to the rising edge of ``clk``.

Ports
-----

=================  =====  =====  ====================================================
port               dir    bits   function
=================  =====  =====  ====================================================
``clk``            in     1      fabric clock, 125 MHz; 50 MHz in scan shift
``rst_n``          in     1      reset, active low, asserted asynchronously
``test_mode``      in     1      scan test; resets taken from ``rst_n`` directly
``scan_en``        in     1      scan shift enable
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs; held low while ``test_mode`` is low
``in_data``        in     256    ingress link *i* in bits 16 *i* + 15 : 16 *i*
``in_valid``       in     16     ingress link *i* carries a cell; read with ``in_soc``
``in_soc``         in     16     word 0 of a cell on ingress link *i*
``out_data``       out    256    egress link *k* in bits 16 *k* + 15 : 16 *k*
``out_valid``      out    16     egress link *k* carries a cell word
``out_soc``        out    16     word 0 of a cell on egress link *k*
``out_ready``      in     16     egress link *k* may start a new cell
``ahb_hsel``       in     1      AHB-Lite slave select
``ahb_haddr``      in     12     byte address in the 4 KB window
``ahb_htrans``     in     2      transfer type
``ahb_hwrite``     in     1      write
``ahb_hsize``      in     3      transfer size; only 2 (32 bits) is served
``ahb_hwdata``     in     32     write data
``ahb_hready``     in     1      previous transfer on the bus has completed
``ahb_hreadyout``  out    1      this slave's transfer completes
``ahb_hresp``      out    1      ERROR response
``ahb_hrdata``     out    32     read data
=================  =====  =====  ====================================================

Ingress links
-------------

A cell is 32 consecutive words with ``in_soc`` and ``in_valid`` high on word 0.
All links share one cell boundary. The first cell after reset sets it, and from
then on a cell must start exactly a multiple of 32 cycles later. On words 1 to
31, ``in_valid`` and ``in_soc`` do not affect the cell; an ``in_soc`` with
``in_valid`` there is a framing error, one header drop of its link. A cell that starts off the boundary is
ignored and counted as a header drop of its link. A cell is dropped and counted
as a header drop of its link when its HEC is wrong, its table entry is not valid,
or the entry's bitmap is zero. While ``CONTROL.ENABLE`` is clear, cells are
neither switched nor counted.

Egress links
------------

Each egress link sends a cell as 32 consecutive words, ``out_valid`` high on all
of them and ``out_soc`` on word 0. A cell once started is never interrupted,
except by ``rst_n``, whose assertion lowers ``out_valid`` and ``out_soc`` at once.
``out_ready`` is a cell-level handshake: a new cell starts only if ``out_ready``
was high at its sampling edge, and ``out_soc`` then rises exactly five cycles
after that edge. An output has two sampling edges a cell time, 16 cycles apart.
They are the rising edges at the end of the cycles below, counted from the cycle
*c* = 0 in which word 0 of an ingress cell is on the ingress pins, modulo 32.

=======================  =========================  ==================
egress links             sampling edges, end of c   ``out_soc`` at c
=======================  =========================  ==================
0-3, 4-7 (north groups)  26 + *o*, 10 + *o*         31 + *o*, 15 + *o*
8-11, 12-15 (south)      27 + *o*, 11 + *o*         32 + *o*, 16 + *o*
=======================  =========================  ==================

Here *o* = *k* mod 4. A downstream that lowers ``out_ready`` only at edges
outside its two sampling edges loses no cell time. While ``out_ready`` stays
low, the output's cells wait in its queue, and further copies for it are
dropped at the queue limit or when the buffer is full.

A cell for an idle output is sent in the first start chance after it was written,
so that a unicast cell into an idle output leaves within 35 cycles of its
arrival.

AHB-Lite slave
--------------

The slave decodes a 4 KB window on ``ahb_haddr[11:0]`` and serves 32-bit
transfers only. It samples an address phase at a rising edge where ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. Every transfer has
at least one wait state: ``ahb_hreadyout`` is low in the first data-phase cycle
and rises when the transfer completes. Register reads and writes complete in the
second data-phase cycle. A register write acts, and a register read samples, at
the rising edge that ends the first data-phase cycle. Table accesses wait for a free table slot and the SRAM
read, and complete within 40 cycles. ``ahb_hrdata`` is valid in the cycle in
which ``ahb_hreadyout`` is high for a read, and zero otherwise.

A transfer with ``ahb_hsize`` other than 2 gets the two-cycle ERROR response
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high) and changes
nothing. Reads of unused addresses return zero, and writes to them are ignored,
with an OKAY response.

Reset
~~~~~

``ahb_hreadyout`` is low from the first rising edge of ``clk`` after ``rst_n``
falls until the port, the registers and the lookup have all left reset, in the
same cycle, three rising edges after ``rst_n`` rises. The only exception is the
ERROR response below, which the port gives in reset too. This departs from
AHB-Lite, in which a slave's HREADYOUT is high during reset. With ``test_mode``
high, ``ahb_hreadyout`` rises at the first rising edge after ``rst_n`` rises.
With ``test_mode`` low, every assertion of ``rst_n`` is a reset, however short,
even one that no rising edge of ``clk`` samples. With ``test_mode`` high, a reset
must span a rising edge of ``clk``.

The address-phase capture has no reset, so an address phase is taken at every
rising edge at which ``ahb_hready`` is high, in reset too, whether ``ahb_hready``
comes back from this slave or from another one on a shared bus. The port answers
each transfer that a reset meets as follows:

=========================================  ==============================================
transfer                                   response and effect
=========================================  ==============================================
in its last data-phase cycle               completes at the next rising edge as it would
(``ahb_hreadyout`` high) when ``rst_n``    have, with its read data
falls
waiting (``ahb_hreadyout`` low) when       cut: the two-cycle ERROR response follows the
``rst_n`` falls                            next rising edge
taken at an edge at which ``rst_n`` is     the two-cycle ERROR response after one wait
low                                        cycle, given at once, even where ``rst_n``
                                           rises meanwhile
taken in reset at an edge at which         waits with ``ahb_hreadyout`` low, is carried
``rst_n`` is high (up to the second edge   out when the fabric leaves reset, and ends with
after ``rst_n`` rises)                     OKAY, unless a further assertion of ``rst_n``
                                           cuts it
=========================================  ==============================================

A transfer that ends with ERROR changes nothing, with one exception. The port
hands a TABLE write to the table path at the rising edge that ends its first
data-phase cycle out of reset, and a write handed over before ``rst_n`` fell is
written to both table copies, with its own data, or to neither, although it ends
with ERROR. A register write acts at that same edge, so a write cut before it is
lost. A wrong-size transfer taken in reset gets the ERROR response after one
wait cycle, at once, and an ERROR response under way when ``rst_n`` falls ends
as it would have. A master that is reset with the fabric drops its transfer, and
the port serves its first transfer after the release as usual.

The port's capture and response registers have no reset. After power-on, and
after a scan test, ``rst_n`` must be low for at least three rising edges of
``clk``, and no master may make a transfer to the port in those three edges.
Whatever the registers held is answered or dropped in that time, so
``ahb_hreadyout`` and ``ahb_hresp`` are low from the first rising edge after
``rst_n`` rises until the release, unless a transfer taken at a later edge of
the reset is still being answered. In the first three edges the port can give
an ERROR response that no master asked for, which a master in reset ignores.

Register map
------------

===============  ====================  ======  =======  ============================================
offset           name                  access  reset    function
===============  ====================  ======  =======  ============================================
0x000            ``CONTROL``           RW      0        bit 0 ``ENABLE``: switch cells
0x004            ``STATUS``            RO      0        bit 0 ``LOCKED``: the cell timer is locked
0x008            ``QUEUE_LIMIT``       RW      48       bits 7:0, cells an output may hold, 1 to 128
0x00C            ``TABLE_ERROR``       RW      0        table check record (release 1.2), below
0x100 + 4 *i*    ``HDROP[i]``          RW      0        header drops of ingress link *i*, *i* = 0..15
0x140 + 4 *k*    ``CDROP[k]``          RW      0        contention drops of egress link *k*, *k* = 0..15
0x800 + 4 *n*    ``TABLE[n]``          RW      none     connection table entry *n*, *n* = 0..511
===============  ====================  ======  =======  ============================================

A write to ``QUEUE_LIMIT`` whose 32-bit value is 0 or more than 128 is ignored. Bits not listed
read as zero and ignore writes, except in ``TABLE``, where all 32 bits are
stored (from release 1.2, bit 30 as the port generates it). In release 1.1,
0x00C is unused: it reads as zero and ignores writes.

Drop counters
~~~~~~~~~~~~~

``HDROP`` and ``CDROP`` are 32-bit counters. Each counts one for each dropped
cell (header) or dropped copy (contention). A counter stops at 0xFFFFFFFF. A
write of any value clears it. When a count arrives in the cycle in which the
clear is written, the counter reads 1 afterwards, so no drop is lost. A read
returns the value before any count that arrives in the read's own cycle.

Table check record
~~~~~~~~~~~~~~~~~~

``TABLE_ERROR`` (release 1.2) records the first table entry that a lookup found
in error (``doc/spec.rst``, Table check) since ``ERROR`` was last cleared.

=======  ==========  ============================================================
bits     field       meaning
=======  ==========  ============================================================
0        ``ERROR``   sticky: a lookup found an entry in error while ``ENABLE``
                     was set
1        ``COPY``    table copy of the recorded error: 0 for links 0 to 7, 1 for
                     links 8 to 15
24:16    ``ENTRY``   entry number of the recorded error
=======  ==========  ============================================================

A write of any value clears ``ERROR``. ``COPY`` and ``ENTRY`` are loaded with
each error recorded while ``ERROR`` is clear or being cleared, and hold
otherwise; they read zero after reset and keep the last record after a clear,
so they mean something only while ``ERROR`` is set. An error is recorded at the
end of tp = 11, the cycle in which the cell's header drop is signalled. When it
meets a write to ``TABLE_ERROR`` at that edge, ``ERROR`` stays set and ``COPY``
and ``ENTRY`` hold the new error, so that no error is lost. A read returns the
value before any error recorded at the read's own edge.

Connection table
~~~~~~~~~~~~~~~~

A ``TABLE`` write goes to both copies of the table in the same cycle, in one of
the 24 cycles of each cell time that lookups leave free (tp = 8 to 31 at the
address register). A read returns copy 0. A lookup in slot *s* of a cell time
sees a write that reached the SRAMs in an earlier cycle, and the entry as it was
otherwise. The table is not cleared by reset: after power-up it holds any value,
so software writes every entry it uses, and clears the ``valid`` bit of the
others, before it sets ``ENABLE``.

From release 1.2 the port writes bit 30 of each entry as its check bit
(``doc/spec.rst``, Cell and table formats), so an entry written through
``TABLE`` always passes its check and a table filled as before never sets
``TABLE_ERROR.ERROR``. A read shows the check bit: software that compares a
read-back entry with the value it wrote compares bits 31 and 29:0. An entry in
error stays so, through resets too, until software writes it again; the write
goes to both copies with a fresh check bit.

Where requests meet
-------------------

==============================================  =========================================================
case                                            outcome
==============================================  =========================================================
AHB table access and a lookup                   never in one cycle; the access waits for a free slot
two readers finish one cell in one frame         both decrements count, one a cycle; the cell is freed once
several copies enter one queue in a cell time   in rank order
copies from different cell times                in cell-time order
table write while ``rst_n`` falls               written to both copies or to neither
counter cleared while counting                  the count in the clear's cycle is kept (reads 1)
counter at 0xFFFFFFFF                           stays there
queue limit lowered below an occupancy          nothing is removed; copies are refused until it drains
two lanes of equal priority, one output         the least recently admitted lane ranks first
cell freed and admission in one cell time       a cell freed before pp = 28 is on hand; later, either
lookup of an entry in error (release 1.2)       cell to no output; one header drop of its link; recorded
error and ``TABLE_ERROR`` write at one edge     ``ERROR`` stays set; ``COPY``, ``ENTRY`` hold the new error
two lanes in error in one cell time             both cells dropped and counted; the lower link is recorded
errors in later cell times while ``ERROR`` set  cells dropped and counted; the first record is kept
error on an entry whose ``valid`` is clear      one header drop (not two); the error is recorded
error and a wrong HEC in one cell               one header drop; the error is recorded
error while ``ENABLE`` is clear                 nothing counted, nothing recorded
``ENABLE`` written at the end of tp = 10        the value during tp = 10 decides, for drop and record alike
``TABLE`` read of an entry in error             the stored word, as it is; nothing recorded
``TABLE`` write of an entry in error            both copies rewritten with a fresh check; error gone
``rst_n`` alone                                 ``TABLE_ERROR`` cleared to 0, an error of the cell time
                                                in flight is lost; table and its errors kept
table path's reset alone (write cut by reset)   the write reaches both copies with its check bit, or
                                                neither
scan shift and capture (``test_mode`` high)     the record's registers are scan flops; their contents
                                                after test are undefined until ``rst_n``
==============================================  =========================================================
