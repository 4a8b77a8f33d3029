=====================
Obelisk-BCE interface
=====================

``bce_top`` takes the channelizer's sample stream on its west edge and sends
hit records to the host DMA on its east edge, where the register port also
sits. The stream and the hit port run on ``core_clk``, and the register port
on ``reg_clk``, which is asynchronous to it. The engine's arithmetic, which
fixes the contents of each record, is given in the Obelisk-BCE
specification. This document gives what you see at the ports and registers.


Top-level ports
===============

The budget is the delay outside the block that the constraints allow for,
in and out. Each port is timed with an ``sg13g2_buf_4`` driver and a 30 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 8 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     -
     - Core clock, 117.5 MHz (25 MHz in ``shift``)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     -
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - west
     - 3.8 ns
     - Five samples of one carrier
   * - ``s_axis_tuser``
     - in
     - 4
     - ``core_clk``
     - west
     - 3.8 ns
     - Carrier number
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - 3.8 ns
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - 3.8 ns
     - Beat accepted when valid, registered
   * - ``hit_data``
     - out
     - 64
     - ``core_clk``
     - east
     - 4.6 ns
     - Hit record
   * - ``hit_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 4.6 ns
     - Record valid
   * - ``hit_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 4.6 ns
     - DMA takes the record
   * - ``reg_clk``
     - in
     - 1
     -
     - east
     -
     - Register clock, 50 MHz (25 MHz in ``shift``)
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - east
     -
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - east
     - 10 ns
     - Transfer request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - east
     - 10 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - east
     - 10 ns
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - east
     - 10 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - east
     - 10 ns
     - Transfer acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - east
     - 10 ns
     - Read data
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 25%
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - both
     - south
     - 25%
     - Reset synchronizer bypass
   * - ``scan_in``
     - in
     - 24
     - both
     - south
     - 25%
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - both
     - south
     - 25%
     - Scan chain outputs

In ``func`` mode you hold ``scan_en`` and ``test_mode`` at 0. In ``shift``
mode both are 1 and both clocks run at 25 MHz. With ``test_mode`` at 1 the
register port and the stream behave as in ``func`` mode, apart from the
reset release given in Resets at the ports. Bits 4t+m of ``scan_in`` and
``scan_out`` carry chain m of tile t followed by ``core_clk`` flops of the
top, bits 16 to 22 the top's other ``core_clk`` chains and bit 23 its
``reg_clk`` chain. The 23 ``core_clk`` chains hold about 584 flops each and
the ``reg_clk`` chain 87. The exact lengths are set when the chains are
stitched in the layout.


Tile ports
==========

All pins of ``bce_tile`` are on the edge that faces the center column. All
signals run on ``core_clk``. The tile's input register and output register
sit at its pins. T, the number of templates per tile, is 3, so the tile has
523 pins.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronized in the top, asserted
       asynchronously
   * - ``win_valid``
     - in
     - 1
     - The window bus holds a window position
   * - ``win_taps``
     - in
     - 384
     - Tap i at [12i+11:12i], packed ``{im[5:0], re[5:0]}``
   * - ``win_threshold``
     - in
     - 21
     - Threshold of the window, all ones below ``MIN_ENERGY``
   * - ``met_valid``
     - out
     - 1
     - Metrics valid, six cycles after ``win_valid`` at the tile pins
   * - ``met_value``
     - out
     - 63 (21T)
     - Metric of template j at [21j+20:21j], valid while ``met_valid`` is 1.
       It does not change while no window is at the pins or in the tile.
   * - ``met_hit``
     - out
     - 3 (T)
     - Bit j: metric j is greater than the threshold. 0 while ``met_valid``
       is 0.
   * - ``tpl_we``
     - in
     - 1
     - One-cycle write strobe for the shadow bank
   * - ``tpl_addr``
     - in
     - 4
     - [3:1] template j (0 to T-1), [0] half
   * - ``tpl_wdata``
     - in
     - 32
     - Half h of template j, symbol 16h+i in [2i+1:2i]
   * - ``tpl_commit``
     - in
     - 1
     - One-cycle strobe, copies the whole shadow bank to the active bank at
       the edge that samples it. The window at the pins in that cycle and
       every later one use the new bank, and a ``tpl_we`` in that cycle is
       not in the copy.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - Not used in the tile
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs (0 in the RTL, the flow stitches the chains)

