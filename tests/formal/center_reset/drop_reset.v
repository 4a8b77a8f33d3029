// Register without its reset
(* techmap_celltype = "$aldff" *)
module drop_reset (CLK, ALOAD, D, AD, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input CLK;
  input ALOAD;
  input [WIDTH-1:0] D;
  input [WIDTH-1:0] AD;
  output [WIDTH-1:0] Q;

  // Keep the clocked load, drop the asynchronous one
  \$dff #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .D(D),
    .Q(Q)
  );

endmodule
