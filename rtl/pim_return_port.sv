module pim_return_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic [3:0]       ret_valid,
  input  logic [3:0][7:0]  ret_tag,
  input  logic [3:0][63:0] ret_data,
  output logic [3:0]       port_valid,
  output logic [3:0][15:0] port_hit,
  output logic [3:0]       lane_valid,
  output logic [3:0][3:0]  lane_slot,
  output logic [3:0][15:0] lane_hit,
  output logic [3:0][1:0]  lane_elem,
  output logic [3:0][63:0] lane_data,
  output logic [2:0]       returns);

  logic [3:0]       taken;
  logic [3:0][7:0]  port_tag;
  logic [3:0][63:0] port_data;
  logic [3:0][3:0]  port_lane;

  // north edge port registers
  // slot and lane of each return are decoded to one-hot ahead of the registers, so the release and routing
  // selects start from flops.
  assign taken = ret_valid & {4{accept}};

  always_ff @(posedge clk)
    if (!rst_n) begin
      port_valid <= '0;
      port_hit   <= '0;
      port_lane  <= '0;
    end else
      for (int c = 0; c < 4; c++) begin
        port_valid[c] <= taken[c];
        for (int s = 0; s < 16; s++)
          port_hit[c][s] <= taken[c] && ret_tag[c][7:4] == 4'(s);
        for (int l = 0; l < 4; l++)
          port_lane[c][l] <= taken[c] && ret_tag[c][3:2] == 2'(l);
      end

  always_ff @(posedge clk) begin
    port_tag  <= ret_tag;
    port_data <= ret_data;
  end

  // route each return to its lane
  // the lane rule of the request ports leaves at most one return per lane in a cycle, so the selects are one-hot.
  always_comb
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] = 1'b0;
      lane_slot[l]  = '0;
      lane_hit[l]   = '0;
      lane_elem[l]  = '0;
      lane_data[l]  = '0;
      for (int c = 0; c < 4; c++)
        if (port_lane[c][l]) begin
          lane_valid[l] = 1'b1;
          lane_slot[l]  = lane_slot[l] | port_tag[c][7:4];
          lane_hit[l]   = lane_hit[l] | port_hit[c];
          lane_elem[l]  = lane_elem[l] | port_tag[c][1:0];
          lane_data[l]  = lane_data[l] | port_data[c];
        end
    end

  always_comb begin
    returns = '0;
    for (int c = 0; c < 4; c++)
      returns = returns + 3'(port_valid[c]);
  end

endmodule
