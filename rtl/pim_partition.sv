module pim_partition #(
  parameter int QUEUE_DEPTH = 4,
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

  localparam int WRITEBACK_DEPTH = 5;
  localparam int ELEMENT_DEPTH = 5;
  localparam int DRAIN_CYCLES = READ_LATENCY + 4;

  logic                 rst_n;
  logic                 ring_reset_n;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_count;
  logic                 drain;
  logic                 row_hit_enable;
  logic                 core_idle;

  logic                 issue_valid_q;
  logic [127:0]         issue_data_q;
  logic                 issue_clk;

  logic [3:0]           port_valid;
  logic [3:0][15:0]     port_hit;
  logic [3:0]           return_valid;
  logic [3:0][3:0]      return_slot;
  logic [3:0][15:0]     return_hit;
  logic [3:0][1:0]      return_elem;
  logic [3:0][63:0]     return_data;
  logic [3:0][4:0]      return_reg;
  logic [2:0]           returns;

  logic [3:0]           return_written;
  logic [3:0][3:0]      return_written_slot;
  logic [3:0]           return_priority;

  logic [4:0]           destination;
  logic                 head_advance;
  logic [4:0]           stay_source_a;
  logic                 stay_source_a_used;
  logic [4:0]           stay_source_b;
  logic                 stay_source_b_used;
  logic [4:0]           stay_destination;
  logic                 stay_destination_used;
  logic [4:0]           advance_source_a;
  logic                 advance_source_a_used;
  logic [4:0]           advance_source_b;
  logic                 advance_source_b_used;
  logic [4:0]           advance_destination;
  logic                 advance_destination_used;
  logic                 source_hold;
  logic                 source_release;
  logic                 destination_hold;
  logic                 slot_available;
  logic [3:0]           free_slot;
  logic                 allocate_ready;
  logic                 allocate_credit;
  logic                 slots_busy;

  logic [1:0]           read_enable;
  logic [1:0][5:0]      read_word;
  logic [1:0]           data_valid;
  logic [1:0]           data_operand;
  logic [1:0][4:0]      data_reg;
  logic [1:0][1:0]      data_elem;
  logic [3:0]           operand_a_available;
  logic [3:0]           operand_b_available;
  logic [3:0][63:0]     operand_a;
  logic [3:0][63:0]     operand_b;
  logic                 take_a;
  logic                 take_b;
  logic [1:0]           execute_elem;
  logic                 elem_advance;
  logic [3:0]           alu_op;
  logic [1:0]           alu_sew;
  logic                 control_load;
  logic [3:0]           next_alu_op;
  logic [1:0]           next_alu_sew;
  logic [1:0]           next_alu_a_select;
  logic [1:0]           next_alu_b_select;
  logic [63:0]          next_scalar;
  logic [1:0]           next_scale;
  logic [27:0]          next_base;
  logic                 reduce_fire;
  logic                 reduction_capture;
  logic [3:0][63:0]     alu_result;
  logic                 writeback_push;
  logic                 writeback_bank;
  logic [5:0]           writeback_word;
  logic [1:0]           writeback_entry;
  logic [3:0][7:0]      writeback_fits;
  logic [3:0][1:0]      written_valid;
  logic [3:0][1:0][1:0] written_entry;

  logic                 element_push;
  logic                 element_write;
  logic                 element_last;
  logic [3:0]           element_slot;
  logic [7:0]           element_mask;
  logic [2:0]           element_room;
  logic                 element_leaving;
  logic                 element_empty;
  logic                 elem_valid;
  logic                 elem_ready;
  logic                 elem_write;
  logic                 elem_last;
  logic [3:0][27:0]     elem_addr;
  logic [3:0][7:0]      elem_tag;
  logic [3:0][63:0]     elem_data;
  logic [7:0]           elem_mask;
  logic                 request_idle;
  logic [3:0]           request_valid;

  logic                 reduction_valid;
  logic                 reduction_busy;

  logic                 slide_emit;
  logic [1:0]           slide_lane;
  logic [3:0]           slide_elem;
  logic                 slide_emit_room;
  logic                 slide_start;
  logic                 slide_active;
  logic [4:0]           slide_vd;
  logic                 slide_out_valid_q;
  logic                 slide_in_ready_q;
  logic                 slide_write_valid;
  logic [1:0]           slide_write_lane;
  logic                 slide_write_bank;
  logic [5:0]           slide_write_word;
  logic [63:0]          slide_write_data;
  logic [3:0]           slide_written;
  logic                 slide_busy;

  logic                 done_credit_q;
  logic                 done_fence_q;
  logic                 units_idle;

  // boundary resets
  pim_reset_sync #(
    .STAGES(1)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(rst_n));

  pim_reset_sync #(
    .STAGES(1)
  ) u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_reset_n));

  // drain window after the core reset
  always_ff @(posedge core_clk)
    if (!rst_n)
      drain_count <= ($clog2(DRAIN_CYCLES+1))'(DRAIN_CYCLES);
    else if (drain_count != '0)
      drain_count <= drain_count - 1'b1;

  assign drain = drain_count != '0;

  // command port register
  always_ff @(posedge core_clk)
    if (!rst_n)
      issue_valid_q <= 1'b0;
    else
      issue_valid_q <= issue_valid;

  pim_clock_gate u_issue_gate (
    .clk      (core_clk),
    .enable   (issue_valid),
    .scan_en  (scan_en),
    .gated_clk(issue_clk));

  always_ff @(posedge issue_clk)
    issue_data_q <= issue_data;

  // returns
  pim_return_port u_return_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .accept    (!drain),
    .ret_valid (pc_ret_valid),
    .ret_tag   (pc_ret_tag),
    .ret_data  (pc_ret_data),
    .port_valid(port_valid),
    .port_hit  (port_hit),
    .lane_valid(return_valid),
    .lane_slot (return_slot),
    .lane_hit  (return_hit),
    .lane_elem (return_elem),
    .lane_data (return_data),
    .returns   (returns));

  pim_completion_tracker u_completion_tracker (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .port_hit                (port_hit),
    .lookup_hit              (return_hit),
    .lookup_dest             (return_reg),
    .written                 (return_written),
    .written_slot            (return_written_slot),
    .allocate_ready          (allocate_ready),
    .allocate_credit         (allocate_credit),
    .allocate_dest           (destination),
    .slot_available          (slot_available),
    .free_slot               (free_slot),
    .head_advance            (head_advance),
    .stay_source_a           (stay_source_a),
    .stay_source_a_used      (stay_source_a_used),
    .stay_source_b           (stay_source_b),
    .stay_source_b_used      (stay_source_b_used),
    .stay_destination        (stay_destination),
    .stay_destination_used   (stay_destination_used),
    .advance_source_a        (advance_source_a),
    .advance_source_a_used   (advance_source_a_used),
    .advance_source_b        (advance_source_b),
    .advance_source_b_used   (advance_source_b_used),
    .advance_destination     (advance_destination),
    .advance_destination_used(advance_destination_used),
    .source_hold             (source_hold),
    .source_release          (source_release),
    .destination_hold        (destination_hold),
    .busy                    (slots_busy));

  // sequencer
  pim_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .command_valid      (issue_valid_q),
    .command_data       (issue_data_q),
    .done_credit        (done_credit_q),
    .done_fence         (done_fence_q),
    .idle               (core_idle),
    .destination             (destination),
    .head_advance            (head_advance),
    .stay_source_a           (stay_source_a),
    .stay_source_a_used      (stay_source_a_used),
    .stay_source_b           (stay_source_b),
    .stay_source_b_used      (stay_source_b_used),
    .stay_destination        (stay_destination),
    .stay_destination_used   (stay_destination_used),
    .advance_source_a        (advance_source_a),
    .advance_source_a_used   (advance_source_a_used),
    .advance_source_b        (advance_source_b),
    .advance_source_b_used   (advance_source_b_used),
    .advance_destination     (advance_destination),
    .advance_destination_used(advance_destination_used),
    .source_hold        (source_hold),
    .source_release     (source_release),
    .destination_hold   (destination_hold),
    .slot_available     (slot_available),
    .free_slot          (free_slot),
    .allocate_ready     (allocate_ready),
    .allocate_credit    (allocate_credit),
    .slots_busy         (slots_busy),
    .written_valid      (written_valid),
    .written_entry      (written_entry),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .data_valid         (data_valid),
    .data_operand       (data_operand),
    .data_reg           (data_reg),
    .data_elem          (data_elem),
    .operand_a_available(operand_a_available[0]),
    .operand_b_available(operand_b_available[0]),
    .take_a             (take_a),
    .take_b             (take_b),
    .execute_elem       (execute_elem),
    .elem_advance       (elem_advance),
    .alu_op             (alu_op),
    .alu_sew            (alu_sew),
    .control_load       (control_load),
    .next_alu_op        (next_alu_op),
    .next_alu_sew       (next_alu_sew),
    .next_alu_a_select  (next_alu_a_select),
    .next_alu_b_select  (next_alu_b_select),
    .next_scalar        (next_scalar),
    .next_scale         (next_scale),
    .next_base          (next_base),
    .reduce_fire        (reduce_fire),
    .reduction_capture  (reduction_capture),
    .writeback_push     (writeback_push),
    .writeback_bank     (writeback_bank),
    .writeback_word     (writeback_word),
    .writeback_entry    (writeback_entry),
    .writeback_fits     (writeback_fits),
    .return_priority    (return_priority),
    .element_push       (element_push),
    .element_write      (element_write),
    .element_last       (element_last),
    .element_slot       (element_slot),
    .element_mask       (element_mask),
    .element_room       (element_room),
    .element_leaving    (element_leaving),
    .slide_emit         (slide_emit),
    .slide_lane         (slide_lane),
    .slide_elem         (slide_elem),
    .slide_emit_room    (slide_emit_room),
    .slide_start        (slide_start),
    .slide_active       (slide_active),
    .slide_vd           (slide_vd),
    .units_idle         (units_idle));

  // lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    pim_lane #(
      .LANE           (l),
      .WRITEBACK_DEPTH(WRITEBACK_DEPTH)
    ) u_lane (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .read_enable        (read_enable),
      .read_word          (read_word),
      .data_valid         (data_valid),
      .data_operand       (data_operand),
      .data_reg           (data_reg),
      .data_elem          (data_elem),
      .elem_advance       (elem_advance),
      .take_a             (take_a),
      .take_b             (take_b),
      .operand_a_available(operand_a_available[l]),
      .operand_b_available(operand_b_available[l]),
      .operand_a          (operand_a[l]),
      .operand_b          (operand_b[l]),
      .control_load       (control_load),
      .next_alu_op        (next_alu_op),
      .next_alu_sew       (next_alu_sew),
      .next_alu_a_select  (next_alu_a_select),
      .next_alu_b_select  (next_alu_b_select),
      .next_scalar        (next_scalar),
      .reduce_fire        (reduce_fire),
      .alu_result         (alu_result[l]),
      .writeback_push     (writeback_push),
      .writeback_bank     (writeback_bank),
      .writeback_word     (writeback_word),
      .writeback_entry    (writeback_entry),
      .writeback_fits     (writeback_fits[l]),
      .written_valid      (written_valid[l]),
      .written_entry      (written_entry[l]),
      .return_push        (return_valid[l]),
      .return_reg         (return_reg[l]),
      .return_elem        (return_elem[l]),
      .return_slot        (return_slot[l]),
      .return_data        (return_data[l]),
      .return_written     (return_written[l]),
      .return_written_slot(return_written_slot[l]),
      .return_priority    (return_priority[l]),
      .slide_valid        (slide_write_valid && slide_write_lane == 2'(l)),
      .slide_bank         (slide_write_bank),
      .slide_word         (slide_write_word),
      .slide_data         (slide_write_data),
      .slide_written      (slide_written[l]));
  end

  // address generation
  pim_address_generator #(
    .DEPTH(ELEMENT_DEPTH)
  ) u_address_generator (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (element_push),
    .push_write  (element_write),
    .push_last   (element_last),
    .push_elem   (execute_elem),
    .push_slot   (element_slot),
    .control_load(control_load),
    .next_scale  (next_scale),
    .next_base   (next_base),
    .push_mask   (element_mask),
    .push_index  (operand_b),
    .push_data   (operand_a),
    .room        (element_room),
    .leaving     (element_leaving),
    .empty       (element_empty),
    .elem_valid  (elem_valid),
    .elem_ready  (elem_ready),
    .elem_write  (elem_write),
    .elem_last   (elem_last),
    .elem_addr   (elem_addr),
    .elem_tag    (elem_tag),
    .elem_data   (elem_data),
    .elem_mask   (elem_mask));

  pim_req_path #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_req_path (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .drain         (drain),
    .row_hit_enable(row_hit_enable),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_write    (elem_write),
    .elem_last     (elem_last),
    .elem_addr     (elem_addr),
    .elem_tag      (elem_tag),
    .elem_data     (elem_data),
    .elem_mask     (elem_mask),
    .idle          (request_idle),
    .pc_req_valid  (request_valid),
    .pc_req_ready  (pc_req_ready),
    .pc_req_write  (pc_req_write),
    .pc_req_addr   (pc_req_addr),
    .pc_req_tag    (pc_req_tag),
    .pc_req_data   (pc_req_data),
    .pc_req_mask   (pc_req_mask));

  // reduction and slide ports
  pim_reduction_port u_reduction_port (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture    (reduction_capture),
    .capture_op (alu_op),
    .capture_sew(alu_sew),
    .lane_value (alu_result),
    .red_valid  (reduction_valid),
    .red_data   (red_data),
    .busy       (reduction_busy));

  pim_slide_port u_slide_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .emit           (slide_emit),
    .emit_elem      (slide_elem),
    .emit_data      (operand_a[slide_lane]),
    .emit_room      (slide_emit_room),
    .slide_out_valid(slide_out_valid_q),
    .slide_out_ready(slide_out_ready),
    .slide_out_elem (slide_out_elem),
    .slide_out_data (slide_out_data),
    .start          (slide_start),
    .start_vd       (destination),
    .active         (slide_active),
    .vd             (slide_vd),
    .slide_in_valid (slide_in_valid),
    .slide_in_ready (slide_in_ready_q),
    .slide_in_skip  (slide_in_skip),
    .slide_in_elem  (slide_in_elem),
    .slide_in_data  (slide_in_data),
    .write_valid    (slide_write_valid),
    .write_lane     (slide_write_lane),
    .write_bank     (slide_write_bank),
    .write_word     (slide_write_word),
    .write_data     (slide_write_data),
    .write_done     (slide_written[slide_write_lane]),
    .busy           (slide_busy));

  assign units_idle = element_empty && request_idle && !reduction_busy && !slide_busy;

  // ring node
  pim_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .core_idle          (core_idle),
    .core_returns       (returns),
    .core_row_hit_enable(row_hit_enable));

  // no transfer while the boundary reset is asserted
  assign pc_req_valid    = request_valid & {4{rst_n}};
  assign slide_out_valid = slide_out_valid_q && rst_n;
  assign slide_in_ready  = slide_in_ready_q && rst_n;
  assign red_valid       = reduction_valid && rst_n;
  assign done_credit     = done_credit_q && rst_n;
  assign done_fence      = done_fence_q && rst_n;

  assign scan_out = '0;

endmodule
