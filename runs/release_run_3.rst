Layouts of version 1.1
======================

``release-run-3`` built the layouts of version 1.1 with ``make release`` in a
clone of the repository with an empty build folder, on the port buffers at
their pins, the re-timed clock-to-output tables, the spare cells and the
metal revision field. Its figures are those of the layouts ``tile-finish-11``
and ``top-finish-6`` and of their sign-off runs ``tile-signoff-8`` and
``top-signoff-6``. The clone's ``mk/signoff.mk`` carried ``--record`` on the
two levels' sign-off runs, uncommitted, so that they wrote the figures that
``runs/signoff.csv`` holds from commit 37fb35c on. Its sign-off could not
pass ``rebuilt`` or the top's ``levels``, because the committed views were
still those of version 1.0. The release run of 1.1 is ``release-run-4``.

First attempt
-------------

The run started at commit e367f17. The tile routed with no violation and
finished at +0.372 ns (flow figure, slow, functional). A sign-off run of
that tile beside the top's flow, with its own ``--out``, failed on one net
besides ``rebuilt``::

    FAIL  antenna      0 of 1 items passed, 16 s
            fail nets: 1 nets break an antenna rule: g_template[1].u_correlator.metric[20]
            on Metal3 at _36268_/B1 (ratio 202.39, at most 200.00)

The route stage had left no antenna violation. The ECO stage then routed
two nets again, and the tile's ECO stage, unlike the top's, did not repair
antennas after that. Commit f47d4a3 gives the tile the top's loop: while
``check_antennas`` finds a violation, at most twice, ``repair_antennas``
with a 20% margin and a detailed route. On a copy of the routed tile the
loop found the one net and left none. It also changed the tile's Liberty
views by a few picoseconds (1.42444 against 1.41914 ns on one clock tree
arc), so the top, which had reached its route stage on the tile's first
views, had to be placed again. The run was stopped there and started again
in the same clone at f47d4a3, which reran the tile from its placement stage
(its placement scripts had new comments) and the top from its floorplan.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Tile, placement to views
     - routed with no violation; antenna loop found 1 net and left 0
     - 18 minutes
   * - Top, floorplan to views
     - routed with no violation (13 passes in all, 14,806 violations at
       the first); ECO stage from -0.129 to +0.370 ns on the extracted
       wires, 63 buffers and 7 cells sized up, 135 nets routed again
     - 45 minutes
   * - ``signoff run --record``, ``bce_tile``
     - 28 passed; ``rebuilt`` failed (views of 1.0 committed)
     - 10 minutes
   * - ``signoff run --record``, ``bce_top``
     - 29 passed; ``rebuilt`` failed, and ``levels``, which reads the
       tile's verdict
     - 37 minutes
   * - Project checks
     - all passed (below)
     - beside the sign-off runs

Before and after
----------------

