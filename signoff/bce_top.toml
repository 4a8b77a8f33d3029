include = "signoff/bce_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bce_top/synth.v"
odb = "build/bce_top/final.odb"
gds = "build/bce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/bce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/bce_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "bce_tile"
lef = "build/bce_tile/views/bce_tile.lef"
gds = "build/bce_tile/final.gds"
lib = { slow = "build/bce_tile/views/bce_tile_slow.lib", typical = "build/bce_tile/views/bce_tile_typ.lib", fast = "build/bce_tile/views/bce_tile_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 63:60 of a stream beat are ignored (specification, section Ring and segments; interface, section Sample stream)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
