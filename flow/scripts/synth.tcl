# Synthesis
yosys -import

set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block_name"}]
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block_name"}]
source $block_dir/setup.tcl
file mkdir $build_dir

set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells that logic mapping must leave alone: fill, decap, antenna, I/O, clock gates (only the
# RTL's wrapper places them), the scan flops (swapped in later) and the hold delay cells
set dont_use {
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlygate*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read the cells and macros as black boxes
read_liberty -lib $slow_lib
foreach lib $synth_macro_libs {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Elaborate and optimize flat, with the level's choice of adders and multipliers
synth -top $design_top -flatten {*}$synth_options -run :fine
synth -top $design_top -flatten -noabc -run fine:check
chformal -remove
delete t:\$print

# Name each flop after its register, bit by bit
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops; one without a reset gets a flop with its reset tied off
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner, against a four-times buffer and a small load
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file

# Put the level's delay target into a run-time copy of its ABC script, since yosys fills in
# {D} only in its own scripts and never in a sourced file
set file [open $synth_abc_script]
set abc_commands [string map [list "{D}" "-D $synth_abc_delay_ps"] [read $file]]
close $file
set abc_script $build_dir/abc.script
set file [open $abc_script w]
puts -nonewline $file $abc_commands
close $file
abc -script $abc_script -liberty $slow_lib -constr $constraints {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants, one cell each, and buffer port-to-port wires
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# Write the netlist
write_verilog -noexpr -nohex -nodec -noattr $build_dir/synth.v

# Drop the parameter lists that the black-box instances carry over from elaboration. The
# hardened block is built with its defaults, and its views have no parameters.
if {[llength $synth_blackboxes]} {
  set file [open $build_dir/synth.v]
  set netlist [read $file]
  close $file
  foreach module $synth_blackboxes {
    set pattern "(\\n\\s*$module) #\\(\\n\[^;\]*?\\n\\s*\\) "
    regsub -all $pattern $netlist {\1 } netlist
  }
  set file [open $build_dir/synth.v w]
  puts -nonewline $file $netlist
  close $file
}

# Count cells, flops and area; ABC's buffers are left out of the logic count, since the floorplan removes them
tee -q -o $build_dir/synth_stat.json stat -json -liberty $slow_lib
package require json
set file [open $build_dir/synth_stat.json]
set stat [json::json2dict [read $file]]
close $file
set module [dict get $stat modules \\$design_top]
set cells [dict get $module num_cells]
set area [dict get $module area]
set flops 0
set buffers 0
set gates 0
dict for {type count} [dict get $module num_cells_by_type] {
  if {[string match sg13g2_*dfr* $type]} {
    incr flops $count
  }
  if {[regexp {^sg13g2_buf_} $type]} {
    incr buffers $count
  }
  if {$type eq "sg13g2_slgcp_1"} {
    incr gates $count
  }
}
set report [open $build_dir/synth_report.txt w]
puts $report "block $design_top"
puts $report "cells $cells"
puts $report "cells_without_buffers [expr {$cells - $buffers}]"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "area_um2 [format %.1f $area]"
close $report
