=============================
Obelisk-BCE integration notes
=============================

``bce_top`` is the Obelisk-BCE burst census engine as a hard block for IHP
SG13G2. It takes the channelizer's sample stream on its west edge, sends hit
records to the host DMA and serves the register port on its east edge, and
has its test ports on its south edge. Inside it, four copies of the
correlator tile ``bce_tile`` sit around a center column, and six 512x64
SRAMs line the north and south edges. The block runs on ``core_clk``
(117.5 MHz) and ``reg_clk`` (50 MHz), takes its supply on TopMetal1 straps
and draws nothing on TopMetal2, which is left to the chip. What the ports
and registers do is specified in the Obelisk-BCE interface.

This note describes the block as built after version 1.1, from the layouts
``tile-finish-12`` and ``top-finish-8``. The top's RTL now drops a
``STATS_CMD`` that the statistics pipeline has not yet taken when a register
reset cuts its transfer, and the top was laid out again for it. The tile is
unchanged, and ``tile-finish-12`` is byte for byte ``tile-finish-11``. Both
levels pass sign-off on these layouts with the verdict SIGNOFF PASS
(``tile-signoff-9`` and ``top-signoff-8``), and every project check passes,
in ``make signoff`` in a working build of commit 5fa3816. That was not a
release run, and ``signoff run --release`` was not run on these layouts.
Version 1.1 is released at commit 49be12a, and the Obelisk-BCE release notes
give its release run and the changes since.
Each section keeps the figures that a layout, sign-off or check run measures
in one table, with the run that made each figure. Sizes, budgets and rules
outside these tables are fixed by the specification and the constraints.


Outline and pins
================

The outline was fixed at RTL freeze. The die is 3,012.96 x 2,411.64 um
(7.266 mm\ :sup:`2`) with its origin at the lower left corner. The core is
2,993.76 x 2,396.52 um, 9.60 um in from the west and east edges and 7.56 um
from the south and north edges. Place the block so that its west edge faces
the channelizer, which the west budget treats as an adjacent neighbour. The
east budget allows for a route across the die to the host DMA.

The abstract ``bce_top.lef`` is a block macro. It obstructs Metal1 to Metal5
over the outline from the south edge up to y = 2,404.30 um, above which the
block draws nothing, and gives the TopMetal1 supply straps as pins. The
block draws nothing else on TopMetal1, so the abstract has no TopMetal1
obstruction between the straps. Route over the block on TopMetal2. If your
router uses TopMetal1 between the straps, it must keep the kit's spacing to
them.

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
south edge, at least two routing tracks apart. The bits of a bus are not in
bit order along the edge, so take the position of each bit from the
abstract. Every input and every output has an ``sg13g2_buf_2`` of its own,
fixed in the first rows inside the pin's edge, so the wire from the buffer
to the pin is short (see Timing views for its length and resistance). Each
output is timed into a load of 30 fF and can drive up to 0.6 pF, the
buffer's limit, and every input is timed from an ``sg13g2_buf_4``. The pins ``s_axis_tdata[63:60]`` lead to nothing inside the
block, because bits 63:60 of a beat are ignored.

The table below is written by ``scripts/pin_table.py`` from the DEF of the
finished top (``make pin-table PIN_RUN=NAME``, which reads
``build/bce_top/final.def``), here from ``top-finish-8``.

.. include:: integration_pins.rst


Supplies, fill and density
==========================

``VDD`` and ``VSS`` are vertical TopMetal1 straps that run the height of the
core, 2.4 um wide and 75.6 um apart for each net, with the two nets
interleaved. Connect your TopMetal2 grid to every strap through TopVia2. The
block's IR-drop figures assume an ideal supply at each of its TopMetal1 pin
shapes, so the drop in your grid down to the straps comes on top of them.
The specification shares the limit of 3% per rail between the levels, 1.5%
for the tile and 1.5% for the top (Obelisk-BCE specification, section IR
drop).

