// Window-to-merged-hit latency of each tile
module latency_tb;
  import bce_pkg::*;

  localparam int T = TEMPLATES_PER_TILE;
  localparam int LIMIT = 10;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // Window register of the bench, cycle 0
  logic                        win_valid;
  logic [TAPS*TAP_BITS-1:0]    win_taps;
  logic [METRIC_BITS-1:0]      win_threshold;

  // Template load
  logic [TILES-1:0] tpl_we;
  logic [3:0]       tpl_addr;
  logic [31:0]      tpl_wdata;
  logic             tpl_commit;

  // Tile outputs
  logic [TILES-1:0]                     met_valid;
  logic [TILES*METRIC_BITS*T-1:0]       met_value;
  logic [TILES*T-1:0]                   met_hit;

  // Merged hit
  logic                   pos_valid;
  logic                   pos_first;
  logic                   pos_last;
  logic [3:0]             pos_carrier;
  logic                   hit_valid;
  logic [4:0]             hit_template;
  logic [METRIC_BITS-1:0] hit_metric;
  logic [ENERGY_BITS-1:0] hit_energy;
  logic                   center_busy;
  logic                   tile_busy;

  always #4.255 core_clk = ~core_clk;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    bce_tile u_tile (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .win_valid     (win_valid),
      .win_taps      (win_taps),
      .win_threshold (win_threshold),
      .met_valid     (met_valid[t]),
      .met_value     (met_value[METRIC_BITS*T*t +: METRIC_BITS*T]),
      .met_hit       (met_hit[T*t +: T]),
      .tpl_we        (tpl_we[t]),
      .tpl_addr      (tpl_addr),
      .tpl_wdata     (tpl_wdata),
      .tpl_commit    (tpl_commit),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       ('0),
      .scan_out      ()
    );
  end

  bce_center u_center (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .met_valid    (met_valid),
    .met_value    (met_value),
    .met_hit      (met_hit),
    .win_valid    (win_valid),
    .win_first    (win_valid),
    .win_last     (win_valid),
    .win_carrier  (4'd5),
    .win_energy   (16'd1000),
    .pos_valid    (pos_valid),
    .pos_first    (pos_first),
    .pos_last     (pos_last),
    .pos_carrier  (pos_carrier),
    .hit_valid    (hit_valid),
    .hit_template (hit_template),
    .hit_metric   (hit_metric),
    .hit_energy   (hit_energy),
    .center_busy  (center_busy),
    .tile_busy    (tile_busy)
  );

  int errors = 0;
  int latency [TILES];

  // Write one template word into one tile
  task automatic write_word(input int tile, input int template_index, input int half, input logic [31:0] data);
    @(negedge core_clk);
    tpl_we = '0;
    tpl_we[tile] = 1'b1;
    tpl_addr = {3'(template_index), 1'(half)};
    tpl_wdata = data;
    @(negedge core_clk);
    tpl_we = '0;
  endtask

  // Load every template so that only template 0 of one tile matches the window
  task automatic load_templates(input int hitting_tile);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int j = 0; j < T; j++) begin
        for (int half = 0; half < 2; half++) begin
          write_word(tile, j, half, (tile == hitting_tile && j == 0) ? 32'h0000_0000 : 32'h8888_8888);
        end
      end
    end
    @(negedge core_clk);
    tpl_commit = 1'b1;
    @(negedge core_clk);
    tpl_commit = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // Send one window and count the edges until the merged hit
  task automatic measure(input int tile);
    int cycles;
    @(negedge core_clk);
    win_valid = 1'b1;
    for (int i = 0; i < TAPS; i++) begin
      win_taps[TAP_BITS*i +: TAP_BITS] = {6'sd0, 6'sd31};
    end
    win_threshold = 21'd1000;
    // The tile input register takes the window at the next edge, cycle 1
    @(negedge core_clk);
    win_valid = 1'b0;
    cycles = 1;
    while (!hit_valid && cycles < 20) begin
      @(negedge core_clk);
      cycles++;
    end
    latency[tile] = cycles;
    if (!hit_valid) begin
      $display("latency: tile %0d: no merged hit within 20 cycles", tile);
      errors++;
    end else if (hit_template != 5'(tile * T)) begin
      $display("latency: tile %0d: merged hit names template %0d, expected %0d", tile, hit_template, tile * T);
      errors++;
    end else if (!pos_valid) begin
      $display("latency: tile %0d: merged hit without its position", tile);
      errors++;
    end else begin
      $display("latency: tile %0d: window register to merged hit %0d cycles", tile, cycles);
    end
    repeat (12) @(negedge core_clk);
  endtask

  initial begin
    win_valid = 1'b0;
    win_taps = '0;
    win_threshold = '1;
    tpl_we = '0;
    tpl_addr = '0;
    tpl_wdata = '0;
    tpl_commit = 1'b0;
    #1 core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int tile = 0; tile < TILES; tile++) begin
      load_templates(tile);
      measure(tile);
    end

    // Check the limit and that every tile gives the same figure
    for (int tile = 0; tile < TILES; tile++) begin
      if (latency[tile] > LIMIT) begin
        $display("latency: tile %0d takes %0d cycles, over the limit of %0d", tile, latency[tile], LIMIT);
        errors++;
      end
      if (latency[tile] != latency[0]) begin
        $display("latency: tile %0d takes %0d cycles, tile 0 takes %0d", tile, latency[tile], latency[0]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("LATENCY PASS %0d cycles on every tile", latency[0]);
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
