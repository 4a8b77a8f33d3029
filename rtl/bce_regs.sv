// Core-side register block
module bce_regs
  import bce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         core_req,
  input  logic         core_we,
  input  logic [15:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_done,
  output logic [31:0]  core_rdata,
  output logic         cfg_run,
  output logic [9:0]   cfg_thr_factor,
  output logic [15:0]  cfg_min_energy,
  output logic [15:0]  cfg_guard,
  output logic [255:0] cfg_slot_len,
  output logic [351:0] cfg_frame_offset,
  output logic         flush_start,
  input  logic         flush_busy,
  output logic         host_op_valid,
  output logic         host_op_clear,
  output logic [9:0]   host_op_key,
  input  logic         host_op_taken,
  input  logic         host_op_done,
  input  logic [63:0]  host_op_record,
  input  logic         sweep_busy,
  input  logic         feeder_busy,
  input  logic         window_busy,
  input  logic         center_busy,
  input  logic         hold_busy,
  input  logic         stats_busy,
  input  logic         tile_busy,
  input  logic         win_valid,
  input  logic         win_next_valid,
  output logic [3:0]   tpl_we,
  output logic [3:0]   tpl_addr,
  output logic [31:0]  tpl_wdata,
  output logic         tpl_commit,
  input  logic         count_beat,
  input  logic         count_stall,
  input  logic         count_segment,
  input  logic         count_record,
  input  logic         count_drop
);

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_INFO = 16'h000C;
  localparam logic [15:0] ADDR_COMMAND = 16'h0010;
  localparam logic [15:0] ADDR_THR_FACTOR = 16'h0014;
  localparam logic [15:0] ADDR_MIN_ENERGY = 16'h0018;
  localparam logic [15:0] ADDR_GUARD = 16'h001C;
  localparam logic [15:0] ADDR_BEAT_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_STALL_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_SEGMENT_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_RECORD_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_STATS_CMD = 16'h0040;
  localparam logic [15:0] ADDR_STATS_LO = 16'h0044;
  localparam logic [15:0] ADDR_STATS_HI = 16'h0048;

  // Fixed values
  localparam logic [27:0] ID_FIXED = 28'h424_3453;
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] INFO_VALUE = {16'd0, 8'(CARRIERS), 4'(TILES), 4'(TEMPLATES_PER_TILE)};
  localparam logic [9:0] THR_FACTOR_RESET = 10'd512;
  localparam logic [15:0] SLOT_LEN_RESET = 16'd256;

  // Port states
  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_TEMPLATE = 2'd1;
  localparam logic [1:0] PORT_COMMAND = 2'd2;
  localparam logic [1:0] PORT_STATS = 2'd3;

  logic [1:0]  port_state;
  logic        accept;
  logic        write_access;
  logic        select_ctrl;
  logic        select_command;
  logic        select_thr_factor;
  logic        select_min_energy;
  logic        select_guard;
  logic        select_stats_cmd;
  logic        select_carrier;
  logic        select_slot_len;
  logic        select_frame_offset;
  logic        select_template;
  logic [3:0]  carrier;
  logic [4:0]  template_number;
  logic [1:0]  template_tile;
  logic [2:0]  template_index;
  logic        template_wait;
  logic        command_wait;
  logic        template_write;
  logic        command_write;
  logic        stats_start;
  logic        stats_abandoned;
  logic        stats_drop;
  logic        access_done;
  logic        commit_pending;
  logic        commit_fire;
  logic        engine_busy;
  logic        record_valid;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [4:0]  count_strobe;
  logic [4:0][31:0] event_count;
  logic        in_reset;
  logic [3:0]  revision;

  // Open every gate in reset, so that a reset held from power-up reaches the gated
  // registers even when no reset edge is seen in simulation
  assign in_reset = !core_rst_n;

  // Decode the full address
  assign select_ctrl = core_addr == ADDR_CTRL;
  assign select_command = core_addr == ADDR_COMMAND;
  assign select_thr_factor = core_addr == ADDR_THR_FACTOR;
  assign select_min_energy = core_addr == ADDR_MIN_ENERGY;
  assign select_guard = core_addr == ADDR_GUARD;
  assign select_stats_cmd = core_addr == ADDR_STATS_CMD;
  assign select_carrier = core_addr[15:7] == 9'h002 && core_addr[1:0] == 2'b00;
  assign select_slot_len = select_carrier && !core_addr[2];
  assign select_frame_offset = select_carrier && core_addr[2];
  assign carrier = core_addr[6:3];
  assign template_number = core_addr[7:3];
  assign select_template = core_addr[15:8] == 8'h10 && core_addr[1:0] == 2'b00 && template_number < 5'(TEMPLATES);

  // Split the template number into tile and index
  assign template_tile = 2'(template_number / 5'(TEMPLATES_PER_TILE));
  assign template_index = 3'(template_number % 5'(TEMPLATES_PER_TILE));

  // Take a new access only in the idle state and not in the cycle that completes the last one
  assign accept = core_req && port_state == PORT_IDLE && !core_done;
  assign write_access = accept && core_we;

  // Find the writes that must wait
  assign template_wait = select_template && commit_pending;
  assign command_wait = select_command && core_wdata[1] && flush_busy;
  assign stats_start = write_access && select_stats_cmd;

  // Drop a statistics command whose request falls before the pipeline takes it
  assign stats_drop = port_state == PORT_STATS && !core_req && !host_op_taken;

  // Make waiting writes when their condition clears, and drop them when the request falls
  assign template_write = (write_access && select_template && !commit_pending) || (port_state == PORT_TEMPLATE && core_req && !commit_pending);
  assign command_write = (write_access && select_command && !command_wait) || (port_state == PORT_COMMAND && core_req && !flush_busy);

  // Complete the access
  always_comb begin
    access_done = 1'b0;
    case (port_state)
      PORT_IDLE: access_done = accept && !(core_we && (template_wait || command_wait || select_stats_cmd));
      PORT_TEMPLATE: access_done = core_req && !commit_pending;
      PORT_COMMAND: access_done = core_req && !flush_busy;
      default: access_done = host_op_done && core_req && !stats_abandoned;
    endcase
  end

  // Port state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (write_access && template_wait) begin
            port_state <= PORT_TEMPLATE;
          end else if (write_access && command_wait) begin
            port_state <= PORT_COMMAND;
          end else if (stats_start) begin
            port_state <= PORT_STATS;
          end
        end
        PORT_TEMPLATE: begin
          if (!core_req || !commit_pending) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_COMMAND: begin
          if (!core_req || !flush_busy) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          if (host_op_done || stats_drop) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Done strobe
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= access_done;
    end
  end

  // Record a statistics command whose request fell, so that its late completion is not
  // taken as the acknowledge of the next transfer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stats_abandoned <= 1'b0;
    end else if (stats_start) begin
      stats_abandoned <= 1'b0;
    end else if (port_state == PORT_STATS && !core_req) begin
      stats_abandoned <= 1'b1;
    end
  end

  // Control register
  logic ctrl_clk;

  bce_clock_gate u_ctrl_gate (
    .clk       (core_clk),
    .enable    ((write_access && select_ctrl) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_run <= 1'b0;
    end else begin
      cfg_run <= core_wdata[0];
    end
  end

  // Threshold factor
  logic thr_factor_clk;

  bce_clock_gate u_thr_factor_gate (
    .clk       (core_clk),
    .enable    ((write_access && select_thr_factor) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (thr_factor_clk)
  );

  always_ff @(posedge thr_factor_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_thr_factor <= THR_FACTOR_RESET;
    end else begin
      cfg_thr_factor <= core_wdata[9:0];
    end
  end

  // Minimum energy, never below 1
  logic min_energy_clk;

  bce_clock_gate u_min_energy_gate (
    .clk       (core_clk),
    .enable    ((write_access && select_min_energy) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (min_energy_clk)
  );

  always_ff @(posedge min_energy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_min_energy <= 16'd1;
    end else if (core_wdata[15:0] == 16'd0) begin
      cfg_min_energy <= 16'd1;
    end else begin
      cfg_min_energy <= core_wdata[15:0];
    end
  end

  // Guard, never below one window length
  logic guard_clk;

  bce_clock_gate u_guard_gate (
    .clk       (core_clk),
    .enable    ((write_access && select_guard) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_guard <= 16'(GUARD_MIN);
    end else if (core_wdata[15:0] < 16'(GUARD_MIN)) begin
      cfg_guard <= 16'(GUARD_MIN);
    end else begin
      cfg_guard <= core_wdata[15:0];
    end
  end

  // Carrier slot length and frame offset
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic        slot_len_clk;
    logic        frame_offset_clk;
    logic [15:0] slot_len;
    logic [21:0] frame_offset;

    bce_clock_gate u_slot_len_gate (
      .clk       (core_clk),
      .enable    ((write_access && select_slot_len && carrier == 4'(c)) || in_reset),
      .scan_en   (scan_en),
      .gated_clk (slot_len_clk)
    );

    always_ff @(posedge slot_len_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot_len <= SLOT_LEN_RESET;
      end else begin
        slot_len <= core_wdata[15:0];
      end
    end

    assign cfg_slot_len[16*c+:16] = slot_len;

    bce_clock_gate u_frame_offset_gate (
      .clk       (core_clk),
      .enable    ((write_access && select_frame_offset && carrier == 4'(c)) || in_reset),
      .scan_en   (scan_en),
      .gated_clk (frame_offset_clk)
    );

    always_ff @(posedge frame_offset_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        frame_offset <= 22'd0;
      end else begin
        frame_offset <= core_wdata[21:0];
      end
    end

    assign cfg_frame_offset[22*c+:22] = frame_offset;
  end

  // Commit the shadow templates in a cycle with no window in the window register or a tile
  // stage and none entering next. The strobe is registered, which is safe because the cycle
  // after such a cycle is still free of windows in cycles 0..6.
  assign commit_fire = commit_pending && !win_valid && !win_next_valid && !tile_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_fire) begin
      commit_pending <= 1'b0;
    end else if (command_write && core_wdata[0]) begin
      commit_pending <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tpl_commit <= 1'b0;
    end else begin
      tpl_commit <= commit_fire;
    end
  end

  // Check that a commit never meets a window in the window register or a tile stage
  assert property (@(posedge core_clk) !(tpl_commit && (win_valid || tile_busy)));

  // Flush strobe
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= command_write && core_wdata[1];
    end
  end

  // Template write strobe, one tile at a time
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tpl_we <= 4'd0;
    end else if (template_write) begin
      tpl_we <= 4'd1 << template_tile;
    end else begin
      tpl_we <= 4'd0;
    end
  end

  // Template write address and data
  logic template_clk;

  bce_clock_gate u_template_gate (
    .clk       (core_clk),
    .enable    (template_write || in_reset),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge template_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tpl_addr <= 4'd0;
      tpl_wdata <= 32'd0;
    end else begin
      tpl_addr <= {template_index, core_addr[2]};
      tpl_wdata <= core_wdata;
    end
  end

  // Statistics command
  logic stats_command_clk;

  bce_clock_gate u_stats_command_gate (
    .clk       (core_clk),
    .enable    (stats_start || in_reset),
    .scan_en   (scan_en),
    .gated_clk (stats_command_clk)
  );

  always_ff @(posedge stats_command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_op_key <= 10'd0;
      host_op_clear <= 1'b0;
    end else begin
      host_op_key <= core_wdata[9:0];
      host_op_clear <= core_wdata[16];
    end
  end

  // Hold the statistics request until it is done
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_op_valid <= 1'b0;
    end else if (stats_start) begin
      host_op_valid <= 1'b1;
    end else if (host_op_done || stats_drop) begin
      host_op_valid <= 1'b0;
    end
  end

  // Show the latched record only after a command, so that it reads 0 after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
    end else if (host_op_done) begin
      record_valid <= 1'b1;
    end
  end

  // Event counters
  assign count_strobe = {count_drop, count_record, count_segment, count_stall, count_beat};

  for (genvar e = 0; e < 5; e++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    bce_clock_gate u_counter_gate (
      .clk       (core_clk),
      .enable    (count_strobe[e] || in_reset),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign event_count[e] = count;
  end

  // Metal revision, set in the tie cells
  bce_revision #(
    .WIDTH (4),
    .VALUE (METAL_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Status
  assign engine_busy = feeder_busy || window_busy || tile_busy || center_busy || hold_busy || stats_busy;
  assign status_value = {28'd0, engine_busy, flush_busy, commit_pending, sweep_busy};

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (core_addr)
      ADDR_ID: read_value = {ID_FIXED, revision};
      ADDR_CTRL: read_value = {31'd0, cfg_run};
      ADDR_STATUS: read_value = status_value;
      ADDR_INFO: read_value = INFO_VALUE;
      ADDR_THR_FACTOR: read_value = {22'd0, cfg_thr_factor};
      ADDR_MIN_ENERGY: read_value = {16'd0, cfg_min_energy};
      ADDR_GUARD: read_value = {16'd0, cfg_guard};
      ADDR_BEAT_COUNT: read_value = event_count[0];
      ADDR_STALL_COUNT: read_value = event_count[1];
      ADDR_SEGMENT_COUNT: read_value = event_count[2];
      ADDR_RECORD_COUNT: read_value = event_count[3];
      ADDR_DROP_COUNT: read_value = event_count[4];
      ADDR_STATS_LO: read_value = record_valid ? host_op_record[31:0] : 32'd0;
      ADDR_STATS_HI: read_value = record_valid ? host_op_record[63:32] : 32'd0;
      default: begin
        if (select_slot_len) begin
          read_value = {16'd0, cfg_slot_len[16*carrier+:16]};
        end else if (select_frame_offset) begin
          read_value = {10'd0, cfg_frame_offset[22*carrier+:22]};
        end
      end
    endcase
  end

  // Return 0 for a write
  assign core_rdata = core_we ? 32'd0 : read_value;

endmodule
