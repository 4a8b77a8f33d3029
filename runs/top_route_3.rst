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

Second run: on the finished tile's views
----------------------------------------

``top-signoff-2`` (the full run of ``top-finish-1``) failed ``macros`` and
``lvs`` at the tile: the finished tile's abstract blocks Metal1 to Metal4
from y = 0.275 um to 687.685 um of the tile, where the clock-tree abstract
that the top was routed on stopped at 3.56 um and 684.4 um, and the top's
wires touch the tile's inner Metal3 at 30 places along those edges. The top
was therefore run again from its floorplan at commit d32513a on the views of
``tile-finish-5`` (``top-place-8``, ``top-cts-3``, ``top-finish-2``; the
stages run by hand in order, seven threads each, the route stage 39
minutes). That commit also splits every tree buffer of more than eight
sinks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns), slow, functional
     - Cells
     - Notes
   * - Placement
     - -1.012 / -5.19
     - 30,206
     -
   * - Clock tree
     - -1.921 / -187.0
     - 33,780
     - 13 clock nets split with 32 buffers; 1,179 hold buffers
   * - Global routes
     - -3.560 before repair, -3.243 after
     -
     - Hold on the global routes -2.600 ns on 3,172 endpoints before
       repair, -2.038 ns after 302 buffers (``RSZ-0064``); both misses lie
       in ``u_hold``
   * - Detailed route
     - -5.740 / -534.8 (global-route parasitics)
     - 37,608
     - 0 router violations; antenna repair inserted 739 diodes in all,
       none left
   * - Finish (extracted)
     - -7.497 / -611.9
     - 37,608
     -

Setup came out 4.4 ns worse than ``top-finish-1``. The worst path is again
the statistics update, now through two ``sg13g2_buf_1`` rebuffer cells
that drive long wires (2.78 ns for one of them), a ``sg13g2_nand2_1``
(2.47 ns) and a ``sg13g2_a22oi_1`` (1.87 ns). The hold and setup misses of
the same size in ``u_hold`` on the global routes show that the gated
subtrees' clock arrival estimated at the tree stage is far from the routed
one: the clock gates are held where placement put them, beside their enable
logic, and each drives its subtree's root over a long wire, which the
placement estimate undercounts. Sign-off reads clock slews of up to 1.12 ns
at ``u_hold`` registers (``top-signoff-2``). Moving the gates to their
registers, or a buffer at each gate's output placed at its registers, is
the next thing to try; neither has been tried.

Sign-off of top-finish-2
------------------------

``top-signoff-3`` (``signoff run signoff/bce_top.toml --record``, seven
cores, 59 minutes, most of it DRC): 24 checks passed, among them crossings,
structure, equivalence, RTL, routing, macros, antenna, grid, IR (VDD 0.150%,
VSS 0.166%) and power (72.27 mW). Failed: slack (setup -7.497 ns at slow,
hold -1.186 ns at slow and -0.987 ns at fast, removal down to -2.200 ns),
clocks (port skew up to 3.60 ns in shift mode, clock slew 1.33 ns),
electrical (slew on 63 pins and capacitance on 96 at slow), DRC (3,374 M4.b
markers, the Metal4 notch of the core grid's via stacks) and LVS (no open or
short; an error because the tile is not signed off). The levels check is
open on the tile. Every miss is in the pending list.
