// Lane product lemma for every input

// Rows of each product against the other product's inputs
module lane_rows (
  input  logic [15:0] coef_a,
  input  logic [11:0] sample_a,
  input  logic [15:0] coef_b,
  input  logic [11:0] sample_b,
  input  logic        minus_b,
  input  logic [15:0] other_coef_a,
  input  logic [11:0] other_sample_a,
  input  logic [15:0] other_coef_b,
  input  logic [11:0] other_sample_b,
  input  logic        other_minus_b
);

  hib_lane u_lane (
    .clk          (1'b0),
    .rst          (1'b0),
    .scan_en      (1'b0),
    .sample       (24'd0),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .coef_word    (64'd0),
    .coef_ready   (1'b0),
    .acc          ()
  );

  logic [12:0][31:0] rows;
  logic [12:0][31:0] rows_other_a;
  logic [12:0][31:0] rows_other_b;

  assign rows = u_lane.product_rows(coef_a, sample_a, coef_b, sample_b, minus_b);
  assign rows_other_a = u_lane.product_rows(other_coef_a, other_sample_a, coef_b, sample_b, minus_b);
  assign rows_other_b = u_lane.product_rows(coef_a, sample_a, other_coef_b, other_sample_b, other_minus_b);

  // Rows 0 to 5 follow product a alone, rows 6 to 11 product b and minus_b alone
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      assert (rows[k] == rows_other_b[k]);
      assert (rows[6 + k] == rows_other_a[6 + k]);
    end
  end

endmodule

// Constant row, linear in the two products
module lane_constant_row (
  input  logic [15:0] coef_a,
  input  logic [11:0] sample_a,
  input  logic [15:0] coef_b,
  input  logic [11:0] sample_b,
  input  logic        minus_b
);

  hib_lane u_lane (
    .clk          (1'b0),
    .rst          (1'b0),
    .scan_en      (1'b0),
    .sample       (24'd0),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .coef_word    (64'd0),
    .coef_ready   (1'b0),
    .acc          ()
  );

  logic [12:0][31:0] rows_both;
  logic [12:0][31:0] rows_a;
  logic [12:0][31:0] rows_b;
  logic [12:0][31:0] rows_none;

  assign rows_both = u_lane.product_rows(coef_a, sample_a, coef_b, sample_b, minus_b);
  assign rows_a = u_lane.product_rows(coef_a, sample_a, 16'd0, 12'd0, minus_b);
  assign rows_b = u_lane.product_rows(16'd0, 12'd0, coef_b, sample_b, minus_b);
  assign rows_none = u_lane.product_rows(16'd0, 12'd0, 16'd0, 12'd0, minus_b);

  always_comb begin
    assert (rows_both[12] + rows_none[12] == rows_a[12] + rows_b[12]);
  end

endmodule

// Compressor as 3:2 groups in Wallace order. The sum of all rows against
// the two was undecided after 600 s, so each group is proved to keep the
// sum and the tree to be made of such groups only.
module lane_compress (
  input  logic [12:0][31:0] rows,
  input  logic [31:0]       x,
  input  logic [31:0]       y,
  input  logic [31:0]       z
);

  hib_lane u_lane (
    .clk          (1'b0),
    .rst          (1'b0),
    .scan_en      (1'b0),
    .sample       (24'd0),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .coef_word    (64'd0),
    .coef_ready   (1'b0),
    .acc          ()
  );

  logic [8:0][31:0] level_1;
  logic [5:0][31:0] level_2;
  logic [3:0][31:0] level_3;
  logic [2:0][31:0] level_4;
  logic [1:0][31:0] level_5;
  logic [1:0][31:0] tree;

  // Take 13 rows to 9, 6, 4, 3 and 2. Every row of a level enters exactly
  // one group or passes down unchanged.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level_1[2 * g] = u_lane.sum3(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level_1[2 * g + 1] = u_lane.carry3(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level_1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level_2[2 * g] = u_lane.sum3(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
      level_2[2 * g + 1] = u_lane.carry3(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_3[2 * g] = u_lane.sum3(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
      level_3[2 * g + 1] = u_lane.carry3(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
    end
    level_4[0] = u_lane.sum3(level_3[0], level_3[1], level_3[2]);
    level_4[1] = u_lane.carry3(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    level_5[0] = u_lane.sum3(level_4[0], level_4[1], level_4[2]);
    level_5[1] = u_lane.carry3(level_4[0], level_4[1], level_4[2]);
  end

  assign tree = u_lane.compress(rows);

  always_comb begin
    assert (u_lane.sum3(x, y, z) + u_lane.carry3(x, y, z) == x + y + z);
    assert (tree == level_5);
  end

endmodule

// Trees of the lane from its coefficient register and sample, in the
// positions that the sweeps take
module lane_trees (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic [63:0] coef_word,
  input  logic        coef_ready
);

  hib_lane u_lane (
    .clk          (clk),
    .rst          (1'b0),
    .scan_en      (1'b0),
    .sample       (sample),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .coef_word    (coef_word),
    .coef_ready   (coef_ready),
    .acc          ()
  );

  logic [15:0] coef_i;
  logic [15:0] coef_q;

  assign coef_i = u_lane.coef_now[15:0];
  assign coef_q = u_lane.coef_now[31:16];

  always_comb begin
    assert (u_lane.tree_i == u_lane.compress(u_lane.product_rows(coef_i, sample[11:0], coef_q, sample[23:12], 1'b1)));
    assert (u_lane.tree_q == u_lane.compress(u_lane.product_rows(coef_i, sample[23:12], coef_q, sample[11:0], 1'b0)));
  end

endmodule
