# Clock tree stage
source flow/scripts/common.tcl
read_stage place

# Build the tree as the level's clock script says
source $block_dir/clock.tcl
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair fanout and slew again, setup with a margin for routing, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
report_stage cts
report_clock_skew > $build_dir/reports/cts_skew.txt
report_worst_slack -min > $build_dir/reports/cts_hold.txt
