module pim_partition #(
  parameter int QUEUE_DEPTH = 8,
  parameter int READ_LATENCY = 32
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  output logic [3:0]   pc_req_valid,
  input  logic [3:0]   pc_req_ready,
  output logic [3:0]   pc_req_write,
  output logic [111:0] pc_req_addr,
  output logic [31:0]  pc_req_tag,
  output logic [255:0] pc_req_data,
  output logic [31:0]  pc_req_mask,
  input  logic [3:0]   pc_ret_valid,
  input  logic [31:0]  pc_ret_tag,
  input  logic [255:0] pc_ret_data,
  input  logic         issue_valid,
  input  logic [127:0] issue_data,
  output logic         done_credit,
  output logic         done_fence,
  output logic         red_valid,
  output logic [63:0]  red_data,
  output logic         slide_out_valid,
  input  logic         slide_out_ready,
  output logic [3:0]   slide_out_elem,
  output logic [63:0]  slide_out_data,
  input  logic         slide_in_valid,
  output logic         slide_in_ready,
  input  logic         slide_in_skip,
  input  logic [3:0]   slide_in_elem,
  input  logic [63:0]  slide_in_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out);

  import top_model_pkg::*;

  int           index;
  int           errors;
  int           issued;
  int           slide_skew;
  logic         full_rate;
  logic         core_reset_n;
  logic         ring_reset_n;
  logic         issue_valid_register;
  logic [127:0] issue_data_register;
  logic [127:0] queue [$];
  logic [127:0] current;
  logic [127:0] next_command;
  logic [63:0]  iota_scalar;
  logic         executing;
  int           delay;
  int           reduction_ordinal;
  int           slide_ordinal;
  int           next_send;
  int           sent;
  int           received;
  logic [15:0]  received_mask;
  logic [31:0]  random;
  logic         is_slide;
  logic         core_idle;
  logic [2:0]   core_returns;
  logic         row_hit_enable;

  initial begin
    string name;
    name = $sformatf("%m");
    index = -1;
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_part") begin
        index = name.getc(i + 6) - "0";
      end
    end
    errors = 0;
    issued = 0;
    slide_skew = 0;
    void'($value$plusargs("slide_skew=%d", slide_skew));
    full_rate = $test$plusargs("full_rate");
  end

  assign pc_req_valid = '0;
  assign pc_req_write = '0;
  assign pc_req_addr = '0;
  assign pc_req_tag = '0;
  assign pc_req_data = '0;
  assign pc_req_mask = '0;
  assign scan_out = '0;

  pim_reset_sync #(.STAGES(1)) u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(core_reset_n));
  pim_reset_sync #(.STAGES(1)) u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_n_out(ring_reset_n));

  assign is_slide = current[5:0] == 6'h38 || current[5:0] == 6'h39;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      issue_valid_register <= 1'b0;
      queue.delete();
      executing <= 1'b0;
      done_credit <= 1'b0;
      done_fence <= 1'b0;
      red_valid <= 1'b0;
      slide_out_valid <= 1'b0;
      slide_in_ready <= 1'b0;
      reduction_ordinal <= 0;
      slide_ordinal <= 0;
      random <= 32'h1234_5678 ^ 32'(index * 7919 + 1);
      core_returns <= 3'd0;
    end else begin
      random <= {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
      issue_valid_register <= issue_valid;
      issue_data_register <= issue_data;
      done_credit <= 1'b0;
      done_fence <= 1'b0;
      red_valid <= 1'b0;
      core_returns <= 3'd0;
      if (issue_valid_register) begin
        queue.push_back(issue_data_register);
        if (issue_data_register[5:0] == 6'h11) begin
          iota_scalar <= issue_data_register[127:64];
        end
        issued <= issued + 1;
        if (queue.size() > 4) begin
          errors <= errors + 1;
          $display("partition %0d: issue queue overflow", index);
        end
      end

      // start the next command
      if (!executing && queue.size() != 0) begin
        next_command = queue.pop_front();
        current <= next_command;
        done_credit <= 1'b1;
        core_returns <= 3'd1;
        executing <= 1'b1;
        delay <= 1 + 32'(random[2:0]);
        next_send <= 0;
        sent <= 0;
        received <= 0;
        received_mask <= '0;
        if (next_command[5:0] == 6'h3F) begin
          done_fence <= 1'b1;
          executing <= 1'b0;
        end
        if (next_command[5:0] == 6'h38 || next_command[5:0] == 6'h39) begin
          delay <= (index == 3) ? slide_skew : 32'(random[1:0]);
        end
      end

      // ordinary command
      if (executing && !is_slide) begin
        if (delay > 0) begin
          delay <= delay - 1;
        end else begin
          executing <= 1'b0;
          if (current[5:3] == 3'b110) begin
            red_valid <= 1'b1;
            red_data <= partial_value(index, reduction_ordinal, current[15:11]);
            reduction_ordinal <= reduction_ordinal + 1;
          end
        end
      end

      // slide sources
      if (executing && is_slide) begin
        if (delay > 0) begin
          delay <= delay - 1;
        end
        if (slide_out_valid && slide_out_ready) begin
          sent <= sent + 1;
        end
        if (!slide_out_valid || slide_out_ready) begin
          if (delay == 0 && next_send < 16 && (full_rate || random[4:3] != 2'd0)) begin
            slide_out_valid <= 1'b1;
            slide_out_elem <= 4'(next_send);
            slide_out_data <= slide_value(slide_ordinal, 16 * index + next_send);
            next_send <= next_send + 1;
          end else begin
            slide_out_valid <= 1'b0;
          end
        end
        slide_in_ready <= received < 16 && (full_rate || random[7:5] != 3'd0);
        if (slide_in_valid && slide_in_ready) begin
          check_destination();
          received <= received + 1;
        end
        if (sent == 16 && received == 16) begin
          executing <= 1'b0;
          slide_in_ready <= 1'b0;
          slide_ordinal <= slide_ordinal + 1;
        end
      end else begin
        if (slide_in_valid && slide_in_ready) begin
          errors <= errors + 1;
          $display("partition %0d: slide element outside a slide", index);
        end
      end
    end
  end

  task automatic check_destination();
    int element;
    int amount;
    logic down;
    element = 16 * index + int'(slide_in_elem);
    amount = int'(current[70:64]);
    down = current[0];
    if (received_mask[slide_in_elem]) begin
      errors <= errors + 1;
      $display("partition %0d: element %0d received twice", index, slide_in_elem);
    end
    received_mask[slide_in_elem] <= 1'b1;
    if (!down && element < amount) begin
      if (!slide_in_skip) begin
        errors <= errors + 1;
        $display("partition %0d: element %0d should be skipped (k %0d)", index, element, amount);
      end
    end else if (down && element + amount >= 128) begin
      if (slide_in_skip || slide_in_data != 64'd0) begin
        errors <= errors + 1;
        $display("partition %0d: element %0d should be zero (k %0d)", index, element, amount);
      end
    end else begin
      if (slide_in_skip || slide_in_data != slide_value(slide_ordinal, down ? element + amount : element - amount)) begin
        errors <= errors + 1;
        $display("partition %0d: element %0d has %h skip %0d (k %0d down %0d)", index, element, slide_in_data, slide_in_skip, amount, down);
      end
    end
  endtask

  assign core_idle = !executing && queue.size() == 0;

  pim_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_idle(core_idle),
    .core_returns(core_returns),
    .core_row_hit_enable(row_hit_enable));

endmodule
