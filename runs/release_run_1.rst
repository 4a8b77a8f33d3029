Clean-checkout run
==================

``release-run-1`` ran ``make signoff`` on a clean clone of commit a287424, with
``build/`` linked to an empty folder. The tile came first on its own, by
``make tile-views THREADS=6``, so that both levels ran at the thread counts
of ``tile-finish-8`` and ``top-finish-4``. ``make signoff THREADS=8`` then
built the top and both hand-offs, ran ``signoff run`` on each level and began
the project checks. The project checks were also run one by one, by their
own ``make`` targets in the same clone, while the top's sign-off ran.

Both layouts came out equal to those of the runs that had been signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Against the signed-off run
   * - bce_tile
     - 25 minutes (``make tile-views``)
     - ``final.def`` and the four views byte for byte equal to
       ``tile-finish-8``'s
   * - bce_top
     - 58 minutes, synthesis to GDS (``make signoff``)
     - ``final.def`` byte for byte equal to ``top-finish-4``'s; LEF and the
       slow and fast views equal; the typical view equal except for the
       order of ``scan_en``'s arcs to ``reg_clk`` and ``core_clk``

Sign-off
--------

``make signoff`` ran ``signoff run`` on each level of the clean clone:

::

   SIGNOFF PASS bce_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF FAIL bce_top (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, faults

   FAIL  rebuilt      3 of 4 items passed
         fail handoff/bce_top/bce_top_typ.lib: 24 entries differ from build/handoff/bce_top/bce_top_typ.lib:
         bce_top/scan_en/timing/related_pin (reg_clk against core_clk), ...

Every other item of the top passed, the record check included (its figures
within 2% of ``runs/signoff.csv``). The rebuilt typical view holds the same
lines as the committed one in another order: ``write_timing_model`` listed
``scan_en``'s arcs to ``reg_clk`` before those to ``core_clk`` in one run and
after them in the other. Commit 746e6e5 copies every hand-off Liberty view
through ``scripts/liberty_order.py``, which sorts each pin's timing groups,
and commits the sorted views; sorted, the clean clone's views equal the
committed ones at both levels and every corner.

``release-run-1b`` then took a clean clone of 746e6e5 with a copy of this
run's build folder (its sign-off folders left out, the tile's sign-off run
copied back for the top's levels check). No stage was redone, since every
stage input was unchanged. ``make handoff`` rewrote the views and
``make signoff-top`` ran the top's sign-off:

::

   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bce_top: 32 passed; not applicable: frozen, faults

The tile's own sign-off was not run again at 746e6e5. Its inputs are those
of ``release-run-1``, where it passed, and the sorted views equal the views
committed at 746e6e5. The project checks were not run again either.

Project checks
--------------

Each project check ran by its own ``make`` target on the clean clone's
layouts, with the same results as on ``tile-finish-8`` and ``top-finish-4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Exit
     - Result
   * - ``utilization-stages``, ``check-floorplan-all``, ``latency``,
       ``scan-shift``, ``scan-shift-top``, ``four-state``, ``topmetal2``
     - 0
     - passed; 9 cycles from window register to merged hit on every tile
   * - ``ir-sum``
     - 0
     - 0.951% (VDD) and 0.622% (VSS) summed, against 3%
   * - ``idle-power``
     - 0
     - idle 10.18% of full load, against 15%
   * - ``flat-sta``
     - 2
     - func setup -0.011 ns at slow on 4 endpoints, one in each tile
   * - ``check-liberty``
     - 2
     - the top's ``scan_out`` arcs at 0.6 pF, 29.40 / 33.58 / 33.89 ps at
       slow / typical / fast against 25 ps

The project-check step of ``make signoff`` itself was stopped during its
flat timing, after the same checks had run by their own targets, so
``make signoff`` has no final verdict in this run. ``make handoff`` ran as
part of ``make signoff``.
