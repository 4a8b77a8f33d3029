# Tile floorplan

# Size a square core from the cell area after scan swap
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
}
set site [[ord::get_db] findMaster sg13g2_fill_1]
set site_width [expr {[$site getWidth] / double($microns)}]
set row_height [expr {[$site getHeight] / double($microns)}]
set side [expr {sqrt($cell_area / $core_utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side * $core_aspect / $row_height) * $row_height}]

# Take the outline fixed at RTL freeze where the setup gives one
if {[info exists core_size_um]} {
  lassign $core_size_um core_width core_height
}
puts "floorplan: utilization [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]%"
lassign $core_margin_um margin_x margin_y
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "floorplan: cells [format %.0f $cell_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Order the pins along the east edge, south to north, with the clock in the middle
proc bus {name} {
  set bits {}
  foreach port [get_ports $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}
set taps [bus {win_taps[*]}]
set pins [concat \
  [bus {scan_out[*]}] [bus {scan_in[*]}] scan_en test_mode \
  tpl_commit tpl_we [bus {tpl_addr[*]}] [bus {tpl_wdata[*]}] \
  [lrange $taps 0 191] \
  [bus {met_hit[*]}] met_valid [bus {met_value[*]}] \
  core_rst_n win_valid [bus {win_threshold[*]}] \
  [lrange $taps 192 end]]
set pins [linsert $pins [expr {[llength $pins] / 2}] core_clk]
if {[llength $pins] != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "floorplan: [llength $pins] pins ordered, the tile has [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}

# Spread them over the middle of the edge, each on a Metal3 track and at least two tracks apart
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($microns)}]
set die_width [expr {[$die dx] / double($microns)}]
set track 0.42
set span [expr {$pin_span * $die_height}]
set step [expr {max($pin_tracks * $track, $span / ([llength $pins] - 1))}]
set first [expr {($die_height - $step * ([llength $pins] - 1)) / 2}]
set previous -1
set index 0
foreach pin $pins {
  set y [expr {round(($first + $index * $step) / $track) * $track}]
  if {$previous >= 0 && $y - $previous < $pin_tracks * $track - 1e-6} {
    set y [expr {$previous + $pin_tracks * $track}]
  }
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$die_width - 0.4}] $y] \
    -pin_size {0.8 0.2} -force_to_die_boundary -placed_status
  set previous $y
  incr index
}
puts "floorplan: [llength $pins] pins over [format %.1f [expr {$previous - $first}]] um of the [format %.1f $die_height] um east edge"

# Hold global placement's cell density down in a box at the north end of the pin span,
# where the taps' input registers, their hold delay cells and the correlators' logic meet.
# In tile-finish-6 a 50 x 65 um box there held more cell area than its own after the hold
# and routing repairs, every router violation lay in it, and the ECO stage's routing could
# not pass it. The blockage is soft, so that legalization and the later repairs may still
# put cells there: without setSoft the placer left the box empty (trial tile-s9-a).
if {[info exists pin_corner_blockage]} {
  lassign $pin_corner_blockage depth below above density
  set core [$block getCoreArea]
  set x0 [expr {[$core xMax] / double($microns) - $depth}]
  set y0 [expr {$previous - $below}]
  set x1 [expr {[$core xMax] / double($microns)}]
  set y1 [expr {min([$core yMax] / double($microns), $previous + $above)}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $microns)}] [expr {round($y0 * $microns)}] \
    [expr {round($x1 * $microns)}] [expr {round($y1 * $microns)}]]
  $blockage setMaxDensity $density
  $blockage setSoft
  puts "floorplan: cells held to $density% in ([format %.1f $x0], [format %.1f $y0]) - ([format %.1f $x1], [format %.1f $y1]) um"
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: Metal1 rails, Metal4 straps across them, Metal5 straps as the supply pins.
# Metal5 runs along the rails and never crosses them, so the Metal4 straps join the two.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap_m4_width_um -pitch $strap_m4_pitch_um \
  -offset [expr {$strap_m4_pitch_um / 4}]
add_pdn_stripe -grid tile -layer Metal5 -width $strap_m5_width_um -pitch $strap_m5_pitch_um \
  -offset [expr {$strap_m5_pitch_um / 4}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen
