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

# Hold the clock gates where placement put them, beside their enable logic. The tree
# builder otherwise moves every gate toward its registers, and legalizing the gates that
# land on one spot in the center column pushed logic up to 430 um away.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
}

# Build both trees with leaves of eight at most, since the kit's fanout limit binds the
# clock too. core_clk and reg_clk are separate nets, so each gets a tree of its own. The
# trunk spans 3 mm of core on Metal4 and Metal5, so its buffers stand 300 um apart: in the
# trial tree the registers' median clock arrival fell from 3.6 ns at 150 um to 3.0 ns. The
# tree nets get no wider spacing: with it on 262 nets on two layers, global routing gave
# up one net's rule at a time and had not ended after an hour.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -repair_clock_nets -dont_use_dummy_load -apply_ndr none
foreach inst $gates {
  $inst setPlacementStatus PLACED
}

# Split every tree buffer that drives more than eight sinks. The tree builder gives the
# gated clock of a bank of 16 or 32 registers a single buffer for all of them, past the
# kit's fanout limit of 8 (13 nets in top-cts-2, up to 32 sinks, reported by sign-off's
# electrical check). Each group of at most eight sinks, taken in order of x, gets a buffer
# of its own at its centre; on the database of top-cts-2 this added 32 buffers, left no
# fanout violation and moved no cell more than 19 um in legalization.
proc split_clock_fanout {limit cell} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    set net_name [$net getName]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $group]} continue
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load x y name
        lappend pins [get_pins $name]
        incr sx $x
        incr sy $y
      }
      set n [llength $group]
      set location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location $location \
        -buffer_name clksplit_$added -net_name clksplit_net_$added
      incr added
    }
    incr split
  }
  puts "clock: split $split clock nets of more than $limit sinks with $added buffers"
}
split_clock_fanout 8 sg13g2_buf_8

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
# millimetre of wire to the pin, comes nearest a target arrival. With none in reach, take the
# nearest open net when nearest is set.
proc hang_on_tree {iterm target nets reach_um {nearest 0}} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_error 0
  set closest ""
  set closest_distance 0
  foreach candidate $nets {
    lassign $candidate net arrival center
    lassign $center net_x net_y
    if {[llength [$net getITerms]] >= 8} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($microns)}]
    if {$closest eq "" || $distance < $closest_distance} {
      set closest $candidate
      set closest_distance $distance
    }
    if {$distance > $reach_um} continue
    set error [expr {abs($arrival + 0.4e-3 * $distance - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq "" && $nearest} {
    set best $closest
  }
  if {$best eq ""} {
    return ""
  }
  $iterm connect [lindex $best 0]
  return $best
}

# Clock pins of the registers that an SRAM's pins drive or are driven by, through buffers
proc sram_registers {macro} {
  set pins {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    foreach reached [buffered_nets $net] {
      foreach other [$reached getITerms] {
        if {[$other getInst] ne $macro && [is_scan_flop [$other getInst]] && [[$other getMTerm] getName] eq "D"} {
          lappend pins [[$other getInst] findITerm CLK]
        }
      }
    }
    if {[$pin isInputSignal]} {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          set other [[[$inst findITerm A] getNet] getITerms]
        } else {
          set other [list $other]
        }
        foreach driver $other {
          if {[$driver isOutputSignal] && [is_scan_flop [$driver getInst]]} {
            lappend pins [[$driver getInst] findITerm CLK]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set open_nets [open_tree_nets $core_net]
puts "clock: [llength $open_nets] ungated core_clk tree nets with room for a load"

# Clock each SRAM 0.3 ns ahead of the registers at its pins. Its inputs then hold without
# buffers (the macro asks up to 0.4 ns of hold at the fast corner), and the read path, which
# binds, gains the same time.
set sram_lead 0.3
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "A_CLK"} continue
  set arrivals {}
  foreach pin [sram_registers $macro] {
    lappend arrivals [clock_arrival $pin]
  }
  set facing [mean $arrivals]
  set target [expr {$facing - $sram_lead}]
  set chosen [hang_on_tree $iterm $target $open_nets 400 1]
  puts "clock: [$macro getName] on [[lindex $chosen 0] getName] at [format %.3f [lindex $chosen 1]] ns, target [format %.3f $target] ns against [format %.3f $facing] ns at [llength $arrivals] registers"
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
