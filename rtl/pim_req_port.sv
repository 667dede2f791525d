module pim_req_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        next_valid,
  input  logic        next_write,
  input  logic [27:2] next_addr,
  input  logic [7:0]  next_tag,
  input  logic [63:0] next_data,
  input  logic [7:0]  next_mask,
  output logic        req_valid,
  output logic        req_write,
  output logic [27:2] req_addr,
  output logic [7:0]  req_tag,
  output logic [63:0] req_data,
  output logic [7:0]  req_mask);

  logic        hold_valid;
  logic        hold_write;
  logic [27:2] hold_addr;
  logic [7:0]  hold_tag;
  logic [63:0] hold_data;
  logic [7:0]  hold_mask;

  // state if ready is low
  // a port that presents nothing loads the next request either way
  assign hold_valid = req_valid || next_valid;
  assign hold_write = req_valid ? req_write : next_write;
  assign hold_addr  = req_valid ? req_addr : next_addr;
  assign hold_tag   = req_valid ? req_tag : next_tag;
  assign hold_data  = req_valid ? req_data : next_data;
  assign hold_mask  = req_valid ? req_mask : next_mask;

  // ready selects
  always_ff @(posedge clk)
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= ready ? next_valid : hold_valid;

  always_ff @(posedge clk) begin
    req_write <= ready ? next_write : hold_write;
    req_addr  <= ready ? next_addr : hold_addr;
    req_tag   <= ready ? next_tag : hold_tag;
    req_data  <= ready ? next_data : hold_data;
    req_mask  <= ready ? next_mask : hold_mask;
  end

endmodule
