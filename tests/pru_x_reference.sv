// Projection of pass 0 in both releases' forms

// Both forms side by side, as the RTL writes them, with the pass bit at 0
module pru_x_reference (
  input  logic signed [31:0] z_i,
  input  logic signed [31:0] prior_i,
  input  logic        [15:0] gain,
  output logic        [31:0] x_release,
  output logic        [31:0] x_present,
  output logic               differ
);

  logic [15:0] gain_o;
  logic [15:0] gain_n;
  logic        pass;

  assign gain_o = gain;
  assign pass = 1'b0;
  assign gain_n = pass ? 16'h8000 : gain_o;

  // Release 1.2: halves of z times the gain
  logic signed [31:0] high_i;
  logic signed [31:0] sum_i;
  logic        [31:0] low_i;
  logic signed [16:0] gain_signed;

  assign sum_i = prior_i + z_i;
  assign gain_signed = {1'b0, gain_o};

  always_comb begin
    if (pass) begin
      high_i = sum_i >>> 1;
      low_i = {16'd0, sum_i[0], 15'd0};
    end else begin
      high_i = 32'($signed(z_i[31:16]) * gain_signed);
      low_i = z_i[15:0] * gain_o;
    end
  end

  assign x_release = 32'(({high_i, 16'd0} + {16'd0, low_i} + 48'd16384) >> 15);

  // Present: z times the upper and lower gain byte
  logic [38:0] upper_i;
  logic [38:0] lower_i;

  assign upper_i = 39'(48'(z_i) * 48'(gain_n[15:8]));
  assign lower_i = 39'((48'(z_i) * 48'(gain_n[7:0]) + (pass ? {1'b0, prior_i, 15'd0} : 48'd0)) >> 8);
  assign x_present = 32'((upper_i + lower_i + 39'd64) >> 7);

  assign differ = x_release != x_present;

endmodule
