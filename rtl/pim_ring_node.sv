module pim_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_idle,
  input  logic [2:0]  core_returns,
  output logic        core_row_hit_enable);

  localparam logic [10:0] ADDR_ID = 11'h000;
  localparam logic [10:0] ADDR_SCRATCH = 11'h001;
  localparam logic [10:0] ADDR_CONFIG = 11'h002;
  localparam logic [10:0] ADDR_STATUS = 11'h003;
  localparam logic [10:0] ADDR_RETURNS_LO = 11'h004;
  localparam logic [10:0] ADDR_RETURNS_HI = 11'h005;
  localparam logic [15:0] ID_VALUE = 16'h5049;

  logic        in_valid;
  logic [15:0] in_data;
  logic        header_next;
  logic        serve;
  logic        serve_write;
  logic [10:0] serve_addr;
  logic [15:0] read_value;
  logic        out_valid;
  logic [15:0] out_data;
  logic [15:0] scratch;
  logic        config_row_hit;
  logic [15:0] returns_high;
  logic        core_idle_register;
  logic [2:0]  core_returns_register;
  logic [31:0] core_return_count;
  logic [32:0] ring_status;
  logic        ring_core_rst_n;
  logic        write_strobe;
  logic        returns_low_read;
  logic        scratch_load;
  logic        scratch_clk;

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

  assign write_strobe = in_valid && !header_next && serve && serve_write;
  assign returns_low_read = in_valid && !header_next && serve && !serve_write && serve_addr == ADDR_RETURNS_LO;

  // register read
  always_comb begin
    case (serve_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SCRATCH: read_value = scratch;
      ADDR_CONFIG: read_value = {15'd0, config_row_hit};
      ADDR_STATUS: read_value = {14'd0, ring_status[32], !ring_core_rst_n};
      ADDR_RETURNS_LO: read_value = ring_status[15:0];
      ADDR_RETURNS_HI: read_value = returns_high;
      default: read_value = 16'd0;
    endcase
  end

  // register write
  assign scratch_load = !ring_rst_n || (write_strobe && serve_addr == ADDR_SCRATCH);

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

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_row_hit <= 1'b1;
      returns_high <= 16'd0;
    end else begin
      if (write_strobe && serve_addr == ADDR_CONFIG) begin
        config_row_hit <= in_data[0];
      end
      if (returns_low_read) begin
        returns_high <= ring_status[31:16];
      end
    end
  end

  // output port register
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

  assign ring_out_valid = out_valid && ring_rst_n;
  assign ring_out_data = out_data;

  // core side status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_idle_register <= 1'b1;
      core_returns_register <= 3'd0;
      core_return_count <= 32'd0;
    end else begin
      core_idle_register <= core_idle;
      core_returns_register <= core_returns;
      core_return_count <= core_return_count + 32'(core_returns_register);
    end
  end

  pim_status_snapshot #(
    .WIDTH(33)
  ) u_status_snapshot (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_data({core_idle_register, core_return_count}),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_data(ring_status));

  pim_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(ring_core_rst_n));

  pim_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_config_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(config_row_hit),
    .q(core_row_hit_enable));

endmodule
