=========================
Obelisk-BCE design review
=========================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan and recomputed its budgets,
and it kept only faults that it could show with a failing case. Each fault,
the fix that went into the plan and the test or run that covers it are
listed below. A status of passed means that the check passes on the present
RTL. The whole testbench passes (``signoff run`` with ``--only
design,bench`` gives 11 of 11 runs). A status of planned means that the
check has not been run on this design yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 27 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A quiet carrier (samples within +/-3) rounds every product to 0. The
       window energy, the threshold and every metric are then 0, every
       template hits, and the hold reports a false burst every ``GUARD``\ +1
       positions.
     - serious
     - A template hits only when its metric is greater than the threshold
       and the energy is at least ``MIN_ENERGY``, which cannot be set below
       1. The rule reaches the tiles as an all-ones threshold.
     - Bench run ``quiet``, with silent and low-noise carriers and weak
       noise below ``MIN_ENERGY``, expects no record
     - passed
   * - 2
     - Templates are loaded while the engine is idle, with the tile's root
       clock gate closed. A template bank below that gate gets no edge, and
       the write is lost although the port acknowledges it. The same happens
       in the fill cycles between segments.
     - serious
     - The template banks have their own gates, fed from the tile's clock
       pin beside the root gate and enabled by ``tpl_we`` and
       ``tpl_commit``.
     - Bench run ``idle_load`` loads and commits templates with no samples
       flowing, then finds a planted burst of the replaced template
     - passed
   * - 3
     - A 64-bit template is written as two 32-bit halves. A segment that
       starts between the two writes is judged against half-old, half-new
       templates, and a true burst falls to about a quarter of its metric.
     - serious
     - Writes go to a shadow bank. A commit copies the whole bank in a fill
       cycle, and ``COMMIT_PENDING`` holds back further writes until then.
     - Bench run ``reload`` (shadow writes that straddle segment starts and
       a commit while traffic runs, every record against the model). Bench
       run ``templates`` (a new bank committed for each phase)
     - passed
   * - 4
     - A segment needs 321 raw samples for its 319 products. Unpacking one
       sample a cycle costs two cycles at each segment change, 93.7 Msps
       instead of 94.3.
     - serious
     - The reader unpacks from a two-beat register and prefetches, so the
       next segment's history samples are at hand in its first cycle.
     - Sign-off goal ``bench_segment_cycles`` (at most 319), from bench run
       ``workload``, which measures 319
     - passed
   * - 5
     - After a core reset, the first segment of a carrier replays history
       from ring words not written since the reset, and the first hit on a
       statistics key reads an unknown record.
     - serious
     - The first 65 samples of a carrier after a reset serve only as
       history. A sweep of 512 addresses clears both statistics macros after
       each core reset, and nothing starts before it ends.
     - Bench run ``core_reset`` (a core reset in mid-traffic, then first
       records and first hits against the model). Bench run ``service`` (no
       segment starts during the sweep). Four-state (Icarus) netlist
       simulation ``scripts/four_state.sh``
     - bench passed. The four-state simulation passes on the placed top
       with the routed tile's netlist (no control output unknown after
       reset) and fails with one reset removed; the routed top does not
       exist yet
   * - 6
     - With a guard of 0 or 1 the hold can release a hit every cycle or
       two. Each update needs a read and a write, 100% to 200% of one SRAM
       port, with no slot left for the host.
     - serious
     - The guard register stores at least 64. A queue of four sits in front
       of the statistics unit, host operations share its pipeline and the
       flush is paced.
     - Bench run ``guard``, with the guard at its minimum, hits on adjacent
       slots, host reads and a flush in the same interval
     - passed
   * - 7
     - The tile's Metal5 straps run parallel to the Metal1 rails and never
       cross them, so the tile grid does not reach the cells.
     - serious
     - Vertical Metal4 straps about every 100 um tie the rails to the
       Metal5 straps.
     - Tile ``signoff run`` grid and ir checks. CI unconnected-supply check
       in ``make tile-place``
     - passed (grid, and ir at 0.067% in ``tile-signoff-4``; the
       placement stage stops on a grid with its Metal4 straps removed)
   * - 8
     - With no full-adder cell and scan flops of 63.5 um\ :sup:`2`, a tile
       has about 0.30 mm\ :sup:`2` of cells, not 0.25, and the outline was
       too small.
     - minor
     - Tiles of about 720 um and a top of about 2.98 x 2.39 mm, fixed from
       measured areas at RTL freeze.
     - Utilization script ``scripts/utilization.tcl`` at RTL freeze
     - passed: outlines fixed from the measured areas, tile core
       677.28 x 680.40 um at 57.7%, top core 2,993.76 x 2,396.52 um at
       48.0%
   * - 9
     - At T = 5 there are 20 templates, and a 4-bit waveform field cannot
       hold template 19.
     - minor
     - The waveform field is 5 bits wide from the start, and the record is
       the 10-bit key and 54 bits of fields.
     - Model check ``tests/model/test_model.py``, which runs the model at
       T = 5 and checks a record with template 19. The RTL is built at
       T = 3, so no bench run covers this case.
     - passed
   * - 10
     - A reset synchronizer on a scan chain shifts a 0 into its last stage,
       which resets its whole domain and the chain contents during shift.
     - minor
     - In ``test_mode`` each domain's reset comes straight from its pin.
     - Bench run ``service`` (a core reset pulse in ``test_mode``, then
       register accesses and traffic). Scan shift simulation
       ``scripts/scan_shift.sh`` through every chain, with ``test_mode`` and
       ``scan_en`` held at 1 after a reset pulse on the pins
     - passed (bench; scan shift on the 4 chains of the routed tile
       ``tile-finish-5``, and on all 24 chains of the routed top
       ``top-finish-2`` simulated with that tile's netlist in its four
       instances)

