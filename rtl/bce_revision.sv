// Metal revision tie cells
module bce_revision #(
  parameter int               WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  // Keep both cells of each pair, so that a metal change can move the bit to the other one
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    // Select the cell of this bit's value
    if (VALUE[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
