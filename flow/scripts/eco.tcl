# Routed-layout ECO stage
source flow/scripts/common.tcl
read_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]

# Extract the routed layout for both corners, as the finishing stage does, in a session of
# its own: extraction reorders the wires in the database, and the router then refuses the
# reordered ones (DRT-1010, a non-orthogonal wire on a port net of the tile)
proc extract_corners {odb name} {
  global build_dir capacitance_scale
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $build_dir/$name.spef
  exec openroad -exit -no_init -threads $::env(THREADS) flow/scripts/extract.tcl >$build_dir/logs/extract_$name.log 2>@1
  foreach corner {slow fast} {
    scale_spef $build_dir/$name.spef $build_dir/${name}_$corner.spef [dict get $capacitance_scale $corner]
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}
read_constraints
extract_corners $build_dir/route.odb eco_before
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_before_electrical.txt

# Note each cell's master and place, and each net's pins, to find what the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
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

# Repair slew, capacitance, setup and hold on the extracted wires, with buffering.
# repair_design finds the violations on the extracted wires, but sizes its buffering by the
# kit's wire figures. Where a level measured its long nets above those figures, it gives the
# ratio (eco_wire_capacitance_factor), and the repair reads wire capacitance that much higher
# while it runs; the extracted wires keep their own values throughout.
global_route -start_incremental
if {[info exists eco_wire_capacitance_factor]} {
  set scale $capacitance_scale
  dict for {corner value} $scale {
    dict set capacitance_scale $corner [expr {$value * $eco_wire_capacitance_factor}]
  }
  set_parasitics_model
  repair_design -slew_margin 10 -cap_margin 10
  set capacitance_scale $scale
  set_parasitics_model
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns

# Legalize the new and resized cells alone, with every other cell held in place. Letting
# legalization move the neighbours as well took 12 changed cells on tile-finish-5's routed
# database to 250 nets to route again, which the router had not cleared after an hour (39
# violations left, trial tile-eco-2); held, they took 30 nets.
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

# Take up the wires of every net on a new, resized or moved cell
set touched {}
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
# and of every net whose pins changed: buffering splits nets and repair swaps the pins of
# commutative inputs, both without moving a cell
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
puts "eco: [dict size $touched] nets on new, resized or moved cells to route again"
global_route -end_incremental -allow_congestion

# Route the touched nets and mend what routing leaves: take up the wires of every net in a
# remaining violation and route them again, keeping every other wire. On the tile one short
# on Metal2 outlasted 40 iterations of the router, whose later passes then took 15 minutes each.
proc violation_nets {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $names]]
}
# End the route at iteration 5 and each later round at iteration 3. On the tile a single
# crowded corner held each pass from the fifth on for 11 minutes, while the first four took
# the 38 rerouted nets from 571 violations to 98 (tile-finish-6).
set route_report $build_dir/reports/eco_drc_0.rpt
detailed_route -output_drc $route_report -droute_end_iter 5 -verbose 1
for {set round 1} {$round <= 1} {incr round} {
  lassign [violation_nets $route_report] violations names
  if {$violations == 0} break
  set ripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "eco: round $round, $violations router violations left; routing $ripped of their nets again"
  if {$ripped == 0} break
  set route_report $build_dir/reports/eco_drc_$round.rpt
  detailed_route -output_drc $route_report -droute_end_iter 3 -verbose 1
}
lassign [violation_nets $route_report] violations names
puts "eco: $violations router violations left"
file copy -force $route_report $build_dir/reports/eco_drc.rpt

# Keep the routed database where the ECO's routing left more violations than routing did.
# On the tile (tile-finish-6) the repair met setup on the extracted wires, but routing the
# 38 touched nets through the crowded corner beside the pins left 93 violations against the
# route stage's 26; rerouting their nets once left 271, and moving the cells under them 3,095.
lassign [violation_nets $build_dir/reports/route_drc.rpt] routed_violations routed_names
if {$violations > $routed_violations} {
  puts "eco: $violations violations against $routed_violations after routing; the routed database stands"
  file copy -force $build_dir/reports/route_drc.rpt $build_dir/reports/eco_drc.rpt
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  exit
}

# Level's own edits on the routed layout
if {[file exists $block_dir/eco.tcl]} {
  source $block_dir/eco.tcl
}

write_stage eco
extract_corners $build_dir/eco.odb eco_after
report_stage eco
