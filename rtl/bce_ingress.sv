// Stream ingress FIFO
module bce_ingress (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // The top nibble of a beat carries no sample
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] s_axis_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        cfg_run,
  output logic        beat_valid,
  output logic [3:0]  beat_carrier,
  output logic [59:0] beat_data,
  input  logic        beat_pop,
  output logic        count_beat
);

  localparam int DEPTH = 4;

  logic [59:0] entry_data [DEPTH];
  logic [3:0]  entry_carrier [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        push;
  logic        storage_clk;

  assign push = s_axis_tvalid && s_axis_tready;

  // Count after this edge
  always_comb begin
    count_next = count;
    if (push && !beat_pop) begin
      count_next = count + 3'd1;
    end else if (!push && beat_pop) begin
      count_next = count - 3'd1;
    end
  end

  // Pointers, count, ready and beat strobe
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      s_axis_tready <= 1'b0;
      count_beat <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (beat_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      s_axis_tready <= cfg_run && (count_next < 3'(DEPTH));
      count_beat <= push;
    end
  end

  // Clock the storage only for a push
  bce_clock_gate u_storage_gate (
    .clk       (core_clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  // Store the beat without the spare top nibble. The gate alone stands for the push, so the
  // late s_axis_tvalid reaches no data input.
  always_ff @(posedge storage_clk) begin
    entry_data[write_pointer] <= s_axis_tdata[59:0];
    entry_carrier[write_pointer] <= s_axis_tuser;
  end

  // Present the head
  assign beat_valid = (count != 3'd0);
  assign beat_carrier = entry_carrier[read_pointer];
  assign beat_data = entry_data[read_pointer];

endmodule
