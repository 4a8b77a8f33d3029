// Template banks
module bce_template_bank #(
  parameter int TEMPLATES = 4
) (
  input  logic                      shadow_clk,
  input  logic                      active_clk,
  input  logic                      core_rst_n,
  input  logic [3:0]                tpl_addr,
  input  logic [31:0]               tpl_wdata,
  output logic [64*TEMPLATES-1:0]   active_templates
);

  logic [64*TEMPLATES-1:0] shadow_templates;

  // Write one half of the shadow bank
  // The clock only runs on tpl_we, so the address alone selects the half.
  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_templates <= '0;
    end else begin
      for (int half = 0; half < 2 * TEMPLATES; half++) begin
        if (tpl_addr == 4'(half)) begin
          shadow_templates[32*half +: 32] <= tpl_wdata;
        end
      end
    end
  end

  // Copy the whole bank on commit
  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_templates <= '0;
    end else begin
      active_templates <= shadow_templates;
    end
  end

endmodule
