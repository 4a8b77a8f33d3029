=========================
Obelisk-BCE release notes
=========================

Obelisk-BCE is the DVB-RCS2 return-burst census engine of a satellite hub
traffic monitor, hardened on IHP SG13G2 for a ``core_clk`` of 117.5 MHz
(8.51 ns). It is built in two levels: the correlator tile ``bce_tile``,
hardened once and placed four times, and the top ``bce_top``, which holds the
rest of the logic and six 512x64 SRAMs and is the block that you place on the
chip.


Changes after version 1.1
=========================

These changes are not released. No release run has been made of them.

- A register reset now drops a ``STATS_CMD`` that the statistics pipeline
  has not yet taken, whether it waits for the sweep or behind a hit in the
  release queue, as the interface states. In version 1.1 such a command
  kept the register port busy until the sweep ended and was then made, so
  ``STATS_HI`` and ``STATS_LO`` changed after the transfer had been
  abandoned. A command that the pipeline has already taken still completes,
  and its completion does not acknowledge the next transfer.
- The top was laid out again for this change (``top-finish-8``). Its ECO
  stage now repairs any pin that the ECO's own routing takes over its
  capacitance or slew limit. The tile is unchanged.
- The interface, the specification and the integration notes state several
  behaviours more exactly: ``met_value`` between windows, the reset value
  0x9 of ``STATUS``, ``FRAME_OFFSET`` after a core reset, ``reg_ack`` in a
  core reset, the slot phase at 65,535, the hit stream's hold of a record,
  the stall count of a full ring, the cycle of ``tpl_commit``, and clocks
  slower than their rated periods.

``make signoff`` on ``tile-finish-12`` (equal to ``tile-finish-11``) and
``top-finish-8`` gives SIGNOFF PASS at both levels, and every project check
passes. A second ``signoff run`` of each level, with the new sign-off record
committed, passes its ``record`` check too. Top setup is +0.457 ns and hold +0.051 ns at the worst corner
(``top-signoff-8``). The top's Liberty views in ``handoff/`` are those of
``top-finish-8``; the LEF views of both levels and the tile's Liberty views
are unchanged.


Version 1.1
===========

Version 1.1 keeps the function, the targets, the outline and the pin
placement of version 1.0 and changes the hand-off in four ways.

- Every input and output of both levels has an ``sg13g2_buf_2`` fixed at its
  own pin, in the first rows inside the pin's edge. In version 1.0 the port
  buffers lay where global placement put them, up to 178 um and 404 ohm
  from their pins, and the top's outputs were ``sg13g2_buf_8``.
- Each level's Liberty view has its clock-to-output tables timed again on
  the extracted layout at every load, so that they carry the wire from the
  port buffer to the pin. Every arc of both levels' views now agrees with
  the level's own timing, and the project's Liberty check passes.
- Both levels hold spare cells for a metal-only fix: 16 clusters (272
  cells) in the tile and 68 (1,156 cells) in the top. ``make spares`` lists
  them.
- Bits 3:0 of the ``ID`` register are a metal revision field, driven by
  pairs of tie cells that a change of the metal and via layers alone can
  swap. ``ID`` still reads 0x4243_4531.

