module pim_req_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic        request_clk;

  // ready selects
  // a port that presents nothing loads the next request either way
  assign hold_valid = req_valid || next_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= ready ? next_valid : hold_valid;

  // the request fields load through a clock gate, so that the late ready reaches one gate enable instead of a
  // select on every field bit
  pim_clock_gate u_gate (
    .clk      (clk),
    .enable   (ready || !req_valid),
    .scan_en  (scan_en),
    .gated_clk(request_clk));

  always_ff @(posedge request_clk) begin
    req_write <= next_write;
    req_addr  <= next_addr;
    req_tag   <= next_tag;
    req_data  <= next_data;
    req_mask  <= next_mask;
  end

endmodule
