# Floorplan and scan check

# Check every level in a session of its own, since a session holds one database
if {![info exists ::env(LEVEL)]} {
  set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "bce_tile bce_top"}]
  set failed 0
  foreach level $levels {
    puts "check_floorplan: $level"
    if {[catch {exec env LEVEL=$level openroad -exit -no_init -threads 1 [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "check_floorplan: FAIL"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl
source flow/scripts/scan.tcl

set misses 0
proc miss {message} {
  global level misses
  puts "  MISS $level: $message"
  incr misses
}
proc pass {message} {
  global level
  puts "  ok   $level: $message"
}

# Read the placed database, or the one named in CHECK_DB
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/place.odb"}]
set floorplanned build/$level/floorplan.odb
foreach path [list $placed $floorplanned] {
  if {![file exists $path]} {
    puts "  MISS $level: $path is missing"
    exit 1
  }
}
read_db $placed
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: the floorplan within 2 points of the starting target, the placement at most
# 12 points above it
proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} continue
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {$cells / ([$core dx] * double([$core dy]))}]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplanned
set start [utilization [[$start_db getChip] getBlock]]
set now [utilization $block]
if {abs($start - $core_utilization) > 0.02} {
  miss "starting utilization [format %.3f $start] is not within 0.02 of $core_utilization"
} else {
  pass "starting utilization [format %.3f $start] (target $core_utilization)"
}
if {$now > $core_utilization + 0.12} {
  miss "placed utilization [format %.3f $now] is over [expr {$core_utilization + 0.12}]"
} else {
  pass "placed utilization [format %.3f $now]"
}

# Aspect ratio of the core
set aspect [expr {[$core dy] / double([$core dx])}]
if {abs($aspect - $core_aspect) > 0.02} {
  miss "core aspect (height / width) [format %.3f $aspect] is not $core_aspect"
} else {
  pass "core aspect [format %.3f $aspect]"
}

# Pin sides and layers
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
proc expected_side {name} {
  global level
  if {$level eq "bce_tile"} {
    return east
  }
  if {[regexp {^(core_clk|core_rst_n|s_axis_)} $name]} { return west }
  if {[regexp {^(hit_|reg_)} $name]} { return east }
  if {[regexp {^(scan_|test_mode)} $name]} { return south }
  return unknown
}
set wrong_side 0
set wrong_layer 0
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$side ne [expected_side $name]} {
    if {$wrong_side < 5} {
      miss "pin $name on the $side edge, not [expected_side $name]"
    }
    incr wrong_side
  }
  set layer [pin_layer $bterm]
  if {$level eq "bce_tile" && $layer ne $pin_layer} {
    if {$wrong_layer < 5} {
      miss "pin $name on $layer, not $pin_layer"
    }
    incr wrong_layer
  }
  lappend signal_pins $bterm
}
if {$wrong_side == 0} {
  pass "[llength $signal_pins] signal pins on their edges"
} elseif {$wrong_side > 5} {
  miss "$wrong_side pins in all on a wrong edge"
}

# Tile pins: two tracks apart at least, over the share of the east edge that the setup gives
if {$level eq "bce_tile"} {
  set ys {}
  foreach bterm $signal_pins {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set ys [lsort -integer $ys]
  set closest [expr {[$die dy]}]
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set closest [expr {min($closest, $high - $low)}]
  }
  set span [expr {([lindex $ys end] - [lindex $ys 0]) / double([$die dy])}]
  if {[um $closest] < $pin_tracks * 0.42 - 0.001} {
    miss "tile pins [format %.2f [um $closest]] um apart, under $pin_tracks tracks"
  } else {
    pass "tile pins at least [format %.2f [um $closest]] um apart"
  }
  if {abs($span - $pin_span) > 0.10} {
    miss "tile pins span [format %.0f [expr {100 * $span}]]% of the east edge, not about [expr {int(100 * $pin_span)}]%"
  } else {
    pass "tile pins span [format %.0f [expr {100 * $span}]]% of the east edge"
  }
}

# Port buffers at their pins. Every signal port but a clock or an unread input has one
# buffer on its net, placed within a bound of its pin. Across the edge the bound is the gap
# from the die edge to the core plus the deepest stack of buffers: on the east and west edges
# the most pins in one row times the widest port buffer, on the south and north edges one
# row for each pin within a buffer's width of another. Along the edge it is one row height,
# or one buffer width on the south and north edges, plus the distance from a pin beside the
# rows, as over a macro's halo, to the nearest row that meets its edge.
set port_buffers {}
set widest 0
set unbuffered {}
foreach bterm $signal_pins {
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  set buffer ""
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set buffer [lindex $iterms 0]
  }
  if {$buffer eq ""} {
    set clock [expr {[llength $iterms] && [string match *clk* [$bterm getName]]}]
    set unread [expr {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 0}]
    if {!$clock && !$unread} {
      lappend unbuffered [$bterm getName]
    }
    continue
  }
  lappend port_buffers $bterm $buffer
  set widest [expr {max($widest, [[[$buffer getInst] getMaster] getWidth])}]
}
if {[llength $unbuffered]} {
  miss "[llength $unbuffered] ports without a port buffer: [lrange $unbuffered 0 9]"
}
if {[llength $port_buffers]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stacks [dict create]
  foreach {bterm buffer} $port_buffers {
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend stacks $side [list $center_x $center_y]
  }
  set bounds [dict create]
  dict for {side centers} $stacks {
    set most 0
    foreach center $centers {
      lassign $center x y
      set count 0
      foreach other $centers {
        lassign $other other_x other_y
        if {$side in {east west}} {
          set near [expr {($other_y - [$core yMin]) / $row_height == ($y - [$core yMin]) / $row_height}]
        } else {
          set near [expr {abs($other_x - $x) < $widest}]
        }
        incr count $near
      }
      set most [expr {max($most, $count)}]
    }
    switch $side {
      east { set gap [expr {[$die xMax] - [$core xMax]}] }
      west { set gap [expr {[$core xMin] - [$die xMin]}] }
      south { set gap [expr {[$core yMin] - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - [$core yMax]}] }
      default { set gap 0 }
    }
    if {$side in {east west}} {
      dict set bounds $side [expr {$gap + $most * $widest + $row_height}]
    } else {
      dict set bounds $side [expr {$gap + $most * $row_height + $widest}]
    }
  }
  # A pin beside the rows, as over a macro's halo, adds its distance to the nearest row that
  # meets its edge
  proc row_offset {bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [pin_side $bterm]
    set nearest ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      switch $side {
        south { if {[$row_box yMin] != [$core yMin]} continue }
        north { if {[$row_box yMax] != [$core yMax]} continue }
        east { if {[$row_box xMax] + [[$row getSite] getWidth] <= [$core xMax]} continue }
        west { if {[$row_box xMin] - [[$row getSite] getWidth] >= [$core xMin]} continue }
      }
      if {$side in {south north}} {
        set offset [expr {$x < [$row_box xMin] ? [$row_box xMin] - $x : ($x > [$row_box xMax] ? $x - [$row_box xMax] : 0)}]
      } else {
        set offset [expr {$y < [$row_box yMin] ? [$row_box yMin] - $y : ($y > [$row_box yMax] ? $y - [$row_box yMax] : 0)}]
      }
      if {$nearest eq "" || $offset < $nearest} {
        set nearest $offset
      }
    }
    return [expr {$nearest eq "" ? 0 : $nearest}]
  }

  set distances {}
  set far 0
  set largest_offset 0
  foreach {bterm buffer} $port_buffers {
    set pin_box [$bterm getBBox]
    set buffer_box [$buffer getBBox]
    set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$buffer_box xMin] + [$buffer_box xMax]) / 2) \
      + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$buffer_box yMin] + [$buffer_box yMax]) / 2)}]
    lappend distances $distance
    set offset [row_offset $bterm]
    set largest_offset [expr {max($largest_offset, $offset)}]
    set bound [expr {[dict get $bounds [pin_side $bterm]] + $offset}]
    if {$distance > $bound} {
      if {$far < 5} {
        miss "buffer [[$buffer getInst] getName] of [$bterm getName] is [format %.2f [um $distance]] um from its pin, over [format %.2f [um $bound]] um"
      }
      incr far
    }
  }
  set distances [lsort -integer $distances]
  set median [lindex $distances [expr {[llength $distances] / 2}]]
  set limits {}
  dict for {side bound} $bounds {
    lappend limits "$side [format %.2f [um $bound]]"
  }
  if {$far == 0} {
    pass "[expr {[llength $port_buffers] / 2}] port buffers within their bound of their pins (worst [format %.2f [um [lindex $distances end]]] um, median [format %.2f [um $median]] um; bounds [join $limits {, }] um, plus up to [format %.2f [um $largest_offset]] um for pins beside the rows)"
  } else {
    miss "$far port buffers beyond their bound (bounds [join $limits {, }] um)"
  }
} else {
  miss "no port buffer found"
}

