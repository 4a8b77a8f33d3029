# Hand-off views

These are the abstract and timing views of the correlator tile `bce_tile` and
of the top `bce_top` as built after version 1.1, as chip integration reads
them. Each
file begins with a comment that names its generator: `make handoff`, which
runs `flow/scripts/views.tcl` on the level's finished database, times each
Liberty view's clock-to-output tables again with
`flow/scripts/view_outputs.tcl`, and copies each Liberty view through
`scripts/liberty_order.py`, which sorts every pin's timing groups by related
pin and type. `write_timing_model` lists a pin's arcs to two clocks (the
top's `scan_en`, to `core_clk` and `reg_clk`) in either order from run to
run, and the sorted copies are equal between runs. The committed files were
written by `make handoff` from the finished databases of the present
layouts, `tile-finish-12` and `top-finish-8`. The tile's views and the top's
LEF are those of version 1.1, committed at 05de65c, since `tile-finish-12` is
byte for byte `tile-finish-11` and the top's abstract did not change. The
top's Liberty views were written from `top-finish-8` and committed at
5fa3816. The `rebuilt` checks of `tile-signoff-9` and `top-signoff-8`, in
`make signoff` in a working build of that commit, found every committed view
equal to the one just built. No release run has been made of these views.
The views of version 1.1 stand at its release commit, 49be12a.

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

`write_timing_model` gives each output the driving cell's own delay table,
as if your load sat on that cell's pin, and so leaves out the wire from the
port buffer to the pin. `flow/scripts/view_outputs.tcl` then times every
clock-to-output arc again at every load of its table, with the level's own
timer, the port's extracted net of the same corner and the load on the pin,
and writes those delays and the slews at the pin into the view. On
`tile-finish-12` and `top-finish-8` this moved the tables by up to 20.3 ps
in the tile and 31.4 ps in the top, both at the fast corner, as the view
stage reports it. The
Obelisk-BCE integration notes, section Timing views, describe the method.

The views leave out derates and clock uncertainty, which you apply at the
chip. A setup or hold arc is a single value taken at an ideal input edge. A
clock-to-output arc is a table over the capacitance of the net that the pin
drives, including the pin's own capacitance given in the view. It holds the
late arrival only, so a hold check at the chip on a path out of a level reads
the level's late clock-to-output. The `min_clock_tree_path` and
`max_clock_tree_path` arcs give the insertion delay from the clock pin to the
level's registers.

## Outputs and their load

Every signal input and output of both levels, except a clock and an unread
input, has a port buffer of its own, `sg13g2_buf_2`, fixed at its pin before
global placement. In version 1.0 the buffers stayed where global placement put
them, and the top's outputs had `sg13g2_buf_8`. In the tile each buffer lies
at most 16.7 um from its pin, through at most 85.5 ohm in the slow SPEF, and
in the top at most 42.9 um, through at most 128.6 ohm (`make port-wires` on
`tile-finish-12` and `top-finish-8`).

Every output's clock-to-output table runs from 0.001 pF to 0.6 pF at both
levels. Each output can drive up to 0.6 pF, the limit of `sg13g2_buf_2`. A
larger load needs a buffer on the chip.

## Regenerating and checking

After a layout changes, run `make handoff-update` and commit the files it
copies here. The `rebuilt` check of each level's sign-off configuration fails
while a committed view differs from the one just built.

`make check-liberty` compares each view with its level's own timing on the
final database and the parasitics of the same corner. It takes six inputs
for setup, six for hold and six outputs, in each case the three with the
largest values and three spread over the rest, and compares both edges, the
outputs at the first load of each table above the pin's own capacitance
(0.047 pF) and at the largest (0.6 pF), with the input edge and the output
load that the table entry stands for. It fails beyond 5 ps, or 25 ps at the
largest load. The clock-to-output tables are timed by the same timer in the
same setting, so for those arcs the check shows that the re-timing worked
and is not an independent model of the wire. On the committed views it gave
these worst differences (`make check-liberty` on `tile-finish-12` and
`top-finish-8`, in the project checks of `make signoff` on `top-finish-8`):

| Level, corner | Setup | Hold | Clock to output, 0.047 pF | Clock to output, 0.6 pF |
|---|---|---|---|---|
| bce_tile, slow | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| bce_tile, typical | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| bce_tile, fast | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| bce_top, slow | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| bce_top, typical | 0.00 ps | 0.01 ps | 0.00 ps | 0.00 ps |
| bce_top, fast | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |

The check passes at every corner of both levels. Neither level has a path
from an input to an output, and neither view has a combinational arc.

## Spare cells and metal revision

Both levels hold spare cells, so that a fix after tape-out can change the
metal and via layers alone. The tile holds 16 clusters, 272 cells, and the top
68 clusters, 1,156 cells, each with its inputs on tie cells and its outputs
open. They are named `spare_` followed by the region, the cluster and the
cell, and are in the GDS and the netlists but in no scan chain.
`make spares LEVEL=bce_tile` (or `bce_top`) lists the spare cells of a routed
level by region, with the lower left corner of each in microns, its type and
its orientation. The specification, section Spare cells, gives the plan.

Bits 3:0 of the top's `ID` register hold the metal revision, 1 in version
1.1. Each bit comes from a pair of tie cells side by side,
`u_regs.u_revision.g_bit[N].u_high` (`sg13g2_tiehi`) and `u_low`
(`sg13g2_tielo`). The four pairs form one row beside the register port,
from (2,945.28, 1,141.56) um to (2,960.64, 1,145.34) um in `top-finish-8`.
To mark a metal revision, move the connection of each bit that changes to
the other cell of its pair on the metal and via layers. The Obelisk-BCE
interface, section Registers, gives the field.