The block has no shape on TopMetal2. The TopMetal2 grid is yours, and with
it the kit's TopMetal2 spacing rule TM2.bR, which binds power straps too.

The finishing stage fills the rows with filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``) and adds no decoupling cells, because the kit's decap
cells broke Metal1 spacing in these rows. No metal or active fill is drawn,
and sign-off's DRC did not check density on either level. You must add fill
over the block on every layer and check density with the block in place.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Value
     - Run
   * - Static IR drop of the top, VDD and VSS (limit 1.5%)
     - 0.076% and 0.083%
     - ``top-signoff-8``
   * - Static IR drop of the tile, VDD and VSS (limit 1.5%)
     - 0.060% and 0.054%
     - ``tile-signoff-9``
   * - Static IR drop summed over the levels, VDD and VSS, slow corner,
       data nets at 0.2 transitions a cycle (limit 3%)
     - 0.863% and 0.744%, with 129.00 mW in the top and 18.60 mW in each
       tile
     - ``make ir-sum`` on ``top-finish-8`` and ``tile-finish-12``
   * - Power at full load, 16-carrier workload, typical corner
     - 67.34 mW: 26.03 mW in the top's own cells, 41.02 mW in the four
       tiles (10.25 mW each), about 0.3 mW in the six SRAMs
     - ``top-signoff-8``, tiles from ``tile-signoff-9``
   * - Idle standard-cell power against full load (limit 15%)
     - 7.320 mW against 68.406 mW, 10.70%
     - ``make idle-power`` on ``top-finish-8`` and ``tile-finish-12``
   * - Shapes on TopMetal2
     - none in either level's GDS
     - ``make topmetal2`` on ``top-finish-8`` and ``tile-finish-12``


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 16 28

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Source
   * - ``core_clk``
     - west edge, Metal3
     - 8.51 ns (117.5 MHz)
     - 40 ns (25 MHz)
     - The channelizer's clock
   * - ``reg_clk``
     - east edge, Metal3
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - The clock of your register bus

The two clocks are asynchronous. Every path between them is bounded to one
period of the faster clock, without the trees' latency, and the register
port crosses through two-flop synchronizers, so the block needs no phase or
frequency relation between them. Either clock may run slower than its period
here, in any ratio, if each reset stays low for at least three cycles of each
clock. ``reg_clk`` may stop. The stream and the hit port need only
``core_clk``, and a transfer in progress completes when ``reg_clk`` runs
again. Neither clock is
divided or generated inside the block. The block was timed with 0.26 ns of
setup uncertainty and 50 ps of hold uncertainty on both clocks and with 5%
derates on cells and wires.

Every port budget counts from the clock at the block's registers, at the
mean arrival of that clock's tree. Treat each clock pin as a sink with that
insertion delay, so that your registers that talk to the block are clocked
with the block's registers. In the hand-off SDC each port delay refers to
one register clock pin near that mean (``-reference_pin``). That pin is
picked from the extracted tree when ``make handoff`` writes the SDC, so take
it from the SDC that you receive. The timing views of the block give the
whole spread of each tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its clock pin. Port skew is the largest
distance of a port register's clock from the mean, and it eats into the
budgets from the block's side.

Each tile's pipeline registers hang below a clock gate at the tile's clock
pin, the root gate, which stops them while no window is in the tile. The two
template-bank gates sit beside it on the same pin. These gates add to the
tile's insertion delay, so the top's tree reaches each tile's clock pin
earlier by that delay, and the tile registers are clocked within 0.05 ns of
the mean of the top's ``core_clk`` registers (last row of the table below).
The tiles are inside the block, so your tree sees only ``core_clk``. Every
clock gate takes ``scan_en`` as its test enable, so all gated clocks run
while you shift.

The insertion delays and port skews below are sign-off's, midway between the
early and late arrival. The earliest and latest register and the tile rows
come from the top's clock table (``make clock-table``), which reads the late
arrival, 5% derate included, with the flow's extracted parasitics at the
slow and fast corners only.

