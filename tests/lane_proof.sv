// Lane against release 1.2's lane

module lane_proof (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [63:0] coef_word,
  input  logic        coef_ready
);

  // Reset for the first three cycles
  logic [1:0] cycle = 2'd0;
  logic       rst;

  assign rst = cycle != 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= cycle + 2'd1;
    end
  end

  // Both lanes on the same inputs

  logic [63:0] acc_release;
  logic [63:0] acc_lane;

  hib_lane_release u_release (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .coef_word    (coef_word),
    .coef_ready   (coef_ready),
    .acc          (acc_release)
  );

  hib_lane u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .coef_word    (coef_word),
    .coef_ready   (coef_ready),
    .acc          (acc_lane)
  );

  // Track the first clear after reset. The accumulators have no reset, so
  // acc is compared from the first product of a window on, once the reset
  // has set the rest of both lanes alike.
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst && u_release.product_valid && u_release.product_first) begin
      cleared <= 1'b1;
    end
  end

  // Sum of the present rows, with their constant bits
  logic [31:0] rows_i;
  logic [31:0] rows_q;

  assign rows_i = {4'b1111, u_lane.product_sum_i} + {3'b000, u_lane.product_carry_i, 3'b000};
  assign rows_q = {4'b1111, u_lane.product_sum_q} + {3'b000, u_lane.product_carry_q, 3'b000};

  // Take the product lemma as given, because the lemma task proves it on its
  // own. It is stated on the release lane's multiply, so that the solver
  // finds one multiplier on both sides, and holds only while both lanes have
  // the same coefficient.
`ifdef PRODUCT_LEMMA
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  assign product_i = 29'(u_release.coef_i * u_release.sample_i) - 29'(u_release.coef_q * u_release.sample_q);
  assign product_q = 29'(u_release.coef_i * u_release.sample_q) + 29'(u_release.coef_q * u_release.sample_i);

  always_comb begin
    if (u_lane.coef_now == u_release.coef_now) begin
      assume ({4'b1111, u_lane.tree_i[0][27:0]} + {3'b000, u_lane.tree_i[1][28:3], 3'b000} == 32'(product_i));
      assume ({4'b1111, u_lane.tree_q[0][27:0]} + {3'b000, u_lane.tree_q[1][28:3], 3'b000} == 32'(product_q));
    end
  end
`endif

`ifdef LANE_COVER
  // Flag a nonzero product added into a window after the first clear
  logic added = 1'b0;

  always_ff @(posedge clk) begin
    if (cleared && u_release.product_valid && !u_release.product_first && u_release.product_i != 29'd0
        && u_release.product_q != 29'd0) begin
      added <= 1'b1;
    end
  end

  // Reach the compared cycles under the lemma
  always_comb begin
    cover (cleared);
    cover (cleared && acc_lane[31:0] != 32'd0 && acc_lane[63:32] != 32'd0);
    cover (added);
  end
`endif

  // Compare the lanes
  always_comb begin
    if (cleared) begin
      assert (!rst);
      assert (acc_lane == acc_release);
    end
    if (cycle != 2'd0) begin
      assert (u_lane.coef_second == u_release.coef_second);
      assert (u_lane.coef_next == u_release.coef_next);
      assert (u_lane.product_valid == u_release.product_valid);
      assert (u_lane.product_first == u_release.product_first);
    end
    if (cycle >= 2'd2) begin
      assert (u_lane.coef_now == u_release.coef_now);
    end
    if (!rst && u_release.product_valid) begin
      assert (rows_i == 32'(u_release.product_i));
      assert (rows_q == 32'(u_release.product_q));
    end
  end

endmodule