# Supply pins on the supply pin layer, and nothing on a layer above the level's own
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    set layer [pin_layer $bterm]
    if {$layer ni $supply_layers} {
      lappend supply_layers $layer
    }
  }
}
if {$supply_layers ne [list $supply_pin_layer]} {
  miss "supply pins on {$supply_layers}, not $supply_pin_layer"
} else {
  pass "supply pins on $supply_pin_layer"
}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set highest_allowed [lsearch $layer_order $supply_pin_layer]
set over {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set name [$layer getName]
      if {[lsearch $layer_order $name] > $highest_allowed && $name ni $over} {
        lappend over $name
      }
    }
  }
}
if {[llength $over]} {
  miss "supply wiring on {$over}, above $supply_pin_layer"
} else {
  pass "no supply wiring above $supply_pin_layer"
}

# Routing layers: the flow's top signal layer is the limit's
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limit_text -> limit_top
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limit_text -> limit_supply
if {[lindex $signal_layers end] ne $limit_top || $top_routing_layer ne $limit_top || [lindex $clock_layers end] ne $limit_top} {
  miss "routing up to [lindex $signal_layers end] (detail $top_routing_layer), the limit is $limit_top"
} else {
  pass "signal and clock routing up to $limit_top"
}
if {$supply_pin_layer ne $limit_supply} {
  miss "supply pins on $supply_pin_layer, the limit is $limit_supply"
}

