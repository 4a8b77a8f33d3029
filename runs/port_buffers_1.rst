Port buffers at their pins
==========================

On ``top-finish-5`` the project's Liberty check read the top's own timing up
to 208.0 ps later than its view at 2.4 pF (``hit_data[0]``, slow), and the
tile's up to 30.3 ps at 0.6 pF. The placement stage's ``buffer_ports`` had
left each port buffer where global placement put it, 45 to 163 ohm of wire
from its pin.

Why ``reg_rdata[14]`` did not fit
---------------------------------

The record of ``top-route-6`` gave the miss on three outputs as 0.70 to
0.73 x R x C, with R the resistance from the output buffer to the pin in
the slow SPEF and C the load, and ``reg_rdata[14]`` (163.3 ohm, 36.8 ps) as
unexplained. Both were read again on ``top-finish-5`` with the check's own
session, sweeping the load and reading the delay calculator's figures for
the buffer (``report_dcalc``).

The rule is not a property of the wires. The timer's delay calculator,
``dmp_ceff_elmore``, reduces the port net to a pi model: C2 next to the
driver, a resistor, C1 at the far end. Where C2 is under a thousandth of
C1, it drops to a one-pole model that loads the buffer with the whole load
and still adds the full wire delay. Elsewhere it solves for a smaller
effective load, which shields the buffer.

.. list-table::
   :header-rows: 1

   * - Output, rise, slow
     - Load (pF)
     - View minus level (ps)
     - C2 (fF)
     - Calculator's branch, effective load (pF)
   * - ``reg_rdata[14]``
     - 0.187
     - 4.2
     - 2.83
     - pi, 0.151
   * - ``hit_data[0]``
     - 0.187
     - 3.7
     - 1.79
     - pi, 0.160
   * - ``reg_rdata[14]``
     - 2.4
     - 36.8
     - 3.15
     - pi, 1.787
   * - ``hit_data[0]``
     - 2.4
     - 208.0
     - 1.91
     - one pole, 2.398

``hit_data[0]`` crosses the line at 2.4 pF (1.91 fF against 2.40 fF) and
takes the one-pole branch. ``reg_rdata[14]`` has 3.15 fF next to its driver,
because its route climbs to Metal5 for 90 um through six vias, so it stays
on the pi branch at every load of its table and would switch only above
3.15 pF. At 1.44 pF, where ``hit_data[0]`` is still on the pi branch, the two
differ from their views by 24.6 and 24.9 ps. ``hit_data[40]`` (C2 0.58 fF)
switches between 0.518 and 0.864 pF and reads 0.73 x R x C from there on.
Both nets are plain chains of four resistors from one buffer to the port;
the launch register and its path are the same in the view and the level at
every load. Of ``reg_rdata[14]``'s 163.3 ohm, 120 are vias (20 ohm each in
the kit's LEF).

A transistor-level simulation of one stage (ngspice, the kit's
``sg13g2_buf_8`` netlist, slow models at 1.08 V and 125 C, each net's SPEF
chain against the lumped load) gave a wire cost of 0.22 to 0.23 x R x C on
both nets at 2.4 pF. The pi branch is therefore about 50 ps fast and the
one-pole branch about 140 ps slow at that load. The threshold is read from
the public OpenSTA source, not from this build's; the effective loads that
the timer reports agree with it.

Change
------

- The placement stage buffers every port before global placement and fixes
  each buffer in the first rows inside its pin's edge, in pin order (flow
  script ``port_buffers.tcl``). The scan ports are buffered after stitching,
  in slots kept free for them.
- The top's outputs are driven by ``sg13g2_buf_2``, as the tile's, so each
  view's table ends at 0.6 pF. With about 40 ohm of Via1 and Via2 left at
  the pin, the one-pole branch would read 67 ps at 2.4 pF and 17 ps at
  0.6 pF.
