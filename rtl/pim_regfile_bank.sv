module pim_regfile_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_word,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_word,
  input  logic [63:0] write_data);

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_word),
    .waddr_in (write_word),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data));

endmodule
