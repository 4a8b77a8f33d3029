# Hit stream to the DMA, east edge

set_output_delay {*}$core_outside -max $hit_budget [get_ports {hit_data[*] hit_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {hit_data[*] hit_valid}]
set_input_delay {*}$core_outside -max $hit_budget [get_ports hit_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports hit_ready]
