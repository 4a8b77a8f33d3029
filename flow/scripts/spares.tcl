# Spare cells

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Regions of the level by name, {x0 y0 x1 y1} in database units, from the core, the tiles
# and the SRAM rows. Between the SRAM rows the tile columns split the core into the west
# strip, the center column and the east strip; the bands run from the tiles to the SRAMs.
proc spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set regions [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst findITerm core_clk] ne "NULL"} {
      lappend tiles [$inst getBBox]
    } else {
      lappend srams [$inst getBBox]
    }
  }
  if {![llength $tiles]} {
    return $regions
  }

  # Tile columns and rows
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west_low [$core xMax]
  set west_high [$core xMin]
  set east_low [$core xMax]
  set east_high [$core xMin]
  set bottom [$core yMax]
  set top [$core yMin]
  foreach box $tiles {
    if {[$box xMin] < $middle} {
      set west_low [expr {min($west_low, [$box xMin])}]
      set west_high [expr {max($west_high, [$box xMax])}]
    } else {
      set east_low [expr {min($east_low, [$box xMin])}]
      set east_high [expr {max($east_high, [$box xMax])}]
    }
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }

  # SRAM rows
  set sram_bottom [$core yMin]
  set sram_top [$core yMax]
  foreach box $srams {
    if {[$box yMin] > ($bottom + $top) / 2} {
      set sram_top [expr {min($sram_top, [$box yMin])}]
    } else {
      set sram_bottom [expr {max($sram_bottom, [$box yMax])}]
    }
  }

  dict set regions west_strip [list [$core xMin] $bottom $west_low $top]
  dict set regions center_column [list $west_high $bottom $east_low $top]
  dict set regions east_strip [list $east_high $bottom [$core xMax] $top]
  dict set regions north_band [list [$core xMin] $top [$core xMax] $sram_top]
  dict set regions south_band [list [$core xMin] $sram_bottom [$core xMax] $bottom]
  return $regions
}

# Boxes that no spare cell may overlap: fixed cells, macros with their halo, and every
# placement blockage
proc spare_obstacles {} {
  global macro_halo_um
  set block [ord::get_db_block]
  set halo_x 0
  set halo_y 0
  if {[info exists macro_halo_um]} {
    set microns [$block getDbUnitsPerMicron]
    lassign $macro_halo_um halo_x halo_y
    set halo_x [expr {round($halo_x * $microns)}]
    set halo_y [expr {round($halo_y * $microns)}]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $obstacles
}

# Rows by their lower edge: {y {{x0 x1 orient} ...} ...}
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Place cells in abutting rows, as near a point as the rows and obstacles allow: lines is a
# list of rows of instances, the first row lowest, all starting at one x. Returns the boxes
# taken, or an error when nothing is free within reach_um.
proc place_group {lines x y reach_um} {
  global spare_taken spare_fixed spare_row_map
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set reach [expr {round($reach_um * $microns)}]
  set step [expr {5 * $site_width}]

  # Width of each line
  set widths {}
  foreach line $lines {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    lappend widths $width
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $lines] * $row_height}]

  # Obstacles near the point
  set near {}
  set window [list [expr {$x - $reach - $widest}] [expr {$y - $reach - $height}] \
    [expr {$x + $reach + $widest}] [expr {$y + $reach + $height}]]
  foreach box [concat $spare_fixed $spare_taken] {
    if {[box_overlaps $box $window]} {
      lappend near $box
    }
  }
  set rows $spare_row_map
  set row_ys [lsort -integer [dict keys $rows]]

  # Candidate origins, nearest first
  set origin_x [expr {$x - $widest / 2}]
  set origin_y [expr {$y - $height / 2}]
  set candidates {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - $origin_y)}]
    if {$dy > $reach} continue
    for {set dx 0} {$dx <= $reach} {incr dx $step} {
      foreach sign {1 -1} {
        set candidate_x [expr {$origin_x + $sign * $dx}]
        lappend candidates [list [expr {$dx + $dy}] $candidate_x $row_y]
        if {$dx == 0} break
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance candidate_x row_y

    # Snap to the site grid of the first row found at that height
    set segment [lindex [dict get $rows $row_y] 0]
    set row_x [lindex $segment 0]
    set candidate_x [expr {$row_x + (($candidate_x - $row_x) / $site_width) * $site_width}]
    set boxes {}
    set orients {}
    set fits 1
    foreach line $lines width $widths {
      set line_y [expr {$row_y + [llength $boxes] * $row_height}]
      set box [list $candidate_x $line_y [expr {$candidate_x + $width}] [expr {$line_y + $row_height}]]
      set orient ""
      if {[dict exists $rows $line_y]} {
        foreach segment [dict get $rows $line_y] {
          lassign $segment x0 x1 row_orient
          if {$candidate_x >= $x0 && $candidate_x + $width <= $x1 && ($candidate_x - $x0) % $site_width == 0} {
            set orient $row_orient
          }
        }
      }
      if {$orient eq ""} {
        set fits 0
        break
      }
      foreach obstacle $near {
        if {[box_overlaps $box $obstacle]} {
          set fits 0
          break
        }
      }
      if {!$fits} break
      lappend boxes $box
      lappend orients $orient
    }
    if {!$fits} continue

    # Lay the cells along each line, abutting
    foreach line $lines box $boxes orient $orients {
      lassign $box cell_x cell_y
      foreach inst $line {
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus LOCKED
        incr cell_x [[$inst getMaster] getWidth]
      }
      lappend spare_taken $box
    }
    return $boxes
  }
  error "spares: no free place within $reach_um um of ([expr {$x / double($microns)}], [expr {$y / double($microns)}]) um"
}

