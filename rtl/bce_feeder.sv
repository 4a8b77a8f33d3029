// Sample ring feeder
module bce_feeder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [3:0]  beat_carrier,
  input  logic [59:0] beat_data,
  output logic        beat_pop,
  input  logic        start_enable,
  output logic        prod_valid,
  output logic        prod_first,
  output logic [3:0]  prod_carrier,
  output logic [5:0]  prod_re,
  output logic [5:0]  prod_im,
  output logic        feeder_busy,
  output logic        count_stall,
  output logic        count_segment
);

  localparam int MACROS = 4;

  logic [127:0] written_table;
  logic [127:0] start_table;
  logic         select_valid;
  logic [3:0]   select_carrier;
  logic [7:0]   select_start;
  logic [2:0]   select_lane;
  logic         select_allowed;
  logic         read_open;
  logic [3:0]   read_carrier;
  logic [7:0]   read_start;
  logic         read_issue;
  logic [1:0]   read_macro;
  logic [8:0]   read_address;
  logic         north_write;
  logic         north_macro;
  logic [8:0]   north_address;
  logic         south_write;
  logic         south_macro;
  logic [8:0]   south_address;
  logic [59:0]  south_data;
  logic [239:0] capture_data;

  logic [MACROS-1:0] pin_enable;
  logic [MACROS-1:0] pin_write;
  logic [MACROS-1:0] pin_read;
  logic [8:0]        pin_address [MACROS];
  logic [59:0]       pin_data [MACROS];
  // The top nibble of a word is never stored
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]       ram_data [MACROS];
  // verilator lint_on UNUSEDSIGNAL
  logic [MACROS-1:0] capture_enable;

  bce_ring_writer u_writer (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_carrier  (beat_carrier),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .start_table   (start_table),
    .read_open     (read_open),
    .read_carrier  (read_carrier),
    .read_start    (read_start),
    .read_issue    (read_issue),
    .read_macro    (read_macro),
    .written_table (written_table),
    .north_write   (north_write),
    .north_macro   (north_macro),
    .north_address (north_address),
    .south_write   (south_write),
    .south_macro   (south_macro),
    .south_address (south_address),
    .south_data    (south_data),
    .count_stall   (count_stall)
  );

  bce_scheduler u_scheduler (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .start_enable   (start_enable),
    .written_table  (written_table),
    .select_allowed (select_allowed),
    .select_valid   (select_valid),
    .select_carrier (select_carrier),
    .select_start   (select_start),
    .select_lane    (select_lane),
    .start_table    (start_table)
  );

  bce_ring_reader u_reader (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .select_valid   (select_valid),
    .select_carrier (select_carrier),
    .select_start   (select_start),
    .select_lane    (select_lane),
    .select_allowed (select_allowed),
    .read_open      (read_open),
    .read_carrier   (read_carrier),
    .read_start     (read_start),
    .read_issue     (read_issue),
    .read_macro     (read_macro),
    .read_address   (read_address),
    .capture_data   (capture_data),
    .prod_valid     (prod_valid),
    .prod_first     (prod_first),
    .prod_carrier   (prod_carrier),
    .prod_re        (prod_re),
    .prod_im        (prod_im),
    .reader_busy    (feeder_busy),
    .count_segment  (count_segment)
  );

  // Macro pin and capture registers
  for (genvar m = 0; m < MACROS; m++) begin : g_port
    logic        read_now;
    logic        write_now;
    logic [8:0]  write_address;
    logic [59:0] write_data;
    logic [8:0]  address_register;
    logic [59:0] data_register;
    logic [59:0] capture_register;
    logic        pin_clk;
    logic        capture_clk;

    // Decode this macro's access
    assign read_now = read_issue && (read_macro == 2'(m));

    if (m < 2) begin : g_north
      assign write_now = north_write && (north_macro == 1'(m));
      assign write_address = north_address;
      assign write_data = beat_data;
    end else begin : g_south
      assign write_now = south_write && (south_macro == 1'(m - 2));
      assign write_address = south_address;
      assign write_data = south_data;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pin_enable[m] <= 1'b0;
        pin_write[m] <= 1'b0;
        pin_read[m] <= 1'b0;
        capture_enable[m] <= 1'b0;
      end else begin
        pin_enable[m] <= read_now || write_now;
        pin_write[m] <= write_now;
        pin_read[m] <= read_now;
        capture_enable[m] <= pin_read[m];
      end
    end

    // Clock address and data only for an access
    bce_clock_gate u_pin_gate (
      .clk       (core_clk),
      .enable    (read_now || write_now),
      .scan_en   (scan_en),
      .gated_clk (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      if (read_now || write_now) begin
        address_register <= read_now ? read_address : write_address;
        data_register <= write_data;
      end
    end

    // Capture read data at the pins with nothing in front
    bce_clock_gate u_capture_gate (
      .clk       (core_clk),
      .enable    (capture_enable[m]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_register <= ram_data[m][59:0];
    end

    assign pin_address[m] = address_register;
    assign pin_data[m] = data_register;
    assign capture_data[60*m +: 60] = capture_register;
  end

  bce_sram_512x64 u_ram0 (
    .clk        (core_clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .read       (pin_read[0]),
    .address    (pin_address[0]),
    .write_data ({4'd0, pin_data[0]}),
    .read_data  (ram_data[0])
  );

  bce_sram_512x64 u_ram1 (
    .clk        (core_clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .read       (pin_read[1]),
    .address    (pin_address[1]),
    .write_data ({4'd0, pin_data[1]}),
    .read_data  (ram_data[1])
  );

  bce_sram_512x64 u_ram2 (
    .clk        (core_clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .read       (pin_read[2]),
    .address    (pin_address[2]),
    .write_data ({4'd0, pin_data[2]}),
    .read_data  (ram_data[2])
  );

  bce_sram_512x64 u_ram3 (
    .clk        (core_clk),
    .enable     (pin_enable[3]),
    .write      (pin_write[3]),
    .read       (pin_read[3]),
    .address    (pin_address[3]),
    .write_data ({4'd0, pin_data[3]}),
    .read_data  (ram_data[3])
  );

endmodule
