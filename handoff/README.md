# Hand-off views

These are the abstract and timing views of the correlator tile `bce_tile` and
of the top `bce_top`, as chip integration reads them. Each file begins with a
comment line that names its generator: `make handoff`, which runs
`flow/scripts/views.tcl` on the level's finished database and copies each
Liberty view through `scripts/liberty_order.py`, which sorts every pin's
timing groups by related pin and type. `write_timing_model` lists a pin's
arcs to two clocks (the top's `scan_en`, to `core_clk` and `reg_clk`) in
either order from run to run, and the sorted copies are equal between runs.
The committed files come from the finished databases of runs `tile-finish-8`
and `top-finish-4`.

| File | Contents |
|---|---|
| `LEVEL/LEVEL.lef` | Abstract: outline, signal pins on their edge, supply pins on the level's supply pin layer (Metal5 for the tile, TopMetal1 for the top) and obstructions over the core on every routing layer below it. The supply pin layer carries no obstruction, so you can route across the level between its straps. |
| `LEVEL/LEVEL_slow.lib` | Timing view at 1.08 V, 125 C |
| `LEVEL/LEVEL_typ.lib` | Timing view at 1.20 V, 25 C |
| `LEVEL/LEVEL_fast.lib` | Timing view at 1.32 V, -40 C (the top's SRAMs at -55 C, the corner of the kit's SRAM model) |

`make handoff` also writes the files that are not committed into
`build/handoff/LEVEL/`: the GDS (`LEVEL.gds`), the netlist (`LEVEL.v`) and
the netlist with supply pins for LVS (`LEVEL_pg.v`), the parasitics of each
corner (`LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef`) and the
constraints of each mode (`LEVEL_func.sdc`, `LEVEL_shift.sdc`). The typical
parasitics are the extraction at nominal RC, and the slow and fast ones are
that extraction with every capacitance scaled by 1.12 and 0.88.

## How the views are made

Each Liberty view is written by `write_timing_model` in an OpenROAD session
that holds only its own corner, with that corner's parasitics. With several
corners loaded, every view would get the slow corner's delays. The session
reads the functional constraints with scan enable and test mode left free,
so the arcs cover the scan paths as well, and without the drivers at the
ports, which `write_timing_model` would otherwise count into every arc.

The views leave out derates and clock uncertainty, which you apply at the
chip. A setup or hold arc is a single value taken at an ideal input edge. A
clock-to-output arc is a table over the capacitance of the net that the pin
drives, including the pin's own capacitance given in the view. It holds the
late arrival only, so a hold check at the chip on a path out of a level reads
the level's late clock-to-output. The `min_clock_tree_path` and
`max_clock_tree_path` arcs give the insertion delay from the clock pin to the
level's registers.

## Regenerating and checking

After a layout changes, run `make handoff-update` and commit the files it
copies here. The `rebuilt` check of each level's sign-off configuration fails
while a committed view differs from the one just built.

`make check-liberty` compares each view with its level's own timing on the
final database and the parasitics of the same corner. It takes six inputs
for setup, six for hold and six outputs, in each case the three with the
largest values and three spread over the rest, and compares both edges, the
outputs at two loads of each table, with the input edge and the output load
that the table entry stands for. It fails beyond 5 ps, or 25 ps at a table's
largest load (0.3 pF for the tile's outputs, 0.6 pF for the top's, which
`sg13g2_buf_2` drives), where the view leaves out the resistance of the
port's own net into the external load. On the committed views it gave these
worst differences (`make check-liberty` on `tile-finish-8` and
`top-finish-4`):

| Level, corner | Setup | Hold | Clock to output | At the largest load |
|---|---|---|---|---|
| bce_tile, slow | 0.00 ps | 0.00 ps | 0.82 ps | 12.79 ps |
| bce_tile, typical | 0.00 ps | 0.00 ps | 0.70 ps | 14.17 ps |
| bce_tile, fast | 0.00 ps | 0.00 ps | 0.48 ps | 13.27 ps |
| bce_top, slow | 0.00 ps | 0.00 ps | 1.22 ps | 29.40 ps (fails) |
| bce_top, typical | 0.00 ps | 0.00 ps | 1.32 ps | 33.58 ps (fails) |
| bce_top, fast | 0.00 ps | 0.00 ps | 1.14 ps | 33.89 ps (fails) |

The top's misses are on `scan_out[0]` and `scan_out[19]` at 0.6 pF, the
view faster than the level's own timing; they stand in the pending list.

Neither level has a path from an input to an output, and neither view has a
combinational arc.
