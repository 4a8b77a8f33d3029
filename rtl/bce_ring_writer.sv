// Ring writer
module bce_ring_writer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [3:0]   beat_carrier,
  input  logic [59:0]  beat_data,
  output logic         beat_pop,
  input  logic [127:0] start_table,
  input  logic         read_open,
  input  logic [3:0]   read_carrier,
  input  logic [7:0]   read_start,
  input  logic         read_issue,
  input  logic [1:0]   read_macro,
  output logic [127:0] written_table,
  output logic         north_write,
  output logic         north_macro,
  output logic [8:0]   north_address,
  output logic         south_write,
  output logic         south_macro,
  output logic [8:0]   south_address,
  output logic [59:0]  south_data,
  output logic         count_stall
);

  localparam int CARRIERS = bce_pkg::CARRIERS;

  logic [7:0]  written [CARRIERS];
  logic [7:0]  head_written;
  logic [7:0]  oldest_start;
  logic        ring_full;
  logic        macro_busy;
  logic        stage_valid;
  logic        stage_macro;
  logic [8:0]  stage_address;
  logic [59:0] stage_data;
  logic        stage_load;
  logic        table_clk;
  logic        stage_clk;

  // Protect the start of the segment still being read
  assign head_written = written[beat_carrier];
  assign oldest_start = (read_open && (read_carrier == beat_carrier)) ? read_start : start_table[8*beat_carrier +: 8];

  // Compare with the start moved on by a ring, which only flips its top bit, instead of subtracting
  assign ring_full = head_written == 8'(oldest_start + 8'(bce_pkg::RING_BEATS));

  // Yield the macro to the reader and hold a south beat until its stage frees
  assign south_write = stage_valid && !(read_issue && (read_macro == {1'b1, stage_macro}));
  assign macro_busy = beat_carrier[1] ? (stage_valid && !south_write) : (read_issue && (read_macro == beat_carrier[1:0]));
  assign beat_pop = beat_valid && !ring_full && !macro_busy;

  // North beats go to the macro pins at once
  assign north_write = beat_pop && !beat_carrier[1];
  assign north_macro = beat_carrier[0];
  assign north_address = {beat_carrier[3:2], head_written[6:0]};
  assign stage_load = beat_pop && beat_carrier[1];

  // Count cycles lost to a full ring
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_stall <= 1'b0;
    end else begin
      count_stall <= beat_valid && ring_full;
    end
  end

  // Clock the written counts only for a pop
  bce_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (beat_pop),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // Count beats written per carrier
  always_ff @(posedge table_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        written[c] <= 8'd0;
      end
    end else if (beat_pop) begin
      written[beat_carrier] <= head_written + 8'd1;
    end
  end

  // Export the written counts
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      written_table[8*c +: 8] = written[c];
    end
  end

  // Track the south stage
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (south_write) begin
      stage_valid <= 1'b0;
    end
  end

  // Clock the stage only when it takes a beat
  bce_clock_gate u_stage_gate (
    .clk       (core_clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Hold a south beat for one more register stage across the core
  always_ff @(posedge stage_clk) begin
    if (stage_load) begin
      stage_macro <= beat_carrier[0];
      stage_address <= north_address;
      stage_data <= beat_data;
    end
  end

  assign south_macro = stage_macro;
  assign south_address = stage_address;
  assign south_data = stage_data;

endmodule
