// Correlator tile unit testbench
`timescale 1ns/1ps

module bce_tile_tb #(
  parameter int TEMPLATES_PER_TILE = bce_pkg::TEMPLATES_PER_TILE,
  parameter int RANDOM_CYCLES = 40000
);

  localparam int LATENCY = 5;
  localparam int DEPTH = 8;
  localparam logic [20:0] THRESHOLD_MAX = 21'h1F_FFFF;
  localparam logic [20:0] METRIC_MAX = 21'd1968128;

  logic                              core_clk = 1'b0;
  logic                              core_rst_n = 1'b0;
  logic                              win_valid = 1'b0;
  logic [383:0]                      win_taps = '0;
  logic [20:0]                       win_threshold = '0;
  logic                              met_valid;
  logic [21*TEMPLATES_PER_TILE-1:0]  met_value;
  logic [TEMPLATES_PER_TILE-1:0]     met_hit;
  logic                              tpl_we = 1'b0;
  logic [3:0]                        tpl_addr = '0;
  logic [31:0]                       tpl_wdata = '0;
  logic                              tpl_commit = 1'b0;
  logic                              scan_en = 1'b0;
  logic                              test_mode = 1'b0;
  logic [3:0]                        scan_in = '0;
  logic [3:0]                        scan_out;

  bce_tile #(
    .TEMPLATES_PER_TILE (TEMPLATES_PER_TILE)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .win_valid     (win_valid),
    .win_taps      (win_taps),
    .win_threshold (win_threshold),
    .met_valid     (met_valid),
    .met_value     (met_value),
    .met_hit       (met_hit),
    .tpl_we        (tpl_we),
    .tpl_addr      (tpl_addr),
    .tpl_wdata     (tpl_wdata),
    .tpl_commit    (tpl_commit),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock at 117.5 MHz
  always #4.255 core_clk = ~core_clk;

  // Reference banks
  logic [63:0] shadow_model [TEMPLATES_PER_TILE];
  logic [63:0] active_model [TEMPLATES_PER_TILE];

  // Expected results by input register edge
  logic        expected_valid [DEPTH];
  logic [20:0] expected_metric [DEPTH][TEMPLATES_PER_TILE];
  logic        expected_hit [DEPTH][TEMPLATES_PER_TILE];
  logic        expected_equal [DEPTH][TEMPLATES_PER_TILE];

  int edge_count = 0;
  int errors = 0;
  int windows = 0;
  int hits = 0;
  int misses = 0;
  int equal_misses = 0;
  int full_metrics = 0;
  int commits = 0;
  int writes = 0;
  int pipeline_edges = 0;

  // Count pipeline clock edges
  always @(posedge dut.pipeline_clk) begin
    pipeline_edges++;
  end

  // Report one mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("TILE ERROR at edge %0d: %s", edge_count, message);
    end
  endfunction

  // Compute the metric from the term table
  function automatic logic [20:0] reference_metric(input logic [383:0] taps, input logic [63:0] codes);
    int sum_re;
    int sum_im;
    int re;
    int im;
    sum_re = 0;
    sum_im = 0;
    for (int i = 0; i < 32; i++) begin
      re = int'($signed(taps[12*i +: 6]));
      im = int'($signed(taps[12*i+6 +: 6]));
      case (codes[2*i +: 2])
        2'd0: begin
          sum_re += re;
          sum_im += im;
        end
        2'd1: begin
          sum_re += im;
          sum_im -= re;
        end
        2'd2: begin
          sum_re -= re;
          sum_im -= im;
        end
        default: begin
          sum_re -= im;
          sum_im += re;
        end
      endcase
    end
    return 21'(sum_re * sum_re + sum_im * sum_im);
  endfunction

  // Draw one product part in [-31, 31]
  function automatic logic [5:0] random_part();
    return 6'(int'($urandom_range(62)) - 31);
  endfunction

  // Build taps that match a template up to a common scale
  function automatic logic [383:0] planted_taps(input logic [63:0] codes, input int scale_re, input int scale_im, input int noise_percent);
    logic [383:0] taps;
    for (int i = 0; i < 32; i++) begin
      case (codes[2*i +: 2])
        2'd0: taps[12*i +: 12] = {6'(scale_im), 6'(scale_re)};
        2'd1: taps[12*i +: 12] = {6'(scale_re), 6'(-scale_im)};
        2'd2: taps[12*i +: 12] = {6'(-scale_im), 6'(-scale_re)};
        default: taps[12*i +: 12] = {6'(-scale_re), 6'(scale_im)};
      endcase
      if (int'($urandom_range(99)) < noise_percent) begin
        taps[12*i +: 12] = {random_part(), random_part()};
      end
    end
    return taps;
  endfunction

  // Draw a window of one of several kinds
  function automatic logic [383:0] random_window();
    logic [383:0] taps;
    int kind;
    int template_index;
    kind = int'($urandom_range(99));
    template_index = int'($urandom_range(TEMPLATES_PER_TILE - 1));
    if (kind < 35) begin
      for (int i = 0; i < 32; i++) begin
        taps[12*i +: 12] = {random_part(), random_part()};
      end
    end else if (kind < 80) begin
      taps = planted_taps(active_model[template_index], int'(random_part()), int'(random_part()), int'($urandom_range(60)));
    end else if (kind < 92) begin
      taps = planted_taps(active_model[template_index], ($urandom_range(1) == 0) ? 31 : -31, ($urandom_range(1) == 0) ? 31 : -31, 0);
    end else begin
      for (int i = 0; i < 32; i++) begin
        taps[12*i +: 12] = {6'(int'($urandom_range(2)) - 1), 6'(int'($urandom_range(2)) - 1)};
      end
    end
    return taps;
  endfunction

  // Draw a threshold near some metric of the window
  function automatic logic [20:0] random_threshold(input logic [383:0] taps);
    int kind;
    logic [20:0] metric;
    kind = int'($urandom_range(99));
    metric = reference_metric(taps, active_model[$urandom_range(TEMPLATES_PER_TILE - 1)]);
    if (kind < 20) begin
      return 21'($urandom);
    end else if (kind < 55) begin
      return metric + 21'(int'($urandom_range(2)) - 1);
    end else if (kind < 80) begin
      return 21'($urandom_range(2 * int'(metric) + 1));
    end else if (kind < 90) begin
      return '0;
    end else begin
      return THRESHOLD_MAX;
    end
  endfunction

  // Model the edge that has just passed and check the outputs
  // Inputs change only after this check, so they still hold what the edge took.
  task automatic next_cycle();
    int slot;
    int old_slot;
    logic [20:0] value;
    @(negedge core_clk);
    edge_count++;

    // Commit copies the bank as it was before a write on the same edge
    if (tpl_commit) begin
      for (int j = 0; j < TEMPLATES_PER_TILE; j++) begin
        active_model[j] = shadow_model[j];
      end
      commits++;
    end
    if (tpl_we && int'(tpl_addr[3:1]) < TEMPLATES_PER_TILE) begin
      shadow_model[tpl_addr[3:1]][32*tpl_addr[0] +: 32] = tpl_wdata;
      writes++;
    end

    // Judge the window with the bank that is active after this edge
    slot = edge_count % DEPTH;
    expected_valid[slot] = win_valid;
    for (int j = 0; j < TEMPLATES_PER_TILE; j++) begin
      expected_metric[slot][j] = reference_metric(win_taps, active_model[j]);
      expected_hit[slot][j] = expected_metric[slot][j] > win_threshold;
      expected_equal[slot][j] = expected_metric[slot][j] == win_threshold;
    end

    // Check the window that entered the input register five edges ago
    if (met_valid === 1'b0 && met_hit !== '0) begin
      fail($sformatf("met_hit %b while met_valid is 0", met_hit));
    end
    old_slot = (edge_count - LATENCY) % DEPTH;
    if (edge_count <= LATENCY) begin
      if (met_valid !== 1'b0) begin
        fail("met_valid set before any window");
      end
    end else if (met_valid !== expected_valid[old_slot]) begin
      fail($sformatf("met_valid %b, expected %b", met_valid, expected_valid[old_slot]));
    end else if (expected_valid[old_slot]) begin
      windows++;
      for (int j = 0; j < TEMPLATES_PER_TILE; j++) begin
        value = met_value[21*j +: 21];
        if (value !== expected_metric[old_slot][j]) begin
          fail($sformatf("template %0d metric %0d, expected %0d", j, value, expected_metric[old_slot][j]));
        end
        if (met_hit[j] !== expected_hit[old_slot][j]) begin
          fail($sformatf("template %0d hit %b, expected %b", j, met_hit[j], expected_hit[old_slot][j]));
        end
        if (expected_hit[old_slot][j]) begin
          hits++;
        end else begin
          misses++;
        end
        if (expected_equal[old_slot][j]) begin
          equal_misses++;
        end
        if (expected_metric[old_slot][j] == METRIC_MAX) begin
          full_metrics++;
        end
      end
    end
  endtask

  // Drive one window, or none
  task automatic drive_window(input logic valid);
    win_valid = valid;
    win_taps = random_window();
    win_threshold = random_threshold(win_taps);
  endtask

  // Write a random template set into the shadow bank, one half a cycle
  task automatic load_shadow(input logic windows_flow, output logic [63:0] loaded [TEMPLATES_PER_TILE]);
    for (int half = 0; half < 2 * TEMPLATES_PER_TILE; half++) begin
      tpl_we = 1'b1;
      tpl_addr = 4'(half);
      tpl_wdata = $urandom;
      loaded[half / 2][32*(half % 2) +: 32] = tpl_wdata;
      drive_window(windows_flow);
      next_cycle();
    end
    tpl_we = 1'b0;
  endtask

  // Commit the shadow bank
  task automatic commit_bank(input logic windows_flow);
    tpl_commit = 1'b1;
    drive_window(windows_flow);
    next_cycle();
    tpl_commit = 1'b0;
  endtask

  // Idle and check that the pipeline clock stops
  task automatic idle_check(input int cycles);
    int edges_before;
    for (int k = 0; k < 8; k++) begin
      drive_window(1'b0);
      next_cycle();
    end
    edges_before = pipeline_edges;
    for (int k = 0; k < cycles; k++) begin
      drive_window(1'b0);
      next_cycle();
    end
    if (pipeline_edges != edges_before) begin
      fail($sformatf("pipeline clock ran %0d edges while idle", pipeline_edges - edges_before));
    end
  endtask

  // Count windows whose metric would change under another bank
  function automatic int differing_metrics(input logic [383:0] taps, input logic [63:0] other [TEMPLATES_PER_TILE]);
    int count;
    count = 0;
    for (int j = 0; j < TEMPLATES_PER_TILE; j++) begin
      if (reference_metric(taps, other[j]) != reference_metric(taps, active_model[j])) begin
        count++;
      end
    end
    return count;
  endfunction

  logic [63:0] bank_a [TEMPLATES_PER_TILE];
  logic [63:0] bank_b [TEMPLATES_PER_TILE];
  int latency;
  int stopped_edges;
  int differing;
  int run_left;
  logic run_valid;

  initial begin
    $display("tile unit test: TEMPLATES_PER_TILE = %0d", TEMPLATES_PER_TILE);
    for (int j = 0; j < TEMPLATES_PER_TILE; j++) begin
      shadow_model[j] = '0;
      active_model[j] = '0;
    end
    for (int s = 0; s < DEPTH; s++) begin
      expected_valid[s] = 1'b0;
    end

    // Reset
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Run windows against the reset bank
    $display("windows against the reset bank");
    for (int k = 0; k < 40; k++) begin
      drive_window(1'b1);
      next_cycle();
    end

    // Load templates with the pipeline clock stopped
    $display("template load while the pipeline clock is stopped");
    idle_check(20);
    stopped_edges = pipeline_edges;
    load_shadow(1'b0, bank_a);
    commit_bank(1'b0);
    if (pipeline_edges != stopped_edges) begin
      fail("pipeline clock ran during the template load");
    end
    idle_check(20);

    // Measure the latency of a single window
    $display("latency of a single window");
    drive_window(1'b1);
    next_cycle();
    drive_window(1'b0);
    latency = 0;
    while (met_valid !== 1'b1 && latency < 20) begin
      next_cycle();
      latency++;
    end
    $display("met_valid %0d cycles after the input register (output at cycle %0d)", latency, latency + 1);
    if (latency != LATENCY) begin
      fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    end

    // Write a second bank while windows flow
    $display("shadow writes while windows flow");
    differing = 0;
    for (int k = 0; k < 30; k++) begin
      drive_window(1'b1);
      next_cycle();
    end
    load_shadow(1'b1, bank_b);
    for (int k = 0; k < 200; k++) begin
      drive_window(1'b1);
      differing += differing_metrics(win_taps, bank_b);
      next_cycle();
    end
    $display("%0d metrics would differ under the shadow bank before commit", differing);
    if (differing == 0) begin
      fail("no window tells the shadow bank from the active bank");
    end
    for (int k = 0; k < 3; k++) begin
      drive_window(1'b0);
      next_cycle();
    end
    commit_bank(1'b0);
    for (int k = 0; k < 200; k++) begin
      drive_window(1'b1);
      next_cycle();
    end

    // Random traffic, writes and commits
    $display("random traffic for %0d cycles", RANDOM_CYCLES);
    run_left = 0;
    run_valid = 1'b0;
    for (int k = 0; k < RANDOM_CYCLES; k++) begin
      if (run_left == 0) begin
        run_valid = !run_valid;
        run_left = run_valid ? int'($urandom_range(300, 1)) : int'($urandom_range(70));
      end
      if (run_left > 0) begin
        run_left--;
      end
      drive_window(run_valid);
      tpl_we = $urandom_range(15) == 0;
      tpl_addr = 4'($urandom);
      tpl_wdata = $urandom;
      tpl_commit = $urandom_range(99) == 0;
      next_cycle();
    end
    tpl_we = 1'b0;
    tpl_commit = 1'b0;
    idle_check(20);

    // Summary
    $display("windows %0d, hits %0d, misses %0d, equal misses %0d, full metrics %0d, writes %0d, commits %0d",
             windows, hits, misses, equal_misses, full_metrics, writes, commits);
    if (hits == 0 || misses == 0 || equal_misses == 0 || full_metrics == 0) begin
      fail("hits, misses, equal misses or full metrics not reached");
    end
    if (errors == 0) begin
      $display("TILE PASS T=%0d", TEMPLATES_PER_TILE);
    end else begin
      $display("TILE FAIL T=%0d errors %0d", TEMPLATES_PER_TILE, errors);
    end
    $finish;
  end

endmodule
