// Products split into products of operand chunks

`ifndef CHUNK
`define CHUNK 8
`endif

(* techmap_celltype = "$mul" *)
module pru_chunk_products (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  localparam CHUNK = `CHUNK;

  // Leave a product of two unsigned chunks whole
  wire _TECHMAP_FAIL_ = A_WIDTH <= CHUNK && B_WIDTH <= CHUNK && !A_SIGNED && !B_SIGNED;

  // A signed operand is its lower bits less its sign bit times 2^(width - 1)
  localparam A_BITS = A_SIGNED ? A_WIDTH - 1 : A_WIDTH;
  localparam B_BITS = B_SIGNED ? B_WIDTH - 1 : B_WIDTH;
  localparam A_CHUNKS = A_BITS > 0 ? (A_BITS + CHUNK - 1) / CHUNK : 0;
  localparam B_CHUNKS = B_BITS > 0 ? (B_BITS + CHUNK - 1) / CHUNK : 0;
  localparam A_PAD = A_CHUNKS * CHUNK;
  localparam B_PAD = B_CHUNKS * CHUNK;

  wire [A_PAD:0] a_bits;
  wire [B_PAD:0] b_bits;
  wire a_sign = A_SIGNED && A[A_WIDTH-1];
  wire b_sign = B_SIGNED && B[B_WIDTH-1];

  localparam TERMS = A_CHUNKS * B_CHUNKS + 3;
  wire [Y_WIDTH-1:0] terms [0:TERMS-1];
  wire [Y_WIDTH-1:0] sums [0:TERMS];

  genvar i, j;
  generate
    if (A_BITS > 0) begin : g_a_bits
      assign a_bits = {{(A_PAD + 1){1'b0}}, A[A_BITS-1:0]};
    end else begin : g_a_zero
      assign a_bits = 0;
    end
    if (B_BITS > 0) begin : g_b_bits
      assign b_bits = {{(B_PAD + 1){1'b0}}, B[B_BITS-1:0]};
    end else begin : g_b_zero
      assign b_bits = 0;
    end

    for (i = 0; i < A_CHUNKS; i = i + 1) begin : g_a
      for (j = 0; j < B_CHUNKS; j = j + 1) begin : g_b
        localparam A_LOW = i * CHUNK;
        localparam B_LOW = j * CHUNK;
        localparam A_SIZE = (A_BITS - A_LOW) < CHUNK ? (A_BITS - A_LOW) : CHUNK;
        localparam B_SIZE = (B_BITS - B_LOW) < CHUNK ? (B_BITS - B_LOW) : CHUNK;
        wire [A_SIZE-1:0] a_chunk = a_bits[A_LOW +: A_SIZE];
        wire [B_SIZE-1:0] b_chunk = b_bits[B_LOW +: B_SIZE];
        wire [A_SIZE+B_SIZE-1:0] p = a_chunk * b_chunk;
        if (A_LOW + B_LOW < Y_WIDTH) begin : g_term
          assign terms[i*B_CHUNKS+j] = {{Y_WIDTH{1'b0}}, p} << (A_LOW + B_LOW);
        end else begin : g_none
          assign terms[i*B_CHUNKS+j] = {Y_WIDTH{1'b0}};
        end
      end
    end

    // Terms of the sign bits
    if (A_SIGNED && A_BITS < Y_WIDTH) begin : g_a_sign
      assign terms[TERMS-3] = a_sign ? -({{Y_WIDTH{1'b0}}, b_bits} << A_BITS) : {Y_WIDTH{1'b0}};
    end else begin : g_a_none
      assign terms[TERMS-3] = {Y_WIDTH{1'b0}};
    end
    if (B_SIGNED && B_BITS < Y_WIDTH) begin : g_b_sign
      assign terms[TERMS-2] = b_sign ? -({{Y_WIDTH{1'b0}}, a_bits} << B_BITS) : {Y_WIDTH{1'b0}};
    end else begin : g_b_none
      assign terms[TERMS-2] = {Y_WIDTH{1'b0}};
    end
    if (A_SIGNED && B_SIGNED && A_BITS + B_BITS < Y_WIDTH) begin : g_both_sign
      assign terms[TERMS-1] = (a_sign && b_sign) ? {{Y_WIDTH{1'b0}}, 1'b1} << (A_BITS + B_BITS) : {Y_WIDTH{1'b0}};
    end else begin : g_both_none
      assign terms[TERMS-1] = {Y_WIDTH{1'b0}};
    end

    // Add the terms in order
    assign sums[0] = {Y_WIDTH{1'b0}};
    for (i = 0; i < TERMS; i = i + 1) begin : g_sum
      assign sums[i+1] = sums[i] + terms[i];
    end
  endgenerate

  assign Y = sums[TERMS];
endmodule