Version 1.0 is ``tile-finish-9`` and ``top-finish-5`` with their sign-off
runs ``tile-signoff-7`` and ``top-signoff-5`` (``release-run-2``). Slack is
sign-off's, functional mode. Port-buffer figures are from
``make port-wires`` on the 1.1 layouts. For 1.0 the same script was run with
its ``dont_touch`` filter taken out, over the ports whose net still held one
buffer that ``buffer_ports`` had placed (142 in the tile, 224 in the top).
The Liberty check reads the second and the largest load of each table; the
largest shift that re-timing made at any load is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - bce_tile 1.0
     - bce_tile 1.1
     - bce_top 1.0
     - bce_top 1.1
   * - Setup, slow / typical / fast (ns)
     - +0.177 / +1.416 / +2.088
     - +0.327 / +1.500 / +2.150
     - +0.374 / +1.833 / +2.486
     - +0.370 / +1.797 / +2.441
   * - Hold, slow / typical / fast (ns)
     - +0.220 / +0.116 / +0.053
     - +0.201 / +0.105 / +0.048
     - +0.114 / +0.101 / +0.048
     - +0.151 / +0.100 / +0.047
   * - Port buffer to pin, worst / median distance (um)
     - 178.0 / 99.9
     - 16.7 / 10.6
     - 157.5 / 58.2
     - 42.9 / 15.4
   * - Port buffer to pin, worst / median resistance, slow SPEF (ohm)
     - 404.1 / 130.5
     - 85.5 / 44.3
     - 262.4 / 99.8
     - 129.9 / 47.0
   * - Liberty check, second load (worst of three corners)
     - 1.39 ps
     - 0.00 ps
     - 4.19 ps
     - 0.00 ps
   * - Liberty check, largest load (0.6 pF both levels in 1.1; 2.4 pF at
       the top in 1.0)
     - 30.33 ps, failed
     - 0.00 ps
     - 207.99 ps, failed
     - 0.00 ps
   * - Re-timing, largest shift at any load, slow / typical / fast
     - -
     - 19.0 / 19.5 / 20.3 ps, at 0.6 pF
     - -
     - 30.7 / 31.2 / 31.4 ps, at 0.6 pF
   * - Cells (sign-off's placed cells)
     - 19,512
     - 19,767
     - 36,732
     - 37,560
   * - Utilization, placed / final
     - 60.9% / 64.4%
     - 61.9% / 65.5%
     - 49.3% / 51.4%
     - 49.5% / 51.6%
   * - Spare cells (with their tie cells)
     - none
     - 272 in 16 clusters
     - none
     - 1,156 in 68 clusters
   * - IR drop, worst rail
     - 0.074%
     - 0.060%
     - 0.090%
     - 0.081%
   * - Power on the workload, typical
     - 10.35 mW
     - 10.25 mW
     - 68.12 mW
     - 67.27 mW

Liberty views at every load
---------------------------

``make check-liberty`` reads two loads of each table. To see every load,
the views were written once more from the same layouts by
``flow/scripts/views.tcl`` alone, into a scratch folder, and each
clock-to-output entry of those tables was compared with the re-timed entry
of the delivered view, which is the level's own timing at that load. The
table gives the largest difference over all outputs and both edges, that
is, what ``write_timing_model``'s view alone would have missed by.

.. list-table::
   :header-rows: 1

   * - Load (pF)
     - 0.001
     - 0.047
     - 0.078
     - 0.130
     - 0.216
     - 0.360
     - 0.600
   * - bce_tile, slow (ps)
     - 0.70
     - 0.70
     - 1.24
     - 1.86
     - 3.05
     - 4.92
     - 19.01
   * - bce_tile, typical (ps)
     - 0.63
     - 0.64
     - 1.14
     - 1.70
     - 2.77
     - 11.28
     - 19.47
   * - bce_tile, fast (ps)
     - 0.62
     - 0.62
     - 1.13
     - 1.72
     - 2.75
     - 11.43
     - 20.32
   * - bce_top, slow (ps)
     - 1.55
     - 1.55
     - 2.77
     - 4.25
     - 10.29
     - 17.20
     - 30.69
   * - bce_top, typical (ps)
     - 1.45
     - 1.45
     - 2.88
     - 6.20
     - 10.38
     - 17.33
     - 31.20
   * - bce_top, fast (ps)
     - 1.42
     - 1.42
     - 2.74
     - 6.27
     - 10.41
     - 17.38
     - 31.43

At the top the worst entry at 0.6 pF is on ``scan_out[1]``, and
``reg_rdata[21]``, whose buffer is 129.9 ohm from its pin in the slow SPEF
(the worst of the top's ports), is the worst at the second load. So even
with every buffer at its pin, the views of ``write_timing_model`` alone
would have missed the 25 ps at the top's largest load. The first entry,
0.001 pF, lies below each pin's own capacitance and moves with the second.

Project checks
--------------

Every project check of ``make signoff`` passed on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization-stages``
     - tile 57.7% / 61.9% / 65.4%, top 48.3% / 49.5% / 51.5% at floorplan,
       placement and finish
   * - ``check-floorplan-all``
     - passed; port buffers within their bounds (tile worst 17.33 um
       against 20.58 um, top worst 41.97 um against its pin's 43.74 um)
   * - ``latency``
     - 9 cycles on every tile
   * - ``scan-shift``, ``scan-shift-top``
     - tile chains of 379 and 380; top chains of 584 to 586 (23 on
       ``core_clk``, 16 of them through a tile's chain) and 87 on
       ``reg_clk``; spare flops on no chain
   * - ``four-state``
     - no control output unknown after reset
   * - ``flat-sta``
     - setup +0.097 ns at slow, hold +0.026 ns at fast; shift setup
       +25.110 ns
   * - ``check-liberty``
     - 0.00 ps on every arc compared, both levels, every corner
   * - ``idle-power``
     - idle 11.00% of full load, limit 15%
   * - ``ir-sum``
     - VDD 0.733%, VSS 0.689%, limit 3% a rail
   * - ``topmetal2``
     - no shape on TopMetal2 in either GDS

``make port-wires``, run on the same layouts after the run, gave the
port-buffer figures of the table above. It first stopped on 16 of the top's
``scan_out`` ports, whose nets carry another name than the port in the
SPEF (``scan_out[0]19976``); the script now finds each net by its port
entry.
