# Flat timing across the hierarchy

# Run from the repository root, one corner and one mode a session: with several corners
# loaded, OpenSTA mixes their clock latencies.
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set sdc constraints/$mode/$level.sdc
set result_file $out_dir/${mode}_$corner.result
file mkdir $out_dir
file delete -force $result_file

# The top holds four tiles, each read from the tile's own netlist and parasitics
set inputs [list $netlist $spef $sdc]
if {$level eq "bce_top"} {
  set tile_netlist $::env(FLAT_TILE_NETLIST)
  set tile_spef $::env(FLAT_TILE_SPEF)
  lappend inputs $tile_netlist $tile_spef
}

puts "flat_sta: $level, $mode mode, $corner corner"

# Kit views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib

# Stop on a missing input before reading anything
foreach path [concat $cell_lib $sram_lib $inputs] {
  if {![file readable $path]} {
    error "flat_sta: missing input $path"
  }
}

# Give the SRAM's max_capacitance in picofarads. Some releases of its Liberty write it in
# farads ("6.4e-14") against a picofarad unit, which reads as a limit 1e12 times too large.
proc picofarad_liberty {path copy_dir} {
  set file [open $path]
  set text [read $file]
  close $file
  set fixed 0
  while {[regexp {max_capacitance\s*:\s*"([0-9.]+e-1[0-9])"} $text match farads]} {
    set text [string map [list $match "max_capacitance : [expr {$farads * 1e12}]"] $text]
    incr fixed
  }
  if {!$fixed} {
    return $path
  }
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "flat_sta: $path gives max_capacitance in farads, read from $copy"
  return $copy
}

# Run a step and stop on any warning that it prints. The netlist, parasitics and SDC
# readers only warn about a name that matches nothing, and the object is then left out.
proc strict {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    return -options $options $message
  }
  set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $log]
  if {[llength $warnings]} {
    error "flat_sta: $label gave [llength $warnings] warnings:\n[join [lrange $warnings 0 19] \n]"
  }
}

read_liberty $cell_lib
read_liberty [picofarad_liberty $sram_lib $out_dir/liberty]

# Link the netlists, so that each tile is its own gates and wires
strict "netlists" {
  if {$level eq "bce_top"} {
    read_verilog $tile_netlist
  }
  read_verilog $netlist
  link_design $level
}
set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == bce_tile"] {
  if {![get_property $cell is_hierarchical]} {
    error "flat_sta: [get_full_name $cell] is a black box, not the tile's netlist"
  }
  lappend tiles [get_full_name $cell]
}
if {$level eq "bce_top" && [llength $tiles] != 4} {
  error "flat_sta: the top holds [llength $tiles] tiles, not 4"
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
puts "flat_sta: [llength $tiles] tiles ([join $tiles {, }]) linked flat, $leaf_count leaf instances"

# Read the parasitics before the constraints, which measure the clock latency
strict "parasitics" {
  read_spef $spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
puts "flat_sta: parasitics as the flow wrote them for this corner"

# Read the mode's constraints as sign-off does, with the built tree
set ::clock_tree_built 1
strict "constraints" {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Check that every driver with a load has its parasitics. Unused SRAM outputs and input
# bits drive nothing and need none.
proc has_load {name} {
  set pin [sta::get_port_pin_error "driver" $name]
  set others [$pin connected_pin_iterator]
  set loaded 0
  while {[$others has_next]} {
    if {[[$others next] is_load]} {
      set loaded 1
    }
  }
  $others finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "flat_sta: report_parasitic_annotation gave no count:\n$annotation"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {[has_load $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set file [open $out_dir/${mode}_${corner}_annotation.txt w]
puts -nonewline $file $annotation
close $file
puts "flat_sta: [llength $unannotated] loaded drivers without parasitics, $unloaded unloaded left aside"
foreach name [lrange $unannotated 0 9] {
  puts "flat_sta: no parasitics at $name"
}

# Collect slack, total negative slack and failing endpoints for setup and hold
proc figures {min_max} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set failing [sta::endpoint_violation_count $min_max]
  return [list [format %.3f $slack] [format %.3f $tns] $failing]
}
lassign [figures max] setup_wns setup_tns setup_failing
lassign [figures min] hold_wns hold_tns hold_failing

# Keep the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $out_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $out_dir/${mode}_${corner}_hold.txt

set file [open $result_file w]
puts $file "$mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $unannotated]"
close $file
puts "flat_sta: setup $setup_wns ns (tns $setup_tns, $setup_failing failing), hold $hold_wns ns (tns $hold_tns, $hold_failing failing)"

# Report the buses between the center and each tile: worst slack through each tile's window,
# threshold, template and metric pins, and the worst slew at those pins
if {$level eq "bce_top"} {
  set file [open $out_dir/${mode}_${corner}_tile_ports.txt w]
  puts $file [format "%-8s %-14s %6s %10s %10s" tile bus pins slack_ns slew_ns]
  foreach tile $tiles {
    foreach bus {win_taps win_threshold win_valid tpl_* met_value met_hit met_valid} {
      set pins [get_pins -quiet $tile/$bus*]
      if {![llength $pins]} {
        error "flat_sta: no pins $tile/$bus"
      }
      set slew 0.0
      foreach pin $pins {
        set port [get_property $pin lib_pin_name]
        foreach net [concat [get_nets -quiet -of_objects $pin] [get_nets -quiet $tile/$port]] {
          foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical]} {
              set slew [expr {max($slew, [get_property $other slew_max])}]
            }
          }
        }
      }
      if {$slew == 0.0} {
        error "flat_sta: no slew found at the pins $tile/$bus"
      }
      set path [find_timing_paths -through $pins -path_delay max -group_path_count 1]
      set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
      puts $file [format "%-8s %-14s %6d %10s %10.3f" $tile $bus [llength $pins] $slack $slew]
    }
  }
  close $file
  puts "flat_sta: tile bus report in $out_dir/${mode}_${corner}_tile_ports.txt"
}
