# Obelisk-BCE

Obelisk-BCE is the DVB-RCS2 return-burst census engine of a satellite hub
traffic monitor, hardened on IHP SG13G2 for a `core_clk` of 117.5 MHz
(8.51 ns). It takes the 16 MF-TDMA return carriers from the channelizer as an
AXI4-Stream, finds bursts by correlating every window position against
programmable unique-word templates, keeps one hit per burst, and updates a
64-bit record per carrier and slot that it also streams to the host DMA. It is
built in two levels: the correlator tile `bce_tile`, hardened once and placed
four times, and the top `bce_top` with the rest of the logic and six 512x64
SRAMs.

![Routed bce_top: feeder and statistics SRAMs along the north and south edges, the four tiles around the center column, ingress strip west, hit FIFO and register port east](runs/bce_top_final.png)

The picture is the routed top of `top-finish-8`, the present layout, drawn
from its GDS by `scripts/layout_picture.py` as `make pictures-final` draws
it: the west strip of 100 um, the center column of 924 um and the east strip
of 596 um, with the SRAMs along the north and south edges.
`runs/bce_tile_final.png` shows the routed tile of `tile-finish-12`, which is
byte for byte `tile-finish-11`.

## Targets and results

Version 1.1 is released at commit 49be12a. Its release run, `release-run-4`
(`runs/release_run_4.rst`), was `make release` on a clean clone of 05de65c
with an empty build folder: `make signoff`, `make handoff`, then `signoff
run --release` on each level. Before its sign-off step the clone was
brought to 49be12a, which adds the sign-off record of the same layouts,
empties the pending list and mends `scripts/port_wires.tcl`, a report
script that `make release` does not run. Both levels give SIGNOFF PASS in `make signoff`
and again under `--release`, and every project check passes, the Liberty
check included. The layouts are byte for byte those of `tile-finish-11` and
`top-finish-6`, built first by `release-run-3` (`runs/release_run_3.rst`),
from which the views of version 1.1 come. Commits after 49be12a change the
top's RTL and flow, so version 1.1 is built from its own commit, as version
1.0 is from 274b862. Every run is listed in `runs/runs.rst`.

