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

The picture is the routed top of `top-finish-4`, drawn from its GDS by
`scripts/layout_picture.py` as `make pictures-final` draws it: the west strip
of 100 um, the center column of 924 um and the east strip of 596 um, with the
SRAMs along the north and south edges. `runs/bce_tile_final.png` shows the
routed tile of `tile-finish-8`.

## Targets and results

Both levels are signed off: `signoff run` gives SIGNOFF PASS on the tile
(`tile-signoff-6`, layout `tile-finish-8`, commit 674e8bd) and on the top
(`top-signoff-4`, layout `top-finish-4`, commit 085d61f), both run with
`--record`. The layouts were made by `make tile-finish tile-views` and
`make top-finish` in the project's build folder, and the project checks by
their own `make` targets on those layouts; two of those checks fail (flat
timing and the Liberty check, below). `make signoff` on a clean checkout of
a287424 (`release-run-1`, `runs/release_run_1.rst`) rebuilt both layouts
byte for byte; the tile passed, and the top failed only its `rebuilt` check,
on the order of two arcs in its typical view. Commit 746e6e5 puts the
hand-off views' arcs in a fixed order, and the top's sign-off on a clean
checkout of it, with the clean run's layouts, gave SIGNOFF PASS (32 checks)
(`release-run-1b`). The release run of version 1.0 (`signoff run --release`
after a whole `make signoff`) has not been made; `signoff run --release` on
the two signed-off layouts in the build folder gives SIGNOFF PASS at both
levels. Records: `runs/tile_route_6.rst` and
`runs/top_route_5.rst`; every run is listed in `runs/runs.rst`.