``make release`` is the release run: ``make signoff``, ``make handoff``,
then ``signoff run --release`` on each level with its own ``--out``, and it
fails if any step fails. The release run of version 1.1, ``release-run-4``,
was that target on a clean clone of commit 05de65c with an empty build
folder. Before its sign-off step the clone was brought to commit 49be12a,
which adds the sign-off record (``runs/signoff.csv``) of the same
layouts, empties the pending list and mends ``scripts/port_wires.tcl``, a
report script that ``make release`` does not run. Both levels give SIGNOFF PASS, in ``make signoff`` and again under ``--release``, every project check passes, the Liberty check included, and the target ended with ``release: SIGNOFF PASS at both levels, in make signoff and under --release, and every project check passed``. Both layouts are byte for byte those of ``tile-finish-11`` and ``top-finish-6``, and the rebuilt views equal the committed ones. The layouts were
built first by ``release-run-3``, whose record, ``runs/release_run_3.rst``,
compares them with those of version 1.0, and the record of the release run
is ``runs/release_run_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step of ``release-run-4``
     - Verdict or result
     - Time
   * - Tile, synthesis to views
     - routed to GDS, no router violation
     - 22 minutes
   * - Top, synthesis to views, and both hand-offs
     - routed to GDS, no router violation; views equal to the committed ones
     - 61 minutes
   * - ``signoff run``, ``bce_tile``
     - SIGNOFF PASS, 30 checks passed
     - 8 minutes
   * - ``signoff run``, ``bce_top``
     - SIGNOFF PASS, 32 checks passed
     - 43 minutes
   * - Project checks, beside the two sign-off runs
     - every check passes
     - 56 minutes
   * - ``make handoff``
     - exit 0
     - under a minute
   * - ``signoff run --release``, ``bce_tile`` and ``bce_top``, side by side
     - SIGNOFF PASS, 30 and 32 checks passed (the kit's extra DRC rules
       not run, as for every release of over 10,000 cells)
     - 16 minutes

The whole run took 2 hours 37 minutes on a machine that it shared with
other work.

Since each level's stages run at a fixed thread count (6 for the tile, 8
for the top), you can repeat the release run on any machine with the tools
that the README names, and the layouts come out byte for byte the same.
Version 1.0 stays buildable from its own commit, 274b862.


Version 1.0
===========

Version 1.0 is the first hand-off of both levels, at commit 274b862. It was
made by the release run ``release-run-2``: ``make signoff`` and
``make handoff`` on a clean checkout of that commit with an empty build
folder, then ``signoff run --release`` on each level, which allows no open
item. ``make signoff`` builds both levels to GDS and their hand-off views,
runs ``signoff run`` on each level and then the project's own checks.
Both levels give SIGNOFF PASS, in ``make signoff`` and again under
``--release``. Every project check passes except the check of the Liberty
views at their largest loads (see Open items), so ``make signoff`` as a
whole ends with ``signoff: FAIL`` on that check alone. Both layouts are byte
for byte those of ``tile-finish-9`` and ``top-finish-5``, which were built
and signed off first in the project's build folder. The record of the run
is ``runs/release_run_2.rst``.


Delivered
=========

``make handoff`` writes the views of each level into
``build/handoff/bce_tile/`` and ``build/handoff/bce_top/``. The corners are
slow (1.08 V, 125 C, capacitance scaled by 1.12), typical (1.20 V, 25 C,
nominal) and fast (1.32 V, -40 C, capacitance scaled by 0.88). The modes are
``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``bce_tile``
     - ``bce_top``
   * - Layout
     - ``bce_tile.gds``
     - ``bce_top.gds``, with the four tiles and the kit's SRAM layout
   * - Abstract
     - ``bce_tile.lef``
     - ``bce_top.lef``
   * - Netlist
     - ``bce_tile.v``, and ``bce_tile_pg.v`` with supply pins
     - ``bce_top.v`` and ``bce_top_pg.v``, with the tiles as instances
   * - Liberty per corner
     - ``bce_tile_slow.lib``, ``bce_tile_typ.lib``, ``bce_tile_fast.lib``
     - ``bce_top_slow.lib``, ``bce_top_typ.lib``, ``bce_top_fast.lib``
   * - SPEF per corner
     - ``bce_tile_slow.spef``, ``bce_tile_typ.spef``, ``bce_tile_fast.spef``
     - ``bce_top_slow.spef``, ``bce_top_typ.spef``, ``bce_top_fast.spef``
   * - SDC per mode
     - ``bce_tile_func.sdc``, ``bce_tile_shift.sdc``
     - ``bce_top_func.sdc``, ``bce_top_shift.sdc``

With the views come these parts of the repository:

- the Obelisk-BCE specification, the Obelisk-BCE interface, the design
  review, the integration notes and these release notes,
- the bit-exact reference model (``model/``), the RTL (``rtl/``) and its
  testbench (``tb/``),
- the sign-off configuration of each level (``signoff/bce_tile.toml``,
  ``signoff/bce_top.toml``), its locked limits and the pending list,
- the run table and the run records (``runs/``).


