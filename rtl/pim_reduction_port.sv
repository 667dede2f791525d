module pim_reduction_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             capture,
  input  logic [3:0]       capture_op,
  input  logic [1:0]       capture_sew,
  input  logic [3:0][63:0] lane_value,
  output logic             red_valid,
  output logic [63:0]      red_data,
  output logic             busy);

  logic [1:0]       step;
  logic [3:0]       op;
  logic [1:0]       sew;
  logic [3:0][63:0] value;
  logic [63:0]      combined;
  logic             value_clk;
  logic             partial_clk;

  // one combine per cycle over the lanes, in lane order
  always_ff @(posedge clk)
    if (!rst_n) begin
      step      <= '0;
      red_valid <= 1'b0;
    end else begin
      if (capture)
        step <= 2'd1;
      else if (step != 2'd0)
        step <= step + 2'd1;
      red_valid <= step == 2'd3;
    end

  pim_clock_gate u_value_gate (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(value_clk));

  always_ff @(posedge value_clk) begin
    op    <= capture_op;
    sew   <= capture_sew;
    value <= lane_value;
  end

  pim_alu u_alu (
    .op (op),
    .sew(sew),
    .a  (step == 2'd1 ? value[0] : red_data),
    .b  (value[step]),
    .y  (combined));

  pim_clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (step != 2'd0),
    .scan_en  (scan_en),
    .gated_clk(partial_clk));

  always_ff @(posedge partial_clk)
    red_data <= combined;

  assign busy = step != 2'd0 || red_valid;

endmodule