# Create one cluster, its inputs on tie cells of at most spare_tie_loads pins each, and
# place it near a point. Inputs of the masters in spare_high_masters take the high tie.
proc spare_cluster {name x y reach_um} {
  global spare_cells spare_high_masters spare_tie_loads spare_cluster_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sequence {}
  set ties [dict create low {} high {}]
  set loads [dict create low 0 high 0]
  set tie_masters {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name in the library"
    }
    set side [expr {$master_name in $spare_high_masters ? "high" : "low"}]
    for {set copy 0} {$copy < $count} {incr copy} {
      set short [string range $master_name 7 end]
      set inst [odb::dbInst_create $block $master ${name}_${short}_$copy]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue

        # Open a new tie cell, placed ahead of this cell, when the last one is full
        if {![llength [dict get $ties $side]] || [dict get $loads $side] == $spare_tie_loads} {
          lassign [dict get $tie_masters $side] tie_master tie_pin
          set index [llength [dict get $ties $side]]
          set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie_${side}_$index]
          set net [odb::dbNet_create $block ${name}_tie_${side}_${index}_net]
          [$tie findITerm $tie_pin] connect $net
          dict lappend ties $side $net
          dict set loads $side 0
          lappend sequence $tie
        }
        [$inst findITerm [$mterm getName]] connect [lindex [dict get $ties $side] end]
        dict incr loads $side
      }
      lappend sequence $inst
    }
  }

  # Fold the sequence into rows of about equal width, the last row taking the rest
  set total 0
  foreach inst $sequence {
    incr total [[$inst getMaster] getWidth]
  }
  set limit [expr {$total / $spare_cluster_rows + 1}]
  set lines {}
  set line {}
  set width 0
  foreach inst $sequence {
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $line] && $width + $cell_width > $limit && [llength $lines] < $spare_cluster_rows - 1} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines $line
  place_group $lines $x $y $reach_um
  return $sequence
}

