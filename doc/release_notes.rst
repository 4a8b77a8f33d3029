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

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step of ``release-run-2``
     - Verdict or result
     - Time
   * - Tile, synthesis to views
     - routed to GDS, no router violation
     - 33 minutes
   * - Top, synthesis to GDS, and both hand-offs
     - routed to GDS, no router violation; views equal to the committed ones
     - 58 minutes
   * - ``signoff run``, ``bce_tile``
     - SIGNOFF PASS, 30 checks passed
     - 4 minutes
   * - ``signoff run``, ``bce_top``
     - SIGNOFF PASS, 32 checks passed
     - 34 minutes
   * - Project checks
     - every check passes except ``check-liberty``
     - 39 minutes
   * - ``make handoff``
     - exit 0
     - under a minute
   * - ``signoff run --release``, ``bce_tile``
     - SIGNOFF PASS, 30 checks passed
     - 5 minutes
   * - ``signoff run --release``, ``bce_top``
     - SIGNOFF PASS, 32 checks passed (the kit's extra DRC rules not run,
       as for every release of over 10,000 cells)
     - 12 minutes

Since version 1.0 is built from commit 274b862 alone, you can repeat the
release run on any machine with the tools that the README names. Each
level's stages run at a fixed thread count (6 for the tile, 8 for the top),
and at those counts the layouts come out byte for byte the same.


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

All figures are from ``release-run-2`` at commit 274b862: the sign-off runs
of ``make signoff`` and its project checks. Limits are the specification's,
and those of coverage and mutants are sign-off's bars.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Target
     - Limit
     - Result
     - Step
   * - Setup, ``bce_tile``, slow, typical and fast corners
     - 0 ns
     - +0.177, +1.416 and +2.088 ns
     - ``signoff run``, tile
   * - Hold, ``bce_tile``, slow, typical and fast corners
     - 0 ns
     - +0.220, +0.116 and +0.053 ns
     - ``signoff run``, tile
   * - Setup, ``bce_top``, slow, typical and fast corners
     - 0 ns
     - +0.374, +1.833 and +2.486 ns
     - ``signoff run``, top
   * - Hold and removal, ``bce_top``, fast corner
     - 0 ns
     - +0.048 ns and +0.059 ns
     - ``signoff run``, top
   * - Port skew and clock slew, ``bce_top``
     - 0.5 ns and 150 ps
     - 0.158 ns at slow and 54.8 ps at typical
     - ``signoff run``, top
   * - Timing across the hierarchy, flat, every corner and mode
     - 0 ns
     - setup +0.137 ns at slow, hold +0.014 ns at fast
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
     - 19,512 and 36,732 by the flow's count, the top's over its plan.
       Sign-off's size check passes with 16,950 and 23,933, buffers and
       ties aside, against its bars of 45,000 and 51,000.
     - ``make cell-groups``, ``signoff run``
   * - Static IR drop, tile and top, each
     - 1.5%
     - 0.074% and 0.090%
     - ``signoff run``
   * - Static IR drop summed over the levels, VDD and VSS
     - 3% a rail
     - 0.850% and 0.590%
     - ``make ir-sum``
   * - Idle standard-cell power
     - 15% of full load
     - 10.18%
     - ``make idle-power``
   * - Power at full load, ``bce_top`` with its tiles, and ``bce_tile``
     - none
     - 68.12 mW and 10.35 mW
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
     - within 4.2 ps at each table's second load; at the largest load up
       to 208.0 ps (top, 2.4 pF) and 30.3 ps (tile, 0.6 pF), open
     - ``make check-liberty``


Open items
==========

One of the project's own checks fails, and it stands in the pending list
(``check_liberty``). Sign-off does not judge it, so both levels are signed
off with it open. The Obelisk-BCE integration notes, section Open items,
give it with its figures.

- The Liberty views' clock-to-output arcs are within 4.2 ps of each level's
  own timing at loads up to 0.187 pF (top) and 0.047 pF (tile). At the
  largest load of each table, 2.4 pF for the top's ``sg13g2_buf_8``
  outputs and 0.6 pF for the tile's ``sg13g2_buf_2`` outputs, the level's
  own timing is up to 208.0 ps and 30.3 ps slower. On three of the top's
  outputs the difference is 0.70 to 0.73 times the load times the
  resistance from the output buffer to the pin, the delay of that wire into
  the load, which the views do not carry. ``reg_rdata[14]`` does not fit
  that and is not explained. At a large load, add that term from the
  delivered SPEF or allow for it in the budget.
- The top's own cells number 36,732 by the flow's count, over the
  specification's plan of 34,000 (section Cell counts gives the reason).