The tile output register at cycle 6 holds the result of the window that was
in the top's window register at cycle 0. Both template banks are 0 after
``core_rst_n``.


Sample stream
=============

The stream is AXI4-Stream without ``TLAST`` or ``TKEEP``. A beat is taken at
a rising edge of ``core_clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. ``s_axis_tuser`` gives its carrier (0 to 15).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``s_axis_tdata`` bits
     - Content
   * - [12j+5:12j]
     - I of sample j (j = 0 to 4), 6-bit two's complement
   * - [12j+11:12j+6]
     - Q of sample j, 6-bit two's complement
   * - [63:60]
     - Ignored

Sample 0 is the oldest of the beat. A carrier has two samples per symbol.
The samples of each carrier are numbered from 0 with its first beat after a
core reset, and beat b of a carrier holds samples 5b to 5b+4.

``s_axis_tready`` is a register. It is 1 when ``CTRL.RUN`` is 1 and the
ingress FIFO (four beats) has room at the next edge. Beats of all carriers
share the FIFO in the order of arrival. When the ring of the carrier at the
head of the FIFO is full, the head and every beat behind it wait, and
``s_axis_tready`` falls once the FIFO is full. No beat is lost or reordered.
``BEAT_COUNT`` counts every beat taken.


Hit stream
==========

Each hit update of a record sends the updated record, with its key, on the
hit stream. A record is taken at a rising edge of ``core_clk`` at which
``hit_valid`` and ``hit_ready`` are both 1. ``hit_data`` and ``hit_valid``
come from the head registers of the output FIFO (four records).
``hit_valid`` and ``hit_data`` stay as they are until the record is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Bits
     - Field
     - Width
     - Value
   * - 63:60
     - carrier
     - 4
     - Carrier of the hit
   * - 59:54
     - slot
     - 6
     - Slot of the hit within its frame
   * - 53:37
     - last frame
     - 17
     - Frame of the hit, modulo 2\ :sup:`17`
   * - 36:32
     - last waveform
     - 5
     - Template number g = tile x T + j of the hit
   * - 31:16
     - energy
     - 16
     - Window energy of the hit
   * - 15:0
     - burst count
     - 16
     - Hits on this key since the last clear or core reset, saturating at
       65,535

Bits 63:54 form the 10-bit key ``{carrier, slot}``. The same layout, with the
key bits stored as 0, is the record in the statistics SRAM, and the host
reads it with the key filled in.

Records leave in the order of their updates. For one carrier that is the
order of its releases. Across carriers the order follows the segment
schedule and the flush, so a checker should compare the records of each
carrier in order and leave the order between carriers free.


Register port
=============

Every signal is sampled on the rising edge of ``reg_clk``. A transfer is a
four-phase handshake:

1. You drive ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raise
   ``reg_req``. You hold all four until ``reg_ack`` is 1.
2. The block makes the access and raises ``reg_ack``, with ``reg_rdata``
   valid for a read. It holds ``reg_ack`` at 1 while ``reg_req`` is 1.
3. You drop ``reg_req``. The block drops ``reg_ack`` at the first edge at
   which it samples ``reg_req`` at 0.
4. You may start the next transfer in the cycle after you see ``reg_ack`` at
   0.

``reg_rdata`` is valid while ``reg_ack`` is 1. It is 0 for a write, and it
keeps its value until the next acknowledge. Every transfer is acknowledged,
including one to an unmapped address.

Inside the block the request crosses to ``core_clk`` through a two-flop
synchronizer, and the acknowledge comes back through another. The core side
copies the access into its own registers at the first edge at which it sees
the request and makes the access one ``core_clk`` cycle later. A transfer
with no wait therefore takes a few cycles of each clock, and the exact count
changes with the phase between the clocks. Some accesses also wait in the
core (see Requests that meet). You must wait for ``reg_ack`` and not count
cycles. The block starts a new transfer only after the acknowledge of the
previous one has fallen inside it, so a ``reg_req`` that you raise at once
after step 4 may be acknowledged later than the first one was.


Registers
=========

