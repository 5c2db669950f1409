// Input buffer

module hib_inbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         vec_write,
  input  logic [6:0]   vec_addr,
  input  logic [191:0] cap_data,
  input  logic         inbuf_read,
  input  logic [6:0]   inbuf_addr,
  output logic [191:0] vector
);

  // Three SRAMs side by side hold one vector a word

  logic [191:0] read_data;
  logic         read_ready;
  logic         vector_clk;

  for (genvar k = 0; k < 3; k++) begin : g_ram
    hib_ram_2p_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .wr_en   (vec_write),
      .wr_addr (vec_addr),
      .wr_data (cap_data[64*k +: 64]),
      .rd_en   (inbuf_read),
      .rd_addr (inbuf_addr),
      .rd_data (read_data[64*k +: 64])
    );
  end

  // Vector register, loaded in the cycle after the read

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= inbuf_read;
    end
  end

  hib_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (read_ready || rst),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= read_data;
  end

endmodule
