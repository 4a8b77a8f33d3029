=========================
Obelisk-BCE release notes
=========================

Obelisk-BCE is the DVB-RCS2 return-burst census engine of a satellite hub
traffic monitor, hardened on IHP SG13G2 for a ``core_clk`` of 117.5 MHz
(8.51 ns). It is built in two levels: the correlator tile ``bce_tile``,
hardened once and placed four times, and the top ``bce_top``, which holds the
rest of the logic and six 512x64 SRAMs and is the block that you place on the
chip.


Version 1.0
===========

Version 1.0 is not released yet. It will be the first hand-off of both
levels. The release is made by one run of ``make signoff`` on a clean
checkout, which builds both levels to GDS and their hand-off views, runs
``signoff run`` on each level and then the project's own checks, and by
``signoff run --release`` on each level, which allows no open item.
``make signoff`` on a clean checkout of commit a287424 (run
``release-run-1``) rebuilt both layouts byte for byte and passed the tile's
sign-off; the top's failed only on the order of two arcs in its typical
Liberty view, which commit 746e6e5 fixes by sorting the hand-off views'
arcs. The top's sign-off on a clean checkout of 746e6e5, with that run's
layouts, gave SIGNOFF PASS (32 checks) (``release-run-1b``). A whole ``make signoff`` of
the present commit has not been run, and ``signoff run --release`` has been
run only on the layouts of ``tile-finish-8`` and ``top-finish-4`` in the
project's build folder, where it gave SIGNOFF PASS at both levels (30 and 32
checks passed); that is a trial of the release bars, not the release run.

Until then the table holds the latest results. They were made by ``make``
in the project's persistent build folder, and the release run replaces them
with its own commit, verdicts and figures. The project's checks ran at
commit a487ac4 on the layouts of ``tile-finish-8`` and ``top-finish-4``, and
a nonzero exit status means that the check failed.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Step
     - Verdict or result
     - Run
     - Commit
   * - Tile layout
     - Routed to GDS, no router violation
     - ``tile-finish-8``
     - 674e8bd
   * - Top layout, on the tile's views of ``tile-finish-8``
     - Routed to GDS, no router violation
     - ``top-finish-4``
     - 085d61f
   * - ``signoff run --record``, ``bce_tile``
     - SIGNOFF PASS, 29 checks passed
     - ``tile-signoff-6``
     - 674e8bd
   * - ``signoff run --record``, ``bce_top``
     - SIGNOFF PASS, 31 checks passed
     - ``top-signoff-4``
     - a487ac4, working tree
   * - Utilization by stage (``make utilization-stages``)
     - exit 0, starting utilization 57.7% and 48.3%
     - ``tile-finish-8``, ``top-finish-4``
     - a487ac4
   * - Floorplan and scan targets (``make check-floorplan-all``)
     - exit 0, passed
     - ``tile-finish-8``, ``top-finish-4``
     - a487ac4
   * - Window register to merged hit (``make latency``)
     - exit 0, 9 cycles on every tile
     - RTL
     - a487ac4
   * - Scan shift, tile (``make scan-shift``)
     - exit 0, passed, 4 chains
     - ``tile-finish-8``
     - a487ac4
   * - Scan shift, top (``make scan-shift-top``)
     - exit 0, passed, 24 chains
     - ``top-finish-4``
     - a487ac4
   * - Four-state reset simulation (``make four-state``)
     - exit 0, passed
     - ``top-finish-4``
     - a487ac4
   * - No shape on TopMetal2 (``make topmetal2``)
     - exit 0, passed
     - ``tile-finish-8``, ``top-finish-4``
     - a487ac4
   * - IR drop summed over the levels (``make ir-sum``)
     - exit 0, passed
     - ``tile-finish-8``, ``top-finish-4``
     - a487ac4
   * - Flat timing across the hierarchy (``make flat-sta``)
     - exit 2, failed, setup -0.011 ns at the slow corner inside the tiles
     - ``top-finish-4``
     - a487ac4
   * - Liberty views against each level's timing (``make check-liberty``)
     - exit 2, failed on the top's views, 33.89 ps against 25 ps
     - ``tile-finish-8``, ``top-finish-4``
     - a487ac4
   * - Idle against full-load power (``make idle-power``)
     - exit 0, passed, 10.18%
     - ``top-finish-4``
     - a487ac4
   * - Clock table of the top (``make clock-table``)
     - exit 0, measured
     - ``top-finish-4``
     - a487ac4
   * - Cells by kind (``make cell-groups``)
     - exit 0, counted
     - ``tile-finish-8``, ``top-finish-4``
     - a487ac4
   * - ``make signoff`` as a whole, from a clean checkout
     - not run
     -
     -
   * - ``signoff run --release``, each level
     - not run
     -
     -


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

