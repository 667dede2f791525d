module pim_lane #(
  parameter int LANE = 0,
  parameter int WRITEBACK_DEPTH = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      read_enable,
  input  logic [1:0][5:0] read_word,
  input  logic [1:0]      data_valid,
  input  logic [1:0]      data_operand,
  input  logic [1:0][4:0] data_reg,
  input  logic [1:0][1:0] data_elem,
  input  logic            elem_advance,
  input  logic            take_a,
  input  logic            take_b,
  output logic            operand_a_available,
  output logic            operand_b_available,
  output logic [63:0]     operand_a,
  output logic [63:0]     operand_b,
  input  logic            control_load,
  input  logic [3:0]      next_alu_op,
  input  logic [1:0]      next_alu_sew,
  input  logic [1:0]      next_alu_a_select,
  input  logic [1:0]      next_alu_b_select,
  input  logic [63:0]     next_scalar,
  input  logic            reduce_fire,
  output logic [63:0]     alu_result,
  input  logic            writeback_push,
  input  logic            writeback_bank,
  input  logic [5:0]      writeback_word,
  input  logic [1:0]      writeback_entry,
  output logic [7:0]      writeback_fits,
  output logic [1:0]      written_valid,
  output logic [1:0][1:0] written_entry,
  input  logic            return_push,
  input  logic [4:0]      return_reg,
  input  logic [1:0]      return_elem,
  input  logic [3:0]      return_slot,
  input  logic [63:0]     return_data,
  output logic            return_written,
  output logic [3:0]      return_written_slot,
  output logic            return_priority,
  input  logic            slide_valid,
  input  logic            slide_bank,
  input  logic [5:0]      slide_word,
  input  logic [63:0]     slide_data,
  output logic            slide_written);

  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_word;
  logic [1:0][63:0] write_data;

  logic [1:0][63:0] forward_data;
  logic [1:0]       a_from;
  logic [1:0]       b_from;
  logic             a_write;
  logic             b_write;

  logic [3:0]       alu_op;
  logic [1:0]       alu_sew;
  logic [1:0]       alu_a_select;
  logic [1:0]       alu_b_select;
  logic [63:0]      execute_scalar;
  logic             control_clk;
  logic [1:0]       execute_elem;
  logic [63:0]      alu_a;
  logic [63:0]      alu_b;
  logic [63:0]      accumulator;
  logic             accumulator_clk;

  logic [2:0]       queue_count;
  logic             head_valid;
  logic             head_bank;
  logic [5:0]       head_word;
  logic [1:0]       head_entry;
  logic [63:0]      head_data;
  logic             second_valid;
  logic             second_bank;
  logic [5:0]       second_word;
  logic [1:0]       second_entry;
  logic [63:0]      second_data;
  logic             head_write;
  logic             pop_second;
  logic [2:0]       room_none;
  logic [2:0]       room_one;
  logic [2:0]       room_two;
  logic [7:0]       fits_none;
  logic [7:0]       fits_one;
  logic [7:0]       fits_two;

  logic             buffer_head_valid;
  logic [4:0]       buffer_head_reg;
  logic [1:0]       buffer_head_elem;
  logic [63:0]      buffer_head_data;
  logic [3:0]       buffer_valid;
  logic [3:0][4:0]  buffer_reg;
  logic [3:0][1:0]  buffer_elem;
  logic [3:0][63:0] buffer_data;
  logic [2:0]       return_count;
  logic             return_bank;

  logic             last_valid;
  logic [4:0]       last_reg;
  logic [1:0]       last_elem;
  logic [63:0]      last_data;
  logic             last_clk;

  logic [1:0]       bank_return_valid;
  logic [1:0]       bank_writeback_valid;
  logic [1:0][5:0]  bank_writeback_word;
  logic [1:0][63:0] bank_writeback_data;
  logic [1:0]       bank_second;
  logic [1:0]       return_grant;
  logic [1:0]       writeback_grant;
  logic [1:0]       slide_grant;

  // register banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    pim_regfile_bank u_bank (
      .clk         (clk),
      .read_enable (read_enable[b]),
      .read_word   (read_word[b]),
      .read_data   (read_data[b]),
      .write_enable(write_enable[b]),
      .write_word  (write_word[b]),
      .write_data  (write_data[b]));
  end

  // return forwarding
  // a read sees every return still in the buffer and the one written at its own sampling edge, because the
  // macro returns the old word when a read and a write of one word meet.
  always_comb
    for (int b = 0; b < 2; b++) begin
      forward_data[b] = read_data[b];
      for (int j = 0; j < 4; j++)
        if (buffer_valid[j] && buffer_reg[j] == data_reg[b] && buffer_elem[j] == data_elem[b])
          forward_data[b] = buffer_data[j];
      if (last_valid && last_reg == data_reg[b] && last_elem == data_elem[b])
        forward_data[b] = last_data;
    end

  // operand queues
  assign a_from  = data_valid & ~data_operand;
  assign b_from  = data_valid & data_operand;
  assign a_write = |a_from;
  assign b_write = |b_from;

  pim_operand_queue u_operand_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (a_write),
    .write_elem(a_from[1] ? data_elem[1] : data_elem[0]),
    .write_data(a_from[1] ? forward_data[1] : forward_data[0]),
    .take      (take_a),
    .advance   (elem_advance),
    .take_elem (execute_elem),
    .available (operand_a_available),
    .take_data (operand_a));

  pim_operand_queue u_operand_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (b_write),
    .write_elem(b_from[1] ? data_elem[1] : data_elem[0]),
    .write_data(b_from[1] ? forward_data[1] : forward_data[0]),
    .take      (take_b),
    .advance   (elem_advance),
    .take_elem (execute_elem),
    .available (operand_b_available),
    .take_data (operand_b));

  // execute controls
  // each lane keeps its own copy of the execute queue head, loaded with the sequencer's copy, so the ALU
  // controls start at flops beside the ALU.
  pim_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_load),
    .scan_en  (scan_en),
    .gated_clk(control_clk));

  always_ff @(posedge control_clk) begin
    alu_op         <= next_alu_op;
    alu_sew        <= next_alu_sew;
    alu_a_select   <= next_alu_a_select;
    alu_b_select   <= next_alu_b_select;
    execute_scalar <= next_scalar;
  end

  // the element in execution is counted here as in the sequencer, so the operand selects start at local flops
  always_ff @(posedge clk)
    if (!rst_n)
      execute_elem <= '0;
    else if (elem_advance)
      execute_elem <= execute_elem + 2'd1;

  // execute
  always_comb
    case (alu_a_select)
      2'd0:    alu_a = operand_a;
      2'd1:    alu_a = accumulator;
      default: alu_a = execute_scalar;
    endcase

  always_comb
    case (alu_b_select)
      2'd0:    alu_b = operand_b;
      2'd1:    alu_b = execute_scalar;
      2'd2:    alu_b = operand_a;
      default: alu_b = {60'd0, execute_elem, 2'(LANE)};
    endcase

  pim_alu u_alu (
    .op (alu_op),
    .sew(alu_sew),
    .a  (alu_a),
    .b  (alu_b),
    .y  (alu_result));

  pim_clock_gate u_accumulator_gate (
    .clk      (clk),
    .enable   (reduce_fire),
    .scan_en  (scan_en),
    .gated_clk(accumulator_clk));

  always_ff @(posedge accumulator_clk)
    accumulator <= execute_elem == 2'd0 ? operand_a : alu_result;

  // writeback queue
  pim_writeback_queue #(
    .DEPTH(WRITEBACK_DEPTH)
  ) u_writeback_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (writeback_push),
    .push_bank   (writeback_bank),
    .push_word   (writeback_word),
    .push_entry  (writeback_entry),
    .push_data   (alu_result),
    .pop_head    (head_write),
    .pop_second  (pop_second),
    .count       (queue_count),
    .head_valid  (head_valid),
    .head_bank   (head_bank),
    .head_word   (head_word),
    .head_entry  (head_entry),
    .head_data   (head_data),
    .second_valid(second_valid),
    .second_bank (second_bank),
    .second_word (second_word),
    .second_entry(second_entry),
    .second_data (second_data));

  // return buffer
  pim_return_buffer u_return_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (return_push),
    .push_reg   (return_reg),
    .push_elem  (return_elem),
    .push_slot  (return_slot),
    .push_data  (return_data),
    .pop        (return_written),
    .count      (return_count),
    .head_valid (buffer_head_valid),
    .head_bank  (return_bank),
    .head_reg   (buffer_head_reg),
    .head_elem  (buffer_head_elem),
    .head_slot  (return_written_slot),
    .head_data  (buffer_head_data),
    .entry_valid(buffer_valid),
    .entry_reg  (buffer_reg),
    .entry_elem (buffer_elem),
    .entry_data (buffer_data));

  // return priority threshold
  // the ECO lowers this comparison to three, so it stays a single compare on the occupancy register.
  assign return_priority = return_count >= 3'd4;

  // write candidates per bank
  assign head_write = head_valid && !(return_priority && return_bank == head_bank);

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    assign bank_return_valid[b]    = buffer_head_valid && return_bank == 1'(b);
    assign bank_second[b]          = second_valid && second_bank == 1'(b) && head_bank != 1'(b) && head_write;
    assign bank_writeback_valid[b] = (head_valid && head_bank == 1'(b)) || bank_second[b];
    assign bank_writeback_word[b]  = bank_second[b] ? second_word : head_word;
    assign bank_writeback_data[b]  = bank_second[b] ? second_data : head_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    pim_bank_arbiter u_arbiter (
      .return_valid   (bank_return_valid[b]),
      .return_priority(return_priority),
      .return_word    ({buffer_head_reg, buffer_head_elem[1]}),
      .return_data    (buffer_head_data),
      .writeback_valid(bank_writeback_valid[b]),
      .writeback_word (bank_writeback_word[b]),
      .writeback_data (bank_writeback_data[b]),
      .slide_valid    (slide_valid && slide_bank == 1'(b)),
      .slide_word     (slide_word),
      .slide_data     (slide_data),
      .return_grant   (return_grant[b]),
      .writeback_grant(writeback_grant[b]),
      .slide_grant    (slide_grant[b]),
      .write_enable   (write_enable[b]),
      .write_word     (write_word[b]),
      .write_data     (write_data[b]));
  end

  // the second write is decoded here rather than from the arbiter's grant, so the writeback room does not
  // wait for the arbiter module.
  assign pop_second     = |(bank_second & ~(bank_return_valid & {2{return_priority}}));
  assign return_written = |return_grant;
  assign slide_written  = |slide_grant;

  // writeback room
  // the room counts this cycle's writes, so it is compared for none, one and two writes from the registers
  // and the arbiter grants only select the result. Bit p of the result holds for p writes pending, and the
  // sequencer picks the bit of its own count, so the count does not travel to the lanes and back.
  assign room_none = 3'(WRITEBACK_DEPTH) - queue_count;
  assign room_one  = 3'(WRITEBACK_DEPTH) - queue_count + 3'd1;
  assign room_two  = 3'(WRITEBACK_DEPTH) - queue_count + 3'd2;

  always_comb
    for (int p = 0; p < 8; p++) begin
      fits_none[p] = room_none >= 3'(p) + 3'd2;
      fits_one[p]  = room_one >= 3'(p) + 3'd2;
      fits_two[p]  = room_two >= 3'(p) + 3'd2;
    end

  always_comb
    case ({head_write, pop_second})
      2'b00:   writeback_fits = fits_none;
      2'b11:   writeback_fits = fits_two;
      default: writeback_fits = fits_one;
    endcase

  assign written_valid[0] = head_write;
  assign written_valid[1] = pop_second;
  assign written_entry[0] = head_entry;
  assign written_entry[1] = second_entry;

  // last return write
  always_ff @(posedge clk)
    if (!rst_n)
      last_valid <= 1'b0;
    else
      last_valid <= return_written;

  pim_clock_gate u_last_gate (
    .clk      (clk),
    .enable   (return_written),
    .scan_en  (scan_en),
    .gated_clk(last_clk));

  always_ff @(posedge last_clk) begin
    last_reg  <= buffer_head_reg;
    last_elem <= buffer_head_elem;
    last_data <= buffer_head_data;
  end

endmodule