The table describes the present layouts, which are not released. The top's
RTL now drops a `STATS_CMD` that the statistics pipeline has not yet taken
when the core side sees its request fall, and the top's ECO stage repairs,
on wires extracted again, any pin that the ECO's own routing takes over its
capacitance or slew limit. The top was laid out again as `top-finish-8`.
The tile's RTL is unchanged, and its rebuild, `tile-finish-12`, is byte for
byte `tile-finish-11`. The figures come from `make signoff` in a working
build of commit 5fa3816, with `signoff run --record` on both levels
(`tile-signoff-9`, `top-signoff-8`) and the project checks of the same run,
and from `make port-wires` on the same layouts. Once the record was
committed (95d2b90), `signoff run` on each level in a folder of its own
(`tile-signoff-10`, `top-signoff-9`) gave SIGNOFF PASS with the same
figures and its `record` check passing. This was not a release run,
and `signoff run --release` was not run on these layouts
(`runs/stats_cmd_drop_1.rst`).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Sign-off, bce_tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `rebuilt` included, in the recording run; SIGNOFF PASS, 30 checks passed, `record` included, in a second run at 95d2b90 | tile-signoff-9, tile-signoff-10 |
| Sign-off, bce_top | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, `rebuilt` and `levels` included, in the recording run; SIGNOFF PASS, 32 checks passed, `record` included, in a second run at 95d2b90 | top-signoff-8, top-signoff-9 |
| Setup, bce_tile, func, slow / typical / fast | 0 | +0.327 / +1.500 / +2.150 ns | tile-signoff-9 |
| Hold, bce_tile, slow / typical / fast | 0 | +0.201 / +0.105 / +0.048 ns | tile-signoff-9 |
| Setup, bce_top, func, slow / typical / fast | 0 | +0.457 / +1.763 / +2.412 ns; shift met by over 25 ns | top-signoff-8 |
| Hold, bce_top, slow / typical / fast | 0 | +0.051 / +0.078 / +0.052 ns; recovery and removal met in both modes | top-signoff-8 |
| Clock checks, bce_top (port skew, clock slew) | 0.5 ns, 150 ps | port skew 0.142 ns at slow (`core_clk`, functional), clock slew 71.5 ps at typical | top-signoff-8 |
| Flat timing across the hierarchy, func and shift | 0 | setup +0.177 ns at slow, hold +0.010 ns at slow and +0.028 ns at fast | project checks (`make flat-sta`) |
| Throughput, cycles a segment | at most 319 | 319 (`bench_segment_cycles`) | top-signoff-8 (bench) |
| Throughput, engine rate | at least 94.0 Msps | 94.3 Msps (`bench_engine_msps`) | same |
| Window register to merged hit | at most 10 cycles, equal for every tile | 9 cycles on every tile | project checks (`make latency`) |
| Starting utilization, tile | 58% | 57.7% (outline fixed: core 677.28 x 680.40 um) | project checks (`make utilization-stages`) |
| Starting utilization, top | 48%, 1.25:1 | 48.3% (outline fixed at 48.0%: core 2,993.76 x 2,396.52 um) | same |
| Cells, bce_tile (routed) | ceiling 30,000 | 19,767, of which 272 spare cells and their ties | tile-signoff-9 (sign-off's placed cells) |
| Cells, bce_top's own (routed) | ceiling 34,000 | 37,936 by the flow's count, over the ceiling, of which 1,156 spare cells and their ties; `signoff`'s size check counts 23,929 with buffers and ties aside and passes | top-signoff-8 (sign-off's placed cells) |
| Placed cells in all, four tiles and the top | about 77,000 | 117,004 (4 x 19,767 + 37,936) at T = 3, the lowest accepted T (specification, section Cell counts) | same |
| Static IR drop, bce_tile / bce_top | 1.5% each | 0.060% / 0.083% (sign-off, ideal supplies at the pins) | tile-signoff-9, top-signoff-8 |
| Static IR drop summed over the levels | 3% a rail | 0.863% (VDD) and 0.744% (VSS), slow corner | project checks (`make ir-sum`) |
| DRC and LVS, both levels | no marker | DRC 0 markers each (density not checked); LVS 9 of 9 items (tile) and 11 of 11 (top) | tile-signoff-9, top-signoff-8 |
| Antenna and electrical, both levels | none, Liberty limits | no net over the antenna ratio; no pin over its slew, capacitance or fan-out limit (top's worst capacitance 259.9 fF against 300) | tile-signoff-9, top-signoff-8 |
| Idle standard-cell power | at most 15% of full load | 10.70% | project checks (`make idle-power`) |
| Full-load power | none set | bce_top 67.3 mW, bce_tile 10.25 mW, on the workload at typical | top-signoff-8, tile-signoff-9 |
| Coverage, lines and branches | 90% | bce_top 99.39%, 97.33%; bce_tile 100%, 100% | top-signoff-8, tile-signoff-9 |
| Mutants, bce_top / bce_tile | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 | top-signoff-8, tile-signoff-9 |
| Liberty views against each level's own timing | within 5 ps, 25 ps at the largest load | 0.00 ps on every arc compared at every corner of both levels, but 0.01 ps on the top's hold arcs at typical | project checks (`make check-liberty`) |
| Port buffer to pin, worst / median | bound of the floorplan check | tile 16.7 / 10.6 um and 85.5 / 44.3 ohm; top 42.9 / 15.4 um and 128.6 / 47.0 ohm (slow SPEF) | `make port-wires`, project checks (`make check-floorplan-all`) |

## Closed and open

Closed:

- Specification, interface, review table, reference model and generated
  cases, RTL of every unit with unit tests, and the top-level testbench.
  Two changes after RTL freeze, each with its reason in the specification
  and a row in the review table: the statistics update datapath per macro,
  and the hold's guard, which a replacement now restarts and a flush leaves
  running.
- After 1.1: a register reset drops a `STATS_CMD` that the statistics
  pipeline has not yet taken, whether it waits for the sweep or behind a
  hit in the release queue, with a bench case that fails on 1.1's RTL and
  unit cases for both waits (`runs/stats_cmd_drop_1.rst`). The top was laid
  out again (`top-finish-8`) and its ECO stage repairs the pins that the
  ECO's own routing takes over their capacitance or slew limit. Both levels
  give SIGNOFF PASS in `make signoff` on these layouts.
- The tile signed off. A soft partial placement blockage at the north end
  of its pin span holds global placement to 40% there, and its repairs use
  no one-drive buffer, which took flat timing from -0.011 to +0.137 ns
  (`runs/tile_route_6.rst`, `runs/tile_route_7.rst`).
- The top signed off: the designed clock distribution, timing-driven
  placement, the strips sized from their cells, the grid on Metal4, Metal5
  and TopMetal1, repair with buffering on the global routes and the scripted
  ECO stage on the extracted wires. The ECO's repair reads wire capacitance
  at twice the kit's figures and the top's repairs use no one-drive buffer,
  which cleared the last capacitance misses (`runs/top_route_5.rst`). Its
  outputs are driven by two-drive buffers at their pins (1.1).
- Flat timing across the hierarchy passes at every corner and mode.
- Hand-off views of both levels in `handoff/`: the tile's rebuilt
  unchanged, the top's Liberty views written from `top-finish-8`, both
  passing their `[[rebuilt]]` checks.
- Version 1.0: the release run on a clean checkout (`runs/release_run_2.rst`).
- Version 1.1: every port buffer fixed at its own pin, held there by the
  floorplan check, whose bound the specification derives
  (`runs/port_buffers_1.rst`); the views' clock-to-output tables timed
  again on the extracted layout, so that the Liberty check passes at every
  corner; spare cells at both levels (`runs/spares_1.rst`); the metal
  revision field in `ID`; antenna repair in the tile's ECO stage; and
  `make release`, whose run on a clean clone released 1.1
  (`runs/release_run_3.rst`, `runs/release_run_4.rst`).
- Tests for the surviving mutants: the tile root gate's enable (an assertion
  that the tile's metrics hold while no window is in it), and unit checks
  for the statistics and feeder macro accesses and the forwarding carry,
  which no port shows.

Open (nothing is in `signoff/pending`):

- The changes after 1.1 have had no release run: no clean clone, no
  `signoff run --release`.
- The top's cell count (37,936 by the flow's count, 1,156 of them spare
  cells and their ties) is over the ceiling of 34,000; `signoff`'s size
  check passes.
