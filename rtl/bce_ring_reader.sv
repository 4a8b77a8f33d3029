// Ring reader and product former
module bce_ring_reader (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [3:0]   select_carrier,
  input  logic [7:0]   select_start,
  input  logic [2:0]   select_lane,
  output logic         select_allowed,
  output logic         read_open,
  output logic [3:0]   read_carrier,
  output logic [7:0]   read_start,
  output logic         read_issue,
  output logic [1:0]   read_macro,
  output logic [8:0]   read_address,
  input  logic [239:0] capture_data,
  output logic         prod_valid,
  output logic         prod_first,
  output logic [3:0]   prod_carrier,
  output logic [5:0]   prod_re,
  output logic [5:0]   prod_im,
  output logic         reader_busy,
  output logic         count_segment
);

  // Read schedule, counted in cycles u from the selection (the first product is at u = 8)
  localparam int U_SECOND_READ = 3;
  localparam int U_SWITCH = 6;
  localparam int U_LAST = 325;
  localparam int U_SELECT = 318;
  localparam int LAST_BEAT = 64;
  localparam int LAST_PRODUCT = bce_pkg::SEGMENT_CYCLES - 1;

  logic        read_valid;
  logic [2:0]  read_lane;
  logic [8:0]  read_cycle;
  logic [6:0]  read_beat;
  logic [2:0]  read_gap;
  logic        read_done;
  logic        active_valid;
  logic [3:0]  active_carrier;
  logic [8:0]  active_cycle;
  logic [2:0]  active_lane;
  logic [59:0] next_low;
  logic [59:0] beat_low;
  logic [59:0] beat_high;
  logic [59:0] read_capture;
  logic [59:0] active_capture;
  logic        segment_switch;
  logic        unpack_clk;
  logic [119:0] pair;
  logic [11:0] older;
  logic [11:0] newer;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [3:0]  sample_carrier;
  logic [11:0] sample_older;
  logic [11:0] sample_newer;
  logic signed [5:0] older_re;
  logic signed [5:0] older_im;
  logic signed [5:0] newer_re;
  logic signed [5:0] newer_im;
  logic signed [11:0] real_real;
  logic signed [11:0] imag_imag;
  logic signed [11:0] imag_real;
  logic signed [11:0] real_imag;
  logic signed [13:0] sum_re;
  logic signed [13:0] sum_im;
  logic signed [7:0] shifted_re;
  logic signed [7:0] shifted_im;
  logic [5:0]  product_re;
  logic [5:0]  product_im;

  // Issue a read when its gap has run out
  assign read_issue = read_valid && !read_done && (read_gap == 3'd0);
  assign read_macro = read_carrier[1:0];
  assign read_address = {read_carrier[3:2], 7'(read_start[6:0] + read_beat[6:0])};
  assign read_open = read_valid && !read_done;

  // Let the next segment start once this one has issued its reads
  assign select_allowed = !read_valid || (read_cycle >= 9'(U_SELECT));

  // Select the capture registers of the reading and the producing carrier
  assign read_capture = capture_data[60*read_carrier[1:0] +: 60];
  assign active_capture = capture_data[60*active_carrier[1:0] +: 60];
  assign segment_switch = read_valid && (read_cycle == 9'(U_SWITCH));

  // Track the reading segment
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else if (select_valid) begin
      read_valid <= 1'b1;
    end else if (read_cycle == 9'(U_LAST)) begin
      read_valid <= 1'b0;
    end
  end

  // Track the producing segment
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_valid <= 1'b0;
    end else if (segment_switch) begin
      active_valid <= 1'b1;
    end else if (active_cycle == 9'(LAST_PRODUCT)) begin
      active_valid <= 1'b0;
    end
  end

  // Clock the reader state and unpack registers only while a segment runs
  bce_clock_gate u_unpack_gate (
    .clk       (core_clk),
    .enable    (select_valid || read_valid || active_valid || sample_valid),
    .scan_en   (scan_en),
    .gated_clk (unpack_clk)
  );

  // Read beats 0 and 1 at u = 0 and 3, beat 2 at u = 8 - lane, then one every 5 cycles
  always_ff @(posedge unpack_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_carrier <= 4'd0;
      read_start <= 8'd0;
      read_lane <= 3'd0;
      read_cycle <= 9'd0;
      read_beat <= 7'd0;
      read_gap <= 3'd0;
      read_done <= 1'b1;
    end else if (select_valid) begin
      read_carrier <= select_carrier;
      read_start <= select_start;
      read_lane <= select_lane;
      read_cycle <= 9'd0;
      read_beat <= 7'd0;
      read_gap <= 3'd0;
      read_done <= 1'b0;
    end else if (read_valid) begin
      read_cycle <= read_cycle + 9'd1;
      if (read_issue) begin
        read_beat <= read_beat + 7'd1;
        if (read_beat == 7'd0) begin
          read_gap <= 3'(U_SECOND_READ - 1);
        end else if (read_beat == 7'd1) begin
          read_gap <= 3'd4 - read_lane;
        end else begin
          read_gap <= 3'd4;
        end
        if (read_beat == 7'(LAST_BEAT)) begin
          read_done <= 1'b1;
        end
      end else if (read_gap != 3'd0) begin
        read_gap <= read_gap - 3'd1;
      end
    end
  end

  // Load the first beat ahead, take the second at the switch, shift in a beat after lane 4
  always_ff @(posedge unpack_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_carrier <= 4'd0;
      active_cycle <= 9'd0;
      active_lane <= 3'd0;
    end else if (segment_switch) begin
      active_carrier <= read_carrier;
      active_cycle <= 9'd0;
      active_lane <= read_lane;
    end else if (active_valid) begin
      active_cycle <= active_cycle + 9'd1;
      if (active_lane == 3'd4) begin
        active_lane <= 3'd0;
      end else begin
        active_lane <= active_lane + 3'd1;
      end
    end
  end

  always_ff @(posedge unpack_clk) begin
    if (read_valid && (read_cycle == 9'(U_SECOND_READ))) begin
      next_low <= read_capture;
    end
    if (segment_switch) begin
      beat_low <= next_low;
      beat_high <= read_capture;
    end else if (active_valid && (active_lane == 3'd4)) begin
      beat_low <= beat_high;
      beat_high <= active_capture;
    end
  end

  // Pick x[n-2] at the lane and x[n] two samples later
  assign pair = {beat_high, beat_low};
  assign older = pair[12*active_lane +: 12];
  assign newer = pair[12*(active_lane + 3'd2) +: 12];

  // Register the two samples, so that the product starts from flops
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= active_valid;
      sample_first <= active_valid && (active_cycle == 9'd0);
      sample_last <= active_valid && (active_cycle == 9'(LAST_PRODUCT));
    end
  end

  always_ff @(posedge unpack_clk) begin
    if (active_valid) begin
      sample_carrier <= active_carrier;
      sample_older <= older;
      sample_newer <= newer;
    end
  end

  assign older_re = sample_older[5:0];
  assign older_im = sample_older[11:6];
  assign newer_re = sample_newer[5:0];
  assign newer_im = sample_newer[11:6];

  // Multiply by the conjugate of the older sample
  assign real_real = newer_re * older_re;
  assign imag_imag = newer_im * older_im;
  assign imag_real = newer_im * older_re;
  assign real_imag = newer_re * older_im;
  assign sum_re = 14'(real_real) + 14'(imag_imag) + 14'sd32;
  assign sum_im = 14'(imag_real) - 14'(real_imag) + 14'sd32;

  // Round half up and saturate to +/-31
  assign shifted_re = 8'(sum_re >>> 6);
  assign shifted_im = 8'(sum_im >>> 6);

  always_comb begin
    if (shifted_re > 8'sd31) begin
      product_re = 6'sd31;
    end else if (shifted_re < -8'sd31) begin
      product_re = -6'sd31;
    end else begin
      product_re = shifted_re[5:0];
    end
    if (shifted_im > 8'sd31) begin
      product_im = 6'sd31;
    end else if (shifted_im < -8'sd31) begin
      product_im = -6'sd31;
    end else begin
      product_im = shifted_im[5:0];
    end
  end

  // Register the product and its strobes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      count_segment <= 1'b0;
    end else begin
      prod_valid <= sample_valid;
      prod_first <= sample_first;
      count_segment <= sample_last;
    end
  end

  always_ff @(posedge unpack_clk) begin
    if (sample_valid) begin
      prod_carrier <= sample_carrier;
      prod_re <= product_re;
      prod_im <= product_im;
    end
  end

  assign reader_busy = read_valid || active_valid || sample_valid || prod_valid;

endmodule
