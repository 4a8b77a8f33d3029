# Top timing ECO
source flow/scripts/common.tcl
read_stage finish
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/final.spef

# Repair the remaining setup and hold misses on the extracted layout
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental

# Route the touched nets again and fill
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_stage eco
report_stage eco
