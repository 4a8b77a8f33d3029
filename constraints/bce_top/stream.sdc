# Channelizer stream, west edge

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Core reset from the pin, released through the core synchronizer
set_input_delay {*}$core_outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# Bound the core reset in functional mode instead of giving it a port budget. It asserts
# asynchronously and reaches only the synchronizer there, whose two stages settle its release,
# so hold has no meaning on it.
if {[info exists reset_bound]} {
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}
