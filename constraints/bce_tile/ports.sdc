# Tile ports

# Drive every input from a four-times buffer and load every output with 30 fF. Timing views
# leave the drivers out, since write_timing_model would count the clock port's driver into
# every arc.
if {![info exists ::flow_views] || !$::flow_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Window bus and template load from the top
set center_inputs [get_ports {win_valid win_taps[*] win_threshold[*] tpl_we tpl_addr[*] tpl_wdata[*] tpl_commit core_rst_n}]
set_input_delay {*}$outside -max $center_input_max $center_inputs
set_input_delay {*}$outside -min $center_input_min $center_inputs

# Metrics to the center
set center_outputs [get_ports {met_valid met_value[*] met_hit[*]}]
set_output_delay {*}$outside -max $center_output_max $center_outputs
set_output_delay {*}$outside -min 0.0 $center_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
