// Center metric reduce
module bce_center
  import bce_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,

  input  logic [TILES-1:0]                       met_valid,
  input  logic [TILES*METRIC_BITS*TEMPLATES_PER_TILE-1:0] met_value,
  input  logic [TILES*TEMPLATES_PER_TILE-1:0]    met_hit,

  input  logic                                   win_valid,
  input  logic                                   win_first,
  input  logic                                   win_last,
  input  logic [3:0]                             win_carrier,
  input  logic [ENERGY_BITS-1:0]                 win_energy,

  output logic                                   pos_valid,
  output logic                                   pos_first,
  output logic                                   pos_last,
  output logic [3:0]                             pos_carrier,
  output logic                                   hit_valid,
  output logic [4:0]                             hit_template,
  output logic [METRIC_BITS-1:0]                 hit_metric,
  output logic [ENERGY_BITS-1:0]                 hit_energy,

  output logic                                   center_busy,
  output logic                                   tile_busy
);

  localparam int T = TEMPLATES_PER_TILE;
  localparam int DELAY = 9;
  localparam int INDEX_BITS = $clog2(T);

  // Side band delay line, stage k holds the cycle-k view
  logic [DELAY:1]         side_valid;
  logic [DELAY:1]         side_first;
  logic [DELAY:1]         side_last;
  logic [3:0]             side_carrier [DELAY:1];
  logic [ENERGY_BITS-1:0] side_energy [DELAY:1];

  // Center input register, cycle 7
  logic [TILES-1:0]                         input_valid;
  logic [METRIC_BITS-1:0]                   input_metric [TILES][T];
  logic [T-1:0]                             input_hit [TILES];

  // Best of each tile, cycle 8
  logic [TILES-1:0]       tile_found;
  logic [INDEX_BITS-1:0]  tile_index [TILES];
  logic [METRIC_BITS-1:0] tile_metric [TILES];
  logic                   reduce_valid;

  // Merged hit, cycle 9
  logic                   merged_valid;
  logic [4:0]             merged_template;
  logic [METRIC_BITS-1:0] merged_metric;

  // Clock gates
  logic side_enable;
  logic side_clk;
  logic reduce_enable;
  logic reduce_clk;

  // Run the delay line while a window is anywhere in it
  assign side_enable = win_valid | (|side_valid);

  bce_clock_gate u_side_gate (
    .clk       (core_clk),
    .enable    (side_enable),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  // Open the reduce stages from the local delay line, which is valid with met_valid, so no far pin reaches the gate
  assign reduce_enable = side_valid[6] | (|input_valid) | reduce_valid | merged_valid;

  bce_clock_gate u_reduce_gate (
    .clk       (core_clk),
    .enable    (reduce_enable),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  // Delay the side band
  always_ff @(posedge side_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      side_valid <= '0;
      side_first <= '0;
      side_last <= '0;
      for (int k = 1; k <= DELAY; k++) begin
        side_carrier[k] <= '0;
        side_energy[k] <= '0;
      end
    end else begin
      side_valid[1] <= win_valid;
      side_first[1] <= win_first;
      side_last[1] <= win_last;
      side_carrier[1] <= win_carrier;
      side_energy[1] <= win_energy;
      for (int k = 2; k <= DELAY; k++) begin
        side_valid[k] <= side_valid[k-1];
        side_first[k] <= side_first[k-1];
        side_last[k] <= side_last[k-1];
        side_carrier[k] <= side_carrier[k-1];
        side_energy[k] <= side_energy[k-1];
      end
    end
  end

  // Capture the metrics straight from the tile pins
  always_ff @(posedge reduce_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= '0;
      for (int t = 0; t < TILES; t++) begin
        input_hit[t] <= '0;
        for (int j = 0; j < T; j++) begin
          input_metric[t][j] <= '0;
        end
      end
    end else begin
      input_valid <= met_valid;
      for (int t = 0; t < TILES; t++) begin
        input_hit[t] <= met_hit[T*t +: T];
        for (int j = 0; j < T; j++) begin
          input_metric[t][j] <= met_value[METRIC_BITS*(T*t+j) +: METRIC_BITS];
        end
      end
    end
  end

  // Pick the best template of each tile. Every pair is compared at once, and a template wins
  // when it beats each lower number strictly and each higher number or ties it, so the lower
  // number wins a tie as in a scan from template 0.
  logic [TILES-1:0]       tile_found_next;
  logic [INDEX_BITS-1:0]  tile_index_next [TILES];
  logic [METRIC_BITS-1:0] tile_metric_next [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [T-1:0] candidate;
      logic [T-1:0] winner;
      candidate = input_hit[t] & {T{input_valid[t]}};
      for (int j = 0; j < T; j++) begin
        winner[j] = candidate[j];
        for (int k = 0; k < T; k++) begin
          if (k < j) begin
            winner[j] = winner[j] & (~candidate[k] | (input_metric[t][j] > input_metric[t][k]));
          end else if (k > j) begin
            winner[j] = winner[j] & (~candidate[k] | (input_metric[t][j] >= input_metric[t][k]));
          end
        end
      end
      tile_found_next[t] = |candidate;
      tile_index_next[t] = '0;
      tile_metric_next[t] = '0;
      for (int j = 0; j < T; j++) begin
        tile_index_next[t] = tile_index_next[t] | ({INDEX_BITS{winner[j]}} & INDEX_BITS'(j));
        tile_metric_next[t] = tile_metric_next[t] | ({METRIC_BITS{winner[j]}} & input_metric[t][j]);
      end
    end
  end

  always_ff @(posedge reduce_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reduce_valid <= 1'b0;
      tile_found <= '0;
      for (int t = 0; t < TILES; t++) begin
        tile_index[t] <= '0;
        tile_metric[t] <= '0;
      end
    end else begin
      reduce_valid <= |input_valid;
      tile_found <= tile_found_next;
      for (int t = 0; t < TILES; t++) begin
        tile_index[t] <= tile_index_next[t];
        tile_metric[t] <= tile_metric_next[t];
      end
    end
  end

  // Pick the best tile in two rounds, the pairs 0-1 and 2-3 first; the lower tile of a pair
  // keeps a tie, and the pair of lower tiles keeps a tie in the final
  logic                   pair_found [2];
  logic [4:0]             pair_template [2];
  logic [METRIC_BITS-1:0] pair_metric [2];
  logic                   merged_valid_next;
  logic [4:0]             merged_template_next;
  logic [METRIC_BITS-1:0] merged_metric_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic upper;
      upper = tile_found[2*p+1] && (!tile_found[2*p] || tile_metric[2*p+1] > tile_metric[2*p]);
      pair_found[p] = tile_found[2*p] | tile_found[2*p+1];
      pair_template[p] = upper ? 5'(T*(2*p+1)) + 5'(tile_index[2*p+1]) : 5'(T*2*p) + 5'(tile_index[2*p]);
      pair_metric[p] = upper ? tile_metric[2*p+1] : tile_metric[2*p];
    end
    if (pair_found[1] && (!pair_found[0] || pair_metric[1] > pair_metric[0])) begin
      merged_template_next = pair_template[1];
      merged_metric_next = pair_metric[1];
    end else begin
      merged_template_next = pair_template[0];
      merged_metric_next = pair_metric[0];
    end
    merged_valid_next = pair_found[0] | pair_found[1];
  end

  always_ff @(posedge reduce_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merged_valid <= 1'b0;
      merged_template <= '0;
      merged_metric <= '0;
    end else begin
      merged_valid <= merged_valid_next;
      merged_template <= merged_template_next;
      merged_metric <= merged_metric_next;
    end
  end

  // Position stream, cycle 9
  assign pos_valid = side_valid[DELAY];
  assign pos_first = side_first[DELAY];
  assign pos_last = side_last[DELAY];
  assign pos_carrier = side_carrier[DELAY];
  assign hit_valid = merged_valid & side_valid[DELAY];
  assign hit_template = merged_template;
  assign hit_metric = merged_metric;
  assign hit_energy = side_energy[DELAY];

  // Busy flags
  assign center_busy = (|side_valid) | (|input_valid) | reduce_valid | merged_valid;
  assign tile_busy = |side_valid[6:1];

endmodule
