Tile without one-drive buffers
==============================

Flat timing of ``top-finish-4`` with ``tile-finish-8`` in each instance
(``make flat-sta``) missed setup at slow by 0.011 ns on one path in each of
the four tiles, ``u_bank.active_templates[141]`` to
``g_template[2].u_correlator.negate_count_re_q[4]``. The same standalone timer
gave the same -0.011 ns on the tile alone (``scripts/flat_sta.sh bce_tile``),
where sign-off gave that path +0.374 ns. The path began at the register's
fan-out buffer ``fanout4026``, a ``sg13g2_buf_1`` driving eight inputs over
0.103 pF at a slew of 0.654 ns, and went on through six ``sg13g2_xnor2_1``
stages at slews of 0.33 to 0.55 ns. The standalone timer takes each input's
capacitance at the top of its Liberty range (``sg13g2_xnor2_1`` input A:
0.00633 pF against 0.00520 pF nominal at slow); a weak driver's delay grows
with that load, so the gap between the two timers is widest on such paths.

Change (commit d463657): ``repair_dont_use {sg13g2_buf_1}`` in the tile's
setup, as the top already had, so that fan-out, port, repair and hold buffers
are at least ``sg13g2_buf_2``. Run ``tile-finish-9`` is ``make tile-views`` on
six threads from synthesis in the project's build folder, at commit d463657;
the tile's inputs did not change in 736b040 and 0a33c18, which pin each
level's thread count in the Makefile (the tile's at 6) and commit this run's
views and record.

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-finish-8
     - tile-finish-9
   * - place, setup (ns)
     - +0.035
     - +0.347
   * - cts, setup (ns); hold buffers
     - +0.111; 308
     - +0.202; 368
   * - route, global routes after repair (ns)
     - -0.206 (margin 0.1)
     - repair left 32 endpoints (margin 0.1); 15 buffers, 5 cells sized
       up, 4 hold buffers; 52 antenna diodes in three rounds
   * - route, detailed: violations by pass
     - 6,689 ... 13, 13, 0; then 441, 32, 30, 1, 1, 0
     - 6,655, 2,176, 1,972, 338, 101, 66, 19, 16, 16, 0; then 3 more
       diodes and 166, 30, 7, 1, 1, 0
   * - eco, on the extracted wires (ns)
     - +0.109 before repair; 1 buffer, 2 hold buffers
     - +0.178 before repair; no change
   * - cells (``make cell-groups``)
     - 19,608
     - 19,512 (no ``sg13g2_buf_1``; 1,624 ``sg13g2_buf_2``)

Sign-off
--------

``make handoff-tile``, a copy of its LEF and Liberty views into
``handoff/bce_tile/``, then ``signoff run signoff/bce_tile.toml --record``
(run ``tile-signoff-7``):

::

   SIGNOFF PASS bce_tile: 29 passed; not applicable: frozen, macros, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - tile-signoff-6 (tile-finish-8)
     - tile-signoff-7 (tile-finish-9)
   * - Setup, func, slow / typical / fast (ns)
     - +0.109 / +1.362 / +2.085
     - +0.177 / +1.416 / +2.088, ``tpl_addr[2]`` to
       ``u_bank.shadow_templates[91]``
   * - Hold, func, slow / typical / fast (ns)
     - +0.227 / +0.117 / +0.052
     - +0.220 / +0.116 / +0.053, ``win_taps[363]`` to its input register
   * - Recovery and removal, slow (ns)
     - +0.969 and +0.627
     - +0.980 and +0.627
   * - Cell area (um2); wire length (um)
     - 295,080; 931,065
     - 297,162; 935,930
   * - Power on the workload, typical (mW)
     - 10.27
     - 10.35

Flat timing of the tile alone (``scripts/flat_sta.sh bce_tile``, func mode),
in the check's standalone timer on the flow's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - tile-finish-8
     - tile-finish-9
   * - slow, setup (ns)
     - -0.011 (``negate_count_re_q[4]``)
     - +0.047
   * - slow, hold (ns)
     - +0.178
     - +0.173
   * - fast, hold (ns)
     - not run
     - +0.027
