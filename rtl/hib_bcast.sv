// Backoff multiply and lane broadcast

module hib_bcast #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [191:0]        vector,
  input  logic [2:0]          grid_phase,
  input  logic                window_pass0,
  input  logic                window_parity,
  input  logic                frame_start,
  input  logic                frame_parity,
  input  logic [127:0]        backoff_gain,
  input  logic [23:0]         noise,
  input  logic                noise_valid,
  input  logic                noise_first,
  output logic [24*LANES-1:0] sample,
  output logic                sample_valid,
  output logic                sample_first
);

  // Frame banks of b

  logic [15:0] backoff_bank [2][8];

  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic        bank_clk;
    logic [15:0] backoff [8];

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      ((frame_start && frame_parity == 1'(p)) || rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int j = 0; j < 8; j++) begin
        backoff[j] <= backoff_gain[16*j +: 16];
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_beam
      assign backoff_bank[p][j] = backoff[j];
    end
  end

  // Select b(j) a cycle ahead of its beam; beam 0 comes in phase 5

  logic        gain_clk;
  logic        gain_valid;
  logic [15:0] gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= window_pass0;
    end
  end

  hib_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (window_pass0 || rst),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= backoff_bank[window_parity][grid_phase + 3'd3];
  end

  // Backoff multiply, s' = (b s + 2^14) >> 15; beam 0 is multiplied in phase 6

  logic [7:0]         beam;
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic signed [16:0] gain_signed;
  logic               scaled_clk;
  logic               scaled_valid;
  logic               scaled_first;
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;

  // Decode the beam a cycle ahead, so the select is one-hot
  always_ff @(posedge clk) begin
    beam <= 8'd1 << (grid_phase + 3'd3);
  end

  always_comb begin
    symbol_i = '0;
    symbol_q = '0;
    for (int j = 0; j < 8; j++) begin
      symbol_i = symbol_i | ({12{beam[j]}} & vector[24*j +: 12]);
      symbol_q = symbol_q | ({12{beam[j]}} & vector[24*j + 12 +: 12]);
    end
  end
  assign gain_signed = {1'b0, gain};

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= gain_valid;
    end
  end

  hib_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (gain_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_first <= beam[0];
    scaled_i <= 12'((29'(symbol_i * gain_signed) + 29'sd16384) >>> 15);
    scaled_q <= 12'((29'(symbol_q * gain_signed) + 29'sd16384) >>> 15);
  end

  // Lane input registers, one replica for each lane

  logic [23:0] source;

  assign source = noise_valid ? noise : {scaled_q, scaled_i};

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= noise_valid || scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= noise_valid ? noise_first : scaled_first;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        replica_clk;
    logic [23:0] replica;

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (noise_valid || scaled_valid || rst),
      .test_enable (scan_en),
      .gated_clk   (replica_clk)
    );

    always_ff @(posedge replica_clk) begin
      replica <= source;
    end

    assign sample[24*l +: 24] = replica;
  end

endmodule
