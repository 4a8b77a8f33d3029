# Scan swap and stitch

# Scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Swap each flop for its scan twin with SCE on the scan enable port. Every flop of the kit
# has a reset pin, and synthesis ties it off where the RTL has no reset.
proc scan_swap {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue

    # Note the connections, then rebuild the instance under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops"
  return $swapped
}

# Scan flops of the design; spare flops stay out of the chains, with their inputs tied off
proc is_scan_flop {inst} {
  return [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# First stage of a bce_sync or bce_reset_sync, which must never end a chain
proc is_sync_first_stage {inst} {
  return [regexp {(^|[./])stage1($|[$_\[])} [$inst getName]]
}

# Clock port that a clock pin's net comes from, through gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc flop_domain {inst} {
  return [clock_port [[$inst findITerm CLK] getNet]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Share a domain's flops among its chains so that whole chains come out balanced, where
# ahead lists the flops that each chain already holds inside a hardened block
proc scan_counts {total ahead} {
  set share [expr {($total + [tcl::mathop::+ 0 {*}$ahead]) / double([llength $ahead])}]
  set counts {}
  foreach held $ahead {
    lappend counts [expr {max(0, int(floor($share)) - $held)}]
  }
  set extra [expr {$total - [tcl::mathop::+ 0 {*}$counts]}]
  for {set chain 0} {$extra != 0} {set chain [expr {($chain + 1) % [llength $counts]}]} {
    set step [expr {$extra > 0 ? 1 : -1}]
    if {[lindex $counts $chain] + $step < 0} continue
    lset counts $chain [expr {[lindex $counts $chain] + $step}]
    incr extra [expr {-$step}]
  }
  return $counts
}

# Order flops into chains of the given counts that start and end at the edge with the scan
# ports. Each chain takes a strip along that edge and snakes away from the edge and back in bands.
proc scan_order {flops counts edge band_um} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]

  # Position along the edge and depth from it
  set placed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    switch $edge {
      east  { set along $y; set depth [expr {[$die xMax] - $x}] }
      west  { set along $y; set depth [expr {$x - [$die xMin]}] }
      south { set along $x; set depth [expr {$y - [$die yMin]}] }
      north { set along $x; set depth [expr {[$die yMax] - $y}] }
    }
    lappend placed [list $flop $along $depth]
  }
  set placed [lsort -integer -index 1 $placed]

  # Split into strips of the given counts, then snake through each strip
  set chains {}
  set first 0
  foreach count $counts {
    set strip [lrange $placed $first [expr {$first + $count - 1}]]
    incr first $count
    if {![llength $strip]} {
      lappend chains {}
      continue
    }
    set low [lindex $strip 0 1]
    set high [lindex $strip end 1]
    set bands [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $band))))}]
    set width [expr {max(1, ($high - $low + 1) / double($bands))}]
    set by_band [dict create]
    foreach item $strip {
      set index [expr {min($bands - 1, int(([lindex $item 1] - $low) / $width))}]
      dict lappend by_band $index $item
    }
    set order {}
    for {set index 0} {$index < $bands} {incr index} {
      if {![dict exists $by_band $index]} continue
      set items [lsort -integer -index 2 [dict get $by_band $index]]
      if {$index % 2} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend order [lindex $item 0]
      }
    }

    # Move a synchronizer's first stage away from the chain's end
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [is_sync_first_stage [lindex $order $position]]} {
      incr position -1
    }
    if {$position != [llength $order] - 1} {
      set tail [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $tail
    }
    lappend chains $order
  }
  return $chains
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hardened block instance that drives a net, or NULL
proc block_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Stitch each clock domain's flops into its chains. chains: {clock_port {chain index ...} ...}.
# Where the RTL wires a scan_out port to a hardened block's chain, the block's chain comes
# first and the top's flops continue it; block_chain_flops is the length of such a chain.
proc scan_stitch {chains edge {block_chain_flops 0} {band_um 40}} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    dict lappend domains [flop_domain $inst] $inst
  }
  dict for {domain flops} $domains {
    if {![dict exists $chains $domain]} {
      error "scan: [llength $flops] flops on clock '$domain', which has no chain"
    }
  }

  dict for {domain indexes} $chains {
    set flops [dict get $domains $domain]
    set ahead {}
    foreach index $indexes {
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set through [expr {[block_driver [$scan_out getNet]] ne "NULL"}]
      lappend ahead [expr {$through ? $block_chain_flops : 0}]
    }
    set ordered [scan_order $flops [scan_counts [llength $flops] $ahead] $edge $band_um]
    foreach index $indexes order $ordered held $ahead {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set tied [$scan_out getNet]
      if {$held} {
        set previous $tied
      } else {
        set previous [$scan_in getNet]
      }

      # Chain the flops through SCD to Q
      foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
      }

      # Drive scan_out from the last flop in place of the RTL's tie-off or block pin
      if {$previous eq $tied} continue
      $scan_out disconnect
      $scan_out connect $previous
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
      puts "scan: chain $index on $domain, [llength $order] flops[expr {$held ? " after a block's chain of $held" : ""}]"
    }
  }
}

# Nets that a net reaches through buffers and delay cells
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master] || ![$iterm isInputSignal]} continue
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Trace each chain from its scan_in port, through hardened blocks' chains of
# block_chain_flops each: {index {clocks length last_flop reaches_scan_out block_flops} ...}
proc scan_trace {indexes {block_chain_flops 0}} {
  set block [ord::get_db_block]
  set traced {}
  foreach index $indexes {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set clocks {}
    set reaches 0
    set inner 0
    set last ""
    while {$net ne "NULL"} {
      set next ""
      set next_net NULL
      foreach reached [buffered_nets $net] {
        if {$scan_out in [$reached getBTerms]} {
          set reaches 1
        }
        foreach iterm [$reached getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD"} {
            set next [$iterm getInst]
          } elseif {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin match bit]} {
            set next_net [[[$iterm getInst] findITerm "scan_out\[$bit\]"] getNet]
          }
        }
      }
      if {$reaches} break
      if {$next eq "" && $next_net ne "NULL"} {
        incr inner $block_chain_flops
        set net $next_net
        continue
      }
      if {$next eq "" || $next in $flops} break
      lappend flops $next
      set last [$next getName]
      set domain [flop_domain $next]
      if {$domain ni $clocks} {
        lappend clocks $domain
      }
      set net [[$next findITerm Q] getNet]
    }
    lappend traced $index [list $clocks [expr {[llength $flops] + $inner}] $last $reaches $inner]
  }
  return $traced
}