| Target (specification) | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sign-off, bce_tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | tile-signoff-6 | 674e8bd |
| Sign-off, bce_top | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, the tile's run read as PASS by `levels` | top-signoff-4 | 085d61f |
| Setup, bce_tile, func, slow / typical / fast | 0 | +0.109 / +1.362 / +2.085 ns | tile-signoff-6 | 674e8bd |
| Hold, bce_tile, slow / typical / fast | 0 | +0.227 / +0.117 / +0.052 ns | tile-signoff-6 | 674e8bd |
| Setup, bce_top, func, slow / typical / fast | 0 | +0.208 / +1.773 / +2.430 ns; shift met by over 25 ns | top-signoff-4 | 085d61f |
| Hold, bce_top, slow / typical / fast | 0 | +0.132 / +0.087 / +0.048 ns; recovery and removal met in both modes | top-signoff-4 | 085d61f |
| Clock checks, bce_top (port skew, clock slew) | 0.5 ns, 150 ps | port skew 0.198 ns at slow, clock slew 47.7 ps at typical; `core_clk` median insertion 3.474 ns at slow routed, register spread 0.450 ns, SRAMs 0.94 to 1.07 ns ahead | top-signoff-4; `make clock-table` | 085d61f |
| Flat timing across the hierarchy, func | 0 | setup -0.011 ns at slow on one path in each tile, which the standalone timer of the check also fails in the tile alone and sign-off passes at +0.374 ns; hold +0.017 ns at fast; fails (own check, pending) | `make flat-sta` on top-finish-4 | 085d61f |
| Throughput, cycles a segment | at most 319 | 319 (`bench_segment_cycles`) | top-signoff-4 (bench) | 085d61f |
| Throughput, engine rate | at least 94.0 Msps | 94.3 Msps (`bench_engine_msps`) | same | 085d61f |
| Window register to merged hit | at most 10 cycles, equal for every tile | 9 cycles on every tile | `make latency` | 085d61f |
| Starting utilization, tile | 58% | 57.7% (outline fixed: core 677.28 x 680.40 um) | tile-finish-8 | 674e8bd |
| Starting utilization, top | 48%, 1.25:1 | 48.3% (outline fixed at 48.0%: core 2,993.76 x 2,396.52 um) | top-finish-4 floorplan stage | 085d61f |
| Cells, bce_tile (routed) | ceiling 30,000 | 19,608 | tile-finish-8 | 674e8bd |
| Cells, bce_top's own (routed) | ceiling 34,000 | 36,859 by the flow's count, over the ceiling; `signoff`'s size check counts 23,933 with buffers and ties aside and passes | top-finish-4, top-signoff-4 | 085d61f |
| Placed cells in all, four tiles and the top | about 77,000 | 115,291 (4 x 19,608 + 36,859) at T = 3, the lowest accepted T (specification, section Cell counts) | tile-finish-8, top-finish-4 | |
| Static IR drop, bce_tile / bce_top | 1.5% each | 0.054% / 0.099% (sign-off, ideal supplies at the pins) | tile-signoff-6, top-signoff-4 | |
| Static IR drop summed over the levels | 3% a rail | 0.951% (VDD) and 0.622% (VSS), slow corner | `make ir-sum` | 085d61f |
| DRC and LVS, both levels | no marker | DRC 0 markers each (density not checked); LVS 9 of 9 items (tile) and 11 of 11 (top) | tile-signoff-6, top-signoff-4 | |
| Antenna and electrical, both levels | none, Liberty limits | no net over the antenna ratio; no pin over its slew, capacitance or fan-out limit (top's worst capacitance 272.9 fF against 300) | tile-signoff-6, top-signoff-4 | |
| Idle standard-cell power | at most 15% of full load | 10.18% (idle 7.014 mW against 68.931 mW) | `make idle-power` on top-finish-4 | 085d61f |
| Full-load power | none set | bce_top 67.9 mW, bce_tile 10.27 mW, on the workload at typical | top-signoff-4, tile-signoff-6 | |
| Coverage, lines and branches | 90% | bce_top 99.18%, 97.05%; bce_tile 100%, 100% | top-signoff-4, tile-signoff-6 | |
| Mutants, bce_top / bce_tile | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 | top-signoff-4, tile-signoff-6 | |
| Liberty views against each level's own timing | within 5 ps, 25 ps at the largest load | the tile within tolerance; the top's `scan_out[0]` and `scan_out[19]` at 0.6 pF up to 33.9 ps off; fails (own check, pending) | `make check-liberty` | 085d61f |

The commit given for a figure is the one whose flow built the layout it was
read from. The tile's inputs did not change between 674e8bd and 085d61f.

## Closed and open

Closed:

- Specification, interface, review table, reference model and generated
  cases, RTL of every unit with unit tests, and the top-level testbench.
  Two changes after RTL freeze, each with its reason in the specification
  and a row in the review table: the statistics update datapath per macro,
  and the hold's guard, which a replacement now restarts and a flush leaves
  running.
- The tile signed off. A soft partial placement blockage at the north end
  of its pin span holds global placement to 40% there; the corner that held
  every router violation of `tile-finish-6` routes clean, and the tile goes
  from synthesis to views in 25 minutes (`runs/tile_route_6.rst`).
- The top signed off: the designed clock distribution, timing-driven
  placement, the strips sized from their cells, the grid on Metal4, Metal5
  and TopMetal1, repair with buffering on the global routes and the scripted
  ECO stage on the extracted wires. The ECO's repair reads wire capacitance
  at twice the kit's figures and the top's repairs use no one-drive buffer,
  which cleared the last capacitance misses (`runs/top_route_5.rst`).
- Hand-off views of both levels in `handoff/` from `tile-finish-8` and
  `top-finish-4`, with `[[rebuilt]]` checks that passed in both sign-off
  runs.
- Tests for the surviving mutants: the tile root gate's enable (an assertion
  that the tile's metrics hold while no window is in it), and unit checks
  for the statistics and feeder macro accesses and the forwarding carry,
  which no port shows.

Open (each is in `signoff/pending`):

- Flat timing: -0.011 ns at slow on the same path in each of the four
  tiles. The check's standalone timer gives the same -0.011 ns on the tile
  alone, where sign-off and OpenROAD's timer give +0.374 ns on the same
  SPEF: it loads the path's nets more (the upper end of each input pin's
  capacitance range). Whether the tile must meet that reading, or the check
  should time as sign-off does, is not decided.
