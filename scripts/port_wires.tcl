# Port buffer distance and wire resistance

# Run from the repository root with LEVEL set; reads the final layout and its slow SPEF
set level $::env(LEVEL)
set odb build/$level/final.odb
set spef build/$level/final_slow.spef
foreach path [list $odb $spef] {
  if {![file readable $path]} {
    error "port_wires: missing input $path"
  }
}
read_db $odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Ports with a buffer, and that buffer's pin on the port's net, which the flow holds dont_touch
set buffers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
  if {![[$bterm getNet] isDoNotTouch]} continue
  dict set buffers [$bterm getName] [list $bterm $iterm]
}
puts "port_wires: $level, [dict size $buffers] port buffers"

# Read the port nets' resistors from the SPEF
set file [open $spef]
set names [dict create]
set section ""
set net ""
set wanted 0
set resistors [dict create]
set drivers [dict create]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[string match {\*NAME_MAP*} $line]} {
    set section map
    continue
  }
  if {$section eq "map" && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
    dict set names "*$index" [string map {\\ {}} $name]
    continue
  }
  if {[regexp {^\*D_NET (\S+) } $line]} {
    set net ""
    set wanted 0
    set section net
    continue
  }
  if {$section eq "net" && [regexp {^\*P (\S+) } $line -> port]} {
    set port [string map {\\ {}} $port]
    if {[dict exists $buffers $port]} {
      set net $port
      set wanted 1
    }
    continue
  }
  if {!$wanted} continue
  if {[regexp {^\*I (\S+) } $line -> node]} {
    dict set drivers $net $node
  } elseif {[string match {\*RES*} $line]} {
    set section res
  } elseif {[string match {\*END*} $line]} {
    set wanted 0
  } elseif {$section eq "res" && [regexp {^[0-9]+ (\S+) (\S+) (\S+)$} $line -> from to ohms]} {
    dict lappend resistors $net [list $from $to $ohms]
  }
}
close $file

# Resistance of the path from the buffer's pin to the port, through the net's resistors
proc path_resistance {edges from to} {
  set best [dict create $from 0.0]
  set queue [list $from]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach edge $edges {
      lassign $edge a b ohms
      foreach {here there} [list $a $b $b $a] {
        if {$here ne $node} continue
        set total [expr {[dict get $best $node] + $ohms}]
        if {![dict exists $best $there] || $total < [dict get $best $there]} {
          dict set best $there $total
          lappend queue $there
        }
      }
    }
  }
  return [expr {[dict exists $best $to] ? [dict get $best $to] : -1}]
}

# Distance and resistance of each port's buffer
set report build/$level/reports/port_wires.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "%-24s %-26s %-14s %10s %10s" port buffer cell distance_um ohms]
set rows {}
set missing {}
dict for {name entry} $buffers {
  lassign $entry bterm iterm
  set pin [$bterm getBBox]
  set cell [[$iterm getInst] getBBox]
  set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2) \
    + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)) / double($microns)}]
  set ohms -1
  if {[dict exists $resistors $name] && [dict exists $drivers $name]} {
    set ohms [path_resistance [dict get $resistors $name] [dict get $drivers $name] $name]
  }
  if {$ohms < 0} {
    lappend missing $name
  }
  lappend rows [list $name [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] $distance $ohms]
  puts $out [format "%-24s %-26s %-14s %10.2f %10.1f" $name [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] $distance $ohms]
}
close $out
if {[llength $missing]} {
  error "port_wires: no resistor path from the buffer to the port in $spef for [llength $missing] ports: [lrange $missing 0 9]"
}

# Worst and median of each
foreach {column label unit} {3 distance um 4 resistance ohm} {
  set sorted [lsort -real -index $column $rows]
  set worst [lindex $sorted end]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] $column]
  puts [format "port_wires: %s worst %.1f %s (%s), median %.1f %s" $label [lindex $worst $column] $unit [lindex $worst 0] $median $unit]
}
puts "port_wires: every port, in $report"
