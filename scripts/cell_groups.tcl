# Cell counts by kind

set levels [list $::env(LEVEL)]
set groups {spare_cells scan_flops clock_gates clock_tree hold_buffers port_buffers repair_buffers other_buffers logic ties_and_diodes}
set results [dict create]

foreach level $levels {
  set odb build/$level/final.odb
  if {![file exists $odb]} {
    error "cell_groups: no $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  set counts [dict create]
  foreach group $groups {
    dict set counts $group 0
  }
  set xor 0
  set total 0
  set unclassified {}
  # Classify each spare cell by its name, every other cell by its master, then by the name
  # that repair gave it; fill and decap cells are left out, and the first group that fits
  # takes the cell
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^sg13g2_(fill|decap)} $master] || [[$inst getMaster] isBlock]} continue
    if {[string match spare_* $name]} {
      set group spare_cells
    } elseif {[regexp {^sg13g2_(sdf|df)} $master]} {
      set group scan_flops
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set group clock_gates
    } elseif {[regexp {^sg13g2_(tie|antennanp)} $master]} {
      set group ties_and_diodes
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|dlyb)} $master]} {
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        set group clock_tree
      } elseif {[string match hold* $name]} {
        set group hold_buffers
      } elseif {[regexp {^(input|output)\d} $name]} {
        set group port_buffers
      } elseif {[regexp {^(place|fanout|rebuffer|split|wire|max_length)\d} $name]} {
        set group repair_buffers
      } else {
        set group other_buffers
      }
    } else {
      set group logic
      if {[regexp {^sg13g2_x(n)?or} $master]} {
        incr xor
      }
    }
    dict incr counts $group
    incr total
  }
  dict set counts xor_xnor $xor
  dict set counts total $total
  dict set results $level $counts
  puts "cell_groups: $level from $odb"
}

puts [format "%-18s %s" group [join [lmap level $levels {format %10s $level}] ""]]
foreach group [concat $groups xor_xnor total] {
  puts [format "%-18s %s" $group [join [lmap level $levels {format %10d [dict get $results $level $group]}] ""]]
}
