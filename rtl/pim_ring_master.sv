module pim_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        node_out_valid,
  output logic [15:0] node_out_data,
  input  logic        return_valid,
  input  logic [15:0] return_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_idle);

  localparam logic [10:0] ADDR_ID = 11'h000;
  localparam logic [10:0] ADDR_SCRATCH = 11'h001;
  localparam logic [10:0] ADDR_STATUS = 11'h003;
  localparam logic [15:0] ID_VALUE = 16'h5054;

  logic        in_valid;
  logic [15:0] in_data;
  logic        header_next;
  logic        serve;
  logic        serve_write;
  logic [10:0] serve_addr;
  logic [15:0] read_value;
  logic        out_valid;
  logic [15:0] out_data;
  logic        return_out_valid;
  logic [15:0] return_out_data;
  logic [15:0] scratch;
  logic        scratch_load;
  logic        scratch_clk;
  logic        ring_idle;
  logic        ring_core_rst_n;

  // input port register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // frame decode
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      header_next <= 1'b1;
      serve <= 1'b0;
    end else if (in_valid) begin
      header_next <= !header_next;
      if (header_next) begin
        serve <= in_data[14:11] == 4'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && header_next) begin
      serve_write <= in_data[15];
      serve_addr <= in_data[10:0];
    end
  end

  // registers
  always_comb begin
    case (serve_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SCRATCH: read_value = scratch;
      ADDR_STATUS: read_value = {14'd0, ring_idle, !ring_core_rst_n};
      default: read_value = 16'd0;
    endcase
  end

  assign scratch_load = !ring_rst_n || (in_valid && !header_next && serve && serve_write && serve_addr == ADDR_SCRATCH);

  pim_clock_gate u_scratch_gate (
    .clk(ring_clk),
    .enable(scratch_load),
    .scan_en(scan_en),
    .gated_clk(scratch_clk));

  always_ff @(posedge scratch_clk) begin
    if (!ring_rst_n) begin
      scratch <= 16'd0;
    end else begin
      scratch <= in_data;
    end
  end

  // toward partition 0
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && header_next) begin
      out_data <= {in_data[15], in_data[14:11] - 4'd1, in_data[10:0]};
    end else if (in_valid && serve && !serve_write) begin
      out_data <= read_value;
    end else begin
      out_data <= in_data;
    end
  end

  assign node_out_valid = out_valid;
  assign node_out_data = out_data;

  // output port register after partition 7
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_out_valid <= 1'b0;
    end else begin
      return_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    return_out_data <= return_data;
  end

  assign ring_out_valid = return_out_valid && ring_rst_n;
  assign ring_out_data = return_out_data;

  // core status
  pim_status_snapshot #(
    .WIDTH(1)
  ) u_status_snapshot (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_data(core_idle),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_data(ring_idle));

  pim_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(ring_core_rst_n));

endmodule