# Point inside the core, depth_um in from the edge nearest to the mean of the named pins
proc pin_group_point {pattern depth_um} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth [expr {round($depth_um * [$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "spares: no pin matches $pattern"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set core [$block getCoreArea]
  set edges [list \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $edge {
    east  { set x [expr {[$core xMax] - $depth}] }
    west  { set x [expr {[$core xMin] + $depth}] }
    north { set y [expr {[$core yMax] - $depth}] }
    south { set y [expr {[$core yMin] + $depth}] }
  }
  return [list $x $y]
}

# Place the revision's tie pairs, each high cell beside its low cell, bit after bit in one
# row, near the register port. A level whose setup names no revision, or whose RTL list does
# not hold the revision's wrapper yet, has none to place.
proc place_revision_ties {} {
  global revision_pattern revision_rtl revision_bits revision_pin_pattern spare_pin_depth_um spare_reach_um
  if {![info exists revision_pattern]} {
    return 0
  }
  set file [open flow/rtl_files.txt]
  set listed [expr {$revision_rtl in [split [read $file]]}]
  close $file

  # Find the pairs by cell and name
  set block [ord::get_db_block]
  set pairs [dict create]
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || ![string match $revision_pattern $name]} continue
    if {![regexp {g_bit\[([0-9]+)\]\.u_(high|low)$} $name match bit side]} {
      error "spares: revision tie cell $name is not named g_bit\[N\].u_high or u_low"
    }
    if {$master ne [dict get {high sg13g2_tiehi low sg13g2_tielo} $side]} {
      error "spares: revision tie cell $name is a $master"
    }
    dict set pairs $bit $side $inst
    incr found
  }
  if {!$listed && $found == 0} {
    puts "spares: no revision in the RTL, no tie pairs to place"
    return 0
  }
  if {$found != 2 * $revision_bits} {
    error "spares: $found revision tie cells found, [expr {2 * $revision_bits}] expected"
  }

  # Line the pairs up in bit order and place them as one row
  set line {}
  foreach bit [lsort -integer [dict keys $pairs]] {
    foreach side {high low} {
      if {![dict exists $pairs $bit $side]} {
        error "spares: revision bit $bit has no u_$side tie cell"
      }
      lappend line [dict get $pairs $bit $side]
    }
  }
  lassign [pin_group_point $revision_pin_pattern [expr {$spare_pin_depth_um + 20}]] x y
  place_group [list $line] $x $y $spare_reach_um
  foreach inst $line {
    $inst setDoNotTouch 1
  }
  puts "spares: [llength $line] revision tie cells placed in pairs, fixed"
  return [llength $line]
}

# Insert the level's spare clusters, on a grid of about spare_regions' pitch ({x y} or one
# figure for both) over each named region, clear of a band along the core edges that
# spare_edge_keepout_um names, and at each pin group of spare_pin_groups, fixed and kept
# from repair
proc insert_spares {} {
  global spare_regions spare_pin_groups spare_pin_depth_um spare_reach_um spare_taken spare_fixed spare_row_map
  global spare_edge_keepout_um
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spare_taken {}
  set spare_fixed [spare_obstacles]
  set spare_row_map [spare_rows]

  # Revision tie pairs first, next to the register port
  place_revision_ties

  # Clusters at the pin groups
  set clusters 0
  set cells {}
  dict for {group pattern} $spare_pin_groups {
    lassign [pin_group_point $pattern $spare_pin_depth_um] x y
    lappend cells {*}[spare_cluster spare_${group}_0 $x $y $spare_reach_um]
    incr clusters
  }

  # Clusters on a grid over each region
  set boxes [spare_regions]
  dict for {region pitch_um} $spare_regions {
    if {![dict exists $boxes $region]} {
      error "spares: the level has no region $region"
    }
    lassign [dict get $boxes $region] x0 y0 x1 y1
    if {[info exists spare_edge_keepout_um]} {
      dict for {edge keepout_um} $spare_edge_keepout_um {
        set keepout [expr {round($keepout_um * $microns)}]
        switch $edge {
          east  { set x1 [expr {min($x1, [$core xMax] - $keepout)}] }
          west  { set x0 [expr {max($x0, [$core xMin] + $keepout)}] }
          north { set y1 [expr {min($y1, [$core yMax] - $keepout)}] }
          south { set y0 [expr {max($y0, [$core yMin] + $keepout)}] }
        }
      }
    }
    lassign [concat $pitch_um $pitch_um] pitch_x pitch_y
    set columns [expr {max(1, round(($x1 - $x0) / double($pitch_x * $microns)))}]
    set rows [expr {max(1, round(($y1 - $y0) / double($pitch_y * $microns)))}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}]
        set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]
        lappend cells {*}[spare_cluster spare_${region}_$index $x $y $spare_reach_um]
        incr index
      }
    }
    puts "spares: $region, $columns x $rows clusters"
    incr clusters $index
  }

  # Connect the supplies, then keep the cells from repair
  global_connect
  set area 0.0
  foreach inst $cells {
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  }
  puts "spares: $clusters clusters, [llength $cells] cells, [format %.1f $area] um2, fixed"
}

# Check the timing setup as check_setup -verbose does, with every check, and write its report.
# The clock pins of spare flops are tied off, so they have no clock by design, and they alone
# are left out of the unclocked register pins.
proc check_setup_but_spares {report} {
  set file [open $report w]
  set passed 1
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set items [lrange $error 1 end]
    if {[string match "*unclocked register/latch pin*" $message]} {
      set items [lsearch -all -inline -not -glob $items spare_*]
      if {![llength $items]} continue
      set message "Warning: There are [llength $items] unclocked register/latch pins, spare flops aside."
    }
    puts $file $message
    foreach item $items {
      puts $file "  $item"
    }
    set passed 0
  }
  close $file
  return $passed
}
