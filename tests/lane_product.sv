// Lane product lemma

module lane_product (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [63:0] coef_word,
  input  logic        coef_ready
);

  logic [63:0] acc;

  hib_lane u_lane (
    .clk          (clk),
    .rst          (1'b0),
    .scan_en      (1'b0),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .coef_word    (coef_word),
    .coef_ready   (coef_ready),
    .acc          (acc)
  );

  // Check the rows that the tree gives for any coefficient in the register
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  assign product_i = 29'(u_lane.coef_i * u_lane.sample_i) - 29'(u_lane.coef_q * u_lane.sample_q);
  assign product_q = 29'(u_lane.coef_i * u_lane.sample_q) + 29'(u_lane.coef_q * u_lane.sample_i);

  always_comb begin
    assert ({4'b1111, u_lane.tree_i[0][27:0]} + {3'b000, u_lane.tree_i[1][28:3], 3'b000} == 32'(product_i));
    assert ({4'b1111, u_lane.tree_q[0][27:0]} + {3'b000, u_lane.tree_q[1][28:3], 3'b000} == 32'(product_q));
  end

endmodule
