# Top functional mode

set constraints_dir [file dirname [file dirname [file normalize [info script]]]]
set core_period 8.51
set reg_period 20.0

source $constraints_dir/bce_top/clocks.sdc

# Hold scan enable and test mode low for functional timing. The flow leaves them free
# (flow_scan_free), so that one session also repairs the shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source $constraints_dir/bce_top/environment.sdc

# Budgets of the specification's port table
set stream_budget 3.8
set reset_budget [expr {0.25 * $core_period}]
set reset_bound $core_period
set hit_budget 4.6
set register_budget 10.0

source $constraints_dir/bce_top/stream.sdc
source $constraints_dir/bce_top/hit.sdc
source $constraints_dir/bce_top/register.sdc
source $constraints_dir/bce_top/test.sdc
source $constraints_dir/bce_top/crossings.sdc
source $constraints_dir/common/margins.sdc
