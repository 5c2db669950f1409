// Two-port 128 x 64 register file model

`timescale 1ns / 1ps

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [63:0] read_word;
  reg [6:0]  read_addr;
  realtime   read_time;
  reg [6:0]  write_addr;
  realtime   write_time;
  realtime   spoiled_time;

  // Write the masked bits
  always @(posedge wclk)
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      write_addr <= waddr_in;
      write_time <= $realtime;
    end

  // Read the old word
  always @(posedge rclk)
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_addr <= raddr_in;
      read_time <= $realtime;
    end

  // Spoil a read that met a write to its address on the same edge. Times are
  // kept in ps, because whole nanoseconds merge neighbouring 680 ps edges.
  always @(negedge rclk)
    if (read_time == write_time && read_addr == write_addr)
      spoiled_time <= read_time;

  assign rdata_out = spoiled_time == read_time ? {64{1'bx}} : read_word;

endmodule
