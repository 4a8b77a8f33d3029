Top output buffers
==================

The Liberty check (``make check-liberty``) of ``top-finish-4`` found the top's
clock-to-output arcs within 1.2 ps of the top's own timing at the second load
of each table (0.047 pF) but up to 33.9 ps slower in the top's timing at the
largest (0.6 pF), on ``scan_out[0]`` and ``scan_out[19]``, against a tolerance
of 25 ps. Every output was driven by a ``sg13g2_buf_2``, whose delay rises by
about 1.2 ns over that table. Commit d463657 gives the top's outputs
``sg13g2_buf_8`` drivers (``output_buffer_cell``, used by the placement
stage's ``buffer_ports -outputs``), on the reasoning that a stronger driver
would keep the table's error small at every load.

Run ``top-finish-5`` is ``make top`` on eight threads in the project's build
folder, on the views of ``tile-finish-9`` (``runs/tile_route_7.rst``), at
commit 736b040, whose top inputs equal those of the release commit 274b862.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-finish-4
     - top-finish-5
   * - place, setup (ns); port buffers
     - +0.194; 130 ``sg13g2_buf_2`` in, 123 ``sg13g2_buf_2`` out
     - +0.122; 130 ``sg13g2_buf_2`` in, 123 ``sg13g2_buf_8`` out
   * - cts, setup (ns); hold buffers
     - -0.031; 112
     - -0.087; 91
   * - route, global routes (ns)
     - -0.472 after repair; 51 hold buffers
     - -0.029 after repair; 133 buffers in 130 nets, 103 buffers and 174
       cells sized up for setup, 6 hold buffers; 976 antenna diodes in six
       rounds
   * - route, detailed: violations by pass
     - 14,447 ... 0, then three ECO rounds to 0
     - 14,209, 1,976, 1,541, 42, 0; 2,356, 175, 125, 0; 424, 48, 47, 0;
       86, 0
   * - eco, on the extracted wires
     - -1.137 ns before repair (755 endpoints); 48 buffers, 95 cells sized up,
       28 hold buffers; 261 nets routed again
     - -0.393 ns before repair (3,037 endpoints); 53 buffers, 750 cells sized
       up, 9 hold buffers; 642 nets routed again, 0 violations
   * - finish, setup (ns, flow's extraction)
     - +0.208
     - +0.374
   * - cells (``make cell-groups``)
     - 36,859
     - 36,732

Sign-off
--------

``make handoff-top``, a copy of its LEF and Liberty views into
``handoff/bce_top/``, then ``signoff run signoff/bce_top.toml --record`` (run
``top-signoff-5``), after ``tile-signoff-7`` had passed the tile:

::

   SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-4
     - top-signoff-5
   * - Setup, func, slow / typical / fast (ns)
     - +0.208 / +1.773 / +2.430
     - +0.374 / +1.833 / +2.486
   * - Hold, slow / typical / fast (ns)
     - +0.132 / +0.087 / +0.048
     - +0.114 / +0.101 / +0.048
   * - Port skew, ``core_clk``, slow (ns); clock slew, typical (ps)
     - 0.198; 47.7
     - 0.158; 54.8
   * - Worst capacitance, slow (fF, limit 300)
     - 272.9
     - 281.4 (``_40680_/X``)
   * - IR drop, VSS / VDD
     - 0.099% (worst rail)
     - 0.090% / 0.090%
   * - Power on the workload, typical (mW)
     - 67.9
     - 68.12
   * - DRC; LVS
     - 0 markers; 11 of 11
     - 0 markers; 11 of 11 (density not checked)

Project checks
--------------

Each ran by its own ``make`` target on ``tile-finish-9`` and ``top-finish-5``.
Flat timing now passes. The Liberty check still fails:

.. list-table::
   :header-rows: 1

   * - Check
     - top-finish-4 with tile-finish-8
     - top-finish-5 with tile-finish-9
   * - ``make flat-sta``, func, slow setup; fast hold (ns)
     - -0.011 (4 endpoints, one a tile); +0.017
     - +0.137; +0.014
   * - ``make check-liberty``, top, largest load
     - 33.9 ps at 0.6 pF
     - 208.0 ps at 2.4 pF (``hit_data[0]``, slow); 11 to 12 of 12 arcs a
       corner beyond 25 ps
   * - ``make check-liberty``, top, second load
     - 1.2 ps at 0.047 pF
     - 4.2 ps at 0.187 pF
   * - ``make check-liberty``, tile, largest load
     - within 25 ps at 0.3 pF (``sg13g2_buf_1`` outputs)
     - 30.3 ps at 0.6 pF (``scan_out[2]``, slow), ``sg13g2_buf_2`` outputs
   * - ``make idle-power``
     - 10.18%
     - 10.18% (7.037 against 69.158 mW)
   * - ``make ir-sum``, VDD / VSS
     - 0.951% / 0.622%
     - 0.850% / 0.590%

Each view's load table ends at its output driver's capacitance limit in the
kit's Liberty (0.3, 0.6 and 2.4 pF for the one-, two- and eight-drive
buffers), so the eight-drive buffers took the top's table from 0.6 to 2.4 pF and the tile's
two-drive buffers its table from 0.3 to 0.6 pF. The error did not shrink with
the stronger driver. At the largest load, the level's own timing exceeds the
view by 0.70 to 0.73 times the product of the load and the resistance from
the output buffer to the pin in the slow SPEF, on ``hit_data[0]`` (123.6 ohm),
``hit_data[40]`` (45.1 ohm) and ``scan_out[18]`` (71.8 ohm). That is the delay
of the buffer-to-pin wire into the load, which the views' arcs do not carry.
``reg_rdata[14]`` (163.3 ohm, 36.8 ps) does not fit that rule, and its
difference was not explained. The check stays in ``signoff/pending``. A fix
would cut the resistance between each output buffer and its pin, or give the
views that wire's delay; neither was tried.
