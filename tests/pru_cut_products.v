// Chunk products cut into bounded free values

`ifndef CHUNK
`define CHUNK 8
`endif

(* techmap_celltype = "$mul" *)
module pru_cut_products (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  localparam MAX = ((64'd1 << A_WIDTH) - 1) * ((64'd1 << B_WIDTH) - 1);

  // Cut only unsigned chunk products with no constant bit, since a constant
  // factor keeps the product linear
  wire _TECHMAP_FAIL_ = !(A_WIDTH <= `CHUNK && B_WIDTH <= `CHUNK && !A_SIGNED && !B_SIGNED
                          && _TECHMAP_CONSTMSK_A_ == 0 && _TECHMAP_CONSTMSK_B_ == 0);

  wire [Y_WIDTH-1:0] free;

  \$anyseq #(.WIDTH(Y_WIDTH)) u_free (.Y(free));

  // Fold a free value above the largest product to 0, so that the cut takes
  // exactly the values 0 to MAX without an assumption
  generate
    if (MAX < (64'd1 << Y_WIDTH)) begin : g_bound
      assign Y = {{64{1'b0}}, free} <= MAX ? free : 0;
    end else begin : g_free
      assign Y = free;
    end
  endgenerate
endmodule
