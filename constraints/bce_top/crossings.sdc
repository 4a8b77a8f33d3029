# Clock domain crossings

# Bound every path between the asynchronous core_clk and reg_clk to one period of the
# faster clock, from launch to capture without the trees' latency. The register port holds
# its request, address and data stable for longer than that and passes request and
# acknowledge through two-flop synchronizers, so hold has no meaning on these paths.
set crossing_bound [expr {min($core_period, $reg_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