Figures
=======

All figures are from ``release-run-4``: the sign-off runs of ``make
signoff`` and its project checks. Limits are the specification's, and those
of coverage and mutants are sign-off's bars.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Target
     - Limit
     - Result
     - Step
   * - Setup, ``bce_tile``, slow, typical and fast corners
     - 0 ns
     - +0.327, +1.500 and +2.150 ns
     - ``signoff run``, tile
   * - Hold, ``bce_tile``, slow, typical and fast corners
     - 0 ns
     - +0.201, +0.105 and +0.048 ns
     - ``signoff run``, tile
   * - Setup, ``bce_top``, slow, typical and fast corners
     - 0 ns
     - +0.370, +1.797 and +2.441 ns
     - ``signoff run``, top
   * - Hold, ``bce_top``, slow, typical and fast corners
     - 0 ns
     - +0.151, +0.100 and +0.047 ns
     - ``signoff run``, top
   * - Port skew and clock slew, ``bce_top``
     - 0.5 ns and 150 ps
     - 0.149 ns at slow and 40.9 ps at typical
     - ``signoff run``, top
   * - Timing across the hierarchy, flat, every corner and mode
     - 0 ns
     - setup +0.097 ns at slow, hold +0.026 ns at fast
     - ``make flat-sta``
   * - Throughput
     - 319 cycles a segment, 94.0 Msps
     - 319 cycles, 94.3 Msps
     - ``signoff run``, top
   * - Window register to merged hit
     - 10 cycles, equal for every tile
     - 9 cycles on every tile
     - ``make latency``
   * - Starting utilization, tile and top
     - 58% and 48%
     - 57.7% and 48.3%
     - ``make utilization-stages``
   * - Cells of ``bce_tile`` and of ``bce_top``'s own
     - 30,000 and 34,000 planned
     - 19,767 and 37,560 by the flow's count, with 272 and 1,156 spare
       cells, the top's over its plan. Sign-off's size check passes with
       16,950 and 23,830, buffers and ties aside, against its bars of
       45,000 and 51,000.
     - ``signoff run``
   * - Static IR drop, tile and top, each
     - 1.5%
     - 0.060% and 0.081%
     - ``signoff run``
   * - Static IR drop summed over the levels, VDD and VSS
     - 3% a rail
     - 0.733% and 0.689%
     - ``make ir-sum``
   * - Idle standard-cell power
     - 15% of full load
     - 11.00%
     - ``make idle-power``
   * - Power at full load, ``bce_top`` with its tiles, and ``bce_tile``
     - none
     - 67.27 mW and 10.25 mW
     - ``signoff run``
   * - DRC, tile and top
     - no marker
     - none in either level (density not checked)
     - ``signoff run``
   * - LVS, tile and top
     - clean
     - clean in both, the top with the tile and the SRAMs as black boxes
     - ``signoff run``
   * - Coverage of lines and branches, ``bce_tile`` and ``bce_top``
     - 90%
     - 100% and 100%, 99.2% and 97.1%
     - ``signoff run``
   * - Mutants caught, all and control, ``bce_tile`` and ``bce_top``
     - 85% and 70%
     - 30 of 30 and 20 of 20, 28 of 30 and 18 of 20
     - ``signoff run``
   * - Liberty views against each level's own timing
     - 5 ps, 25 ps at the largest load
     - 0.00 ps on every arc compared, at both levels and every corner
     - ``make check-liberty``
   * - Port buffer to pin, worst and median, tile and top
     - the floorplan check's bound
     - 16.7 and 10.6 um, 42.9 and 15.4 um; 85.5 and 44.3 ohm, 129.9 and
       47.0 ohm in the slow SPEF
     - ``make check-floorplan-all``, ``make port-wires``


Open items
==========

Nothing stands in the pending list. The top's own cells number 37,560 by
the flow's count, over the specification's plan of 34,000 (section Cell
counts gives the reason); sign-off's size check passes. The mutant of the
center's ``input_metric`` without its reset, which no test can catch, is
proved to change no output of the center (``tests/formal/center_reset``),
and ``signoff`` still lists it among the survivors, since its own proof
works on the whole top.