# Macros: orientation, rows, halos and the tile channel
if {$level eq "bce_top"} {
  lassign $macro_halo_um halo_x halo_y
  proc find_macro {path} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isBlock] && ($name eq $path || [string equal -length [string length "$path."] "$path." $name])} {
        return $inst
      }
    }
    return ""
  }
  set macros {}
  foreach path $sram_north {
    lappend macros $path R0 north
  }
  foreach path $sram_south {
    lappend macros $path MX south
  }
  dict for {path site} $tile_sites {
    lassign $site side row orientation
    lappend macros $path $orientation $row
  }
  set boxes {}
  foreach {path orientation row} $macros {
    set inst [find_macro $path]
    if {$inst eq ""} {
      miss "no macro $path"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      miss "$path is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$path is not fixed"
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set upper [expr {$middle > ([$core yMin] + [$core yMax]) / 2}]
    if {$upper != ($row eq "north")} {
      miss "$path is not in the $row half"
    }
    dict set boxes $path $box
  }
  pass "macro orientations checked: SRAMs north R0, south MX, tiles [dict values $tile_sites]"

  # SRAM pins face the core: the pin edge is the bottom for R0 and the top for MX
  foreach {path orientation row} $macros {
    if {![string match *ram* $path] || ![dict exists $boxes $path]} continue
    set box [dict get $boxes $path]
    set near_core [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
    set pins_edge ""
    set inst [find_macro $path]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "A_CLK"} {
        set pin [$iterm getBBox]
        set pins_edge [expr {abs([$pin yMin] - $near_core) < 2 * $microns || abs([$pin yMax] - $near_core) < 2 * $microns}]
      }
    }
    if {$pins_edge ne "1"} {
      miss "$path has its pins away from the core"
    }
  }

  # Tile channels of at most 50 um, with routing alone
  foreach {north south} {u_tile0 u_tile1 u_tile2 u_tile3} {
    if {![dict exists $boxes $north] || ![dict exists $boxes $south]} continue
    set north_box [dict get $boxes $north]
    set south_box [dict get $boxes $south]
    set channel [um [expr {[$north_box yMin] - [$south_box yMax]}]]
    if {$channel > 50.0 || $channel < 0} {
      miss "channel between $north and $south is [format %.1f $channel] um"
    } else {
      pass "channel between $north and $south is [format %.1f $channel] um"
    }
    set buffers 0
    set logic 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap|antennanp)} $master]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [$south_box xMin] && [$cell xMin] < [$south_box xMax] &&
          [$cell yMax] > [$south_box yMax] && [$cell yMin] < [$north_box yMin]} {
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          incr buffers
        } else {
          incr logic
        }
      }
    }
    if {$logic} {
      miss "$logic logic cells in the channel between $north and $south"
    } else {
      pass "no logic in the channel between $north and $south ($buffers buffers)"
    }
  }

  # No cell and no row inside a macro's halo
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict for {path box} $boxes {
      if {[$cell xMax] > [$box xMin] - $halo_x * $microns + 1 && [$cell xMin] < [$box xMax] + $halo_x * $microns - 1 &&
          [$cell yMax] > [$box yMin] - $halo_y * $microns + 1 && [$cell yMin] < [$box yMax] + $halo_y * $microns - 1} {
        incr inside
      }
    }
  }
  if {$inside} {
    miss "$inside cells inside a macro halo of $halo_x x $halo_y um"
  } else {
    pass "no cell inside a macro halo of $halo_x x $halo_y um"
  }
}

