# Level utilization

# Read a level's database apart from the session's own
proc open_level {path} {
  if {![file exists $path]} {
    error "utilization: $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Sum standard-cell and macro areas in um2, leaving out fill, decap and antenna cells
proc level_areas {block} {
  set microns [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($microns * $microns)}]
  return [list $cells $macros $core_area]
}

set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : "floorplan place"}]
set levels {bce_tile {0.58 "standard cells / core"} bce_top {0.48 "(cells + SRAMs + tile outlines) / core"}}
set missing 0
puts [format "%-9s %-10s %12s %12s %12s %11s %7s" level stage cells_um2 macros_um2 core_um2 utilization target]
dict for {level plan} $levels {
  lassign $plan target rule
  foreach stage $stages {
    set path build/$level/$stage.odb
    if {![file exists $path]} {
      puts [format "%-9s %-10s missing %s" $level $stage $path]
      set missing 1
      continue
    }
    lassign [level_areas [open_level $path]] cells macros core
    set utilization [expr {($cells + $macros) / $core}]
    puts [format "%-9s %-10s %12.0f %12.0f %12.0f %10.1f%% %6.0f%%" $level $stage $cells $macros $core [expr {100 * $utilization}] [expr {100 * $target}]]
  }
  puts "          $level utilization = $rule"
}
if {$missing} {
  exit 1
}
