First full sign-off run of the tile
===================================

Run ``tile-signoff-1``: ``signoff run signoff/bce_tile.toml`` on the layout of
``tile-finish-1`` (``build/bce_tile/final.odb`` and ``final.gds``) with the RTL
and bench of commit ``c24fc59``, on three cores in about 16 minutes. The
verdict was ``SIGNOFF FAIL bce_tile: 25 passed; failed: antenna, slack,
record``. The tile is not signed off.

::

   FAIL  antenna      0 of 1 items passed
         fail nets: 7 nets break an antenna rule: ... taps[52] on Metal3 at
         taps[36]$_DFF_P_/SCD (ratio 243.85, at most 200.00) ...
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.48841 ns (at least 0),
         taps[114]$_DFF_P_/Q to g_template[2].u_correlator.group_im_q[17]$_DFF_P_/D;
         13 of 2955 endpoints miss, by 3.05 ns in all
   ERROR record       runs/signoff.csv has no row for bce_tile

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - -0.488 / +1.386 / +2.092 ns
   * - Hold slack, func, slow / typical / fast
     - +0.211 / +0.105 / +0.044 ns
   * - Setup slack, shift, slow
     - +26.63 ns
   * - Clock latency, skew, slew at the clock pins (typical)
     - 1.453 ns, 0.234 ns, 60.4 ps
   * - Placed cells, cell area, utilization
     - 20,731, 299,485 um2, 64.0%
   * - Die
     - 693.12 x 691.74 um
   * - Wire length (Metal2 / Metal3 / Metal4), vias
     - 248,634 / 485,650 / 161,043 um, 143,771
   * - Power on the workload's full-load stretch (typical)
     - 10.73 mW (clock 1.71 mW)
   * - Static IR drop
     - 0.073% (0.88 mV) against 1.5%
   * - DRC markers, router violations
     - 0, 0
   * - Coverage of the tile's RTL, lines and branches
     - 100%, 100%
   * - Mutants
     - 30 of 30, 16 of 20

Passed as well: lock, design, size, structure, crossings, equiv, lvs,
placement, electrical, parasitics, corners, rtl (158 of 4,513 compare points
rest on 20,000 random cycles), routing, grid, clocks, constrained, sdc, bench,
power, gatesim and drc (density not checked).

The setup miss sits in cycle 2 of the correlator: a tap register drives the
term select and the first 8-term sum of every template, and sign-off's
extraction reads 0.4 ns more than the flow's. The antenna misses are long
Metal3 tap nets with no diode, since the flow runs no antenna repair. Both go
into ``signoff/pending``. The next steps are antenna repair after global
routing and a working ECO stage, or one more register level on the tap fanout
inside the tile.

The record check fails until a run with ``--record`` writes
``runs/signoff.csv``; that run followed.
