# Stage session setup

set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block_name"}]
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block_name"}]
source $block_dir/setup.tcl
source flow/scripts/scan.tcl
source flow/scripts/ties.tcl

set_thread_count $::env(THREADS)

# Kit libraries by corner
set cell_libs(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

proc read_lefs {} {
  global platform macro_lefs
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# The kit's SRAM Liberty gives its outputs' max_capacitance in farads ("6.4e-14") where the
# library's unit is the picofarad, which stops repair (RSZ-0169). Read a run-time copy with
# the value in picofarads instead.
proc macro_liberty {path} {
  global build_dir
  set file [open $path]
  set text [read $file]
  close $file
  set fixed 0
  while {[regexp {max_capacitance\s*:\s*"([0-9.]+e-1[0-9])"} $text match farads]} {
    set text [string map [list $match "max_capacitance : [expr {$farads * 1e12}]"] $text]
    set fixed 1
  }
  if {!$fixed} {
    return $path
  }
  file mkdir $build_dir/liberty
  set copy $build_dir/liberty/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Read Liberty for the slow and fast corners, or for one corner alone
proc read_libraries {{corners {slow fast}}} {
  global cell_libs macro_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $cell_libs($corner)
      foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner $corner [macro_liberty $lib]
      }
    }
  } else {
    read_liberty $cell_libs($corners)
    foreach lib [dict get $macro_libs $corners] {
      read_liberty [macro_liberty $lib]
    }
  }
}

# Read an SDC file and stop on any object that it names and the design lacks. The reader
# only warns there (STA-0349, STA-0351, STA-0361, STA-0363, STA-0366 and the like) and the
# constraint is then silently lost.
proc read_sdc_checked {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message options]
  set log [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }
  set unmatched [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names in $path match nothing:\n[join $unmatched \n]"
  }
}

# Read the flow's constraints: the functional SDC with scan_en and test_mode left free, so
# that shift paths get hold repair too
proc read_constraints {} {
  global sdc_func
  set ::flow_scan_free 1
  read_sdc_checked $sdc_func
}

# Sign-off extracts the slow corner at 1.12 times the rules' nominal capacitance and the
# fast corner at 0.88 times. The flow estimates and extracts each corner the same way, since
# at nominal capacitance the tile's flow read 0.4 ns more setup slack than sign-off.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Estimate wires with the kit's figures scaled for each corner, and clock wires on the
# level's clock layer where its setup names one
proc set_parasitics_model {{corners {slow fast}}} {
  global platform clock_wire_layer capacitance_scale
  set file [open $platform/setRC.tcl]
  set model [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set scaled [regsub -all {(-capacitance\s+)([0-9.eE+-]+)} $model "\\1\[expr {\\2 * $scale}\]"]
    if {[llength $corners] > 1} {
      set scaled [regsub -all -line {^(\s*set_(layer|wire)_rc)\s} $scaled "\\1 -corner $corner "]
    }
    eval $scaled
    if {[info exists clock_wire_layer]} {
      if {[llength $corners] > 1} {
        set_wire_rc -corner $corner -clock -layer $clock_wire_layer
      } else {
        set_wire_rc -clock -layer $clock_wire_layer
      }
    }
  }
}

# Write a copy of a SPEF with every capacitance scaled, for one corner
proc scale_spef {path copy scale} {
  set in [open $path]
  set out [open $copy w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line match section]} {
      set scaled [expr {$section eq "D_NET"}]
    } else {
      set scaled [expr {$section eq "CAP"}]
    }
    if {$scaled && [regexp {^(.*\s)([0-9.]+(?:[eE][+-]?[0-9]+)?)\s*$} $line match head value]} {
      set line "$head[format %.6g [expr {$value * $scale}]]"
    }
    puts $out $line
  }
  close $in
  close $out
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Cells that repair and the tree must not add: clock gates and latches (only the RTL's
# wrappers place them), the platform's barred flop, fill, decap and antenna cells, and those
# that a level's setup bars from its repairs (repair_dont_use)
proc set_flow_dont_use {} {
  global repair_dont_use
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl?r* sg13g2_dlh* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
  if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
  }
}

# Open the previous stage's database with timing
proc read_stage {stage {corners {slow fast}}} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_libraries $corners
  set_flow_dont_use
  read_constraints
  set_parasitics_model $corners
  set_layers
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# Report slack at the slow corner, with the SDC's derates and uncertainty: first as the flow
# sees it (scan enable and test mode free), then in functional mode (both held low)
proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.txt
  set slow [sta::find_scene slow]
  set flow_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set flow_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $build_dir/reports/${stage}_setup_flow.txt
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      set_case_analysis 0 [get_ports $port]
    }
  }
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set lines [list \
    "stage $stage" \
    "setup_wns_slow_ns [format %.3f $setup_wns]" \
    "setup_tns_slow_ns [format %.3f $setup_tns]" \
    "flow_setup_wns_slow_ns [format %.3f $flow_wns]" \
    "flow_setup_tns_slow_ns [format %.3f $flow_tns]" \
    "cells $cells" \
    "cell_area_um2 [format %.1f $area]"]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $build_dir/reports/${stage}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_electrical.txt
}

# Fix the port buffers again ahead of each legalization. A repair that works on a cell leaves
# it placed but not fixed: after the route stage of tile-finish-10 the buffer of scan_out[1]
# was no longer fixed. A port buffer is the only cell on a dont_touch port net, named by
# buffer_ports.
proc hold_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

if {[info commands detailed_placement] ne "" && [info commands detailed_placement_loose] eq ""} {
  rename detailed_placement detailed_placement_loose
  proc detailed_placement {args} {
    hold_port_buffers
    detailed_placement_loose {*}$args
  }
}
