// Statistics unit test
module tb_stats;
  import bce_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic                   rel_valid;
  logic [9:0]             rel_key;
  logic [4:0]             rel_template;
  logic [ENERGY_BITS-1:0] rel_energy;
  logic [FRAME_BITS-1:0]  rel_frame;
  logic                   rel_ready;
  logic                   host_op_valid = 1'b0;
  logic                   host_op_clear = 1'b0;
  logic [9:0]             host_op_key = '0;
  logic                   host_op_taken;
  logic                   host_op_done;
  logic [63:0]            host_op_record;
  logic [63:0]            hit_data;
  logic                   hit_valid;
  logic                   hit_ready = 1'b1;
  logic                   sweep_busy;
  logic                   stats_busy;
  logic                   count_record;
  logic                   count_drop;

  bce_stats u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .rel_valid      (rel_valid),
    .rel_key        (rel_key),
    .rel_template   (rel_template),
    .rel_energy     (rel_energy),
    .rel_frame      (rel_frame),
    .rel_ready      (rel_ready),
    .host_op_valid  (host_op_valid),
    .host_op_clear  (host_op_clear),
    .host_op_key    (host_op_key),
    .host_op_taken  (host_op_taken),
    .host_op_done   (host_op_done),
    .host_op_record (host_op_record),
    .hit_data       (hit_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .sweep_busy     (sweep_busy),
    .stats_busy     (stats_busy),
    .count_record   (count_record),
    .count_drop     (count_drop)
  );

  always #5 core_clk = ~core_clk;

  // Release queue stand-in
  logic [47:0] queue [$];

  assign rel_valid = queue.size() != 0;
  assign rel_key = rel_valid ? queue[0][47:38] : '0;
  assign rel_template = rel_valid ? queue[0][37:33] : '0;
  assign rel_energy = rel_valid ? queue[0][32:17] : '0;
  assign rel_frame = rel_valid ? queue[0][16:0] : '0;

  // Reference records and expected outputs
  logic [53:0] model [1024];
  logic [63:0] outputs [$];
  bit          output_dropped [$];
  int          finished = 0;
  int          received = 0;
  int          drops_seen = 0;
  int          records_seen = 0;
  int          host_done_count = 0;
  logic [63:0] host_expected;
  int          errors = 0;
  int          cycle = 0;
  int          ready_mode = 0;
  logic        host_taken = 1'b0;
  logic        host_held = 1'b0;
  int          hit_issue_cycle = 0;
  int          host_issue_cycle = 0;
  int          hit_latency = 0;
  int          host_latency = 0;
  logic        hit_valid_before = 1'b0;
  int          ready_pulse_cycle = -1;

  // Port view: records taken at hit_data, RECORD_COUNT and DROP_COUNT steps, and each key's
  // last count taken, with the number of clears of the key before it
  int          output_generation [$];
  int          clear_generation [1024];
  int          port_received = 0;
  int          port_records = 0;
  int          port_drops = 0;
  int          port_next = 0;
  logic [63:0] port_last = '0;
  int          port_skipped = 0;
  int          port_count [1024];
  int          port_generation [1024];

  // Apply a hit as it enters the pipeline
  function automatic void model_hit(logic [47:0] hit);
    logic [9:0]  key = hit[47:38];
    logic [15:0] count = model[key][15:0];
    if (count != 16'hFFFF) begin
      count = count + 16'd1;
    end
    model[key] = {hit[16:0], hit[37:33], hit[32:17], count};
    outputs.push_back({key, model[key]});
    output_dropped.push_back(0);
    output_generation.push_back(clear_generation[key]);
  endfunction

  // Apply a host op as it enters the pipeline
  function automatic void model_host(logic clear, logic [9:0] key);
    host_expected = {key, model[key]};
    if (clear) begin
      model[key] = '0;
      clear_generation[key]++;
    end
  endfunction

  // Match a record taken at the port with the next expected record that equals it, leaving
  // free which records were dropped, and check that its key's count rose
  function automatic void port_take(logic [63:0] record);
    int          match = port_next;
    logic [9:0]  key = record[63:54];
    int          count = int'(record[15:0]);
    port_received++;
    port_last = record;
    while (match < outputs.size() && outputs[match] !== record) begin
      match++;
    end
    if (match >= outputs.size()) begin
      $display("FAIL cycle %0d: port record %h matches no later expected record", cycle, record);
      errors++;
      return;
    end
    if (port_generation[key] == output_generation[match] && port_count[key] >= count && count != 65535) begin
      $display("FAIL cycle %0d: key %h count %0d after %0d at the port", cycle, key, count, port_count[key]);
      errors++;
    end
    port_skipped += match - port_next;
    port_next = match + 1;
    port_count[key] = count;
    port_generation[key] = output_generation[match];
  endfunction

  // Check records taken plus drops against the records counted, with the pipeline empty
  function automatic void port_balance(string label);
    int trailing = outputs.size() - port_next;
    if (port_received + port_drops != port_records || port_records != outputs.size()
        || port_skipped + trailing != port_drops) begin
      $display("FAIL %s: %0d records taken at the port and %0d dropped, %0d counted, %0d expected (%0d skipped)",
               label, port_received, port_drops, port_records, outputs.size(), port_skipped + trailing);
      errors++;
    end
  endfunction

  // Count the reads at each macro's pins and the ops whose key selects that macro; every op
  // reads its own macro once, and nothing else reads a macro
  int macro_reads [2] = '{0, 0};
  int macro_ops [2] = '{0, 0};

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (u_dut.g_macro[0].u_ram.enable && u_dut.g_macro[0].u_ram.read) macro_reads[0]++;
      if (u_dut.g_macro[1].u_ram.enable && u_dut.g_macro[1].u_ram.read) macro_reads[1]++;
    end
  end

  task automatic tick();
    logic taken;
    @(negedge core_clk);
    cycle++;
    case (ready_mode)
      0: hit_ready = 1'b1;
      1: hit_ready = 1'b0;
      3: hit_ready = cycle == ready_pulse_cycle;
      default: hit_ready = $urandom_range(1) == 0;
    endcase
    #1;

    // Follow the ops into the pipeline in their order
    taken = 1'b0;
    if (rel_ready) begin
      if (!rel_valid) begin
        $display("FAIL cycle %0d: rel_ready without rel_valid", cycle);
        errors++;
      end else begin
        model_hit(queue[0]);
        macro_ops[queue[0][47]]++;
        taken = 1'b1;
        hit_issue_cycle = cycle;
      end
    end
    if (u_dut.take_host) begin
      host_taken = 1'b1;
      host_issue_cycle = cycle;
      macro_ops[host_op_key[9]]++;
      model_host(host_op_clear, host_op_key);
    end

    // Show the host op as taken from its issue to its end
    if (host_op_taken !== (u_dut.take_host || host_held)) begin
      $display("FAIL cycle %0d: host_op_taken %b, expected %b from the issue of the host op to its end", cycle,
               host_op_taken, u_dut.take_host || host_held);
      errors++;
    end
    if (u_dut.take_host) begin
      host_held = 1'b1;
    end

    // Read a macro only for an op on its own keys
    if (u_dut.g_macro[0].ram_read && !(u_dut.op_a_valid && u_dut.op_a_key[9] == 1'b0)) begin
      $display("FAIL cycle %0d: macro 0 read for an op on key %h", cycle, u_dut.op_a_key);
      errors++;
    end
    if (u_dut.g_macro[1].ram_read && !(u_dut.op_a_valid && u_dut.op_a_key[9] == 1'b1)) begin
      $display("FAIL cycle %0d: macro 1 read for an op on key %h", cycle, u_dut.op_a_key);
      errors++;
    end

    // Measure from the cycle in which an op is chosen
    if (hit_valid && !hit_valid_before) begin
      hit_latency = cycle - hit_issue_cycle;
    end
    hit_valid_before = hit_valid;
    if (host_op_done) begin
      host_latency = cycle - host_issue_cycle;
    end

    // Count as RECORD_COUNT and DROP_COUNT do
    port_records += int'(count_record);
    port_drops += int'(count_drop);

    // Mark drops in finish order
    if (count_record) begin
      records_seen++;
      finished++;
      if (count_drop) begin
        drops_seen++;
        output_dropped[finished-1] = 1;
      end
    end else if (count_drop) begin
      $display("FAIL cycle %0d: count_drop without count_record", cycle);
      errors++;
    end

    // Check the host record
    if (host_op_done) begin
      host_held = 1'b0;
      host_done_count++;
      if (host_op_record !== host_expected) begin
        $display("FAIL cycle %0d: host record %h, expected %h", cycle, host_op_record, host_expected);
        errors++;
      end
      host_op_valid = 1'b0;
    end

    // Check the output stream, as the port sees it and against the drops marked
    if (hit_valid && hit_ready) begin
      port_take(hit_data);
      while (received < finished && output_dropped[received]) begin
        received++;
      end
      if (received >= outputs.size()) begin
        $display("FAIL cycle %0d: output %h not expected", cycle, hit_data);
        errors++;
      end else begin
        if (hit_data !== outputs[received]) begin
          $display("FAIL cycle %0d: output %h, expected %h", cycle, hit_data, outputs[received]);
          errors++;
        end
        received++;
      end
    end

    // Remove the taken entry after the edge that takes it
    @(posedge core_clk);
    #1;
    if (taken) begin
      void'(queue.pop_front());
    end
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  function automatic logic [47:0] make_hit(logic [9:0] key);
    return {key, 5'($urandom_range(19)), 16'($urandom), 17'($urandom)};
  endfunction

  // Run one host op to its end and return the record
  task automatic host_op(logic clear, logic [9:0] key);
    host_op_clear = clear;
    host_op_key = key;
    host_op_valid = 1'b1;
    while (host_op_valid) begin
      tick();
    end
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((queue.size() != 0 || stats_busy || hit_valid || host_op_valid) && guard < 10000) begin
      tick();
      guard++;
    end
    idle(4);
    while (received < finished && output_dropped[received]) begin
      received++;
    end
    if (received != outputs.size()) begin
      $display("FAIL: %0d outputs expected, %0d arrived or dropped", outputs.size(), received);
      errors++;
    end
    port_balance("port");
  endtask

  task automatic wait_idle_pipeline();
    int guard = 0;
    while ((queue.size() != 0 || stats_busy) && guard < 10000) begin
      tick();
      guard++;
    end
    idle(2);
  endtask

  task automatic expect_count(logic [9:0] key, int unsigned count);
    host_op(0, key);
    if (host_op_record[15:0] !== 16'(count)) begin
      $display("FAIL: key %h count %0d, expected %0d", key, host_op_record[15:0], count);
      errors++;
    end
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    queue.delete();
    outputs.delete();
    output_dropped.delete();
    output_generation.delete();
    finished = 0;
    received = 0;
    port_received = 0;
    port_records = 0;
    port_drops = 0;
    port_next = 0;
    port_skipped = 0;
    port_last = '0;
    for (int k = 0; k < 1024; k++) begin
      port_count[k] = 0;
      port_generation[k] = 0;
      clear_generation[k] = 0;
    end
    host_op_valid = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Restart the read count: an op taken in the cycle before the reset never reads
    macro_ops = macro_reads;
  endtask

  // Sweep after reset, with a host op waiting for it
  task automatic test_sweep();
    int busy_cycles = 0;
    $display("stats: sweep");
    reset_all();
    for (int k = 0; k < 1024; k++) begin
      model[k] = '0;
    end
    host_op_clear = 1'b0;
    host_op_key = 10'h3FF;
    host_op_valid = 1'b1;
    queue.push_back(make_hit(10'h155));
    while (sweep_busy) begin
      if (host_op_done || rel_ready) begin
        $display("FAIL: an op ran during the sweep");
        errors++;
      end
      busy_cycles++;
      tick();
    end
    if (busy_cycles < 511 || busy_cycles > 513) begin
      $display("FAIL: sweep took %0d cycles", busy_cycles);
      errors++;
    end
    wait_idle();

    // Read every record: all zero but the one hit
    for (int k = 0; k < 1024; k++) begin
      host_op(0, 10'(k));
    end
  endtask

  // Counts on random keys, both macros
  task automatic test_counts();
    $display("stats: counts");
    for (int i = 0; i < 400; i++) begin
      queue.push_back(make_hit(10'($urandom_range(15) * 64 + $urandom_range(3))));
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(6));
      end
    end
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      expect_count(10'(k), model[k][15:0]);
    end
  endtask

  // Back-to-back hits on one key, and keys two ops apart
  task automatic test_forwarding();
    $display("stats: forwarding");
    host_op(1, 10'h21);
    host_op(1, 10'h221);
    for (int i = 0; i < 30; i++) begin
      queue.push_back(make_hit(10'h21));
    end
    for (int i = 0; i < 30; i++) begin
      queue.push_back(make_hit(i[0] ? 10'h221 : 10'h21));
    end
    for (int i = 0; i < 30; i++) begin
      queue.push_back(make_hit(i % 3 == 0 ? 10'h221 : 10'h21));
    end
    wait_idle();
    expect_count(10'h21, 65);
    expect_count(10'h221, 25);
  endtask

  // Host read and clear meeting hits on one key
  task automatic test_host_meets_hit(logic [9:0] key);
    $display("stats: host ops meeting hits on key %h", key);
    host_op(1, key);
    for (int i = 0; i < 41; i++) begin
      queue.push_back(make_hit(key));
    end
    wait_idle();
    expect_count(key, 41);

    // Clear with two hits queued: hit, clear, hit
    queue.push_back(make_hit(key));
    queue.push_back(make_hit(key));
    host_op_clear = 1'b1;
    host_op_key = key;
    host_op_valid = 1'b1;
    while (host_op_valid) begin
      tick();
    end
    if (host_op_record[15:0] !== 16'd42) begin
      $display("FAIL: clear latched count %0d, expected 42", host_op_record[15:0]);
      errors++;
    end
    wait_idle();
    if (outputs[outputs.size()-2][15:0] !== 16'd42 || outputs[outputs.size()-1][15:0] !== 16'd1) begin
      $display("FAIL: hit records around the clear");
      errors++;
    end
    expect_count(key, 1);

    // Clear first, then a hit one slot behind it
    host_op_clear = 1'b1;
    host_op_key = key;
    host_op_valid = 1'b1;
    host_taken = 1'b0;
    while (!host_taken) begin
      tick();
    end
    queue.push_back(make_hit(key));
    while (host_op_valid) begin
      tick();
    end
    if (host_op_record[15:0] !== 16'd1) begin
      $display("FAIL: clear latched count %0d, expected 1", host_op_record[15:0]);
      errors++;
    end
    wait_idle();
    expect_count(key, 1);

    // Read between hits: 2, read, 3
    queue.push_back(make_hit(key));
    host_op_clear = 1'b0;
    host_op_key = key;
    host_op_valid = 1'b1;
    queue.push_back(make_hit(key));
    while (host_op_valid) begin
      tick();
    end
    wait_idle();
    expect_count(key, 3);
  endtask

  // Full output FIFO drops records but still updates the SRAM
  task automatic test_drop();
    int drops_before = drops_seen;
    int records_before = records_seen;
    $display("stats: drop on a full FIFO");
    host_op(1, 10'h300);
    ready_mode = 1;
    for (int i = 0; i < 7; i++) begin
      queue.push_back(make_hit(10'h300));
    end
    idle(40);
    if (drops_seen - drops_before != 3 || records_seen - records_before != 7) begin
      $display("FAIL: %0d drops and %0d records, expected 3 and 7", drops_seen - drops_before, records_seen - records_before);
      errors++;
    end
    ready_mode = 0;
    wait_idle();
    expect_count(10'h300, 7);
    if (outputs[outputs.size()-4][15:0] !== 16'd4 || !output_dropped[outputs.size()-3]) begin
      $display("FAIL: kept records are not the first four");
      errors++;
    end
  endtask

  // Take a record with hit_ready from two cycles before to two cycles after the edge at
  // which a hit finishes with the FIFO full. A pop at that edge or later leaves it dropped.
  task automatic test_drop_edge(logic [9:0] key);
    int drops_before;
    $display("stats: pop around the finish of a hit on a full FIFO, key %h", key);
    for (int offset = -2; offset <= 2; offset++) begin
      wait_idle();
      host_op(1, key);
      ready_mode = 1;
      for (int i = 0; i < 4; i++) begin
        queue.push_back(make_hit(key));
      end
      wait_idle_pipeline();
      drops_before = drops_seen;

      // Pulse hit_ready once, counted from the finish edge at the end of r+3
      ready_mode = 3;
      ready_pulse_cycle = -1;
      queue.push_back(make_hit(key));
      while (queue.size() != 0) begin
        tick();
      end
      ready_pulse_cycle = hit_issue_cycle + 4 + offset;
      idle(8);
      if ((drops_seen - drops_before == 1) != (offset >= 0)) begin
        $display("FAIL: pop %0d cycles from the finish gave %0d drops", offset, drops_seen - drops_before);
        errors++;
      end
      ready_mode = 0;
      wait_idle();
    end
  endtask

  // A hit on a key, a core reset with that hit in each stage or after it, the sweep, and
  // the first hit on the key: the sweep and the cycles after the reset are free slots, so
  // nothing left from before the reset is forwarded
  task automatic test_reset_forwarding(logic [9:0] key);
    $display("stats: hits, core reset and sweep, first hit on key %h", key);
    for (int delay = 0; delay <= 9; delay++) begin
      wait_idle();
      host_op(1, key);
      for (int i = 0; i < 7; i++) begin
        queue.push_back(make_hit(key));
      end
      while (queue.size() != 0) begin
        tick();
      end
      idle(delay);

      reset_all();
      for (int k = 0; k < 1024; k++) begin
        model[k] = '0;
      end
      queue.push_back(make_hit(key));
      while (sweep_busy) begin
        tick();
      end
      wait_idle();
      if (port_received != 1 || port_last[63:54] != key || port_last[15:0] != 16'd1) begin
        $display("FAIL: reset %0d cycles after the last hit: first hit after the sweep gave %0d records, count %0d",
                 delay, port_received, port_last[15:0]);
        errors++;
      end
      expect_count(key, 1);
    end
  endtask

  // Latency through an idle pipeline, on each macro: the FIFO and the host latch take the
  // record a cycle after the update
  task automatic test_latency(logic [9:0] key);
    $display("stats: latency on key %h", key);
    wait_idle();
    hit_latency = 0;
    queue.push_back(make_hit(key));
    wait_idle();
    if (hit_latency != 5) begin
      $display("FAIL: hit record at the FIFO head %0d cycles after its op was chosen, expected 5", hit_latency);
      errors++;
    end
    host_latency = 0;
    host_op(0, key);
    if (host_latency != 5) begin
      $display("FAIL: host op done %0d cycles after it was chosen, expected 5", host_latency);
      errors++;
    end
  endtask

  // Write a count straight into the SRAM of the key's macro while the pipeline is idle
  task automatic preload(logic [9:0] key, logic [15:0] count);
    if (key[9]) begin
      u_dut.g_macro[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[key[8:0]] = 64'(count);
    end else begin
      u_dut.g_macro[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[key[8:0]] = 64'(count);
    end
    model[key] = 54'(count);
    clear_generation[key]++;
  endtask

  // Carry into every count bit, through the capture and the forwarding increment of the
  // key's macro: two hits back to back from 2^j-1 and from 2^j-2
  task automatic test_carries(logic [9:0] key);
    logic [15:0] start;
    $display("stats: count carries on key %h", key);
    for (int j = 1; j <= 16; j++) begin
      for (int forwarded = 0; forwarded < 2; forwarded++) begin
        start = 16'((32'd1 << j) - 32'd1 - 32'(forwarded));
        wait_idle();
        preload(key, start);
        queue.push_back(make_hit(key));
        queue.push_back(make_hit(key));
        wait_idle();
        expect_count(key, model[key][15:0]);
      end
    end
  endtask

  // Count saturates at 65535
  task automatic test_saturation();
    $display("stats: saturation");
    host_op(1, 10'h207);
    wait_idle();
    preload(10'h207, 16'd65534);
    for (int i = 0; i < 3; i++) begin
      queue.push_back(make_hit(10'h207));
    end
    wait_idle();
    expect_count(10'h207, 65535);
  endtask

  // A host op dropped after a hit went ahead of it leaves the next host op to wait its own turn
  task automatic test_host_dropped(logic [9:0] key);
    int start;
    $display("stats: host op dropped behind a queued hit, key %h", key);
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      queue.push_back(make_hit(key));
    end
    host_op_clear = 1'b0;
    host_op_key = key;
    host_op_valid = 1'b1;
    host_taken = 1'b0;

    // Drop the op as soon as a hit has gone ahead of it, before its own slot comes
    start = cycle + 1;
    while (hit_issue_cycle < start && !host_taken) begin
      tick();
    end
    if (host_taken) begin
      $display("FAIL: the host op went ahead of the queued hits");
      errors++;
    end
    host_op_valid = 1'b0;
    idle(5);
    if (host_taken || host_op_taken) begin
      $display("FAIL: the dropped host op was taken");
      errors++;
    end

    // A new host op finds hits waiting, so one hit goes first
    if (queue.size() < 2) begin
      $display("FAIL: the queue emptied before the second host op");
      errors++;
    end
    host_op_key = key ^ 10'h001;
    host_op_valid = 1'b1;
    start = cycle + 1;
    while (hit_issue_cycle < start && !host_taken) begin
      tick();
    end
    if (host_taken) begin
      $display("FAIL: a host op went ahead of the queued hits after a dropped one");
      errors++;
    end
    while (host_op_valid) begin
      tick();
    end
    wait_idle();
  endtask

  // Random hits, host ops and back pressure
  task automatic test_random(int steps);
    $display("stats: %0d random steps", steps);
    ready_mode = 2;
    for (int i = 0; i < steps; i++) begin
      if ($urandom_range(2) == 0 && queue.size() < 4) begin
        queue.push_back(make_hit(10'($urandom_range(7) * 128 + $urandom_range(1))));
      end
      if (!host_op_valid && $urandom_range(9) == 0) begin
        host_op_clear = $urandom_range(3) == 0;
        host_op_key = 10'($urandom_range(7) * 128 + $urandom_range(1));
        host_op_valid = 1'b1;
      end
      tick();
    end
    ready_mode = 0;
    wait_idle();
  endtask

  initial begin
    test_sweep();
    test_counts();
    test_forwarding();
    test_host_meets_hit(10'h0C5);
    test_host_meets_hit(10'h2C5);
    test_latency(10'h0A3);
    test_latency(10'h2A3);
    test_drop();
    test_drop_edge(10'h0E4);
    test_drop_edge(10'h2E4);
    test_saturation();
    test_carries(10'h113);
    test_carries(10'h313);
    test_random(6000);
    test_host_dropped(10'h0B6);
    test_host_dropped(10'h2B6);
    test_reset_forwarding(10'h0D9);
    test_reset_forwarding(10'h2D9);

    // Reset with records in place: the sweep clears them
    $display("stats: reset and sweep again");
    reset_all();
    for (int k = 0; k < 1024; k++) begin
      model[k] = '0;
    end
    idle(520);
    for (int k = 0; k < 1024; k += 37) begin
      host_op(0, 10'(k));
    end

    idle(8);
    $display("stats: macro reads %0d and %0d for %0d and %0d ops", macro_reads[0], macro_reads[1], macro_ops[0], macro_ops[1]);
    if (macro_reads[0] != macro_ops[0] || macro_reads[1] != macro_ops[1]) begin
      $display("FAIL: a statistics macro was read for an op of the other macro, or an op read nothing");
      errors++;
    end
    $display("stats: %0d records, %0d drops, %0d host ops", records_seen, drops_seen, host_done_count);
    if (errors == 0 && host_done_count > 1000) begin
      $display("PASS tb_stats");
    end else begin
      $display("FAIL tb_stats (%0d errors)", errors);
    end
    $finish;
  end

endmodule
