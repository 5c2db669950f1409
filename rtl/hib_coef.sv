// Coefficient memories

module hib_coef (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         coef_read,
  input  logic [6:0]   coef_addr,
  input  logic         grid_odd,
  input  logic         cw_valid,
  input  logic [2:0]   cw_feed,
  input  logic [6:0]   cw_addr,
  input  logic [63:0]  cw_data,
  output logic [511:0] coef_word,
  output logic         coef_ready
);

  // Hold a write that arrives in an even cycle for the next, odd one

  logic        hold_valid;
  logic        hold_clk;
  logic [2:0]  hold_feed;
  logic [6:0]  hold_addr;
  logic [63:0] hold_data;
  logic        hold_load;

  assign hold_load = cw_valid && !grid_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      hold_valid <= hold_load;
      coef_ready <= coef_read;
    end
  end

  hib_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_feed <= cw_feed;
    hold_addr <= cw_addr;
    hold_data <= cw_data;
  end

  // One SRAM per feed; reads take the even grid cycles and writes the odd ones

  for (genvar f = 0; f < 8; f++) begin : g_feed
    logic       direct;
    logic       held;
    logic       write;
    logic [6:0] addr;

    assign direct = cw_valid && grid_odd && cw_feed == 3'(f);
    assign held = hold_valid && hold_feed == 3'(f);
    assign write = direct || held;
    assign addr = held ? hold_addr : (direct ? cw_addr : coef_addr);

    hib_ram_1p_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .en      (write || coef_read),
      .wr      (write),
      .addr    (addr),
      .wr_data (held ? hold_data : cw_data),
      .rd_data (coef_word[64*f +: 64])
    );
  end

endmodule
