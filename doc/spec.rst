Akaroa-MSF specification
========================

Akaroa-MSF is a 16-port multicast cell switch fabric. Cells of 64 bytes arrive on
sixteen 16-bit ingress links, 32 words a cell, on a common cell boundary. The top
checks each header, looks the connection up in a table that gives an output bitmap
and a priority, and broadcasts the cell on the band to four output-group
partitions. Each partition serves four egress links. It filters the band for its
own outputs, lets at most L contenders through a knockout concentrator, stores
each winner once in a shared buffer and sends a copy to every admitted output. A
cell that loses contention is counted and dropped. Nothing is ever stalled toward
the ingress.

The fabric runs on one clock, ``clk``, at 125 MHz (8 ns), and has one reset,
``rst_n``. Ports and registers are listed in ``doc/interface.rst``, and the floorplan,
power grid and clock tree in ``doc/floorplan.rst``. This document fixes the function,
the pipeline cycle by cycle and the rules that verification checks.

Terms
-----

=================  ===============================================================
term               meaning
=================  ===============================================================
word               16 bits of a link, one per cycle
cell               32 words; word 0 carries ``in_soc``
cell time          32 cycles, the period of the cell boundary
link, lane         link *i* enters on ``in_*`` bits of index *i*; on the band it
                   is lane *i*
output             egress link *k* (0 to 15), output *o* = *k* mod 4 of group
                   *k* div 4
L                  ``CONC_OUTPUTS`` in ``msf_pkg``, the concentrator's outputs (8)
G                  writer groups, ceil(L/4) (2)
frame              4 cycles; a cell time holds 8 frames
tp                 the top's cell phase, 0 to 31
pp                 a partition's cell phase, 0 to 31
=================  ===============================================================

Cycle numbers *c* count from the cycle in which word 0 of a cell is on the
ingress pins (*c* = 0). A cycle "holds" a value when a register output carries it
during that cycle.

Cell and table formats
----------------------

Word 0 carries the connection number in bits 8:0. Bytes 0 to 3 of the header are
word 0 bits 15:8, word 0 bits 7:0, word 1 bits 15:8 and word 1 bits 7:0. Byte 3 is
the HEC: the CRC-8 with generator x^8 + x^2 + x + 1 over bytes 0 to 2, most
significant bit first, initial value 0, XORed with 0x55. The egress cell is the
ingress cell, unchanged.

A table entry is 32 bits.

=======  ==========  ===============================================
bits     field       meaning
=======  ==========  ===============================================
15:0     ``map``     output bitmap, bit *k* for output *k*
17:16    ``prio``    priority, 3 is highest
29:18                reserved, stored and read back, otherwise unused
30       ``check``   check bit (release 1.2; reserved before)
31       ``valid``   entry is valid
=======  ==========  ===============================================

From release 1.2 the table port generates ``check`` on every write, so that
the 32 stored bits of an entry hold an even number of ones: ``check`` is the
exclusive OR of bits 31 and 29:0 of the written value, and bit 30 of the
written value is not stored. A read returns the stored bits, ``check``
included. In release 1.1 bit 30 is a reserved bit, stored as written.

Normal operation
----------------

After reset, software fills the connection table through the AHB-Lite slave and
sets ``CONTROL.ENABLE``. Until then every ingress cell is ignored, neither
switched nor counted, because the table SRAMs are not cleared by reset and may
hold any value.

Cell timer
~~~~~~~~~~

The top keeps a cell timer, the phase tp. After reset it is unlocked. The first
cycle after reset in which any link's input register holds ``in_soc`` with
``in_valid`` becomes tp = 0 and locks the timer. From then on tp counts 0 to 31
without a break until the next reset. tp = 0 is the cycle in which the ingress
input registers hold word 0 (*c* = 1).

A link's cell starts where its input register holds ``in_soc`` and ``in_valid``
at tp = 0, or in the locking cycle. ``in_valid`` is sampled only with
``in_soc``. The 31 words that follow are taken as the rest of the cell whatever
``in_valid`` and ``in_soc`` do. An ``in_soc`` with ``in_valid`` at any other tp of
a locked timer is a framing error: the cell is ignored and counts one header drop
of its link (while ``ENABLE`` is set in the cycle in which the input register
holds that ``in_soc``). The timer runs whether ``ENABLE`` is set or
not.

