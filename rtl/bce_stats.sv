// Burst statistics records
module bce_stats
  import bce_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   rel_valid,
  input  logic [9:0]             rel_key,
  input  logic [4:0]             rel_template,
  input  logic [ENERGY_BITS-1:0] rel_energy,
  input  logic [FRAME_BITS-1:0]  rel_frame,
  output logic                   rel_ready,

  input  logic                   host_op_valid,
  input  logic                   host_op_clear,
  input  logic [9:0]             host_op_key,
  output logic                   host_op_taken,
  output logic                   host_op_done,
  output logic [63:0]            host_op_record,

  output logic [63:0]            hit_data,
  output logic                   hit_valid,
  input  logic                   hit_ready,

  output logic                   sweep_busy,
  output logic                   stats_busy,
  output logic                   count_record,
  output logic                   count_drop
);

  localparam int FIELD_BITS = 54;
  localparam int FIFO_DEPTH = 4;

  // Operation kinds
  localparam logic [1:0] OP_HIT = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // Slot phase: an issue edge loads a read, the next edge loads a write
  logic issue_slot;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_slot <= 1'b1;
    end else begin
      issue_slot <= ~issue_slot;
    end
  end

  // Sweep both macros after reset
  logic [8:0] sweep_address;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_busy <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_address != 9'd511;
      sweep_address <= sweep_address + 9'd1;
    end
  end

  // Grant the queue first; a waiting host op goes after at most one queue op
  logic host_in_flight;
  logic host_waited;
  logic host_pending;
  logic take_host;
  logic take_queue;
  logic issue;

  assign host_pending = host_op_valid & ~host_in_flight;
  assign take_host = issue_slot & ~sweep_busy & host_pending & (~rel_valid | host_waited);
  assign take_queue = issue_slot & ~sweep_busy & rel_valid & ~take_host;
  assign issue = take_host | take_queue;
  assign rel_ready = take_queue;
  assign host_op_taken = take_host | host_in_flight;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_in_flight <= 1'b0;
      host_waited <= 1'b0;
    end else begin
      if (take_host) begin
        host_in_flight <= 1'b1;
      end else if (host_op_done) begin
        host_in_flight <= 1'b0;
      end
      if (take_host) begin
        host_waited <= 1'b0;
      end else if (take_queue && host_pending) begin
        host_waited <= 1'b1;
      end else if (!host_op_valid) begin
        host_waited <= 1'b0;
      end
    end
  end

  // Operation registers: stage A reads, stage C holds the op to its retire edge
  logic                   op_a_valid;
  logic [1:0]             op_a_kind;
  logic [9:0]             op_a_key;
  logic [4:0]             op_a_template;
  logic [ENERGY_BITS-1:0] op_a_energy;
  logic [FRAME_BITS-1:0]  op_a_frame;
  logic                   op_c_valid;
  logic [1:0]             op_c_kind;
  logic [9:0]             op_c_key;
  logic                   op_enable;
  logic                   op_clk;

  assign op_enable = issue_slot & (issue | op_a_valid | op_c_valid);

  bce_clock_gate u_op_gate (
    .clk       (core_clk),
    .enable    (op_enable),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_a_valid <= 1'b0;
      op_a_kind <= OP_HIT;
      op_a_key <= '0;
      op_a_template <= '0;
      op_a_energy <= '0;
      op_a_frame <= '0;
      op_c_valid <= 1'b0;
      op_c_kind <= OP_HIT;
      op_c_key <= '0;
    end else begin
      op_a_valid <= issue;
      op_a_kind <= take_host ? (host_op_clear ? OP_CLEAR : OP_READ) : OP_HIT;
      op_a_key <= take_host ? host_op_key : rel_key;
      op_a_template <= rel_template;
      op_a_energy <= rel_energy;
      op_a_frame <= rel_frame;
      op_c_valid <= op_a_valid;
      op_c_kind <= op_a_kind;
      op_c_key <= op_a_key;
    end
  end

  // Forward the previous op's record when it has the same key. The op in stage C leaves on
  // the issue edge that moves this op out of stage A, and its record is then in the last
  // registers of its macro, so the match is decided here and carried to the macro.
  logic forward;

  assign forward = op_c_valid && op_a_key == op_c_key;

  // Count up each source in parallel and pick one. Each carry is the AND of the bits below it,
  // so the increment is a shallow tree, and all ones stay all ones.
  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    logic [15:0] result;
    logic        full;
    full = &value;
    for (int i = 0; i < 16; i++) begin
      result[i] = value[i] ^ (&(value | ~((16'd1 << i) - 16'd1)));
    end
    return result | {16{full}};
  endfunction

  // Update datapath and input registers of each macro, placed beside it. Nothing here reads
  // the other macro's datapath, because the two macros sit 2 mm apart.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    // Capture the read data at the macro pins and copy the op's fields with it. The key bits
    // of the word are stored as 0 and not read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]            read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   load_op;
    logic                   capture_clk;
    logic [FIELD_BITS-1:0]  capture_fields;
    logic [1:0]             op_kind;
    logic [8:0]             op_address;
    logic [4:0]             op_template;
    logic [ENERGY_BITS-1:0] op_energy;
    logic [FRAME_BITS-1:0]  op_frame;
    logic                   op_forward;
    logic                   op_valid;

    assign load_op = issue_slot && op_a_valid && op_a_key[9] == 1'(m);

    bce_clock_gate u_capture_gate (
      .clk       (core_clk),
      .enable    (load_op),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        capture_fields <= '0;
        op_kind <= OP_HIT;
        op_address <= '0;
        op_template <= '0;
        op_energy <= '0;
        op_frame <= '0;
        op_forward <= 1'b0;
      end else begin
        capture_fields <= read_data[FIELD_BITS-1:0];
        op_kind <= op_a_kind;
        op_address <= op_a_key[8:0];
        op_template <= op_a_template;
        op_energy <= op_a_energy;
        op_frame <= op_a_frame;
        op_forward <= forward;
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        op_valid <= 1'b0;
      end else if (issue_slot) begin
        op_valid <= load_op;
      end
    end

    // Pick the old record and its count
    logic [FIELD_BITS-1:0] last_record;
    logic [FIELD_BITS-1:0] old_record;
    logic [15:0]           new_count;

    assign old_record = op_forward ? last_record : capture_fields;
    assign new_count = op_forward ? saturating_increment(last_record[15:0]) : saturating_increment(capture_fields[15:0]);

    // Update the record
    logic [FIELD_BITS-1:0] new_record;

    always_comb begin
      case (op_kind)
        OP_HIT: new_record = {op_frame, op_template, op_energy, new_count};
        OP_CLEAR: new_record = '0;
        default: new_record = old_record;
      endcase
    end

    // Keep the new record for forwarding, and the result for the FIFO or the host
    logic                  load_write;
    logic                  result_clk;
    logic [FIELD_BITS-1:0] result_record;

    assign load_write = ~issue_slot & op_valid;

    bce_clock_gate u_result_gate (
      .clk       (core_clk),
      .enable    (load_write),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        last_record <= '0;
        result_record <= '0;
      end else begin
        last_record <= new_record;
        result_record <= op_kind == OP_HIT ? new_record : old_record;
      end
    end

    // Macro input registers
    logic        ram_enable;
    logic        ram_write;
    logic        ram_read;
    logic [8:0]  ram_address;
    logic [63:0] ram_write_data;
    logic        load_read;
    logic        bank_enable;
    logic        bank_clk;

    assign load_read = issue && (take_host ? host_op_key[9] : rel_key[9]) == 1'(m);
    assign bank_enable = sweep_busy | load_read | load_write | ram_enable;

    bce_clock_gate u_bank_gate (
      .clk       (core_clk),
      .enable    (bank_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        ram_read <= 1'b0;
        ram_address <= '0;
        ram_write_data <= '0;
      end else if (sweep_busy) begin
        ram_enable <= 1'b1;
        ram_write <= 1'b1;
        ram_read <= 1'b0;
        ram_address <= sweep_address;
        ram_write_data <= '0;
      end else begin
        ram_enable <= load_read | (load_write & op_kind != OP_READ);
        ram_write <= load_write;
        ram_read <= load_read;
        ram_address <= load_write ? op_address : (take_host ? host_op_key[8:0] : rel_key[8:0]);
        ram_write_data <= {10'd0, new_record};
      end
    end

    // Key bit 9 picks the macro
    bce_sram_512x64 u_ram (
      .clk        (core_clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .read       (ram_read),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (read_data)
    );
  end

  // Retire the op on the issue edge after its write edge, taking its record from the result
  // register of its macro. Stage C still holds the op there, because it is loaded only on
  // issue edges.
  logic                  retire;
  logic                  retire_hit;
  logic                  retire_host;
  logic [FIELD_BITS-1:0] retire_record;

  assign retire = issue_slot & op_c_valid;
  assign retire_hit = retire & (op_c_kind == OP_HIT);
  assign retire_host = retire & (op_c_kind != OP_HIT);
  assign retire_record = op_c_key[9] ? g_macro[1].result_record : g_macro[0].result_record;

  // Latch the record for the host
  logic host_clk;

  bce_clock_gate u_host_gate (
    .clk       (core_clk),
    .enable    (retire_host),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_op_record <= '0;
    end else begin
      host_op_record <= {op_c_key, retire_record};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_op_done <= 1'b0;
    end else begin
      host_op_done <= retire_host;
    end
  end

  // Output FIFO, entry 0 drives the port
  logic [63:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic        fifo_pop;
  logic        fifo_push;
  logic [63:0] fifo_push_data;
  logic        fifo_enable;
  logic        fifo_clk;

  assign fifo_pop = hit_valid & hit_ready;
  assign fifo_push = retire_hit && fifo_count != 3'(FIFO_DEPTH);
  assign fifo_push_data = {op_c_key, retire_record};
  assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);
  assign fifo_enable = fifo_push | fifo_pop;

  bce_clock_gate u_fifo_gate (
    .clk       (core_clk),
    .enable    (fifo_enable),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        // Shift toward the head on a pop, and write the new record behind the last one.
        // The late hit_ready only picks between two slots decoded from the count.
        if (fifo_push && (fifo_pop ? fifo_count == 3'(i + 1) : fifo_count == 3'(i))) begin
          fifo_entry[i] <= fifo_push_data;
        end else if (fifo_pop && i < FIFO_DEPTH-1) begin
          fifo_entry[i] <= fifo_entry[i+1];
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_count <= '0;
      hit_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      hit_valid <= fifo_count_next != 3'd0;
    end
  end

  assign hit_data = fifo_entry[0];

  // Count records and drops
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_record <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      count_record <= retire_hit;
      count_drop <= retire_hit & (fifo_count == 3'(FIFO_DEPTH));
    end
  end

  assign stats_busy = op_a_valid | op_c_valid | g_macro[0].ram_enable | g_macro[1].ram_enable;

endmodule
