// Center reset mutant miter
module center_reset_miter
  import bce_pkg::*;
(
  input logic                                   core_clk,
  input logic                                   core_rst_n,
  input logic                                   scan_en,
  input logic [TILES-1:0]                       met_valid,
  input logic [TILES*METRIC_BITS*TEMPLATES_PER_TILE-1:0] met_value,
  input logic [TILES*TEMPLATES_PER_TILE-1:0]    met_hit,
  input logic                                   win_valid,
  input logic                                   win_first,
  input logic                                   win_last,
  input logic [3:0]                             win_carrier,
  input logic [ENERGY_BITS-1:0]                 win_energy
);

  // Every output bit side by side
  localparam int OUTPUT_BITS = 1 + 1 + 1 + 4 + 1 + 5 + METRIC_BITS + ENERGY_BITS + 1 + 1;

  logic first_cycle = 1'b1;
  logic [OUTPUT_BITS-1:0] reference_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // Reference center
  bce_center u_reference (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .met_valid    (met_valid),
    .met_value    (met_value),
    .met_hit      (met_hit),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_carrier  (win_carrier),
    .win_energy   (win_energy),
    .pos_valid    (reference_outputs[0]),
    .pos_first    (reference_outputs[1]),
    .pos_last     (reference_outputs[2]),
    .pos_carrier  (reference_outputs[6:3]),
    .hit_valid    (reference_outputs[7]),
    .hit_template (reference_outputs[12:8]),
    .hit_metric   (reference_outputs[13 +: METRIC_BITS]),
    .hit_energy   (reference_outputs[13 + METRIC_BITS +: ENERGY_BITS]),
    .center_busy  (reference_outputs[OUTPUT_BITS-2]),
    .tile_busy    (reference_outputs[OUTPUT_BITS-1])
  );

  // Center that the script mutates
  bce_center u_mutant (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .met_valid    (met_valid),
    .met_value    (met_value),
    .met_hit      (met_hit),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_carrier  (win_carrier),
    .win_energy   (win_energy),
    .pos_valid    (mutant_outputs[0]),
    .pos_first    (mutant_outputs[1]),
    .pos_last     (mutant_outputs[2]),
    .pos_carrier  (mutant_outputs[6:3]),
    .hit_valid    (mutant_outputs[7]),
    .hit_template (mutant_outputs[12:8]),
    .hit_metric   (mutant_outputs[13 +: METRIC_BITS]),
    .hit_energy   (mutant_outputs[13 + METRIC_BITS +: ENERGY_BITS]),
    .center_busy  (mutant_outputs[OUTPUT_BITS-2]),
    .tile_busy    (mutant_outputs[OUTPUT_BITS-1])
  );

  // Mark the first clock cycle
  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
  end

  // Reset before the first clock edge, then compare every output at every step. Each register
  // of both copies starts at any value, and the clock, scan_en and reset are free inputs, so
  // the mutant's input_metric holds whatever reset leaves in it.
  always_comb begin
    if (first_cycle) begin
      assume (!core_rst_n);
    end
    assert (mutant_outputs == reference_outputs);
  end

endmodule
