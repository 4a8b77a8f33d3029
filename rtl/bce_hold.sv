// Per-carrier hit hold
module bce_hold
  import bce_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       pos_valid,
  input  logic                       pos_first,
  input  logic                       pos_last,
  input  logic [3:0]                 pos_carrier,
  input  logic                       hit_valid,
  input  logic [4:0]                 hit_template,
  input  logic [METRIC_BITS-1:0]     hit_metric,
  input  logic [ENERGY_BITS-1:0]     hit_energy,

  input  logic [15:0]                cfg_guard,
  input  logic [CARRIERS*16-1:0]     cfg_slot_len,
  input  logic [CARRIERS*22-1:0]     cfg_frame_offset,

  input  logic                       flush_start,
  output logic                       flush_busy,

  output logic                       rel_valid,
  output logic [9:0]                 rel_key,
  output logic [4:0]                 rel_template,
  output logic [ENERGY_BITS-1:0]     rel_energy,
  output logic [FRAME_BITS-1:0]      rel_frame,
  input  logic                       rel_ready,

  output logic                       hold_busy
);

  localparam int RECORD_BITS = 10 + 5 + ENERGY_BITS + FRAME_BITS;

  // Fields of one carrier's held hit and counters
  typedef struct packed {
    logic [METRIC_BITS-1:0] held_metric;
    logic [4:0]             held_template;
    logic [ENERGY_BITS-1:0] held_energy;
    logic [5:0]             held_slot;
    logic [FRAME_BITS-1:0]  held_frame;
    logic [15:0]            remain;
    logic [15:0]            phase;
    logic [5:0]             slot;
    logic [FRAME_BITS-1:0]  frame;
    logic                   started;
  } carrier_fields_t;

  // Working register of the carrier in its segment
  logic            working_valid;
  carrier_fields_t working;
  logic            working_active;
  logic [3:0]      working_carrier;

  // Table of the other carriers, the held valid bits apart
  logic [CARRIERS-1:0] table_valid;
  carrier_fields_t     table_fields [CARRIERS];

  // Flush walker
  logic [3:0] walker_carrier;

  // Queue
  logic [2:0] queue_count;
  logic       queue_room;

  // Select the state that the position or the walker works on
  logic            main_live;
  logic [3:0]      main_carrier;
  logic            main_from_table;
  logic            main_valid;
  carrier_fields_t main_fields;

  assign main_live = pos_valid | working_active;
  assign main_carrier = pos_valid ? pos_carrier : working_carrier;
  assign main_from_table = pos_valid & pos_first;
  assign main_valid = main_from_table ? table_valid[pos_carrier] : working_valid;
  assign main_fields = main_from_table ? table_fields[pos_carrier] : working;

  // Decide the walker step
  logic walker_on_main;
  logic walker_held;
  logic walker_release;
  logic walker_advance;
  logic flush_main;
  logic flush_table;

  assign queue_room = queue_count <= 3'd2;
  assign walker_on_main = main_live && walker_carrier == main_carrier;
  assign walker_held = walker_on_main ? main_valid : table_valid[walker_carrier];
  assign walker_release = flush_busy & walker_held & queue_room;
  assign walker_advance = flush_busy & (~walker_held | queue_room);
  assign flush_main = walker_release & walker_on_main;
  assign flush_table = walker_release & ~walker_on_main;

  // Load the slot counters from the frame offset at the first position after reset
  logic [15:0] slot_length;
  logic [21:0] frame_offset;
  logic [15:0] current_phase;
  logic [5:0]  current_slot;
  logic [FRAME_BITS-1:0] current_frame;

  assign slot_length = cfg_slot_len[16*main_carrier +: 16];
  assign frame_offset = cfg_frame_offset[22*main_carrier +: 22];
  assign current_phase = main_fields.started ? main_fields.phase : frame_offset[15:0];
  assign current_slot = main_fields.started ? main_fields.slot : frame_offset[21:16];
  assign current_frame = main_fields.started ? main_fields.frame : '0;

  // Advance the slot counters
  logic [16:0] phase_plus;
  logic        slot_wrap;
  logic        frame_wrap;

  assign phase_plus = {1'b0, current_phase} + 17'd1;
  assign slot_wrap = phase_plus >= {1'b0, slot_length};
  assign frame_wrap = slot_wrap && current_slot == 6'd63;

  // Compare and select, the one-cycle loop
  logic            held_kept;
  logic            guard_end;
  logic            position_release;
  logic            main_release;
  logic            replace;
  logic            open_guard;
  logic            next_valid;
  carrier_fields_t next_fields;

  assign held_kept = main_valid & ~flush_main;
  assign guard_end = main_fields.remain == 16'd0;
  assign position_release = pos_valid & held_kept & guard_end;
  assign main_release = position_release | flush_main;
  assign replace = pos_valid & held_kept & ~guard_end & hit_valid & (hit_metric > main_fields.held_metric);
  assign open_guard = pos_valid & hit_valid & ~(held_kept & ~guard_end);

  always_comb begin
    next_valid = held_kept;
    next_fields = main_fields;

    // Count down the guard
    if (pos_valid && held_kept && !guard_end) begin
      next_fields.remain = main_fields.remain - 16'd1;
    end

    // Take the new hit
    if (replace || open_guard) begin
      next_fields.held_metric = hit_metric;
      next_fields.held_template = hit_template;
      next_fields.held_energy = hit_energy;
      next_fields.held_slot = current_slot;
      next_fields.held_frame = current_frame;
    end

    // Open the guard, or end it
    if (open_guard) begin
      next_valid = 1'b1;
      next_fields.remain = cfg_guard;
    end else if (position_release) begin
      next_valid = 1'b0;
    end

    // Step the counters
    if (pos_valid) begin
      next_fields.started = 1'b1;
      next_fields.phase = slot_wrap ? 16'd0 : phase_plus[15:0];
      next_fields.slot = slot_wrap ? current_slot + 6'd1 : current_slot;
      next_fields.frame = frame_wrap ? current_frame + 1'b1 : current_frame;
    end
  end

  // Working register
  logic working_enable;
  logic working_clk;

  assign working_enable = pos_valid | flush_main;

  bce_clock_gate u_working_gate (
    .clk       (core_clk),
    .enable    (working_enable),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      working <= '0;
    end else begin
      working <= next_fields;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      working_valid <= 1'b0;
      working_active <= 1'b0;
      working_carrier <= '0;
    end else begin
      if (working_enable) begin
        working_valid <= next_valid;
      end
      if (pos_valid) begin
        working_active <= ~pos_last;
        working_carrier <= pos_carrier;
      end
    end
  end

  // Store the state after the last position, one gate an entry
  logic store;

  assign store = pos_valid & pos_last;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_table
    logic            entry_enable;
    logic            entry_clk;
    carrier_fields_t entry_fields;

    assign entry_enable = store && pos_carrier == 4'(c);

    bce_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_fields <= '0;
      end else begin
        entry_fields <= next_fields;
      end
    end

    assign table_fields[c] = entry_fields;
  end

  // Keep the held valid bits apart, since the walker clears them alone
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_valid <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (store && pos_carrier == 4'(c)) begin
          table_valid[c] <= next_valid;
        end else if (flush_table && walker_carrier == 4'(c)) begin
          table_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Walk the carriers on a flush
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_busy <= 1'b0;
      walker_carrier <= '0;
    end else begin
      if (!flush_busy) begin
        flush_busy <= flush_start;
        walker_carrier <= '0;
      end else if (walker_advance) begin
        flush_busy <= walker_carrier != 4'(CARRIERS-1);
        walker_carrier <= walker_carrier + 4'd1;
      end
    end
  end

  // Build the release records
  logic [RECORD_BITS-1:0] main_record;
  logic [RECORD_BITS-1:0] table_record;

  assign main_record = {main_carrier, main_fields.held_slot, main_fields.held_template, main_fields.held_energy, main_fields.held_frame};
  assign table_record = {walker_carrier, table_fields[walker_carrier].held_slot, table_fields[walker_carrier].held_template, table_fields[walker_carrier].held_energy, table_fields[walker_carrier].held_frame};

  // Queue the releases
  logic [RECORD_BITS-1:0] head_record;

  bce_hold_queue #(
    .WIDTH (RECORD_BITS)
  ) u_queue (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .push_position (main_release),
    .position_data (main_record),
    .push_flush    (flush_table),
    .flush_data    (table_record),
    .head_valid    (rel_valid),
    .head_data     (head_record),
    .pop           (rel_ready),
    .count         (queue_count)
  );

  assign rel_key = head_record[RECORD_BITS-1 -: 10];
  assign rel_template = head_record[ENERGY_BITS+FRAME_BITS +: 5];
  assign rel_energy = head_record[FRAME_BITS +: ENERGY_BITS];
  assign rel_frame = head_record[FRAME_BITS-1:0];
  assign hold_busy = rel_valid;

  // Check that a position release never meets a full queue
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !position_release || queue_count != 3'd4)
    else $error("position release met a full queue");
  /* verilator lint_on SYNCASYNCNET */

endmodule