The release run replaces this table. Limits are the specification's, and
those of coverage and mutants are sign-off's bars.

.. list-table::
   :header-rows: 1
   :widths: 30 16 32 22

   * - Target
     - Limit
     - Result
     - Run
   * - Setup, ``bce_tile``, slow corner
     - 0 ns
     - +0.109 ns
     - ``tile-signoff-6``
   * - Hold, ``bce_tile``, fast corner
     - 0 ns
     - +0.052 ns
     - ``tile-signoff-6``
   * - Setup, ``bce_top``, slow corner
     - 0 ns
     - +0.208 ns
     - ``top-signoff-4``
   * - Hold and removal, ``bce_top``, fast corner
     - 0 ns
     - +0.048 ns and +0.081 ns
     - ``top-signoff-4``
   * - Setup across the hierarchy, flat, slow corner
     - 0 ns
     - -0.011 ns, open
     - ``make flat-sta`` on ``top-finish-4``
   * - Throughput
     - 319 cycles a segment, 94.0 Msps
     - 319 cycles, 94.3 Msps
     - ``top-signoff-4``
   * - Window register to merged hit
     - 10 cycles, equal for every tile
     - 9 cycles on every tile
     - ``make latency``
   * - Starting utilization, tile and top
     - 58% and 48%
     - 57.7% and 48.3%
     - ``tile-finish-8``, ``top-finish-4``
   * - Cells of ``bce_top``'s own
     - 34,000 planned
     - 36,859 by the flow's count, over the plan. Sign-off's size check
       passes with 23,933, buffers and ties aside, against its bar of
       51,000.
     - ``top-finish-4``, ``top-signoff-4``
   * - Static IR drop summed over the levels, VDD and VSS
     - 3% a rail
     - 0.951% and 0.622%
     - ``make ir-sum`` on ``tile-finish-8`` and ``top-finish-4``
   * - Idle standard-cell power
     - 15% of full load
     - 10.18%
     - ``make idle-power`` on ``top-finish-4``
   * - Power at full load, ``bce_top`` with its tiles
     - none
     - 67.90 mW
     - ``top-signoff-4``
   * - DRC, tile and top
     - no marker
     - none in either level (density not checked)
     - ``tile-signoff-6``, ``top-signoff-4``
   * - LVS, tile and top
     - clean
     - clean in both, the top with the tile and the SRAMs as black boxes
     - ``tile-signoff-6``, ``top-signoff-4``
   * - Coverage of lines and branches, ``bce_tile`` and ``bce_top``
     - 90%
     - 100% and 100%, 99.2% and 97.1%
     - ``tile-signoff-6``, ``top-signoff-4``
   * - Mutants caught, all and control, ``bce_tile`` and ``bce_top``
     - 85% and 70%
     - 30 of 30 and 20 of 20, 28 of 30 and 18 of 20
     - ``tile-signoff-6``, ``top-signoff-4``


Open items
==========

Version 1.0 is not signed off. Both levels give SIGNOFF PASS, but no
``make signoff`` from a clean checkout and no release run have been made,
and two of the project's own checks fail on ``top-finish-4`` with
``tile-finish-8``. The Obelisk-BCE integration notes, section Open items,
give each with its figure.

- Flat timing across the hierarchy misses setup by 0.011 ns at the slow
  corner on one path inside each of the four tile instances, which the
  tile's own sign-off times at +0.374 ns. The check's standalone timer
  gives the same miss on the tile alone, so the two timers differ on this
  path rather than the flat and block views. It stands in the pending list
  (``flat_sta``).
- The top's Liberty views give the clock-to-output of ``scan_out[0]`` and
  ``scan_out[19]`` at 0.6 pF up to 33.89 ps earlier than the top's own
  timing, against 25 ps allowed. The tile's views pass. It stands in the
  pending list (``check_liberty``).
