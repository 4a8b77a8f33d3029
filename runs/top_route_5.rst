Top capacitance repair
======================

Trial ``top-d`` (``runs/top_route_4.rst``) met every slack, clock, antenna,
slew and routing item of sign-off and left 8 pins over their capacitance
limit at slow and 3 at typical. All 8 drive long nets: their half-perimeters
are 774 to 1,394 um, and sign-off's extraction gave them about 0.38 fF/um,
while the route and ECO stages' repairs size buffering by the kit's wire
figures, 0.18 fF/um on Metal3. The ECO stage found the 8 on its extracted
wires (``eco_before_electrical.txt``: ``_40688_/X`` 0.36 pF against 0.30) and
left them, since its buffering estimate of those nets stayed under the limit.

Per net in top-d (``final.odb``, half-perimeter of the pins):

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Fan-out
     - Half-perimeter (um)
     - Sign-off, slow (fF)
   * - ``_40688_``
     - sg13g2_mux4_1
     - 1
     - 810
     - 355.0
   * - ``_40781_``
     - sg13g2_mux4_1
     - 2
     - 943
     - 347.5
   * - ``place15896``
     - sg13g2_buf_1
     - 2
     - 862
     - 344.2
   * - ``fanout21693``
     - sg13g2_buf_1
     - 7
     - 1,320
     - 325.4
   * - ``place15890``
     - sg13g2_buf_1
     - 2
     - 820
     - 321.5
   * - ``fanout21670``
     - sg13g2_buf_1
     - 11 (6 of them antenna diodes)
     - 1,394
     - 307.9
   * - ``place15830``
     - sg13g2_buf_1
     - 2
     - 967
     - 307.2
   * - ``place15900``
     - sg13g2_buf_1
     - 2
     - 774
     - 301.7

In top-d 2,409 signal nets span more than 500 um and 1,925 more than 700 um
(1,456 of those from cells weaker than sg13g2_buf_4), so length alone does not
mark the 8.

Trials
------

``top-e`` bounded every net to 500 um in the route and ECO stages' repairs
(``repair_design -max_wire_length 500``), from top-d's clock-tree database.
On the global routes the repair found 2,315 long wires and inserted 4,795
buffers in 2,351 nets, and the timing repair after it ended at -0.958 ns
against -0.523 ns in top-d at the same point. It was stopped there.

``top-f`` took top-d's routed database through the ECO stage with its repair
reading wire capacitance at twice the kit's figures (commit 3a0b1eb,
``eco_wire_capacitance_factor``), and finished it. The ECO stage added 58
buffers in 45 nets (38 in top-d) and 3 hold buffers, routed 119 nets again
with no violation left, and ended at +0.015 ns. Sign-off with ``--only
parasitics,electrical,antenna,slack,clocks,routing`` (``top-signoff-trial-f``):

::

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 21 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.021694 hold_slack_ns=0.04874

   max capacitance, func, slow
   fanout21705/X     300.000000  320.061981  -20.061968 (VIOLATED)
   fanout21706/X     300.000000  315.982483  -15.982468 (VIOLATED)
   fanout21670/X     300.000000  308.516327   -8.516299 (VIOLATED)

The mux and register drivers are gone; nothing is over at typical. The three
left are sg13g2_buf_1 fan-out buffers on window-bus nets (``u_window.held``)
of about 1 mm, which the ECO's repair had split (the nets are new in the
ECO's output). sg13g2_buf_1 takes at most 300 fF and sg13g2_buf_2 600 fF, so
commit 674e8bd bars sg13g2_buf_1 from every repair of the top
(``repair_dont_use`` in its setup). That change needs the top's placement
again, and is judged by the make run below.

Make run
--------

