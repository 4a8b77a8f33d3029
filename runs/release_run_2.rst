Release run of version 1.0
==========================

``release-run-2`` took a clean clone of commit 274b862 with ``build/``
linked to an empty folder and ran, in this order:

::

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/bce_tile.toml --release --out build/release/bce_tile
   signoff run signoff/bce_top.toml --release --out build/release/bce_top

Each level's stages ran at the thread count that the Makefile fixes for it
(6 for the tile, 8 for the top); ``THREADS`` set only the checks. The two
``--release`` runs started when ``make signoff`` had finished both sign-off
runs and began its project checks, and ran beside them. ``.ci/run`` on a
clean clone of the same commit ran beside the tile's stages and printed
``ci: all checks passed``.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Against the run in the build folder
   * - bce_tile
     - 33 minutes, synthesis to views
     - ``final.def``, ``final.v``, the LEF and the three Liberty views byte
       for byte equal to ``tile-finish-9``'s
   * - bce_top
     - 55 minutes, synthesis to GDS, then 2 minutes for both hand-offs
     - ``final.def``, ``final.v``, the LEF and the three Liberty views byte
       for byte equal to ``top-finish-5``'s; the sorted hand-off views equal
       the committed ones

Sign-off
--------

From ``make signoff``, each run with the ``[[rebuilt]]`` and record checks:

::

   PASS  rebuilt      4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bce_tile: 30 passed; not applicable: frozen, macros, levels, faults

   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  levels       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bce_top: 32 passed; not applicable: frozen, faults

Then ``signoff run --release`` on each level:

::

   SIGNOFF PASS bce_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS bce_top: 32 passed; not applicable: frozen, faults

Both ``--release`` runs note that the kit's extra DRC rules were not run,
since the level holds over 10,000 cells. The two runs of ``make signoff``
ran them, and neither level has a marker.

.. list-table::
   :header-rows: 1

   * - Item
     - bce_tile
     - bce_top
   * - Setup, func, slow / typical / fast (ns)
     - +0.177 / +1.416 / +2.088
     - +0.374 / +1.833 / +2.486
   * - Hold, slow / typical / fast (ns)
     - +0.220 / +0.116 / +0.053
     - +0.114 / +0.101 / +0.048
   * - DRC markers; LVS
     - 0; 9 of 9 items
     - 0; 11 of 11 items
   * - IR drop, worst rail
     - 0.074%
     - 0.090%
   * - Power on the workload, typical (mW)
     - 10.35
     - 68.12
   * - Cells (``make cell-groups`` on the equal layouts of the build
       folder); utilization at floorplan and finish
     - 19,512; 57.7% and 64.4%
     - 36,732; 48.3% and 51.4%

Project checks
--------------

``make signoff`` ran every project check after the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization-stages``
     - passed; tile 57.7%, 60.9% and 64.4%, top 48.3%, 49.3% and 51.4% at
       floorplan, placement and finish
   * - ``check-floorplan-all``
     - passed
   * - ``latency``
     - passed, 9 cycles on every tile
   * - ``scan-shift``, ``scan-shift-top``
     - passed: the tile's 4 chains (379 and 380 flops), the top's 24 chains
       (584 to 586 flops, and 87 on ``reg_clk``)
   * - ``four-state``
     - passed
   * - ``flat-sta``
     - passed; func setup +0.137 ns at slow, hold +0.014 ns at fast, shift
       setup +25.131 ns at slow, no driver without parasitics
   * - ``check-liberty``
     - failed at each corner of both levels on the arcs at the largest
       load: 30.3 ps (tile, slow) and 208.0 ps (top, slow) against 25 ps.
       Setup and hold arcs within 0.00 ps, clock-to-output at the second
       load within 1.4 ps (tile) and 4.2 ps (top)
   * - ``idle-power``
     - passed, 10.18% (7.037 mW idle against 69.158 mW)
   * - ``ir-sum``
     - passed, 0.850% on VDD and 0.590% on VSS against 3% a rail
   * - ``topmetal2``
     - passed, no shape on TopMetal2 in either GDS

``make signoff`` therefore ended with ``signoff: FAIL`` and an error from
its ``signoff`` recipe, on the Liberty check alone. Its cause and figures are in
``runs/top_route_6.rst`` and ``signoff/pending``. ``make handoff`` then
wrote both levels' views again and exited 0.