Addresses are byte addresses, decoded in full on 16 bits, so there is no
alias. A read of an unmapped address gives 0, and a write to it is ignored.
Bits that a register does not define read 0 and ignore writes. A write to a
read-only register is ignored, and a write-only register reads 0. Reset
values are those after ``core_rst_n``, and ``reg_rst_n`` does not change any
register.

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 44 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - [31:4] identification (0x4243453), [3:0] ``REVISION``: metal
       revision, 1 in this release
     - 0x4243_4531
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``RUN``: 1 accepts stream beats
     - 0
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] ``SWEEP_BUSY``, [1] ``COMMIT_PENDING``, [2] ``FLUSH_BUSY``,
       [3] ``ENGINE_BUSY``
     - 0x9 (sweep running)
   * - 0x000C
     - ``INFO``
     - RO
     - [3:0] T, [7:4] tiles (4), [15:8] carriers (16)
     - 0x0000_1043
   * - 0x0010
     - ``COMMAND``
     - WO
     - [0] ``COMMIT``, [1] ``FLUSH``
     -
   * - 0x0014
     - ``THR_FACTOR``
     - RW
     - [9:0] threshold factor in units of 1/1024 of a perfect match
     - 512
   * - 0x0018
     - ``MIN_ENERGY``
     - RW
     - [15:0] least window energy that can hit. A write of 0 stores 1.
     - 1
   * - 0x001C
     - ``GUARD``
     - RW
     - [15:0] guard in window positions. A write below 64 stores 64.
     - 64
   * - 0x0020
     - ``BEAT_COUNT``
     - RO
     - [31:0] beats taken
     - 0
   * - 0x0024
     - ``STALL_COUNT``
     - RO
     - [31:0] cycles in which the FIFO head waited for ring space
     - 0
   * - 0x0028
     - ``SEGMENT_COUNT``
     - RO
     - [31:0] segments whose last product entered the window
     - 0
   * - 0x002C
     - ``RECORD_COUNT``
     - RO
     - [31:0] hit updates, sent or dropped
     - 0
   * - 0x0030
     - ``DROP_COUNT``
     - RO
     - [31:0] records dropped on a full output FIFO
     - 0
   * - 0x0040
     - ``STATS_CMD``
     - WO
     - [9:0] key, [16] ``CLEAR``
     -
   * - 0x0044
     - ``STATS_LO``
     - RO
     - [31:0] bits 31:0 of the latched record
     - 0
   * - 0x0048
     - ``STATS_HI``
     - RO
     - [31:0] bits 63:32 of the latched record
     - 0
   * - 0x0100 + 8c
     - ``SLOT_LEN[c]``
     - RW
     - [15:0] samples per slot of carrier c (0 acts as 1)
     - 256
   * - 0x0104 + 8c
     - ``FRAME_OFFSET[c]``
     - RW
     - [21:16] slot, [15:0] phase of carrier c at its first window position
     - 0
   * - 0x1000 + 8g + 4h (0x1000 to 0x105C)
     - ``TEMPLATE[g]`` half h
     - WO
     - [2i+1:2i] code of symbol 16h+i of template g (g = 0 to 11)
     - 0

The five counters are 32 bits wide and wrap. Only a core reset clears them.

``ID``
   Bits 31:4 are fixed. ``REVISION`` is set by the metal and via layers of
   the die and is 1 in this release, so ``ID`` reads 0x4243_4531 ("BCE1" in
   ASCII). A later metal revision reads 2 or more, and revisions 2 to 9 read
   "BCE2" to "BCE9". A write to ``ID`` is ignored, as to any read-only
   register.

``STATUS``
   ``SWEEP_BUSY`` is 1 for the 512 cycles of the clearing sweep after each
   core reset. ``COMMIT_PENDING`` is 1 from a ``COMMIT`` until the copy to
   the active banks. ``FLUSH_BUSY`` is 1 from a ``FLUSH`` until the last
   flush release has left the hold's release register and entered the
   statistics queue. ``ENGINE_BUSY`` is 1 while a segment is being read,
   while a product, window, metric or hit is in flight, while a position is
   in the hold's entry or input register or a release in its release
   registers, and while the release queue or the statistics pipeline holds
   an operation, the sweep included. It does not cover the output FIFO, and it can be 0 between
   segments while beats arrive. Templates loaded, no samples and a quiet
   port give ``ENGINE_BUSY`` = 0, the idle state.

