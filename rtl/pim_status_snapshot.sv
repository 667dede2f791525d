module pim_status_snapshot #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] core_data,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_data);

  logic             request;
  logic             core_request;
  logic             acknowledge;
  logic             ring_acknowledge;
  logic [WIDTH-1:0] snapshot;

  // core side
  // Reset leaves the core looking as if the current request were answered. A reset that
  // dropped the acknowledge instead could let the ring load the snapshot while the first
  // capture after reset rewrites it.
  pim_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(core_request));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= core_request;
    end
  end

  // not reset, so a core reset keeps the last values visible on the ring
  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_request && !acknowledge) begin
      snapshot <= core_data;
    end
  end

  // ring side
  pim_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(ring_acknowledge));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (request == ring_acknowledge) begin
      request <= !request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_data <= '0;
    end else if (request && ring_acknowledge) begin
      ring_data <= snapshot;
    end
  end

endmodule
