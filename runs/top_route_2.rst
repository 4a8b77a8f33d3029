Top global routing: the tile channels
=====================================

Trials on the top's synthesized netlist of commit 5ebadea, with the tile's
clock-tree views, each run from the floorplan (or from the placement of the
trial before it) through the clock tree to global routing. No detailed route
was started and no database was kept. They follow ``runs/top_route_1.rst``,
whose global route overflowed in 5,018 gcells around the east tiles.

What the first route showed
---------------------------

In ``top-cts-1`` the statistics update logic (the capture registers' increment
and the multiplexer to both banks' write data) lay in the channel between the
two east tiles, halfway between the north and south statistics SRAMs, which
both read and write the same record. The soft blockage over the channel did
not keep it out. Comparing the placed and clock-tree databases, legalization
after the tree moved 118 cells by more than 100 um (up to 372 um), all of
them statistics logic that it pushed along the channel, which is 40 um high.
The worst path after the tree runs through those cells: the capture
register ``u_stats.g_capture[0].capture_fields[1]`` to
``u_stats.g_macro[0].ram_write_data[1]``, -2.541 ns, where the same path had
been -0.013 ns after placement. Along it a ``sg13g2_nand3_1`` drives 0.091 pF
(1.03 ns) and a ``sg13g2_a22oi_1`` drives 0.164 pF (1.58 ns).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Trial
     - Change
     - Result
   * - trial-top-6
     - Hard placement blockage over each channel; the tile abstract without
       its Metal5 obstruction
     - Global placement still put cells in the channel; detailed placement
       then failed on 40 cells (``DPL-0036``)
   * - trial-top-7
     - The rows in both channels cut out instead of a blockage; the same
       abstract. With the default search, detailed placement failed on 3
       cells; run again with ``-max_displacement {1000 300}``
     - Placement -1.017 ns (TNS -5.2 ns), 30,161 cells. After the tree
       -2.605 ns (TNS -305.0 ns), 34,472 cells, the same statistics path.
       Global routing: no overflow, 59 s, 6,433,185 um of wire
   * - trial-top-8
     - The committed floorplan of 5ebadea (soft blockage), with the abstract
       without its Metal5 obstruction
     - Placement and tree as ``top-cts-1`` (-2.541 ns, 33,661 cells).
       Global routing: 5,607 of overflow in 4,495 gcells, 13 minutes, all of
       them between y = 750 and 1,650 um over the east tiles and the channel

Diagnosis
---------

The overflow came from the logic in the east channel: with the rows there
cut, global routing has no overflow. Taking the Metal5 obstruction out of the
tile abstract alone (trial-top-8) changed neither the overflow nor the
routing resources that global routing reported, so these trials do not show
whether global routing uses Metal5 over the tiles. In trial-top-7 the east
strip beside the channel is about 95% full (cell area over row area in 60 um
squares), and the worst path is as long as before: the statistics update is
shared by two SRAMs 2 mm apart, and its cells now sit in the east strip
instead of the channel.

Fix
---

Commit be62204: the top's floorplan cuts the rows in both tile channels, the
top legalizes with the wider search of trial-top-7, and the tile abstract has
no Metal5 obstruction. The top's setup after the tree is still about
-2.6 ns on the statistics path; it is listed in the open items.
