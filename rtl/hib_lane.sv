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

  // Complex product in carry-save form

  localparam int ROWS = 13;
  localparam int LEVELS = 5;

  logic signed [15:0]     coef_i;
  logic signed [15:0]     coef_q;
  logic signed [11:0]     sample_i;
  logic signed [11:0]     sample_q;
  logic [ROWS-1:0][31:0]  rows_i;
  logic [ROWS-1:0][31:0]  rows_q;
  logic [1:0][31:0]       tree_i;
  logic [1:0][31:0]       tree_q;
  logic                   product_clk;
  logic                   product_valid;
  logic                   product_first;
  logic [27:0]            product_sum_i;
  logic [28:3]            product_carry_i;
  logic [27:0]            product_sum_q;
  logic [28:3]            product_carry_q;

  assign coef_i = coef_now[15:0];
  assign coef_q = coef_now[31:16];
  assign sample_i = sample[11:0];
  assign sample_q = sample[23:12];

  // Full adder on every bit of three rows
  function automatic logic [31:0] sum3(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // One radix-4 Booth row, coef times a digit of -2 to +2 taken from three
  // sample bits. A negative digit gives the complement here, and its +1 goes
  // into the row above. The top bit is inverted in place of a sign
  // extension, and the offset of that goes into the constant row.
  function automatic logic [31:0] booth_row(logic [15:0] coef, logic [2:0] bits, int shift, bit minus);
    logic        one;
    logic        two;
    logic        negate;
    logic [16:0] term;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negate = bits[2] ^ minus;
    term = ({17{one}} & {coef[15], coef}) | ({17{two}} & {coef, 1'b0});
    term = term ^ {17{negate}};
    return 32'({~term[16], term[15:0]}) << shift;
  endfunction

  // Offsets of the twelve rows, modulo 2^32
  function automatic logic [31:0] offset();
    logic [31:0] total;
    total = 32'd0;
    for (int k = 0; k < 6; k++) begin
      total = total - (32'h2_0000 << (2 * k));
    end
    return total;
  endfunction

  // Rows of coef_a sample_a plus or minus coef_b sample_b: six Booth rows
  // for each product and the constant row
  function automatic logic [ROWS-1:0][31:0] product_rows(logic [15:0] coef_a, logic [11:0] sample_a,
                                                         logic [15:0] coef_b, logic [11:0] sample_b, bit minus_b);
    logic [12:0]           digits_a;
    logic [12:0]           digits_b;
    logic [ROWS-1:0][31:0] rows;
    digits_a = {sample_a, 1'b0};
    digits_b = {sample_b, 1'b0};
    for (int k = 0; k < 6; k++) begin
      rows[k] = booth_row(coef_a, digits_a[2 * k +: 3], 2 * k, 1'b0);
      rows[6 + k] = booth_row(coef_b, digits_b[2 * k +: 3], 2 * k, minus_b);
    end
    rows[12] = offset();

    // Place the +1 of each negative row in the free low bits of the next
    for (int k = 0; k < 5; k++) begin
      rows[k + 1][2 * k] = digits_a[2 * k + 2];
      rows[7 + k][2 * k] = digits_b[2 * k + 2] ^ minus_b;
    end

    // Add the +1 of both top rows into the constant row, whose low 17 bits are 0
    rows[12][10] = digits_a[12] ^ digits_b[12] ^ minus_b;
    rows[12][11] = digits_a[12] & (digits_b[12] ^ minus_b);
    return rows;
  endfunction

  // Reduce the rows to two, three rows into two on every level (Wallace order)
  function automatic logic [1:0][31:0] compress(logic [ROWS-1:0][31:0] rows_in);
    logic [ROWS-1:0][31:0] rows;
    logic [ROWS-1:0][31:0] next;
    int height;
    int groups;
    rows = rows_in;
    height = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = height / 3;
      next = '0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          next[2 * g] = sum3(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
          next[2 * g + 1] = carry3(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * groups && r < height) begin
          next[r - groups] = rows[r];
        end
      end
      rows = next;
      height = height - groups;
    end
    return rows[1:0];
  endfunction

  assign rows_i = product_rows(coef_i, sample_i, coef_q, sample_q, 1'b1);
  assign rows_q = product_rows(coef_i, sample_q, coef_q, sample_i, 1'b0);

  assign tree_i = compress(rows_i);
  assign tree_q = compress(rows_q);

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

  // Register only the live bits. For every coefficient and sample, bits 31
  // to 28 of the sum row are 1 and bits 31 to 29 and 2 to 0 of the carry row
  // are 0, so those bits are left out and the accumulate stage restores them.
  always_ff @(posedge product_clk) begin
    product_first <= sample_first;
    product_sum_i <= tree_i[0][27:0];
    product_carry_i <= tree_i[1][28:3];
    product_sum_q <= tree_q[0][27:0];
    product_carry_q <= tree_q[1][28:3];
  end

  // Accumulators, cleared by the first product of a window. The clear zeroes
  // the accumulator ahead of the compressor, because the two rows alone are
  // not the product and a clear after the add would lose it.

  logic        acc_clk;
  logic [31:0] acc_i;
  logic [31:0] acc_q;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [31:0] sum_i;
  logic [31:0] carry_i;
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  hib_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  assign base_i = product_first ? 32'd0 : acc_i;
  assign base_q = product_first ? 32'd0 : acc_q;

  // Restore the constant bits of the rows
  assign sum_i = {4'b1111, product_sum_i};
  assign carry_i = {3'b000, product_carry_i, 3'b000};
  assign sum_q = {4'b1111, product_sum_q};
  assign carry_q = {3'b000, product_carry_q, 3'b000};

  always_ff @(posedge acc_clk) begin
    acc_i <= sum3(base_i, sum_i, carry_i) + carry3(base_i, sum_i, carry_i);
    acc_q <= sum3(base_q, sum_q, carry_q) + carry3(base_q, sum_q, carry_q);
  end

  assign acc = {acc_q, acc_i};

endmodule
