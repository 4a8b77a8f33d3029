// Burst census engine top level
module bce_top
  import bce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int TILE_METRIC_BITS = METRIC_BITS * TEMPLATES_PER_TILE;

  // Domain resets
  logic core_reset_n;
  logic reg_reset_n;

  // Ingress to feeder
  logic        beat_valid;
  logic [3:0]  beat_carrier;
  logic [59:0] beat_data;
  logic        beat_pop;

  // Feeder to window
  logic        prod_valid;
  logic        prod_first;
  logic [3:0]  prod_carrier;
  logic [5:0]  prod_re;
  logic [5:0]  prod_im;

  // Window bus and side band
  logic         win_valid;
  logic [383:0] win_taps;
  logic [20:0]  win_threshold;
  logic         win_first;
  logic         win_last;
  logic [3:0]   win_carrier;
  logic [15:0]  win_energy;
  logic         win_next_valid;

  // Tile metrics
  logic [TILES-1:0]                    met_valid;
  logic [TILES*TILE_METRIC_BITS-1:0]   met_value;
  logic [TILES*TEMPLATES_PER_TILE-1:0] met_hit;

  // Position stream and merged hit
  logic        pos_valid;
  logic        pos_first;
  logic        pos_last;
  logic [3:0]  pos_carrier;
  logic        merged_valid;
  logic [4:0]  merged_template;
  logic [20:0] merged_metric;
  logic [15:0] merged_energy;

  // Releases to the statistics unit
  logic        rel_valid;
  logic [9:0]  rel_key;
  logic [4:0]  rel_template;
  logic [15:0] rel_energy;
  logic [16:0] rel_frame;
  logic        rel_ready;

  // Configuration and commands
  logic         cfg_run;
  logic [9:0]   cfg_thr_factor;
  logic [15:0]  cfg_min_energy;
  logic [15:0]  cfg_guard;
  logic [255:0] cfg_slot_len;
  logic [351:0] cfg_frame_offset;
  logic         flush_start;
  logic         flush_busy;
  logic         host_op_valid;
  logic         host_op_clear;
  logic [9:0]   host_op_key;
  logic         host_op_taken;
  logic         host_op_done;
  logic [63:0]  host_op_record;

  // Template load
  logic [TILES-1:0] tpl_we;
  logic [3:0]       tpl_addr;
  logic [31:0]      tpl_wdata;
  logic             tpl_commit;

  // Activity and counter strobes
  logic sweep_busy;
  logic feeder_busy;
  logic window_busy;
  logic center_busy;
  logic hold_busy;
  logic stats_busy;
  logic tile_busy;
  logic count_beat;
  logic count_stall;
  logic count_segment;
  logic count_record;
  logic count_drop;

  // Register port, core side
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  // Reset synchronizers
  bce_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  bce_reset_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_n)
  );

  // Stream ingress
  bce_ingress u_ingress (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_run       (cfg_run),
    .beat_valid    (beat_valid),
    .beat_carrier  (beat_carrier),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .count_beat    (count_beat)
  );

  // Rings, scheduler and product former; no segment starts during the sweep
  bce_feeder u_feeder (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_carrier  (beat_carrier),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .start_enable  (!sweep_busy),
    .prod_valid    (prod_valid),
    .prod_first    (prod_first),
    .prod_carrier  (prod_carrier),
    .prod_re       (prod_re),
    .prod_im       (prod_im),
    .feeder_busy   (feeder_busy),
    .count_stall   (count_stall),
    .count_segment (count_segment)
  );

  // Window, energy and threshold
  bce_window u_window (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .prod_valid     (prod_valid),
    .prod_first     (prod_first),
    .prod_carrier   (prod_carrier),
    .prod_re        (prod_re),
    .prod_im        (prod_im),
    .cfg_thr_factor (cfg_thr_factor),
    .cfg_min_energy (cfg_min_energy),
    .win_valid      (win_valid),
    .win_taps       (win_taps),
    .win_threshold  (win_threshold),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_carrier    (win_carrier),
    .win_energy     (win_energy),
    .win_next_valid (win_next_valid),
    .window_busy    (window_busy)
  );

  // Correlator tiles
  bce_tile u_tile0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .win_valid     (win_valid),
    .win_taps      (win_taps),
    .win_threshold (win_threshold),
    .met_valid     (met_valid[0]),
    .met_value     (met_value[0*TILE_METRIC_BITS+:TILE_METRIC_BITS]),
    .met_hit       (met_hit[0*TEMPLATES_PER_TILE+:TEMPLATES_PER_TILE]),
    .tpl_we        (tpl_we[0]),
    .tpl_addr      (tpl_addr),
    .tpl_wdata     (tpl_wdata),
    .tpl_commit    (tpl_commit),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[0*TILE_CHAINS+:TILE_CHAINS])
  );

  bce_tile u_tile1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .win_valid     (win_valid),
    .win_taps      (win_taps),
    .win_threshold (win_threshold),
    .met_valid     (met_valid[1]),
    .met_value     (met_value[1*TILE_METRIC_BITS+:TILE_METRIC_BITS]),
    .met_hit       (met_hit[1*TEMPLATES_PER_TILE+:TEMPLATES_PER_TILE]),
    .tpl_we        (tpl_we[1]),
    .tpl_addr      (tpl_addr),
    .tpl_wdata     (tpl_wdata),
    .tpl_commit    (tpl_commit),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[1*TILE_CHAINS+:TILE_CHAINS])
  );

  bce_tile u_tile2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .win_valid     (win_valid),
    .win_taps      (win_taps),
    .win_threshold (win_threshold),
    .met_valid     (met_valid[2]),
    .met_value     (met_value[2*TILE_METRIC_BITS+:TILE_METRIC_BITS]),
    .met_hit       (met_hit[2*TEMPLATES_PER_TILE+:TEMPLATES_PER_TILE]),
    .tpl_we        (tpl_we[2]),
    .tpl_addr      (tpl_addr),
    .tpl_wdata     (tpl_wdata),
    .tpl_commit    (tpl_commit),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[2*TILE_CHAINS+:TILE_CHAINS])
  );

  bce_tile u_tile3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .win_valid     (win_valid),
    .win_taps      (win_taps),
    .win_threshold (win_threshold),
    .met_valid     (met_valid[3]),
    .met_value     (met_value[3*TILE_METRIC_BITS+:TILE_METRIC_BITS]),
    .met_hit       (met_hit[3*TEMPLATES_PER_TILE+:TEMPLATES_PER_TILE]),
    .tpl_we        (tpl_we[3]),
    .tpl_addr      (tpl_addr),
    .tpl_wdata     (tpl_wdata),
    .tpl_commit    (tpl_commit),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[3*TILE_CHAINS+:TILE_CHAINS])
  );

  // Reduce to the merged hit
  bce_center u_center (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .met_valid    (met_valid),
    .met_value    (met_value),
    .met_hit      (met_hit),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_carrier  (win_carrier),
    .win_energy   (win_energy),
    .pos_valid    (pos_valid),
    .pos_first    (pos_first),
    .pos_last     (pos_last),
    .pos_carrier  (pos_carrier),
    .hit_valid    (merged_valid),
    .hit_template (merged_template),
    .hit_metric   (merged_metric),
    .hit_energy   (merged_energy),
    .center_busy  (center_busy),
    .tile_busy    (tile_busy)
  );

  // Hit hold per carrier
  bce_hold u_hold (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .pos_valid        (pos_valid),
    .pos_first        (pos_first),
    .pos_last         (pos_last),
    .pos_carrier      (pos_carrier),
    .hit_valid        (merged_valid),
    .hit_template     (merged_template),
    .hit_metric       (merged_metric),
    .hit_energy       (merged_energy),
    .cfg_guard        (cfg_guard),
    .cfg_slot_len     (cfg_slot_len),
    .cfg_frame_offset (cfg_frame_offset),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .rel_valid        (rel_valid),
    .rel_key          (rel_key),
    .rel_template     (rel_template),
    .rel_energy       (rel_energy),
    .rel_frame        (rel_frame),
    .rel_ready        (rel_ready),
    .hold_busy        (hold_busy)
  );

  // Statistics records and hit stream
  bce_stats u_stats (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .rel_valid      (rel_valid),
    .rel_key        (rel_key),
    .rel_template   (rel_template),
    .rel_energy     (rel_energy),
    .rel_frame      (rel_frame),
    .rel_ready      (rel_ready),
    .host_op_valid  (host_op_valid),
    .host_op_clear  (host_op_clear),
    .host_op_key    (host_op_key),
    .host_op_taken  (host_op_taken),
    .host_op_done   (host_op_done),
    .host_op_record (host_op_record),
    .hit_data       (hit_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .sweep_busy     (sweep_busy),
    .stats_busy     (stats_busy),
    .count_record   (count_record),
    .count_drop     (count_drop)
  );

  // Register block
  bce_regs u_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .core_req         (core_req),
    .core_we          (core_we),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .cfg_run          (cfg_run),
    .cfg_thr_factor   (cfg_thr_factor),
    .cfg_min_energy   (cfg_min_energy),
    .cfg_guard        (cfg_guard),
    .cfg_slot_len     (cfg_slot_len),
    .cfg_frame_offset (cfg_frame_offset),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .host_op_valid    (host_op_valid),
    .host_op_clear    (host_op_clear),
    .host_op_key      (host_op_key),
    .host_op_taken    (host_op_taken),
    .host_op_done     (host_op_done),
    .host_op_record   (host_op_record),
    .sweep_busy       (sweep_busy),
    .feeder_busy      (feeder_busy),
    .window_busy      (window_busy),
    .center_busy      (center_busy),
    .hold_busy        (hold_busy),
    .stats_busy       (stats_busy),
    .tile_busy        (tile_busy),
    .win_valid        (win_valid),
    .win_next_valid   (win_next_valid),
    .tpl_we           (tpl_we),
    .tpl_addr         (tpl_addr),
    .tpl_wdata        (tpl_wdata),
    .tpl_commit       (tpl_commit),
    .count_beat       (count_beat),
    .count_stall      (count_stall),
    .count_segment    (count_segment),
    .count_record     (count_record),
    .count_drop       (count_drop)
  );

  // Register port crossing
  bce_reg_cdc u_reg_cdc (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_reset_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .scan_en    (scan_en)
  );

  // Tie off the outputs of the top's own chains
  assign scan_out[TOP_CHAINS-1:TILES*TILE_CHAINS] = '0;

  /* verilator lint_off SYNCASYNCNET */

  // Check that each tile's root gate stops its pipeline once no window is at its pins or in it.
  // The window register keeps shifting in the fill cycles, so a pipeline clock that runs on
  // would load new taps and change the metrics at the tile pins.
  assert property (@(posedge core_clk) disable iff (!core_reset_n || scan_en)
                   $past(!win_valid && !tile_busy && !scan_en) |-> $stable(met_value))
    else $error("tile metrics changed while no window was at the tiles or in them");

  /* verilator lint_on SYNCASYNCNET */

endmodule
