Runs
====

Every run that decided something, in order. Slack is the worst setup slack at
the slow corner (1.08 V, 125 C) with 5% derates on cells and nets and 0.26 ns
of uncertainty, functional mode; placement and clock-tree figures use
placement parasitics, finish figures extracted ones. Hold is the worst hold
slack at the fast corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - tile-place-t4
     - 30d3d88
     - bce_tile
     - place
     - +0.384
     - 0
     - -
     - -
     - -
     - 30,599
     - 382,750
     - trial_synthesis.rst
   * - tile-place-1
     - a2a8b82
     - bce_tile
     - place
     - +0.193
     - 0
     - -
     - -
     - -
     - 20,015
     - 284,534
     - trial_synthesis.rst
   * - tile-finish-1
     - a2a8b82
     - bce_tile
     - finish (routed, GDS)
     - -0.082
     - -0.116
     - +0.04
     - not recorded
     - 0
     - 20,731
     - 299,485
     - tile_route_1.rst
   * - top-place-0
     - a2a8b82
     - bce_top
     - place
     - -1.464
     - -1,495
     - -
     - -
     - -
     - 35,586
     - 712,388
     - hold_loop.rst
   * - top-place-1
     - ae59908
     - bce_top
     - place
     - -1.282
     - -136.2
     - -
     - -
     - -
     - 34,857
     - 708,699
     - top_place_1.rst
   * - top-place-d55
     - b23739e
     - bce_top
     - place
     - -0.751
     - -64.3
     - -
     - -
     - -
     - 36,438
     - 733,043
     - top_place_2.rst
   * - top-place-s55
     - b23739e
     - bce_top
     - place
     - -0.728
     - -82.9
     - -
     - -
     - -
     - 31,013
     - 733,918
     - top_place_2.rst
   * - top-place-3
     - b23739e
     - bce_top
     - place
     - +0.003
     - 0
     - -
     - -
     - -
     - 30,156
     - 715,351
     - top_place_2.rst
   * - top-place-4
     - b23739e
     - bce_top
     - place
     - +0.005
     - 0
     - -
     - -
     - -
     - 30,133
     - 714,785
     - top_place_2.rst
   * - top-place-5
     - d244f8f
     - bce_top
     - place
     - -0.003
     - -0.004
     - -
     - -
     - -
     - 30,024
     - 713,598
     - top_place_2.rst
   * - tile-signoff-1
     - c24fc59
     - bce_tile
     - signoff (routed layout of tile-finish-1)
     - -0.488
     - -3.05
     - +0.044
     - -
     - 0
     - 20,731
     - 299,485
     - tile_signoff_1.rst
