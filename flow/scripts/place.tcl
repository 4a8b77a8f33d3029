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

# Buffer every port but the scan ports, which stitching rewires, and fix each buffer at its
# own pin. Placed where global placement put them, the output buffers of version 1.0 lay
# 45 to 163 ohm of wire from their pins, a delay into the chip's load that the timing views
# leave out (up to 208 ps at 2.4 pF, top-finish-5).
source flow/scripts/port_buffers.tcl
set input_buffer_cell sg13g2_buf_2
if {![info exists output_buffer_cell]} {
  set output_buffer_cell sg13g2_buf_2
}
buffer_ports_where {^scan_(in|out)\[} 0 $input_buffer_cell $output_buffer_cell
place_port_buffers $output_buffer_cell $input_buffer_cell

# Put in the spare cells, clear of the port buffers
source flow/scripts/spares.tcl
insert_spares

# Hold the scan ports' nets through global placement. The timing-driven placer's repair
# buffers long nets and keeps the buffers: at the top it drove each scan input that feeds a
# tile's chain through a buffer 850 um from the pin, which then stood as the port's buffer
# (trial top-place-s11-e).
set scan_port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && $net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend scan_port_nets $net
  }
}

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
foreach net $scan_port_nets {
  $net setDoNotTouch 0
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

# Buffer the scan ports and fix their buffers at the pins too
buffer_ports_where {^scan_(in|out)\[} 1 $input_buffer_cell $output_buffer_cell
set unbuffered [place_port_buffers $output_buffer_cell $input_buffer_cell]
if {[llength $unbuffered]} {
  error "place: ports without a buffer: $unbuffered"
}

# Repair slew, capacitance, fanout and setup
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