- ``make check-floorplan`` holds each buffer within a bound derived from the
  edge gap and the pin spacing (see the specification, section Port
  buffers). ``tests/floorplan/run.sh`` moves one buffer of a placed tile 40 um
  inward and sees the check fail::

    move_port_buffer: input1 of core_rst_n moved 40 um inward
      MISS bce_tile: buffer input1 of core_rst_n is 50.07 um from its pin, over 20.58 um
    floorplan negative: PASS, the check caught the moved buffer

Trials
------

Each trial ran the placement stage alone, in a scratch folder, on the
floorplan of version 1.0 (``tile-finish-9``'s tile views at the top), except
``tile-finish-10``, which ran the tile to its finish and views.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
     - Cause and fix
   * - ``tile-place-s11``
     - placed, +0.021 ns; the tree stage stopped (RSZ-3009 on
       ``win_taps[11]``)
     - hold repair would buffer an input port whose only load was the
       fixed, dont_touch buffer. The port's net is now dont_touch too.
   * - ``top-place-s11-a``
     - stopped (ODB-0359)
     - a register that the floorplan fixed at a port pin had to move
       inward past the buffers while fixed; it is freed for the move
   * - ``top-place-s11-b``
     - stopped (RSZ-3006 on ``u_stats.g_macro[1].ram_address[6]``)
     - ``repair_design`` could not buffer a net with a dont_touch load, an
       output buffer. Output buffers are no longer dont_touch; their nets
       to the pins are.
   * - ``top-place-s11-c``
     - legalization failed (DPL-0033, 9 overlaps)
     - the south pins over the SRAM halos found no row span under them,
       and their buffers went 211 um up, above the SRAM. Each buffer now
       takes the free row span nearest its pin.
   * - ``top-place-s11-d``
     - legalization failed (DPL-0033)
     - long-wire buffers of the timing-driven placer on the scan inputs'
       nets were taken for port buffers and fixed where they lay (below)
   * - ``top-place-s11-e``
     - placed, +0.119 ns; the floorplan check failed on 17 port buffers
       (up to 856.7 um from the pin)
     - the timing-driven placer had buffered each scan input that feeds a
       tile's chain; that buffer, 850 um from the pin, stood as the port's.
       The scan ports' nets are now held through global placement.
   * - ``top-place-s11-f``
     - placed, +0.129 ns; the floorplan check failed on 17 port buffers
       (up to 836.4 um)
     - south buffers were packed rightward only, so pins at the right end
       of the gap went to the next gap. The nearest free span, left or
       right, is taken now.
   * - ``top-place-s11-g`` (with the spare cells and the new RTL)
     - placed, +0.258 ns in functional mode (version 1.0: +0.122 ns); 267
       port buffers within their bounds, worst 41.97 um, median 15.69 um
     -

``tile-finish-10`` (port buffers alone, commit f782208 with the scratch
changes, six threads) routed with no violation and finished at +0.392 ns.
Of its 520 port buffers checked in the slow SPEF, 372 were under 45 ohm from
their pins, 147 from 45 to 50 ohm and one, ``met_value[16]``, 88.7 ohm; the
median was 44.3 ohm and the worst distance 16.7 um. The buffer of
``scan_out[1]`` came out of the route stage placed but no longer fixed, at
its slot; the flow now fixes the port buffers again ahead of every
legalization.

Liberty check on ``tile-finish-10``
-----------------------------------

With the buffers at their pins, ``make check-liberty``'s tile part on the
views of ``write_timing_model`` alone gave 18.51 ps at slow, 18.99 ps at
typical and 37.25 ps at fast at 0.6 pF, the last on ``scan_out[1]``, and at
most 0.95 ps at the second load. The views still leave out the wire from
the buffer to the pin, which ``flow/scripts/view_outputs.tcl`` now adds by
timing every clock-to-output arc again at each load of its table on the
extracted net (see the integration notes, section Timing views). On the
same layout the re-timed views moved by up to 37.2 ps (fast), 19.0 ps
(slow) and 20.0 ps (typical), and the check then read 0.00 ps on every
arc.
