Tile routed to GDS
==================

Run ``tile-finish-1``: ``make tile-finish`` at commit ``a2a8b82`` with
THREADS = 6. The tile was placed, given its clock tree (root gate at the clock
pin, the template-bank gates beside it), routed on Metal1 to Metal4 and
streamed to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - floorplan
     - -
     - -
     - -
     - 270,772
     - 57.9%
   * - place
     - +0.193
     - 0
     - 20,015
     - 284,534
     - 60.8%
   * - clock tree
     - +0.232
     - 0
     - 20,562
     - 297,431
     - 63.6%
   * - route (global-route parasitics)
     - -0.297
     - -1.676
     - 20,731
     - 299,485
     - 64.0%
   * - finish (extracted)
     - -0.082
     - -0.116
     - 20,731
     - 299,485
     - 64.0%

The detailed router ended with ``Number of violations = 0``. Hold after
extraction was +0.20 ns at the slow corner and +0.04 ns at the fast one. The
core is 683.5 x 684.2 um and the die 693.1 x 691.7 um. Four scan chains of 370
and 371 flops hold all 1,482 flops. One net breaks the fanout limit of 8
(``g_template[1].u_correlator.metric[19]`` with 9 loads).

An ECO round (``make tile-eco``) brought setup to +0.004 ns with two hold
buffers, but its detailed route was still at 718 markers after about 20
minutes and was stopped: the incremental route rerouted the whole block.

Not run: ``signoff run`` on this layout, KLayout DRC of the GDS and LVS.