- The Liberty check: the top's `scan_out[19]` arc at the largest table load
  (0.6 pF) at every corner, and `scan_out[0]` at typical and fast, are up to
  33.9 ps faster in the view than in the top's own timing, against a
  tolerance of 25 ps.
- The top's cell count (36,859 by the flow's count) is over the ceiling of
  34,000; `signoff`'s size check passes.
- A whole `make signoff` from a clean checkout of the present commit, with
  its project-check step, and the release run of version 1.0 have not been
  made (`runs/release_run_1.rst` gives the runs that were).
- Mutant survivors of the top's bench, which no port shows: a statistics
  forwarding carry and a spurious macro read, caught by
  `tests/unit/center/tb_stats.sv`, and a ring-writer stage flag, caught by
  `tests/unit/feeder/tb_feeder.sv`. The center's `input_metric` reset is
  caught by no test, since the register is read only while its valid bit
  is set.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bce_pkg.sv` holds the constants (`TEMPLATES_PER_TILE` = 3) |
| `tb/` | Self-checking top-level testbench `bce_tb` |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases (`tests/cases/`), model self-test, unit tests of each RTL unit |
| `constraints/` | SDC by mode (`func/`, `shift/`) and by clock and interface for each level |
| `flow/` | Tcl flow library on Yosys and OpenROAD (`flow/scripts/`) with setup, floorplan, clock and ECO files per level |
| `scripts/` | The project's own checks: utilization, floorplan and scan targets, scan shift, four-state reset simulation, flat timing, Liberty views against each level's timing, idle power, summed IR drop and TopMetal2 |
| `handoff/` | LEF and Liberty views of both levels as handed to chip integration, written by `make handoff-update` |
| `signoff/` | Sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | Specification, interface and design review table |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
version 1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 PDK
in `$PDK_ROOT` and the OpenROAD flow scripts' IHP platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, which the flow reads in place. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test and case replay, unit tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through global placement, `signoff run --early` on both levels, and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make tile-place`, `make top-place`, `make tile-finish`, `make top-cts` | Stages of one level (floorplan, place, cts, route, eco, finish); each saves `build/LEVEL/STAGE.odb` and is redone when the content of its inputs changes. The eco stage repairs the routed layout on its extracted wires and routes the changes |
| `make clock-table` | Insertion delay, skew per register group, SRAM leads and worst clock slew of the top at slow and fast, at the tree stage and on the finished layout |
| `make pin-table`, `make docs` | The top's generated pin table for the integration notes; every document rendered, failing on a warning |
| `make tile-views` | The tile's LEF and its Liberty view for each corner, one corner a session (`TILE_VIEW_STAGE=cts` takes them from the clock-tree stage, so the top can start early) |
| `make signoff` | Both levels to GDS and their hand-off views, `signoff run` on each level, then the project checks below; fails if any step fails |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC by mode of both levels into `build/handoff/LEVEL/` (`handoff/README.md`) |
| `make handoff-update` | `make handoff`, then a copy of its LEF and Liberty views into `handoff/` for committing |
| `make check-liberty` | Each level's Liberty views against its own timing at the ports, one corner a session |
| `make scan-shift`, `make scan-shift-top`, `make four-state` | Scan shift through every chain of the routed tile, and of the routed top with the tile's netlist in each instance; four-state reset simulation of the routed top |
| `make flat-sta`, `make idle-power`, `make ir-sum`, `make topmetal2` | Flat timing across the hierarchy at every corner and mode, idle against full-load power, IR drop summed over the levels, no shape on TopMetal2 |
| `make utilization`, `make check-floorplan` | Utilizations as the specification defines them; placed design and flow settings against the floorplan and scan targets |
| `make pictures`, `make pictures-final` | Placed layout pictures of both levels, and pictures of their final GDS, into `runs/` |

`build/` is a link to a folder outside the checkout, so every run starts from
committed files. Each level's stages run at a fixed thread count, since the
placer and router give other layouts at another: `TILE_THREADS` (6) and
`TOP_THREADS` (8) in the Makefile. `THREADS` (4) sets the checks and views,
whose results do not depend on it. Earlier runs in `runs/runs.rst` used
`THREADS` as given there.
