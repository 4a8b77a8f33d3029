First routed top
================

Runs ``top-place-7``, ``top-cts-2`` and ``top-finish-1``: the top with the
floorplan of commit be62204 (rows cut in the tile channels), synthesized
again at that commit, placed, given its tree and routed at commit 814d7e4
(``make top-finish TILE_VIEW_STAGE=cts THREADS=7``). The tile's route was
running at the time, so the top took the tile's views from the tile's
clock-tree stage, as in ``top-cts-1``.

The first finishing stage stopped in the GDS merge: the kit's SRAM layout
holds empty bit-kit cells, which the stream script counts as errors::

   [ERROR] LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_TAP' has no matching GDS/OAS cell. Cell will be empty.

The finishing stage now reads the kit's pattern for them from the platform's
settings (commit 28a832b). It was then run by hand
(``openroad flow/scripts/finish.tcl``, seven threads) after the tile's
``tile-finish-5`` had written its GDS, so that the top's GDS holds that tile,
and once more at commit 0b46c3c, whose renaming of the scan nets is
described below. The tile's timing views were written again from
``tile-finish-5`` before that last run, so the top's extraction and sign-off
read the finished tile's views, while its placement and tree were built on
the clock-tree views. A rebuild from this commit places the top on the
finished views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns), slow, functional
     - Cells
     - Notes
   * - Placement
     - -1.017 / -5.21
     - 30,161
     - Legalization moved cells by up to 376 um out of the 95%-full east
       strip
   * - Clock tree
     - -2.605 / -305.0
     - 34,472
     - 1,957 hold buffers; legalization moved cells by up to 395 um
   * - Global routes
     - -2.421 / -306.9
     - 36,111
     - No overflow; sizing repaired 1,108 cells; hold repair left -0.627 ns
       on a reset removal check (``RSZ-0064``) after 101 buffers
   * - Detailed route
     - 
     - 
     - 0 violations at iteration 8; antenna repair inserted 588, 70, 12 and
       8 diodes on the global routes and 65 and 5 after detailed routing,
       and ended with no antenna violation in ``check_antennas``; 30 minutes
       on seven threads for the route stage
   * - Finish (extracted, capacitance at 1.12)
     - -3.054 / -338.2
     - 36,111
     - 239,424 fill cells

The worst setup path at every stage from the tree on is the statistics
update: a capture register at one statistics SRAM, the saturating increment
and the record multiplexer, to the write-data register of the other SRAM,
2 mm away across the core. Along it a ``sg13g2_a22oi_1`` drives a long
wire (2.32 ns at the finishing stage). The tree adds 0.21 ns of skew against
it: the capture registers' gated subtree delivers the clock at 3.71 ns, the
write-data bank's at 3.50 ns.

A trial repair on the extracted layout (``repair_timing`` with buffering
after ``repair_design``, no routing) reached only -2.56 ns and made hold
worse, so it was not taken further.

The top's cells (36,111) pass the ceiling of 34,000 that the locked limits
set; the tree stage inserted 1,957 hold buffers, the global routes 101,
and antenna repair 748 diodes.
