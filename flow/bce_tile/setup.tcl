# Tile flow settings

# Synthesis
set design_top bce_tile
set synth_blackboxes {}
set synth_macro_libs {}
set synth_options {-booth}
set synth_parameters {}

# Map with ABC's speed script here: the delay script gave 13% more cells at four templates,
# past the tile's ceiling of 30,000, and the tile still meets its period without it. The
# sizing steps take the top's target of 5.5 ns (two thirds of the period, the rest left to
# wires, setup, uncertainty, derate and skew).
set synth_abc_script flow/scripts/abc_speed.script
set synth_abc_delay_ps 5500

# Libraries and constraints
set macro_lefs {}
set macro_libs {slow {} typ {} fast {}}
set sdc_func constraints/func/bce_tile.sdc
set sdc_shift constraints/shift/bce_tile.sdc

# Floorplan: a square core from the cell area after scan swap
set core_utilization 0.58
set core_aspect 1.0
set core_margin_um {4.8 3.78}

# Core outline fixed at RTL freeze: 265,802 um2 of cells after scan swap (run tile-place-2)
# at 58%, squared up to the site and row grid
set core_size_um {677.28 680.40}

# Pins on the east edge, two Metal3 tracks apart at least, over 70% of the edge. Spread over
# 90% (1.18 um apart) they left global routing without overflow too, but the template bank's
# paths read -1.320 ns on the global routes against -0.467 ns at 70%, from the same placement
# slack (trials tile-t90 and tile-t70).
set pin_layer Metal3
set pin_tracks 2
set pin_span 0.70

# No partial placement blockage along the pin edge and no diode at the inputs. A band of
# 60 um held to half density (trial tile-s8-band) pushed the cells into a column just west of
# it, where global routing overflowed in 1,247 gcells, against 88 beside the pins without it
# (tile-finish-5). A diode beside each of the 451 inputs crowded the pin edge so that global
# routing ended with 276 overflowing gcells along it (trial tile-s8-diodes); the abstract
# carries each input's gate area instead, so that the top's antenna repair protects them.

# Soft partial placement blockage at the north end of the pin span: {depth below above
# density}, from the core's east edge, from 20 um below the last pin to 70 um above it, at
# 40% density. At placement it held the box's 20 um squares to 16 to 96% of their area,
# against 37 to 101% without it, and routing then ended with no violation in 18 minutes,
# against 26 violations after 2 h 19 min (trial tile-s9-b against tile-finish-6).
set pin_corner_blockage {80 20 70 40}

# Grid: Metal1 rails, vertical Metal4 straps, horizontal Metal5 straps as supply pins
set supply_pin_layer Metal5
set strap_m4_pitch_um 100.0
set strap_m4_width_um 2.2
set strap_m5_pitch_um 50.0
set strap_m5_width_um 2.2

# Routing on Metal1 to Metal4; signals from Metal2 up
set signal_layers {Metal2 Metal4}
set clock_layers {Metal2 Metal4}
set top_routing_layer Metal4
set route_adjustments {Metal2 0.65 Metal3 0.10 Metal4 0.15}

# Placement
set place_density 0.68
set place_timing_driven 1

# Spare cells: clusters of gates, two scan flops and a clock gate, each input on a tie cell
# of eight loads at most (the fanout limit), on a grid of 4 x 4 clusters over the core, each
# placed within spare_reach_um of its grid point. None goes within 120 um of the pin edge,
# which is the most crowded part of the tile. With a column of clusters 60 to 100 um from
# that edge, one of them beside the soft blockage at the pin corner, detailed routing still
# held 82 violations after its seventh iteration (trial tile-spares-1), where tile-finish-9
# held 16 and cleared them at its ninth.
set spare_cells {
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_nor2_1 2
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_a21oi_1 1 sg13g2_buf_4 1
}
set spare_high_masters {sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_buf_4}
set spare_tie_loads 8
set spare_cluster_rows 2
set spare_regions {core {140 170}}
set spare_edge_keepout_um {east 120}
set spare_pin_groups {}
set spare_pin_depth_um 30
set spare_reach_um 80

# Scan: four core_clk chains on scan_in[3:0] and scan_out[3:0], starting at the pin edge
set scan_enable_port scan_en
set scan_chains {core_clk {0 1 2 3}}
set scan_edge east
set scan_block_chain_flops 0
set scan_max_length 1000

# Timing repair margins after the tree
set setup_margin_ns 0.3
set hold_margin_ns 0.05

# Setup margin on the global routes. In tile-finish-5 the global routes read -1.251 ns and
# the extracted layout -1.077 ns on the same path, so global routing reads a little slow
# here; a small margin covers the detours that detailed routing makes beside the pins.
set route_setup_margin_ns 0.1

# No one-drive buffer in the tile's repairs. In flat timing of top-finish-4 the one path that
# missed (-0.011 ns at slow in each tile, u_bank.active_templates[141] to
# g_template[2].u_correlator.negate_count_re_q[4]) began with a sg13g2_buf_1 fan-out buffer
# driving eight inputs over 0.1 pF at a slew of 0.65 ns, and its xnor chain carried slews of
# 0.4 to 0.55 ns on. The standalone timer takes each input's capacitance at the top of its
# range, and at such slews that cost the path 0.385 ns against sign-off's timer (+0.374 ns).
# The tile held 1,651 sg13g2_buf_1 in tile-finish-8; sg13g2_buf_2 drives twice the current.
set repair_dont_use {sg13g2_buf_1}

# Layout files
set macro_gds {}