``top-finish-3`` ran ``make top-finish`` at commit 674e8bd, in a second
checkout with the tile views of ``tile-finish-7`` (equal to
``tile-finish-8``'s byte for byte), and stopped in the route stage: the top's
timing-repair wrapper removed four chained rebuffer cells while global
routing was open for incremental updates, and ``remove_buffers`` ended with
signal 11 in ``GlobalRouter::removeNet``. Commit 085d61f leaves the chains in
place during the route and ECO stages' repairs.

``top-finish-4`` ran ``make top-finish`` at commit 085d61f in the project's
build folder on eight threads, on ``tile-finish-8``'s views, from synthesis
to GDS in 57 minutes. ``top-signoff-4`` is ``signoff run
signoff/bce_top.toml --record`` on it, after ``make handoff-top`` and a copy
of its LEF and Liberty views into ``handoff/bce_top/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Note
   * - place
     - +0.194
     - placement parasitics
   * - cts
     - -0.031
     - 
   * - route
     - -0.472 (global routes' estimate)
     - 106 buffers in 105 nets for slew and capacitance, 143 for timing, 51
       hold buffers, 793 antenna diodes in three rounds; router violations
       14,447 to 0 in the first route, 0 after each antenna round
   * - eco
     - +0.208 (extracted)
     - 48 buffers in 34 nets, 95 cells sized, 28 hold buffers, 261 nets
       routed again, 0 router violations
   * - finish
     - +0.208 (extracted)
     - 36,859 cells, 893,904 um2

The flow's own view of setup (``flow_setup_wns``, -1.105 ns at finish) keeps
``scan_en`` free at the functional period, and its worst path is the scan
enable into the tiles (``u_tile2/scan_en``), which sign-off holds by case
analysis in the functional mode and times at 40 ns in the shift mode.

::

   SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-4
     - top-signoff-trial-d
   * - Setup, func, slow / typical / fast
     - +0.208 / +1.773 / +2.430 ns
     - +0.022 ns at slow
   * - Hold, func, slow / typical / fast
     - +0.132 / +0.087 / +0.048 ns
     - +0.049 ns at fast
   * - Recovery and removal
     - met in both modes; removal +0.081 ns in shift at fast
     - met
   * - Port skew (core_clk), slow / typical / fast
     - 0.198 / 0.116 / 0.068 ns (at most 0.5)
     - not run
   * - Clock slew, typical
     - 47.7 ps (at most 150)
     - not run
   * - Capacitance, slow
     - 0 pins over; worst ``_40584_/X`` 272.9 fF against 300
     - 8 pins over; worst 355 fF
   * - Antenna, routing
     - 0 nets over; 0 violations, 0 shorts, 0 opens of 36,718 nets
     - met
   * - DRC and LVS
     - 0 markers over 862 rules (density not checked); LVS 11 of 11 items
     - not run
   * - Levels
     - ``build/signoff/bce_tile/report.json`` says PASS (tile-signoff-6)
     - not run
   * - IR drop
     - 0.099% (VSS), 0.092% (VDD)
     - not run
   * - Power on the workload, typical
     - 67.9 mW
     - not run
   * - Size
     - 23,933 cells with buffers and ties aside (at most 51,000)
     - not run
   * - Coverage, mutants
     - 99.18% lines, 97.05% branches; 28 of 30 and 18 of 20
     - not run

The project's checks on ``top-finish-4`` and ``tile-finish-8`` (one ``make``
target each, logs not kept):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``utilization-stages``, ``check-floorplan-all``
     - passed; the top at 48.3% / 49.2% / 51.3% at floorplan, placement and
       finish, the tile at 57.7% / 60.4% / 63.9%
   * - ``scan-shift``, ``scan-shift-top``
     - passed; 4 tile chains of 379 and 380 flops, 24 top chains
   * - ``four-state``, ``topmetal2``, ``latency``
     - passed; 9 cycles from window register to merged hit on every tile
   * - ``ir-sum``
     - passed; 0.951% (VDD) and 0.622% (VSS) summed, against 3%
   * - ``idle-power``
     - passed; idle 7.014 mW against 68.931 mW at full load, 10.18%
   * - ``clock-table``
     - ``core_clk`` median insertion 3.501 ns at slow after the tree and
       3.474 ns routed; register spread 0.261 and 0.450 ns; SRAMs 0.94 to
       1.07 ns ahead routed; worst clock pin slew 122.1 and 71.2 ps
   * - ``flat-sta``
     - failed; func setup -0.011 ns at slow on the same path in each tile
       (``u_bank.active_templates[141]`` to
       ``g_template[2].u_correlator.negate_count_re_q[4]``), which the
       tile's own sign-off times at +0.374 ns; hold met (+0.017 ns at fast)
   * - ``check-liberty``
     - failed; the top's ``scan_out[0]`` and ``scan_out[19]`` at the largest
       table load (0.6 pF) read up to 33.9 ps slower in flat timing than in
       the view, against a tolerance of 25 ps; every other arc of both
       levels within tolerance

Both failures are in the pending list. The failing flat path is one that the
tile's own run passes with 0.374 ns to spare, and OpenROAD's timer on the
tile alone, on the same SPEF as the flat run (``final_slow.spef``), gives the
same +0.374 ns. The clock arrivals agree once the common path's pessimism is
removed (launch 0.066 ns after capture in the tile alone; 0.334 ns in the flat
run, of which 0.268 ns is common-path pessimism). The difference is in the
data path: 7.706 ns flat against 7.357 ns alone, with each cell 4 to 7%
slower in the flat run. The check's standalone timer (``sta``) gives the same
-0.011 ns on the tile alone (``scripts/flat_sta.sh bce_tile``, func, slow),
so the difference lies between the two timers, not between the flat and the
block views. The standalone timer loads the nets more: ``fanout4026/X``
drives 0.1031 pF there, with its loads' pin capacitance taken at the upper
end of each pin's range (0.0316 to 0.0432 pF in all), against 0.096 pF in
OpenROAD's report of the same net.

Release bars
------------

``signoff run --release`` on the same two layouts, each into a folder of its
own, in the project's build folder rather than a clean checkout:

::

   SIGNOFF PASS bce_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS bce_top: 32 passed; not applicable: frozen, faults

The record check passed at both levels against ``runs/signoff.csv`` as
written by ``tile-signoff-6`` and ``top-signoff-4``. These are trials of the
release bars; the release run itself is ``make signoff`` on a clean checkout
followed by ``signoff run --release``, and had not been made when these ran.
