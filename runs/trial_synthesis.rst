Trial synthesis and the choice of templates per tile
====================================================

The tile was synthesized at every accepted value of ``TEMPLATES_PER_TILE``
before the value was fixed. Each count below comes from one synthesis run of
``bce_tile`` at commit ``30d3d88`` (RTL) with the flow at that time. "Plain"
is Yosys ``synth -flatten`` with ``abc`` on the typical library, the first
count of the RTL. "Speed" and "delay" are the flow's two ABC scripts on the
slow library (``flow/scripts/synth.tcl``); ABC's buffers are left out of the
second count, since the floorplan stage removes them.

.. list-table::
   :header-rows: 1

   * - T
     - Plain cells
     - Speed cells (no buffers)
     - Delay cells (no buffers)
     - Flops
     - Speed area (um2)
   * - 3
     - 13,722
     - 22,039 (19,097)
     - 24,470 (22,212)
     - 1,482
     - 279,653
   * - 4
     - 17,963
     - 34,997 (25,707)
     - 38,479 (29,002)
     - 1,811
     - 434,244
   * - 5
     - 22,194
     - 41,634 (30,804)
     - 48,587 (36,376)
     - 2,140
     - 519,353

The top's own synthesis with the delay script gave 33,760 cells (31,104
without buffers, 6,927 flops, 89 clock gates). Four tiles and the top come to
at least 88,600 cells at T = 3 and at least 103,700 at T = 4, against the
77,000 placed cells of the requirements, so every accepted value is above the
target and T = 3, the lowest, comes nearest. A placement run then confirmed
it: the tile placed at 20,015 cells (run ``tile-place-1`` in the run table).

Decision: ``TEMPLATES_PER_TILE`` = 3 (commit ``a2a8b82``). The tile keeps the
speed script, because at T = 4 the delay script placed 30,599 cells, over the
tile's ceiling of 30,000, for +0.384 ns of slack, while the speed script placed
26,576 cells at -0.026 ns.

Not checked: the T = 5 rows were not placed.
