// Single-port 128 x 64 SRAM

module hib_ram_1p_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr,
  input  logic [6:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic ram_clk;

  // Gate the clock to accesses
  hib_clock_gate u_gate (
    .clk         (clk),
    .enable      (en | rst),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Connect the macro
  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
