# Hand-off views

These are the abstract and timing views of the correlator tile `bce_tile` and
of the top `bce_top`, as chip integration reads them. Each file begins with a
comment line that names its generator: `make handoff`, which runs
`flow/scripts/views.tcl` on the level's finished database and copies each
Liberty view through `scripts/liberty_order.py`, which sorts every pin's
timing groups by related pin and type. `write_timing_model` lists a pin's
arcs to two clocks (the top's `scan_en`, to `core_clk` and `reg_clk`) in
either order from run to run, and the sorted copies are equal between runs.
The committed files, as commit 274b862 holds them, were written by
`make handoff` from the finished databases of runs `tile-finish-9` and
`top-finish-5`, with the Liberty views sorted by `scripts/liberty_order.py`.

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
largest load (0.6 pF for the tile's outputs, which `sg13g2_buf_2` drives,
and 2.4 pF for the top's, which `sg13g2_buf_8` drives), where the view
leaves out the resistance of the port's own net into the external load. On
the committed views it gave these worst differences (`make check-liberty`
on `tile-finish-9` and `top-finish-5`), the clock-to-output at each table's
second load (0.047 pF for the tile, 0.187 pF for the top):

| Level, corner | Setup | Hold | Clock to output | At the largest load |
|---|---|---|---|---|
| bce_tile, slow | 0.00 ps | 0.00 ps | 1.23 ps | 30.33 ps (fails) |
| bce_tile, typical | 0.00 ps | 0.00 ps | 1.39 ps | 27.14 ps (fails) |
| bce_tile, fast | 0.00 ps | 0.00 ps | 1.16 ps | 25.84 ps (fails) |
| bce_top, slow | 0.00 ps | 0.00 ps | 4.19 ps | 207.99 ps (fails) |
| bce_top, typical | 0.00 ps | 0.00 ps | 3.30 ps | 205.05 ps (fails) |
| bce_top, fast | 0.00 ps | 0.00 ps | 3.58 ps | 198.49 ps (fails) |

Every miss is at the largest load, with the view faster than the level's
own timing, and they stand in the pending list. The worst are `scan_out[2]`
(tile, slow and typical), `met_value[18]` (tile, fast) and `hit_data[0]`
(top, every corner). On three of the top's outputs the difference is about
0.7 x R x C, with R the resistance from the output buffer to the pin in the
slow SPEF and C the load. Treat the views as accurate at loads near the
budgeted 30 fF, and at a large load add that term or budget for it.

Neither level has a path from an input to an output, and neither view has a
combinational arc.
