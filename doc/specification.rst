=========================
Obelisk-BCE specification
=========================

Obelisk-BCE is the burst census engine of a satellite hub traffic monitor.
It watches the 16 MF-TDMA return carriers that leave the channelizer, finds
DVB-RCS2 bursts by their unique words without a burst time plan, and keeps
one record per carrier and slot, which it also sends to the host DMA. It is
built on IHP SG13G2 for a ``core_clk`` of 117.5 MHz (8.51 ns) and is hardened
in two levels. The correlator tile ``bce_tile`` is hardened once and placed
four times. The top ``bce_top`` holds the rest of the logic and six 512x64
single-port SRAMs. The four tiles and the top place about 117,000 cells in
all (see Cell counts).

The ports and registers are specified in the Obelisk-BCE interface. This
document describes how the engine works, derives its sizes and margins, and
gives its floorplan, clocks and resets.


Units
=====

Samples pass through the units in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 50 18

   * - Unit
     - Module
     - Function
     - Storage
   * - Ingress
     - ``bce_ingress``
     - AXI4-Stream slave, FIFO of four beats, gated by ``CTRL.RUN``
     - flops
   * - Feeder
     - ``bce_feeder``
     - Ring writer, segment scheduler, ring reader, differential products
     - four SRAMs
   * - Window
     - ``bce_window``
     - 64-product window, window energy, threshold
     - flops
   * - Tile (four)
     - ``bce_tile``
     - T templates, complex correlation, squared magnitude, threshold
       compare
     - flops
   * - Center
     - ``bce_center``
     - Reduce of the 12 metrics to one merged hit
     - flops
   * - Hold
     - ``bce_hold``
     - Per-carrier hit hold, slot counters, flush, release queue
     - flops
   * - Statistics
     - ``bce_stats``
     - Record update, clearing sweep, host record access, output FIFO
     - two SRAMs
   * - Registers
     - ``bce_regs``
     - Configuration, counters, template load and commit, metal revision
     - flops
   * - Register crossing
     - ``bce_reg_cdc``
     - ``reg_clk`` side of the register port and its synchronizers
     - flops

T is the number of templates per tile, the parameter ``TEMPLATES_PER_TILE``
in ``bce_pkg``. It is 3, which gives 12 templates. T changes the size of the
tile, the width of the metric bus and the reduce, and ``INFO.T``. The
throughput, the record layout and the register map do not depend on it.

The Obelisk-BCE requirements accept T from 3 to 5 and give about 77,000
placed cells for the four tiles and the top. T was set from the cell counts
of trial synthesis runs of ``bce_tile``, to which the top's own synthesis
adds 33,760 cells.

.. list-table::
   :header-rows: 1
   :widths: 46 8 20 26

   * - Synthesis of ``bce_tile``
     - T
     - Tile cells
     - Four tiles and the top
   * - Flow synthesis, with buffers
     - 3
     - 24,470
     - 131,640
   * - Flow synthesis, with buffers
     - 4
     - 38,479
     - 187,676
   * - Flow synthesis, without buffers
     - 3
     - 22,212
     - 122,608
   * - Flow synthesis, without buffers
     - 4
     - 29,002
     - 149,768
   * - Plain synthesis, typical library
     - 3
     - 13,722
     - 88,648
   * - Plain synthesis, typical library
     - 4
     - 17,963
     - 105,612
   * - Plain synthesis, typical library
     - 5
     - 22,194
     - 122,536

Every total is above 77,000, and each grows with T, so T = 3, the lowest
value allowed, comes nearest to the requirement. These are synthesis counts
before placement, made with the flow of that time. The built tile's counts are
given in Cell counts.


Pipeline
========

The engine handles one window position per cycle. Cycle 0 is the window
register, and the merged hit is registered at cycle 9 for each tile (see
Latency).

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Cycle
     - Register
     - Unit
     - Level
   * - 0
     - Window register: taps, threshold, valid and side band
     - Window
     - top
   * - 1
     - Tile input register, next to the tile pins
     - Tile
     - tile
   * - 2
     - Adder trees, first half (partial sums)
     - Tile
     - tile
   * - 3
     - Adder trees, second half (Cre and Cim of each template)
     - Tile
     - tile
   * - 4
     - Squares, first half (partial products)
     - Tile
     - tile
   * - 5
     - Squares, second half and their sum (metric)
     - Tile
     - tile
   * - 6
     - Threshold compare, tile output register next to the tile pins
     - Tile
     - tile
   * - 7
     - Center input register
     - Center
     - top
   * - 8
     - Reduce 12 to 4 (best of each tile, all pairs compared at once)
     - Center
     - top
   * - 9
     - Reduce 4 to 1 in two rounds, merged hit register
     - Center
     - top
   * - 10
     - Hold entry register (position stream)
     - Hold
     - top
   * - 11
     - Hold input register, working register loaded at a segment's first
       position
     - Hold
     - top
   * - 12
     - Hold working register (compare and select), release register
     - Hold
     - top
   * - 13
     - Release queue entry
     - Hold
     - top

The window register drives the tile pins with no logic in between, and the
center input register takes the tile outputs directly, because both buses
cross about a millimetre of the top. The side band of the window (valid,
first and last position of a segment, carrier, energy) is delayed by nine
cycles to meet the merged hit. The hold registers the position stream at
cycles 10 and 11 and updates its working register at cycle 12, after the
merged hit, so it is outside the latency limit. If layout finds a long path
ahead of the merged hit, one more stage fits in the limit. The feeder stages
ahead of the window register (ring read, capture, unpack, sample register,
product) are not part of the limit.

Latency
-------

The Obelisk-BCE requirements, section Targets, limit the latency from the
window register to the merged hit to 10 cycles, equal for every tile.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Path
     - Latency
     - Measured by
   * - Window register to merged hit
     - 9 cycles on every tile
     - Latency unit test (``make latency``, ``tests/unit/latency/run.sh``),
       on the RTL of the four tiles and the center at commit 5fa3816, in
       the project checks of ``make signoff`` on ``top-finish-8``

The four tiles are copies of one hardened block, so the latency is equal by
construction. The test drives one matching window through each tile in turn
and counts the cycles to the merged hit. The latencies of the statistics unit, from the choice of an operation
to ``hit_valid`` and to the host record, are given in Update pipeline
(section Statistics).


Ring and segments
=================

A stream beat holds five samples of one carrier. The samples of each carrier
are numbered from 0, the first sample accepted after a core reset, and beat
b of a carrier holds samples 5b to 5b+4. Bits 63:60 of a beat are not
stored.

