Tile corner blockage
====================

Every router violation of ``tile-finish-6`` lay in one corner just above the
north end of the pin span, where the window taps' input registers, the hold
delay cells of their paths and the correlators' logic meet, and the ECO stage
could not route its changes through it (``runs/tile_route_5.rst``). The runs
below hold global placement's density down in a box there. Each ran
``make tile-finish tile-views`` on six threads from synthesis.

Density in the box
------------------

The box reaches 80 um in from the core's east edge, from 20 um below the last
pin to 70 um above it: (602.1, 564.6) to (682.1, 654.6) um, held to 40% at
global placement. Cell area in 20 um squares over that box at placement, as a
share of each square's 400 um2, counting a cell by its centre
(``place.odb`` of each run):

.. list-table::
   :header-rows: 1

   * - Run
     - Blockage
     - Squares in the box
     - Placed slack (ns)
     - Result
   * - tile-finish-6
     - none
     - 37 to 101%
     - +0.224
     - 26 router violations after 2 h 19 min of routing; the ECO's routing
       did not converge (stopped)
   * - tile-s9-a
     - partial, 40%, not soft
     - 0% (the placer and legalizer left the box empty)
     - +0.030
     - route stage stopped with ``GRT-0232`` (congestion too high) at the
       end of the incremental global route after the repair, 20 minutes in
   * - tile-s9-b
     - partial, 40%, soft
     - 16 to 96%
     - +0.035
     - routed with no violation in 18 minutes; extracted setup +0.109 ns at
       slow

Without ``setSoft`` the blockage acts as a keep-out for legalization, so the
cells that global placement had thinned out there were moved out of the box
altogether and crowded its edges; the global router then overflowed round it.
Soft, it holds only global placement's density, and legalization, the hold
cells and the route stage's buffers may still use the space.

Run tile-s9-b and tile-finish-7
-------------------------------

``tile-s9-b`` ran the change on a branch; ``tile-finish-7`` is the same flow
at commit 3a0b1eb in the project's build folder, and gave the same figures.
``tile-finish-8`` ran it again after commit 674e8bd, which changed the shared
flow library but nothing that the tile reads differently.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Router violations
     - Note
   * - place
     - +0.035
     - -
     -
   * - cts
     - +0.111
     - -
     -
   * - route, global routes
     - -0.206 after repair (margin 0.1)
     - -
     - 54 buffers added, 17 cells sized up, 28 hold buffers; 65 antenna
       diodes in three rounds
   * - route, detailed
     - -0.215 (global routes' estimate)
     - 6,689, 1,988, 1,945, 238, 86, 46, 13, 13, 0 by pass; then 7 more
       diodes and 441, 32, 30, 1, 1, 0
     - 18 minutes from the clock tree's database to the routed one
   * - eco, on the extracted wires
     - +0.109 before repair, +0.111 after
     - 0 after routing 6 nets again
     - 1 buffer and 2 hold buffers
   * - finish
     - +0.109 (extracted)
     - -
     - 19,608 cells, 295,080 um2

Sign-off
--------

``signoff run signoff/bce_tile.toml --record`` on ``tile-finish-8`` (commit
674e8bd), run ``tile-signoff-6``, after ``make handoff-tile`` and a copy of
its LEF and Liberty views into ``handoff/bce_tile/``:

::

   SIGNOFF PASS bce_tile: 29 passed; not applicable: frozen, macros, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, slow / typical / fast
     - +0.109 / +1.362 / +2.085 ns, ``tpl_addr[2]`` to
       ``u_bank.shadow_templates[120]``
   * - Hold, func, slow / typical / fast
     - +0.227 / +0.117 / +0.052 ns, window taps to their input registers
   * - Shift mode
     - setup +26.599 ns at slow; hold as in func
   * - Recovery and removal, slow
     - +0.969 and +0.627 ns
   * - Routing and LVS
     - 0 violations, 0 shorts, 0 opens of 19,988 nets; LVS 9 of 9 items
   * - DRC
     - 0 markers over 862 rules (density not checked)
   * - Electrical, slow
     - 0 pins over; worst slew 2.1 ns against 2.507, worst capacitance
       196.5 fF against 300, worst fan-out 8 against 8
   * - IR drop
     - 0.054% (VSS) and 0.051% (VDD) against 1.5%
   * - Power
     - 10.27 mW on the workload at typical
   * - Coverage and mutants
     - lines and branches 100%; mutants 30 of 30 and 20 of 20
   * - Cells
     - 19,608 (synthesis 20,464 by sign-off's count); cell area 295,080 um2
