# Placement stage
source flow/scripts/common.tcl
read_stage floorplan

# Place globally, timing-driven where the placer manages it
set placed 0
if {$place_timing_driven} {
  if {[catch {global_placement -timing_driven -density $place_density} message]} {
    puts "place: timing-driven placement failed ($message), placing by wire length"
  } else {
    set placed 1
  }
}
if {!$placed} {
  global_placement -density $place_density
}

# Stitch the scan chains by location
scan_stitch $scan_chains $scan_edge

# Put a buffer at every port, then repair slew, capacitance, fanout and setup
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage place
report_stage place
