# Top scan shift mode

set constraints_dir [file dirname [file dirname [file normalize [info script]]]]
set core_period 40.0
set reg_period 40.0

source $constraints_dir/bce_top/clocks.sdc

# Hold scan enable and test mode high to shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/bce_top/environment.sdc

# Give every port a quarter of the shift period
set stream_budget 10.0
set reset_budget 10.0
set hit_budget 10.0
set register_budget 10.0

source $constraints_dir/bce_top/stream.sdc
source $constraints_dir/bce_top/hit.sdc
source $constraints_dir/bce_top/register.sdc
source $constraints_dir/bce_top/test.sdc
source $constraints_dir/bce_top/crossings.sdc
source $constraints_dir/common/margins.sdc
