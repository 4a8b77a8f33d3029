// Hold release queue
module bce_hold_queue #(
  parameter int WIDTH = 48
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             push_position,
  input  logic [WIDTH-1:0] position_data,
  input  logic             push_flush,
  input  logic [WIDTH-1:0] flush_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic [2:0]       count
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       flush_pointer;
  logic             pop_taken;
  logic             storage_enable;
  logic             storage_clk;

  // Place the flush entry behind a position entry of the same cycle
  assign flush_pointer = push_position ? write_pointer + 2'd1 : write_pointer;
  assign pop_taken = pop & head_valid;

  // Clock the storage only on a push
  assign storage_enable = push_position | push_flush;

  bce_clock_gate u_storage_gate (
    .clk       (core_clk),
    .enable    (storage_enable),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  // Write the pushed entries
  always_ff @(posedge storage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_position && write_pointer == 2'(i)) begin
          storage[i] <= position_data;
        end else if (push_flush && flush_pointer == 2'(i)) begin
          storage[i] <= flush_data;
        end
      end
    end
  end

  // Move the pointers and the count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push_position) + 2'(push_flush);
      read_pointer <= read_pointer + 2'(pop_taken);
      count <= count + 3'(push_position) + 3'(push_flush) - 3'(pop_taken);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = storage[read_pointer];

  // Check that no push meets a full queue
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge core_clk) disable iff (!core_rst_n) 32'(count) + 32'(push_position) + 32'(push_flush) <= DEPTH)
    else $error("release queue overflow");
  /* verilator lint_on SYNCASYNCNET */

endmodule
