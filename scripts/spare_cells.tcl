# Spare cell list

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl
set path build/$level/final.odb
if {![file exists $path]} {
  puts "spares: $path is missing"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
puts "spares: $level from $path"

# Sort the spare cells by region and cluster, which their names give, and the revision's
# tie cells apart
set rows {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_(.+?)_([0-9]+)_} $name match region cluster]} {
  } elseif {[info exists revision_pattern] && [string match $revision_pattern $name]
            && [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set region revision
    set cluster 0
  } else {
    continue
  }
  set location [$inst getLocation]
  lappend rows [list $region $cluster $name [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($microns)}] [expr {[lindex $location 1] / double($microns)}] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
if {![llength $rows]} {
  puts "spares: $path holds no spare cell"
  exit 1
}

# List each cell with its lower left corner
puts [format "%-14s %-7s %-44s %-17s %10s %10s %-6s %s" region cluster cell type x_um y_um orient status]
foreach row [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $rows]]] {
  lassign $row region cluster name master x y orient status
  puts [format "%-14s %-7d %-44s %-17s %10.2f %10.2f %-6s %s" $region $cluster $name $master $x $y $orient $status]
}

# Count each type in each region
set counts [dict create]
foreach row $rows {
  lassign $row region cluster name master
  dict incr counts [list $region $master]
}
puts ""
puts [format "%-14s %-17s %6s" region type count]
foreach key [lsort [dict keys $counts]] {
  lassign $key region master
  puts [format "%-14s %-17s %6d" $region $master [dict get $counts $key]]
}
puts "spares: [llength $rows] cells"
