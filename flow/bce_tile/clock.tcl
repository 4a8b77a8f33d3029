# Tile clock tree

# Move the three clock gates to the clock pin, where the plan puts the root gate and the
# template bank gates beside it; the spare clock gates stay where they are fixed
set block [ord::get_db_block]
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {[$clock_pin xMin] - 30 * [$block getDbUnitsPerMicron]}]
set pin_y [$clock_pin yMin]
set offset 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} continue
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth]}] [expr {$pin_y + $offset}]
  set offset [expr {$offset + 4 * [[$inst getMaster] getHeight]}]
}
detailed_placement

# Build the tree with leaves of eight at most, since the kit's fanout limit binds the clock too
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
