Spare cells
===========

The spare cell clusters of the specification (section Spare cells) were
inserted at placement and taken through the flow in a build folder of their
own, on four threads: the tile to its final layout and sign-off, the top
through its clock tree. Both levels started from the synthesis of version
1.0; the top's placement read the views of ``tile-spares-2``.

Trial ``tile-spares-1`` (commit 94593ee) placed 16 clusters on a grid of
169 x 170 um over the whole core. Its east column sat 60 to 100 um from the
pin edge, and the cluster in the north-east corner was moved west of the
pin corner's soft blockage, to (563.5, 593.5) um. Detailed routing came
down to 90 violations at its fifth iteration and stayed at 82 through the
sixth and seventh::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0195] Start 8th stubborn tiles iteration.

``tile-finish-9`` had been down to 16 at the same point and cleared them at
its ninth iteration, as the router numbers them. The run was stopped during
the eighth, which had taken 9 minutes for 70% of the layout. The
router does not say where its violations lie before it ends, so the cause
was not proved. The pin edge is the most crowded part of the tile, and the
clusters were kept 120 um clear of it (commit 6a06bcf), on a grid of 139 x
170 um.

``tile-spares-2`` (inputs of commit 5cc922a) routed with no violation at
its seventh iteration, and again after the antenna diodes. Every spare cell
kept its type, place, orientation, ``LOCKED`` status, dont_touch mark and
connections from placement to the final layout, which a comparison of the
stage databases showed. Sign-off passed every check but ``rebuilt``,
which found no hand-off views in the trial's build folder (``signoff run
signoff/bce_tile.toml``)::

    SIGNOFF FAIL bce_tile (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, macros, levels, faults

``make scan-shift`` passed with 1,518 flops in four chains. With the scan
shift check of commit 09b96ec it failed on the same netlist, each of the 32
spare flops on no chain, which the change in commit 1072ff0 corrects.

``top-place-spares-1`` (inputs of commit 5cc922a) inserted 68 clusters,
1,156 cells, and ``make check-floorplan`` found every cell out of the macro
halos and the tile channels, with the chains balanced as before. The clock
tree stage that followed left every spare cell as placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-finish-9
     - tile-spares-2
     - top-finish-5
     - top-place-spares-1
   * - Setup at placement (ns)
     - +0.347
     - +0.085
     - +0.122
     - +0.089
   * - Setup after the tree (ns)
     - +0.202
     - +0.176
     - -0.087
     - -0.176
   * - Setup, sign-off, slow (ns)
     - +0.177
     - +0.129
     - +0.374
     - -
   * - Hold, sign-off, fast (ns)
     - +0.053
     - +0.061
     - +0.048
     - -
   * - Spare cells
     - 0
     - 272
     - 0
     - 1,156
   * - Cells, final (placed at the top)
     - 19,512
     - 19,841
     - 30,792
     - 32,035
   * - Utilization, placed and final
     - 60.9%, 64.4%
     - 61.9%, 65.5%
     - 49.3%, 51.4%
     - 49.5%, -
   * - Router violations after routing
     - 0
     - 0
     - 0
     - -

``top-place-spares-2`` repeated the top's synthesis, floorplan and
placement with the metal revision's RTL merged in (commit 96a8a26). The
stage scripts were run by hand into a build folder of their own, since the
merge changed the tie cell sharing script, on which make would have rebuilt
the tile first. Synthesis gave 36,716 cells. The four tie pairs were placed
as one row of abutting cells, bit 0 first, each ``LOCKED`` and dont_touch,
the used cell of each bit driving its load and the other left without one::

    spares: 8 revision tie cells placed in pairs, fixed
    rev: u_regs.u_revision.g_bit\[0\].u_high sg13g2_tiehi 2945.28 1141.56 R0 LOCKED dont_touch=1 output=2 pins
    rev: u_regs.u_revision.g_bit\[0\].u_low sg13g2_tielo 2947.2 1141.56 R0 LOCKED dont_touch=1 output=1 pins

Placement reads +0.243 ns in functional mode and +0.078 ns with scan enable
free, and ``make check-floorplan`` on it passes as before. Before the RTL was
merged, a trial floorplan of the top with eight synthesized tie cells named
as the pairs placed them the same way, and with seven the placement script
stopped (``spares: 7 revision tie cells found, 8 expected``).

The top was not routed with its spare cells, and the tile's hand-off views
were not rebuilt.
