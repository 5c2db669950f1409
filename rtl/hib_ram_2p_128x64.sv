// Two-port 128 x 64 SRAM

module hib_ram_2p_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic write_clk;
  logic read_clk;

  // Gate each port's clock to its accesses
  hib_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  hib_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Write whole words
  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
