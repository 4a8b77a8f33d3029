# Test ports, south edge

# Scan enable and test mode on core_clk, which holds nearly every register; the reg_clk
# registers see them through the crossing bound
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# Chains 0 to 22 shift on core_clk, chain 23 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 23} {incr index} {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set core_test_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core_outside -max $core_test_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

set reg_test_budget [expr {0.25 * $reg_period}]
set_input_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_in[23]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_out[23]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[23]}]
