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

# Core outline fixed at RTL freeze: 650,711 um2 of the top's cells after scan swap (run
# top-place-5), 900,653 um2 of SRAMs and four tile outlines of 686.88 x 687.96 um, 3,441,548 um2
# in all, at 48% and 1.25:1
set core_size_um {2993.76 2396.52}

# Macro rows and the tile columns
set sram_north {u_feeder.u_ram0 u_feeder.u_ram1 u_stats.g_macro[0].u_ram}
set sram_south {u_feeder.u_ram2 u_feeder.u_ram3 u_stats.g_macro[1].u_ram}
set tile_sites {u_tile0 {west north R0} u_tile1 {west south MX} u_tile2 {east north MY} u_tile3 {east south R180}}
set tile_channel_um 40.0

# Strips beside the tiles, sized from the cells that each held in top-finish-2: the ingress
# (34,000 um2) in the west strip, the register block, the hit FIFO, half of the hold and the
# statistics sequencing (269,000 um2) in the east strip, and the window, reduce, feeder and
# the rest of the hold (417,000 um2) in the center column. The west strip keeps room for the
# stream pins' wires; the 1,520 um left are shared between the center column and the east
# strip by their cell area. At equal strips of 405 um the east strip was packed to 95% at
# placement and the west strip held 3% of the cells.
set strip_width_um {west 100.0 east 596.0}
set macro_halo_um {20.0 10.0}

# Pins: stream and clock west, hit stream and register port east, test south
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_tracks 2

# Grid: Metal1 rails, vertical Metal4 straps under the vertical TopMetal1 straps, which are
# the supply pins, and horizontal Metal5 straps between the two; nothing on TopMetal2
set supply_pin_layer TopMetal1
set strap_pitch_um 75.6
set strap_width_um 2.4
set strap_m5_pitch_um 75.6
set strap_m5_width_um 2.4
set sram_strap_m5_pitch_um 20.0
set sram_strap_m5_width_um 2.2

# Routing on Metal1 to Metal5, the clock tree on Metal4 and Metal5, where a wire has a
# quarter of Metal2's resistance
set signal_layers {Metal2 Metal5}
set clock_layers {Metal4 Metal5}
set clock_wire_layer Metal4
set top_routing_layer Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement driven by timing. The top's own cells fill about 15% of the core left between
# the macros. At a density of 0.60 the statistics strip was packed so tightly that the clock
# tree's and hold repair's buffers could not be legalized there (DPL-0036); 0.55 leaves them
# room.
set place_density 0.55
set place_timing_driven 1

# Spare cells: the tile's cluster on a grid of about 250 um over the strips, the center
# column and the two bands beside the SRAMs, and one cluster each next to the register
# port and the hit stream, 30 um in from their pins
set spare_cells {
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_nor2_1 2
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_a21oi_1 1 sg13g2_buf_4 1
}
set spare_high_masters {sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_buf_4}
set spare_tie_loads 8
set spare_cluster_rows 2
set spare_regions {west_strip 250 center_column 250 east_strip 250 north_band 250 south_band 250}
set spare_pin_groups {register_port reg_* hit_fifo hit_*}
set spare_pin_depth_um 30
set spare_reach_um 120

# Revision: four pairs of tie cells behind the revision wrapper, placed beside the register
# port, and left out of tie cell sharing
set revision_rtl rtl/bce_revision.sv
set revision_pattern {*u_revision*}
set revision_bits 4
set revision_pin_pattern reg_*

# Scan: the tiles' sixteen chains leave the tiles on bits 0 to 15, which the RTL wires
# through, and the top's own core_clk flops continue them there. Bits 16 to 22 hold the rest
# of the core_clk flops and bit 23 the reg_clk flops. A tile chain holds 379 or 380 flops,
# 1,518 in four chains, so all 23 core_clk chains come out near 575.
set scan_enable_port scan_en
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22} reg_clk {23}}
set scan_block_chain_flops 380
set scan_edge south
set scan_max_length 1000

# Timing repair margins after the tree
set setup_margin_ns 0.3
set hold_margin_ns 0.05

# Setup margin on the global routes. In top-finish-2 the global routes read -5.740 ns and
# the extracted layout -7.497 ns, a gap of 1.76 ns on the statistics path's long wires, whose
# weak cells drove 2 mm. Elsewhere the two agreed within a few tenths; the margin covers those,
# and the buffering on the global routes the long nets.
set route_setup_margin_ns 0.3

