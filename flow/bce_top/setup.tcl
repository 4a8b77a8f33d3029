# Top flow settings

# Synthesis, with the tile as a black box from its RTL ports
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set design_top bce_top
set synth_blackboxes {bce_tile}
set synth_macro_libs [list $platform/lib/${sram}_slow_1p08V_125C.lib]
set synth_options {-booth}
set synth_parameters {}

# Map with ABC's speed script: at the same area as the delay script it gave 16,300 logic
# cells against 21,600 and the same slack after placement, which keeps the top under its
# ceiling of 34,000 cells. Its mapper counts delay in logic levels; the sizing steps after
# it take a target of 5.5 ns, two thirds of the period, and leave the rest to wires, the
# scan flop's setup (0.36 ns), the 0.26 ns uncertainty, the 5% derate and the clock skew.
# At the full period ABC recovered area on every path shorter than its longest and left
# the 32-bit counters as ripple chains.
set synth_abc_script flow/scripts/abc_speed.script
set synth_abc_delay_ps 5500

# Libraries and constraints: the SRAM's kit views and the tile's own
set tile_views build/bce_tile/views
set macro_lefs [list $platform/lef/$sram.lef $tile_views/bce_tile.lef]
set macro_libs [dict create \
  slow [list $platform/lib/${sram}_slow_1p08V_125C.lib $tile_views/bce_tile_slow.lib] \
  typ [list $platform/lib/${sram}_typ_1p20V_25C.lib $tile_views/bce_tile_typ.lib] \
  fast [list $platform/lib/${sram}_fast_1p32V_m55C.lib $tile_views/bce_tile_fast.lib]]
set sdc_func constraints/func/bce_top.sdc
set sdc_shift constraints/shift/bce_top.sdc

# Floorplan: a 1.25:1 core from the top's cells, the six SRAMs and the four tile outlines
set core_utilization 0.48
set core_aspect 0.8
set core_margin_um {9.6 7.56}

# Macro rows and the tile columns
set sram_north {u_feeder.u_ram0 u_feeder.u_ram1 u_stats.g_macro[0].u_ram}
set sram_south {u_feeder.u_ram2 u_feeder.u_ram3 u_stats.g_macro[1].u_ram}
set tile_sites {u_tile0 {west north R0} u_tile1 {west south MX} u_tile2 {east north MY} u_tile3 {east south R180}}
set tile_channel_um 40.0
set macro_halo_um {20.0 10.0}

# Pins: stream and clock west, hit stream and register port east, test south
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_tracks 2

# Grid on Metal5 and TopMetal1, supply pins on TopMetal1, nothing on TopMetal2
set supply_pin_layer TopMetal1
set strap_tm1_pitch_um 75.6
set strap_tm1_width_um 2.2
set strap_m5_pitch_um 20.0
set strap_m5_width_um 2.2

# Routing on Metal1 to Metal5
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set top_routing_layer Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement by wire length: the timing-driven placer crashes in its first repair round
# here (signal 11 in the density update that follows it), so timing is repaired after it
set place_density 0.60
set place_timing_driven 0

# Scan: seven core_clk chains and one reg_clk chain of the top's own; bits 0 to 15 are the
# tiles' chains, which the RTL wires through
set scan_enable_port scan_en
set scan_chains {core_clk {16 17 18 19 20 21 22} reg_clk {23}}
set scan_edge south
set scan_max_length 1000

# Timing repair margins after the tree
set setup_margin_ns 0.3
set hold_margin_ns 0.05

# Layout files
set macro_gds [list $platform/gds/$sram.gds build/bce_tile/final.gds]
