# Routing stage
source flow/scripts/common.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints

# Leave room on the crowded lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Let global routing, and the antenna repair's incremental routes, end with a few
# overflowing gcells, which detailed routing clears. On the tile the antenna repair stopped
# on congestion next to the pins.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt \
  -allow_congestion

# Repair slew, capacitance, setup and hold on the global routes, with buffering, and route
# the changes globally again. Slew and capacitance are repaired with 30% to spare, since the
# routed nets came out longer: without it sign-off found 71 pins over their capacitance limit
# on the top (up to 462 fF against 300) and 11 over their slew limit (top-trial-c). Sizing alone left long nets unbuffered: the tile's template
# bank net of 0.212 pF (tile-finish-5) and the top's 96 capacitance misses (top-signoff-3).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $route_setup_margin_ns -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental

# Repair antennas with the kit's diode, then route in detail
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
# Stop before the router's stubborn-tile passes: on the tile they began at iteration 27,
# took up to 16 minutes each from iteration 43 on, and did not clear the last short. The
# ECO stage routes the nets of any violation left again.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 26 -verbose 1

# Repair the antennas that the detailed routes still break, which the global routes hid,
# and route the diodes in
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 16 -verbose 1
}

write_stage route
report_stage route
