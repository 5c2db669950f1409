// Products split into byte products

`ifndef CHUNK
`define CHUNK 8
`endif

(* techmap_celltype = "$mul" *)
module pru_byte_products (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  localparam CHUNK = `CHUNK;
  localparam BYTES = (Y_WIDTH + CHUNK - 1) / CHUNK;
  localparam WIDE = CHUNK * BYTES;

  // Leave a product of two bytes whole
  wire _TECHMAP_FAIL_ = A_WIDTH <= CHUNK && B_WIDTH <= CHUNK;

  // Extend both operands to the product's width, as the cell does, so that
  // the product modulo 2^WIDE is the sum of the byte products below it
  wire [WIDE-1:0] a = A_SIGNED ? {{WIDE{A[A_WIDTH-1]}}, A} : {{WIDE{1'b0}}, A};
  wire [WIDE-1:0] b = B_SIGNED ? {{WIDE{B[B_WIDTH-1]}}, B} : {{WIDE{1'b0}}, B};

  wire [WIDE-1:0] terms [0:BYTES*BYTES-1];
  wire [WIDE-1:0] sums [0:BYTES*BYTES];

  genvar i, j;
  generate
    for (i = 0; i < BYTES; i = i + 1) begin : g_a
      for (j = 0; j < BYTES; j = j + 1) begin : g_b
        wire [2*CHUNK-1:0] p = a[CHUNK*i +: CHUNK] * b[CHUNK*j +: CHUNK];
        if (i + j < BYTES) begin : g_term
          assign terms[i*BYTES+j] = {{WIDE{1'b0}}, p} << (CHUNK * (i + j));
        end else begin : g_none
          assign terms[i*BYTES+j] = {WIDE{1'b0}};
        end
      end
    end

    // Add the terms in order
    assign sums[0] = {WIDE{1'b0}};
    for (i = 0; i < BYTES*BYTES; i = i + 1) begin : g_sum
      assign sums[i+1] = sums[i] + terms[i];
    end
  endgenerate

  assign Y = sums[BYTES*BYTES][Y_WIDTH-1:0];
endmodule
