// Register block and port crossing unit testbench
`timescale 1ns/1ps

module bce_regs_tb
  import bce_pkg::*;
#(
  // Metal revision that the build sets in the wrapper, 1 in this release
  parameter logic [3:0] REVISION = 4'd1
);

  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime REG_PERIOD = 20.0;
  localparam realtime CORE_RESET_LENGTH = 2 * CORE_PERIOD;
  localparam realtime REG_RESET_LENGTH = 2 * REG_PERIOD;
  localparam int TRANSFER_TIMEOUT = 2000;
  localparam int SWEEP_CYCLES = 512;

  // Request to acknowledge of a read with no wait, started as reg_rst_n rises: leaving reset,
  // the request level, five core_clk edges and the acknowledge synchronizer, with a cycle to spare
  localparam realtime FIRST_ACK_BOUND = 200.0;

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
  localparam logic [15:0] ADDR_SLOT_LEN = 16'h0100;
  localparam logic [15:0] ADDR_FRAME_OFFSET = 16'h0104;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h1000;

  // Expected fixed values
  localparam logic [27:0] ID_FIXED = 28'h424_3453;
  localparam logic [31:0] ID_VALUE = {ID_FIXED, REVISION};
  localparam logic [31:0] ID_RELEASE = 32'h4243_4531;
  localparam logic [31:0] INFO_VALUE = {16'd0, 8'd16, 4'd4, 4'(TEMPLATES_PER_TILE)};
  localparam logic [31:0] THR_FACTOR_RESET = 32'd512;
  localparam logic [31:0] MIN_ENERGY_RESET = 32'd1;
  localparam logic [31:0] GUARD_RESET = 32'd64;
  localparam logic [31:0] SLOT_LEN_RESET = 32'd256;

  // Clocks and reset pins
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic reg_rst_pin = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Host side of the port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Core side of the port
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  // Register block outputs
  logic         cfg_run;
  logic [9:0]   cfg_thr_factor;
  logic [15:0]  cfg_min_energy;
  logic [15:0]  cfg_guard;
  logic [255:0] cfg_slot_len;
  logic [351:0] cfg_frame_offset;
  logic         flush_start;
  logic         host_op_valid;
  logic         host_op_clear;
  logic [9:0]   host_op_key;
  logic [3:0]   tpl_we;
  logic [3:0]   tpl_addr;
  logic [31:0]  tpl_wdata;
  logic         tpl_commit;

  // Stubbed unit signals
  logic         flush_busy;
  logic         host_op_taken;
  logic         host_op_done;
  logic [63:0]  host_op_record;
  logic         sweep_busy;
  logic         feeder_busy = 1'b0;
  logic         window_busy = 1'b0;
  logic         center_busy = 1'b0;
  logic         hold_busy = 1'b0;
  logic         stats_busy = 1'b0;
  logic         tile_busy;
  logic         win_valid = 1'b0;
  logic         win_next_valid;
  logic         count_beat = 1'b0;
  logic         count_stall = 1'b0;
  logic         count_segment = 1'b0;
  logic         count_record = 1'b0;
  logic         count_drop = 1'b0;

  // Reset synchronizers as at the top
  bce_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  bce_reset_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_pin),
    .test_mode (1'b0),
    .rst_n     (reg_rst_n)
  );

  bce_reg_cdc u_reg_cdc (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .scan_en    (scan_en)
  );

  bce_regs u_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .core_req         (core_req),
    .core_we          (core_we),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .cfg_run          (cfg_run),
    .cfg_thr_factor   (cfg_thr_factor),
    .cfg_min_energy   (cfg_min_energy),
    .cfg_guard        (cfg_guard),
    .cfg_slot_len     (cfg_slot_len),
    .cfg_frame_offset (cfg_frame_offset),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .host_op_valid    (host_op_valid),
    .host_op_clear    (host_op_clear),
    .host_op_key      (host_op_key),
    .host_op_taken    (host_op_taken),
    .host_op_done     (host_op_done),
    .host_op_record   (host_op_record),
    .sweep_busy       (sweep_busy),
    .feeder_busy      (feeder_busy),
    .window_busy      (window_busy),
    .center_busy      (center_busy),
    .hold_busy        (hold_busy),
    .stats_busy       (stats_busy),
    .tile_busy        (tile_busy),
    .win_valid        (win_valid),
    .win_next_valid   (win_next_valid),
    .tpl_we           (tpl_we),
    .tpl_addr         (tpl_addr),
    .tpl_wdata        (tpl_wdata),
    .tpl_commit       (tpl_commit),
    .count_beat       (count_beat),
    .count_stall      (count_stall),
    .count_segment    (count_segment),
    .count_record     (count_record),
    .count_drop       (count_drop)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // Window stand-in: 0 idle, 1 segments back to back, 2 windows without end, 3 short gaps
  // Start the stand-ins quiet: an arbitrary state before the first reset is not judged
  int         window_mode = 0;
  int         segment_time = 0;
  logic [5:0] window_history = 6'd0;

  int         window_gap = 8;

  // Mode 3 repeats a gap of window_gap invalid cycles and a run of 20 windows
  assign win_next_valid = window_mode == 2 || (window_mode == 1 && segment_time >= FILL_CYCLES) ||
                          (window_mode == 3 && segment_time >= window_gap);
  assign tile_busy = |window_history;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_time <= 0;
      win_valid <= 1'b0;
      window_history <= 6'd0;
    end else begin
      win_valid <= win_next_valid;
      window_history <= {window_history[4:0], win_valid};
      if (window_mode == 1 && segment_time < SEGMENT_CYCLES - 1) begin
        segment_time <= segment_time + 1;
      end else if (window_mode == 3 && segment_time < window_gap + 19) begin
        segment_time <= segment_time + 1;
      end else begin
        segment_time <= 0;
      end
    end
  end

  // Statistics stand-in: sweep after reset, a wait behind queued hits, then the op from the
  // cycle the pipeline takes it
  int sweep_count;
  int stats_queue = 0;
  int stats_delay = 3;
  int stats_queued;
  int stats_wait;
  int stats_ops = 0;
  realtime last_host_done = 0;
  logic stats_in_flight;
  logic stats_take;

  assign sweep_busy = sweep_count < SWEEP_CYCLES;
  assign stats_take = host_op_valid && !host_op_done && !sweep_busy && !stats_in_flight && stats_queued >= stats_queue;
  assign host_op_taken = stats_take || stats_in_flight;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_count <= 0;
      stats_queued <= 0;
      stats_wait <= 0;
      stats_in_flight <= 1'b0;
      host_op_done <= 1'b0;
      host_op_record <= 64'd0;
    end else begin
      host_op_done <= 1'b0;
      if (sweep_busy) begin
        sweep_count <= sweep_count + 1;
      end
      if (stats_in_flight && !host_op_valid) begin
        fail("host_op_valid fell while the pipeline held the op");
      end
      if (host_op_taken) begin
        if (stats_wait >= stats_delay) begin
          host_op_done <= 1'b1;
          host_op_record <= {host_op_key, 21'(stats_ops), host_op_clear, $urandom};
          stats_ops <= stats_ops + 1;
          stats_queued <= 0;
          stats_wait <= 0;
          stats_in_flight <= 1'b0;
          last_host_done <= $realtime;
        end else begin
          stats_wait <= stats_wait + 1;
          stats_in_flight <= 1'b1;
        end
      end else if (host_op_valid && !host_op_done && !sweep_busy) begin
        stats_queued <= stats_queued + 1;
      end else begin
        stats_queued <= 0;
      end
    end
  end

  // Flush stand-in
  int flush_cycles = 20;
  int flush_count;
  int flush_starts = 0;

  assign flush_busy = flush_count > 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_count <= 0;
    end else if (flush_start) begin
      flush_count <= flush_cycles;
      flush_starts <= flush_starts + 1;
      if (flush_busy) begin
        fail("flush_start while flush_busy");
      end
    end else if (flush_busy) begin
      flush_count <= flush_count - 1;
    end
  end

  // Judge nothing before the first reset has acted
  logic core_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_acted <= 1'b1;
    end
  end

  // Commit model: tpl_commit follows the first cycle that is free of windows while pending
  logic model_pending = 1'b0;
  logic model_fire = 1'b0;
  int   commit_count = 0;
  int   template_count = 0;
  int   last_commit_cycle = 0;
  int   last_template_cycle = 0;
  int   core_cycle = 0;

  always @(posedge core_clk) begin
    logic command_commit;
    logic pending_now;
    logic quiet;
    int   template_number;

    core_cycle <= core_cycle + 1;
    if (!core_rst_n || !core_reset_acted) begin
      model_pending <= 1'b0;
      model_fire <= 1'b0;
    end else begin
      command_commit = core_done && core_we && core_addr == ADDR_COMMAND && core_wdata[0];
      pending_now = model_fire ? 1'b0 : (model_pending || command_commit);
      quiet = !win_valid && !win_next_valid && !tile_busy;

      // Check the commit strobe against the model
      if (tpl_commit != model_fire) begin
        fail($sformatf("tpl_commit %0d, model expects %0d", tpl_commit, model_fire));
      end
      if (tpl_commit && (win_valid || tile_busy)) begin
        fail("tpl_commit meets a window in cycles 0..6");
      end
      if (tpl_commit) begin
        commit_count <= commit_count + 1;
        last_commit_cycle <= core_cycle;
      end

      // Check each template write strobe against the access that made it
      if (tpl_we != 4'd0) begin
        template_number = int'(core_addr[7:3]);
        template_count <= template_count + 1;
        last_template_cycle <= core_cycle;
        if (!(core_done && core_we && core_addr[15:8] == 8'h10 && core_addr[1:0] == 2'b00 && template_number < TEMPLATES)) begin
          fail($sformatf("tpl_we %b without a template write (addr %h)", tpl_we, core_addr));
        end else begin
          if (tpl_we != 4'(1 << (template_number / TEMPLATES_PER_TILE))) begin
            fail($sformatf("template %0d: tpl_we %b", template_number, tpl_we));
          end
          if (tpl_addr != {3'(template_number % TEMPLATES_PER_TILE), core_addr[2]}) begin
            fail($sformatf("template %0d: tpl_addr %h", template_number, tpl_addr));
          end
          if (tpl_wdata != core_wdata) begin
            fail($sformatf("template %0d: tpl_wdata %h, written %h", template_number, tpl_wdata, core_wdata));
          end
        end
        if (model_pending) begin
          fail("template write while the commit was pending");
        end
      end
      if (core_done && core_we && core_addr[15:8] == 8'h10 && core_addr[1:0] == 2'b00 && int'(core_addr[7:3]) < TEMPLATES && tpl_we == 4'd0) begin
        fail($sformatf("template write to %h gave no tpl_we", core_addr));
      end

      model_pending <= pending_now;
      model_fire <= pending_now && quiet;
    end
  end

  // Port protocol checks, sampled as the block samples
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic [31:0] rdata_before = 32'd0;
  logic        reset_seen = 1'b1;

  logic reg_reset_acted = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_acted <= 1'b1;
    end
    if (!reg_reset_acted) begin
      reset_seen <= 1'b1;
    end else if (!reg_rst_n || !reg_rst_pin) begin
      reset_seen <= 1'b1;
      if (!reg_rst_n && (reg_ack || reg_rdata != 32'd0)) begin
        fail("reg_ack or reg_rdata not 0 in reg reset");
      end
    end else begin
      reset_seen <= 1'b0;
      if (!reset_seen) begin
        if (reg_ack && !ack_before && !req_before) begin
          fail("reg_ack rose without a request");
        end
        if (!reg_ack && ack_before && req_before) begin
          fail("reg_ack fell while the request was up");
        end
        if (reg_rdata != rdata_before && !(reg_ack && !ack_before)) begin
          fail("reg_rdata changed outside an acknowledge");
        end
      end
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
    rdata_before <= reg_rdata;
  end

  // Read data of the last completed access on the core side
  logic [31:0] done_rdata = 32'd0;

  always @(posedge core_clk) begin
    if (core_rst_n && core_done && core_req) begin
      done_rdata <= core_rdata;
    end
  end

  // Check that every core_done answers an access made under the request still up, so that
  // the late end of a command whose request fell cannot acknowledge the next transfer
  logic access_open = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n || !core_reset_acted) begin
      access_open <= 1'b0;
    end else begin
      if (core_done && !access_open) begin
        fail($sformatf("core_done for %h with no access made under the current request", core_addr));
      end
      if (u_regs.accept) begin
        access_open <= 1'b1;
      end else if (core_done || !u_reg_cdc.request_sync) begin
        access_open <= 1'b0;
      end
    end
  end

  // Count every reset, to know which transfers ran without one
  int reset_falls = 0;

  always @(negedge core_rst_pin or negedge reg_rst_pin) begin
    reset_falls++;
  end

  // Reset pulses at a chosen delay
  int core_reset_pulses = 0;
  int reg_reset_pulses = 0;

  realtime core_reset_delay = 0;
  realtime reg_reset_delay = 0;
  event    core_reset_go;
  event    reg_reset_go;

  initial begin
    forever begin
      @(core_reset_go);
      #(core_reset_delay);
      core_rst_pin = 1'b0;
      #(CORE_RESET_LENGTH);
      core_rst_pin = 1'b1;
      core_reset_pulses++;
    end
  end

  initial begin
    forever begin
      @(reg_reset_go);
      #(reg_reset_delay);
      reg_rst_pin = 1'b0;
      #(REG_RESET_LENGTH);
      reg_rst_pin = 1'b1;
      reg_reset_pulses++;
    end
  end

  // Last two transfers that the host started, as {we, address, data}
  logic [48:0] host_latest = '0;
  logic [48:0] host_earlier = '0;

  // Check that the core side only makes accesses that the host started, with their own address
  // and data, and that the access under a request stays put while the request is offered
  logic [48:0] offered_before = '0;
  logic        offered = 1'b0;
  int          core_accesses = 0;

  always @(posedge core_clk) begin
    logic [48:0] access_now;
    access_now = {core_we, core_addr, core_we ? core_wdata : 32'd0};
    if (core_rst_n && core_reset_acted && u_regs.accept) begin
      core_accesses++;
      if (access_now != {host_latest[48:32], host_latest[48] ? host_latest[31:0] : 32'd0} &&
          access_now != {host_earlier[48:32], host_earlier[48] ? host_earlier[31:0] : 32'd0}) begin
        fail($sformatf("core side made an access (we %0d, address %h, data %h) that the host never started",
                       core_we, core_addr, core_wdata));
      end
    end
    if (core_rst_n && core_reset_acted && core_req && offered && access_now != offered_before) begin
      fail($sformatf("access changed under an offered request: %h to %h", offered_before, access_now));
    end
    offered = core_rst_n && core_req;
    offered_before = access_now;
  end

  // Make one transfer; return early when the host's own reset arrives
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit completed);
    int cycles;
    int falls;

    completed = 1'b0;
    result = 32'd0;
    if (!reg_rst_pin) begin
      @(posedge reg_rst_pin);
    end

    // Raise the request
    falls = reset_falls;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    host_earlier = host_latest;
    host_latest = {write, address, data};

    // Wait for the acknowledge
    cycles = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_pin);
      if (!reg_rst_pin) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    result = reg_rdata;
    if (reset_falls == falls && result != done_rdata) begin
      fail($sformatf("read of %h returned %h, the core side gave %h", address, result, done_rdata));
    end
    if (write && result != 32'd0) begin
      fail($sformatf("write of %h returned data %h", address, result));
    end
    reg_req = 1'b0;

    // Wait for the acknowledge to fall, then one cycle more
    cycles = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_pin);
      if (!reg_rst_pin) begin
        completed = 1'b1;
        return;
      end
      if (!reg_ack) begin
        break;
      end
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        fail("reg_ack stuck at 1");
        return;
      end
    end
    completed = 1'b1;
    @(negedge reg_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit          completed;
    access(1'b1, address, data, result, completed);
    if (!completed) begin
      fail($sformatf("write of %h abandoned", address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    access(1'b0, address, 32'd0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %h abandoned", address));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", name, data, expected, mask));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Configuration outputs as one vector, to see that nothing else changes
  function automatic logic [650:0] configuration();
    return {cfg_run, cfg_thr_factor, cfg_min_energy, cfg_guard, cfg_slot_len, cfg_frame_offset};
  endfunction

  // Reset values
  task automatic test_reset_values();
    logic [31:0] data;
    $display("reset values");
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CTRL, 32'd0, "CTRL");
    check_register(ADDR_INFO, INFO_VALUE, "INFO");
    check_register(ADDR_COMMAND, 32'd0, "COMMAND");
    check_register(ADDR_THR_FACTOR, THR_FACTOR_RESET, "THR_FACTOR");
    check_register(ADDR_MIN_ENERGY, MIN_ENERGY_RESET, "MIN_ENERGY");
    check_register(ADDR_GUARD, GUARD_RESET, "GUARD");
    check_register(ADDR_BEAT_COUNT, 32'd0, "BEAT_COUNT");
    check_register(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT");
    check_register(ADDR_SEGMENT_COUNT, 32'd0, "SEGMENT_COUNT");
    check_register(ADDR_RECORD_COUNT, 32'd0, "RECORD_COUNT");
    check_register(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT");
    check_register(ADDR_STATS_CMD, 32'd0, "STATS_CMD");
    check_register(ADDR_STATS_LO, 32'd0, "STATS_LO");
    check_register(ADDR_STATS_HI, 32'd0, "STATS_HI");
    for (int c = 0; c < CARRIERS; c++) begin
      check_register(ADDR_SLOT_LEN + 16'(8 * c), SLOT_LEN_RESET, $sformatf("SLOT_LEN[%0d]", c));
      check_register(ADDR_FRAME_OFFSET + 16'(8 * c), 32'd0, $sformatf("FRAME_OFFSET[%0d]", c));
    end
    check_register(ADDR_TEMPLATE, 32'd0, "TEMPLATE[0]");

    // Read STATUS while the sweep runs and after it
    read_register(ADDR_STATUS, data);
    if (data != 32'd1 && !(data == 32'd0 && !sweep_busy)) begin
      fail($sformatf("STATUS after reset %h", data));
    end
    wait (!sweep_busy);
    check_register(ADDR_STATUS, 32'd0, "STATUS");

    // Check the outputs
    if (cfg_run !== 1'b0 || cfg_thr_factor !== 10'd512 || cfg_min_energy !== 16'd1 || cfg_guard !== 16'd64) begin
      fail("configuration outputs after reset");
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (cfg_slot_len[16*c+:16] !== 16'd256 || cfg_frame_offset[22*c+:22] !== 22'd0) begin
        fail($sformatf("carrier %0d configuration after reset", c));
      end
    end
    if (tpl_we !== 4'd0 || tpl_commit !== 1'b0 || flush_start !== 1'b0 || host_op_valid !== 1'b0 || core_done !== 1'b0) begin
      fail("strobes after reset");
    end
  endtask

  // Identification and metal revision
  task automatic test_revision();
    logic [31:0] data;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, ~ID_VALUE, ID_VALUE ^ 32'h0000_000F};
    $display("identification and metal revision %0d", REVISION);
    read_register(ADDR_ID, data);
    if (data[31:4] !== ID_FIXED) begin
      fail($sformatf("ID bits 31:4 read %h, expected %h", data[31:4], ID_FIXED));
    end
    if (data[3:0] !== REVISION) begin
      fail($sformatf("ID REVISION reads %0d, expected %0d", data[3:0], REVISION));
    end
    if (REVISION == 4'd1 && data !== ID_RELEASE) begin
      fail($sformatf("ID reads %h, expected %h in this release", data, ID_RELEASE));
    end

    // Write ones, zeros, the complement of ID and of its revision, which ID ignores
    foreach (patterns[p]) begin
      write_register(ADDR_ID, patterns[p]);
      check_register(ADDR_ID, ID_VALUE, $sformatf("ID after a write of %h", patterns[p]));
    end
  endtask

  // Read and write, clamps
  task automatic test_read_write();
    logic [31:0] value;
    $display("read, write and clamps");
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, 32'd1, "CTRL");
    if (cfg_run !== 1'b1) fail("cfg_run");
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL, 32'd0, "CTRL");
    if (cfg_run !== 1'b0) fail("cfg_run");

    write_register(ADDR_THR_FACTOR, 32'hFFFF_F2A5);
    check_register(ADDR_THR_FACTOR, 32'h2A5, "THR_FACTOR");
    if (cfg_thr_factor !== 10'h2A5) fail("cfg_thr_factor");
    write_register(ADDR_THR_FACTOR, 32'd0);
    check_register(ADDR_THR_FACTOR, 32'd0, "THR_FACTOR");
    write_register(ADDR_THR_FACTOR, 32'd1023);
    check_register(ADDR_THR_FACTOR, 32'd1023, "THR_FACTOR");

    // Minimum energy never below 1
    write_register(ADDR_MIN_ENERGY, 32'd0);
    check_register(ADDR_MIN_ENERGY, 32'd1, "MIN_ENERGY of 0");
    write_register(ADDR_MIN_ENERGY, 32'h0001_0000);
    check_register(ADDR_MIN_ENERGY, 32'd1, "MIN_ENERGY of 0x10000");
    write_register(ADDR_MIN_ENERGY, 32'd2);
    check_register(ADDR_MIN_ENERGY, 32'd2, "MIN_ENERGY");
    write_register(ADDR_MIN_ENERGY, 32'hABCD_FFFF);
    check_register(ADDR_MIN_ENERGY, 32'hFFFF, "MIN_ENERGY");
    if (cfg_min_energy !== 16'hFFFF) fail("cfg_min_energy");
    write_register(ADDR_MIN_ENERGY, 32'd1);
    check_register(ADDR_MIN_ENERGY, 32'd1, "MIN_ENERGY");

    // Guard never below 64
    write_register(ADDR_GUARD, 32'd0);
    check_register(ADDR_GUARD, 32'd64, "GUARD of 0");
    write_register(ADDR_GUARD, 32'd63);
    check_register(ADDR_GUARD, 32'd64, "GUARD of 63");
    write_register(ADDR_GUARD, 32'd65);
    check_register(ADDR_GUARD, 32'd65, "GUARD of 65");
    write_register(ADDR_GUARD, 32'd64);
    check_register(ADDR_GUARD, 32'd64, "GUARD of 64");
    write_register(ADDR_GUARD, 32'h0001_0010);
    check_register(ADDR_GUARD, 32'd64, "GUARD of 0x10010");
    write_register(ADDR_GUARD, 32'hFFFF_FFFF);
    check_register(ADDR_GUARD, 32'hFFFF, "GUARD of ones");
    if (cfg_guard !== 16'hFFFF) fail("cfg_guard");
    write_register(ADDR_GUARD, 32'd200);

    // Carrier registers, each with its own value
    for (int c = 0; c < CARRIERS; c++) begin
      write_register(ADDR_SLOT_LEN + 16'(8 * c), 32'hA500_0000 | 32'(1000 + 37 * c));
      write_register(ADDR_FRAME_OFFSET + 16'(8 * c), 32'hFF00_0000 | 32'((c << 16) | (c * 311)) | 32'h0020_0000);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      value = 32'(1000 + 37 * c);
      check_register(ADDR_SLOT_LEN + 16'(8 * c), value, $sformatf("SLOT_LEN[%0d]", c));
      if (cfg_slot_len[16*c+:16] !== value[15:0]) fail($sformatf("cfg_slot_len[%0d]", c));
      value = 32'((c << 16) | (c * 311)) | 32'h0020_0000;
      check_register(ADDR_FRAME_OFFSET + 16'(8 * c), value, $sformatf("FRAME_OFFSET[%0d]", c));
      if (cfg_frame_offset[22*c+:22] !== value[21:0]) fail($sformatf("cfg_frame_offset[%0d]", c));
    end

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'h1234_5678);
    check_register(ADDR_ID, ID_VALUE, "ID after write");
    write_register(ADDR_INFO, 32'h1234_5678);
    check_register(ADDR_INFO, INFO_VALUE, "INFO after write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, 32'd0, "STATUS after write");
    write_register(ADDR_BEAT_COUNT, 32'h1234_5678);
    check_register(ADDR_BEAT_COUNT, 32'd0, "BEAT_COUNT after write");
    write_register(ADDR_STATS_LO, 32'h1234_5678);
    check_register(ADDR_STATS_LO, 32'd0, "STATS_LO after write");
  endtask

  // Unmapped addresses read 0 and ignore writes
  task automatic test_unmapped();
    logic [15:0] addresses [$];
    logic [650:0] earlier;
    int templates_before;
    int commits_before;
    int flushes_before;
    int ops_before;
    $display("unmapped addresses");
    addresses = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0015, 16'h0034, 16'h0038, 16'h003C,
                  16'h004C, 16'h0050, 16'h0080, 16'h00FC, 16'h0101, 16'h0102, 16'h0103, 16'h0105,
                  16'h0106, 16'h0180, 16'h0184, 16'h0200, 16'h0204, 16'h0FFC, 16'h1001, 16'h1002,
                  16'h1003, 16'h1080, 16'h1084, 16'h10F8, 16'h10FC, 16'h1100, 16'h2000, 16'h4004,
                  16'h8004, 16'h8014, 16'h8018, 16'h801C, 16'h8010, 16'h8040, 16'h8100, 16'h9000,
                  16'h4104, 16'hFFFF, 16'hF000, 16'h0404, 16'h0414, 16'h0440};
    earlier = configuration();
    templates_before = template_count;
    commits_before = commit_count;
    flushes_before = flush_starts;
    ops_before = stats_ops;
    foreach (addresses[i]) begin
      write_register(addresses[i], 32'hFFFF_FFFF);
      check_register(addresses[i], 32'd0, "unmapped address");
    end
    wait_core(4);
    if (configuration() !== earlier) fail("an unmapped write changed the configuration");
    if (template_count != templates_before) fail("an unmapped write made a template write");
    if (commit_count != commits_before) fail("an unmapped write made a commit");
    if (flush_starts != flushes_before) fail("an unmapped write started a flush");
    if (stats_ops != ops_before) fail("an unmapped write started a statistics op");
  endtask

  // Template writes reach the right tile, index and half
  task automatic test_template_decode();
    int earlier;
    $display("template write decode");
    earlier = template_count;
    for (int g = 0; g < TEMPLATES; g++) begin
      for (int h = 0; h < 2; h++) begin
        write_register(ADDR_TEMPLATE + 16'(8 * g + 4 * h), $urandom);
        check_register(ADDR_TEMPLATE + 16'(8 * g + 4 * h), 32'd0, "TEMPLATE read");
      end
    end
    if (template_count - earlier != 2 * TEMPLATES) begin
      fail($sformatf("%0d template writes seen, expected %0d", template_count - earlier, 2 * TEMPLATES));
    end
  endtask

  // Commit rule
  task automatic test_commit();
    logic [31:0] data;
    int          earlier;
    bit          done_flag;
    $display("commit rule");

    // Immediate when no window flows
    earlier = commit_count;
    write_register(ADDR_COMMAND, 32'd1);
    check_register(ADDR_STATUS, 32'd0, "STATUS after an idle commit");
    if (commit_count != earlier + 1) fail("idle commit did not apply at once");

    // Pending while windows flow without end
    window_mode = 2;
    wait_core(10);
    earlier = commit_count;
    write_register(ADDR_COMMAND, 32'd1);
    check_register(ADDR_STATUS, 32'hA, "STATUS with the commit pending");
    write_register(ADDR_COMMAND, 32'd1);
    wait_core(100);
    check_register(ADDR_STATUS, 32'hA, "STATUS still pending");
    if (commit_count != earlier) fail("commit applied while windows flow");

    // A template write waits while the commit is pending
    done_flag = 1'b0;
    fork
      begin
        write_register(ADDR_TEMPLATE + 16'h0018, 32'hCAFE_0001);
        done_flag = 1'b1;
      end
      begin
        wait_core(300);
        if (done_flag) fail("template write acknowledged while the commit was pending");

        // Let segments flow: the commit lands in the fill cycles of a segment
        window_mode = 1;
      end
    join
    if (commit_count != earlier + 1) fail($sformatf("%0d commits, expected one", commit_count - earlier));
    if (last_template_cycle <= last_commit_cycle) fail("waiting template write made earlier the commit");
    check_status(32'h7, 32'd0, "after the commit");

    // Commits while segments flow, at random phases
    for (int i = 0; i < 12; i++) begin
      earlier = commit_count;
      wait_core($urandom_range(0, 330));
      write_register(ADDR_COMMAND, 32'd1);
      write_register(ADDR_TEMPLATE + 16'(8 * (i % TEMPLATES)), $urandom);
      if (commit_count != earlier + 1) fail("commit with segments flowing");
    end

    // A gap of 7 free cycles is too short for a commit, a gap of 8 is just long enough
    for (int gap = 5; gap <= 9; gap++) begin
      window_mode = 2;
      wait_core(10);
      earlier = commit_count;
      write_register(ADDR_COMMAND, 32'd1);
      window_gap = gap;
      window_mode = 3;
      wait_core(600);
      if (gap < 8) begin
        check_status(32'h2, 32'h2, $sformatf("commit pending through gaps of %0d", gap));
        if (commit_count != earlier) fail($sformatf("commit in a gap of %0d cycles", gap));
        window_mode = 0;
        wait_core(10);
      end
      if (commit_count != earlier + 1) fail($sformatf("%0d commits with gaps of %0d", commit_count - earlier, gap));
    end

    // Back to idle
    window_mode = 0;
    wait_core(10);
    read_register(ADDR_STATUS, data);
  endtask

  // Statistics commands
  task automatic test_stats();
    logic [31:0] low;
    logic [31:0] high;
    realtime     start;
    $display("statistics commands");
    for (int i = 0; i < 8; i++) begin
      logic [9:0] key;
      logic       clear;
      key = 10'($urandom);
      clear = 1'($urandom);
      stats_delay = $urandom_range(0, 60);
      start = $realtime;
      write_register(ADDR_STATS_CMD, {15'h7FFF, clear, 6'h3F, key});
      if (last_host_done < start) fail("STATS_CMD acknowledged earlier the op was done");
      if (host_op_key !== key || host_op_clear !== clear) fail("host_op_key or host_op_clear");
      read_register(ADDR_STATS_LO, low);
      read_register(ADDR_STATS_HI, high);
      if ({high, low} !== host_op_record) fail($sformatf("STATS record %h, latched %h", {high, low}, host_op_record));
      if (high[31:22] !== key || high[0] !== clear) fail("STATS record key");
    end
    stats_delay = 3;
  endtask

  // Flush commands
  task automatic test_flush();
    int earlier;
    int start;
    $display("flush commands");
    earlier = flush_starts;
    flush_cycles = 20;
    write_register(ADDR_COMMAND, 32'd2);
    if (flush_starts != earlier + 1) fail("FLUSH gave no flush_start");
    flush_cycles = 400;
    write_register(ADDR_COMMAND, 32'd2);
    check_register(ADDR_STATUS, 32'd4, "STATUS with a flush running");

    // A second flush waits until the first has ended
    start = core_cycle;
    write_register(ADDR_COMMAND, 32'd2);
    if (flush_starts != earlier + 3) fail("waiting FLUSH gave no flush_start");
    if (core_cycle - start < 300) fail("FLUSH during a flush did not wait");

    // Commit and flush in one write
    flush_cycles = 20;
    wait (!flush_busy);
    earlier = commit_count;
    write_register(ADDR_COMMAND, 32'd3);
    if (commit_count != earlier + 1) fail("COMMAND 3 gave no commit");
    wait (!flush_busy);
    write_register(ADDR_COMMAND, 32'd0);
    check_register(ADDR_STATUS, 32'd0, "STATUS after flushes");
  endtask

  // Event counters
  task automatic test_counters();
    int counts [5];
    logic [15:0] addresses [5];
    $display("event counters");
    addresses = '{ADDR_BEAT_COUNT, ADDR_STALL_COUNT, ADDR_SEGMENT_COUNT, ADDR_RECORD_COUNT, ADDR_DROP_COUNT};
    counts = '{0, 0, 0, 0, 0};
    for (int i = 0; i < 400; i++) begin
      @(negedge core_clk);
      count_beat = 1'($urandom);
      count_stall = 1'($urandom);
      count_segment = ($urandom_range(0, 3) == 0);
      count_record = 1'($urandom);
      count_drop = ($urandom_range(0, 7) == 0);
      counts[0] += int'(count_beat);
      counts[1] += int'(count_stall);
      counts[2] += int'(count_segment);
      counts[3] += int'(count_record);
      counts[4] += int'(count_drop);
    end
    @(negedge core_clk);
    count_beat = 1'b0;
    count_stall = 1'b0;
    count_segment = 1'b0;
    count_record = 1'b0;
    count_drop = 1'b0;
    for (int e = 0; e < 5; e++) begin
      check_register(addresses[e], 32'(counts[e]), "counter");
    end

    // Read counters that move every cycle: the data is that of the core-side access
    @(negedge core_clk);
    count_beat = 1'b1;
    count_drop = 1'b1;
    for (int i = 0; i < 6; i++) begin
      logic [31:0] data;
      read_register(ADDR_BEAT_COUNT, data);
      read_register(ADDR_DROP_COUNT, data);
    end
    @(negedge core_clk);
    count_beat = 1'b0;
    count_drop = 1'b0;
  endtask

  // Status bits
  task automatic test_status();
    $display("status bits");
    feeder_busy = 1'b1;
    check_register(ADDR_STATUS, 32'd8, "ENGINE_BUSY from the feeder");
    feeder_busy = 1'b0;
    window_busy = 1'b1;
    check_register(ADDR_STATUS, 32'd8, "ENGINE_BUSY from the window");
    window_busy = 1'b0;
    center_busy = 1'b1;
    check_register(ADDR_STATUS, 32'd8, "ENGINE_BUSY from the center");
    center_busy = 1'b0;
    hold_busy = 1'b1;
    check_register(ADDR_STATUS, 32'd8, "ENGINE_BUSY from the hold");
    hold_busy = 1'b0;
    stats_busy = 1'b1;
    check_register(ADDR_STATUS, 32'd8, "ENGINE_BUSY from the statistics");
    stats_busy = 1'b0;
    window_mode = 2;
    wait_core(10);
    check_register(ADDR_STATUS, 32'd8, "ENGINE_BUSY from the tiles");
    window_mode = 0;
    wait_core(8);
    check_register(ADDR_STATUS, 32'd0, "STATUS idle");
  endtask

  // Outcomes seen in the reset trials
  int outcome_abandoned = 0;
  int outcome_new_value = 0;
  int outcome_old_value = 0;
  int outcome_reset_value = 0;

  // A transfer with one or both resets at a chosen delay from its start
  task automatic reset_trial(input bit core_reset, input bit reg_reset, input realtime core_delay,
                             input realtime reg_delay, input int operation);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] check;
    bit          completed;
    logic [9:0]  key;
    int          core_pulses_before;
    int          reg_pulses_before;

    // Set a known value first
    previous = 32'($urandom_range(1, 1023));
    if (previous == THR_FACTOR_RESET) previous = 32'd3;
    value = 32'($urandom_range(1, 1023));
    if (value == THR_FACTOR_RESET || value == previous) value = previous ^ 32'h155;
    write_register(ADDR_THR_FACTOR, previous);

    // Start the resets and the transfer together
    core_pulses_before = core_reset_pulses;
    reg_pulses_before = reg_reset_pulses;
    core_reset_delay = core_delay;
    reg_reset_delay = reg_delay;
    if (core_reset) -> core_reset_go;
    if (reg_reset) -> reg_reset_go;
    case (operation)
      0: access(1'b1, ADDR_THR_FACTOR, value, data, completed);
      1: access(1'b0, ADDR_THR_FACTOR, 32'd0, data, completed);
      2: begin
        key = 10'($urandom);
        access(1'b1, ADDR_STATS_CMD, {22'd0, key}, data, completed);
      end
      default: access(1'b1, ADDR_TEMPLATE + 16'(8 * $urandom_range(0, TEMPLATES - 1)), $urandom, data, completed);
    endcase

    if (!completed) begin
      outcome_abandoned++;
    end

    // Check the outcome of a completed read
    if (operation == 1 && completed) begin
      if (data != previous && !(core_reset && data == THR_FACTOR_RESET)) begin
        fail($sformatf("read under reset gave %h (value %h)", data, previous));
      end
    end

    // Start the next transfer in the first cycle after the resets end
    wait (core_reset_pulses == core_pulses_before + int'(core_reset) && reg_reset_pulses == reg_pulses_before + int'(reg_reset));
    read_register(ADDR_THR_FACTOR, check);

    // Allowed outcomes of the first transfer
    if (operation == 0) begin
      if (check == value) outcome_new_value++;
      if (check == previous) outcome_old_value++;
      if (check == THR_FACTOR_RESET) outcome_reset_value++;
      if (core_reset) begin
        if (check != value && check != THR_FACTOR_RESET) fail($sformatf("after a core reset THR_FACTOR %h (wrote %h)", check, value));
      end else if (check != value && check != previous) begin
        fail($sformatf("after a reg reset THR_FACTOR %h (wrote %h over %h)", check, value, previous));
      end
    end else if (core_reset) begin
      if (check != THR_FACTOR_RESET) fail($sformatf("THR_FACTOR %h after a core reset", check));
    end else if (check != previous) begin
      fail($sformatf("THR_FACTOR %h after a reg reset, expected %h", check, previous));
    end

    // The next transfers are correct
    value = $urandom_range(0, 1023);
    write_register(ADDR_THR_FACTOR, value);
    check_register(ADDR_THR_FACTOR, value, "THR_FACTOR after the reset trial");
    check_register(ADDR_ID, ID_VALUE, "ID after the reset trial");
  endtask

  // Resets in each cycle of a transfer
  task automatic test_resets();
    int trials;
    $display("core reset alone in each cycle of a transfer");
    trials = 0;
    for (int operation = 0; operation < 4; operation++) begin
      for (realtime delay = 0; delay < 320; delay += 2.9) begin
        reset_trial(1'b1, 1'b0, delay, 0, operation);
        trials++;
      end
    end
    $display("  %0d trials, %0d errors so far; transfers abandoned %0d; writes found new %0d, old %0d, reset %0d",
             trials, errors, outcome_abandoned, outcome_new_value, outcome_old_value, outcome_reset_value);
    outcome_abandoned = 0;
    outcome_new_value = 0;
    outcome_old_value = 0;
    outcome_reset_value = 0;

    $display("reg reset alone in each cycle of a transfer");
    trials = 0;
    for (int operation = 0; operation < 4; operation++) begin
      stats_delay = (operation == 2) ? 40 : 3;
      for (realtime delay = 0; delay < 320; delay += 2.9) begin
        reset_trial(1'b0, 1'b1, 0, delay, operation);
        trials++;
      end
    end
    stats_delay = 3;
    $display("  %0d trials, %0d errors so far; transfers abandoned %0d; writes found new %0d, old %0d, reset %0d",
             trials, errors, outcome_abandoned, outcome_new_value, outcome_old_value, outcome_reset_value);
    outcome_abandoned = 0;
    outcome_new_value = 0;
    outcome_old_value = 0;
    outcome_reset_value = 0;

    $display("both resets in each cycle of a transfer");
    trials = 0;
    for (int operation = 0; operation < 4; operation++) begin
      for (realtime delay = 0; delay < 320; delay += 7.3) begin
        reset_trial(1'b1, 1'b1, delay, delay, operation);
        reset_trial(1'b1, 1'b1, delay, delay + 13.0, operation);
        reset_trial(1'b1, 1'b1, delay + 31.0, delay, operation);
        reset_trial(1'b1, 1'b1, delay, delay + 57.0, operation);
        trials += 4;
      end
    end
    $display("  %0d trials, %0d errors so far; transfers abandoned %0d; writes found new %0d, old %0d, reset %0d",
             trials, errors, outcome_abandoned, outcome_new_value, outcome_old_value, outcome_reset_value);
    outcome_abandoned = 0;
    outcome_new_value = 0;
    outcome_old_value = 0;
    outcome_reset_value = 0;
  endtask

  // Reset one side while the other side's synchronizer holds the handshake level
  int crossing_reg_captured = 0;
  int crossing_reg_copied = 0;
  int crossing_core_ack_seen = 0;
  int crossing_reg_made = 0;

  task automatic crossing_reg_trial(input int edges, input realtime offset);
    logic [31:0]  previous;
    logic [31:0]  value;
    logic [31:0]  data;
    logic [31:0]  check;
    logic [650:0] earlier;
    logic [650:0] later;
    bit           completed;

    // Old and new values differ in every bit, so a mixed or cleared write shows
    previous = 32'($urandom_range(1, 1022));
    value = ~previous & 32'h3FF;
    write_register(ADDR_THR_FACTOR, previous);
    earlier = configuration();

    // Cut the write once the request has reached the core synchronizer
    fork
      access(1'b1, ADDR_THR_FACTOR, value, data, completed);
      begin
        wait (u_reg_cdc.request_level);
        repeat (edges) @(posedge core_clk);
        #(offset);
        if (u_reg_cdc.u_request_sync.stage1 && !u_reg_cdc.request_sync) begin
          crossing_reg_captured++;
        end
        if (u_reg_cdc.request_copied) begin
          crossing_reg_copied++;
        end
        reg_rst_pin = 1'b0;
        #(REG_RESET_LENGTH);
        reg_rst_pin = 1'b1;
      end
    join

    // Only THR_FACTOR may have changed, and only to the written value
    read_register(ADDR_THR_FACTOR, check);
    if (check == value) begin
      crossing_reg_made++;
    end
    if (check != previous && check != value) begin
      fail($sformatf("reg reset %0d core edges and %0.2f ns after the request: THR_FACTOR %h, wrote %h over %h",
                     edges, offset, check, value, previous));
    end
    later = configuration();
    later[640 +: 10] = earlier[640 +: 10];
    if (later != earlier) begin
      fail($sformatf("reg reset %0d core edges and %0.2f ns after the request changed another register", edges, offset));
    end
  endtask

  task automatic crossing_core_trial(input int edges, input realtime offset);
    logic [31:0] previous;
    logic [31:0] data;
    bit          completed;
    bit          ack_in_sync;

    previous = 32'($urandom_range(1, 1022));
    if (previous == THR_FACTOR_RESET) previous = 32'd3;
    write_register(ADDR_THR_FACTOR, previous);

    // Cut the core side once its acknowledge is up, before or after the reg_clk synchronizer takes it
    fork
      access(1'b0, ADDR_THR_FACTOR, 32'd0, data, completed);
      begin
        wait (u_reg_cdc.ack_level);
        repeat (edges) @(posedge reg_clk);
        #(offset);
        ack_in_sync = u_reg_cdc.u_ack_sync.stage1 || u_reg_cdc.ack_sync;
        if (ack_in_sync) begin
          crossing_core_ack_seen++;
        end
        core_rst_pin = 1'b0;
        #(CORE_RESET_LENGTH);
        core_rst_pin = 1'b1;
      end
    join

    // An acknowledge already in the synchronizer carries the completed read
    if (!completed) begin
      fail("read abandoned by a core reset");
    end else if (ack_in_sync && data != previous) begin
      fail($sformatf("core reset %0d reg edges and %0.2f ns after the acknowledge: read %h, register held %h",
                     edges, offset, data, previous));
    end else if (data != previous && data != THR_FACTOR_RESET) begin
      fail($sformatf("core reset %0d reg edges and %0.2f ns after the acknowledge: read %h, expected %h or %h",
                     edges, offset, data, previous, THR_FACTOR_RESET));
    end
    wait_core(4);
  endtask

  task automatic test_crossing_resets();
    int accesses;
    $display("reset of one side while the other side's synchronizer holds the level");
    wait (!sweep_busy);
    accesses = core_accesses;
    for (int edges = 0; edges <= 4; edges++) begin
      for (int step = 0; step < 9; step++) begin
        crossing_reg_trial(edges, 0.1 + 0.94 * step);
      end
    end
    $display("  reg reset in a write: %0d trials with the request in the first flop only, %0d after the copy, %0d of 45 writes made",
             crossing_reg_captured, crossing_reg_copied, crossing_reg_made);
    if (crossing_reg_captured == 0 || crossing_reg_copied == 0) begin
      fail("no reg reset met the request in the first synchronizer flop, or none met a copied access");
    end
    for (int edges = 0; edges <= 2; edges++) begin
      for (int step = 0; step < 10; step++) begin
        crossing_core_trial(edges, 0.3 + 1.97 * step);
      end
    end
    $display("  core reset in a read: %0d of 30 trials with the acknowledge in the reg_clk synchronizer",
             crossing_core_ack_seen);
    if (crossing_core_ack_seen == 0) begin
      fail("no core reset met the acknowledge in the reg_clk synchronizer");
    end
    $display("  %0d core-side accesses checked against the host's transfers", core_accesses - accesses);
  endtask

  // Waiting accesses abandoned by a reg reset
  task automatic test_abandoned();
    logic [31:0] data;
    bit          completed;
    int          earlier;
    $display("waiting accesses under a reg reset");
    wait (!sweep_busy);

    // Template write waiting behind a pending commit
    window_mode = 2;
    wait_core(10);
    write_register(ADDR_COMMAND, 32'd1);
    earlier = template_count;
    reg_reset_delay = 400;
    -> reg_reset_go;
    access(1'b1, ADDR_TEMPLATE, 32'h1111_2222, data, completed);
    if (completed) fail("waiting template write completed through a reg reset");
    @(posedge reg_rst_pin);
    check_register(ADDR_ID, ID_VALUE, "ID after an abandoned template write");
    check_register(ADDR_STATUS, 32'hA, "STATUS with the commit pending");
    window_mode = 0;
    wait_core(20);
    check_register(ADDR_STATUS, 32'd0, "STATUS after the commit");
    if (template_count != earlier) fail("abandoned template write was made");

    // Flush waiting behind a flush
    flush_cycles = 600;
    write_register(ADDR_COMMAND, 32'd2);
    earlier = flush_starts;
    reg_reset_delay = 300;
    -> reg_reset_go;
    access(1'b1, ADDR_COMMAND, 32'd2, data, completed);
    if (completed) fail("waiting flush completed through a reg reset");
    @(posedge reg_rst_pin);
    check_register(ADDR_STATUS, 32'd4, "STATUS with the flush running");
    wait (!flush_busy);
    wait_core(5);
    if (flush_starts != earlier) fail("abandoned flush was started");
    flush_cycles = 20;

    // Statistics command that the pipeline has taken
    stats_delay = 300;
    earlier = stats_ops;
    reg_reset_delay = 200;
    -> reg_reset_go;
    access(1'b1, ADDR_STATS_CMD, 32'h0000_0155, data, completed);
    if (completed) fail("slow statistics command completed through a reg reset");
    @(posedge reg_rst_pin);
    if (!host_op_valid || !host_op_taken) fail("statistics command taken by the pipeline was dropped");

    // The next command arrives while the abandoned one is still running
    write_register(ADDR_STATS_CMD, 32'h0001_02AA);
    stats_delay = 3;
    if (stats_ops != earlier + 2) fail($sformatf("%0d statistics ops made for the taken command and the next", stats_ops - earlier));
    read_register(ADDR_STATS_HI, data);
    if (data[31:22] != 10'h2AA || data[0] != 1'b1) fail($sformatf("STATS_HI %h after an abandoned command", data));
    check_register(ADDR_ID, ID_VALUE, "ID after an abandoned statistics command");

    // A taken command, then a read that must not take its late end as an acknowledge
    stats_delay = 120;
    earlier = stats_ops;
    reg_reset_delay = 150;
    -> reg_reset_go;
    access(1'b1, ADDR_STATS_CMD, 32'h0000_0177, data, completed);
    if (completed) fail("taken statistics command completed through a reg reset");
    @(posedge reg_rst_pin);
    check_register(ADDR_ID, ID_VALUE, "ID read behind a taken statistics command");
    wait_core(150);
    stats_delay = 3;
    if (stats_ops != earlier + 1) fail("taken statistics command was not made");
    check_register(ADDR_STATS_HI, host_op_record[63:32], "STATS_HI after a taken statistics command");
    if (host_op_record[63:54] != 10'h177) fail($sformatf("record key %h after a taken statistics command", host_op_record[63:54]));

    test_stats_dropped();
  endtask

  // Read ID as the register reset ends, within the bound
  task automatic first_read_in_bound(input string name);
    logic [31:0] data;
    realtime start;
    realtime latency;
    start = $realtime;
    fork
      read_register(ADDR_ID, data);
      begin
        wait (reg_ack);
        latency = $realtime - start;
      end
    join
    if (data != ID_VALUE) fail($sformatf("%s: ID reads %h", name, data));
    if (latency > FIRST_ACK_BOUND) fail($sformatf("%s: ID acknowledged %0.1f ns after the request", name, latency));
    $display("  %s: ID read acknowledged %0.1f ns after the request", name, latency);
  endtask

  // Statistics commands not yet taken are dropped when their request falls
  task automatic test_stats_dropped();
    logic [31:0] data;
    bit          completed;
    int          earlier;
    $display("waiting statistics commands under a reg reset");

    // Waiting for the sweep after a core reset
    wait_core(3);
    core_rst_pin = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_pin = 1'b1;
    earlier = stats_ops;
    reg_reset_delay = 600;
    -> reg_reset_go;
    access(1'b1, ADDR_STATS_CMD, 32'h0000_0123, data, completed);
    if (completed) fail("statistics command completed in the sweep");
    @(posedge reg_rst_pin);
    if (host_op_valid) fail("host_op_valid still 1 after the request of a command waiting for the sweep fell");
    first_read_in_bound("behind the sweep");
    if (!sweep_busy) fail("the sweep ended before the ID read was acknowledged");
    wait (!sweep_busy);
    wait_core(20);
    if (stats_ops != earlier) fail("statistics command dropped in the sweep was made after it");
    check_register(ADDR_STATS_HI, 32'd0, "STATS_HI after a dropped command");
    check_register(ADDR_STATS_LO, 32'd0, "STATS_LO after a dropped command");
    write_register(ADDR_STATS_CMD, 32'h0000_00AB);
    if (stats_ops != earlier + 1) fail("statistics command after the sweep not made once");
    read_register(ADDR_STATS_HI, data);
    if (data[31:22] != 10'h0AB) fail($sformatf("STATS_HI %h after the command that followed a dropped one", data));

    // Waiting behind hits in the release queue
    stats_queue = 400;
    earlier = stats_ops;
    reg_reset_delay = 300;
    -> reg_reset_go;
    access(1'b1, ADDR_STATS_CMD, 32'h0001_0321, data, completed);
    if (completed) fail("statistics command completed behind the release queue");
    @(posedge reg_rst_pin);
    if (host_op_valid) fail("host_op_valid still 1 after the request of a command waiting behind the queue fell");
    first_read_in_bound("behind the release queue");
    wait_core(500);
    if (stats_ops != earlier) fail("statistics command dropped behind the queue was made after it");
    read_register(ADDR_STATS_HI, data);
    if (data[31:22] != 10'h0AB) fail($sformatf("STATS_HI %h after a command dropped behind the queue", data));

    // A short wait behind the queue completes as usual
    stats_queue = 5;
    write_register(ADDR_STATS_CMD, 32'h0000_01CD);
    if (stats_ops != earlier + 1) fail("statistics command behind a short queue not made once");
    read_register(ADDR_STATS_HI, data);
    if (data[31:22] != 10'h1CD) fail($sformatf("STATS_HI %h after a command behind a short queue", data));
    stats_queue = 0;
  endtask

  // Accesses in the first cycle after a reset that meets no transfer
  task automatic test_first_access();
    logic [31:0] data;
    bit          completed;
    $display("access in the first cycle after each reset");
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_GUARD, 32'd100);
      core_rst_pin = 1'b0;
      #(CORE_RESET_LENGTH + 0.37 * i);
      core_rst_pin = 1'b1;
      access(1'b0, ADDR_GUARD, 32'd0, data, completed);
      if (!completed || data != GUARD_RESET) fail($sformatf("first read after a core reset %h", data));
      write_register(ADDR_GUARD, 32'd99);
      check_register(ADDR_GUARD, 32'd99, "GUARD after a core reset");

      @(negedge reg_clk);
      #(3.1 * i);
      reg_rst_pin = 1'b0;
      #(REG_RESET_LENGTH);
      reg_rst_pin = 1'b1;
      access(1'b1, ADDR_GUARD, 32'd300, data, completed);
      if (!completed) fail("first write after a reg reset");
      check_register(ADDR_GUARD, 32'd300, "GUARD after a reg reset");
    end
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

  initial begin
    $display("regs unit test: reg_clk %0.2f ns, core_clk %0.2f ns", REG_PERIOD, CORE_PERIOD);

    // Release both resets after their minimum lengths from a random start
    fork
      begin
        #(CORE_RESET_LENGTH);
        core_rst_pin = 1'b1;
      end
      begin
        #(REG_RESET_LENGTH);
        reg_rst_pin = 1'b1;
      end
    join
    check_register(ADDR_ID, ID_VALUE, "first read after power-up");

    // Time one read from request to acknowledge and back to idle
    begin
      realtime start;
      logic [31:0] data;
      wait (!sweep_busy);
      @(negedge reg_clk);
      start = $realtime;
      read_register(ADDR_ID, data);
      $display("one read takes %0.1f ns from request to the next allowed request", $realtime - start);
    end

    test_reset_values();
    test_revision();
    test_read_write();
    test_unmapped();
    test_template_decode();
    test_commit();
    test_stats();
    test_flush();
    test_counters();
    test_status();
    test_first_access();
    test_abandoned();
    test_resets();
    test_crossing_resets();

    // Verdict
    $display("%0d template writes, %0d commits, %0d flushes, %0d statistics ops", template_count, commit_count, flush_starts, stats_ops);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
