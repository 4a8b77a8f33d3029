# Tie cell sharing

# Synthesis gives every constant pin a tie cell of its own, most of them the reset pins of
# flops that have no reset. Let one tie cell serve up to max_loads pins of neighbouring
# register bits, found by name, which the placer keeps close together. This runs before
# placement, since cells removed between placement runs crash the placer.
proc share_tie_cells {master_name output max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]

  # Collect the pins that the tie cells drive, leaving ties on ports alone. The metal
  # revision pairs stay as they are, since a metal-only change reconnects them.
  set loads {}
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    if {[string first u_revision [$inst getName]] >= 0} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [list $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lappend old_ties $inst $net
  }
  set loads [lsort -dictionary -index 1 $loads]

  # Give each group of neighbouring bits one tie cell. A macro's pins share a tie cell only
  # with pins of the same macro, since a tie net from one macro to the next spans a
  # millimetre and breaks the slew limit.
  set count 0
  set group {}
  set group_key ""
  foreach load [concat $loads {{}}] {
    set iterm [lindex $load 0]
    set key ""
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set key [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "cells"}]
    }
    if {[llength $group] && ($key ne $group_key || [llength $group] == $max_loads)} {
      set tie [odb::dbInst_create $block $master "tie_${master_name}_$count"]
      set net [odb::dbNet_create $block "tie_${master_name}_net_$count"]
      [$tie findITerm $output] connect $net
      foreach grouped $group {
        $grouped disconnect
        $grouped connect $net
      }
      set group {}
      incr count
    }
    if {$iterm ne ""} {
      lappend group $iterm
      set group_key $key
    }
  }

  # Remove the tie cells that now drive nothing
  foreach {inst net} $old_ties {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "ties: [llength $loads] pins of $master_name now on $count cells, [expr {[llength $old_ties] / 2}] removed"
}
