# Floorplan stage
source flow/scripts/common.tcl

# Read the netlist
read_lefs
read_libraries
read_verilog $build_dir/synth.v
link_design $design_top
set_flow_dont_use
read_constraints
set_parasitics_model

# Remove the buffers that ABC left; the placement repairs buffer what needs it
remove_buffers

# Swap in the scan flops now, since scan_replace crashes on IHP once the grid is built
scan_swap $scan_enable_port

# Share tie cells between neighbouring register bits
share_tie_cells sg13g2_tiehi L_HI 8
share_tie_cells sg13g2_tielo L_LO 8

# Lay out the level
source $block_dir/floorplan.tcl
set_layers

write_stage floorplan
report_stage floorplan
