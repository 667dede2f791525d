module pim_reduction_network #(
  parameter int PARTIAL_DEPTH = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      red_valid,
  input  logic [7:0][63:0] red_data,
  input  logic            reduction_issue,
  input  logic [2:0]      reduction_op,
  input  logic [1:0]      reduction_sew,
  input  logic [2:0]      reduction_slot,
  output logic            reduction_pop,
  output logic            result_valid,
  output logic [2:0]      result_slot,
  output logic [63:0]     result_data);

  typedef struct packed {
    logic [3:0] code;
    logic [1:0] sew;
    logic [2:0] slot;
  } operation_t;

  logic [7:0][63:0] partial;
  logic [7:0][$clog2(PARTIAL_DEPTH+1)-1:0] partial_count;
  logic             all_present;
  logic             pop;
  operation_t       issued;
  operation_t       head;
  logic             operand_valid;
  operation_t [3:0] operand_operation;
  logic [7:0][63:0] operand_data;
  logic             level1_valid;
  operation_t [1:0] level1_operation;
  logic [3:0][63:0] level1_data;
  logic [3:0][63:0] level1_sum;
  logic             level2_valid;
  operation_t       level2_operation;
  logic [1:0][63:0] level2_data;
  logic [1:0][63:0] level2_sum;
  logic             level3_valid;
  operation_t       level3_operation;
  logic [63:0]      level3_data;
  logic [63:0]      level3_sum;
  logic [63:0]      half_sum;
  logic             half_valid;
  operation_t       half_operation;
  logic [63:0]      half_data;
  logic [63:0]      quarter_sum;
  logic [63:0]      eighth_sum;

  // partial queues
  for (genvar p = 0; p < 8; p++) begin : g_partial
    pim_fifo #(
      .WIDTH(64),
      .DEPTH(PARTIAL_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(red_valid[p]),
      .push_data(red_data[p]),
      .pop(pop),
      .head_data(partial[p]),
      .count(partial_count[p]));
  end

  // reduction op r maps to alu op 1, 3, 4, ..., 9
  assign issued.code = (reduction_op == 3'd0) ? 4'd1 : {1'b0, reduction_op} + 4'd2;
  assign issued.sew = reduction_sew;
  assign issued.slot = reduction_slot;

  pim_fifo #(
    .WIDTH($bits(operation_t)),
    .DEPTH(PARTIAL_DEPTH)
  ) u_operation_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(reduction_issue),
    .push_data(issued),
    .pop(pop),
    .head_data(head),
    .count());

  // pop when every partition has delivered
  // The pop is registered and never issued twice in a row, so the queue counts it
  // reads are always up to date.
  always_comb begin
    all_present = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (partial_count[p] == '0) begin
        all_present = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= all_present && !pop;
    end
  end

  assign reduction_pop = pop;

  // tree over the partitions
  // The queue heads are registered before the first stage so that the queue read
  // and the operation decode stay off the adder path. Each first-stage adder has its
  // own operand gate and copy of the operation, so that the decode stays local to the
  // adder, and the separate gated clocks keep synthesis from merging the copies.
  for (genvar i = 0; i < 4; i++) begin : g_level1
    logic             operand_clk;
    logic [1:0][63:0] data;
    operation_t       operation;

    pim_clock_gate u_operand_gate (
      .clk(clk),
      .enable(pop),
      .scan_en(scan_en),
      .gated_clk(operand_clk));

    always_ff @(posedge operand_clk) begin
      data <= partial[2*i +: 2];
      operation <= head;
    end

    assign operand_data[2*i +: 2] = data;
    assign operand_operation[i] = operation;

    pim_reduction_alu u_alu (
      .op(operand_operation[i].code),
      .sew(operand_operation[i].sew),
      .a(operand_data[2*i]),
      .b(operand_data[2*i+1]),
      .y(level1_sum[i]));
  end

  // the second-stage copies load from different first-stage copies, for the same reason
  always_ff @(posedge clk) begin
    level1_data <= level1_sum;
    level1_operation[0] <= operand_operation[0];
    level1_operation[1] <= operand_operation[2];
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    pim_reduction_alu u_alu (
      .op(level1_operation[i].code),
      .sew(level1_operation[i].sew),
      .a(level1_data[2*i]),
      .b(level1_data[2*i+1]),
      .y(level2_sum[i]));
  end

  always_ff @(posedge clk) begin
    level2_data <= level2_sum;
    level2_operation <= level1_operation[0];
  end

  pim_reduction_alu u_level3_alu (
    .op(level2_operation.code),
    .sew(level2_operation.sew),
    .a(level2_data[0]),
    .b(level2_data[1]),
    .y(level3_sum));

  always_ff @(posedge clk) begin
    level3_data <= level3_sum;
    level3_operation <= level2_operation;
  end

  // across the sub-elements of the word
  pim_reduction_alu u_half_alu (
    .op(level3_operation.code),
    .sew(level3_operation.sew),
    .a({32'd0, level3_data[31:0]}),
    .b({32'd0, level3_data[63:32]}),
    .y(half_sum));

  always_ff @(posedge clk) begin
    half_data <= (level3_operation.sew == 2'd3) ? level3_data : {32'd0, half_sum[31:0]};
    half_operation <= level3_operation;
  end

  pim_reduction_alu u_quarter_alu (
    .op(half_operation.code),
    .sew(half_operation.sew),
    .a({48'd0, half_data[15:0]}),
    .b({48'd0, half_data[31:16]}),
    .y(quarter_sum));

  pim_reduction_alu u_eighth_alu (
    .op(half_operation.code),
    .sew(half_operation.sew),
    .a({56'd0, quarter_sum[7:0]}),
    .b({56'd0, quarter_sum[15:8]}),
    .y(eighth_sum));

  // zero-extended result
  always_ff @(posedge clk) begin
    case (half_operation.sew)
      2'd0: result_data <= {56'd0, eighth_sum[7:0]};
      2'd1: result_data <= {48'd0, quarter_sum[15:0]};
      default: result_data <= half_data;
    endcase
    result_slot <= half_operation.slot;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
      half_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= pop;
      level1_valid <= operand_valid;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
      half_valid <= level3_valid;
      result_valid <= half_valid;
    end
  end

endmodule
