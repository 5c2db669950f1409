// Products of every signedness and a spread of widths, for the map check

module pru_product_maps (
  input  logic [6:0] a,
  input  logic [4:0] b,
  input  logic [2:0] c,
  output logic [11:0] unsigned_full,
  output logic [7:0]  unsigned_cut,
  output logic [13:0] signed_full,
  output logic [9:0]  signed_cut,
  output logic [15:0] signed_wide,
  output logic [9:0]  mixed,
  output logic [5:0]  narrow
);

  assign unsigned_full = a * b;
  assign unsigned_cut = 8'(a * b);
  assign signed_full = 14'($signed(a) * $signed(b));
  assign signed_cut = 10'($signed(a) * $signed(b));
  assign signed_wide = 16'($signed(a) * $signed({1'b0, c}));
  assign mixed = 10'($signed(b) * $signed(c)) + 10'(a * c);
  assign narrow = 6'($signed(c) * $signed(c));

endmodule