Each carrier has a ring of 128 beats (640 samples). Carrier c uses feeder
macro ``c[1:0]`` at address ``{c[3:2], b[6:0]}`` and stores
``{4'b0, tdata[59:0]}``, so the four macros of 512 words hold all 16 rings.

Segment s of a carrier uses raw samples 256s to 256s+320 (321 samples). Its
new samples start at m = 256s + 65. It gives the 319 products d[m-63] to
d[m+255]: the 63 products of overlap with the previous segment, then 256
new ones. Its window positions are p = m to m+255, one per new sample, so
the positions of a carrier follow each other across segments. A segment
starts at beat floor(256s/5), in lane s mod 5, and always spans 65 beats.
From one segment to the next the start beat advances by 51, or by 52 when
the lane was 4.

.. list-table::
   :header-rows: 1

   * - Segment
     - Raw samples
     - Window positions
     - Start beat
     - Lane
   * - 0
     - 0 to 320
     - 65 to 320
     - 0
     - 0
   * - 1
     - 256 to 576
     - 321 to 576
     - 51
     - 1
   * - 2
     - 512 to 832
     - 577 to 832
     - 102
     - 2
   * - 4
     - 1024 to 1344
     - 1089 to 1344
     - 204
     - 4
   * - 5
     - 1280 to 1600
     - 1345 to 1600
     - 256
     - 0

A segment is ready when its carrier has written at least 65 beats from the
segment's start beat. After a core reset the first segment of a carrier is
therefore ready when its 65th beat is written. Samples 0 to 64 serve only
as history for the first products, and no window is formed from a word that
was not written since the reset.

The scheduler selects one segment at a time. It serves the lowest-numbered
carrier that has a ready segment and is numbered above the last carrier
served. When there is none, it serves the lowest-numbered carrier with a
ready segment, so the order wraps from 15 to 0. After a core reset the last
carrier served counts as 15, and the first selection goes to the
lowest-numbered ready carrier. A carrier's segments are served in order.

The scheduler sees a segment as ready two cycles after the ring writer takes
the beat that completes it. The first product of a selected segment leaves
the feeder ten cycles after the selection. The reader registers the two
samples of each product, and the product is formed from those registers and
registered a cycle later. The next selection can be made 319 cycles after
the previous one, nine cycles before the current segment's last product
leaves the feeder. When the scheduler sees a segment ready by then, which
means that the beat that completes it was taken at least 11 cycles before
that last product leaves, its first product follows the last product of the
current segment in the next cycle, and the segments run back to back at 319
cycles each. Otherwise the scheduler selects the next segment in the cycle
in which it sees it ready. No segment is selected while the statistics sweep
runs (see Statistics).

The reader needs one SRAM read every five cycles. It unpacks from a register
of two beats (ten samples) and fetches the first beats of the next segment
while the current one ends, so the two history samples of the next segment
are at hand and its first product leaves in its first cycle. The reader has
priority on a feeder macro. The writer takes the head of the ingress FIFO
when the reader does not use that macro in that cycle, and otherwise waits
one cycle.

The start beat of a carrier advances when the reader has issued the last
read of a segment, and beats below it may then be overwritten. A ring is
full when the beats written since the start beat of its oldest unfinished
segment reach 128. The head of the ingress FIFO then waits, and every beat
behind it waits as well (a head-of-line stall). ``s_axis_tready`` falls when
the FIFO is full. ``STALL_COUNT`` counts the cycles in which the head waits
for ring space, but not the cycles lost to a read conflict. A full ring
always holds a ready segment, so the stall ends once the reader has
finished that segment.

The rings are not reset. The statistics macros are cleared after each core
reset (see Statistics).


Differential product
====================

The differential product is d[n] = x[n] conj(x[n-2]), one symbol apart at two
samples per symbol. With x[n] = (a, b) and x[n-2] = (c, e), 6-bit
two's-complement I and Q::

   re13 = a*c + b*e
   im13 = b*c - a*e
   re   = sat31((re13 + 32) >>> 6)
   im   = sat31((im13 + 32) >>> 6)

The sums are 13-bit signed (at most 2048 in magnitude). The shift is
arithmetic, so adding 32 first rounds half up, towards plus infinity.
``sat31`` clamps to -31 to +31, which keeps a product and its negation in
6 bits. Only +32 needs the clamp, since the lowest value the rounding gives
is -31. A product is packed in 12 bits as ``{im[5:0], re[5:0]}``.

A quiet carrier whose samples stay within +/-3 gives sums of at most 18 in
magnitude, which round to 0, so all products of such a carrier are 0.


Window, energy and threshold
============================

The window at position p holds the 64 products d[p-63] to d[p], 32
symbols. The correlation and the energy use the 32 taps at even offsets.
Tap i (i = 0 to 31) is d[p-62+2i], so tap 0 is the oldest tap and tap 31 is
the newest product d[p]. The product d[p-63] is held but not used. Tap i
drives ``win_taps[12i+11:12i]`` with re in the low six bits.

The window energy is the sum of re\ :sub:`i`\ :sup:`2` + im\ :sub:`i`\ :sup:`2`
over the 32 taps, 16 bits unsigned. The threshold sent with the window
is::

   thr = 21'h1F_FFFF                 when E < MIN_ENERGY
   thr = (E * THR_FACTOR) >> 5       otherwise (26-bit product, 21 bits kept)

No metric can exceed the all-ones value, so a window below
``MIN_ENERGY`` hits no template. This carries the minimum-energy rule to the
tiles without another port. ``MIN_ENERGY`` cannot be set below 1, so the
all-zero windows of a quiet carrier do not hit.

``THR_FACTOR`` is a fraction of a perfect match in units of 1/1024. By the
Cauchy-Schwarz inequality a metric is at most 32E, which a window reaches
when it matches its template exactly. The threshold E x ``THR_FACTOR``/32
is therefore ``THR_FACTOR``/1024 of that maximum, and the reset value 512
asks for half of it.

A segment occupies the product stream for 319 cycles (t = 0 to 318). The
window register is valid for t = 63 to 318, the 256 positions of the
segment, and invalid during the 63 fill cycles. ``THR_FACTOR`` and
``MIN_ENERGY`` are read in the cycle in which the threshold is computed.


Correlation and metric
======================

A template is 32 symbols of a unique word, each a 2-bit code k for the
differential symbol j\ :sup:`k` (QPSK). Symbol i of a template is matched
against tap i. The term of tap (r, q) for code k is d conj(j\ :sup:`k`),
which only swaps and negates the parts:

.. list-table::
   :header-rows: 1

   * - Code k
     - Real part
     - Imaginary part
   * - 0
     - r
     - q
   * - 1
     - q
     - -r
   * - 2
     - -r
     - -q
   * - 3
     - -q
     - r

Each template therefore needs two adder trees of 32 terms of 6 bits. The
sums Cre and Cim lie within -992 to 992 (11 bits signed). In the tile, a
negated term enters the tree as its ones' complement, and the missing 1 of
every negated term is added as one count in the second adder stage. The
count comes from the same active bank as the terms, one stage later, so the
sum is exact. This keeps a carry chain out of the tap fanout, which was the
tile's longest path in its first sign-off run. The metric is
Cre\ :sup:`2` + Cim\ :sup:`2`, 21 bits unsigned with a largest value of
1,968,128. Template j of a tile hits when the window is valid and its metric
is strictly greater than the threshold.

Templates
---------

Each tile holds a shadow bank and an active bank of T templates of 64 bits.
The register port writes the shadow bank 32 bits at a time, so a template
takes two writes (half 0 holds symbols 0 to 15, half 1 symbols 16 to 31).
The correlation uses only the active bank, and writes to the shadow bank
leave it unchanged.

A commit copies the whole shadow bank of each tile to its active bank in
one cycle. It is applied in the first cycle in which no window is in the
window register or in any tile stage (cycles 0 to 6 all invalid) and the
window register will not be valid in the next cycle either. While segments
run, that is a fill cycle of a segment after the last window of the
previous one has left the tiles. When no segment runs, the commit is applied
at once. Until it is applied ``STATUS.COMMIT_PENDING`` is 1, and a template
write waits. So every window of a segment is judged against one bank, and
no window sees half of an old template and half of a new one. Both banks
are cleared by a core reset.


Reduce
======

Among the templates whose hit bit is set, the one with the largest metric
wins. On equal metrics the lowest global template number g = tile x T + j
wins.

The reduce takes two cycles. At cycle 8 the templates of each tile are
compared in every pair at once. A template that hit wins its tile when its
metric is greater than that of every lower-numbered template that hit and
at least that of every higher-numbered one. At cycle 9 the best of tiles 0
and 1 and the best of tiles 2 and 3 are found first, and then the better of
the two. In each comparison the lower tile wins on equal metrics, which gives
the lowest template number across tiles as well.

The merged hit carries the template number (5 bits), the metric (21), the
window energy (16) and the carrier (4). The center produces a position
stream, one entry per window position (256 per segment), with the merged hit
valid when some template hit.


Hit hold
========

The hold keeps one hit per burst. Its state per carrier is the held hit
(valid, metric, template, energy, slot, frame), the number of guard
positions that remain (16 bits), a flag that marks a held hit already
released by a flush, and the slot counters. The state of the
carrier whose segment runs sits in one working register, because the
compare and select form a loop of one cycle. The other carriers' state is
kept in a table of 16 entries.

The position stream from the center enters the hold's entry register at
cycle 10, with no logic in front of it, and moves on to the input register
at cycle 11. When a segment's first position moves from the entry register
into the input register, the working register is loaded from the carrier's
table entry at the same clock edge. The table read therefore starts from the
entry register, which sits beside the table, and not from the center. The
compare-and-select loop then applies each position in the input register to
the working register and writes the result back at cycle 12. One cycle
after the working register has taken the last position of the segment, it
is stored into the table.

When the next segment of the same carrier arrives while its state is still
in the working register, the hold continues from the working register and
does not load the table entry (the bypass). A segment of another carrier
needs at least one cycle without a position after the previous segment, so
that the working register is stored no later than the clock edge at which
it is loaded for the new carrier. The 63 fill cycles of every segment always
give that gap.

For each window position of a carrier, in order, with h the merged hit at
that position:

1. If a hit is held and no guard position remains, the position is past the
   guard end. The held hit is released, unless a flush has released it
   already, and the carrier holds nothing.
2. If a hit is held and guard positions remain, one is used up. If h is
   valid, its metric is strictly greater than the held one and no flush has
   released the held hit, h replaces the held hit (template, metric, energy,
   slot and frame) and the guard restarts with ``GUARD`` positions. Any
   other h is discarded and leaves the guard as it is.
3. If nothing is held after step 1 and h is valid, h is held and the guard
   opens with ``GUARD`` positions.

``GUARD`` is read when a guard opens or restarts. A hit at position p that
nothing replaces thus guards positions p+1 to p+``GUARD`` and is released at
position p+``GUARD``\ +1 of its carrier. The register does not accept a guard
below 64, one window length, so the hold releases at most one hit per 65
positions of a carrier. This bound is what the statistics unit relies on
(see Sizes and margins).

The Obelisk-BCE requirements, section Function, ask the hold to keep one
hit per burst within a programmable guard, and the restart keeps that at
any guard the register accepts. A unique word spans 64 products, so every window that overlaps it
lies within 63 positions of the window that matches it exactly, where the
metric peaks. Weaker crossings before the peak open a guard that the peak
replaces and restarts, and crossings after the peak fall within its guard
when ``GUARD`` is 64 or more. A guard that ran from the first crossing
would need about twice that. For example, take ``GUARD`` = 64 and one burst
with crossings at positions 1000 (weak), 1050 (the peak) and 1070 (weak).
The peak restarts the guard, so 1070 is discarded and the peak is released
once, at 1115. A guard kept from 1000 would release the peak at 1065, and
1070 would open a second guard and count the burst twice. A weaker hit does
not restart the guard, so a held hit is released ``GUARD``\ +1 positions
after the strongest hit of its burst. A hit counts as a new burst when it
comes more than ``GUARD`` positions after that strongest hit. Choose
``GUARD`` below the distance from the peak of one burst to the first
crossing of the next, which is at least the distance between their peaks
less 63.

A carrier's positions only advance while its segments run, so a carrier that
goes silent keeps its held hit. A flush (``COMMAND.FLUSH``) releases the
held hit of every carrier, active or not, in the order 0 to 15, one at a
time at the rate of the statistics unit. A carrier with nothing held, or
with a hit that a flush has released already, is skipped. For the carrier
whose state is in the working register, from its load until its store, the
flush takes the hit from the working register and not from its table entry,
which still holds the state of the previous segment.

A flush does not end the guard. After its flush release the carrier's guard
runs on to its end, every hit inside it is discarded and restarts nothing,
and the guard end releases nothing. A hit at or after the guard end opens a
new guard as usual. So a burst that is still arriving when you flush, for
example because another carrier went silent, is counted once, and a flush
changes when a held hit leaves but not how many bursts are counted. The
slot counters are not changed. A carrier that went silent uses up the rest
of its guard when its positions advance again. ``STATUS.FLUSH_BUSY`` is 1
from the command until the last flush release has left its release register
for the statistics queue. A ``COMMAND`` write that sets ``FLUSH`` during a
flush waits until the flush ends (see the Obelisk-BCE interface, section
Requests that meet). The order between a flush release and a position
release of another carrier is not fixed. For one carrier, a held hit is
released once, by its guard or by the flush.

Each release is registered in a release register and enters a queue of
four entries in front of the statistics unit a cycle later. There are two
release registers, one for releases from the working register and one for
flush releases from the table, and both can enter the queue in one cycle.
A position release is registered at cycle 12, with the working register
update, and enters the queue at cycle 13. A release carries the key
``{carrier[3:0], slot[5:0]}``, the template (5 bits), the energy (16) and
the frame (17). A position release cannot wait, so the flush walker only
releases while at least two queue entries are free, and it counts a release
still in a release register as a used entry.


Slots and frames
================

Each carrier has its own slot length ``SLOT_LEN[c]`` (samples, which is
window positions, per slot) and frame offset ``FRAME_OFFSET[c]``. A frame
has 64 slots. The slot counters of a carrier are a phase (16 bits), a slot
(6 bits) and a frame (17 bits).

At the carrier's first window position after a core reset (p = 65) the
counters hold phase = ``FRAME_OFFSET[c][15:0]``, slot =
``FRAME_OFFSET[c][21:16]`` and frame = 0. A hit at position p takes the slot
and frame that the counters hold at p. After each position the phase
advances by one. When phase + 1, taken without a 16-bit wrap, is equal to
or greater than ``SLOT_LEN[c]``, the phase returns to 0 and the slot advances, modulo 64.
When the slot wraps from 63 to 0, the frame advances, modulo 2\ :sup:`17`.
``SLOT_LEN[c]`` is read at each position, and 0 acts as 1. Because the
offset is taken only once, you must write the carrier registers before the
carrier's 65th beat arrives.


Statistics
==========

A key ``{carrier[3:0], slot[5:0]}`` selects one of 1,024 records in the two
statistics macros: macro ``key[9]`` (carrier bit 3) at address ``key[8:0]``.
The SRAM word and the output record share one layout. The SRAM stores 0 in
the key bits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Bits
     - Field
     - Width
     - After a hit update
   * - 63:54
     - key
     - 10
     - Key of the record (output record only)
   * - 53:37
     - last frame
     - 17
     - Frame of the hit
   * - 36:32
     - last waveform
     - 5
     - Template number g of the hit
   * - 31:16
     - energy
     - 16
     - Window energy E of the hit
   * - 15:0
     - burst count
     - 16
     - Count plus one, saturating at 65,535

The waveform field is 5 bits wide so that T = 5 (20 templates, g up to 19)
needs no change of layout.

The two statistics macros sit at the north and south edges of the top, about
2 mm apart, so each macro has its own update datapath in the strip beside
it: the read capture register, the increment, the record select, the
forwarding register, the result register and the macro's input registers.
One sequencer serves both macros. It arbitrates between hits and host
operations, runs the sweep, keeps the operations in order and decides the
forwarding. The fields of an operation reach the datapath of its key's macro
from the sequencer's operation register, which is loaded a cycle before they
are used. The grant, which loads the macro's address and enable registers,
and the forwarding bit are decided in the sequencer in the cycle in which
the macro takes them. The output FIFO and the host record latch take the
finished record from the datapath's result register a cycle after the
update. No timing path runs from one macro's datapath to the other's. Every
path between a datapath and the sequencer starts at a register and has a
full cycle. Floorplan gives the sequencer's place and the budgets of these
paths.

Operations
----------

Every operation on a record is issued into one read-modify-write sequence in
strict order, and it runs in the update datapath of its key's macro:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Effect
   * - Hit
     - From the release queue. Updates the record as in the table, writes
       it back and pushes the key and the new fields to the output FIFO.
       ``RECORD_COUNT`` counts it.
   * - Host read
     - ``STATS_CMD`` with ``CLEAR`` = 0. Latches the 64-bit record with its
       key for the host. Nothing is written.
   * - Host clear
     - ``STATS_CMD`` with ``CLEAR`` = 1. Latches the record as it was, then
       writes 0 to all fields.
   * - Sweep
     - After each core reset, writes 0 to the 512 addresses of both macros
       in parallel (512 cycles).

Each operation sees the effect of every earlier one. When two operations on
one key follow each other in consecutive slots, the later one takes the
record that the earlier one computed, because the SRAM write has not yet
happened when it reads. Both operations then use the same macro, and the
record is forwarded inside its datapath. So a host access and a hit update
on one record give the result of the order in which they entered the
pipeline, and no hit is lost or counted twice. When a host operation finds
hits waiting in the release queue, one hit goes first and the host operation
follows, so it waits for at most one hit. During the sweep
``STATUS.SWEEP_BUSY`` is 1, no segment starts and a host operation waits.

Update pipeline
---------------

The SRAM accesses alternate between a read slot and a write slot every
cycle, so the pipeline starts one operation every two cycles. With r the
read slot of an operation, and m the macro of its key:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - r-1
     - Operation chosen, SRAM address register of macro m loaded
   * - r
     - SRAM read (read slot)
   * - r+1
     - Read data captured in a register at the pins of macro m. The kind,
       address, hit fields and forwarding bit of the operation are copied
       into the operation registers of macro m at the same edge.
   * - r+2
     - The datapath of macro m selects the input record, from its
       forwarding register when the forwarding bit is set and from its
       capture register otherwise, and computes the new record from it. The
       write registers and the forwarding register take the new record. The
       result register takes the new record for a hit, and the input record
       (the record as it was) for a host read or clear.
   * - r+3
     - SRAM write (write slot). The record and its key are taken from the
       result register of macro m into the output FIFO (hit) or the host
       record latch (host read or clear).
   * - r+4
     - ``hit_valid`` is 1 with the record on ``hit_data`` when the FIFO was
       empty, five cycles after the cycle in which the operation was chosen.
       For a host operation the record is in ``STATS_LO`` and ``STATS_HI``,
       and the core side of the register crossing raises its acknowledge
       level.

The output FIFO and the host record latch take the result register and
never a record straight from the arithmetic of either datapath. The result
register adds no slot, so the pipeline still starts one operation every two
cycles.

The next operation reads at r+2, before this one writes, and is served by
the forwarding above. The one after it reads at r+4 and finds the record in
the SRAM. The forwarding bit of an operation is set at the edge that ends
r+1 when the slot just ahead of it held an operation with the same key.
The bit is copied into the operation registers of its macro with the other
fields. A slot without an operation, every slot of the sweep and the cycles
after a core reset are free slots. An operation after a free slot therefore
reads its record from the SRAM, and no record computed before a reset or
before the sweep is ever forwarded. Two operations that are forwarded have
the same key and therefore the same macro, so a macro's forwarding register
serves only its own operations.

The output FIFO holds four records in a chain of registers. ``hit_data``
comes from the head entry and ``hit_valid`` from a register, so both leave
straight from flops. A pop moves every entry one place toward the head, and
a new record is written behind the last one. A hit update finishes when its
record leaves the result register, at the end of r+3. A hit update that
finishes while the FIFO holds four records is dropped, even when
``hit_ready`` takes the head at the same edge. Its record is still updated
in the SRAM, and ``DROP_COUNT`` counts the dropped output record. The
statistics unit does not wait for ``hit_ready``. The finishing edge is not
seen at the port, so the interface leaves free whether a record is dropped
when ``hit_ready`` takes a record from a full FIFO within a cycle of it
(see the Obelisk-BCE interface, section Requests that meet).


Registers
=========

The register map is given in full, with fields, access and reset values, in
the Obelisk-BCE interface, section Registers. Addresses are byte addresses
on a 16-bit bus with 32-bit data, decoded in full.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Address
     - Register
     - Used by
   * - 0x0000
     - ``ID``
     - Identification and metal revision
   * - 0x0004
     - ``CTRL``
     - Ingress (``RUN``)
   * - 0x0008
     - ``STATUS``
     - Sweep, commit, flush, engine activity
   * - 0x000C
     - ``INFO``
     - T, tiles and carriers
   * - 0x0010
     - ``COMMAND``
     - Template commit, flush
   * - 0x0014
     - ``THR_FACTOR``
     - Window (threshold)
   * - 0x0018
     - ``MIN_ENERGY``
     - Window (threshold)
   * - 0x001C
     - ``GUARD``
     - Hold
   * - 0x0020 to 0x0030
     - ``BEAT_COUNT``, ``STALL_COUNT``, ``SEGMENT_COUNT``,
       ``RECORD_COUNT``, ``DROP_COUNT``
     - Activity counters
   * - 0x0040 to 0x0048
     - ``STATS_CMD``, ``STATS_LO``, ``STATS_HI``
     - Host record access
   * - 0x0100 + 8c
     - ``SLOT_LEN[c]``
     - Slot counters
   * - 0x0104 + 8c
     - ``FRAME_OFFSET[c]``
     - Slot counters
   * - 0x1000 to 0x105C
     - ``TEMPLATE[g]`` half h, at 0x1000 + 8g + 4h (g = 0 to 11)
     - Shadow template bank of tile g/T, template g mod T

Metal revision
--------------

Bits 3:0 of ``ID`` (``REVISION``) give the metal revision of the die. Each
bit comes from a pair of tie cells in the wrapper ``bce_revision``, an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` placed side by side. The bit is
wired to the cell of its value, and the output of the other cell is left
open. Synthesis keeps both cells of every pair, and the flow leaves them out
of tie-cell sharing, so every pair reaches the layout.

To mark a later revision, you move the wire of each bit that changes from
one cell of its pair to the other. The change touches only the metal and via
layers, and the base layers of the die stay as they are. Version 1.1 reads 1,
so ``ID`` reads 0x4243_4531 ("BCE1") as before. The next metal revision
reads 2 (0x4243_4532, "BCE2"), and so on.

The field was added after RTL freeze, because the review of version 1.0
found no way to mark a metal revision on the die.


Sizes and margins
=================

Throughput
----------

A segment takes 319 cycles (63 fill cycles and 256 positions) and gives 256
window positions, so the engine handles 256 x 117.5 / 319 = 94.3 Msps. Sixteen
carriers at 2.7 Msym/s and two samples per symbol need 16 x 5.4 = 86.4 Msps,
so the reader is busy 86.4 / 94.3 = 92% of the cycles at full load. The
number of templates does not change this. The sign-off goal
``bench_segment_cycles`` holds the cycles per segment, as the workload run of
the bench measures them at the ports, to at most 319.

Ring occupancy
--------------

A ready segment waits for at most 15 segments of other carriers and then
takes its own 319 cycles, 16 x 319 = 5,104 cycles or 43.4 us in all. At
5.4 Msps its carrier delivers up to 235 samples in that time. The ring then
holds the 65 history samples, the 256 new samples of the segment and those
235 samples, 556 of 640, plus two partially used beats. In beats that is 65
+ 47 = 112 of 128. The next segment of that carrier needs 256 more samples,
about 5,570 cycles, so no carrier has two ready segments at full load and the ring
does not fill. ``STALL_COUNT`` stays at 0 in that case.

Bit widths
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Quantity
     - Bits
     - Largest value
   * - Product part
     - 6 signed
     - 31 after saturation, so a negated part also fits
   * - Product sum (re13, im13)
     - 13 signed
     - 2,048 before the shift
   * - Correlation sum (Cre, Cim)
     - 11 signed
     - 32 x 31 = 992
   * - Metric
     - 21
     - 2 x 992\ :sup:`2` = 1,968,128, below 2\ :sup:`21` = 2,097,152
   * - Energy
     - 16
     - 32 x (31\ :sup:`2` + 31\ :sup:`2`) = 61,504
   * - Threshold product
     - 26
     - 61,504 x 1,023 = 62,918,592
   * - Threshold
     - 21
     - 1,966,206 after the shift by 5, or the all-ones value 2,097,151

Window bus
----------

Every cycle the window register sends 32 taps of 12 bits (384 bits), the
21-bit threshold and the valid bit to all four tiles, 406 bits. Each tile
returns T metrics of 21 bits, T hit bits and a valid bit, 67 bits at T = 3
(a 63-bit metric bus and three hit bits), and 12 metrics come back in all.

Statistics rate
---------------

The statistics pipeline starts one operation every two cycles, on either
macro. The hold releases at most one hit per 65 positions of a carrier, and
the positions of two carriers are separated by the 63 fill cycles of a
segment, so position releases arrive at least 64 cycles apart. They take
at most one operation slot in 32. The rest serves host operations and the
flush, and the queue of four absorbs a flush release and a host operation
that meet a position release.

SRAM read budget
----------------

By the kit's slow-corner Liberty model of the 512x64 macro, read data is
valid about 6.5 ns after the macro's clock (6.42 to 6.73 ns over its range
of slew and load). Of the 8.51 ns period, 0.26 ns is setup uncertainty,
which leaves about 1.75 ns for the capture register's setup, the clock skew
between the macro and that register and the wire between them. With the
capture register at the pins and no logic in front of it, about 0.8 ns of
slack is expected at the slow corner. This is an estimate from the macro's
timing model and applies to the feeder and the statistics macros alike. For
the same reason each macro input (address, data, enables) comes straight
from a register.

Area and outline
----------------

The outline comes from the starting utilizations in the Obelisk-BCE
requirements, section Targets: 58% for the tile and 48% for the top. The
library has no full-adder cell, and a scan flop with reset takes 63.5 um\
:sup:`2`, which gives about 0.30 mm\ :sup:`2` of cells per tile.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Tile cells after scan insertion
     - 0.30 mm\ :sup:`2` (about 15,000 cells)
   * - Tile core at 58%
     - 0.52 mm\ :sup:`2`, a square of about 720 um
   * - Top's own cells
     - 0.45 mm\ :sup:`2` (about 17,000 cells)
   * - Six SRAMs of 784.5 x 191.3 um
     - 0.90 mm\ :sup:`2`
   * - Four tile outlines
     - 4 x 0.518 = 2.07 mm\ :sup:`2`
   * - Top core at 48%
     - 3.42 / 0.48 = 7.13 mm\ :sup:`2`, about 2.98 x 2.39 mm at 1.25:1

The outline is fixed at RTL freeze from the areas measured after synthesis,
in the same way: the tile core is its cell area after scan insertion over
0.58, and the top core is the sum of the top's cells, the SRAMs and the four
tile outlines over 0.48. Each side is rounded up to the site width (0.48 um)
or the row height (3.78 um). Three SRAMs in a row need a width of at least
2.45 mm, which the top's width leaves room for.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item, measured at the floorplan stage
     - Tile
     - Top
   * - Standard cells after scan swap
     - 265,802 um\ :sup:`2`
     - 650,711 um\ :sup:`2`
   * - SRAMs and tile outlines
     - none
     - 900,653 + 4 x 472,546 um\ :sup:`2`
   * - Core at the starting utilization
     - 677.28 x 680.40 um (57.7%)
     - 2,993.76 x 2,396.52 um (48.0%, 1.25:1)
   * - Die, with the core margins
     - 686.88 x 687.96 um, 0.473 mm\ :sup:`2`
     - 3,012.96 x 2,411.64 um, 7.266 mm\ :sup:`2`

The tile's figures come from run ``tile-finish-3`` and the top's from runs
``top-place-5`` (its cells) and ``top-place-6`` (the outline). Both
outlines are fixed in the level's flow setup (``core_size_um``).

RTL freeze
----------

The RTL is frozen at the commit that fixed these outlines. From then on, a
change to the RTL needs a reason from a report, a review finding or a failing
test, and its commit names that reason. Coverage is part of every CI run from
then on. The last change before the freeze moved the negation of the
correlator terms into the adder tree, after the tile's first sign-off run
missed setup by 0.488 ns on the tap fanout.

Three changes came after the freeze. In the first, sign-off run
``top-signoff-3`` missed setup by 7.497 ns on the statistics update between the two statistics
macros, and each macro now has its own update datapath (see Statistics).
The change adds 225 flops and a clock gate to the top. The outline stays
fixed, so the top now starts at 48.2% utilization on its core instead of
48.0%. The utilization is computed as above, with the SRAMs and the four
tile outlines unchanged, on the fixed core of 2,993.76 x 2,396.52 um
(7,174,606 um\ :sup:`2`).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top, flow synthesis and floorplan stage
     - Before the change (``top-floorplan-1``)
     - After it (``top-floorplan-2``)
   * - Cells after synthesis (without buffers)
     - 29,800 (26,515)
     - 30,283 (26,939)
   * - Flops and clock gates
     - 7,223 and 93
     - 7,448 and 94
   * - Cell area after synthesis
     - 592,829.9 um\ :sup:`2`
     - 608,826.8 um\ :sup:`2`
   * - Cells after buffer removal and scan swap
     - 650,711 um\ :sup:`2`
     - 669,388 um\ :sup:`2`
   * - Starting utilization on the fixed core
     - 47.97%
     - 48.23%

``top-floorplan-1`` gives the cell area of ``top-place-5`` again, from
which the outline was fixed. The RTL built in ``top-finish-8`` has 7,465
flops, and its floorplan stage starts at 672,340 um\ :sup:`2` of cells, 48.3%
of the fixed core. ``make utilization-stages`` measures both present layouts
in the project checks of ``make signoff`` on ``top-finish-8``, computed as
above:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Tile (``tile-finish-12``)
     - Top (``top-finish-8``)
     - Starting target
   * - Floorplan
     - 57.7%
     - 48.3%
     - 58% and 48%
   * - Placed
     - 61.9%
     - 49.5%
     -
   * - Final layout
     - 65.4%
     - 51.7%
     -

The cell area grows at placement by the spare cells and the port and repair
buffers, and after placement by the clock tree, hold repair and the timing
repair of the later stages. In the same layouts the tile's cells take
265,802, 285,079 and 301,532 um\ :sup:`2` at the three stages, and the top's
own cells 672,340, 759,417 and 916,537 um\ :sup:`2`.

The second change gave ``ID`` its metal revision field (see Metal revision),
because the review of version 1.0 found no way to mark a metal revision. It
adds eight tie cells to the top, 58 um\ :sup:`2` at 7.26 um\ :sup:`2` each
by the kit's Liberty, and the register still reads 0x4243_4531.

The third change drops a ``STATS_CMD`` that the statistics pipeline has not
yet taken when the core side sees its request fall (see Register reset
alone), because a testbench case found such a command, cut by a register
reset during the sweep, made when the sweep ended. It adds no flop, and
synthesis of the top gives 36,889 cells against 36,706 before it.


Cell counts
-----------

The Obelisk-BCE requirements estimate the tile at 15,000 cells and the
top at 17,000 cells of its own, about 77,000 placed cells in all. The built
design has ``TEMPLATES_PER_TILE`` = 3, the lowest accepted value (see
Units).

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Level
     - Estimate
     - After synthesis
     - Placed and routed
   * - Tile
     - 15,000
     - 20,464, of which 1,518 flops (``tile-signoff-9``)
     - 19,767 (``tile-finish-12``)
   * - Top's own cells
     - 17,000
     - 36,889, of which 7,465 flops (``top-signoff-8``)
     - 37,936 (``top-finish-8``)
   * - Four tiles and the top
     - 77,000
     - 4 x 20,464 + 36,889 = 118,745
     - 4 x 19,767 + 37,936 = 117,004

The synthesis counts are sign-off's (``synth_cells``) on the synthesized
netlists of the two runs, and the routed counts are sign-off's placed
cells, which count the same cells as ``make cell-groups`` below. The top's
counts leave out the four tile and six SRAM instances, which the flow's
synthesis report includes.

The locked sign-off limits plan 30,000 cells for the tile and 34,000 for the
top's own, twice the estimates. The routed top has 37,936 cells, over that
ceiling of 34,000. Sign-off's size check counts the synthesized netlist
with buffers and tie cells set aside and allows 1.5 times the plan. It
passes on both levels, with 16,950 cells in the tile (``tile-signoff-9``)
and 23,929 at the top (``top-signoff-8``).

The routed cells fall into the groups below. The table is the output of
``make cell-groups`` (``scripts/cell_groups.tcl``) on the two layouts of
version 1.0, on which it last ran. The script sorts each cell by its
library cell, and a buffer, inverter or delay cell further by the net that
it drives and the name that the flow gave it. Fill and decap cells and the
tile and SRAM instances are not counted. The layouts since version 1.1 add
the spare cells (272 in the tile and 1,156 at the top, see Spare cells), and
the present layouts hold 521 and 267 port buffers (``make port-wires`` on
``tile-finish-12`` and ``top-finish-8``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells
     - Tile (``tile-finish-9``)
     - Top (``top-finish-5``)
   * - Scan flops
     - 1,518
     - 7,465
   * - Clock gates
     - 3
     - 165
   * - Clock tree buffers, inverters and delay cells
     - 361
     - 4,102
   * - Hold buffers
     - 372
     - 106
   * - Port buffers
     - 519
     - 253
   * - Buffers of timing and electrical repair
     - 1,112
     - 5,643
   * - Other buffers and inverters
     - 566
     - 1,935
   * - Logic (XOR and XNOR among them)
     - 14,863 (4,375)
     - 15,647 (958)
   * - Tie cells and antenna diodes
     - 198
     - 1,416
   * - Total
     - 19,512
     - 36,732

The counts differ from the estimates for these reasons:

- Every flop is mapped to a flop with a reset pin, tied off where the RTL
  has no reset, and a scan flop with reset replaces it (63.5 um\
  :sup:`2`). The top's 7,465 scan flops take at least 474,000 um\ :sup:`2`,
  more than the whole area estimated for the top's own cells
  (0.45 mm\ :sup:`2`).
- The kit has no full-adder cell, so the adder trees of the tile are built
  from XOR, XNOR and majority gates. The tile's area is close to its
  estimate (301,706 um\ :sup:`2` in ``tile-signoff-9`` against
  0.30 mm\ :sup:`2`), but its cells are smaller on average (15 um\
  :sup:`2` against 20 um\ :sup:`2`), so there are more of them.
- ABC's speed script adds buffers in synthesis, which the floorplan stage
  removes. With buffers and tie cells set aside, sign-off's size check
  counts 16,950 of the tile's 20,464 synthesized cells and 23,929 of the
  top's 36,889. Repair then buffers the nets again for fanout, slew,
  capacitance and timing, and the flow buffers the ports. No repair at
  either level uses the one-drive buffer ``sg13g2_buf_1``, and every port
  buffer of both levels is a two-drive buffer (``sg13g2_buf_2``, see Port
  buffers).
- In the layouts of version 1.0 the clock trees and hold repair add 733
  cells to the tile and 4,208 to the top. The top's tree is the
  distribution described in Clock trees, with its trunk, region buffers and
  delay pads, and its 94 clock gates are cloned to 165 where their
  registers spread.
- Most repair buffers serve a few wide nets. In the earlier layouts
  ``tile-finish-8`` and ``top-finish-4``, 442 of the tile's 1,220 repair
  buffers drove the active template bank's outputs, which steer the terms
  of every tap, 263 drove ``scan_en`` and 188 the correlator sums. At the
  top, 1,309 of the 5,680 drove ``scan_en`` and 621 the window register's
  taps, which cross the center column to all four tiles. These counts come
  from one trace of each repair buffer back to the register or port that
  drives its net. The trace was not repeated on the present layouts, and
  no project check makes it.

The floorplan stage gathers the tie pins on shared tie cells (1,137 pins on
143 cells in ``tile-finish-8``, 3,306 on 424 in ``top-finish-4``, the last
runs in which they were counted). With the removal of ABC's buffers, this
is why the routed tile has fewer cells than its synthesis. Plain synthesis
of the tile on the typical library gave 13,722 cells at T = 3, near the
estimate (see Units). The top's synthesis grew from 30,283 cells in the
flow's report (``top-floorplan-2``) to 36,942 in ``top-finish-4``, mostly in
ABC's buffers (3,344 against 9,685). Sign-off counted 20,464 synthesized
cells of the tile in ``tile-signoff-6`` to ``tile-signoff-9``, and 36,932
of the top in ``top-signoff-4`` and ``top-signoff-5``. The top's RTL of
version 1.1, with the metal revision, gives 36,706 (``top-signoff-6``), and
the RTL that drops a ``STATS_CMD`` not yet taken when its request falls gives
36,889 (``top-signoff-8``).


Floorplan
=========

The top is a 1.25:1 rectangle (width to height), with a core of 2,993.76 x
2,396.52 um. The SRAMs line the north and south edges with their pins toward
the core, and the four tiles sit two by two on either side of the center
column. The sketch is not to scale::

                                    north
      +----------------------------------------------------------------------+
      | [feeder 0]              [feeder 1]              [stats 0]            |
      |   read capture, write registers           statistics datapath        |
      |        +------------+                    +------------+              |
      |        |   tile 0   |>  window, energy, <|   tile 2   |  hit FIFO,   |
      |        |     R0     |>  threshold,      <|     MY     |  registers,  |
      |        +------------+   reduce, hold,    +------------+  crossing,   |
 west |ingress    channel       feeder,             channel      statistics  | east
      |        +------------+   scheduler        +------------+  sequencer,  |
      |        |   tile 1   |>                  <|   tile 3   |  hold        |
      |        |     MX     |>                  <|    R180    |              |
      |        +------------+                    +------------+              |
      |   read capture, write registers           statistics datapath        |
      | [feeder 2]              [feeder 3]              [stats 1]            |
      +----------------------------------------------------------------------+
                                    south

The SRAM macros are 784.5 x 191.3 um with all signal pins on Metal2 along
one long edge. The north row is placed R0 and the south row MX, so both face
the core. The read capture registers sit at the macro pins. Every macro has
a halo of 20 um at its sides and 10 um toward the core, in which no cell is
placed.

The stream and ``core_clk`` pins are on the west edge, the hit stream, the
register port and ``reg_clk`` on the east edge, all between the SRAM rows.
The test pins are on the south edge, in the gap between the first two
SRAMs. The write bus to the south feeder macros is pipelined, because the
write side has no latency limit.

Strips
------

Between the SRAM rows, the two tile columns leave three regions for the
top's cells: a strip along the west edge, the center column and a strip
along the east edge. The top's flow setup sets the west strip to 100 um
and the east strip to 596 um, and the center column takes the 924 um between
the tile columns. Each strip is sized from the cells that it held in run
``top-finish-2``, in which both strips were 405 um wide. The west strip
holds the ingress next to the stream pins. The east strip holds the output
FIFO, the register block, the register crossing, the statistics sequencer
and about half of the hold, next to the hit and register pins. The center
column holds the window, the reduce, the feeder logic and the rest of the
hold. At 405 um the east strip was packed to 95% at placement, and the west
strip held 3% of the cells.

The west strip is kept at 100 um, which leaves room for the wires of the
stream pins. The core width less the two tile columns (2 x 686.88 um) and
the west strip leaves 1,520 um, which the center column and the east strip
share in the ratio of their cell areas (417,000 to 269,000 um\ :sup:`2`).
That gives 924 um for the center column and 596 um for the east strip, at
equal local utilization. The height between the SRAM rows is the core
height less two SRAM heights and two halos, 2,396.52 - 2 x (191.3 + 10) =
1,993.9 um.

.. list-table::
   :header-rows: 1
   :widths: 18 11 14 16 16 10 15

   * - Region
     - Width
     - Height between the SRAM rows
     - Area
     - Cell budget
     - Share of the cells
     - Budgeted utilization
   * - West strip
     - 100 um
     - 1,993.9 um
     - 199,392 um\ :sup:`2`
     - 34,000 um\ :sup:`2`
     - 4.7%
     - 17.1%
   * - Center column
     - 924 um
     - 1,993.9 um
     - 1,842,382 um\ :sup:`2`
     - 417,000 um\ :sup:`2`
     - 57.9%
     - 22.6%
   * - East strip
     - 596 um
     - 1,993.9 um
     - 1,188,376 um\ :sup:`2`
     - 269,000 um\ :sup:`2`
     - 37.4%
     - 22.6%
   * - All three
     - 1,620 um
     - 1,993.9 um
     - 3,230,150 um\ :sup:`2`
     - 720,000 um\ :sup:`2`
     - 100%
     - 22.3%

The budgets are the cell areas that each region held in ``top-finish-2``,
before the clock tree, hold and repair buffers, and they add to 720,000 um\
:sup:`2`. In ``top-finish-8`` the top's own cells take 759,417 um\ :sup:`2`
at placement, spare cells included, and 916,537 um\ :sup:`2` in the final
layout (see RTL freeze). The gaps of about 160 um between the SRAMs of a row
also hold rows, which the table leaves out.
The top is placed at a target density of 0.55, which leaves room to legalize
the buffers of the clock tree and of hold repair beside the registers.

No project check measures the utilization of each region on its own. For the
whole top, ``make utilization-stages`` gives 48.3% at the floorplan, 49.5%
placed and 51.7% in the final layout of ``top-finish-8`` (project checks of
``make signoff`` on ``top-finish-8``), counted with the SRAMs and the tile
outlines (see RTL freeze). ``make check-floorplan-all`` finds no cell inside
a macro halo in that run.

Tiles
-----

Tiles 0 and 1 sit in the west column (R0 north, MX south) and tiles 2 and 3
in the east column (MY north, R180 south), so each copy faces the center
column with its east edge. The channel between the two tiles of a column
is plain routing, 40 um wide, and its rows are taken out, so no cell is
placed there. ``make check-floorplan-all`` measures both channels of
``top-finish-8`` at 40.3 um with no cell in them (project checks of ``make
signoff`` on ``top-finish-8``).

All signal pins of the tile are on its east edge, on Metal3, at least two
tracks (0.84 um) apart. The flow spreads them evenly over the middle 70% of
the 687.96 um edge, 481.6 um, which puts the 523 pins of T = 3 about 0.92 um
apart. At two tracks they would take 439 um (64% of the edge), and the 567
pins of T = 5, the largest value allowed, would take 476 um (69%), so every
accepted T fits. The clock pin is in the middle of the edge. Spread over
90% of the edge, the pins also left global routing without overflow, but
the template bank's paths read -1.320 ns on the global routes against
-0.467 ns at 70%, from the same placement (trials ``tile-t90`` and
``tile-t70``).

A soft partial placement blockage holds global placement to 40% density in
a box at the north end of the pin span. The box reaches 80 um in from the
core's east edge and runs from 20 um below the last pin to 70 um above it,
(602.1, 564.6) to (682.1, 654.6) um. There the input registers of the window
taps, the hold delay cells on their paths and the correlator logic meet.
Without the box this corner was filled to 37 to 101% of its area in 20 um
squares at placement, and the router left 26 violations there after 2 h 19
min (``tile-finish-6``). With it the squares held 16 to 96% (trial
``tile-s9-b``), and ``tile-finish-8`` routed with no violation in 18 minutes.
``tile-finish-9``, ``tile-finish-11`` and ``tile-finish-12`` routed with no
violation as well.
The blockage must be soft. A blockage that is not soft also binds
legalization, which moved every cell out of the box and crowded its edges,
and global routing then stopped on congestion around it (trial
``tile-s9-a``). Soft, it leaves the space to legalization, hold repair and
the route stage's buffers.

The tile's input and output registers sit at its pins, so inside the tile
the window and metric paths are short. The port budgets of the tile give the
top the larger share of the period, for the wire from the window register
across the center column and back to the center input register. In ``func``
mode the tile's constraints allow 5.0 ns outside the tile on its inputs and
5.5 ns on its outputs, which leaves the tile 3.5 ns from an input pin to its
register and 3.0 ns from its output register to the pin.

Port buffers
------------

Every signal port of both levels, except a clock and an unread input, has a
buffer of its own: ``sg13g2_buf_2`` at every input and output of both
levels. The placement stage inserts the buffers before global placement and
fixes each one at its own pin, in the first rows inside the pin's edge. On
the east and west edges each buffer goes into the row that holds its pin,
and the buffers of one row are packed inward from the core's edge in pin
order. On the south and north edges each buffer goes to the free row span
nearest its pin, within the first eight rows. The scan ports are buffered
after the chains are stitched, in slots kept free for them. The port's net
is ``dont_touch``, and so is an input's buffer, so no repair moves a buffer
off its pin or puts a cell between the buffer and the pin.

The space that the buffers take follows from the pin count. The tile's pins
are at least two Metal3 tracks (0.84 um) apart, so one 3.78 um row holds at
most five of them, and their buffers take 5 x 2.4 = 12.0 um of the row.
The top's west and east pins are placed at the same spacing and take the
same 12.0 um. The top's south pins lie in the 150 um gap between the first
two SRAMs, partly over the SRAMs' halos, so their buffers take up to five
rows beside them.

The floorplan check holds each buffer within a bound of its pin. Across the
edge the bound is the gap from the die edge to the core (4.8 um on the
tile's east edge, 9.6 um on the top's west and east edges, 7.56 um on its
south edge) plus the deepest stack of buffers: on the east and west edges
the most pins in one row times the widest port buffer, on the south and
north edges one row for each pin within a buffer's width of another. Along
the edge the bound is one row height, or one buffer width on the south and
north edges, plus the distance from a pin beside the rows, as over a halo,
to the nearest row that meets its edge. This gives 20.58 um on the tile's
east edge, 25.38 um on the top's west and east edges and 28.86 um on its
south edge, plus up to 14.88 um for the top's pins beside the rows. ``make
check-floorplan`` fails where a buffer lies beyond its bound, and
``tests/floorplan/run.sh`` moves one buffer 40 um inward to show it.

In ``tile-finish-12`` (equal to ``tile-finish-11``) the 521 port buffers
lie at most 16.7 um from their pins (median 10.6 um), with at most 85.5 ohm
of wire between them in the slow SPEF (median 44.3 ohm). In
``top-finish-8`` the 267 lie at most 42.9 um away (``scan_in[11]``, over an
SRAM halo on the south edge, median 15.4 um), with at most 128.6 ohm
(``s_axis_tdata[55]``, median 47.0 ohm). ``make port-wires`` measures both
on these layouts.

Layout
------

You can draw both pictures again from the final GDS with ``make
pictures-final``. They show the present layouts, ``tile-finish-12`` and
``top-finish-8``, built in a working build of commit 5fa3816 and signed off
there by ``make signoff``. ``tile-finish-12`` is byte for byte
``tile-finish-11``. ``top-finish-8`` is the top laid out again for the RTL
that drops a ``STATS_CMD`` not yet taken when its request falls, with a
repair round in its ECO stage for the pins that the ECO's own routing takes
over their capacitance or slew limit. Their sign-off runs ``tile-signoff-9`` and
``top-signoff-8`` gave SIGNOFF PASS at both levels, and every project check
passed. No release run has been made of them.

The layouts of version 1.1, ``tile-finish-11`` and
``top-finish-6``, were built by ``make release`` in ``release-run-3``, in a
clone of the repository with an empty build folder, from the inputs of
commit f47d4a3. Their sign-off runs ``tile-signoff-8`` and
``top-signoff-6`` passed every check but two that could not pass yet:
``rebuilt``, which compared the views of version 1.0 that were still
committed, and the top's ``levels``, which reads the tile's verdict. The
release run of version 1.1, ``release-run-4``, built both layouts again
from a clean checkout of commit 05de65c, brought to 49be12a before its
sign-off step, byte for byte the same, and gave SIGNOFF PASS at both
levels, also under ``--release``. The layouts of version 1.0,
``tile-finish-9`` and ``top-finish-5``, were released by ``release-run-2``
at commit 274b862.

.. figure:: ../runs/bce_top_final.png
   :width: 600px
   :alt: Routed top: feeder and statistics SRAMs along the north and south
         edges, the four tiles around the center column

   The routed top of ``top-finish-8``, with the strips of 100, 924 and
   596 um.

.. figure:: ../runs/bce_tile_final.png
   :width: 450px
   :alt: Routed tile, square, with its pins along the east edge

   The routed tile of ``tile-finish-12`` (equal to ``tile-finish-11``), as
   placed for tile 0, with its pins on the east edge.

Statistics sequencer
--------------------

The sequencer of the statistics unit is placed in the east strip, between
the two statistics macros, and the update datapath of each macro is placed
in the strip beside it (see Statistics). The pin edges of the two macros
are about 2.0 mm apart (the core height of 2,396.52 um less two macro
heights of 191.3 um), so the sequencer is about 1 mm from each datapath.
Two control paths carry logic from the sequencer to each macro. Each of
them has a full cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Path
     - From
     - To
     - Budget
   * - Grant and address
     - Slot phase, sweep and host wait registers of the sequencer, head of
       the release queue, ``STATS_CMD`` key register
     - Address, read and enable registers of macro m, enable of its bank
       clock gate
     - 2.0 ns of logic (grant, key select, macro bit), 5.0 ns of wire
   * - Forwarding bit
     - Keys and valid bits of the sequencer's operation registers
     - Forwarding bit in the operation registers of macro m
     - 1.5 ns of logic (10-bit compare), 5.0 ns of wire

Of the 8.51 ns period, 0.26 ns is setup uncertainty, about 0.5 ns the
clock-to-output of the launching flop at the slow corner and 0.36 ns the
setup of the capturing scan flop, which leaves about 7.4 ns. The wire gets
the 5.0 ns that the tile's constraints leave outside the tile for the
window bus, which crosses a similar distance. The rest, 0.4 ns on the grant
and 0.9 ns on the forwarding bit, covers the 5% derate of sign-off. Every
other path between the sequencer and a datapath runs from register to
register through no more than a few gates: the operation fields, the slot
phase and the sweep address out to the macro, and the result register back
to the output FIFO and the host record latch, selected by the macro bit of
the key. Sign-off's setup check on the routed top is the test of these
budgets, and ``top-signoff-8`` passes it with a worst setup slack of +0.457 ns
at the slow corner over the whole top.

Routing
-------

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Level
     - Signal layers
     - Clock tree
     - Power grid (see Power)
   * - Tile
     - Metal1 to Metal4
     - Metal2 to Metal4
     - Metal1, Metal4 and Metal5
   * - Top
     - Metal1 to Metal5
     - Metal4 and Metal5
     - Metal1, Metal4, Metal5 and TopMetal1

The top's clock tree is routed on Metal4 and Metal5, where a wire has a
quarter of the resistance of one on Metal2. Over the tiles, Metal5 is open
to the top's routing apart from the tiles' own supply straps. The block
draws nothing on TopMetal2, which belongs to the chip.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix after tape-out can be
made by a change of the metal and via layers alone. A spare cell is placed
in the base layers from the start, with its inputs on tie cells and its
outputs open. To use one, you cut the tie connections that the fix needs
and wire the cell into the logic on the metal layers.

The cells are grouped in clusters, each sized for the fixes that this
design could need next to a register group: a missing qualifier on an
enable or a valid bit (a NAND, NOR or AND-OR-invert gate and an inverter),
a changed select (a two-input mux), a compare or parity bit (an XOR), one
or two added register bits (scan flops with reset), a new gated register
group (a clock gate), and a buffer for a fixed net that runs further than
before. Every cluster at both levels holds the same cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 28 18

   * - Cell
     - Count
     - Width
     - Inputs
     - Tied
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 16.80 um
     - CLK, D, RESET_B, SCD, SCE
     - low
   * - ``sg13g2_slgcp_1``
     - 1
     - 8.16 um
     - CLK, GATE, SCE
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80 um
     - A0, A1, S
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84 um
     - A, B
     - low
   * - ``sg13g2_nor2_1``
     - 2
     - 1.92 um
     - A, B
     - low
   * - ``sg13g2_inv_2``
     - 2
     - 1.92 um
     - A
     - low
   * - ``sg13g2_nand2_1``
     - 2
     - 1.92 um
     - A, B
     - high
   * - ``sg13g2_a21oi_1``
     - 1
     - 2.40 um
     - A1, A2, B1
     - high
   * - ``sg13g2_buf_4``
     - 1
     - 3.84 um
     - A
     - high
   * - ``sg13g2_tielo``
     - 3
     - 1.92 um
     - none
     -
   * - ``sg13g2_tiehi``
     - 1
     - 1.92 um
     - none
     -
   * - Cluster
     - 17
     - 75.84 um
     - 32 inputs
     - 286.7 um\ :sup:`2`

A tie cell drives at most eight inputs, the fanout limit of the library
and of the constraints, so the 24 low inputs take three ``sg13g2_tielo``
and the 8 high inputs one ``sg13g2_tiehi``. The low tie holds each spare
flop in reset and each spare clock gate closed. Because the clock pin of a
spare flop or clock gate is tied low, neither clock tree reaches it and no
scan chain takes it. Each cluster has both constants, so a fix finds either
one within a few microns. A cluster fills two abutting rows, 37.44 and
38.40 um long.

Clusters are spread on a grid over each region of a level that holds
logic, and one more sits next to each group of pins named below. The flow
finds the regions by query from the core area, the tile and SRAM
instances and the port pins, and places every cluster on free sites as
near its grid point as the rows allow. A cluster never overlaps a macro or
its halo, a cut row, a placement blockage (the tile's soft blockage at its
pin corner included), a fixed cell or another cluster.

.. list-table::
   :header-rows: 1
   :widths: 12 28 32 12 16

   * - Level
     - Region
     - Bounds
     - Clusters
     - Pitch
   * - Tile
     - Core
     - Core area less a band of 120 um along the pin edge
     - 4 x 4
     - 139 x 170 um
   * - Top
     - West strip (ingress)
     - Core's west edge to the west tiles, over the tile rows
     - 1 x 6
     - 100 x 236 um
   * - Top
     - Center column (window, reduce, feeder, hold)
     - Between the tile columns, over the tile rows
     - 4 x 6
     - 231 x 236 um
   * - Top
     - East strip (register block, crossing, statistics sequencer, hold)
     - East tiles to the core's east edge, over the tile rows
     - 2 x 6
     - 298 x 236 um
   * - Top
     - North and south bands (read capture, write registers, statistics
       datapath)
     - Tiles to the SRAM row, across the core
     - 12 x 1 each
     - 249 x 299 um
   * - Top
     - Register port
     - Mean of the ``reg_*`` pins, 30 um in from the core's east edge
     - 1
     -
   * - Top
     - Hit FIFO
     - Mean of the ``hit_*`` pins, 30 um in from the core's east edge
     - 1
     -

The top's regions are bounded by the tiles' and SRAMs' instance boxes, as
in Strips. At these pitches every point of a region lies within 195 um of a
grid point (half the diagonal of the grid cell). The tile keeps its
clusters out of the 120 um along its pin edge, where the input and output
registers, their port buffers and the hold repair's delay cells crowd the
rows. In trial ``tile-spares-1`` a column of clusters 60 to 100 um from
that edge, one of them beside the soft blockage at the pin corner, left
detailed routing with 82 violations after its seventh iteration, where
``tile-finish-9`` had 16 and cleared them at its ninth. A register at the
pins is then up to about 210 um from a grid point.

The spare cells add to the cell area at placement and take no space from
the outline, which stays as fixed at RTL freeze (see Area and outline).
The floorplan check measures the starting utilization at the floorplan
stage, before the spares are inserted, and allows the placed utilization
up to 12 points above the starting target.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Tile
     - Top
   * - Clusters
     - 16
     - 68
   * - Spare cells, tie cells included
     - 272
     - 1,156
   * - Spare cell area
     - 4,586.8 um\ :sup:`2`
     - 19,493.9 um\ :sup:`2`
   * - Share of the fixed core
     - 1.00% of 460,821 um\ :sup:`2`
     - 0.27% of 7,174,606 um\ :sup:`2`
   * - Placed utilization, 1.0 without spares, then 1.1 and the present
       layout with them
     - 60.9% (``tile-finish-9``), 61.9% (``tile-finish-11``), 61.9%
       (``tile-finish-12``)
     - 49.3% (``top-finish-5``), 49.5% (``top-finish-6``), 49.5%
       (``top-finish-8``)
   * - Placed utilization allowed
     - 70%
     - 60%
   * - Final utilization, 1.0 without spares, then 1.1 and the present
       layout with them
     - 64.4% (``tile-finish-9``), 65.4% (``tile-finish-11``), 65.4%
       (``tile-finish-12``)
     - 51.4% (``top-finish-5``), 51.5% (``top-finish-6``), 51.7%
       (``top-finish-8``)

The utilizations are computed as in Area and outline, by ``make
utilization-stages``, for version 1.1 in ``release-run-3`` and for the
present layouts in the project checks of ``make signoff`` on
``top-finish-8``. The trials ``tile-spares-2`` and ``top-place-spares-1``,
which first placed the spare cells, gave the same placed utilizations.
``tile-signoff-9`` and ``top-signoff-8`` pass every sign-off check with the
spare cells in, equivalence, LVS, gate simulation and structure included.

The placement stage inserts the clusters just before global placement
(``flow/scripts/spares.tcl``). Each spare cell is placed ``LOCKED`` and
marked dont_touch, so that no legalization, repair, tree, ECO or fill step
moves, resizes or removes it. A spare cell must be ``LOCKED``, not
``FIRM``, because placement frees every ``FIRM`` cell after global
placement to release the registers that the floorplan fixed at the SRAM
and port pins. Scan stitching and the scan shift check leave out every
flop named ``spare_``, and placement's check of the timing setup leaves out
the spare flops' clock pins, which have no clock by design. In
``tile-spares-2`` every spare cell kept its type, place, orientation,
status and connections from placement to the final layout.

Spare cells are named ``spare_`` followed by the region, the cluster
number and the cell, for example ``spare_center_column_5_nand2_1_0``, and
their tie cells and tie nets likewise. ``make spares LEVEL=bce_tile`` (or
``bce_top``) lists the spare cells of a routed level by region, with the
lower left corner of each in microns, its type and its orientation, and
counts each type in each region.

The same step places the tie cell pairs of the metal revision at the top
(see Metal revision), found by their cells and the name ``u_revision``. The
four pairs form one row, each high cell abutting its low cell, bit 0 first,
50 um in from the core's east edge at the mean height of the ``reg_*``
pins, beside the register block. They are ``LOCKED`` and dont_touch like
the spare cells, and the floorplan stage's tie cell sharing leaves them
alone. The placement stage stops when the RTL holds the revision wrapper
and the top does not have exactly eight such cells. In ``top-finish-8``
the row runs from (2,945.28, 1,141.56) um to (2,960.64, 1,145.34) um, as in
the trial ``top-place-spares-2``.


Clocks and scan
===============

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Port
   * - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns (25 MHz)
     - west edge
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns (25 MHz)
     - east edge

The uncertainty is 0.26 ns for setup and 50 ps for hold in both modes. In
``func`` mode ``scan_en`` and ``test_mode`` are 0, and in ``shift`` mode
both are 1.

Clock gates
-----------

Every register bank with a load enable sits behind a clock gate. The gate is
the wrapper ``bce_clock_gate`` around ``sg13g2_slgcp_1`` with its SCE input
on ``scan_en``, so the gated clocks run while you shift.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Gate
     - Clocks
     - Enable
   * - Tile root
     - Tile pipeline registers
     - ``win_valid``, or a valid window in tile stages 1 to 6
   * - Tile shadow bank
     - Shadow templates
     - ``tpl_we``
   * - Tile active bank
     - Active templates
     - ``tpl_commit``
   * - Top unit gates
     - Feeder, window, center, hold, statistics and register banks
     - Activity of the unit

The root gate lets the tile pipeline drain, so ``met_valid`` returns to 0
before the clock stops. The two template gates hang from the tile's clock
pin beside the root gate, not below it, so a template write and a commit
land while the pipeline clock is stopped. Templates are loaded while the
engine is idle, and a gate below the root would lose them. The gates are
there to keep idle power (templates loaded, no samples, port quiet) within
15% of full load.

The root gate adds to the clock insertion delay of the tile registers that
launch and capture the window and metric buses. The top's clock tree
reaches each tile's clock pin earlier by that insertion delay, so that the
tile registers are clocked with the window register and the center input
register.

Clock trees
-----------

In the tile, the root gate and the two template-bank gates are placed about
30 um inside the clock pin, in the middle of the east edge. The tree below
them is built by the tree builder, with clusters of at most eight sinks
because the kit's fanout limit of eight binds the clock too, and with
buffers at most 100 um apart. The flow offers the builder buffers of four
and eight drives and a root buffer of sixteen. The tree of version 1.0's
``tile-finish-9`` has 361 cells (see Cell counts).

At the top, the flow builds the ``core_clk`` distribution from the
floorplan. The tiles block Metal1 to Metal4, and a net taken round a tile
is routed far longer than placement estimates it (in ``top-finish-2`` a
clock net from the center column to the east strip, 824 um by placement,
was routed at about 2,700 um). No tree net therefore spans two of the five
regions: the bands north and south of the tiles, the two strips and the
center column.

- A trunk runs from the ``core_clk`` pin on the west edge along the north
  band to the center column, and down it to the root on the line of the
  tile channels, with a repeater every 300 um. The strips are reached from
  the root through the tile channels.
- The two north tiles are fed from a buffer on the center column level
  with their clock pins, and so are the two south tiles. Each tile has a
  buffer of its own beside its pin. The tile's
  clock pin is reached earlier than the top's registers by the tile's
  insertion delay (see Clock gates). Where the tile registers would still
  come late, the root of the top's register tree is delayed to match them.
- Each clock gate is placed at the center of its registers. Where they
  spread over more than 800 um or lie on both sides of a tile, the gate is
  cloned on the same enable, and every group gets its own gate at its
  center. A gate drives one buffer beside it, since the gate cell is weak,
  and that buffer drives leaf buffers of at most eight registers.
- The north SRAMs are fed from the trunk where it meets the center column,
  and the south ones from the root, along their bands. Each SRAM is clocked
  1.0 ns ahead of the registers at its pins. The macro's Liberty asks up to
  1.22 ns of hold on its inputs at the slow corner and 0.48 ns at the fast
  one, which the lead covers without hold buffers, and the read path gains
  the same 1.0 ns.
- The tree is balanced at the slow corner. Every group, tile pair and SRAM
  that comes early is padded with delay cells. The pad of a gated group
  stands between its gate and the group buffer, so it stops with the clock.
  A pad there takes the same time from the gate's enable, so the part that
  the enable cannot spare goes in front of the gate.
- ``reg_clk`` feeds its groups from a buffer at its port on the east edge.

The core reset is distributed in the same way. Its synchronizer is placed
at the clock root, and the reset reaches the ``core_clk`` registers of each
region through a buffered tree of its own.

Insertion delay is the mean clock arrival over a level's registers, and
port skew is the largest distance of a port register's clock from that
mean, in ``func`` mode. The spread is the latest register arrival less the
earliest. The tile's insertion delay includes its root gate.

.. list-table:: Tile, ``core_clk``, sign-off of ``tile-finish-12``
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - Insertion delay
     - 1.471 ns
     - 0.926 ns
     - 0.620 ns
     - ``tile-signoff-9``
   * - Port skew, 861 port registers (limit 0.3 ns)
     - 0.092 ns
     - 0.061 ns
     - 0.045 ns
     - ``tile-signoff-9``
   * - Clock pin slew, 1,518 pins (limit 150 ps)
     -
     - 76.2 ps
     -
     - ``tile-signoff-9``

``make clock-table`` measures the top's tree after the clock-tree stage, on
placement's wire estimate, and on the final layout, on the flow's extracted
parasitics. The figures below are from ``top-finish-8``. The table gives
the median register arrival as the insertion delay, where sign-off gives the
mean. A tile's registers
are counted at the tile's clock pin plus the insertion delay of its view,
and an SRAM's lead is the mean arrival of the registers at its pins less
that of its clock pin.

.. list-table:: Top, ``make clock-table`` on ``top-finish-8``
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Tree, slow
     - Tree, fast
     - Routed, slow
     - Routed, fast
   * - ``core_clk`` insertion delay (median of 7,378 registers)
     - 3.421 ns
     - 1.430 ns
     - 3.375 ns
     - 1.498 ns
   * - ``core_clk`` spread
     - 0.219 ns
     - 0.144 ns
     - 0.364 ns
     - 0.158 ns
   * - ``reg_clk`` insertion delay (median of 87 registers)
     - 0.752 ns
     - 0.311 ns
     - 0.710 ns
     - 0.304 ns
   * - ``reg_clk`` spread
     - 0.097 ns
     - 0.035 ns
     - 0.072 ns
     - 0.028 ns
   * - Tile registers against the ``core_clk`` mean
     - +0.055 to +0.066 ns
     - +0.035 to +0.044 ns
     - -0.017 to -0.015 ns
     - -0.041 to -0.031 ns
   * - SRAM lead
     - 0.998 to 1.045 ns
     - 0.413 to 0.482 ns
     - 0.930 to 1.149 ns
     - 0.457 to 0.525 ns
   * - Worst clock pin slew (150 ps limit, no pin over)
     - 125.6 ps
     - 78.7 ps
     - 105.0 ps
     - 52.0 ps

Sign-off measures the top on its own extraction, at all three corners:

.. list-table:: Top, sign-off of ``top-finish-8`` (``top-signoff-8``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk`` insertion delay
     - 3.210 ns
     - 2.065 ns
     - 1.427 ns
     -
   * - ``core_clk`` port skew, 552 port registers
     - 0.142 ns
     - 0.080 ns
     - 0.052 ns
     - 0.5 ns
   * - ``reg_clk`` insertion delay
     - 0.667 ns
     - 0.428 ns
     - 0.288 ns
     -
   * - ``reg_clk`` port skew, 85 port registers
     - 0.037 ns
     - 0.024 ns
     - 0.015 ns
     - 0.6 ns
   * - Clock pin slew, 7,465 pins
     -
     - 71.5 ps
     -
     - 150 ps

Sign-off's mean arrivals at the top (3.210 ns at the slow corner and
1.427 ns at the fast one) lie 0.16 ns below the clock table's mean at the
slow corner (3.370 ns) and 0.07 ns below at the fast one (1.498 ns). In
version 1.0 the gaps were 0.17 and 0.07 ns (``top-signoff-5`` and
``top-finish-5``). The two use different extractions, and the difference
was not examined further. The routed SRAMs of ``top-finish-8`` lead their
registers by 0.93 to 1.15 ns at the slow corner, around the 1.0 ns that the
tree is built for. Sign-off checks the clock pin slew only at the typical
corner. The clock table gives the slow and fast corners of ``top-finish-8``,
so every corner of that layout is measured against the 150 ps limit. Of the
tile, only the typical corner is measured.

Scan
----

Every flop is a scan flop. A chain stays in one clock domain, holds at most
about 1,000 flops, and does not end on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scan port bits
     - Chain
   * - ``scan_in[4t+m]``, ``scan_out[4t+m]``
     - Chain m (0 to 3) of tile t (0 to 3), on the tile's own scan ports,
       followed by ``core_clk`` flops of the top
   * - 16 to 22
     - The top's own ``core_clk`` chains
   * - 23
     - The top's ``reg_clk`` chain

A tile chain holds 379 or 380 flops. The top shares its own ``core_clk``
flops among the 23 ``core_clk`` chains so that every whole chain, tile part
included, holds about 585 flops. That is 13,450 ``core_clk`` flops in all,
6,072 in the four tiles and 7,378 in the top (its 7,465 flops in
``top-finish-8`` less the 87 of the ``reg_clk`` chain). The spare flops are
in no chain (see Spare cells). ``make scan-shift-top`` shifts through every
chain of ``top-finish-8`` and passes (project checks of ``make signoff`` on
``top-finish-8``), with the 23 ``core_clk`` chains 584 to 586 flops long, 16
of them through a tile chain, and ``make scan-shift`` passes on the tile's
chains of 379 and 380 flops. On
``top-finish-5``, ``make check-floorplan-all`` gave 585 to 586, since it
counts every tile chain as 380 flops. The scan outputs are tied to 0 in the
RTL, and the flow stitches the chains after global placement.


Power
=====

Grid
----

Each level has its own grid, and the top's grid lands on the tiles' supply
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 12 12 38

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - Tile
     - Metal1
     - horizontal
     - 0.44 um
     - rows
     - Cell rails
   * - Tile
     - Metal4
     - vertical
     - 2.2 um
     - 100 um
     - Ties the rails to the Metal5 straps
   * - Tile
     - Metal5
     - horizontal
     - 2.2 um
     - 50 um
     - Supply pins of the tile
   * - Top
     - Metal1
     - horizontal
     - 0.44 um
     - rows
     - Cell rails
   * - Top
     - Metal4
     - vertical
     - 2.4 um
     - 75.6 um
     - Under each TopMetal1 strap, ties the rails to the grid
   * - Top
     - Metal5
     - horizontal
     - 2.4 um
     - 75.6 um
     - Joins the Metal4 and TopMetal1 straps, kept off the tiles
   * - Top
     - Metal5
     - horizontal
     - 2.2 um
     - 20 um
     - Over each SRAM, across its Metal4 supply pins
   * - Top
     - TopMetal1
     - vertical
     - 2.4 um
     - 75.6 um
     - Supply pins of the block, crossing the tiles to their Metal5 straps

The Metal4 straps are needed because Metal5 runs parallel to the Metal1
rails and never crosses them. The top's core Metal5 straps are kept off the
tiles, because the tile's abstract leaves Metal5 open for the top's routing
apart from the tile's own straps. Nothing is drawn on TopMetal2.

IR drop
-------

The static IR drop limit of 3% per rail is shared out as 1.5% for the tile
and 1.5% for the top, since their drops add. Sign-off measures each level
on its own. The project's own script (``scripts/ir_sum.sh``) solves the
tile and then the top, with each tile's power drawn from the top's grid,
and adds the worst drops of the two levels on each rail. You run it with
``make ir-sum``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - Tile
     - 0.060%
     - 0.054%
     - 1.5%
     - ``tile-signoff-9``
   * - Top
     - 0.076%
     - 0.083%
     - 1.5%
     - ``top-signoff-8``
   * - Tile and top, summed
     - 0.863%
     - 0.744%
     - 3%
     - ``make ir-sum`` on ``top-finish-8`` with ``tile-finish-12``
       (project checks of ``make signoff`` on ``top-finish-8``)

The sum is larger than the two sign-off figures because the script takes
the slow corner's Liberty and 0.2 transitions a cycle on every data net. A
tile then draws 18.60 mW, against sign-off's 10.25 mW, and the top's own
cells 129.00 mW. The script finds 0.192% (VDD) and 0.357% (VSS) in the tile
and 0.671% and 0.387% at the top. Sign-off's worst points at the top lie in
the center column near the line of the tile channels (0.916 mV on VDD and
0.993 mV on VSS).

Idle power
----------

The Obelisk-BCE requirements, section Targets, limit idle standard-cell
power (templates loaded, no samples, port quiet) to 15% of full load on the
16-carrier run. The project's own script (``scripts/idle_power.sh``)
simulates the routed netlists of the top and the tile with the workload
case of the testbench, and computes power from the two stretches of that
run with extracted parasitics, at the typical corner, for the standard
cells of both levels. The SRAMs are left out (0.293 mW at full load, an
estimate from the kit's SRAM model). You run it with ``make idle-power``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Power
     - Run
   * - Full load, 14,913.7 to 169,541.5 ns of the workload
     - 68.406 mW
     - ``make idle-power`` on ``top-finish-8`` with ``tile-finish-12``
       (project checks of ``make signoff`` on ``top-finish-8``)
   * - Idle, 387,013.7 to 407,012.0 ns of the workload
     - 7.320 mW
     - same
   * - Idle against full load (limit 15%)
     - 10.70%
     - same
   * - Full load, tile, at sign-off
     - 10.25 mW
     - ``tile-signoff-9``
   * - Full load, top with its four tiles and the SRAMs, at sign-off
     - 67.34 mW
     - ``top-signoff-8``

Sign-off's figure for the top counts each tile with the 10.25 mW of its own
run and the SRAMs by the kit's model, so its SRAM part is an estimate. The
idle figure rests on the clock gates (see Clock gates). While no window
is in a tile, its root gate stops the pipeline clock, and the top's unit
gates stop the banks whose units are idle.


Register crossing
=================

The register port runs on ``reg_clk`` and reaches the core registers through
a four-phase handshake. The ``reg_clk`` side captures ``reg_addr``,
``reg_we`` and ``reg_wdata`` when it starts a transfer and raises its
request level. The ``core_clk`` side sees the request through a two-flop
synchronizer (``bce_sync``). At the first ``core_clk`` edge at which the
synchronized request is high, it copies the access (``reg_we``, address and
write data) from the ``reg_clk`` capture registers into ``core_clk``
registers. One ``core_clk`` cycle later it starts the access from those
copies, so no ``core_clk`` decode is timed from a ``reg_clk`` register. The
access can wait (for a commit, a flush, the sweep or the release queue). The
core side puts read data in a ``core_clk`` hold register and raises its
acknowledge level. The ``reg_clk`` side sees the acknowledge through a
second two-flop synchronizer, takes the read data, raises ``reg_ack`` and
drops its request level. The core side drops its acknowledge when it sees
the request fall. The ``reg_clk`` side drops ``reg_ack`` when the host drops
``reg_req``, and starts no new transfer until it sees the acknowledge low.

The address, write data and read data cross without synchronizers. They
are held stable while the level that qualifies them is up and are taken into
the other domain only after that level has passed two synchronizer stages.
The copies of the access are taken once for each rise of the synchronized
request, and neither the capture registers nor the copies are reset, so a
reset of either domain never changes the access under an operation that is
still being made. The read data hold register is not reset either. An
acknowledge that has entered the ``reg_clk`` synchronizer when
``core_rst_n`` is asserted is still taken, and the read data that it
qualifies is the completed read, not a reset value.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer in its own domain
(``bce_reset_sync``: two flops, cleared by the pin, the first taking a
constant 1). The domain's registers leave reset at the second clock edge
after the pin rises.

In test mode (``test_mode`` = 1) each domain's reset comes straight from its
pin, so the synchronizer flops can shift on the scan chains without
resetting their domain. The domain then leaves reset when its pin rises,
not at the second clock edge after it. The register port and the stream
otherwise behave as in functional mode.

Core reset alone
----------------

``core_rst_n`` clears every ``core_clk`` register: the configuration (to
its reset values), both template banks, the ring pointers, the scheduler,
the window, the tiles, the center, the hold table, the release queue, the
statistics pipeline, the output FIFO and the counters. The data registers of
the pipelines have no reset, and their valid bits make them unused. From
assertion until two ``core_clk`` edges after release, ``s_axis_tready`` and
``hit_valid`` are 0. ``CTRL.RUN`` is 0 after the reset, so no beat is
accepted until you set it again. The rings keep their contents but are not
read before they are written again. After release the sweep clears both
statistics macros in 512 cycles, and no segment starts and no host record
operation runs until it ends. The ``reg_clk`` side is not affected.

While the core logic is in reset, the register port acknowledges nothing. A
transfer waits and completes after the reset. A transfer that is in flight
when the reset is asserted is acknowledged once, and its access is made
before the reset, after it, or both. A write made only before the reset is
undone by the reset, so the register then holds its reset value or the
written value. A read returns the value of one of those accesses. The
following transfers are not affected.

Register reset alone
--------------------

``reg_rst_n`` clears the ``reg_clk`` side only: ``reg_ack`` and
``reg_rdata`` go to 0 and the transfer in flight is abandoned without an
acknowledge. The core side may still make that access (a write may take
effect), and it returns to idle when it sees the request fall. An access
that is still waiting at that time, such as a template write behind a
commit, is dropped. The core logic, the stream and the hit port are not
affected.

Both resets
-----------

You can assert both resets in any order or overlap, each for at least its
own minimum length. The outcome is that of each reset alone: the core
registers return to their reset values, and a transfer in flight is either
abandoned (when ``reg_rst_n`` cuts it) or acknowledged after the core reset.
A transfer can start from the first ``reg_clk`` edge after ``reg_rst_n``
rises and is acknowledged once the core logic is out of reset.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Reset
     - Minimum low
     - In ``core_clk``
     - In ``reg_clk``
     - What it must clear
   * - ``core_rst_n``
     - 17.02 ns
     - 2 cycles
     - 0.85 cycle
     - Every ``core_clk`` register, including the core side of the
       register crossing
   * - ``reg_rst_n``
     - 40 ns
     - 4.7 cycles
     - 2 cycles
     - The ``reg_clk`` side, and the core side's view of the request, which
       must fall before a new transfer can start

Both resets clear their registers at assertion, within the delay of the
reset net, which is a small part of a cycle. What needs time is the
handshake between the domains.

A core reset needs no ``reg_clk`` edge. The core side of the crossing is
cleared at assertion, and the ``reg_clk`` side keeps its request up until it
sees an acknowledge. After release the core side sees the request rise
again through its synchronizer, copies the access again and makes it a
cycle later. An acknowledge that was already in the ``reg_clk``
synchronizer at assertion is taken with the read data within two
``reg_clk`` edges (40 ns). The hold register cannot change before the
seventh ``core_clk`` edge after release, more than 68 ns after assertion at
the minimum length, when an access made again after the reset completes. An SRAM access cut short by the reset can leave one word wrong,
which does no harm because a ring word is written again before it is read
and the sweep clears the statistics macros. Two ``core_clk`` cycles are
therefore a margin over the reset net's delay and the flops' minimum pulse
width.

A register reset drops the request level at once. The core side needs up to
three ``core_clk`` cycles (25.5 ns) to act on it. The fall passes the
synchronizer in two edges, the first of which comes within a cycle, and at
the third edge the core side drops its acknowledge and clears the flag that
marks the access as copied. The copy adds no time here, because both are
cleared at that third edge. Two ``reg_clk`` cycles (40 ns) cover that
time, and the ``reg_clk`` side then needs two more edges to leave reset before
it can raise a new request. By then the acknowledge of the abandoned
transfer has fallen, so it cannot complete the next transfer, and the next
request is seen as a new rise, so the core side copies the new access before
it makes it.
