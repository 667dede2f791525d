module pim_dispatcher #(
  parameter int REDUCTION_LIMIT = 2,
  parameter int SLIDE_LIMIT = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         issue_valid,
  output logic [7:0][127:0] issue_data,
  input  logic [7:0]   done_credit,
  input  logic [7:0]   done_fence,
  output logic         reduction_issue,
  output logic [2:0]   reduction_op,
  output logic [1:0]   reduction_sew,
  output logic [2:0]   reduction_slot,
  input  logic         reduction_pop,
  input  logic         result_valid,
  input  logic [2:0]   result_slot,
  input  logic [63:0]  result_data,
  output logic         slide_issue,
  output logic         slide_down,
  output logic [6:0]   slide_amount,
  input  logic         slide_done,
  output logic         idle);

  localparam int QUEUE_DEPTH = 2;
  localparam int RESULT_LIMIT = 8;
  localparam int CREDITS = 4;

  typedef struct packed {
    logic broadcast;
    logic reduction;
    logic slide;
    logic fence;
    logic [127:0] command;
  } entry_t;

  logic         command_valid;
  logic [127:0] command_data;
  logic [5:0]   command_op;
  entry_t       command_entry;
  logic         ready;
  logic         ready_next;
  entry_t       queue_head;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic         queue_push;
  logic         queue_pop;
  entry_t       head;
  logic         head_valid;
  logic         take;
  logic         credits_ok;
  logic         can_issue;
  logic [7:0][2:0] credit;
  logic [2:0]   reductions_in_flight;
  logic [2:0]   slides_in_flight;
  logic [3:0]   results;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_iota;
  logic         stage_reduction;
  logic         stage_slide;
  logic         stage_fence;
  logic [2:0]   stage_slot;
  logic [2:0]   allocate_slot;
  logic [7:0][3:0] fences_done;
  logic         fence_complete;
  logic [2:0]   fence_slot;
  logic [3:0]   fence_count;
  logic [7:0][63:0] slot_data;
  logic [7:0]   slot_clk;
  logic [7:0]   slot_filled;
  logic [2:0]   head_slot;
  logic         result_take;
  logic         result_clk;
  logic         result_valid_register;
  logic         result_transfer;

  // command port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_data <= cmd_data;
  end

  // decode
  // NOP and unassigned codes are dropped here and never reach the partitions.
  assign command_op = command_data[5:0];
  assign command_entry.reduction = command_op[5:3] == 3'b110;
  assign command_entry.slide = command_op == 6'h38 || command_op == 6'h39;
  assign command_entry.fence = command_op == 6'h3F;
  assign command_entry.broadcast = (command_op >= 6'h01 && command_op <= 6'h0C)
                                || command_op == 6'h10 || command_op == 6'h11
                                || command_op == 6'h20 || command_op == 6'h21
                                || (command_op >= 6'h30 && command_op <= 6'h39)
                                || command_op == 6'h3F;
  assign command_entry.command = command_data;

  // command queue with fall-through from the port register
  pim_fifo #(
    .WIDTH($bits(entry_t)),
    .DEPTH(QUEUE_DEPTH)
  ) u_command_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_data(command_entry),
    .pop(queue_pop),
    .head_data(queue_head),
    .count(queue_count));

  assign head_valid = command_valid || queue_count != 2'd0;
  assign head = (queue_count != 2'd0) ? queue_head : command_entry;
  assign queue_push = command_valid && (queue_count != 2'd0 || !take);
  assign queue_pop = take && queue_count != 2'd0;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  // issue decision
  always_comb begin
    credits_ok = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (credit[p] == 3'd0) begin
        credits_ok = 1'b0;
      end
    end
  end

  assign can_issue = credits_ok
                  && (!head.reduction || reductions_in_flight != 3'(REDUCTION_LIMIT))
                  && (!head.slide || slides_in_flight != 3'(SLIDE_LIMIT));
  assign take = head_valid && (!head.broadcast || can_issue);

  // cmd_ready
  // The ready register cannot see a transfer in its own cycle, so it counts one
  // possible arrival whenever it was high and ignores results leaving this cycle.
  assign ready_next = (32'(queue_count_next) + 32'(ready) <= QUEUE_DEPTH - 1)
                   && (32'(results) + 32'(command_valid && command_entry.fence)
                       + 32'(command_valid && command_entry.reduction) + 32'(ready) <= RESULT_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  assign cmd_ready = ready && rst_n;

  // credits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        credit[p] <= 3'(CREDITS);
      end else begin
        credit[p] <= credit[p] - 3'(take && head.broadcast) + 3'(done_credit[p]);
      end
    end
  end

  // in-flight limits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reductions_in_flight <= 3'd0;
      slides_in_flight <= 3'd0;
      results <= 4'd0;
    end else begin
      reductions_in_flight <= reductions_in_flight + 3'(take && head.reduction) - 3'(reduction_pop);
      slides_in_flight <= slides_in_flight + 3'(take && head.slide) - 3'(slide_done);
      results <= results + 4'(command_valid && (command_entry.reduction || command_entry.fence))
               - 4'(result_transfer);
    end
  end

  // broadcast stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_reduction <= 1'b0;
      stage_slide <= 1'b0;
      stage_fence <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      stage_valid <= take && head.broadcast;
      stage_reduction <= take && head.reduction;
      stage_slide <= take && head.slide;
      stage_fence <= take && head.fence;
      issue_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= head.command;
    stage_slot <= allocate_slot;
  end

  // IOTA base per partition
  // A partition numbers its elements 0 to 15, so partition p gets the scalar of an IOTA raised
  // by 16p. The adders sit ahead of the second broadcast stage, which holds one copy for each
  // partition, so that every partition's issue inputs come straight from a register.
  assign stage_iota = rst_n && stage_valid && stage_data[5:0] == 6'h11;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      issue_data[p] <= stage_data;
      if (stage_iota) begin
        issue_data[p][127:68] <= stage_data[127:68] + 60'(p);
      end
    end
  end

  // side information for the networks
  assign reduction_issue = stage_reduction;
  assign reduction_op = stage_data[2:0];
  assign reduction_sew = stage_data[22:21];
  assign reduction_slot = stage_slot;
  assign slide_issue = stage_slide;
  assign slide_down = stage_data[0];
  assign slide_amount = stage_data[70:64];

  // result slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= 3'd0;
    end else if (take && (head.reduction || head.fence)) begin
      allocate_slot <= allocate_slot + 3'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        token_write;
    logic        write;
    logic [63:0] data;

    assign token_write = stage_fence && stage_slot == 3'(i);
    assign write = token_write || (result_valid && result_slot == 3'(i));

    pim_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(slot_clk[i]));

    // a fence stores its token when issued, a reduction its result
    always_ff @(posedge slot_clk[i]) begin
      data <= token_write ? stage_data[127:64] : result_data;
    end

    assign slot_data[i] = data;
  end

  // fence completion
  pim_fifo #(
    .WIDTH(3),
    .DEPTH(RESULT_LIMIT)
  ) u_fence_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_fence),
    .push_data(stage_slot),
    .pop(fence_complete),
    .head_data(fence_slot),
    .count(fence_count));

  always_comb begin
    fence_complete = fence_count != 4'd0;
    for (int p = 0; p < 8; p++) begin
      if (fences_done[p] == 4'd0) begin
        fence_complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        fences_done[p] <= 4'd0;
      end else begin
        fences_done[p] <= fences_done[p] + 4'(done_fence[p]) - 4'(fence_complete);
      end
    end
  end

  // result port
  assign result_take = slot_filled[head_slot] && (!result_valid_register || res_ready);
  assign result_transfer = res_valid && res_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        slot_filled[i] <= 1'b0;
      end else if ((result_valid && result_slot == 3'(i)) || (fence_complete && fence_slot == 3'(i))) begin
        slot_filled[i] <= 1'b1;
      end else if (result_take && head_slot == 3'(i)) begin
        slot_filled[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 3'd0;
      result_valid_register <= 1'b0;
    end else if (result_take) begin
      head_slot <= head_slot + 3'd1;
      result_valid_register <= 1'b1;
    end else if (res_ready) begin
      result_valid_register <= 1'b0;
    end
  end

  pim_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_take),
    .scan_en(scan_en),
    .gated_clk(result_clk));

  always_ff @(posedge result_clk) begin
    res_data <= slot_data[head_slot];
  end

  assign res_valid = result_valid_register && rst_n;

  assign idle = !command_valid && queue_count == 2'd0 && !stage_valid && !issue_valid
             && results == 4'd0 && slides_in_flight == 3'd0;

endmodule
