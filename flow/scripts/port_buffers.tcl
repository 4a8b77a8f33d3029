# Port buffers at their pins

# Die edge that a pin's shape lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge west
  set smallest [lindex $gaps 1]
  foreach {name gap} $gaps {
    if {$gap < $smallest} {
      set edge $name
      set smallest $gap
    }
  }
  return $edge
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer between a port and the core: the only cell on the port's net
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# Ports that take a buffer: every signal port with one, and the scan ports, which are
# buffered after stitching
proc buffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[port_buffer $bterm] ne "NULL" || [regexp {^scan_(in|out)\[} [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Rows that touch a core edge, nearest first for the south and north edges
proc edge_rows {edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch $edge {
      east { if {[$box xMax] + [[$row getSite] getWidth] > [$core xMax]} { lappend rows $row } }
      west { if {[$box xMin] - [[$row getSite] getWidth] < [$core xMin]} { lappend rows $row } }
      default { lappend rows $row }
    }
  }
  return $rows
}

# Slot of each port's buffer: {bterm {x y orientation} ...}. On the east and west edges each
# buffer goes into the row that holds its pin, packed inward from the edge in pin order. On
# the south and north edges each goes to the free row span nearest its pin, in the first rows
# from the edge, so that a pin over a macro's halo takes the row beside the halo.
proc port_buffer_slots {ports buffer_width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set slots {}
  set depth [dict create]
  set by_edge [dict create]
  foreach bterm $ports {
    dict lappend by_edge [pin_edge $bterm] $bterm
  }
  dict for {edge bterms} $by_edge {
    set rows [edge_rows $edge]
    if {$edge in {east west}} {
      set ordered [lsort -command compare_pin_y $bterms]
      set filled [dict create]
      foreach bterm $ordered {
        set width [dict get $buffer_width [$bterm getName]]
        lassign [box_center [$bterm getBBox]] pin_x pin_y
        set chosen ""
        set nearest ""
        foreach row $rows {
          set box [$row getBBox]
          set distance [expr {$pin_y < [$box yMin] ? [$box yMin] - $pin_y : ($pin_y >= [$box yMax] ? $pin_y - [$box yMax] + 1 : 0)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set chosen $row
          }
        }
        if {$chosen eq ""} {
          error "port buffers: no row on the $edge edge for [$bterm getName]"
        }
        set box [$chosen getBBox]
        set used [expr {[dict exists $filled $chosen] ? [dict get $filled $chosen] : 0}]
        if {$edge eq "east"} {
          set x [expr {[$box xMax] - $used - $width}]
        } else {
          set x [expr {[$box xMin] + $used}]
        }
        dict set filled $chosen [expr {$used + $width}]
        dict set slots [$bterm getName] [list $x [$box yMin] [$chosen getOrient] $chosen]
      }
      set deepest 0
      dict for {row used} $filled {
        set deepest [expr {max($deepest, $used)}]
      }
      dict set depth $edge $deepest
    } else {
      set ordered [lsort -command compare_pin_x $bterms]
      set rows [lsort -command [list compare_row_distance $edge] $rows]
      set used [dict create]
      set deepest 0
      foreach bterm $ordered {
        set width [dict get $buffer_width [$bterm getName]]
        lassign [box_center [$bterm getBBox]] pin_x pin_y
        set best ""
        set level 0
        set last_y ""
        foreach row $rows {
          set box [$row getBBox]
          if {$last_y ne [$box yMin]} {
            incr level
            set last_y [$box yMin]
          }
          if {$level > 8} break
          set x [free_span $row $width $pin_x [expr {[dict exists $used $row] ? [dict get $used $row] : {}}]]
          if {$x eq ""} continue
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x $level]
          }
        }
        if {$best eq ""} {
          error "port buffers: no free row span on the $edge edge for [$bterm getName]"
        }
        lassign $best cost row x level
        dict lappend used $row [list $x [expr {$x + $width}]]
        dict set slots [$bterm getName] [list $x [[$row getBBox] yMin] [$row getOrient] $row]
        set deepest [expr {max($deepest, $level)}]
      }
      dict set depth $edge $deepest
    }
  }
  return [list $slots $depth]
}

# Site-aligned x of the free span of a row nearest to a pin, or "" where none is free
proc free_span {row width pin_x taken} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set low [$box xMin]
  set high [expr {[$box xMax] - $width}]
  if {$high < $low} {
    return ""
  }
  set wanted [expr {$low + round(($pin_x - $width / 2 - $low) / double($site_width)) * $site_width}]
  set candidates [list [expr {min(max($wanted, $low), $low + (($high - $low) / $site_width) * $site_width)}]]
  foreach span $taken {
    lassign $span start end
    lappend candidates $end [expr {$start - $width}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $low || $x > $high} continue
    set free 1
    foreach span $taken {
      lassign $span start end
      if {$x < $end && $x + $width > $start} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
      set best $x
    }
  }
  return $best
}

