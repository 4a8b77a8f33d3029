Top placement, first full run
=============================

Run ``top-place-1``: ``make top-place`` at commit ``ae59908`` (RTL of
``40e63d3``), T = 3, tile views from the finished tile, timing-driven global
placement off (the placer crashed with signal 11 in its first repair round,
twice), slow corner with 5% derates and 0.26 ns of uncertainty, ideal clocks.

::

   stage place
   setup_wns_slow_ns -1.282
   setup_tns_slow_ns -136.2
   cells 34857
   cell_area_um2 708699

The failing endpoints, grouped by start and end register from
``find_timing_paths`` on ``place.odb`` in the functional view (scan_en and
test_mode held at 0):

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst (ns)
     - From, to
     - Cause
   * - 15
     - -1.282
     - u_center.side_carrier, u_hold.working
     - table load decoded from the center's cycle-9 carrier, 16:1 select
   * - 22
     - -0.999
     - u_stats.op_c_key, u_stats.g_macro[*].ram_write_data
     - forwarding compare and record update in one cycle, then a wire to the macro row
   * - 82
     - -0.553
     - u_hold.working, u_hold.u_queue.storage
     - release decision straight into the queue
   * - 6
     - -0.531
     - u_feeder.u_reader.active_lane, prod_re
     - sample select, complex multiply, rounding and saturation in one cycle
   * - 3
     - -0.502
     - u_regs.g_counter, u_regs.g_counter
     - 32-bit increment mapped as a 28-gate chain
   * - 32
     - -0.432
     - u_center.input_valid, u_center.tile_metric
     - one shared valid fanned out to the four tiles' reduce logic

The 32-bit counter path shows the cause of several of these: ABC ran with a
delay target of the whole period (``-D 8510``), so it left every chain that
fits 8.51 ns at zero wire load as it was, and wires then pushed them over.

Fixes that followed: the hold loads its working register off the loop path
(commit ``40e63d3`` already moved the loop; the load itself is the next RTL
change), the release record is registered before the queue, the statistics
forwarding match is registered a cycle early, the product former is split,
the center gets a valid per tile, and the ABC target is tightened to leave room
for wires.

Not checked: no clock tree was built on the top in this run, so the tile's
insertion delay is counted only through its Liberty view.
