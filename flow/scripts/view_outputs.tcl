# Clock-to-output tables of a timing view, timed again

# Time each clock-to-output arc of a view again at every load of its table, with the port's
# extracted net. write_timing_model gives an output the driving cell's own table, as if the
# load sat on that cell's pin, and so leaves out the wire from the cell to the pin. In
# tile-finish-10 that wire, about 45 ohm of vias with the buffer at its pin and 89 ohm where
# the route detoured, made the level's own timing up to 37 ps slower than the view at 0.6 pF.
# Run one corner a session, after views.tcl, from the final layout.
source flow/scripts/common.tcl
set corner $::env(VIEW_CORNER)
set liberty $build_dir/views/${design_top}_$corner.lib
set spef [expr {$corner eq "typ" ? "$build_dir/final.spef" : "$build_dir/final_$corner.spef"}]
foreach path [list $liberty $build_dir/final.odb $spef] {
  if {![file readable $path]} {
    error "view_outputs: missing input $path"
  }
}

# Open the level as its view session does: functional constraints with scan enable free and
# no drivers at the ports, clocks propagated after reading, so that the port delays keep no
# reference pin and can be taken off
set ::flow_views 1
set ::flow_scan_free 1
read_db $build_dir/final.odb
read_libraries $corner
read_sdc_checked $sdc_func
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}
set_load 0 [all_outputs]
set_input_transition 0 [all_inputs]

proc liberty_arcs {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set arcs {}
  set pin ""
  set direction ""
  set type ""
  set table ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set capacitance 0.0
      set related ""
      set type ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$direction eq "output" && $type eq "rising_edge" && $table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
      set loads [split [string map {" " ""} $index] ,]
    } elseif {$direction eq "output" && $type eq "rising_edge" && $table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      lappend arcs [dict create pin $pin capacitance $capacitance related $related table $table \
        loads $loads values [split [string map {" " ""} $values] ,] line $number]
      set table ""
    }
    incr number
  }
  return [list $lines $arcs]
}

proc retime_outputs {liberty spef} {
  lassign [liberty_arcs $liberty] lines arcs
  if {![llength $arcs]} {
    error "view_outputs: no clock-to-output arc in $liberty"
  }
  set loads [dict get [lindex $arcs 0] loads]
  set ports [dict create]
  foreach arc $arcs {
    if {[dict get $arc loads] ne $loads} {
      error "view_outputs: the output tables of $liberty differ in their loads"
    }
    dict set ports [dict get $arc pin] [list [dict get $arc capacitance] [dict get $arc related]]
  }

  # Time every port with nothing but the clock and its load
  foreach clock [all_clocks] {
    unset_output_delay -clock $clock [all_outputs]
  }
  dict for {port entry} $ports {
    set_output_delay 0 -clock [get_clocks [lindex $entry 1]] [get_ports $port]
  }

  # Each load of the table on every port at once, then the parasitics again, since a new
  # port load drops the parasitics of the port's net
  set measured [dict create]
  set position 0
  foreach load $loads {
    dict for {port entry} $ports {
      set_load [expr {max(0.0, $load - [lindex $entry 0])}] [get_ports $port]
    }
    read_spef $spef
    dict for {port entry} $ports {
      if {$load < [lindex $entry 0]} continue
      set clock [get_clocks [lindex $entry 1]]
      foreach edge {rise fall} {
        set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay max \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          error "view_outputs: no path from [lindex $entry 1] to $port"
        }
        set worst [lindex $ends 0]
        foreach end $ends {
          if {[$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        dict set measured $port cell_$edge $position [sta::time_sta_ui [$worst data_arrival_time]]
        dict set measured $port ${edge}_transition $position [get_property [get_ports $port] slew_max_$edge]
      }
    }
    incr position
  }

  # Write the measured delays and slews over the tables. Entries below the pin's own
  # capacitance, which no external load reaches, move with the first entry above it.
  set changed 0
  set largest 0.0
  foreach arc $arcs {
    set port [dict get $arc pin]
    set table [dict get $arc table]
    set values [dict get $arc values]
    set first -1
    for {set index 0} {$index < [llength $loads]} {incr index} {
      if {[dict exists $measured $port $table $index]} {
        set first $index
        break
      }
    }
    if {$first < 0} {
      error "view_outputs: $port has more capacitance than its table's largest load"
    }
    set shift [expr {[dict get $measured $port $table $first] - [lindex $values $first]}]
    set new {}
    for {set index 0} {$index < [llength $loads]} {incr index} {
      if {[dict exists $measured $port $table $index]} {
        set value [dict get $measured $port $table $index]
      } else {
        set value [expr {[lindex $values $index] + $shift}]
      }
      if {[string match cell_* $table]} {
        set largest [expr {max($largest, abs($value - [lindex $values $index]))}]
      }
      lappend new [format %.5f $value]
    }
    set number [dict get $arc line]
    set line [lindex $lines $number]
    regexp {^(\s*)} $line -> indent
    lset lines $number "${indent}values(\"[join $new ,]\");"
    incr changed
  }
  set lines [linsert $lines 1 "/* Clock-to-output tables timed again on the extracted layout by flow/scripts/view_outputs.tcl */"]
  set file [open $liberty w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "view_outputs: [llength $arcs] output tables timed again at [llength $loads] loads, delays moved by up to [format %.1f [expr {$largest * 1000}]] ps"
}

retime_outputs $liberty $spef