``COMMAND``
   ``COMMIT`` sets ``COMMIT_PENDING``. The whole shadow bank is copied to
   the active bank in the first cycle with no window in the window register
   or the tiles and none entering the window register in the next cycle,
   and at once when no segment runs. A ``COMMIT`` while the commit is
   pending has no further effect. ``FLUSH`` releases every held hit,
   carrier by carrier in the order 0 to 15 (see the Obelisk-BCE
   specification, section Hit hold). A write with both bits set does both.
   A write with ``FLUSH`` set while ``FLUSH_BUSY`` is 1 waits as a whole
   (see Requests that meet).

``STATS_CMD``
   Runs a host read (``CLEAR`` = 0) or a host clear (``CLEAR`` = 1) of the
   record of the key. The transfer is acknowledged when the record is
   latched into ``STATS_LO`` and ``STATS_HI``, which hold it until the next
   ``STATS_CMD``. The latched record has the layout of a hit record with
   the key in bits 63:54, and a host clear latches the record as it was
   before the clear.

``TEMPLATE[g]``
   Template g is template g mod T of tile g / T. A write goes to the shadow
   bank and has no effect on the correlation until a commit. A write with g
   of 12 or more (0x1060 to 0x10FC) is ignored. A template takes two
   writes, half 0 for symbols 0 to 15 and half 1 for symbols 16 to 31. Code
   k of a symbol stands for the differential symbol j\ :sup:`k`.

``FRAME_OFFSET[c]``
   Loaded into the slot counters of carrier c only at its first window
   position after a core reset (position 65, in the segment that its 65th
   beat makes ready). Write it, and ``SLOT_LEN[c]``, before that beat
   arrives. A later write has no effect on the counters, and a core reset
   returns the register to 0, so write it again after each core reset.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - ``core_rst_n`` low
     - ``reg_rst_n`` low
   * - ``s_axis_tready``
     - 0 from assertion to the second ``core_clk`` edge after release, then
       0 until ``CTRL.RUN`` is written 1
     - Not affected
   * - ``hit_valid``
     - 0 from assertion to the second ``core_clk`` edge after release.
       Records in the FIFO and in flight are discarded.
     - Not affected
   * - ``reg_ack``
     - No transfer is acknowledged while the core logic is in reset,
       except one whose acknowledge was already in the ``reg_clk``
       synchronizer at assertion, within two ``reg_clk`` edges
     - 0 from assertion until the logic leaves reset
   * - ``reg_rdata``
     - Changed only by that acknowledge
     - 0

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Reset
     - Minimum low
     - In the other clock
     - First access after release
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles (17.02 ns)
     - 0.85 ``reg_clk`` cycle
     - Acknowledged once the core logic is out of reset, two ``core_clk``
       edges after release. A ``STATS_CMD`` also waits for the sweep (512
       cycles).
   * - ``reg_rst_n``
     - 2 ``reg_clk`` cycles (40 ns)
     - 4.7 ``core_clk`` cycles
     - You may raise ``reg_req`` from the first ``reg_clk`` edge after
       release. The block takes it when its logic leaves reset, two edges
       after release.

