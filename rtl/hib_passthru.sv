// North-south pass-through

module hib_passthru (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_west,
  input  logic [23:0] north_tmg,
  input  logic [33:0] north_tlm,
  input  logic        tlm_valid,
  input  logic [33:0] tlm_word,
  output logic        tlm_take,
  output logic [23:0] south_tmg,
  output logic [33:0] south_tlm
);

  logic [23:0] tmg_held;
  logic [33:0] tlm_held;

  // Register both buses twice, without reset
  always_ff @(posedge clk) begin
    tmg_held <= north_tmg;
    south_tmg <= tmg_held;
    tlm_held <= north_tlm;
  end

  // Insert a queued word into an empty slot, never while in reset
  assign tlm_take = tlm_valid && !tlm_held[33] && !rst && !rst_west;

  always_ff @(posedge clk)
    south_tlm <= tlm_take ? tlm_word : tlm_held;

endmodule
