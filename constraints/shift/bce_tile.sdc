# Tile scan shift mode

set constraints_dir [file dirname [file dirname [file normalize [info script]]]]
set core_period 40.0

source $constraints_dir/bce_tile/clocks.sdc

# Hold the scan enable high to shift. test_mode reaches no cell in the tile.
set_case_analysis 1 [get_ports scan_en]

# Give every port a quarter of the shift period
set center_input_max 10.0
set center_input_min 0.0
set center_output_max 10.0

source $constraints_dir/bce_tile/ports.sdc
source $constraints_dir/common/margins.sdc
