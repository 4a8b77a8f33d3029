// Engine top-level testbench
module bce_tb;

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

  // Register values
  localparam logic [31:0] ID_VALUE = 32'h4243_4531;
  localparam int STATUS_SWEEP_BUSY = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_FLUSH_BUSY = 2;
  localparam int STATUS_ENGINE_BUSY = 3;
  localparam logic [31:0] COMMAND_COMMIT = 32'h1;
  localparam logic [31:0] COMMAND_FLUSH = 32'h2;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BEATS = 8'h03;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_READY_MODE = 8'h07;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h08;
  localparam logic [7:0] OP_SEGMENT_MARK = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_DROPS = 8'h0B;
  localparam logic [7:0] OP_EXPECT_NONE = 8'h0C;
  localparam logic [7:0] OP_ORDERED = 8'h0D;

  // Sizes and time limits
  localparam int SCRIPT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 262144;
  localparam int RECORD_DEPTH = 65536;
  localparam int REGISTER_TIMEOUT = 5000;
  localparam int STREAM_TIMEOUT = 50000;
  localparam int SYNC_TIMEOUT = 20000;
  localparam int STATUS_TIMEOUT = 200000;
  localparam int CONFIG_COUNT = 36;
  localparam int RANDOM_SEED = 20250917;

  // A read that meets no wait, from reg_req to reg_ack, in its first cycle after a register reset:
  // two edges to leave reset, one to raise the request level, five core_clk edges for the
  // synchronizer, copy, access and acknowledge level (under three reg_clk cycles), and three edges
  // for the acknowledge synchronizer and reg_ack, with one cycle to spare
  localparam real FIRST_ACK_BOUND_NS = 200.0;

  // Record checking modes
  localparam int MODE_EXACT = 0;
  localparam int MODE_LOOSE = 1;

  // Background stream modes
  localparam int STREAM_CONSTANT = 0;
  localparam int STREAM_RANDOM = 1;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Stream in
  logic [63:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // Hit stream
  logic [63:0] hit_data;
  logic hit_valid;
  logic hit_ready = 1'b1;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  bce_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hit_data      (hit_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  real core_period_ns = 8.51;
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  longint unsigned core_cycle = 0;
  longint unsigned reg_cycle = 0;
  int core_epoch = 0;
  int reg_epoch = 0;
  int template_count = 16;
  real watchdog_ns = 0.0;

  // Stop on the first failure
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (run %s, %0.2f ns, core cycle %0d)", reason, test_name, $realtime, core_cycle);
    end
    $finish;
  endfunction

  function automatic void pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  // Register clock, 20 ns, its own phase
  initial begin
    #(3.7ns);
    forever begin
      #(10ns);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // Reset checks

  int core_release_edges = 0;
  int core_low_reg_edges = 0;
  realtime core_reset_time = 0.0;
  realtime reg_reset_time = 0.0;

  // A reset asserted in this very time step may not have reached the outputs yet
  function automatic bit core_reset_settled();
    return !core_rst_n && $realtime > core_reset_time;
  endfunction

  function automatic bit reg_reset_settled();
    return !reg_rst_n && $realtime > reg_reset_time;
  endfunction

  // Keep the stream and hit ports closed in core reset and two edges after it
  always @(posedge core_clk) begin
    if (checks_on && (core_reset_settled() || (core_rst_n && core_release_edges < 2))) begin
      if (s_axis_tready) begin
        fail("s_axis_tready is 1 while the core logic is in reset");
      end
      if (hit_valid) begin
        fail("hit_valid is 1 while the core logic is in reset");
      end
    end
    if (!core_rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 3) begin
      core_release_edges++;
    end
  end

  // Check the asynchronous assertion between edges too
  always @(negedge core_clk) begin
    if (checks_on && core_reset_settled() && (s_axis_tready || hit_valid)) begin
      fail("s_axis_tready or hit_valid did not fall when core_rst_n was asserted");
    end
  end

  // Keep the register port quiet in register reset
  always @(posedge reg_clk or negedge reg_clk) begin
    if (checks_on && reg_reset_settled()) begin
      if (reg_ack) begin
        fail("reg_ack is 1 while reg_rst_n is asserted");
      end
      if (reg_rdata != '0) begin
        fail("reg_rdata is not 0 while reg_rst_n is asserted");
      end
    end
  end

  // Register port handshake rules
  logic seen_reg_ack = 1'b0;
  logic seen_reg_req = 1'b0;
  logic seen_reg_rst_n = 1'b0;
  logic [31:0] seen_reg_rdata = '0;

  always @(posedge reg_clk) begin
    if (checks_on && reg_rst_n && seen_reg_rst_n) begin
      if (reg_ack && !seen_reg_ack && !seen_reg_req) begin
        fail("reg_ack rose with no request");
      end
      if (reg_rdata != seen_reg_rdata && !(reg_ack && !seen_reg_ack)) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h outside an acknowledge", seen_reg_rdata, reg_rdata));
      end
      if (reg_ack && !seen_reg_ack && core_low_reg_edges >= 5) begin
        fail("a register transfer was acknowledged while core_rst_n was asserted");
      end
    end
    seen_reg_ack = reg_ack;
    seen_reg_req = reg_req;
    seen_reg_rst_n = reg_rst_n;
    seen_reg_rdata = reg_rdata;
    if (core_rst_n) begin
      core_low_reg_edges = 0;
    end else begin
      core_low_reg_edges++;
    end
  end

  // Reset drivers

  // Register contents, with the values a reset leaves open
  logic [31:0] config_value [CONFIG_COUNT];
  logic [31:0] config_other [CONFIG_COUNT];
  bit config_known [CONFIG_COUNT];

  // Stream and record state since the last core reset
  int unsigned beats_since_reset = 0;
  int unsigned carrier_beats [16];
  int unsigned records_since_reset = 0;
  int unsigned records_total = 0;

  // Expected records, one queue a carrier
  logic [63:0] expected_queue [16][$];
  int expected_index [16][$];
  int record_mode = MODE_EXACT;
  bit expect_none = 1'b0;
  bit ordered_mode = 1'b0;
  bit arrival_on = 1'b0;
  int arrival_log [$];
  bit drops_mode = 1'b0;
  int unsigned drops_base = 0;
  int unsigned phase_expected = 0;
  int unsigned phase_received = 0;
  int unsigned phase_skipped = 0;

  // Constant-stream reference for the runs written here
  bit reference_on = 1'b0;
  logic [5:0] constant_i [16];
  logic [5:0] constant_q [16];
  int unsigned reference_segments [16];
  int unsigned reference_position [16];
  bit reference_held [16];
  bit reference_flushed [16];
  int unsigned reference_remain [16];
  logic [5:0] reference_held_slot [16];
  logic [16:0] reference_held_frame [16];
  int unsigned reference_phase [16];
  logic [5:0] reference_slot [16];
  logic [16:0] reference_frame [16];
  logic [15:0] reference_count [1024];
  logic [4:0] reference_template = '0;

  // Flush release that races a read-and-clear of its key
  int race_carrier = -1;
  bit race_seen = 1'b0;
  logic [63:0] race_record = '0;

  function automatic logic [31:0] config_reset_value(input int index);
    if (index == 1) begin
      return 32'd512;
    end
    if (index == 2) begin
      return 32'd1;
    end
    if (index == 3) begin
      return 32'd64;
    end
    if (index >= 4 && index < 20) begin
      return 32'd256;
    end
    return 32'd0;
  endfunction

  function automatic void clear_expected();
    for (int carrier = 0; carrier < 16; carrier++) begin
      expected_queue[carrier].delete();
      expected_index[carrier].delete();
    end
    phase_expected = phase_received + phase_skipped;
  endfunction

  function automatic void reference_clear();
    for (int carrier = 0; carrier < 16; carrier++) begin
      reference_segments[carrier] = 0;
      reference_position[carrier] = 65;
      reference_held[carrier] = 1'b0;
      reference_flushed[carrier] = 1'b0;
      reference_remain[carrier] = 0;
      reference_held_slot[carrier] = '0;
      reference_held_frame[carrier] = '0;
      reference_phase[carrier] = 0;
      reference_slot[carrier] = '0;
      reference_frame[carrier] = '0;
    end
    for (int key = 0; key < 1024; key++) begin
      reference_count[key] = '0;
    end
    reference_template = '0;
  endfunction

  // Forget everything the core reset clears
  function automatic void core_reset_asserted();
    core_epoch++;
    beats_since_reset = 0;
    records_since_reset = 0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      carrier_beats[carrier] = 0;
    end
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      config_value[index] = config_reset_value(index);
      config_other[index] = config_reset_value(index);
      config_known[index] = 1'b1;
    end
    clear_expected();
    reference_clear();
    stats_command_open = 1'b0;
  endfunction

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_asserted();
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    reg_reset_time = $realtime;
    reg_epoch++;
    #(length_ns * 1ns);
    reg_rst_n = 1'b1;
  endtask

  // Register port driver

  realtime reg_edge_time = -1.0;
  bit register_port_busy = 1'b0;
  bit transfer_active = 1'b0;
  logic transfer_we = 1'b0;
  logic [15:0] transfer_address = '0;
  int transfer_edges = 0;
  longint unsigned transfer_request_cycle = 0;

  task automatic reg_edge();
    @(posedge reg_clk);
    reg_edge_time = $realtime;
  endtask

  // One four-phase transfer; a register reset abandons it
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit aborted);
    int cycles;
    read_data = '0;
    aborted = 1'b0;

    // Take the port
    while (register_port_busy) begin
      reg_edge();
    end
    register_port_busy = 1'b1;

    // Start on an edge, out of register reset, with the last acknowledge gone
    if ($realtime != reg_edge_time) begin
      reg_edge();
    end
    cycles = 0;
    while (!reg_rst_n || reg_ack) begin
      reg_edge();
      cycles++;
      if (cycles > REGISTER_TIMEOUT) begin
        fail($sformatf("register port not free for a transfer to 0x%04h", address));
      end
    end

    // Raise the request just after the edge, so no flop samples it on this edge
    #(1ns);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    transfer_request_cycle = core_cycle;
    transfer_active = 1'b1;
    transfer_we = write;
    transfer_address = address;
    transfer_edges = 0;

    // Wait for the acknowledge
    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        break;
      end
      reg_edge_time = $realtime;
      transfer_edges++;
      if (reg_ack) begin
        break;
      end
      cycles++;
      if (cycles > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for a transfer (write %0d) to 0x%04h",
                       REGISTER_TIMEOUT, write, address));
      end
    end

    // Drop the request and wait for the acknowledge to fall
    if (!aborted) begin
      read_data = reg_rdata;
      if (write && reg_rdata != '0) begin
        fail($sformatf("reg_rdata is 0x%08h during the acknowledge of a write to 0x%04h", reg_rdata, address));
      end
      #(1ns);
      reg_req = 1'b0;
      cycles = 0;
      forever begin
        @(posedge reg_clk or negedge reg_rst_n);
        if (!reg_rst_n) begin
          break;
        end
        reg_edge_time = $realtime;
        transfer_edges++;
        if (!reg_ack) begin
          break;
        end
        cycles++;
        if (cycles > REGISTER_TIMEOUT) begin
          fail($sformatf("reg_ack stays 1 after reg_req fell (address 0x%04h)", address));
        end
      end
    end
    transfer_active = 1'b0;
    register_port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit aborted;
    reg_transfer(1'b1, address, value, unused, aborted);
    if (aborted) begin
      fail($sformatf("register write to 0x%04h abandoned", address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit aborted;
    reg_transfer(1'b0, address, 32'h0, value, aborted);
    if (aborted) begin
      fail($sformatf("register read of 0x%04h abandoned", address));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("register %s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
    end
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int timeout_cycles);
    logic [31:0] status;
    longint unsigned start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == '0) begin
        break;
      end
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("STATUS 0x%08h, bits 0x%02h still set after %0d core cycles", status, mask, timeout_cycles));
      end
    end
  endtask

  // Register model: reset values, clamps, ambiguity after a reset

  function automatic int config_index(input logic [15:0] address);
    if (address == ADDR_CTRL) begin
      return 0;
    end
    if (address == ADDR_THR_FACTOR) begin
      return 1;
    end
    if (address == ADDR_MIN_ENERGY) begin
      return 2;
    end
    if (address == ADDR_GUARD) begin
      return 3;
    end
    if (address >= 16'h0100 && address < 16'h0180 && address[1:0] == 2'b00) begin
      return address[2] ? 20 + int'(address[6:3]) : 4 + int'(address[6:3]);
    end
    return -1;
  endfunction

  function automatic logic [15:0] config_address(input int index);
    if (index == 0) begin
      return ADDR_CTRL;
    end
    if (index == 1) begin
      return ADDR_THR_FACTOR;
    end
    if (index == 2) begin
      return ADDR_MIN_ENERGY;
    end
    if (index == 3) begin
      return ADDR_GUARD;
    end
    if (index < 20) begin
      return ADDR_SLOT_LEN + 16'((index - 4) * 8);
    end
    return ADDR_FRAME_OFFSET + 16'((index - 20) * 8);
  endfunction

  function automatic string config_name(input int index);
    if (index == 0) begin
      return "CTRL";
    end
    if (index == 1) begin
      return "THR_FACTOR";
    end
    if (index == 2) begin
      return "MIN_ENERGY";
    end
    if (index == 3) begin
      return "GUARD";
    end
    if (index < 20) begin
      return $sformatf("SLOT_LEN[%0d]", index - 4);
    end
    return $sformatf("FRAME_OFFSET[%0d]", index - 20);
  endfunction

  // Value a write leaves in the register
  function automatic logic [31:0] config_stored(input int index, input logic [31:0] value);
    if (index == 0) begin
      return value & 32'h1;
    end
    if (index == 1) begin
      return value & 32'h3FF;
    end
    if (index == 2) begin
      return (value[15:0] == '0) ? 32'd1 : {16'h0, value[15:0]};
    end
    if (index == 3) begin
      return (value[15:0] < 16'd64) ? 32'd64 : {16'h0, value[15:0]};
    end
    if (index < 20) begin
      return value & 32'hFFFF;
    end
    return value & 32'h3F_FFFF;
  endfunction

  // A write cut by a reset may or may not have landed
  task automatic config_write(input logic [15:0] address, input logic [31:0] value, output bit aborted);
    logic [31:0] unused;
    int index;
    int epoch;
    index = config_index(address);
    epoch = core_epoch;
    reg_transfer(1'b1, address, value, unused, aborted);
    if (index >= 0) begin
      if (!aborted && epoch == core_epoch) begin
        config_value[index] = config_stored(index, value);
        config_known[index] = 1'b1;
      end else begin
        config_other[index] = config_stored(index, value);
        config_known[index] = 1'b0;
      end
    end
  endtask

  task automatic config_set(input logic [15:0] address, input logic [31:0] value);
    bit aborted;
    config_write(address, value, aborted);
    if (aborted) begin
      fail($sformatf("register write to 0x%04h abandoned", address));
    end
  endtask

  // Compare one register with the model, settling an open ambiguity
  task automatic config_check(input int index);
    logic [31:0] value;
    bit aborted;
    int epoch;
    epoch = core_epoch;
    reg_transfer(1'b0, config_address(index), 32'h0, value, aborted);
    if (aborted || epoch != core_epoch) begin
      return;
    end
    if (config_known[index]) begin
      if (value != config_value[index]) begin
        fail($sformatf("register %s reads 0x%08h, expected 0x%08h", config_name(index), value, config_value[index]));
      end
    end else begin
      if (value != config_value[index] && value != config_other[index]) begin
        fail($sformatf("register %s reads 0x%08h, expected 0x%08h or 0x%08h after a reset cut its write",
                       config_name(index), value, config_value[index], config_other[index]));
      end
      config_value[index] = value;
      config_known[index] = 1'b1;
    end
  endtask

  task automatic config_check_all();
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      config_check(index);
    end
  endtask

  // Stream driver

  bit stream_abort = 1'b0;

  // Offer one beat until it is taken; a set stream_abort withdraws it
  task automatic send_beat(input logic [3:0] carrier, input logic [63:0] data, output bit accepted);
    int cycles;
    accepted = 1'b0;
    #(1ns);
    s_axis_tuser = carrier;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    cycles = 0;
    forever begin
      @(posedge core_clk);
      if (s_axis_tready) begin
        accepted = 1'b1;
        break;
      end
      if (stream_abort) begin
        break;
      end
      cycles++;
      if (cycles > STREAM_TIMEOUT && core_rst_n) begin
        fail($sformatf("s_axis_tready stayed 0 for %0d core cycles (carrier %0d)", STREAM_TIMEOUT, carrier));
      end
    end
    #(1ns);
    s_axis_tvalid = 1'b0;
  endtask

  // Count the beats the engine takes
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beats_since_reset++;
      carrier_beats[s_axis_tuser]++;
      if (reference_on) begin
        reference_beat(int'(s_axis_tuser));
      end
    end
  end

  // Hit stream

  int ready_mode = 0;
  logic [31:0] ready_random = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Drive hit_ready by the ready mode
  always @(posedge core_clk) begin
    if (ready_mode == 0) begin
      hit_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      hit_ready <= 1'b0;
    end else begin
      ready_random = next_random(ready_random);
      hit_ready <= ready_random[7];
    end
  end

  function automatic string describe_record(input logic [63:0] record);
    return $sformatf("0x%016h (carrier %0d slot %0d frame %0d template %0d energy %0d count %0d)", record,
                     record[63:60], record[59:54], record[53:37], record[36:32], record[31:16], record[15:0]);
  endfunction

  function automatic int expected_total();
    int total;
    total = 0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      total += expected_queue[carrier].size();
    end
    return total;
  endfunction

  // Match one record against its carrier's queue
  function automatic void receive_record(input logic [63:0] record);
    int carrier;
    int match;
    carrier = int'(record[63:60]);
    records_total++;
    records_since_reset++;
    if (arrival_on) begin
      arrival_log.push_back(carrier);
    end
    if (expect_none) begin
      fail($sformatf("record %s arrived where none may", describe_record(record)));
      return;
    end
    if (record_mode == MODE_LOOSE) begin
      if (int'(record[36:32]) >= template_count || record[15:0] == '0) begin
        fail($sformatf("record %s has an impossible template or count", describe_record(record)));
      end
      return;
    end
    if (expected_queue[carrier].size() == 0) begin
      fail($sformatf("unexpected record %s", describe_record(record)));
      return;
    end
    if (!drops_mode) begin
      // Across carriers too, when the phase is ordered
      for (int other = 0; other < 16; other++) begin
        if (ordered_mode && expected_index[other].size() != 0 && expected_index[other][0] < expected_index[carrier][0]) begin
          fail($sformatf("record %s arrived before records.hex entry %0d of carrier %0d", describe_record(record),
                         expected_index[other][0], other));
          return;
        end
      end
      // A read-and-clear of the key that went first leaves the release a count of 1
      if (carrier == race_carrier && record == {expected_queue[carrier][0][63:16], 16'd1}) begin
        expected_queue[carrier][0] = record;
      end
      if (carrier == race_carrier) begin
        race_seen = 1'b1;
        race_record = record;
      end
      if (expected_queue[carrier][0] != record) begin
        fail($sformatf("record mismatch on carrier %0d: got %s, expected %s (records.hex entry %0d)", carrier,
                       describe_record(record), describe_record(expected_queue[carrier][0]),
                       expected_index[carrier][0]));
        return;
      end
      void'(expected_queue[carrier].pop_front());
      void'(expected_index[carrier].pop_front());
      phase_received++;
      return;
    end
    match = -1;
    for (int entry = 0; entry < expected_queue[carrier].size(); entry++) begin
      if (expected_queue[carrier][entry] == record) begin
        match = entry;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("record %s matches no later entry of carrier %0d (next expected %s, records.hex entry %0d)",
                     describe_record(record), carrier, describe_record(expected_queue[carrier][0]),
                     expected_index[carrier][0]));
      return;
    end
    for (int entry = 0; entry <= match; entry++) begin
      void'(expected_queue[carrier].pop_front());
      void'(expected_index[carrier].pop_front());
    end
    phase_skipped += match;
    phase_received++;
  endfunction

  // Hold rule and record intake
  logic seen_hit_valid = 1'b0;
  logic seen_hit_ready = 1'b0;
  logic [63:0] seen_hit_data = '0;
  int seen_hit_epoch = 0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (seen_hit_valid && !seen_hit_ready && seen_hit_epoch == core_epoch && core_rst_n) begin
        if (!hit_valid) begin
          fail("hit_valid fell before hit_ready took the record");
        end else if (hit_data != seen_hit_data) begin
          fail($sformatf("hit_data changed from 0x%016h to 0x%016h while hit_ready was 0", seen_hit_data, hit_data));
        end
      end
      if (hit_valid && hit_ready && core_rst_n) begin
        receive_record(hit_data);
      end
    end
    seen_hit_valid = hit_valid;
    seen_hit_ready = hit_ready;
    seen_hit_data = hit_data;
    seen_hit_epoch = core_epoch;
  end

  // Constant-stream reference

  // Every product of a constant carrier is x * conj(x), so each window hits on template 0
  function automatic logic [15:0] constant_energy(input int carrier);
    int in_phase;
    int quadrature;
    int product;
    in_phase = int'($signed(constant_i[carrier]));
    quadrature = int'($signed(constant_q[carrier]));
    product = (in_phase * in_phase + quadrature * quadrature + 32) >>> 6;
    if (product > 31) begin
      product = 31;
    end
    return 16'(32 * product * product);
  endfunction

  function automatic logic [63:0] constant_beat(input int carrier);
    logic [11:0] sample;
    sample = {constant_q[carrier], constant_i[carrier]};
    return {4'h0, sample, sample, sample, sample, sample};
  endfunction

  function automatic void reference_release(input int carrier);
    logic [9:0] key;
    key = {4'(carrier), reference_held_slot[carrier]};
    if (reference_count[key] != 16'hFFFF) begin
      reference_count[key] = reference_count[key] + 16'd1;
    end
    expected_queue[carrier].push_back({key, reference_held_frame[carrier], reference_template, constant_energy(carrier),
                                       reference_count[key]});
    expected_index[carrier].push_back(-1);
    phase_expected++;
  endfunction

  // Walk one segment's 256 window positions through the hold and slot counters
  function automatic void reference_positions(input int carrier);
    int unsigned slot_length;
    logic [21:0] offset;
    for (int step = 0; step < 256; step++) begin
      if (reference_position[carrier] == 65) begin
        offset = config_value[20 + carrier][21:0];
        reference_phase[carrier] = int'(offset[15:0]);
        reference_slot[carrier] = offset[21:16];
        reference_frame[carrier] = '0;
      end
      if (reference_held[carrier] && reference_remain[carrier] == 0) begin
        if (!reference_flushed[carrier]) begin
          reference_release(carrier);
        end
        reference_held[carrier] = 1'b0;
        reference_flushed[carrier] = 1'b0;
      end else if (reference_held[carrier]) begin
        reference_remain[carrier]--;
      end
      if (!reference_held[carrier]) begin
        reference_held[carrier] = 1'b1;
        reference_remain[carrier] = config_value[3];
        reference_held_slot[carrier] = reference_slot[carrier];
        reference_held_frame[carrier] = reference_frame[carrier];
      end
      slot_length = config_value[4 + carrier] & 32'hFFFF;
      if (slot_length == 0) begin
        slot_length = 1;
      end
      if (reference_phase[carrier] + 1 >= slot_length) begin
        reference_phase[carrier] = 0;
        reference_slot[carrier] = reference_slot[carrier] + 6'd1;
        if (reference_slot[carrier] == '0) begin
          reference_frame[carrier] = reference_frame[carrier] + 17'd1;
        end
      end else begin
        reference_phase[carrier]++;
      end
      reference_position[carrier]++;
    end
  endfunction

  // A segment is ready once its 65 beats have arrived
  function automatic void reference_beat(input int carrier);
    while (carrier_beats[carrier] >= (256 * reference_segments[carrier]) / 5 + 65) begin
      reference_positions(carrier);
      reference_segments[carrier]++;
    end
  endfunction

  // The guard of a flushed hit runs on and discards the hits inside it
  function automatic void reference_flush();
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (reference_held[carrier] && !reference_flushed[carrier]) begin
        reference_release(carrier);
        reference_flushed[carrier] = 1'b1;
      end
    end
  endfunction

  function automatic int unsigned reference_segment_total();
    int unsigned total;
    total = 0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      total += reference_segments[carrier];
    end
    return total;
  endfunction

  // Background traffic for the reset runs

  bit stream_run = 1'b0;
  bit stream_idle = 1'b1;
  int stream_mode = STREAM_CONSTANT;
  logic [15:0] stream_carriers = 16'h000F;
  int stream_gap = 0;
  int stream_budget = -1;

  bit registers_run = 1'b0;
  bit registers_idle = 1'b1;
  bit registers_wild = 1'b0;
  int unsigned registers_done = 0;
  bit stats_command_open = 1'b0;
  logic [9:0] stats_command_key = '0;

  // Beats for the carriers in stream_carriers, or random beats
  task automatic stream_process();
    int carrier;
    int gap;
    bit accepted;
    logic [63:0] data;
    carrier = 0;
    forever begin
      if (!stream_run || stream_budget == 0) begin
        stream_idle = 1'b1;
        wait (stream_run && stream_budget != 0);
        @(posedge core_clk);
      end
      stream_idle = 1'b0;
      if (stream_mode == STREAM_CONSTANT) begin
        do begin
          carrier = (carrier + 1) % 16;
        end while (!stream_carriers[carrier]);
        data = constant_beat(carrier);
      end else begin
        carrier = $urandom_range(0, 15);
        data = ($urandom_range(0, 9) < 6) ? constant_beat(carrier) : {$urandom, $urandom};
      end
      gap = (stream_mode == STREAM_RANDOM) ? $urandom_range(0, stream_gap) : stream_gap;
      repeat (gap) @(posedge core_clk);
      send_beat(4'(carrier), data, accepted);
      if (accepted && stream_budget > 0) begin
        stream_budget--;
      end
      if (stream_abort) begin
        stream_run = 1'b0;
      end
    end
  endtask

  task automatic stream_start(input int mode, input logic [15:0] carriers, input int gap, input int budget);
    wait (stream_idle);
    stream_abort = 1'b0;
    stream_mode = mode;
    stream_carriers = carriers;
    stream_gap = gap;
    stream_budget = budget;
    stream_run = 1'b1;
    wait (!stream_idle || stream_budget == 0);
  endtask

  task automatic stream_stop();
    stream_run = 1'b0;
    wait (stream_idle);
  endtask

  task automatic stream_withdraw();
    stream_abort = 1'b1;
    stream_run = 1'b0;
    wait (stream_idle);
    stream_abort = 1'b0;
  endtask

  // Writes with read-back, gentle enough to keep every constant carrier hitting
  task automatic registers_process();
    int choice;
    int index;
    logic [31:0] value;
    logic [31:0] readout;
    logic [9:0] key;
    bit aborted;
    int epoch;
    forever begin
      if (!registers_run) begin
        registers_idle = 1'b1;
        wait (registers_run);
      end
      registers_idle = 1'b0;
      choice = $urandom_range(0, registers_wild ? 9 : 5);
      case (choice)
        0: begin
          index = 1;
          value = $urandom;
        end
        1: begin
          index = 2;
          value = $urandom_range(0, 3000);
        end
        2: begin
          index = 3;
          value = $urandom_range(0, 64);
        end
        3: begin
          index = $urandom_range(12, 19);
          value = $urandom;
        end
        4: begin
          index = $urandom_range(28, 35);
          value = $urandom;
        end
        6: begin
          index = $urandom_range(1, 35);
          value = $urandom;
        end
        default: begin
          index = -1;
          value = '0;
        end
      endcase
      if (index >= 0) begin
        config_write(config_address(index), value, aborted);
        if (!aborted) begin
          config_check(index);
        end
      end else if (choice == 5) begin
        epoch = core_epoch;
        reg_transfer(1'b0, ADDR_ID, 32'h0, readout, aborted);
        if (!aborted && epoch == core_epoch && readout != ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h during background traffic", readout));
        end
      end else if (choice == 7) begin
        reg_transfer(1'b1, ADDR_TEMPLATE + 16'($urandom_range(0, 2 * template_count - 1) * 4), $urandom, readout,
                     aborted);
        if ($urandom_range(0, 1) == 1) begin
          reg_transfer(1'b1, ADDR_COMMAND, COMMAND_COMMIT, readout, aborted);
        end
      end else if (choice == 8) begin
        reg_transfer(1'b1, ADDR_COMMAND, COMMAND_FLUSH, readout, aborted);
      end else begin
        key = 10'($urandom);
        epoch = core_epoch;
        reg_transfer(1'b1, ADDR_STATS_CMD, {15'h0, 1'($urandom), 6'h0, key}, readout, aborted);

        // A command cut by a reset may be made again after it, so the latch may hold its key
        if (aborted || epoch != core_epoch) begin
          stats_command_open = 1'b1;
          stats_command_key = key;
        end
        if (!aborted) begin
          reg_transfer(1'b0, ADDR_STATS_HI, 32'h0, readout, aborted);
          if (!aborted && epoch == core_epoch && readout[31:22] != key) begin
            fail($sformatf("STATS_HI key field 0x%03h after STATS_CMD for key 0x%03h", readout[31:22], key));
          end
        end
      end
      registers_done++;
      repeat ($urandom_range(0, 3)) reg_edge();
    end
  endtask

  task automatic registers_start(input bit wild);
    registers_wild = wild;
    registers_run = 1'b1;
  endtask

  task automatic registers_pause();
    registers_run = 1'b0;
    wait (registers_idle);
  endtask

  // Shared steps of the runs written here

  // Four constant carriers: a large sample, a mixed one, a small one and a saturating one
  function automatic void choose_constant_samples();
    for (int carrier = 0; carrier < 16; carrier++) begin
      constant_i[carrier] = 6'(31 - carrier);
      constant_q[carrier] = 6'(carrier);
    end
    constant_i[0] = 6'd31;
    constant_q[0] = 6'd0;
    constant_i[1] = 6'(-29);
    constant_q[1] = 6'd5;
    constant_i[2] = 6'd0;
    constant_q[2] = 6'(-27);
    constant_i[3] = 6'(-32);
    constant_q[3] = 6'(-32);
  endfunction

  // Slot settings for the reference carriers, one of four sets
  task automatic configure_carriers(input int set);
    logic [31:0] slot_length [4];
    logic [31:0] frame_offset [4];
    case (set % 4)
      0: begin
        slot_length = '{32'd256, 32'd100, 32'd37, 32'd1000};
        frame_offset = '{32'h0, {10'h0, 6'd5, 16'd3}, {10'h0, 6'd63, 16'd36}, {10'h0, 6'd0, 16'd999}};
      end
      1: begin
        slot_length = '{32'd0, 32'd64, 32'd255, 32'd65535};
        frame_offset = '{{10'h0, 6'd62, 16'd0}, {10'h0, 6'd1, 16'd70}, 32'h0, {10'h0, 6'd31, 16'd65534}};
      end
      2: begin
        slot_length = '{32'd256, 32'd256, 32'd256, 32'd256};
        frame_offset = '{32'h0, 32'h0, 32'h0, 32'h0};
      end
      default: begin
        slot_length = '{32'd1, 32'd2, 32'd129, 32'd300};
        frame_offset = '{{10'h0, 6'd63, 16'd0}, {10'h0, 6'd60, 16'd1}, {10'h0, 6'd10, 16'd128}, 32'h0};
      end
    endcase
    for (int carrier = 0; carrier < 4; carrier++) begin
      config_set(ADDR_SLOT_LEN + 16'(carrier * 8), slot_length[carrier]);
      config_set(ADDR_FRAME_OFFSET + 16'(carrier * 8), frame_offset[carrier]);
    end
  endtask

  task automatic wait_records(input int unsigned count, input int timeout_cycles);
    longint unsigned start;
    int unsigned target;
    start = core_cycle;
    target = records_since_reset + count;
    while (records_since_reset < target) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("only %0d of %0d records arrived", records_since_reset - (target - count), count));
      end
    end
  endtask

  task automatic wait_expected_empty(input int timeout_cycles, input string label);
    longint unsigned start;
    start = core_cycle;
    while (expected_total() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout_cycles) begin
        for (int carrier = 0; carrier < 16; carrier++) begin
          if (expected_queue[carrier].size() != 0) begin
            fail($sformatf("%s: %0d expected records missing after %0d core cycles, first on carrier %0d: %s (records.hex entry %0d)",
                           label, expected_total(), timeout_cycles, carrier,
                           describe_record(expected_queue[carrier][0]), expected_index[carrier][0]));
            return;
          end
        end
      end
    end
  endtask

  // Every record of the accepted beats is in, the engine is idle and the counters agree
  task automatic check_reference_idle(input string label);
    wait_expected_empty(SYNC_TIMEOUT, label);
    wait_status_clear(32'h1 << STATUS_ENGINE_BUSY, STATUS_TIMEOUT);
    repeat (40) @(posedge core_clk);
    check_register(ADDR_BEAT_COUNT, beats_since_reset, "BEAT_COUNT");
    check_register(ADDR_SEGMENT_COUNT, reference_segment_total(), "SEGMENT_COUNT");
    check_register(ADDR_RECORD_COUNT, records_since_reset, "RECORD_COUNT");
    check_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    $display("bench: %s: %0d beats, %0d segments, %0d records since the core reset, all as expected", label,
             beats_since_reset, reference_segment_total(), records_since_reset);
  endtask

  task automatic flush_and_check(input string label);
    // Expect the held hits before the command, since they can leave before its acknowledge
    reference_flush();
    reg_write(ADDR_COMMAND, COMMAND_FLUSH);
    wait_status_clear(32'h1 << STATUS_FLUSH_BUSY, STATUS_TIMEOUT);
    wait_expected_empty(SYNC_TIMEOUT, label);
    wait_status_clear(32'h1 << STATUS_ENGINE_BUSY, STATUS_TIMEOUT);
    check_register(ADDR_RECORD_COUNT, records_since_reset, "RECORD_COUNT");
    $display("bench: %s: flush released the held hits, %0d records since the core reset", label, records_since_reset);
  endtask

  // Registers hold their reset values after a core reset; counters are 0 with the stream stopped
  task automatic check_core_reset_values(input string label);
    logic [31:0] value;
    config_check_all();
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_BEAT_COUNT, beats_since_reset, "BEAT_COUNT");
    check_register(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT");
    check_register(ADDR_SEGMENT_COUNT, 32'h0, "SEGMENT_COUNT");
    check_register(ADDR_RECORD_COUNT, 32'h0, "RECORD_COUNT");
    check_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    reg_read(ADDR_STATS_HI, value);
    if (value != 32'h0 && !(stats_command_open && value == {stats_command_key, 22'h0})) begin
      fail($sformatf("register STATS_HI (0x0048) reads 0x%08h, expected 0x00000000%s", value,
                     stats_command_open ? $sformatf(" or 0x%08h", {stats_command_key, 22'h0}) : ""));
    end
    $display("bench: %s: reset values read back", label);
  endtask

  task automatic write_read_back(input string label);
    logic [31:0] value;
    value = {22'h0, 10'($urandom)};
    config_set(ADDR_THR_FACTOR, value);
    config_check(1);
    if (!config_known[1] || config_value[1] != value) begin
      fail($sformatf("%s: THR_FACTOR write of 0x%03h did not read back", label, value));
    end
  endtask

  // Run: resets

  function automatic string reset_kind_name(input int kind);
    if (kind == 0) begin
      return "core reset";
    end
    if (kind == 1) begin
      return "register reset";
    end
    return "both resets";
  endfunction

  task automatic run_resets();
    logic [31:0] value;
    int unsigned beats_before;
    int unsigned records_before;
    int kind;
    int edges;
    int transfer_length;
    bit aborted;
    real offsets [4];
    int iterations;
    string label;

    record_mode = MODE_EXACT;
    reference_on = 1'b1;
    reference_clear();
    choose_constant_samples();
    ready_mode = 0;
    reg_read(ADDR_INFO, value);
    template_count = 4 * int'(value[3:0]);

    // Transfer waiting out a long core reset
    fork
      pulse_core_reset(400.0);
      begin
        #(30ns);
        reg_read(ADDR_ID, value);
        if (value != ID_VALUE || core_release_edges < 2) begin
          fail($sformatf("read of ID during a core reset returned 0x%08h, %0d core edges after the release", value,
                         core_release_edges));
        end
      end
    join
    write_read_back("long core reset");
    $display("bench: resets: a transfer started in a 400 ns core reset completed after it");

    // Core reset in mid-traffic
    $display("bench: resets: core reset while beats, hits and register transfers run");
    configure_carriers(0);
    config_set(ADDR_CTRL, 32'h1);
    fork
      stream_process();
      registers_process();
    join_none
    stream_start(STREAM_CONSTANT, 16'h000F, 0, -1);
    registers_start(1'b0);
    wait_records(12, 40000);
    wait (transfer_active && transfer_we);
    repeat ($urandom_range(1, 3)) @(posedge reg_clk);
    #(3.1ns);
    $display("bench: resets: core_rst_n low for 5 core cycles during a transfer to 0x%04h, %0d records so far",
             transfer_address, records_total);
    pulse_core_reset(5.0 * core_period_ns);
    registers_pause();
    write_read_back("core reset in mid-traffic");
    check_core_reset_values("core reset in mid-traffic");
    configure_carriers(1);
    config_set(ADDR_CTRL, 32'h1);
    registers_start(1'b0);
    wait_records(12, 40000);
    $display("bench: resets: first records after the core reset match");

    // Register reset in mid-traffic
    wait (transfer_active);
    repeat ($urandom_range(0, 4)) @(posedge reg_clk);
    #(7.3ns);
    beats_before = beats_since_reset;
    records_before = records_since_reset;
    $display("bench: resets: reg_rst_n low for 2 us during a transfer to 0x%04h", transfer_address);
    pulse_reg_reset(2000.0);
    if (beats_since_reset == beats_before) begin
      fail("no beat was accepted while reg_rst_n was asserted");
    end
    if (records_since_reset == records_before) begin
      fail("no record left while reg_rst_n was asserted");
    end
    wait_records(4, 40000);
    registers_pause();
    write_read_back("register reset in mid-traffic");
    config_check_all();
    stream_stop();
    check_reference_idle("register reset in mid-traffic");
    flush_and_check("register reset in mid-traffic");

    // First access after a core reset
    stream_start(STREAM_CONSTANT, 16'h0005, 0, -1);
    wait_records(4, 40000);
    @(posedge core_clk);
    #(2.2ns);
    $display("bench: resets: core_rst_n low for 2 core cycles, then a transfer at the first reg_clk edge");
    pulse_core_reset(2.0 * core_period_ns);
    config_set(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS, value);
    if (!value[STATUS_SWEEP_BUSY]) begin
      fail($sformatf("STATUS 0x%08h shows no SWEEP_BUSY just after a core reset", value));
    end
    reg_write(ADDR_STATS_CMD, {22'h0, 4'd12, 6'd37});
    check_register(ADDR_STATS_HI, {4'd12, 6'd37, 22'h0}, "STATS_HI");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    write_read_back("first access after a core reset");
    wait_records(8, 40000);
    stream_stop();
    check_reference_idle("first access after a core reset");

    // First access after a register reset
    stream_start(STREAM_CONSTANT, 16'h000A, 0, -1);
    reg_edge();
    #(5.5ns);
    $display("bench: resets: reg_rst_n low for 2 reg_clk cycles, then a transfer at the first reg_clk edge");
    pulse_reg_reset(40.0);
    write_read_back("first access after a register reset");
    wait_records(4, 40000);
    stream_stop();
    check_reference_idle("first access after a register reset");
    flush_and_check("first access after a register reset");

    // Minimum-length resets from random start states
    iterations = 9;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      kind = iteration % 3;
      label = $sformatf("random start %0d, %s", iteration, reset_kind_name(kind));
      record_mode = MODE_LOOSE;
      reference_on = 1'b0;
      ready_mode = 2;
      ready_random = 32'h9E37_79B9 + 32'(iteration);
      stream_start(STREAM_RANDOM, 16'hFFFF, $urandom_range(0, 6), -1);
      registers_start(1'b1);
      repeat ($urandom_range(600, 1600)) @(posedge core_clk);
      #(1ns * $urandom_range(1, 80) / 10.0);
      $display("bench: resets: %s at its minimum length, %0d register transfers before", label, registers_done);
      registers_run = 1'b0;
      if (kind == 0) begin
        stream_abort = 1'b1;
        pulse_core_reset(2.0 * core_period_ns);
      end else if (kind == 1) begin
        pulse_reg_reset(40.0);
      end else begin
        stream_abort = 1'b1;
        fork
          begin
            #(1ns * $urandom_range(0, 400) / 10.0);
            pulse_core_reset(2.0 * core_period_ns);
          end
          begin
            #(1ns * $urandom_range(0, 170) / 10.0);
            pulse_reg_reset(40.0);
          end
        join
      end
      registers_pause();
      ready_mode = 0;
      if (kind == 1) begin
        stream_stop();
        config_check_all();
        check_register(ADDR_BEAT_COUNT, beats_since_reset, "BEAT_COUNT");
        write_read_back(label);
        $display("bench: %s: the core kept its state and counted every beat", label);
      end else begin
        stream_withdraw();
        write_read_back(label);
        check_core_reset_values(label);
        config_set(ADDR_MIN_ENERGY, 32'd1);
        config_set(ADDR_GUARD, 32'd64);
        record_mode = MODE_EXACT;
        reference_on = 1'b1;
        configure_carriers(iteration);
        config_set(ADDR_CTRL, 32'h1);
        stream_start(STREAM_CONSTANT, 16'h0009 << (iteration % 2), 0, 260);
        wait (stream_budget == 0 && stream_idle);
        check_reference_idle(label);
        flush_and_check(label);
      end
    end

    // Resets in each cycle of a register transfer
    record_mode = MODE_EXACT;
    reference_on = 1'b1;
    ready_mode = 0;
    config_set(ADDR_CTRL, 32'h1);
    fork
      config_set(ADDR_SLOT_LEN + 16'd72, 32'h1234);
      begin
        wait (transfer_active);
        wait (!transfer_active);
        transfer_length = transfer_edges;
      end
    join
    $display("bench: resets: one transfer takes %0d reg_clk edges from request to idle", transfer_length);
    offsets = '{0.7, 2.83, 4.96, 7.09};
    for (kind = 0; kind < 3; kind++) begin
      for (edges = 0; edges <= transfer_length + 1; edges++) begin
        for (int phase = 0; phase < 4; phase++) begin
          value = 32'(kind * 4096 + edges * 16 + phase + 100);
          fork
            begin
              if (phase % 2 == 0) begin
                config_write(ADDR_SLOT_LEN + 16'd72, value, aborted);
              end else begin
                reg_transfer(1'b0, ADDR_ID, 32'h0, value, aborted);
                if (!aborted && value != ID_VALUE) begin
                  fail($sformatf("ID read cut by a reset returned 0x%08h", value));
                end
              end
            end
            begin
              wait (transfer_active);
              repeat (edges) @(posedge reg_clk);
              #(1ns * offsets[phase]);
              if (kind == 0) begin
                pulse_core_reset(2.0 * core_period_ns);
              end else if (kind == 1) begin
                pulse_reg_reset(40.0);
              end else begin
                fork
                  pulse_core_reset(2.0 * core_period_ns);
                  pulse_reg_reset(40.0);
                join
              end
            end
          join
          if (aborted && kind == 0) begin
            fail($sformatf("a core reset %0d edges into a transfer abandoned it", edges));
          end
          write_read_back("reset during a transfer");
          config_check(4 + 9);
          config_check(0);
          if (kind != 1) begin
            config_check(3);
            config_set(ADDR_CTRL, 32'h1);
          end
        end
      end
      $display("bench: resets: %s in each of %0d reg_clk cycles of a transfer at 4 core_clk phases passed",
               reset_kind_name(kind), transfer_length + 2);
    end

    // Statistics commands cut by a register reset
    for (int trial = 0; trial < 4; trial++) begin
      stats_cut_sweep(trial);
    end
    stats_cut_queue();

    check_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    if (expected_total() != 0) begin
      fail("expected records left at the end of the run");
    end
    pass();
  endtask

  // Read ID from the first reg_clk edge after a register reset, within the bound
  task automatic first_read_after_reg_reset(input string label, output real latency_ns);
    logic [31:0] value;
    bit aborted;
    realtime request_time;
    realtime ack_time;
    fork
      reg_transfer(1'b0, ADDR_ID, 32'h0, value, aborted);
      begin
        wait (transfer_active);
        request_time = $realtime;
        wait (reg_ack);
        ack_time = $realtime;
      end
    join
    if (aborted) begin
      fail($sformatf("%s: the ID read after the register reset was abandoned", label));
    end
    if (ack_time - request_time > FIRST_ACK_BOUND_NS * 1ns) begin
      fail($sformatf("%s: the ID read after the register reset was acknowledged %0.1f ns after reg_req rose, over the bound of %0.0f ns",
                     label, (ack_time - request_time) / 1ns, FIRST_ACK_BOUND_NS));
    end
    if (value != ID_VALUE) begin
      fail($sformatf("%s: the ID read after the register reset returned 0x%08h", label, value));
    end
    latency_ns = (ack_time - request_time) / 1ns;
  endtask

  // A read of a key that is acknowledged once and latches that key
  task automatic stats_read_once(input logic [9:0] key, input bit clear, input string label);
    logic [31:0] value;
    int acks;
    acks = 0;
    fork
      reg_write(ADDR_STATS_CMD, {15'h0, clear, 6'h0, key});
      begin
        wait (transfer_active);
        while (transfer_active) begin
          @(posedge reg_ack or negedge transfer_active);
          if (reg_ack) begin
            acks++;
            wait (!reg_ack || !transfer_active);
          end
        end
      end
    join
    if (acks != 1) begin
      fail($sformatf("%s: STATS_CMD for key 0x%03h acknowledged %0d times", label, key, acks));
    end
    reg_read(ADDR_STATS_HI, value);
    if (value[31:22] != key) begin
      fail($sformatf("%s: STATS_HI 0x%08h after STATS_CMD for key 0x%03h", label, value, key));
    end
  endtask

  // A command waiting for the sweep is dropped when the core side sees its request fall
  task automatic stats_cut_sweep(input int trial);
    logic [9:0] key;
    logic [9:0] next_key;
    real core_length;
    real reg_length;
    int delay_cycles;
    logic [31:0] unused;
    bit aborted;
    real latency_ns;
    string label;

    key = 10'($urandom_range(1, 1023));
    next_key = key ^ 10'($urandom_range(1, 1023));
    core_length = $urandom_range(1702, 3700) / 100.0;
    delay_cycles = $urandom_range(100, 300);
    reg_length = $urandom_range(4000, 6000) / 100.0;
    label = $sformatf("STATS_CMD cut in the sweep %0d", trial);
    $display("bench: %s: key 0x%03h, core reset %0.2f ns, register reset %0.2f ns after %0d core cycles", label, key,
             core_length, reg_length, delay_cycles);

    // Start the command as the core leaves reset, and cut it while it waits
    stream_withdraw();
    pulse_core_reset(core_length);
    fork
      reg_transfer(1'b1, ADDR_STATS_CMD, {22'h0, key}, unused, aborted);
      begin
        wait (transfer_active);
        while (core_cycle - transfer_request_cycle < longint'(delay_cycles)) begin
          @(posedge core_clk);
        end
        #(1ns * $urandom_range(0, 80) / 10.0);
        pulse_reg_reset(reg_length);
      end
    join
    if (!aborted) begin
      fail($sformatf("%s: STATS_CMD was acknowledged while the sweep ran", label));
    end

    // Check the port, then the latch once the sweep is over
    first_read_after_reg_reset(label, latency_ns);
    wait_status_clear(32'h1 << STATUS_SWEEP_BUSY, 2000);
    check_register(ADDR_STATS_HI, 32'h0, "STATS_HI");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");

    // Check that a later command runs as usual
    stats_read_once(next_key, 1'(trial), label);
    check_register(ADDR_STATS_HI, {next_key, 22'h0}, "STATS_HI");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    write_read_back(label);
    $display("bench: %s: ID read acknowledged %0.1f ns after reg_req rose, STATS_HI and STATS_LO 0 after the sweep, key 0x%03h read once after it",
             label, latency_ns, next_key);
  endtask

  // Cut commands while hits flow through the release queue; which of them waited behind a
  // queued hit is not seen at the ports, so either outcome is accepted
  task automatic stats_cut_queue();
    logic [9:0] key;
    logic [9:0] earlier_key;
    logic [31:0] value;
    logic [31:0] unused;
    bit aborted;
    real offset;
    int dropped;
    int completed;
    real latency_ns;
    string outcome;
    string label;

    label = "STATS_CMD cut among hits";
    record_mode = MODE_EXACT;
    reference_on = 1'b1;
    ready_mode = 0;
    configure_carriers(2);
    config_set(ADDR_CTRL, 32'h1);
    stream_start(STREAM_CONSTANT, 16'h000F, 0, -1);
    wait_records(8, 40000);
    $display("bench: %s: cuts from 20 to 100 ns after reg_req rose, %0d records so far", label, records_since_reset);

    dropped = 0;
    completed = 0;
    earlier_key = 10'($urandom_range(1, 1023));
    stats_read_once(earlier_key, 1'b0, label);
    for (int step = 0; step < 25; step++) begin
      offset = 20.0 + 3.3 * step;
      key = 10'($urandom_range(1, 1023));
      if (key == earlier_key) begin
        key = ~key;
      end

      // Cut the command after the offset
      fork
        reg_transfer(1'b1, ADDR_STATS_CMD, {22'h0, key}, unused, aborted);
        begin
          wait (transfer_active);
          #(1ns * offset);
          pulse_reg_reset(40.0);
        end
      join

      // Check the port, then which command the latch holds
      first_read_after_reg_reset($sformatf("%s at %0.1f ns", label, offset), latency_ns);
      reg_read(ADDR_STATS_HI, value);
      if (value[31:22] == key) begin
        completed++;
        outcome = aborted ? "made" : "made and acknowledged";
      end else if (value[31:22] == earlier_key && aborted) begin
        dropped++;
        outcome = "dropped";
      end else begin
        fail($sformatf("%s at %0.1f ns: STATS_HI 0x%08h, key field neither 0x%03h nor 0x%03h (acknowledged %0d)", label,
                       offset, value, key, earlier_key, !aborted));
      end
      $display("bench: %s at %0.1f ns: command %s, ID read acknowledged %0.1f ns after reg_req rose", label, offset,
               outcome, latency_ns);

      // Check that the next command runs as usual
      earlier_key = 10'($urandom_range(1, 1023));
      stats_read_once(earlier_key, 1'b0, label);
    end
    $display("bench: %s: %0d commands made, %0d dropped, each next transfer acknowledged once", label, completed,
             dropped);

    stream_stop();
    check_reference_idle(label);
    flush_and_check(label);
  endtask

  // Run: service

  // Beats of a constant carrier until its next segment lacks the given number of beats
  task automatic fill_carrier(input int carrier, input int short);
    int unsigned target;
    bit accepted;
    target = (256 * reference_segments[carrier]) / 5 + 65 - short;
    while (carrier_beats[carrier] < target) begin
      send_beat(4'(carrier), constant_beat(carrier), accepted);
    end
  endtask

  task automatic wait_engine_idle(input string label);
    wait_expected_empty(SYNC_TIMEOUT, label);
    wait_status_clear(32'h1 << STATUS_ENGINE_BUSY, STATUS_TIMEOUT);
    wait_expected_empty(SYNC_TIMEOUT, label);
  endtask

  // Carriers of the records since the log was cleared, one entry for each run of equal carriers
  function automatic string arrival_runs(output int runs [$]);
    string text;
    runs.delete();
    text = "";
    foreach (arrival_log[entry]) begin
      if (runs.size() == 0 || runs[runs.size() - 1] != arrival_log[entry]) begin
        runs.push_back(arrival_log[entry]);
        text = {text, $sformatf(" %0d", arrival_log[entry])};
      end
    end
    return text;
  endfunction

  // One carrier gets its segment ready first, the others a few cycles later, in falling order
  task automatic service_round(input int first, input logic [15:0] others, input int first_segments);
    int expected [$];
    int runs [$];
    string seen;
    string wanted;
    bit accepted;

    // Expect round robin from the carrier after the first one
    expected.push_back(first);
    wanted = $sformatf(" %0d", first);
    for (int step = 1; step <= 16; step++) begin
      if (others[(first + step) % 16]) begin
        expected.push_back((first + step) % 16);
        wanted = {wanted, $sformatf(" %0d", (first + step) % 16)};
      end
    end

    // Bring every carrier one beat short of a ready segment
    wait_engine_idle("service round");
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (carrier == first || others[carrier]) begin
        fill_carrier(carrier, 1);
      end
    end
    arrival_log.delete();
    arrival_on = 1'b1;

    // Make the segments ready
    fill_carrier(first, 0);
    if (first_segments > 1) begin
      fill_carrier(first, 0);
    end
    repeat (8) @(posedge core_clk);
    for (int carrier = 15; carrier >= 0; carrier--) begin
      if (others[carrier]) begin
        fill_carrier(carrier, 0);
      end
    end
    wait_engine_idle("service round");
    arrival_on = 1'b0;
    seen = arrival_runs(runs);
    if (runs != expected) begin
      fail($sformatf("segments served in the order%s after carrier %0d was ready first, expected%s", seen, first,
                     wanted));
    end
    $display("bench: service: carrier %0d first, others 0x%04h: served%s", first, others, seen);
  endtask

  // Clear the key of one carrier's held hit while the flush walker releases every carrier. The host
  // op enters the update pipeline after at most one queued release, so it meets the releases of
  // the carriers around it back to back; either order is allowed, but the release must count
  // exactly once.
  task automatic flush_race(input int target);
    logic [9:0] key;
    logic [15:0] count_before;
    logic [31:0] clear_low;
    logic [31:0] clear_high;
    logic [31:0] read_low;
    logic [31:0] read_high;
    logic [63:0] cleared;
    logic [63:0] kept;
    string order;

    // Give every carrier a held hit
    for (int carrier = 0; carrier < 16; carrier++) begin
      fill_carrier(carrier, 0);
    end
    wait_engine_idle("flush race");
    key = {4'(target), reference_held_slot[target]};
    count_before = reference_count[key];

    // Flush, then clear the target's key at once
    reference_flush();
    race_carrier = target;
    race_seen = 1'b0;
    reg_write(ADDR_COMMAND, COMMAND_FLUSH);
    reg_write(ADDR_STATS_CMD, {15'h0, 1'b1, 6'h0, key});
    reg_read(ADDR_STATS_LO, clear_low);
    reg_read(ADDR_STATS_HI, clear_high);
    wait_status_clear(32'h1 << STATUS_FLUSH_BUSY, STATUS_TIMEOUT);
    wait_engine_idle("flush race");
    race_carrier = -1;
    if (!race_seen) begin
      fail($sformatf("flush race: no release of carrier %0d arrived", target));
    end

    // Read the key once the engine is idle
    reg_write(ADDR_STATS_CMD, {22'h0, key});
    reg_read(ADDR_STATS_LO, read_low);
    reg_read(ADDR_STATS_HI, read_high);
    cleared = {clear_high, clear_low};
    kept = {read_high, read_low};

    // Require one count from the release, taken by the clear or left after it
    if (kept == {key, 54'h0}) begin
      order = "release, then clear";
      if (cleared != race_record) begin
        fail($sformatf("flush race on key 0x%03h (count %0d before): the clear returned %s after the release %s",
                       key, count_before, describe_record(cleared), describe_record(race_record)));
        return;
      end
    end else begin
      order = "clear, then release";
      if (kept != race_record || race_record[15:0] != 16'd1 || cleared[63:54] != key || cleared[15:0] != count_before) begin
        fail($sformatf("flush race on key 0x%03h (count %0d before): the clear returned %s, the release sent %s, the record now reads %s",
                       key, count_before, describe_record(cleared), describe_record(race_record), describe_record(kept)));
        return;
      end
    end
    reference_count[key] = kept[15:0];
    $display("bench: service: flush race on carrier %0d, key 0x%03h, count %0d before: %s", target, key, count_before, order);
  endtask

  task automatic run_service();
    int unsigned wanted_beats [4];
    logic [31:0] value;
    logic [31:0] status;
    longint unsigned ready_cycle;
    longint unsigned request_cycle;
    int meaningful;
    int plain_edges;
    int waited_edges;
    int runs [$];
    int expected [$];
    string seen;
    bit accepted;

    record_mode = MODE_EXACT;
    reference_on = 1'b1;
    reference_clear();
    choose_constant_samples();
    ready_mode = 0;
    reg_read(ADDR_INFO, value);
    template_count = 4 * int'(value[3:0]);

    // Beats at full rate from the end of a core reset, with RUN written while the reset is asserted
    $display("bench: service: core reset, then 70 beats of carrier 6 while the statistics sweep runs");
    fork
      pulse_core_reset(20.0 * core_period_ns);
      begin
        #(20ns);
        config_set(ADDR_CTRL, 32'h1);
      end
      begin
        #(20ns);
        wait (core_rst_n);
        for (int beat = 0; beat < 70; beat++) begin
          send_beat(4'd6, constant_beat(6), accepted);
          if (carrier_beats[6] == 65) begin
            ready_cycle = core_cycle;
          end
        end
      end
    join

    // SEGMENT_COUNT stays 0 while SWEEP_BUSY reads 1, although the segment was ready long before
    meaningful = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_SWEEP_BUSY]) begin
        break;
      end
      reg_read(ADDR_SEGMENT_COUNT, value);
      request_cycle = transfer_request_cycle;
      if (value != 32'h0) begin
        fail($sformatf("SEGMENT_COUNT reads %0d while the statistics sweep runs", value));
      end
      if (request_cycle > ready_cycle + 330) begin
        meaningful++;
      end
    end
    if (meaningful == 0) begin
      fail("the sweep ended before SEGMENT_COUNT could show a segment that started early");
    end
    $display("bench: service: %0d reads of SEGMENT_COUNT 330 or more cycles after the segment was ready read 0 during the sweep",
             meaningful);
    wait_engine_idle("sweep");

    // Give carrier 9 a long slot from phase 512, so that the phase it stores has bit 9 set after
    // every other pair of its segments, while the other carriers count to 256 and hold no such bit
    config_set(ADDR_SLOT_LEN + 16'd72, 32'hFFFF);
    config_set(ADDR_FRAME_OFFSET + 16'd72, {10'h0, 6'd20, 16'd512});

    // Round robin: carrier 15 first, then the lowest ready carrier, for every lowest carrier
    for (int lowest = 0; lowest < 15; lowest++) begin
      service_round(15, (16'h1 << lowest) | ((16'h1 << (lowest + 2)) & 16'h7FFF) | ((16'h1 << (lowest + 5)) & 16'h7FFF), 1);
    end
    service_round(15, 16'h0000, 2);
    service_round(15, 16'h7FFF, 1);
    service_round(7, 16'hFF7F, 1);
    service_round(10, 16'h0A41, 1);

    // Flush every held hit, with a FLUSH and COMMIT written while the flush still runs
    check_reference_idle("round robin");
    reg_write(ADDR_TEMPLATE, 32'hE4E4_E4E4);
    reg_write(ADDR_TEMPLATE + 16'd4, 32'hE4E4_E4E4);
    reg_write(ADDR_COMMAND, 32'h0);
    plain_edges = transfer_edges;
    reference_flush();
    arrival_log.delete();
    arrival_on = 1'b1;
    reg_write(ADDR_COMMAND, COMMAND_FLUSH);
    reg_write(ADDR_COMMAND, COMMAND_FLUSH | COMMAND_COMMIT);
    waited_edges = transfer_edges;
    reference_template = 5'd1;
    if (waited_edges <= plain_edges) begin
      fail($sformatf("FLUSH and COMMIT took %0d reg_clk edges, a plain write %0d: it met no running flush",
                     waited_edges, plain_edges));
    end
    wait_status_clear(32'h1 << STATUS_COMMIT_PENDING | 32'h1 << STATUS_FLUSH_BUSY, STATUS_TIMEOUT);
    wait_engine_idle("flush");
    arrival_on = 1'b0;
    seen = arrival_runs(runs);
    for (int carrier = 0; carrier < 16; carrier++) begin
      expected.push_back(carrier);
    end
    if (arrival_log.size() != 16 || runs != expected) begin
      fail($sformatf("the flush released the carriers in the order%s (%0d records), expected 0 to 15", seen,
                     arrival_log.size()));
    end
    $display("bench: service: flush released carriers%s; a FLUSH and COMMIT that waited %0d edges (plain write %0d) took effect",
             seen, waited_edges, plain_edges);

    // Template 0 no longer matches a constant carrier, so template 1 wins
    for (int carrier = 0; carrier < 16; carrier += 5) begin
      fill_carrier(carrier, 0);
    end
    check_reference_idle("after the waited commit");
    flush_and_check("after the waited commit");

    // Read-and-clear against the flush releases, the key moving along the walk past the carriers
    // whose releases the host op meets
    for (int target = 6; target < 12; target++) begin
      flush_race(target);
    end
    check_reference_idle("flush race");

    // Flushes while four constant carriers stream at full rate. Every position hits, so each
    // carrier holds a hit whose guard runs when a flush arrives, and the segments run back to
    // back, so the walker meets one of them in the working register. A flush only releases the
    // held hits early and its guards run on, so the records are those of the stream with no
    // flush. The stream then goes on for two segments of each carrier, past every such guard.
    $display("bench: service: flushes while carriers 0 to 3 stream at full rate");
    fork
      stream_process();
    join_none
    stream_start(STREAM_CONSTANT, 16'h000F, 0, -1);
    for (int flush = 0; flush < 6; flush++) begin
      repeat ($urandom_range(200, 900)) @(posedge core_clk);
      reg_write(ADDR_COMMAND, COMMAND_FLUSH);
    end
    wait_status_clear(32'h1 << STATUS_FLUSH_BUSY, STATUS_TIMEOUT);
    for (int carrier = 0; carrier < 4; carrier++) begin
      wanted_beats[carrier] = carrier_beats[carrier] + 2 * 52;
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      wait (carrier_beats[carrier] >= wanted_beats[carrier]);
    end
    stream_stop();
    check_reference_idle("flushes in traffic");
    flush_and_check("flushes in traffic");

    // Test mode: the core reset comes from its pin, and the register port still works
    $display("bench: service: test_mode = 1 with scan_en = 0, core reset pulse");
    test_mode = 1'b1;
    write_read_back("test mode");
    pulse_core_reset(2.0 * core_period_ns);
    write_read_back("test mode after a core reset");
    check_core_reset_values("test mode");
    config_set(ADDR_CTRL, 32'h1);
    fill_carrier(9, 0);
    check_reference_idle("test mode");
    test_mode = 1'b0;
    write_read_back("functional mode again");
    flush_and_check("functional mode again");
    if (expected_total() != 0) begin
      fail("expected records left at the end of the run");
    end
    pass();
  endtask

  // Run: registers

  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] unmapped [20];
    logic [31:0] patterns [6];
    int tiles;

    record_mode = MODE_EXACT;
    reference_on = 1'b0;

    // Sweep after reset
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_SWEEP_BUSY] != 1'b1) begin
      fail($sformatf("STATUS 0x%08h shows no SWEEP_BUSY right after reset", value));
    end
    $display("bench: registers: SWEEP_BUSY set after reset");

    // Identity
    check_register(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_INFO, value);
    tiles = int'(value[7:4]);
    template_count = 4 * int'(value[3:0]);
    if (value[3:0] < 4'd3 || value[3:0] > 4'd5 || tiles != 4 || value[15:8] != 8'd16 || value[31:16] != '0) begin
      fail($sformatf("INFO reads 0x%08h, expected T in 3..5, 4 tiles and 16 carriers", value));
    end
    $display("bench: registers: ID 0x%08h, INFO 0x%08h (T = %0d)", ID_VALUE, value, value[3:0]);

    // Reset values
    config_check_all();
    check_register(ADDR_COMMAND, 32'h0, "COMMAND");
    check_register(ADDR_BEAT_COUNT, 32'h0, "BEAT_COUNT");
    check_register(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT");
    check_register(ADDR_SEGMENT_COUNT, 32'h0, "SEGMENT_COUNT");
    check_register(ADDR_RECORD_COUNT, 32'h0, "RECORD_COUNT");
    check_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    check_register(ADDR_STATS_HI, 32'h0, "STATS_HI");
    wait_status_clear(32'hF, 2000);
    check_register(ADDR_STATUS, 32'h0, "STATUS");
    $display("bench: registers: reset values of every register read back, sweep done");

    // Read and write, with the MIN_ENERGY and GUARD clamps
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0001_0000, 32'h0000_003F};
    for (int index = 0; index < 4; index++) begin
      for (int pattern = 0; pattern < 6; pattern++) begin
        config_set(config_address(index), patterns[pattern]);
        config_check(index);
      end
    end
    config_set(ADDR_MIN_ENERGY, 32'd1);
    config_check(2);
    config_set(ADDR_MIN_ENERGY, 32'd2);
    config_check(2);
    config_set(ADDR_GUARD, 32'd63);
    config_check(3);
    config_set(ADDR_GUARD, 32'd64);
    config_check(3);
    config_set(ADDR_GUARD, 32'd65);
    config_check(3);
    config_set(ADDR_GUARD, 32'd1);
    config_check(3);
    for (int carrier = 0; carrier < 16; carrier++) begin
      config_set(config_address(4 + carrier), 32'hBEEF_0000 | 32'(carrier * 4097 + 3));
      config_set(config_address(20 + carrier), 32'h7700_0000 | 32'(carrier * 266305 + 11));
    end
    config_check_all();
    for (int carrier = 0; carrier < 16; carrier++) begin
      config_set(config_address(4 + carrier), 32'hFFFF_FFFF);
      config_set(config_address(20 + carrier), 32'hFFFF_FFFF);
    end
    config_check_all();
    $display("bench: registers: read and write of every RW register, clamps of MIN_ENERGY and GUARD");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_INFO, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_BEAT_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_STALL_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_SEGMENT_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_RECORD_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_STATS_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_STATS_HI, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_INFO, value);
    if (4 * int'(value[3:0]) != template_count || value[31:4] != 28'h0000_104) begin
      fail($sformatf("INFO reads 0x%08h after a write", value));
    end
    check_register(ADDR_STATUS, 32'h0, "STATUS");
    check_register(ADDR_BEAT_COUNT, 32'h0, "BEAT_COUNT");
    check_register(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT");
    check_register(ADDR_SEGMENT_COUNT, 32'h0, "SEGMENT_COUNT");
    check_register(ADDR_RECORD_COUNT, 32'h0, "RECORD_COUNT");
    check_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    check_register(ADDR_STATS_HI, 32'h0, "STATS_HI");
    $display("bench: registers: read-only registers ignore writes");

    // Unmapped addresses read 0 and ignore writes, with no aliasing
    config_set(ADDR_CTRL, 32'h0);
    config_set(ADDR_THR_FACTOR, 32'h155);
    config_set(ADDR_MIN_ENERGY, 32'h1234);
    config_set(ADDR_GUARD, 32'h100);
    for (int carrier = 0; carrier < 16; carrier++) begin
      config_set(config_address(4 + carrier), 32'(carrier * 4097 + 3));
      config_set(config_address(20 + carrier), 32'(carrier * 266305 + 11));
    end
    unmapped = '{16'h0001, 16'h0002, 16'h0005, 16'h0034, 16'h0038, 16'h003C, 16'h004C, 16'h0050, 16'h00FC,
                 16'h0101, 16'h0106, 16'h0180, 16'h0184, 16'h0204, 16'h0414, 16'h0FFC, 16'h2000, 16'h4018,
                 16'h8004, 16'hFFFC};
    for (int entry = 0; entry < 20; entry++) begin
      reg_write(unmapped[entry], 32'hFFFF_FFFF);
      check_register(unmapped[entry], 32'h0, $sformatf("unmapped 0x%04h", unmapped[entry]));
    end
    config_check_all();
    check_register(ADDR_ID, ID_VALUE, "ID");
    $display("bench: registers: %0d unmapped addresses read 0 and change nothing", 20);

    // Statistics records read and cleared by the host
    reg_write(ADDR_STATS_CMD, {22'h0, 10'h2A5});
    check_register(ADDR_STATS_HI, {10'h2A5, 22'h0}, "STATS_HI");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    reg_write(ADDR_STATS_CMD, {15'h0, 1'b1, 6'h0, 10'h15A});
    check_register(ADDR_STATS_HI, {10'h15A, 22'h0}, "STATS_HI");
    check_register(ADDR_STATS_LO, 32'h0, "STATS_LO");
    reg_write(ADDR_STATS_CMD, {22'h0, 10'h3FF});
    check_register(ADDR_STATS_HI, {10'h3FF, 22'h0}, "STATS_HI");
    $display("bench: registers: STATS_CMD latches the keyed record");

    // Template writes, commit and flush with nothing held
    for (int word = 0; word <= 2 * template_count; word++) begin
      reg_write(ADDR_TEMPLATE + 16'(word * 4), 32'hC3A5_0000 | 32'(word));
    end
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    wait_status_clear(32'h1 << STATUS_COMMIT_PENDING, 2000);
    reg_write(ADDR_TEMPLATE, 32'h0);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    reg_write(ADDR_COMMAND, COMMAND_FLUSH);
    wait_status_clear(32'hF, 2000);
    check_register(ADDR_COMMAND, 32'h0, "COMMAND");
    check_register(ADDR_RECORD_COUNT, 32'h0, "RECORD_COUNT");
    $display("bench: registers: template writes, commits and a flush with nothing held complete");
    if (records_total != 0) begin
      fail("a record left the engine with no samples");
    end
    pass();
  endtask

  // Run: script from the model's case files

  logic [127:0] script_lines [SCRIPT_DEPTH];
  logic [127:0] script_check [SCRIPT_DEPTH];
  logic [67:0] beat_lines [BEAT_DEPTH];
  logic [67:0] beat_check [BEAT_DEPTH];
  logic [63:0] record_lines [RECORD_DEPTH];
  logic [63:0] record_check [RECORD_DEPTH];
  int script_length = 0;
  int beat_length = 0;
  int record_length = 0;
  int beat_pointer = 0;

  // Read each file twice over different fills, so the lines it really holds are known
  task automatic load_case(input string folder);
    for (int line = 0; line < SCRIPT_DEPTH; line++) begin
      script_lines[line] = '1;
      script_check[line] = '0;
    end
    for (int line = 0; line < BEAT_DEPTH; line++) begin
      beat_lines[line] = '1;
      beat_check[line] = '0;
    end
    for (int line = 0; line < RECORD_DEPTH; line++) begin
      record_lines[line] = '1;
      record_check[line] = '0;
    end
    $readmemh({folder, "script.hex"}, script_lines);
    $readmemh({folder, "script.hex"}, script_check);
    $readmemh({folder, "beats.hex"}, beat_lines);
    $readmemh({folder, "beats.hex"}, beat_check);
    $readmemh({folder, "records.hex"}, record_lines);
    $readmemh({folder, "records.hex"}, record_check);
    while (script_length < SCRIPT_DEPTH && script_lines[script_length] == script_check[script_length]) begin
      script_length++;
    end
    while (beat_length < BEAT_DEPTH && beat_lines[beat_length] == beat_check[beat_length]) begin
      beat_length++;
    end
    while (record_length < RECORD_DEPTH && record_lines[record_length] == record_check[record_length]) begin
      record_length++;
    end
    if (script_length == 0) begin
      fail({"no script in ", folder});
    end
  endtask

  function automatic int phase_end(input int from);
    for (int step = from; step < script_length; step++) begin
      if (script_lines[step][127:120] == OP_SYNC) begin
        return int'(script_lines[step][95:64]);
      end
      if (script_lines[step][127:120] == OP_END) begin
        return record_length;
      end
    end
    return record_length;
  endfunction

  function automatic void phase_load(input int first, input int last);
    int carrier;
    if (last > record_length || first > last) begin
      fail($sformatf("phase records [%0d, %0d) outside records.hex (%0d lines)", first, last, record_length));
      return;
    end
    clear_expected();
    phase_expected = 0;
    phase_received = 0;
    phase_skipped = 0;
    for (int entry = first; entry < last; entry++) begin
      carrier = int'(record_lines[entry][63:60]);
      expected_queue[carrier].push_back(record_lines[entry]);
      expected_index[carrier].push_back(entry);
      phase_expected++;
    end
  endfunction

  // Wait for a phase's records; with drops, DROP_COUNT accounts for the missing ones
  task automatic finish_phase(input string label);
    logic [31:0] drops;
    longint unsigned start;
    int unsigned remaining;
    if (!drops_mode) begin
      wait_expected_empty(SYNC_TIMEOUT, label);
      return;
    end
    start = core_cycle;
    forever begin
      reg_read(ADDR_DROP_COUNT, drops);
      if (phase_received + (drops - drops_base) >= phase_expected) begin
        break;
      end
      if (core_cycle - start > SYNC_TIMEOUT) begin
        fail($sformatf("%s: %0d records received and %0d dropped of %0d expected", label, phase_received,
                       drops - drops_base, phase_expected));
      end
    end
    remaining = expected_total();
    phase_skipped += remaining;
    clear_expected();
    if (drops != phase_skipped + drops_base) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d skipped records plus %0d before", label, drops, phase_skipped,
                     drops_base));
    end
    $display("bench: %s: %0d records received, %0d dropped", label, phase_received, phase_skipped);
  endtask

  // Segment ends seen by polling SEGMENT_COUNT between the two marks
  bit segment_poll_run = 1'b0;
  bit segment_poll_idle = 1'b1;
  int segment_events = 0;
  real segment_count_at [1024];
  real segment_before [1024];
  real segment_after [1024];

  // Each step of the count lies between the requests of the last read before it and the first read after it
  task automatic segment_poll_process();
    logic [31:0] value;
    logic [31:0] last;
    logic [31:0] dither;
    longint unsigned last_request;
    dither = 32'h2545_F491;
    reg_read(ADDR_SEGMENT_COUNT, last);
    last_request = transfer_request_cycle;
    while (segment_poll_run) begin
      // Vary the read phase against the segment period
      dither = next_random(dither);
      repeat (dither[1:0]) reg_edge();
      reg_read(ADDR_SEGMENT_COUNT, value);
      if (value == last + 1 && segment_events < 1024) begin
        segment_count_at[segment_events] = real'(value);
        segment_before[segment_events] = real'(last_request);
        segment_after[segment_events] = real'(transfer_request_cycle);
        segment_events++;
      end
      last = value;
      last_request = transfer_request_cycle;
    end
    segment_poll_idle = 1'b1;
  endtask

  task automatic run_script();
    string folder;
    logic [127:0] command;
    logic [7:0] op;
    logic [23:0] first_argument;
    logic [31:0] second_argument;
    logic [63:0] data;
    logic [31:0] value;
    real slope;
    real period_low;
    real period_high;
    real span;
    real bound;
    real budget_cycles;
    int gap;
    int every;
    int idle;
    int cycles;
    bit accepted;
    string label;

    folder = {"tests/cases/", test_name, "/"};
    load_case(folder);
    $display("bench: %s: %0d steps, %0d beats, %0d records", test_name, script_length, beat_length, record_length);

    // Watchdog from the script's own length
    budget_cycles = 0.0;
    for (int step = 0; step < script_length; step++) begin
      command = script_lines[step];
      case (command[127:120])
        OP_BEATS: budget_cycles += real'(command[95:64]) * real'(command[103:96] + 2) + 1000.0;
        OP_WAIT: budget_cycles += real'(command[95:64]);
        OP_WAIT_STATUS: budget_cycles += real'(command[95:64]) + 20000.0;
        OP_CORE_RESET: budget_cycles += real'(command[95:64]) + 100.0;
        default: budget_cycles += 3000.0;
      endcase
    end
    if (watchdog_ns == 0.0) begin
      watchdog_ns = 2.0 * budget_cycles * core_period_ns + 100000.0;
    end
    fork
      begin
        #(1ns * watchdog_ns);
        fail($sformatf("watchdog: the script did not finish in %0.0f ns", watchdog_ns));
      end
    join_none

    record_mode = MODE_EXACT;
    reference_on = 1'b0;
    phase_load(0, phase_end(0));

    for (int step = 0; step < script_length; step++) begin
      command = script_lines[step];
      op = command[127:120];
      first_argument = command[119:96];
      second_argument = command[95:64];
      data = command[63:0];
      label = $sformatf("%s step %0d", test_name, step);
      case (op)
        OP_END: begin
          $display("bench: %s: END, waiting for %0d records", label, expected_total());
          finish_phase(label);
          repeat (200) @(posedge core_clk);
          if (beat_pointer != beat_length) begin
            $display("bench: %s: %0d of %0d beats were sent", label, beat_pointer, beat_length);
          end
          $display("bench: %s: %0d records received in all", test_name, records_total);
          pass();
          return;
        end
        OP_WRITE: begin
          $display("bench: %s: WRITE 0x%04h = 0x%08h", label, first_argument[15:0], data[31:0]);
          reg_write(first_argument[15:0], data[31:0]);
        end
        OP_READ: begin
          reg_read(first_argument[15:0], value);
          $display("bench: %s: READ 0x%04h = 0x%08h", label, first_argument[15:0], value);
          if ((value & second_argument) != (data[31:0] & second_argument)) begin
            fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", label,
                           first_argument[15:0], value, data[31:0], second_argument));
          end
        end
        OP_BEATS: begin
          gap = int'(first_argument[7:0]);
          every = int'(first_argument[15:8]);
          $display("bench: %s: BEATS %0d from beat %0d, %0d idle cycles before each", label, second_argument,
                   beat_pointer, gap);
          @(posedge core_clk);
          for (int beat = 1; beat <= int'(second_argument); beat++) begin
            idle = gap;
            if (every != 0 && beat % every == 0 && idle > 0) begin
              idle--;
            end
            repeat (idle) @(posedge core_clk);
            if (beat_pointer >= beat_length) begin
              fail($sformatf("%s: beats.hex has only %0d beats", label, beat_length));
            end
            send_beat(beat_lines[beat_pointer][67:64], beat_lines[beat_pointer][63:0], accepted);
            beat_pointer++;
          end
        end
        OP_WAIT_STATUS: begin
          $display("bench: %s: WAIT_STATUS mask 0x%02h after %0d cycles", label, first_argument[7:0],
                   second_argument);
          repeat (second_argument) @(posedge core_clk);
          wait_status_clear({24'h0, first_argument[7:0]}, STATUS_TIMEOUT);
        end
        OP_WAIT: begin
          $display("bench: %s: WAIT %0d cycles", label, second_argument);
          repeat (second_argument) @(posedge core_clk);
        end
        OP_SYNC: begin
          $display("bench: %s: SYNC at record %0d, waiting for %0d records", label, second_argument,
                   expected_total());
          finish_phase(label);
          expect_none = 1'b0;
          ordered_mode = 1'b0;
          drops_mode = 1'b0;
          phase_load(int'(second_argument), phase_end(step + 1));
        end
        OP_READY_MODE: begin
          $display("bench: %s: READY_MODE %0d", label, first_argument);
          ready_random = (second_argument == '0) ? 32'h1 : second_argument;
          ready_mode = int'(first_argument);
        end
        OP_FIGURE_TIME: begin
          case (first_argument)
            0: $display("FIGURE full_start_ns %0.1f", $realtime);
            1: $display("FIGURE full_end_ns %0.1f", $realtime);
            2: $display("FIGURE idle_start_ns %0.1f", $realtime);
            default: $display("FIGURE idle_end_ns %0.1f", $realtime);
          endcase
        end
        OP_SEGMENT_MARK: begin
          if (first_argument == 0) begin
            $display("bench: %s: SEGMENT_MARK start, polling SEGMENT_COUNT", label);
            segment_events = 0;
            segment_poll_run = 1'b1;
            segment_poll_idle = 1'b0;
            fork
              segment_poll_process();
            join_none
          end else begin
            segment_poll_run = 1'b0;
            wait (segment_poll_idle);
            if (segment_events < 3 || segment_count_at[segment_events - 1] - segment_count_at[0] < 4.0) begin
              fail($sformatf("%s: only %0d segment ends seen between the marks", label, segment_events));
            end else begin
              // Bound the period by every pair of steps
              period_low = 0.0;
              period_high = 1.0e9;
              for (int first = 0; first < segment_events; first++) begin
                for (int second = first + 1; second < segment_events; second++) begin
                  span = segment_count_at[second] - segment_count_at[first];
                  bound = (segment_before[second] - segment_after[first]) / span;
                  if (bound > period_low) begin
                    period_low = bound;
                  end
                  bound = (segment_after[second] - segment_before[first]) / span;
                  if (bound < period_high) begin
                    period_high = bound;
                  end
                end
              end
              slope = (period_low + period_high) / 2.0;
              cycles = $rtoi(slope + 0.5);
              $display("bench: %s: %0d segment ends seen, %0.2f to %0.2f core cycles per segment", label,
                       segment_events, period_low, period_high);
              $display("FIGURE segment_cycles %0d", cycles);
              $display("FIGURE engine_msps %0.2f", 256.0 * 1000.0 / (real'(cycles) * core_period_ns));
            end
          end
        end
        OP_CORE_RESET: begin
          $display("bench: %s: CORE_RESET for %0d cycles at %0d ns into the cycle", label, second_argument,
                   first_argument);
          @(posedge core_clk);
          // Keep the edges apart from the clock edge, so the sampled level is not a race
          #(1ns * ((first_argument == 0) ? 0.01 : real'(first_argument)));
          pulse_core_reset(real'(second_argument) * core_period_ns);
        end
        OP_DROPS: begin
          $display("bench: %s: DROPS from here, %0d dropped before", label, second_argument);
          drops_mode = 1'b1;
          drops_base = second_argument;
        end
        OP_EXPECT_NONE: begin
          $display("bench: %s: EXPECT_NONE", label);
          expect_none = 1'b1;
        end
        OP_ORDERED: begin
          $display("bench: %s: ORDERED", label);
          ordered_mode = 1'b1;
        end
        default: begin
          fail($sformatf("%s: unknown operation 0x%02h", label, op));
        end
      endcase
    end
    fail("script.hex has no END");
  endtask

  // Main

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = RANDOM_SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_reset_asserted();
    choose_constant_samples();
    $display("bench: run %s, core_clk %0.3f ns, reg_clk 20 ns", test_name, core_period_ns);

    // Watchdog of the runs written here; +watchdog_ns sets any run's
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if (test_name == "resets" || test_name == "registers" || test_name == "service") begin
      if (watchdog_ns == 0.0) begin
        watchdog_ns = (test_name == "registers") ? 1.0e6 : 6.0e6;
      end
      fork
        begin
          #(1ns * watchdog_ns);
          fail($sformatf("watchdog: the run did not finish in %0.0f ns", watchdog_ns));
        end
      join_none
    end

    // Both resets, long enough for every stage to clear
    #(1ns);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_time = $realtime;
    reg_reset_time = $realtime;
    core_reset_asserted();
    repeat (4) @(posedge reg_clk);
    checks_on = 1'b1;
    #(3.3ns);
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    #(6.1ns);
    reg_rst_n = 1'b1;
    $display("bench: resets released at %0.1f ns", $realtime);

    if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "service") begin
      run_service();
    end else begin
      run_script();
    end
  end

endmodule
