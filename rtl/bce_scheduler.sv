// Segment scheduler
module bce_scheduler (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         start_enable,
  input  logic [127:0] written_table,
  input  logic         select_allowed,
  output logic         select_valid,
  output logic [3:0]   select_carrier,
  output logic [7:0]   select_start,
  output logic [2:0]   select_lane,
  output logic [127:0] start_table
);

  localparam int CARRIERS = bce_pkg::CARRIERS;

  logic [7:0]          segment_start [CARRIERS];
  logic [2:0]          segment_lane [CARRIERS];
  logic [CARRIERS-1:0] ready;
  logic [3:0]          last_carrier;
  logic                found_after;
  logic                found_any;
  logic [3:0]          first_after;
  logic [3:0]          first_any;
  logic                table_clk;

  // Flag carriers with a full segment of unread beats
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        ready[c] <= (8'(written_table[8*c +: 8] - segment_start[c]) >= 8'(bce_pkg::READY_BEATS));
      end
    end
  end

  // Pick the first ready carrier after the last one served
  always_comb begin
    found_after = 1'b0;
    found_any = 1'b0;
    first_after = 4'd0;
    first_any = 4'd0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (ready[c]) begin
        found_any = 1'b1;
        first_any = 4'(c);
        if (4'(c) > last_carrier) begin
          found_after = 1'b1;
          first_after = 4'(c);
        end
      end
    end
  end

  assign select_valid = start_enable && select_allowed && found_any;
  assign select_carrier = found_after ? first_after : first_any;
  assign select_start = segment_start[select_carrier];
  assign select_lane = segment_lane[select_carrier];

  // Remember the carrier served
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_carrier <= 4'(CARRIERS - 1);
    end else if (select_valid) begin
      last_carrier <= select_carrier;
    end
  end

  // Clock the start table only for a selection
  bce_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // Move the carrier's start by 256 samples
  always_ff @(posedge table_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        segment_start[c] <= 8'd0;
        segment_lane[c] <= 3'd0;
      end
    end else if (select_valid) begin
      if (select_lane == 3'd4) begin
        segment_start[select_carrier] <= select_start + 8'd52;
        segment_lane[select_carrier] <= 3'd0;
      end else begin
        segment_start[select_carrier] <= select_start + 8'd51;
        segment_lane[select_carrier] <= select_lane + 3'd1;
      end
    end
  end

  // Export the start beats
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      start_table[8*c +: 8] = segment_start[c];
    end
  end

endmodule
