// Output add, buffer and release

module hib_outbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] acc,
  input  logic [511:0] result_x,
  input  logic         result_load,
  input  logic [6:0]   result_addr,
  input  logic         result_sof,
  input  logic         result_parity,
  input  logic [4:0]   result_wait,
  output logic         out_valid,
  output logic         out_sof,
  output logic [191:0] out_data,
  output logic         out_parity
);

  // y = sat12(round half to even of (x1 + w2) / 2^14) for each feed

  logic [191:0] rounded;

  for (genvar f = 0; f < 8; f++) begin : g_feed
    assign rounded[24*f +: 12] = round_output(result_x[64*f +: 32], acc[64*f +: 32]);
    assign rounded[24*f + 12 +: 12] = round_output(result_x[64*f + 32 +: 32], acc[64*f + 32 +: 32]);
  end

  // Add half an LSB, then clear the LSB on an exact tie
  function automatic logic [11:0] round_output(logic [31:0] x, logic [31:0] w);
    logic signed [32:0] sum;
    logic signed [18:0] quotient;
    sum = 33'($signed(x)) + 33'($signed(w)) + 33'sd8192;
    quotient = sum[32:14];
    quotient[0] = quotient[0] && (sum[13:0] != 14'd0);
    if (quotient > 19'sd2047) begin
      return 12'h7FF;
    end else if (quotient < -19'sd2048) begin
      return 12'h800;
    end
    return quotient[11:0];
  endfunction

  // Rounding register, loaded once a result

  logic         round_clk;
  logic [191:0] result;

  hib_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (result_load || rst),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    result <= rounded;
  end

  // Symmetric range (release 1.1): a sample of -2048 leaves the block as
  // -2047, so that every sample can be negated or conjugated without overflow

  logic [191:0] result_symmetric;

  for (genvar s = 0; s < 16; s++) begin : g_symmetric
    assign result_symmetric[12*s +: 12] = symmetric(result[12*s +: 12]);
  end

  function automatic logic [11:0] symmetric(logic [11:0] sample);
    return (sample == 12'h800) ? 12'h801 : sample;
  endfunction

  // Release: count the cycles to a + 88; results with a wait of 22 or 23 skip the SRAM

  logic [4:0] countdown;
  logic       written;
  logic       buffered;
  logic [6:0] pending_addr;
  logic       pending_sof;
  logic       pending_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      countdown <= 5'd0;
      written <= 1'b0;
    end else begin
      countdown <= result_load ? 5'd24 - result_wait : countdown - 5'(countdown != 5'd0);
      written <= result_load && result_wait < 5'd22;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      buffered <= result_wait < 5'd22;
      pending_addr <= result_addr;
      pending_sof <= result_sof;
      pending_parity <= result_parity;
    end
  end

  // Output buffer, addressed like the input buffer

  logic [191:0] read_data;

  for (genvar k = 0; k < 3; k++) begin : g_ram
    hib_ram_2p_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .wr_en   (written),
      .wr_addr (pending_addr),
      .wr_data (result_symmetric[64*k +: 64]),
      .rd_en   (buffered && countdown == 5'd2),
      .rd_addr (pending_addr),
      .rd_data (read_data[64*k +: 64])
    );
  end

  // Output registers, 0 while no result is due

  logic release_now;
  logic out_clk;

  assign release_now = (countdown == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= release_now;
    end
  end

  hib_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (release_now || out_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_sof <= release_now && !rst && pending_sof;
    out_parity <= pending_parity;
    out_data <= (release_now && !rst) ? (buffered ? read_data : result_symmetric) : 192'd0;
  end

endmodule
