# Top clock tree

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# First value of the first table that follows a cell, one of its pins and a table name
proc liberty_first_value {path cell pin table} {
  set file [open $path]
  set text [read $file]
  close $file
  set start 0
  foreach pattern [list "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" "$table\\s*\\("] {
    if {![regexp -indices -start $start $pattern $text match]} {
      error "clock: no $table of $cell/$pin in $path"
    }
    set start [lindex $match 1]
  }
  regexp -start $start {values\s*\(\s*\\?\s*"\s*([0-9.eE+-]+)} $text match value
  return $value
}

# Read the tile's insertion delay, root gate included, from its slow Liberty view: the
# clock-to-output of met_valid, which leaves a register at the pins, less the kit scan flop's
# own clock-to-output, both at the tables' smallest load. The output buffer and its wire
# (about 0.2 ns) stay in the figure.
set tile_output [liberty_first_value $tile_views/bce_tile_slow.lib bce_tile met_valid cell_rise]
set flop_output [liberty_first_value $cell_libs(slow) sg13g2_sdfrbpq_1 Q cell_rise]
set tile_insertion [expr {$tile_output - $flop_output}]
puts "clock: tile insertion delay [format %.3f $tile_insertion] ns (clock-to-output $tile_output less $flop_output)"

# Take the SRAM and tile clock pins off core_clk, so that the tree builder balances only the
# top's own registers; they are hung back on the tree below
set core_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK core_clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq $core_net} {
      $iterm disconnect
      lappend macro_clocks $iterm
    }
  }
}
puts "clock: [llength $macro_clocks] macro clock pins taken off the tree"

# Build both trees with leaves of eight at most, since the kit's fanout limit binds the
# clock too. core_clk and reg_clk are separate nets, so each gets a tree of its own.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -dont_use_dummy_load -obstruction_aware

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tree nets of core_clk that no clock gate drives, each with its driver's output arrival at
# the slow corner
proc open_tree_nets {core_net} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set source [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $source ne $core_net} {incr depth} {
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
      set source [[$driver findITerm A] getNet]
    }
    if {$source eq $core_net && [llength [$net getITerms]] < 8} {
      lappend nets [list $net [clock_arrival $output] [inst_center $inst]]
    }
  }
  return $nets
}

# Hang a clock pin on the open tree net within reach whose arrival, plus about 0.4 ns a
# millimetre of wire to the pin, comes nearest a target arrival
proc hang_on_tree {iterm target nets reach_um} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_error 0
  foreach candidate $nets {
    lassign $candidate net arrival center
    lassign $center net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($microns)}]
    if {$distance > $reach_um || [llength [$net getITerms]] >= 8} continue
    set error [expr {abs($arrival + 0.4e-3 * $distance - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq ""} {
    return ""
  }
  $iterm connect [lindex $best 0]
  return $best
}

set open_nets [open_tree_nets $core_net]
puts "clock: [llength $open_nets] ungated core_clk tree nets with room for a load"

# Clock each SRAM with its capture registers: hang it on the tree where the mean of their
# arrivals falls
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "A_CLK"} continue
  set arrivals {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro && [[$load getMTerm] getName] eq "D"} {
        lappend arrivals [clock_arrival [[$load getInst] findITerm CLK]]
      }
    }
  }
  set target [mean $arrivals]
  set chosen [hang_on_tree $iterm $target $open_nets 800]
  if {$chosen eq ""} {
    error "clock: no tree net within reach of [$macro getName] for [format %.3f $target] ns"
  }
  puts "clock: [$macro getName] on [[lindex $chosen 0] getName] at [format %.3f [lindex $chosen 1]] ns, capture registers at [format %.3f $target] ns"
}

# Clock each tile early by its insertion delay against the top registers that face it
# (the window register that drives its inputs and the center input register that takes its
# outputs). Where no tree net is within reach, the tile gets a buffer of its own on the root.
foreach iterm $macro_clocks {
  set tile [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "core_clk"} continue
  set arrivals {}
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL" || $pin eq $iterm} continue
    foreach other [$net getITerms] {
      set name [[$other getMTerm] getName]
      if {[$other getInst] ne $tile && [is_scan_flop [$other getInst]] && $name in {D Q}} {
        lappend arrivals [clock_arrival [[$other getInst] findITerm CLK]]
      }
    }
  }
  set facing [mean $arrivals]
  set target [expr {$facing - $tile_insertion}]
  set chosen [hang_on_tree $iterm $target $open_nets 800]
  if {$chosen eq ""} {
    set name "tile_clock_[$tile getName]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm X] connect $net
    $iterm connect $net
    set pin_box [$iterm getBBox]
    set die [$block getDieArea]
    set offset [expr {10 * $microns}]
    if {[$pin_box xMin] < ([$die xMin] + [$die xMax]) / 2} {
      set buffer_x [expr {[$pin_box xMax] + $offset}]
    } else {
      set buffer_x [expr {[$pin_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set chosen [list $net root]
  }
  puts "clock: [$tile getName] on [[lindex $chosen 0] getName] ([lindex $chosen 1]), target [format %.3f $target] ns against [format %.3f $facing] ns at [llength $arrivals] facing registers"
}
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