The review found no fault in the mode names, clock periods, uncertainty or
port budgets, in the SRAM read budget with capture registers at the pins, in
the ring occupancy at full load, in the bit widths, or in the fit of the
floorplan at the corrected tile size.

Later changes
=============

Cases found in later reviews of the plan are listed below. Cases 11, 12, 14
and 15 changed the design. Case 13 describes a rule that the register
crossing already kept, and it now has a test of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 27 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 11
     - A template commit written while no samples arrive finds no fill
       cycles of a next segment. ``COMMIT_PENDING`` stays set, and the
       next template write waits forever, which blocks the register port.
     - serious
     - The commit applies at once when no window is in the tiles and no
       segment is producing windows.
     - Bench run ``idle_load`` commits with no samples arriving and then
       writes the shadow bank
     - passed
   * - 12
     - A host clear ran in its own SRAM slot beside the hit updates. A hit
       update that had read the record before the clear wrote back the old
       count plus one, which undid the clear. A clear that had latched the
       record before a hit's write-back then wrote 0 over it, which erased
       that burst from both the latched record and the SRAM.
     - serious
     - Host read and read-and-clear are operations of the update pipeline,
       with the same forwarding as hits. The SRAM alternates read and write
       slots, and the 64-bit record is latched for the host's two 32-bit
       reads.
     - Bench run ``guard`` (a read-and-clear while hits on its key run).
       Statistics unit test ``tests/unit/center/tb_stats.sv`` (host read
       and clear meeting hits on one key)
     - passed
   * - 13
     - A reset of one domain alone reaches the crossing while the other
       domain's synchronizer holds the handshake level. If the reset cleared
       the captured access, the core side would make a write with a cleared
       address or data after ``reg_rst_n`` fell. If it cleared the read data
       hold register, ``core_rst_n`` would leave an acknowledge already in the
       ``reg_clk`` synchronizer carrying 0.
     - serious
     - No change. The capture registers, their ``core_clk`` copies and the
       read data hold register have no reset, and the copy is taken once for
       each rise of the synchronized request. The specification, sections
       Register crossing and Minimum lengths, states this and the time that
       the read data must stay put after a core reset.
     - Register unit test ``tests/unit/regs``: a register reset 0 to 4
       ``core_clk`` edges after the request rises, and a core reset while
       the acknowledge is in the ``reg_clk`` synchronizer, with every
       core-side access checked against the transfers that the host started
     - passed from four start states (``make ci-unit``). With resets added
       to those registers the test fails on accesses to address 0 and on
       reads of 0.
   * - 14
     - A flush in traffic counts one burst twice. The flush can meet a
       carrier whose held hit is both in the working register and in its
       table entry, and a flush that ends the guard with the release lets
       the next hit of the same burst open a new guard.
     - serious
     - The flush takes the hit of the carrier in its segment from the
       working register, which the design already did. A flush now leaves
       the guard running with the hit marked as released, so hits in the
       rest of the guard are discarded and its end releases nothing.
     - Hold unit test ``tests/unit/center/tb_hold.sv``: a flush at 16 cycles
       around the load of a segment whose hit was held over the segment end,
       with and without hits after the flush. Bench run ``service``: six
       flushes while four carriers stream at full rate, every record against
       the reference
     - passed after the change to ``bce_hold``. Before it, the table copy
       was never released but a hit after the flush gave a second release
       at all 16 flush times, and bench runs ``service``, ``resets`` and
       ``guard`` failed.
   * - 15
     - The plan left open whether a stronger hit restarts the guard. With
       ``GUARD`` = 64 and one burst crossing the threshold at positions 1000
       (weak), 1050 (the peak) and 1070 (weak), a guard kept from 1000 ends
       at 1064, so the burst is released at 1065 and counted again from
       1070.
     - serious
     - A replacement restarts the guard at its own position, and a weaker
       hit does not. The specification, section Hit hold, gives the reason:
       every crossing of a burst lies within 63 positions of its peak, so a
       restarted guard of 64 covers them all, as one hit per burst requires.
     - Hold unit test (the three crossings at exactly these positions,
       released once at 1115). Bench run ``guard``: a burst built to cross
       at 1000, 1050 and 1070 on carrier 13. Model checks
       ``tests/model/test_model.py``
     - passed after the change to ``bce_hold``. Before it, the unit test
       saw releases at 1065 and 1135, and bench run ``guard`` failed on a
       second record of one burst in its chain of bursts.

The change that gave each statistics macro its own update datapath, made
after RTL freeze for the setup miss of ``top-signoff-3``, was reviewed
against the requirements and the changed specification by a reviewer who
had no part in it. The cases that held are back-to-back operations on one
key, two keys on different macros and on the same macro, the order key K,
another key, key K, hits and host reads or clears in either order, a host
read with the output FIFO full, a flush of 16 carriers, the sweep followed
by the first operations, saturation of the burst count, the operation rate,
and the order of records on ``hit_data``, one cycle later than before. The
faults that it showed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 27 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 16
     - After the change the specification still gave the top's cells
       (650,711 um\ :sup:`2`) and its starting utilization (48.0%) from the
       RTL before it, so the area plan no longer described the RTL that is
       built, and the growth on the frozen outline was not stated.
     - minor
     - The figures are restated from synthesis and the floorplan stage of
       the new RTL: 669,388 um\ :sup:`2` of cells after scan swap and 48.2%
       on the outline, which stays fixed.
     - Runs ``top-floorplan-1`` (before) and ``top-floorplan-2`` (after)
     - passed: 48.23% against 47.97% before
   * - 17
     - The interface gave 574 to 575 flops for each ``core_clk`` scan
       chain, a figure of the RTL before the change. The added flops
       lengthen every chain, so a test program written from it shifts too
       few bits.
     - minor
     - The interface gives about 584 flops a chain and leaves the exact
       lengths to the stitched layout. The specification derives the figure
       from the flop count.
     - Scan shift simulation ``scripts/scan_shift.sh`` through every chain
       of the routed top
     - passed in the project checks of ``make signoff`` on
       ``top-finish-8`` (``make scan-shift-top``): chains of 584 to 586
       flops and one of 87
   * - 18
     - Row r+2 of the update pipeline said that the result register takes
       the new record, which is 0 for a host clear, while the text below it
       said that it holds the record as it was. Built from the row, a
       read-and-clear latches 0 in ``STATS_LO`` and ``STATS_HI`` and loses
       the count that it clears.
     - serious
     - The row says that the write and forwarding registers take the new
       record, and the result register the new record for a hit and the
       input record for a host read or clear. The repeated sentence is gone.
     - Statistics unit test ``tests/unit/center/tb_stats.sv``: every latched
       host record against the model's record before the operation, and
       ``test_host_meets_hit`` (a read-and-clear between two queued hits
       latches 42, one from the SRAM latches 1)
     - passed (``make ci-unit``). Fails with the result register loading
       the new record for every operation
   * - 19
     - Row r+2 forwarded the record whenever the previous operation had the
       same key. Read that way, a record computed before a core reset is
       forwarded after it: seven hits on a key, a core reset, the sweep and
       the first hit on the key give a count of 8 instead of 1, because the
       sweep clears the SRAM and not the forwarding register.
     - serious
     - The forwarding bit is set only when the slot just ahead held an
       operation with the same key. A slot without an operation, the sweep
       and the cycles after a core reset are free slots.
     - Statistics unit test, ``test_reset_forwarding``: seven hits on a
       key, a core reset with the last one in each pipeline stage or up to
       nine cycles later, the sweep, and the first hit on the key, which
       must give a count of 1, on each macro
     - passed (``make ci-unit``). Fails, with counts of 6 to 8, when the
       match is made against the last operation on any slot and the
       forwarding register has no reset
   * - 20
     - The specification said that the sequencer hands every operation to
       a macro's datapath through registers loaded a cycle before use. The
       grant and key select load each macro's address and enable registers
       in the cycle in which they are decided, and the forwarding match
       loads its forwarding bit the same way, over about 1 mm from a
       sequencer whose place was not given.
     - serious
     - The floorplan places the sequencer in the east strip between the two
       statistics macros and gives both paths a full cycle, with 2.0 ns and
       1.5 ns of logic and 5.0 ns of wire.
     - Sign-off's setup check on the routed top
     - passed in ``top-signoff-8``: +0.457 ns at the slow corner
   * - 21
     - The extra cycle of a hit record and of a host operation was stated
       three times, in pipeline cycles only. Whether a record is dropped
       when ``hit_ready`` takes one from a full FIFO within a cycle of the
       update's end depends on an edge that the port does not show, yet the
       interface gave the outcome as fixed.
     - minor
     - The latency is stated once, at the ports, in row r+4 of the update
       pipeline. The interface leaves that drop free and gives the rule for
       a checker: records taken plus ``DROP_COUNT`` equal ``RECORD_COUNT``,
       in order, with each key's count rising.
     - Statistics unit test: that rule on every record taken and whenever
       the pipeline is empty, and ``test_drop_edge`` (``hit_ready`` pulsed
       from two cycles before to two after the finishing edge with the FIFO
       full, on each macro). Bench run ``backpressure`` checks drops by the
       same rule
     - passed (``make ci-unit``, bench run ``backpressure`` in
       ``signoff run --only design,bench``). Fails with a FIFO that keeps a
       record it counts as dropped

The metal revision field of ``ID`` was added after RTL freeze for the fault
below, which the review of version 1.0 found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 27 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 22
     - A fix after tape-out that changes only the metal and via layers gives
       a die that reads the same ``ID`` as version 1.0, and nothing on the
       die changes with it, so software cannot tell the two revisions apart.
     - minor
     - Bits 3:0 of ``ID`` become ``REVISION``, driven by the wrapper
       ``bce_revision``. Each bit has a pair of tie cells, one high and one
       low, side by side and both kept, so a metal change moves the bit to
       the other cell. ``ID`` still reads 0x4243_4531.
     - ID read in the bench, and in the regs unit test at revision 1 and
       in a second build with revision 14 set in ``u_revision``
     - passed on the new RTL (bench in ``signoff run`` with ``--only
       design,bench``, regs unit test from four start states at revision 1
       and one at revision 14). The tie pairs are placed in
       ``top-finish-8``, and the bench's ``ID`` read passes in
       ``top-signoff-8``
