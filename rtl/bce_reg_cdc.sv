// Register port clock crossing
module bce_reg_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        scan_en
);

  logic        request_level;
  logic        ack_level;
  logic        request_sync;
  logic        ack_sync;
  logic        transfer_start;
  logic        transfer_end;
  logic        capture_clk;
  logic        rdata_clk;
  logic        hold_clk;
  logic [31:0] rdata_hold;
  logic        capture_we;
  logic [15:0] capture_addr;
  logic [31:0] capture_wdata;
  logic        request_copied;
  logic        copy_clk;

  // Start a transfer only once the previous acknowledge has fallen on the core side
  assign transfer_start = reg_req && !request_level && !reg_ack && !ack_sync;
  assign transfer_end = request_level && ack_sync;

  // Capture the access
  bce_clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (transfer_start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Keep the captured access without reset, so that a reset of either side never changes
  // the address or data under a core-side access that is still being made
  always_ff @(posedge capture_clk) begin
    capture_we <= reg_we;
    capture_addr <= reg_addr;
    capture_wdata <= reg_wdata;
  end

  // Request level
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (transfer_start) begin
      request_level <= 1'b1;
    end else if (transfer_end) begin
      request_level <= 1'b0;
    end
  end

  // Acknowledge to the host
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (transfer_end) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data to the host, with the gate open in reset so that a reset held from
  // power-up reaches it even when no reset edge is seen in simulation
  bce_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (transfer_end || !reg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  // Synchronize the acknowledge into reg_clk
  bce_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // Synchronize the request into core_clk
  bce_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Copy the access into core_clk as the synchronized request rises; the capture registers
  // are stable while the request is up, so the core side decodes only its own copies
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_copied <= 1'b0;
    end else begin
      request_copied <= request_sync;
    end
  end

  bce_clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (request_sync && !request_copied),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // Keep the copies without reset for the same reason as the capture registers
  always_ff @(posedge copy_clk) begin
    core_we <= capture_we;
    core_addr <= capture_addr;
    core_wdata <= capture_wdata;
  end

  // Offer the request from the cycle after the copy until the access is done
  assign core_req = request_sync && request_copied && !ack_level;

  // Acknowledge level, cleared when the request falls
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_level <= 1'b0;
    end else if (!request_sync) begin
      ack_level <= 1'b0;
    end else if (core_done) begin
      ack_level <= 1'b1;
    end
  end

  // Hold the read data while the acknowledge is up
  bce_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (core_done),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // Keep the hold register without reset: a core reset clears ack_level at once, and the
  // reg_clk side can still take the acknowledge that was in its synchronizer, so the data
  // it captures then must be the completed read and not a reset value
  always_ff @(posedge hold_clk) begin
    rdata_hold <= core_rdata;
  end

endmodule