.. list-table::
   :header-rows: 1
   :widths: 36 13 13 13 25

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - ``core_clk`` insertion delay, mean over its registers
     - 3.210 ns
     - 2.065 ns
     - 1.427 ns
     - ``top-signoff-8``
   * - ``core_clk`` late arrival, earliest to latest of the top's 7,378
       registers
     - 3.167 to 3.531 ns
     - not measured
     - 1.413 to 1.571 ns
     - ``make clock-table`` on ``top-finish-8``
   * - ``core_clk`` port skew, ``func`` (sign-off's limit 0.5 ns)
     - 0.142 ns
     - 0.080 ns
     - 0.052 ns
     - ``top-signoff-8``
   * - ``core_clk`` port skew, ``shift`` (sign-off's limit 1.2 ns)
     - 0.193 ns
     - 0.099 ns
     - 0.081 ns
     - ``top-signoff-8``
   * - ``reg_clk`` insertion delay, mean over its registers
     - 0.667 ns
     - 0.428 ns
     - 0.288 ns
     - ``top-signoff-8``
   * - ``reg_clk`` late arrival, earliest to latest of its 87 registers
     - 0.662 to 0.734 ns
     - not measured
     - 0.286 to 0.314 ns
     - ``make clock-table`` on ``top-finish-8``
   * - ``reg_clk`` port skew, ``func`` (sign-off's limit 0.6 ns)
     - 0.037 ns
     - 0.024 ns
     - 0.015 ns
     - ``top-signoff-8``
   * - Input capacitance of ``core_clk`` and ``reg_clk``
     - 18.5 fF, 22.2 fF
     - 19.3 fF, 22.6 fF
     - 20.4 fF, 23.3 fF
     - views of ``top-finish-8``
   * - Tile insertion delay, root gate included, mean over its registers
     - 1.471 ns
     - 0.926 ns
     - 0.620 ns
     - ``tile-signoff-9``
   * - Tile port skew (sign-off's limit 0.3 ns)
     - 0.092 ns
     - 0.061 ns
     - 0.045 ns
     - ``tile-signoff-9``
   * - Late arrival at the four tile clock pins
     - 1.928 to 1.930 ns
     - not measured
     - 0.846 to 0.856 ns
     - ``make clock-table`` on ``top-finish-8``
   * - Tile registers (pin arrival and the tile's insertion delay) against
       the mean of the top's ``core_clk`` registers
     - -0.017 to -0.015 ns
     - not measured
     - -0.041 to -0.031 ns
     - ``make clock-table`` on ``top-finish-8``

The views of ``top-finish-8`` are the abstract and timing views that the
flow's view stage (``flow/scripts/views.tcl``, as ``make handoff`` runs it)
writes from that run's database. The views committed under
``handoff/bce_top/`` are these files.


Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 17 33 8 11 17 14

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget, ``func``
     - Budget, ``shift``
   * - Sample stream
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` in,
       ``s_axis_tready`` out
     - west
     - ``core_clk``
     - 3.8 ns
     - 10 ns
   * - Hit stream
     - ``hit_data``, ``hit_valid`` out, ``hit_ready`` in
     - east
     - ``core_clk``
     - 4.6 ns
     - 10 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
       in, ``reg_ack``, ``reg_rdata`` out
     - east
     - ``reg_clk``
     - 10 ns
     - 10 ns
   * - Core reset
     - ``core_rst_n`` in
     - west
     - ``core_clk``
     - 2.13 ns, and at most 8.51 ns from the pin to the reset
       synchronizer
     - 10 ns
   * - Scan chains 0 to 22
     - ``scan_in[22:0]`` in, ``scan_out[22:0]`` out
     - south
     - ``core_clk``
     - 2.13 ns
     - 10 ns
   * - Scan chain 23
     - ``scan_in[23]`` in, ``scan_out[23]`` out
     - south
     - ``reg_clk``
     - 5 ns
     - 10 ns
   * - Test controls
     - ``scan_en``, ``test_mode`` in
     - south
     - none
     - held at 0
     - held at 1

A budget is the delay outside the block, in and out, with a minimum of 0 ns
for hold. For an input it must cover your clock-to-output and the wire to
the pin, and for an output the wire from the pin and your setup. The budgets
of the stream, hit and register interfaces come from the Obelisk-BCE
requirements and are given in the Obelisk-BCE interface, section Top-level
ports. The test ports and every port in ``shift`` get a quarter of their
clock's period. Each port is timed with an ``sg13g2_buf_4`` driver and a
30 fF load.

``core_rst_n`` is asserted asynchronously and reaches only its reset
synchronizer in ``func``, where the path from the pin is bounded to one
period and hold is not checked. ``reg_rst_n`` is timed with the register
port's inputs. ``scan_en`` and ``test_mode`` are constant in each mode, so
neither mode times a change of them, and the timing of that change is left
to your test program.

The table gives the worst slack that the sign-off run reports on a path that
starts or ends at a port, in ``func``. The sign-off report names only the
worst path of each kind of check at each corner, so each figure covers a
group of ports. Where the worst path of a kind lies inside the block, the
table gives its slack as a bound. At the typical and fast corners the
block's worst setup path starts at ``hit_ready`` (+1.763 ns and +2.412 ns in
``top-signoff-8``).
Every port meets its budget.

.. list-table::
   :header-rows: 1
   :widths: 34 24 20 22

   * - Ports, ``func``
     - Setup or recovery, slow
     - Hold or removal, fast
     - Run
   * - Every output (worst: ``hit_valid`` for setup, ``reg_rdata[22]``
       for hold)
     - +2.708 ns
     - +0.139 ns
     - ``top-signoff-8``
   * - Every input (worst for hold: ``reg_addr[3]``)
     - at least +0.457 ns, the block's worst setup, which lies inside it
     - +0.052 ns
     - ``top-signoff-8``
   * - ``core_rst_n`` at its reset synchronizer
     - +2.193 ns
     - not checked
     - ``top-signoff-8``
   * - ``reg_rst_n`` at its reset synchronizer
     - at least +2.193 ns
     - +0.052 ns
     - ``top-signoff-8``


Timing views
============

Each level's Liberty view at each corner is written in two steps by ``make
tile-views`` and ``make handoff``. ``write_timing_model`` first writes the
setup, hold and clock-to-output arcs of the level. It gives each output the
driving cell's own delay table, as if your load sat on that cell's pin, and
so leaves out the wire from the port buffer to the pin. With the buffer at
its pin that wire is short but not free: it holds the buffer's via stack,
about 40 ohm of Via1 and Via2 at 20 ohm each, and up to 85.5 ohm in
the tile and 128.6 ohm in the top where the route took more vias.
``flow/scripts/view_outputs.tcl`` then times every clock-to-output arc again
at every load of its table, with the level's own timer, the port's
extracted net and the load on the pin, and writes those delays and the
slews at the pin into the view. Entries below the pin's own capacitance,
which no external load reaches, move with the first entry above it. On
``tile-finish-12`` and ``top-finish-8`` the re-timing moved the tables by up
to 20.3 ps in the tile and 31.4 ps in the top, both at the fast corner, as
the view stage reports it. The record of ``release-run-3`` gives the shift at
every load for the layouts of version 1.1, where both largest shifts were
at 0.6 pF.

The Liberty view is then checked against the level's own timing by ``make
check-liberty``. The check opens the finished database with its extracted
parasitics at the same corner, takes off the derates, the uncertainty, the
port delays and the port loads, which the view leaves out, and compares
the view's arcs with the timer's figures. It takes six setup arcs, six hold
arcs and six clock-to-output arcs of each view, the three largest of each
kind and three spread over the rest, and reads the clock-to-output arcs at
the first load above the pin's own capacitance and at the table's largest
load. It allows 5 ps, and 25 ps at the largest load. Because the
clock-to-output tables are now timed by the same timer in the same setting,
the check of those arcs shows that the re-timing step worked; it is not an
independent model of the wire. The setup and hold arcs still come from
``write_timing_model`` alone.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Arcs compared at each corner
     - ``bce_tile``
     - ``bce_top``
   * - Setup and hold
     - 0.00 ps worst difference, passed
     - 0.00 ps worst difference (0.01 ps on hold at typical), passed
   * - Clock to output, second load (0.047 pF)
     - 0.00 ps worst difference, passed
     - 0.00 ps worst difference, passed
   * - Clock to output, largest load (0.6 pF, 25 ps allowed)
     - 0.00 ps worst difference, passed
     - 0.00 ps worst difference, passed
   * - Input-to-output paths in the level
     - none
     - none

The check ran as ``make check-liberty`` on the views of ``tile-finish-12``
and ``top-finish-8`` in the project checks of ``make signoff`` on
``top-finish-8``.

.. list-table:: Port buffer to pin (``make port-wires``, slow SPEF)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``bce_tile`` (521 ports)
     - ``bce_top`` (267 ports)
   * - Distance, worst and median
     - 16.7 um and 10.6 um
     - 42.9 um (``scan_in[11]``, beside an SRAM halo) and 15.4 um
   * - Resistance, worst and median
     - 85.5 ohm (``win_taps[137]``) and 44.3 ohm
     - 128.6 ohm (``s_axis_tdata[55]``) and 47.0 ohm

Every output's table ends at 0.6 pF, the limit of its ``sg13g2_buf_2``.
Drive a larger load on the chip through a buffer of your own. Above a few
hundred femtofarads the timer's delay calculator changes method where the
net's capacitance next to the driver falls under a thousandth of the load,
and it then reads the wire's delay about 0.7 x R x C, well above what a
transistor-level simulation of the buffer gives (about 0.22 x R x C on two
of version 1.0's nets). The views follow the timer, so they err on the
slow side there.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 9 14 14 14 35

   * - Reset
     - Pin
     - Minimum low
     - In ``core_clk``
     - In ``reg_clk``
     - Release
   * - ``core_rst_n``
     - west
     - 17.02 ns
     - 2 cycles
     - 0.85 cycle
     - Second ``core_clk`` edge after the pin rises, or at once with
       ``test_mode`` at 1
   * - ``reg_rst_n``
     - east
     - 40 ns
     - 4.7 cycles
     - 2 cycles
     - Second ``reg_clk`` edge after the pin rises, or at once with
       ``test_mode`` at 1

Both resets are active low, and each clears its own clock domain only. You
can assert either at any time and release it asynchronously in ``func``,
because each passes a two-flop reset synchronizer in its own domain. You can
assert both in any order or overlap, each for at least its own minimum. With
``test_mode`` at 1 each domain's reset comes straight from its pin, so you
must release it in step with the domain's clock, within the ``shift`` budget.
No port accepts a transfer while the logic behind it is in reset. The minimum
lengths are derived in the Obelisk-BCE specification, section Resets, and
what each reset does at the ports is given in the Obelisk-BCE interface,
section Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Check
     - Result
     - Run
   * - Four-state simulation of the routed top, both resets at their
       minimum lengths
     - ``s_axis_tready``, ``hit_valid`` and ``reg_ack`` known at every
       clock edge from the assertion of reset on, passed
     - ``make four-state`` on ``top-finish-8``
   * - Removal in ``shift``, worst of both resets, slow and fast
     - +0.228 ns and +0.052 ns, both on ``reg_rst_n`` at its reset
       synchronizer
     - ``top-signoff-8``


Scan and test
=============

Every flop is a scan flop. In ``shift`` mode you hold ``scan_en`` and
``test_mode`` at 1 and run both clocks at 25 MHz. ``scan_en`` selects the
scan input of every flop and enables every clock gate. ``test_mode`` takes
each reset straight from its pin, so the reset synchronizers shift like any
other flop. No chain ends on the first stage of a synchronizer. In ``func``
both are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ``scan_in`` and ``scan_out`` bit
     - Clock
     - Flops, in shift order
   * - 4t + m (0 to 15)
     - ``core_clk``
     - Chain m of tile t, then ``core_clk`` flops of the top
   * - 16 to 22
     - ``core_clk``
     - ``core_clk`` flops of the top
   * - 23
     - ``reg_clk``
     - ``reg_clk`` flops of the top

The chains are stitched after placement, so the order of the flops in a
chain is the one in the delivered netlist, not in the RTL. Sign-off times
two modes, ``func`` and ``shift``. A capture cycle with ``scan_en`` at 0 and
``test_mode`` at 1 is timed by neither, and no at-speed capture is
constrained. The SRAMs are not on the chains, and their BIST inputs are tied
off in the SRAM wrapper, so the block offers no memory test through them.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Length of chains 0 to 15
     - 584 to 586 flops: a tile chain of 379 or 380, then 205 or 206 top
       flops
     - ``make scan-shift-top`` on ``top-finish-8``
   * - Length of chains 16 to 22
     - 585 flops
     - ``make scan-shift-top`` on ``top-finish-8``
   * - Length of chain 23
     - 87 flops
     - ``make scan-shift-top`` on ``top-finish-8``
   * - Scan shift through all 24 chains, the tile netlist in each instance
     - passed
     - ``make scan-shift-top`` on ``top-finish-8``
   * - Scan shift through the tile's own 4 chains (two of 380 flops, two
       of 379)
     - passed
     - ``make scan-shift`` on ``tile-finish-12``
   * - Scan flops
     - 7,465 in the top, 1,518 in each tile
     - ``top-signoff-8``, ``tile-signoff-9``


Spare cells and metal revision
==============================

Both levels hold spare cells for a fix after tape-out that changes the
metal and via layers alone. Each cluster holds two scan flops with reset
(``sg13g2_sdfrbpq_1``), a clock gate (``sg13g2_slgcp_1``), a two-input mux,
an XOR, two NAND and two NOR gates, an AND-OR-invert gate, two inverters
and a four-drive buffer, with their inputs on tie cells and their outputs
open. The tile holds 16 clusters, 272 cells in all, and the top 68 clusters,
1,156 cells, over the strips, the center column, the bands beside the SRAMs,
the register port and the hit FIFO. The specification, section Spare cells,
gives the plan. The cells are named ``spare_`` followed by the region and
the cluster, are fixed and ``dont_touch``, and are in no scan chain. ``make
spares LEVEL=bce_top`` (or ``bce_tile``) lists those of a routed level by
region, with the lower left corner of each in microns, its type and its
orientation. A spare flop's clock pin is tied low, so wire the clock to it
as part of the fix, and time the change with the level's netlist and SPEF.

Bits 3:0 of the ``ID`` register hold the metal revision, 1 in version 1.1
and in these layouts.
Each bit is driven by one of a pair of tie cells, a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` side by side in one row beside the register port, named
``u_regs.u_revision.g_bit[N].u_high`` and ``u_low``. To mark a metal
revision, move each bit's connection to the other cell of its pair on the
metal and via layers. The Obelisk-BCE interface gives the register.


Antenna at the ports
====================

Sign-off's antenna check finds no net that breaks a rule in either level.
That check sees only the block's own wires. The top's check reads each tile
through its abstract, which gives the gate and diffusion area of every tile
pin, as the top's abstract does for its own pins. Every signal input leads
to one gate inside the block, an ``sg13g2_buf_2``, or an ``sg13g2_buf_16``
at ``core_clk`` and ``reg_clk``, and no diode sits on a net at a pin. The
pin table gives these cells and their gate area for each port.

The abstract carries the antenna figures of every pin that leads to a cell:
``ANTENNAMODEL OXIDE1`` with the gate area (``ANTENNAGATEAREA``) of each
input and the diffusion area (``ANTENNADIFFAREA``) of each output's
``sg13g2_buf_2``, on Metal1, as in the pin table. Your antenna check can
therefore count the gates behind the pins. The four unused pins
``s_axis_tdata[63:60]`` carry no figure.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Nets that break an antenna rule in the top
     - none
     - ``top-signoff-8``
   * - Nets that break an antenna rule in the tile
     - none
     - ``tile-signoff-9``
   * - Antenna diodes on a net at a pin of the top
     - none
     - pin table of ``top-finish-8``
   * - Pins with antenna figures in the abstract
     - 2 inputs (the clock pins) with 1.451 um\ :sup:`2` and 144 with
       0.213 um\ :sup:`2` of gate, 123 outputs with 0.707 um\ :sup:`2`
       of diffusion
     - views of ``top-finish-8``


Estimates
=========

The figures below rest on the kit's model of the 512x64 SRAM or on an
abstract of a level, not on a full analysis, and you should read them as
estimates.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - Figure
     - Rests on
     - Run
   * - Slack of every path from or to an SRAM pin, among them the block's
       worst hold path, +0.051 ns at the slow corner into an SRAM data
       input
     - The kit's Liberty timing model of the macro at each corner
     - ``top-signoff-8``
   * - Hold at the SRAM inputs at the fast corner, no less than the block's
       worst hold check there (+0.052 ns, on a register port input)
     - The kit's fast model, characterized at -55 C and read against the
       cells' fast corner at -40 C
     - ``top-signoff-8``
   * - SRAM power (about 0.3 mW at full load) and the SRAMs' share of the
       current in the IR-drop figures
     - The kit's Liberty power tables
     - ``top-signoff-8``, ``make idle-power`` and ``make ir-sum`` on
       ``top-finish-8``
   * - DRC and LVS inside the SRAMs
     - Not checked, since sign-off treats the macro as a black box and its
       layout is the kit's
     - ``top-signoff-8``
   * - The top's slack on paths through the tiles
     - Each tile's Liberty timing model. Flat timing across the hierarchy
       checks the same paths with the tile netlists, and finds at least
       +3.686 ns of setup slack at the slow corner on every tile bus.
     - ``top-signoff-8``, ``make flat-sta`` on ``top-finish-8``
   * - Antenna on the top's nets into the tiles
     - The gate and diffusion areas of the tile's abstract, not the tile's
       own wires
     - ``top-signoff-8``
   * - Parasitics at the slow and fast corners
     - The kit's nominal extraction rules, with capacitance scaled by 1.12
       and 0.88
     - every run


Open items
==========

Nothing stands in the pending list. Every sign-off check passes at both
levels, and so does every project check, the check of the Liberty views
among them (``tile-signoff-9``, ``top-signoff-8`` and the project checks of
``make signoff`` on ``top-finish-8``). No release run has been made of
these layouts.

Two figures are over their plan without being a sign-off item. The top's
own cells number 37,936 by the flow's count, over the specification's
ceiling of 34,000. Sign-off's size check counts 23,929 with buffers and tie
cells aside, against its bar of 51,000, and passes. Hold margins are thin.
The tile has +0.048 ns of hold slack at the fast corner, and the top
+0.051 ns at the slow corner, into an SRAM data input, and +0.052 ns at the
fast corner. Flat timing across the hierarchy reads +0.010 ns of hold at the
slow corner into the data inputs of the same SRAM, on the flow's own
extraction. This leaves little room for a change that adds wire to a hold
path. The views at loads above a
few hundred femtofarads follow the timer's delay calculator, which reads
the buffer-to-pin wire more slowly there than a transistor-level simulation
(see Timing views).