proc compare_pin_y {a b} {
  set first [lindex [box_center [$a getBBox]] 1]
  set second [lindex [box_center [$b getBBox]] 1]
  if {$first != $second} {
    return [expr {$first < $second ? -1 : 1}]
  }
  return [string compare -dictionary [$a getName] [$b getName]]
}

proc compare_pin_x {a b} {
  set first [lindex [box_center [$a getBBox]] 0]
  set second [lindex [box_center [$b getBBox]] 0]
  if {$first != $second} {
    return [expr {$first < $second ? -1 : 1}]
  }
  return [string compare -dictionary [$a getName] [$b getName]]
}

proc compare_row_distance {edge a b} {
  set first [[$a getBBox] yMin]
  set second [[$b getBBox] yMin]
  if {$edge eq "north"} {
    set first [expr {-$first}]
    set second [expr {-$second}]
  }
  if {$first != $second} {
    return [expr {$first < $second ? -1 : 1}]
  }
  return [expr {[[$a getBBox] xMin] < [[$b getBBox] xMin] ? -1 : 1}]
}

# Put each port's buffer in its slot and fix it there. A register that the floorplan fixed
# at a pin moves inward past the buffers. Ports without a buffer yet keep their slot free.
# The port's net is dont_touch, and so is an input's buffer: hold repair at the tree stage
# otherwise stopped on an input port whose only load was the fixed buffer (RSZ-3009 on
# win_taps[11]). An output's buffer stays free, since repair_design stops on a net with a
# dont_touch load that it has to buffer (RSZ-3006 at the top).
proc place_port_buffers {output_cell input_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ports [buffered_ports]
  set widths [dict create]
  foreach bterm $ports {
    set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $output_cell : $input_cell}]
    dict set widths [$bterm getName] [[$db findMaster $cell] getWidth]
  }
  lassign [port_buffer_slots $ports $widths] slots depth

  # Move fixed registers out of the slots
  set moved 0
  set boxes {}
  dict for {name slot} $slots {
    lassign $slot x y orientation row
    lappend boxes [list $x $y [expr {$x + [dict get $widths $name]}] [expr {$y + [[$row getSite] getHeight]}] [pin_edge [$block findBTerm $name]]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock] || [port_buffer_of $inst]} continue
    set box [$inst getBBox]
    foreach slot_box $boxes {
      lassign $slot_box x0 y0 x1 y1 edge
      if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} continue
      set shift [dict get $depth $edge]
      $inst setPlacementStatus PLACED
      switch $edge {
        east { $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin] }
        west { $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin] }
        south { $inst setLocation [$box xMin] [expr {[$box yMin] + $shift * [[lindex [$block getRows] 0] getSite] getHeight]}] }
        north { $inst setLocation [$box xMin] [expr {[$box yMin] - $shift * [[lindex [$block getRows] 0] getSite] getHeight]}] }
      }
      $inst setPlacementStatus FIRM
      incr moved
      break
    }
  }

  # Fix each buffer in its slot. Connect its supply pins first, since global_connect passes
  # over cells that are dont_touch.
  global_connect
  set placed 0
  set missing {}
  foreach bterm $ports {
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
      lappend missing [$bterm getName]
      continue
    }
    lassign [dict get $slots [$bterm getName]] x y orientation
    $buffer setOrient $orientation
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    [$bterm getNet] setDoNotTouch 1
    if {[$bterm getIoType] eq "INPUT"} {
      $buffer setDoNotTouch 1
      hold_block_net [[$buffer findITerm X] getNet]
    }
    incr placed
  }
  set microns [$block getDbUnitsPerMicron]
  set bands {}
  dict for {edge value} $depth {
    lappend bands [expr {$edge in {east west} ? "$edge [format %.2f [expr {$value / double($microns)}]] um" : "$edge $value rows"}]
  }
  puts "port buffers: $placed fixed at their pins ([join $bands {, }]), $moved registers moved inward, [llength $missing] ports without a buffer yet"
  return $missing
}

# Hold a net whose only loads are hardened blocks' pins: at the top, a scan input that feeds
# a tile's chain directly. It carries shift data alone, so the port's buffer drives the
# tile's pin with no repair buffer between them.
proc hold_block_net {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return
    }
  }
  $net setDoNotTouch 1
}

proc port_buffer_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] && [llength [$net getITerms]] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Buffer the ports whose names match a pattern (match 1) or don't (match 0), leaving the
# nets of the other ports as they are
proc buffer_ports_where {pattern match input_cell output_cell} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp $pattern [$bterm getName]] == $match || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  buffer_ports -inputs -buffer_cell $input_cell
  buffer_ports -outputs -buffer_cell $output_cell
  foreach net $held {
    $net setDoNotTouch 0
  }
}