# The ECO stage's repair reads wire capacitance at twice the kit's figures. On the routed top
# of trial top-d, 8 pins stayed over their capacitance limit after the ECO's repair: nets of
# 774 to 1,394 um that extraction gave 0.38 fF/um at the slow corner, against the kit's
# 0.18 fF/um on Metal3 by which the repair sized their buffering (_40688_: 810 um, 355 fF
# against its 300 fF limit). Bounding every net to 500 um instead buffered 2,315 nets with
# 4,795 buffers on the global routes (trial top-e).
set eco_wire_capacitance_factor 2.0

# No one-drive buffer in the top's repairs. Its 300 fF limit left no headroom on the window
# bus's fan-out trees, whose nets of about 1 mm the repairs judged by the kit's wire figures:
# in trial top-f, after the ECO stage's repair at twice those figures, the three pins left
# over their limit were all sg13g2_buf_1 fan-out buffers on u_window.held nets (up to
# 320 fF at slow). sg13g2_buf_2 takes 600 fF.
set repair_dont_use {sg13g2_buf_1}

# Two-drive buffers at the outputs, as at the tile. The view's clock-to-output table ends at
# the driving cell's capacitance limit. Where the net's capacitance next to the driver is
# under a thousandth of the load, the timer's delay calculator (dmp_ceff_elmore) drops the
# wire's shielding and reads about 0.7 x R x C more than the view. With the buffer at its pin,
# R is still about 40 ohm of Via1 and Via2: 67 ps at the eight-drive buffer's 2.4 pF of
# top-finish-5, 17 ps at the two-drive buffer's 0.6 pF.
set output_buffer_cell sg13g2_buf_2

# Layout files
set macro_gds [list $platform/gds/$sram.gds build/bce_tile/final.gds]

# Timing repair without buffer chains. Where repair_timing cannot mend a path it strings
# rebuffer cells along it: at placement one statistics capture path held a chain of about
# 60 one- and two-drive buffers and lost 5 ns in it. After each setup repair, take out
# every chain of four or more rebuffer cells, buffer the nets again for slew and
# capacitance, and repair once more by sizing alone.
proc rebuffer_chains {length} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set cells [list $inst]
    set net [[$inst findITerm X] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || $next in $cells} break
      lappend cells $next
      set net [[$next findITerm X] getNet]
    }
    if {[llength $cells] >= $length} {
      foreach cell $cells {
        lappend chained [$cell getName]
      }
    }
  }
  return [lsort -unique $chained]
}

if {[info commands repair_timing] ne "" && [info commands repair_timing_stock] eq ""} {
  rename repair_timing repair_timing_stock
  proc repair_timing {args} {
    repair_timing_stock {*}$args
    if {"-setup" ni $args} {
      return
    }
    # Not while global routing is open for incremental updates, as in the route and ECO
    # stages: remove_buffers stopped the route stage there with signal 11 in
    # GlobalRouter::removeNet (top-finish-3, four chained buffers)
    if {[file tail [info script]] in {route.tcl eco.tcl}} {
      return
    }
    set chained [rebuffer_chains 4]
    if {[llength $chained] == 0} {
      return
    }
    puts "repair: removing [llength $chained] buffers in rebuffer chains"
    remove_buffers {*}$chained
    repair_design
    repair_timing_stock {*}$args -skip_buffering
  }
}

# Hold the nets from each tile's scan_out pin to its scan_out port through global placement.
# Stitching continues a tile's chain only where the tile drives the port's net itself, and
# the timing-driven placer's repair had buffered 9 of the 16 such nets, so that those tile
# chains were left out of the scan path (run top-place-td1).
if {[info commands global_placement] ne "" && [info commands global_placement_stock] eq ""} {
  rename global_placement global_placement_stock
  proc global_placement {args} {
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[string match scan_out* [$bterm getName]] && $net ne "NULL" && [block_driver $net] ne "NULL"} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set failed [catch {global_placement_stock {*}$args} message options]
    foreach net $held {
      $net setDoNotTouch 0
    }
    return -options $options $message
  }
}

# Legalization with a wider search. With the tile channels cut out of the rows, the east
# strip fills to about 95% beside the channel, and detailed placement with its default
# search left three cells unplaced there (DPL-0036); allowing moves of up to 1,000 um across
# and 300 um up or down placed them all (trial run of this change).
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_stock] eq ""} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {1000 300}
    }
    detailed_placement_stock {*}$args
  }
}
