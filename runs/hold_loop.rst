Hit hold loop at placement
==========================

Run ``top-place-0`` (commit ``a2a8b82``) placed the top with a worst slack of
-1.464 ns, on paths from the center's merged-hit register into the hold::

   Startpoint: u_center.side_valid[9]$_DFF_PN0_
   Endpoint:   u_hold.g_table[6].entry_fields[23]$_DFF_PN0_
   ...
   -1.464   slack (VIOLATED)

The hold read its 16-entry table through a 16:1 select when a segment's first
position arrived, ran the compare-and-select loop on the result in the same
cycle, and wrote the table from the loop's next state. About 25 gate levels and
the fan-out to 16 table entries made the path.

Fix (commit ``40e63d3``): the position stream is registered at cycle 10 with no
logic in front, the working register is loaded from the table when the first
position arrives, the loop runs against the working register only, and the
table is written from the working register a cycle after the last position.
Synthesized alone at the slow corner with ideal wires, the hold's worst
register-to-register path went from 6.153 ns to 3.495 ns, and its cells from
8,622 to 7,887.

.. list-table::
   :header-rows: 1

   * - Path (slow corner, ideal wires)
     - Before (ns)
     - After (ns)
   * - register to register, worst
     - 6.153
     - 3.495
   * - register to table entries
     - 6.153
     - 0.390
   * - port pos_* to any
     - 7.053
     - 4.124

The load itself still started from the center's cycle-9 outputs, which
``top-place-1`` showed as the next worst path (``top_place_1.rst``).
