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

![Placed bce_top: feeder and statistics SRAMs along the north and south edges, the four tiles around the center column, ingress strip west, hit FIFO and register port east](runs/bce_top_place.png)

The picture is the placed top of run `top-place-5` (drawn by `make pictures`);
`runs/bce_tile_place.png` shows the placed tile.

## Targets and results

Figures come from the runs named in the table, listed in `runs/runs.rst` with
their records. "Not run" means no run has produced the figure yet. No level is
signed off. The tile has had one full `signoff run` (25 checks passed; antenna,
slack and record failed, the first two listed in `signoff/pending`); the top
has had none.

| Target (specification) | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Setup at the slow corner, bce_tile, placed | WNS no worse than -0.43 ns | +0.193 ns | tile-place-1 | a2a8b82 |
| Setup at the slow corner, bce_top, placed | WNS no worse than -0.43 ns | -0.003 ns (TNS -0.004 ns) | top-place-5 | d244f8f |
| Setup at the slow corner, bce_tile, routed (flow's extraction) | 0 | -0.082 ns | tile-finish-1 | a2a8b82 |
| Hold at slow and fast, bce_tile, routed (flow's extraction) | 0 | +0.20 ns, +0.04 ns | tile-finish-1 | a2a8b82 |
| Setup with `signoff`, bce_tile, func, slow / typical / fast | 0 | -0.488 / +1.386 / +2.092 ns (pending) | tile-signoff-1 | c24fc59 |
| Hold with `signoff`, bce_tile, slow / fast | 0 | +0.211 / +0.044 ns | tile-signoff-1 | c24fc59 |
| Setup and hold with `signoff`, bce_top | 0 | not run | | |
| Throughput, cycles a segment | at most 319 | 319 (`bench_segment_cycles`) | bench, `signoff --only design,bench` | b23739e |
| Throughput, engine rate | at least 94.0 Msps | 94.3 Msps (`bench_engine_msps`) | same | b23739e |
| Window register to merged hit | at most 10 cycles, equal for every tile | 9 cycles on every tile | `tests/unit/latency/run.sh` | this landing |
| Starting utilization, tile | 58% | 57.9% at floorplan, 60.8% placed | tile-place-1 | a2a8b82 |
| Starting utilization, top | 48%, 1.25:1 | 48.0% at floorplan, 48.8% placed; core 3,006.2 x 2,407.9 um | top-place-5 | d244f8f |
| Cells, bce_tile (placed) | ceiling 30,000 | 20,015 | tile-place-1 | a2a8b82 |
| Cells, bce_top's own (placed) | ceiling 34,000 | 30,024 | top-place-5 | d244f8f |
| Placed cells in all, four tiles and the top | about 77,000 | 110,084 at T = 3, the lowest accepted T | tile-place-1, top-place-5 | d244f8f |
| Static IR drop, bce_tile | 1.5% | 0.073% | tile-signoff-1 | c24fc59 |
| Static IR drop, bce_top | 1.5% | not run | | |
| DRC and LVS, bce_tile | no marker | DRC 0 markers (density not checked), LVS passed | tile-signoff-1 | c24fc59 |
| Antenna, bce_tile | none | 7 nets over the ratio of 200 (pending) | tile-signoff-1 | c24fc59 |
| Idle standard-cell power | at most 15% of full load | not run | | |
| Coverage, lines and branches | 90% | 98.3%, 94.8% | `signoff --only coverage` | b23739e |
| Mutants, bce_top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants` | 411933e |
| Mutants, bce_tile | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `signoff --only mutants` | c24fc59 |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), reference model and
  generated cases, RTL of every unit at full size with unit tests, and the
  top-level testbench, whose eleven runs all pass.
- `TEMPLATES_PER_TILE` = 3, set from the trial synthesis counts
  (`runs/trial_synthesis.rst`).
- Both levels placed at 8.51 ns within 5% of the period at the slow corner,
  with scan flops, clock gates, 5% OCV and the uncertainty in.
- The tile routed to GDS with no router violation (`runs/tile_route_1.rst`).

Open:

- Top clock tree: the trial tree misses setup by about 1.35 ns at the clock
  gate enables and fails legalization (`runs/top_place_2.rst`).
- The tile misses sign-off setup by 0.488 ns at the slow corner and has 7
  antenna nets (`runs/tile_signoff_1.rst`, `signoff/pending`); its ECO stage
  did not converge.
- Top routing and GDS, and the top's full `signoff run`, so no level is
  signed off.
- The project's own scripts for flat timing, idle power, the summed IR drop
  and the four-state netlist simulation are not written yet. The scan shift
  simulation (`scripts/scan_shift.sh`, `make scan-shift`, `make
  scan-shift-top`) flushes the routed tile's 4 chains (370 and 371 flops) and
  the placed top's own 8 chains (1,019 to 1,020 flops on `core_clk`, 87 on
  `reg_clk`); the tiles' chains inside the top are checked at the tile level
  only.
- The top's seven `core_clk` scan chains hold 1,019 to 1,020 flops, over the
  1,000 that `scripts/check_floorplan.tcl` allows, so that check fails on the
  top; CI runs it on the tile only.
- 629 cells sit in the plain channels between the tiles.
- Mutant survivors that no test at the ports reaches are listed with their
  reasons in the mutant reports: the tile's root-gate enable stuck at 1 (power
  only) and its inverted form, which the top's 256-window runs cannot show, and
  in the top a forwarding flag and a ring-writer stage flag whose reset values
  no port can see.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bce_pkg.sv` holds the constants (`TEMPLATES_PER_TILE` = 3) |
| `tb/` | Self-checking top-level testbench `bce_tb` |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases (`tests/cases/`), model self-test, unit tests of each RTL unit |
| `constraints/` | SDC by mode (`func/`, `shift/`) and by clock and interface for each level |
| `flow/` | Tcl flow library on Yosys and OpenROAD (`flow/scripts/`) with setup, floorplan, clock and ECO files per level |
| `scripts/` | Utilization measurement and the floorplan and scan target check |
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
| `make ci` | The test command: model self-test and case replay, unit tests, `signoff run --only lock,design,bench,mutants` on both levels, the tile through global placement, `signoff run --early` on both levels, and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make tile-place`, `make top-place` | Synthesis, floorplan and placement of one level; each stage saves `build/LEVEL/STAGE.odb` |
| `make pictures` | Placed layout pictures of both levels into `runs/` |
| `make scan-shift`, `make scan-shift-top` | Scan shift through every chain of the routed tile, and of the placed top's own chains |
| `make utilization` | Utilizations of both levels as the specification defines them |
| `make check-floorplan` | Placed design and flow settings against the floorplan and scan targets |

`build/` is a link to a folder outside the checkout, so every run starts from
committed files. A stage is redone when the content of its inputs changes.
