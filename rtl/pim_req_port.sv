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
  output logic        advance,
  output logic        accept,
  output logic        req_valid,
  output logic        req_write,
  output logic [27:2] req_addr,
  output logic [7:0]  req_tag,
  output logic [63:0] req_data,
  output logic [7:0]  req_mask);

  assign advance = !req_valid || ready;
  assign accept  = req_valid && ready;

  always_ff @(posedge clk)
    if (!rst_n)
      req_valid <= 1'b0;
    else if (advance)
      req_valid <= next_valid;

  always_ff @(posedge clk)
    if (advance) begin
      req_write <= next_write;
      req_addr  <= next_addr;
      req_tag   <= next_tag;
      req_data  <= next_data;
      req_mask  <= next_mask;
    end

endmodule
