# Port buffer moved off its pin

# Move the first port buffer found 40 um into the core and save the layout as CHECK_DB
read_db build/$::env(LEVEL)/place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set shift [expr {40 * [$block getDbUnitsPerMicron]}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {$center_x > ([$core xMin] + [$core xMax]) / 2 ? [$box xMin] - $shift : [$box xMin] + $shift}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
  puts "move_port_buffer: [$inst getName] of [$bterm getName] moved 40 um inward"
  break
}
write_db $::env(CHECK_DB)
