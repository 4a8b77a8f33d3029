# Tile functional mode

set constraints_dir [file dirname [file dirname [file normalize [info script]]]]
set core_period 8.51

source $constraints_dir/bce_tile/clocks.sdc

# Hold the scan enable low for functional timing. The flow leaves it free (flow_scan_free),
# so that one session also repairs the shift paths. test_mode reaches no cell in the tile.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Split the 8.51 ns between the top and the tile. The top's share (5.0 ns in, 5.5 ns out)
# covers its register's clock-to-output or setup (about 0.5 ns) and a buffered flight of
# about 1 mm between the center and the tile pins (about 3.5 ns at the slow corner), with
# room for the tile root gate's latency. The tile keeps 8.51 - 0.26 - 5.0 = 3.25 ns from
# its pins to the input register, and 2.75 ns from its output register to the pins, where
# both registers sit. Inputs may change right at the clock edge (minimum 0.0 ns), as in
# shift mode, so that the tile holds its own inputs whatever the top's flight.
set center_input_max 5.0
set center_input_min 0.0
set center_output_max 5.5

source $constraints_dir/bce_tile/ports.sdc
source $constraints_dir/common/margins.sdc