# Scan: every flop a scan flop, every chain whole, in one domain, balanced, short enough,
# and never ending on a synchronizer's first stage
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    incr plain
  }
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$plain} {
  miss "$plain flops without scan"
} else {
  pass "$scan_flops flops, all scan flops"
}
set chained 0
dict for {domain indexes} $scan_chains {
  set lengths {}
  set through 0
  dict for {index trace} [scan_trace $indexes $scan_block_chain_flops] {
    lassign $trace clocks length last reaches inner
    lappend lengths $length
    incr chained [expr {$length - $inner}]
    incr through [expr {$inner > 0}]
    if {!$reaches} {
      miss "chain $index does not reach scan_out\[$index\]"
    }
    if {$clocks ne [list $domain]} {
      miss "chain $index runs on {$clocks}, not $domain"
    }
    if {$length > $scan_max_length} {
      miss "chain $index has $length flops, over $scan_max_length"
    }
    if {$length > 0 && [regexp {(^|[./])stage1($|[$_\[])} $last]} {
      miss "chain $index ends on the synchronizer stage $last"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  # A block's chain counts as the longest of its own, one flop over its shorter chains
  set tolerance [expr {$through ? 2 : 1}]
  if {$longest - $shortest > $tolerance} {
    miss "$domain chains from $shortest to $longest flops, not balanced"
  }
  pass "$domain: [llength $indexes] chains of $shortest to $longest flops, $through through a block's chain"
}

# Hardened blocks' chains: each scan_out pin continues to a scan flop or a scan_out port
set block_chains 0
set cut {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_out\[[0-9]+\]$} [[$iterm getMTerm] getName]]} continue
    incr block_chains
    set continued 0
    if {[$iterm getNet] ne "NULL"} {
      foreach reached [buffered_nets [$iterm getNet]] {
        foreach bterm [$reached getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            set continued 1
          }
        }
        foreach load [$reached getITerms] {
          if {[[$load getMTerm] getName] eq "SCD"} {
            set continued 1
          }
        }
      }
    }
    if {!$continued} {
      lappend cut "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $cut]} {
  miss "[llength $cut] of $block_chains block chains lead nowhere: $cut"
} elseif {$block_chains} {
  pass "$block_chains block chains, each continued"
}
if {$chained != $scan_flops} {
  miss "chains hold $chained flops of $scan_flops"
}

if {$misses} {
  puts "  $level: $misses misses"
  exit 1
}
puts "  $level: floorplan and scan as planned"