- Flat hold at the slow corner is +0.010 ns, on the write data of the first
  statistics macro, where the top's own sign-off run reads no hold slack
  under +0.051 ns. The flat check times the flow's extraction, and the
  difference between the two was not examined.
- The bench's case of a `STATS_CMD` cut while hits pass through the release
  queue cannot tell from the ports whether the command waited behind a hit,
  so it accepts either outcome and passes on 1.1's RTL too. The drop behind
  the queue is tested in the register and statistics unit tests only.
- The Liberty check now compares the views with the same timer that timed
  their clock-to-output tables, so for those arcs it shows that the
  re-timing worked rather than testing an independent model. At loads of a
  few hundred femtofarads and more the timer's delay calculator reads the
  buffer-to-pin wire more slowly than a transistor-level simulation of two
  nets of version 1.0 (`runs/port_buffers_1.rst`).
- Mutant survivors of the top's bench, which no port shows: a statistics
  forwarding carry and a spurious macro read, caught by
  `tests/unit/center/tb_stats.sv`, and a ring-writer stage flag, caught by
  `tests/unit/feeder/tb_feeder.sv`. The center's `input_metric` without its
  reset changes no output of the center, since the register is read only
  while its valid bit is set: `tests/formal/center_reset/run.sh` proves with
  SBY (abc pdr) that the center with this mutant gives the same outputs as
  the center in every cycle after a reset, from any register values before
  it, and shows the proof failing on a variant whose `tile_metric` also has
  no reset. `signoff`'s own proof of this mutant works on the whole top and
  does not prove it, so its report still lists it as a survivor.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bce_pkg.sv` holds the constants (`TEMPLATES_PER_TILE` = 3) |
| `tb/` | Self-checking top-level testbench `bce_tb` |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases (`tests/cases/`), model self-test, unit tests of each RTL unit, formal proofs (`tests/formal/`) |
| `constraints/` | SDC by mode (`func/`, `shift/`) and by clock and interface for each level |
| `flow/` | Tcl flow library on Yosys and OpenROAD (`flow/scripts/`) with setup, floorplan, clock and ECO files per level |
| `scripts/` | The project's own checks: utilization, floorplan and scan targets, scan shift, four-state reset simulation, flat timing, Liberty views against each level's timing, idle power, summed IR drop and TopMetal2 |
| `handoff/` | LEF and Liberty views of both levels as handed to chip integration, written by `make handoff-update` |
| `signoff/` | Sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | Specification, interface and design review table |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
version 1.6d), Yosys with `read_slang`, SymbiYosys with Z3, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and GNU make,
with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' IHP
platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, which the flow reads in
place. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test and case replay, unit tests, formal proofs, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through global placement, `signoff run --early` on both levels, and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make tile-place`, `make top-place`, `make tile-finish`, `make top-cts` | Stages of one level (floorplan, place, cts, route, eco, finish); each saves `build/LEVEL/STAGE.odb` and is redone when the content of its inputs changes. The eco stage repairs the routed layout on its extracted wires and routes the changes |
| `make clock-table` | Insertion delay, skew per register group, SRAM leads and worst clock slew of the top at slow and fast, at the tree stage and on the finished layout |
| `make pin-table`, `make docs` | The top's generated pin table for the integration notes; every document rendered, failing on a warning |
| `make tile-views` | The tile's LEF and its Liberty view for each corner, one corner a session (`TILE_VIEW_STAGE=cts` takes them from the clock-tree stage, so the top can start early) |
| `make signoff` | Both levels to GDS and their hand-off views, `signoff run` on each level, then the project checks below; fails if any step fails |
| `make release` | The release run: `make signoff`, `make handoff`, then `signoff run --release` on each level with its own `--out` (`build/signoff/LEVEL_release`); fails if any step fails. `make signoff` runs the two levels' sign-off one after the other, beside the project checks |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC by mode of both levels into `build/handoff/LEVEL/` (`handoff/README.md`) |
| `make handoff-update` | `make handoff`, then a copy of its LEF and Liberty views into `handoff/` for committing |
| `make check-liberty` | Each level's Liberty views against its own timing at the ports, one corner a session |
| `make port-wires` | Distance of each port buffer from its pin and the resistance between them in the slow SPEF, worst and median, into `build/LEVEL/reports/port_wires.txt` |
| `make scan-shift`, `make scan-shift-top`, `make four-state` | Scan shift through every chain of the routed tile, and of the routed top with the tile's netlist in each instance; four-state reset simulation of the routed top |
| `make flat-sta`, `make idle-power`, `make ir-sum`, `make topmetal2` | Flat timing across the hierarchy at every corner and mode, idle against full-load power, IR drop summed over the levels, no shape on TopMetal2 |
| `make utilization`, `make check-floorplan` | Utilizations as the specification defines them; placed design and flow settings against the floorplan and scan targets |
| `make spares LEVEL=bce_tile` (or `bce_top`) | The spare cells of a routed level by region, with place, type and orientation, and a count of each type in each region |
| `make pictures`, `make pictures-final` | Placed layout pictures of both levels, and pictures of their final GDS, into `runs/` |

`build/` is a link to a folder outside the checkout, so every run starts from
committed files. Each level's stages run at a fixed thread count, since the
placer and router give other layouts at another: `TILE_THREADS` (6) and
`TOP_THREADS` (8) in the Makefile. `THREADS` (4) sets the checks and views,
whose results do not depend on it. Earlier runs in `runs/runs.rst` used
`THREADS` as given there.
