// Lane product sweep bench

module lane_sweep (
  input  logic        clk,
  input  logic [31:0] coef,
  input  logic [23:0] sample,
  output logic [31:0] coef_now,
  output logic [31:0] sum_i,
  output logic [31:0] carry_i,
  output logic [31:0] sum_q,
  output logic [31:0] carry_q
);

  // Load the coefficient register on every edge
  hib_lane u_lane (
    .clk          (clk),
    .rst          (1'b0),
    .scan_en      (1'b0),
    .sample       (sample),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .coef_word    ({32'd0, coef}),
    .coef_ready   (1'b1),
    .acc          ()
  );

  assign coef_now = u_lane.coef_now;
  assign sum_i = u_lane.tree_i[0];
  assign carry_i = u_lane.tree_i[1];
  assign sum_q = u_lane.tree_q[0];
  assign carry_q = u_lane.tree_q[1];

endmodule
