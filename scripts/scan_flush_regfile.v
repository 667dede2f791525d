`timescale 1ns/10ps

// The kit's Verilog model of the register file has other ports than its LEF and Liberty views. The macro
// lies on no chain, so this stand-in only has to bind, and its read data stays unknown.
module fakeregfile_64x64 (rdata_out, raddr_in, waddr_in, wdata_in, wmask_in, ren_in, wen_in, rclk, wclk);
  output [63:0] rdata_out;
  input [5:0] raddr_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input ren_in;
  input wen_in;
  input rclk;
  input wclk;

  assign rdata_out = {64{1'bx}};
endmodule
