// Product window, energy and threshold
module bce_window (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         prod_valid,
  input  logic         prod_first,
  input  logic [3:0]   prod_carrier,
  input  logic [5:0]   prod_re,
  input  logic [5:0]   prod_im,
  input  logic [9:0]   cfg_thr_factor,
  input  logic [15:0]  cfg_min_energy,
  output logic         win_valid,
  output logic [383:0] win_taps,
  output logic [20:0]  win_threshold,
  output logic         win_first,
  output logic         win_last,
  output logic [3:0]   win_carrier,
  output logic [15:0]  win_energy,
  output logic         win_next_valid,
  output logic         window_busy
);

  localparam int HELD = 63;
  localparam int FILL = bce_pkg::FILL_CYCLES;
  localparam int LAST_PRODUCT = bce_pkg::SEGMENT_CYCLES - 1;

  logic        stage_valid;
  logic        stage_window;
  logic        stage_first;
  logic        stage_last;
  logic [8:0]  stage_index;
  logic [3:0]  stage_carrier;
  logic [11:0] stage_product;
  logic [15:0] stage_energy;
  logic [11:0] held [HELD];
  logic [15:0] energy;
  logic [8:0]  index_in;
  logic [11:0] square_in;
  logic [11:0] square_out;
  logic [16:0] energy_sum;
  logic [20:0] scaled;
  logic        stage_clk;
  logic        window_clk;

  // Number the incoming product within its segment
  assign index_in = prod_first ? 9'd0 : stage_index + 9'd1;

  // Square the newest product and the one that leaves the even taps
  function automatic logic [11:0] square(input logic [11:0] product);
    logic signed [5:0] re;
    logic signed [5:0] im;
    logic signed [11:0] re_square;
    logic signed [11:0] im_square;
    re = product[5:0];
    im = product[11:6];
    re_square = re * re;
    im_square = im * im;
    return 12'(re_square) + 12'(im_square);
  endfunction

  assign square_in = square({prod_im, prod_re});
  assign square_out = square(held[HELD-1]);

  // Look ahead one position with E(p+1) = E(p-1) + |d[p+1]|^2 - |d[p-63]|^2, counting only this segment's products
  always_comb begin
    energy_sum = 17'(square_in);
    if (index_in >= 9'd2) begin
      energy_sum = energy_sum + 17'(energy);
    end
    if (index_in >= 9'd64) begin
      energy_sum = energy_sum - 17'(square_out);
    end
  end

  // Track the stage flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_window <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= prod_valid;
      stage_window <= prod_valid && (index_in >= 9'(FILL));
      stage_first <= prod_valid && (index_in == 9'(FILL));
      stage_last <= prod_valid && (index_in == 9'(LAST_PRODUCT));
    end
  end

  // Clock the stage data only for a product
  bce_clock_gate u_stage_gate (
    .clk       (core_clk),
    .enable    (prod_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_index <= 9'd0;
    end else if (prod_valid) begin
      stage_index <= index_in;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (prod_valid) begin
      stage_carrier <= prod_carrier;
      stage_product <= {prod_im, prod_re};
      stage_energy <= energy_sum[15:0];
    end
  end

  // Scale the energy
  assign scaled = 21'(26'(stage_energy * cfg_thr_factor) >> 5);

  // Clock the window register only for a product
  bce_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (stage_valid) begin
      held[0] <= stage_product;
      for (int j = 1; j < HELD; j++) begin
        held[j] <= held[j-1];
      end
      energy <= stage_energy;
      win_carrier <= stage_carrier;
      // Give a quiet window a threshold that no metric exceeds
      if (stage_energy < cfg_min_energy) begin
        win_threshold <= 21'h1F_FFFF;
      end else begin
        win_threshold <= scaled;
      end
    end
  end

  // Mark valid windows and the segment ends
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= stage_window;
      win_first <= stage_first;
      win_last <= stage_last;
    end
  end

  // Drive the even offsets as taps, tap 31 the newest
  always_comb begin
    for (int i = 0; i < bce_pkg::TAPS; i++) begin
      win_taps[12*i +: 12] = held[62 - 2*i];
    end
  end

  assign win_energy = energy;
  assign win_next_valid = stage_window;
  assign window_busy = stage_valid || win_valid;

endmodule