You can assert both resets in any order or overlap, each for at least its
own minimum. The reasons for these lengths are given in the Obelisk-BCE
specification, section Resets. The two edges after release apply with
``test_mode`` at 0. With ``test_mode`` at 1 each domain's reset comes
straight from its pin, and the domain leaves reset when the pin rises.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource. Where it says that the order is free, a checker must accept either
order, and the result is always that of one order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host read or read-and-clear and a hit update on one record
     - Both run in the statistics pipeline in one serial order, and each
       sees the effect of the ones before it. When hits wait in the release
       queue, one of them goes first and then the host operation runs, so
       its order with the hits in the queue and with a hit that is released
       while it waits is free. The latched record holds every hit before the
       host operation. After a clear the next hit gives a burst count of 1.
       The count latched by a clear plus the hits after it equals all hits
       on the key, so nothing is lost or counted twice.
   * - Two hit updates on one record, back to back
     - The second sees the first. Its record shows the count of both.
   * - ``TEMPLATE`` write while ``COMMIT_PENDING`` = 1
     - The write waits, unacknowledged, until the copy is done. It then
       lands in the shadow bank and does not reach the active bank before
       the next commit. A write acknowledged before a ``COMMIT`` is in that
       commit.
   * - ``COMMIT`` and windows
     - The copy never falls between the first and last window of a segment,
       so every window of a segment is judged against one bank. The first
       segment that uses the new bank is the first whose first window enters
       the window register after the copy. When no segment runs, the copy
       is made at once.
   * - ``COMMIT`` while ``COMMIT_PENDING`` = 1
     - Acknowledged, no further effect.
   * - ``FLUSH`` and position releases
     - The order between a flush release of one carrier and a position
       release of another is free. One held hit gives one release, from its
       guard or from the flush, not both. The flush leaves the guard
       running, and hits inside the rest of it are discarded. A hit that
       opens a guard after the flush has passed its carrier stays held.
   * - ``COMMAND`` with ``FLUSH`` set while ``FLUSH_BUSY`` = 1
     - The whole write waits, unacknowledged, until ``FLUSH_BUSY`` falls.
       It then takes effect and is acknowledged. A new flush starts, and
       when ``COMMIT`` is set too, ``COMMIT_PENDING`` is set with it. A
       ``COMMAND`` with only ``COMMIT`` set does not wait for the flush.
   * - ``STATS_CMD`` while ``SWEEP_BUSY`` = 1
     - The write waits, unacknowledged, until the sweep ends.
   * - Configuration write while windows flow
     - ``THR_FACTOR`` and ``MIN_ENERGY``: each window position uses the old
       or the new value, never a mix. Positions whose threshold is computed
       before the transfer starts use the old value, those after its
       acknowledge the new one, and the change falls at a position in
       between that the order leaves free. ``GUARD`` is read when a guard
       opens or restarts, so an open guard keeps its length until a
       stronger hit restarts it. ``SLOT_LEN[c]`` is read at
       each position of carrier c, and changes at a position within the
       transfer. ``FRAME_OFFSET[c]`` acts only at the carrier's first
       position after a core reset. ``CTRL.RUN`` acts on ``s_axis_tready``
       from the edge after the write is made, and beats already taken are
       still processed.
   * - Full output FIFO
     - The record is updated in the SRAM and the output record is dropped.
       ``DROP_COUNT`` and ``RECORD_COUNT`` count it. The engine does not
       wait for ``hit_ready``. The FIFO counts as full at the edge at which
       the update finishes inside the block, which you cannot see at the
       port. When ``hit_ready`` takes a record from a full FIFO within a
       cycle of that edge, whether the new record is dropped is free. A
       checker must therefore accept any set of dropped records for which
       the records taken plus ``DROP_COUNT`` equal ``RECORD_COUNT``, the
       records taken of each carrier are the expected ones in their order,
       and the burst count of each key rises from one record to the next
       (or stays at 65,535) until the key is cleared.
   * - Full ring
     - Head-of-line stall: the FIFO head and every beat behind it wait, and
       ``s_axis_tready`` falls when the FIFO is full. ``STALL_COUNT`` counts
       the cycles in which the head waits. No beat is lost. A cycle in
       which the ring is full counts, whether or not the reader uses the
       macro.
   * - Ring write and ring read on one feeder macro
     - The reader goes first and the write waits one cycle. Not counted in
       ``STALL_COUNT``, with no effect on results.
   * - ``core_rst_n`` during a register transfer
     - The transfer is acknowledged once. Its access is made before the
       reset, after it, or both. A write made only before the reset is
       undone by it, so the register holds its reset value or the written
       value. A read returns the value of one of those accesses. Later
       transfers are not affected.
   * - Register transfer while ``core_rst_n`` is low
     - Not acknowledged while the core logic is in reset. The access is
       made after the reset and then acknowledged.
   * - ``reg_rst_n`` during a register transfer
     - ``reg_ack`` and ``reg_rdata`` go to 0 and the transfer is not
       acknowledged. Its access may still be made (a write may take effect,
       a read-and-clear may clear its record, a command may run). An access
       still waiting in the core is dropped. Start the transfer again after
       the reset.
   * - Register transfer while ``reg_rst_n`` is low
     - Ignored. A ``reg_req`` still high when the logic leaves reset starts
       a transfer then.
   * - ``core_rst_n`` and a stream beat
     - No beat is taken while the core logic is in reset, nor until
       ``CTRL.RUN`` is written 1 after it. Beats taken before the reset are
       discarded with the ring contents, and sample numbers restart at 0.
   * - ``core_rst_n`` and the hit stream
     - ``hit_valid`` is 0, so no record is taken. Records not yet taken are
       discarded, and the statistics records are cleared by the sweep.
   * - ``reg_rst_n`` and either stream
     - Not affected.
