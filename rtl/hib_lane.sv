// Lane multiply and accumulate

module hib_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [23:0] sample,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [63:0] coef_word,
  input  logic        coef_ready,
  output logic [63:0] acc
);

  // Coefficient registers

  logic        coef_second;
  logic        coef_clk;
  logic [31:0] coef_now;
  logic [31:0] coef_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_second <= 1'b0;
    end else begin
      coef_second <= coef_ready;
    end
  end

  hib_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_ready || coef_second || rst),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // Take both coefficients of a word at once, because a write may follow on the next edge
  always_ff @(posedge coef_clk) begin
    coef_now <= coef_ready ? coef_word[31:0] : coef_next;
    coef_next <= coef_word[63:32];
  end

  // Complex product

  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               product_clk;
  logic               product_valid;
  logic               product_first;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  assign coef_i = coef_now[15:0];
  assign coef_q = coef_now[31:16];
  assign sample_i = sample[11:0];
  assign sample_q = sample[23:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  hib_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first <= sample_first;
    product_i <= 29'(coef_i * sample_i) - 29'(coef_q * sample_q);
    product_q <= 29'(coef_i * sample_q) + 29'(coef_q * sample_i);
  end

  // Accumulators, cleared by the first product of a window

  logic               acc_clk;
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;

  hib_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= (product_first ? 32'sd0 : acc_i) + 32'(product_i);
    acc_q <= (product_first ? 32'sd0 : acc_q) + 32'(product_q);
  end

  assign acc = {acc_q, acc_i};

endmodule
