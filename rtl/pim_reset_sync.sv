module pim_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= '0;
    end else begin
      stages[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        stages[i] <= stages[i-1];
      end
    end
  end

  assign rst_n_out = stages[STAGES-1];

endmodule
