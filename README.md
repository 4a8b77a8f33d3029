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

LAYOUT_PICTURE

## Targets and results

STATUS_TABLE

## Closed and open

STATUS_LISTS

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
| `make utilization` | Utilizations of both levels as the specification defines them |
| `make check-floorplan` | Placed design and flow settings against the floorplan and scan targets |

`build/` is a link to a folder outside the checkout, so every run starts from
committed files. A stage is redone when the content of its inputs changes.