Ingress and lookup
~~~~~~~~~~~~~~~~~~

Each ``msf_ingress`` registers its link every cycle and delays the data through
12 further stages. Stage *s* (the input register is stage 0) holds word *w* at
tp = *w* + *s*.

The table has two copies. Copy 0 serves links 0 to 7 and copy 1 links 8 to 15.
Link 8 *m* + *s* of copy *m* has lookup slot *s*: at the end of tp = *s* its
stage *s* (which holds word 0) is loaded into the SRAM address register, the SRAM
reads in tp = *s* + 1, its output is captured at the macro in tp = *s* + 2 and is
held in the capture register in tp = *s* + 3. Slot 7 is therefore held at tp =
10. The HEC is checked at tp = 1 from stage 1 (word 0) and the input register
(word 1).

At the end of tp = 10 the band tag registers load, for every lane, the valid
flag, the map bits and the priority. A lane's tag is valid when its cell started,
``ENABLE`` is set, the HEC is correct, the entry's ``valid`` bit is set, its
``map`` is not zero and (from release 1.2) the entry passes its check. A started
cell that fails any of the last four counts one header drop of its link. The tag
registers hold from tp = 11 to tp = 10 of the next cell time.

Table check (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

An upset in a table SRAM must not send a cell to outputs that nobody
connected. Each lookup checks the entry it reads: an entry whose 32 bits hold
an odd number of ones is *in error*, which catches a single-bit error in any
stored bit of either copy, ``check`` included. A slot whose link started no cell makes no
lookup: nothing is read, checked or recorded. The check is made on the capture
register while it holds the entry (tp = *s* + 3 for slot *s*), because the
SRAM's read takes most of the cycle before the capture. The holding registers
and, for slot 7, the tag registers take its result in the same cycle, so the tag
still loads at the end of tp = 10, slot 7 included, and latency and throughput
are unchanged. The capture register now holds all 32 bits of both copies.

An entry in error counts as not valid: the lane's tag is not valid, the cell
goes to no output, and, while ``ENABLE`` is set, it counts one header drop of
its link at tp = 11, as the other header failures do. A cell that fails for
several reasons at once counts one drop.

The error is recorded in the register ``TABLE_ERROR`` (``doc/interface.rst``)
at the end of tp = 11 of the cell time of the lookup, the cycle in which the
header drop is signalled, when ``ENABLE`` was set during tp = 10, as for the
drop: the sticky flag
``ERROR`` is set, and, if it was clear, ``COPY`` and ``ENTRY`` take the table
copy and the entry number of the lookup in error. When several lookups of one
cell time are in error, the lowest link number is recorded (copy 0 before copy
1, and within a copy the lowest slot). A write of any value to
``TABLE_ERROR`` clears ``ERROR``; an error recorded at the edge of the write is
kept, with its copy and entry, as a count in a counter's clear cycle is.

Only lookups are checked. A ``TABLE`` read returns the stored word as it is and
records nothing, and a ``TABLE`` write stores a fresh ``check`` in both copies,
which repairs an entry in error. Lookups while ``ENABLE`` is clear are checked
(their cells go nowhere in any case) but record nothing, because software may
still be filling the table, whose other entries hold any value after power-up.

Band
~~~~

``msf_band`` drives the band toward the two north partitions. In tp = 11 the
band carries the tag (``band_valid``, ``band_map``, ``band_prio``) and
``band_soc`` is high on every lane, in every cell time once the timer runs. The
band data register holds word *w* of lane *i* in tp = 13 + *w*, two cycles after
the tag. ``band_soc`` is the partitions' only cell boundary, and it comes in every
cell time whether a lane is valid or not, so that their frame schedule never
stops.

Each north partition receives, for each lane, the 4 map bits of its own group
and the 4 of the group below it. It forwards its band input registers as
``fwd_*`` to the partition below, which therefore runs one cycle later. The south
partitions' upper map nibbles are tied low at the top.

Partition phase
~~~~~~~~~~~~~~~

A partition's phase pp is 0 in the cycle in which its band input register holds
``band_soc`` (north: *c* = 13, south: *c* = 14), and counts from there.

=====  =======================================================================
pp     partition step
=====  =======================================================================
0      band input register holds the tag
1      rank stage 1 holds contention flags and the pairwise order
2      rank stage 2 holds the winners and the crossbar selects;
       band input register holds data word 0; admission is computed
3      crossbar register holds word 0 of each winner; admission results,
       cell numbers and drop counts are held
4-19   descriptor writes (two per winner, one per output pair)
5, 9   writers of group 0 and group 1 load their cell numbers
7      frame 0 starts (group 0 writes bank word 0 in pp 7 to 10)
14+o   start decision of output o for frame 2
20-21  descriptor reads refill empty next registers
30+o   start decision of output o for frame 6
=====  =======================================================================

Knockout concentrator
~~~~~~~~~~~~~~~~~~~~~

A lane contends in a group when its tag is valid and its own 4 map bits are not
all zero. Contenders are ranked: a higher priority ranks first, and among equal
priorities the lane that was admitted least recently ranks first. The order of
recency is a total order of the 16 lanes, kept as a pairwise matrix. After reset
a lower lane number counts as less recent. Once a cell time, at pp = 3, every
lane that was given a cell in this group becomes the most recent, and those lanes
keep their order among themselves. Lanes ranked 0 to L - 1 win and are put on
crossbar outputs 0 to L - 1 in rank order. The crossbar register then carries
each winner's 32 words.

The recency order replaces a free-running pointer, which gives two equal links
that share one congested output 15 of every 16 places to one of them (see
``doc/design_review.rst``). With the recency order, two such links take turns.

Admission
~~~~~~~~~

Admission is decided at pp = 2 from the occupancy of each output queue and the
free cells as they stand then. The limit is the ``QUEUE_LIMIT`` value held in
pp = 0 of that partition. Winners are taken in rank order.

1. A copy of winner *r* to output *o* is wanted when the winner's map bit *o* is
   set. It is admitted while the occupancy of *o*, plus the copies to *o* wanted
   by the winners ranked before *r*, is below ``queue_limit``.
2. A winner with at least one admitted copy needs a cell. It gets one when fewer
   earlier winners needed a cell than there are free cells on hand. A winner that
   finds none is dropped with all its copies.
3. A copy that lost the knockout, was refused by the queue limit, or belongs to a
   winner without a cell is a contention drop of its output.

The occupancy of an output is the number of its descriptors waiting, in its queue
and its next register, not counting the cell being sent. ``queue_limit`` is the
register of the same name (48 after reset, 1 to 128).

The free cells on hand are the cells of the free list's prefetch of 8, so they
are at most 8 and equal the free list's size when it holds 8 or fewer. A cell
freed by a read issued before pp = 28 is on hand at the next cell time's
admission. One freed from pp = 28 on may or may not be; the order is free.

Shared buffer
~~~~~~~~~~~~~

The buffer holds 128 cells in four banks of 256 x 64 bits. Word *w* (64 bits,
*w* = 0 to 7, cell words 4 *w* to 4 *w* + 3 with the first in bits 15:0) of cell
*n* lives in bank *w* mod 4 at address {*n*, *w* div 4}.

Frame *f* counts from frame 0 at pp = 7, four cycles a frame, and the phase of a
cycle in its frame is *q*. In frame *f* the port of bank *b* belongs to

- writer 4 *g* + *q* of writer group *g* (*g* < G), when (*f* - *g*) mod 4 = *b*;
- reader *q* (output *q*), when (*f* - G) mod 4 = *b*;
- no one otherwise (one bank a frame with L = 8).

Writer *r* packs four crossbar words into one bank word and writes bank word *w*
of its cell in frame *w* + *g*, at phase *r* mod 4, for *w* = 0 to 7. It loads
its cell number and write enable at the end of pp = 5 + 4 *g*, and writes only
when its winner was given a cell. Every port owner loads the bank's input
registers (address, data, enables) at the end of the cycle before its own cycle,
so that every SRAM input comes from a register without a reset.

Reader *o* reads bank word *w* of its cell in frame *s* + *w*, at phase *o*,
where frame *s* is its start frame. The read data is captured at the bank in the
cycle after the read and loaded into the output serializer in the cycle after
that, so word 0 of the cell leaves three cycles after the read of bank word 0.

Free list and copy counts
~~~~~~~~~~~~~~~~~~~~~~~~~

Free cells are kept as a 128-bit map (all free after reset) and a prefetch of up
to 8 cell numbers, refilled one a cycle with the lowest free cell. Winners that
need a cell take them from the prefetch in rank order. A cell's copy count is set
to its number of admitted copies, one cell a cycle from pp = 3 in rank order. A
reader decrements it when it issues the read of bank word 7. Up to four readers
can finish the same cell in one frame. They do so in different cycles (phases 0
to 3), and each decrement acts on the value that the previous one left. The
count drops at the end of the read cycle, and the cell is back in the free map
one cycle later, once its count has reached zero. The prefetch is refilled in
every cycle but pp = 3, in which it hands out cells.

Descriptor queues
~~~~~~~~~~~~~~~~~

Each output has a queue of up to 128 cell numbers and a next register.
Descriptor macro *m* holds the queues of outputs 2 *m* and 2 *m* + 1, output 2
*m* + *b* at addresses {*b*, index}. Each queue keeps a head, a tail and a count
of 0 to 128.

At pp = 3 each output's admitted copies are taken in rank order. When the output
has no queued descriptor and an empty next register, its first copy goes straight
into the next register (the idle bypass) and the rest are queued. Otherwise all
are queued. Copies from one cell time enter a queue in rank order. Queue writes
use fixed slots: winner *r*'s copy to output 2 *m* + *b* is written at pp = 4 +
2 *r* + *b*. The count is raised at pp = 3, so the next admission sees it. At pp =
20 + *b* macro *m* reads the head of output 2 *m* + *b* when its next register is
empty and its queue is not, and the next register is loaded two cycles later.

Egress
~~~~~~

Output *o* can start a cell only in frames *f* with (*f* - G) mod 4 = 0, which
are frames 2 and 6 of each cell time, so an idle output has a start chance every
16 cycles. It decides in the cycle before the read of bank word 0 (pp = 14 + *o*
and pp = 30 + *o*) and starts when it is idle or has read bank word 7 of its
current cell in the frame before, its next register holds a descriptor, and
``out_ready`` was high at the rising edge that began the decision cycle. The
descriptor leaves the next register at the end of the decision cycle.

A cell, once started, is sent as 32 consecutive words with ``out_valid`` high and
``out_soc`` on word 0, three cycles after the read of bank word 0. ``out_ready``
matters only at the start. A cell written in a cell time is never started before
frame G of that cell time, because no descriptor of it reaches a next register
before pp = 3.

Drops and counters
~~~~~~~~~~~~~~~~~~

At pp = 3 each partition knows, for each of its outputs, the number of copies
dropped in this cell time (0 to 16). From pp = 4 it raises ``drop_pulse[o]`` for
that many consecutive cycles. The top counts each pulse cycle into the
contention drop counter of output 4 *g* + *o*. Header drops are signalled at tp
= 11 of the cell time in which the cell's tag would have gone out, and framing
errors in the cycle after they are seen. A framing error and a header drop of
one link share one pulse wire, so when they meet, one of them is signalled in the
next free cycle. A pulse in cycle *P* is counted at the edge that ends cycle
*P* + 1, so the counter shows it from cycle *P* + 2. Counters are described in ``doc/interface.rst``.

Latency
~~~~~~~

The first word of a unicast cell into an idle output leaves at *c* = 31 + *o* in
a north group and *c* = 32 + *o* in a south group, so at most 35 cycles after
its arrival, against the required 36.

=========================================================  =====  =====
step (cycle *c* holds)                                     north  south
=========================================================  =====  =====
ingress input register holds word 0 (tp = 0)               1      1
lookup slot 7 captured (tp = 10)                           11     11
band tag register (tp = 11)                                12     12
band data register holds word 0 (tp = 13)                  14     14
partition band input register holds the tag (pp = 0)       13     14
rank stage 2, crossbar selects (pp = 2)                    15     16
crossbar register holds word 0 (pp = 3)                    16     17
idle bypass loads the next register (pp = 4)               17     18
group 0 writes bank word 0 (pp = 7 to 10)                  20-23  21-24
start decision, output *o* (pp = 14 + *o*)                 27+o   28+o
read of bank word 0, frame 2 (pp = 15 + *o*)               28+o   29+o
read data captured (pp = 17 + *o*)                         30+o   31+o
``out_soc`` and word 0 on the pins (pp = 18 + *o*)         31+o   32+o
=========================================================  =====  =====

A winner ranked 4 to 7 is written by group 1, one frame later, and is read in
the same frame, because a reader reads bank word *w* G frames after group 0 wrote
it and one frame after group 1 did.

Reset
-----

The fabric has one clock domain, so a reset is a reset of the whole fabric.
``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the top. Each level registers the released reset once more at
its boundary, so the top and all partitions leave reset together, at the third
rising edge after ``rst_n`` rises. With ``test_mode`` high, every level takes
``rst_n`` straight from the pin.

==============================  =================================================
state                           after reset
==============================  =================================================
cells in flight, queues         lost; buffer empty, free map full
drop counters                   0
``TABLE_ERROR``                 0; a lookup in error not yet recorded is lost
``CONTROL``, ``QUEUE_LIMIT``    reset values (``ENABLE`` = 0, limit 48)
cell timer                      unlocked
recency order                   lane 0 least recent
connection table                kept, with the exception below; an entry in
                                error stays in error until it is written
==============================  =================================================

The table path (the request to the lookup and every SRAM input) has no
asynchronous reset. Its enables are cleared by a copy of the reset that
changes only at clock edges. It falls at the second rising edge after any
assertion of ``rst_n``, however short, and rises with the rest of the fabric at the
third edge after the release, so a write that has been issued
to the SRAMs completes in both copies with stable address and data, and a reset
blocks only writes not yet issued. A table write whose AHB transfer completed
before ``rst_n`` fell is kept. A table write cut by the reset is written to both
copies or to neither.

No port carries out a transfer while logic behind it is in reset. With ``test_mode``
low, an ``in_soc`` on the pins counts from the cycle that ends at the fourth
rising edge after ``rst_n`` rises; one before that locks no timer and is
neither switched nor counted. The
AHB behaviour around reset is in ``doc/interface.rst``.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. Clock gates are ``msf_clock_gate`` wrappers of
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. The top has 8 chains and
each partition 4, stitched after placement: chain *c* of the top runs from
``scan_in[c]`` through the top band, through chain *c* mod 4 of the north and
then the south partition of its column (chains 0 to 3 west, 4 to 7 east), then
the south strip, to ``scan_out[c]``. Every segment that ends at a level boundary
ends in a lockup latch, and no chain ends on a synchronizer's first stage. In
the RTL the scan outputs are tied low and the chains are added by the flow.

Design limits
-------------

===========================================  ====================================
item                                         value
===========================================  ====================================
clock                                        8 ns; scan shift and capture 20 ns
first-word latency, unicast, idle output     at most 36 cycles (35 by design)
egress throughput, admissible full load      at least 99.5% of egress cycles
buffer                                       128 cells
queue limit                                  1 to 128 cells an output
concentrator outputs L                       4 to 8 (8)
partition size                               about 18,300 cells after synthesis
top's own logic                              about 11,900 cells after synthesis; 12,400 with the table check
===========================================  ====================================

The planned sizes were 26,000 cells a partition and 20,000 for the top's own
logic. At L = 8, the largest size the latency budget allows, synthesis gives
about 18,300 and 11,900 cells before scan, so the planned sizes are corrected to
these figures rather than met by padding.
