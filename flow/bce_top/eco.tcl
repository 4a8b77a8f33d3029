# Top ECO edits on the routed layout

# Repair the antennas that the rerouted nets break again, and route the diodes in. In trial
# top-trial-c the stage's reroute left four nets over the ratio (up to 638, against 200).
proc repair_eco_antennas {name} {
  global build_dir
  set route_report ""
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
    check_placement -verbose
    set route_report $build_dir/reports/${name}_$round.rpt
    detailed_route -output_drc $route_report -droute_end_iter 5 -verbose 1
  }
  return $route_report
}
set antenna_report [repair_eco_antennas eco_antenna_drc]
if {$antenna_report ne ""} {
  file copy -force $antenna_report $build_dir/reports/eco_drc.rpt
}

# Repair the pins that the ECO's routing took over their capacitance or slew limit, on the
# wires extracted again. The repair above leaves a pin at up to 90% of its limit, and a reroute
# can add more than that: in top-finish-7, tpl_wdata[4] (1.7 mm from the register block to the
# tiles) went from 0.54 to 0.61 pF against the 0.60 pF of its flop.
write_db $build_dir/eco_routed.odb
extract_corners $build_dir/eco_routed.odb eco_routed
file delete $build_dir/eco_routed.odb
set electrical $build_dir/reports/eco_routed_electrical.txt
report_check_types -max_slew -max_capacitance -violators > $electrical
set file [open $electrical]
set misses [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts "eco: $misses slew or capacitance misses on the routed wires"

if {$misses > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Buffer with the same wire figures as the repair above
  global_route -start_incremental
  set scale $capacitance_scale
  dict for {corner value} $scale {
    dict set capacitance_scale $corner [expr {$value * $eco_wire_capacitance_factor}]
  }
  set_parasitics_model
  repair_design -slew_margin 10 -cap_margin 10
  set capacitance_scale $scale
  set_parasitics_model

  # Legalize the new cells alone
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take up the wires of the nets that the repair changed
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets of the electrical repair to route again"
  global_route -end_incremental -allow_congestion

  # Route them, then the antennas again
  set route_report $build_dir/reports/eco_electrical_drc.rpt
  detailed_route -output_drc $route_report -droute_end_iter 5 -verbose 1
  set antenna_report [repair_eco_antennas eco_electrical_antenna_drc]
  if {$antenna_report ne ""} {
    set route_report $antenna_report
  }
  lassign [violation_nets $route_report] violations names
  puts "eco: $violations router violations left after the electrical repair"
  file copy -force $route_report $build_dir/reports/eco_drc.rpt
}
