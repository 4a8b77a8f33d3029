# Placement stage
source flow/scripts/common.tcl
read_stage floorplan
set block [ord::get_db_block]

# Check the macros: each one fixed, inside the core and clear of every other
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $illegal]} {
  error "place: illegal macro placement:\n  [join $illegal "\n  "]"
}
puts "place: [llength $macros] macros fixed inside the core, none overlapping"

source flow/scripts/spares.tcl
insert_spares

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

# Free the registers that the floorplan fixed at macro and port pins, so that they can be
# legalized and sized with the rest
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: released $released registers fixed at pins"

# Stitch the scan chains by location, after the hardened blocks' chains where the RTL wires
# one to a scan_out port
scan_stitch $scan_chains $scan_edge $scan_block_chain_flops

# Put a buffer at every port, then repair slew, capacitance, fanout and setup. A level may
# name the cell that drives its outputs (output_buffer_cell); else the smallest buffer left.
if {[info exists output_buffer_cell]} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $output_buffer_cell
} else {
  buffer_ports
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement

# Repair once more what legalization cost, and legalize the changes
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check that every supply pin is on its net and that each grid reaches every cell and macro
global_connect
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "place: [llength $open_pins] supply pins are not connected: [lrange $open_pins 0 19]"
}
foreach net {VDD VSS} {
  set grid_report $build_dir/reports/place_grid_$net.rpt
  if {[catch {check_power_grid -net $net -error_file $grid_report} connected] || !$connected} {
    error "place: the $net grid does not reach every shape or cell ($connected, see $grid_report)"
  }
}

# Check that every endpoint is constrained and every register clocked, as the flow times them
set setup_report $build_dir/reports/place_check_setup.txt
if {![check_setup_but_spares $setup_report]} {
  error "place: unconstrained or unclocked paths:\n[exec cat $setup_report]"
}

write_stage place
report_stage place

# Check again in functional mode, which report_stage left set, then read the shift mode's
# constraints for names that match nothing
if {![check_setup_but_spares $setup_report]} {
  error "place: unconstrained or unclocked paths in functional mode:\n[exec cat $setup_report]"
}
read_sdc_checked $sdc_shift
puts "place: constraints of both modes match the design; no unconstrained endpoint or unclocked register"
