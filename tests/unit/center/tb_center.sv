// Center reduce unit test
module tb_center;
  import bce_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int T = TEMPLATES_PER_TILE;
  localparam int CYCLES = 4000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic [TILES-1:0]                          met_valid;
  logic [TILES*METRIC_BITS*T-1:0]            met_value;
  logic [TILES*T-1:0]                        met_hit;
  logic                                      win_valid;
  logic                                      win_first;
  logic                                      win_last;
  logic [3:0]                                win_carrier;
  logic [ENERGY_BITS-1:0]                    win_energy;
  logic                                      pos_valid;
  logic                                      pos_first;
  logic                                      pos_last;
  logic [3:0]                                pos_carrier;
  logic                                      hit_valid;
  logic [4:0]                                hit_template;
  logic [METRIC_BITS-1:0]                    hit_metric;
  logic [ENERGY_BITS-1:0]                    hit_energy;
  logic                                      center_busy;
  logic                                      tile_busy;

  bce_center u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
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
    .hit_valid    (hit_valid),
    .hit_template (hit_template),
    .hit_metric   (hit_metric),
    .hit_energy   (hit_energy),
    .center_busy  (center_busy),
    .tile_busy    (tile_busy)
  );

  always #5 core_clk = ~core_clk;

  // Stimulus per cycle
  logic                   stim_valid [CYCLES];
  logic                   stim_first [CYCLES];
  logic                   stim_last [CYCLES];
  logic [3:0]             stim_carrier [CYCLES];
  logic [ENERGY_BITS-1:0] stim_energy [CYCLES];
  logic [METRIC_BITS-1:0] stim_metric [CYCLES][TILES*T];
  logic                   stim_hit [CYCLES][TILES*T];

  int errors = 0;
  int hits_checked = 0;
  int ties_checked = 0;

  // Pick the expected template: largest metric, lowest number on a tie
  function automatic int reference_template(int cycle);
    int best = -1;
    for (int g = 0; g < TILES*T; g++) begin
      if (stim_hit[cycle][g] && (best < 0 || stim_metric[cycle][g] > stim_metric[cycle][best])) begin
        best = g;
      end
    end
    return best;
  endfunction

  function automatic bit has_tie(int cycle, int best);
    int count = 0;
    for (int g = 0; g < TILES*T; g++) begin
      if (stim_hit[cycle][g] && stim_metric[cycle][g] == stim_metric[cycle][best]) begin
        count++;
      end
    end
    return count > 1;
  endfunction

  // Build directed cases, then random windows with frequent ties
  task automatic build_stimulus();
    int c = 0;
    for (int i = 0; i < CYCLES; i++) begin
      stim_valid[i] = 1'b0;
      stim_first[i] = 1'b0;
      stim_last[i] = 1'b0;
      stim_carrier[i] = 4'($urandom_range(15));
      stim_energy[i] = 16'($urandom);
      for (int g = 0; g < TILES*T; g++) begin
        stim_metric[i][g] = 21'($urandom);
        stim_hit[i][g] = 1'b0;
      end
    end

    // Every template hits with one metric: template 0 wins
    c = 20;
    stim_valid[c] = 1'b1;
    for (int g = 0; g < TILES*T; g++) begin
      stim_metric[c][g] = 21'd5000;
      stim_hit[c][g] = 1'b1;
    end

    // Tie across tiles: template 7 beats template 8
    c = 21;
    stim_valid[c] = 1'b1;
    stim_metric[c][T*1+3] = 21'd777;
    stim_hit[c][T*1+3] = 1'b1;
    stim_metric[c][T*2+0] = 21'd777;
    stim_hit[c][T*2+0] = 1'b1;
    stim_metric[c][T*3+1] = 21'd776;
    stim_hit[c][T*3+1] = 1'b1;

    // Largest metric without its hit bit is ignored
    c = 22;
    stim_valid[c] = 1'b1;
    stim_metric[c][3] = 21'h1F_FFFF;
    stim_metric[c][TILES*T-1] = 21'd10;
    stim_hit[c][TILES*T-1] = 1'b1;

    // Valid window without hits
    c = 23;
    stim_valid[c] = 1'b1;

    // Segments of random windows, each a run of positions then a gap
    c = 40;
    while (c < CYCLES - 400) begin
      int length = $urandom_range(300, 1);
      int gap = $urandom_range(63, 0);
      logic [3:0] carrier = 4'($urandom_range(15));
      for (int i = 0; i < length; i++) begin
        stim_valid[c+i] = 1'b1;
        stim_first[c+i] = i == 0;
        stim_last[c+i] = i == length - 1;
        stim_carrier[c+i] = carrier;
        for (int g = 0; g < TILES*T; g++) begin
          // Draw metrics from a small set so that ties are common
          stim_metric[c+i][g] = ($urandom_range(3) == 0) ? 21'($urandom) : 21'(1000 + $urandom_range(3));
          stim_hit[c+i][g] = $urandom_range(2) == 0;
        end
      end
      c = c + length + gap;
    end
  endtask

  // Drive one cycle: window side band at cycle n, tile metrics of window n-6
  task automatic drive(int cycle);
    win_valid = stim_valid[cycle];
    win_first = stim_first[cycle] & stim_valid[cycle];
    win_last = stim_last[cycle] & stim_valid[cycle];
    win_carrier = stim_carrier[cycle];
    win_energy = stim_energy[cycle];
    met_valid = '0;
    met_hit = '0;
    met_value = '0;
    if (cycle >= 6) begin
      for (int t = 0; t < TILES; t++) begin
        met_valid[t] = stim_valid[cycle-6];
        for (int j = 0; j < T; j++) begin
          met_value[METRIC_BITS*(T*t+j) +: METRIC_BITS] = stim_metric[cycle-6][T*t+j];
          met_hit[T*t+j] = stim_hit[cycle-6][T*t+j] & stim_valid[cycle-6];
        end
      end
    end
  endtask

  // Check the outputs of one cycle against window n-9
  task automatic check(int cycle);
    int w = cycle - 9;
    logic expect_valid = (w >= 0) ? stim_valid[w] : 1'b0;
    logic expect_tile_busy = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      if (cycle - k >= 0 && stim_valid[cycle-k]) begin
        expect_tile_busy = 1'b1;
      end
    end
    if (tile_busy !== expect_tile_busy) begin
      $display("FAIL cycle %0d: tile_busy %b, expected %b", cycle, tile_busy, expect_tile_busy);
      errors++;
    end
    if (pos_valid !== expect_valid) begin
      $display("FAIL cycle %0d: pos_valid %b, expected %b", cycle, pos_valid, expect_valid);
      errors++;
      return;
    end
    if (!expect_valid) begin
      if (hit_valid !== 1'b0) begin
        $display("FAIL cycle %0d: hit_valid without a position", cycle);
        errors++;
      end
      return;
    end
    begin
      int best = reference_template(w);
      if (pos_first !== stim_first[w] || pos_last !== stim_last[w] || pos_carrier !== stim_carrier[w] || hit_energy !== stim_energy[w]) begin
        $display("FAIL cycle %0d: side band differs", cycle);
        errors++;
      end
      if (best < 0) begin
        if (hit_valid !== 1'b0) begin
          $display("FAIL cycle %0d: hit_valid with no hit bit set", cycle);
          errors++;
        end
      end else begin
        hits_checked++;
        if (has_tie(w, best)) begin
          ties_checked++;
        end
        if (hit_valid !== 1'b1 || hit_template !== 5'(best) || hit_metric !== stim_metric[w][best]) begin
          $display("FAIL cycle %0d: hit %b template %0d metric %0d, expected template %0d metric %0d", cycle, hit_valid, hit_template, hit_metric, best, stim_metric[w][best]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    build_stimulus();
    drive(0);
    win_valid = 1'b0;
    met_valid = '0;
    met_hit = '0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Run every cycle and compare
    $display("center: running %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      drive(cycle);
      check(cycle);
    end

    // Check that the unit goes idle
    if (center_busy !== 1'b0) begin
      $display("FAIL: center_busy still set at the end");
      errors++;
    end

    $display("center: %0d hits checked, %0d with a tie", hits_checked, ties_checked);
    if (errors == 0 && ties_checked > 100) begin
      $display("PASS tb_center");
    end else begin
      $display("FAIL tb_center (%0d errors)", errors);
    end
    $finish;
  end

endmodule
