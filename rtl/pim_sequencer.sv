module pim_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 command_valid,
  input  logic [127:0]         command_data,
  output logic                 done_credit,
  output logic                 done_fence,
  output logic                 idle,
  output logic [4:0]           destination,
  output logic                 head_advance,
  output logic [4:0]           stay_source_a,
  output logic                 stay_source_a_used,
  output logic [4:0]           stay_source_b,
  output logic                 stay_source_b_used,
  output logic [4:0]           stay_destination,
  output logic                 stay_destination_used,
  output logic [4:0]           advance_source_a,
  output logic                 advance_source_a_used,
  output logic [4:0]           advance_source_b,
  output logic                 advance_source_b_used,
  output logic [4:0]           advance_destination,
  output logic                 advance_destination_used,
  input  logic                 source_hold,
  input  logic                 source_release,
  input  logic                 destination_hold,
  input  logic                 slot_available,
  input  logic [3:0]           free_slot,
  output logic                 allocate_ready,
  output logic                 allocate_credit,
  input  logic                 slots_busy,
  input  logic [3:0][1:0]      written_valid,
  input  logic [3:0][1:0][1:0] written_entry,
  output logic [1:0]           read_enable,
  output logic [1:0][5:0]      read_word,
  output logic [1:0]           data_valid,
  output logic [1:0]           data_operand,
  output logic [1:0][4:0]      data_reg,
  output logic [1:0][1:0]      data_elem,
  input  logic                 operand_a_available,
  input  logic                 operand_b_available,
  output logic                 take_a,
  output logic                 take_b,
  output logic [1:0]           execute_elem,
  output logic                 elem_advance,
  output logic [3:0]           alu_op,
  output logic [1:0]           alu_sew,
  output logic                 control_load,
  output logic [3:0]           next_alu_op,
  output logic [1:0]           next_alu_sew,
  output logic [1:0]           next_alu_a_select,
  output logic [1:0]           next_alu_b_select,
  output logic [63:0]          next_scalar,
  output logic [1:0]           next_scale,
  output logic [27:0]          next_base,
  output logic                 reduce_fire,
  output logic                 reduction_capture,
  output logic                 writeback_push,
  output logic                 writeback_bank,
  output logic [5:0]           writeback_word,
  output logic [1:0]           writeback_entry,
  input  logic [3:0][7:0]      writeback_fits,
  input  logic [3:0]           return_priority,
  output logic                 element_push,
  output logic                 element_write,
  output logic                 element_last,
  output logic [3:0]           element_slot,
  output logic [7:0]           element_mask,
  input  logic [2:0]           element_room,
  input  logic                 element_leaving,
  output logic                 slide_emit,
  output logic [1:0]           slide_lane,
  output logic [3:0]           slide_elem,
  input  logic                 slide_emit_room,
  output logic                 slide_start,
  input  logic                 slide_active,
  input  logic [4:0]           slide_vd,
  input  logic                 units_idle);

  typedef struct packed {
    logic        alu;
    logic        splat;
    logic        iota;
    logic        gather;
    logic        scatter;
    logic        reduce;
    logic        slide;
    logic        fence;
    logic        writes;
    logic        elements;
    logic        steps;
    logic        dest_used;
    logic        uses_a;
    logic        uses_b;
    logic        sx;
    logic [3:0]  alu_op;
    logic [1:0]  sew;
    logic [1:0]  scale;
    logic [7:0]  mask;
    logic [4:0]  vd;
    logic [4:0]  vs1;
    logic [4:0]  vs2;
    logic [63:0] scalar;
  } command_t;

  typedef struct packed {
    logic        writes;
    logic        no_operand;
    logic        element;
    logic        scatter;
    logic        reduce;
    logic        slide;
    logic        take_a;
    logic        take_b;
    logic [3:0]  alu_op;
    logic [1:0]  sew;
    logic [1:0]  a_select;
    logic [1:0]  b_select;
    logic [63:0] scalar;
    logic [1:0]  scale;
    logic [7:0]  mask;
    logic [4:0]  vd;
    logic [3:0]  slot;
    logic [1:0]  entry;
  } execute_t;

  function automatic command_t decode(input logic [127:0] data);
    command_t   c;
    logic [5:0] op;
    logic [63:0] s;
    op = data[5:0];
    s  = data[127:64];
    c.alu     = op >= 6'h01 && op <= 6'h0C;
    c.splat   = op == 6'h10;
    c.iota    = op == 6'h11;
    c.gather  = op == 6'h20;
    c.scatter = op == 6'h21;
    c.reduce  = op[5:3] == 3'b110;
    c.slide   = op == 6'h38 || op == 6'h39;
    c.fence   = op == 6'h3F;
    c.sx      = data[26];
    c.uses_a  = c.alu || c.scatter || c.reduce || c.slide;
    c.uses_b  = (c.alu && !c.sx) || c.gather || c.scatter;
    c.writes    = c.alu || c.splat || c.iota;
    c.elements  = c.gather || (c.scatter && data[39:32] != 8'd0);
    c.steps     = c.writes || c.gather || c.scatter || c.reduce || c.slide;
    c.dest_used = c.writes || c.gather || c.slide;
    c.sew     = c.iota ? 2'd3 : data[22:21];
    c.scale   = data[28:27];
    c.mask    = data[39:32];
    c.vd      = data[10:6];
    c.vs1     = data[15:11];
    c.vs2     = data[20:16];
    if (c.reduce)
      c.alu_op = op[2:0] == 3'd0 ? 4'd1 : 4'(op[2:0]) + 4'd2;
    else if (c.splat)
      c.alu_op = 4'd4;
    else if (c.iota)
      c.alu_op = 4'd1;
    else
      c.alu_op = op[3:0];
    // the scalar operand of an ALU operation is its low sew bits repeated
    if (c.alu && c.sx)
      case (data[22:21])
        2'd0:    c.scalar = {8{s[7:0]}};
        2'd1:    c.scalar = {4{s[15:0]}};
        2'd2:    c.scalar = {2{s[31:0]}};
        default: c.scalar = s;
      endcase
    else
      c.scalar = s;
    return c;
  endfunction

  command_t    head;
  command_t    head_stay;
  command_t    head_next;
  logic        head_valid;
  logic        head_pop;
  execute_t    start_entry;
  execute_t    x;
  execute_t    x_second;
  execute_t    x_next;
  logic        x_clk;
  logic        x_second_clk;
  logic        execute_valid;
  logic        execute_full;
  logic        execute_pop;

  logic [1:0]  step;
  logic        at_start;
  logic        head_steps;
  logic        head_writes;
  logic        head_elements;
  logic        hazard;
  logic        other_hazard;
  logic        resource;
  logic        credit;
  logic [3:0]  lanes_fit;
  logic        elements_fit;
  logic        release_now;
  logic        release_pending;
  logic        head_ready;
  logic        start_clear;
  logic        slide_clear;
  logic        step_grant;
  logic        grant;
  logic        start;
  logic        fence_done;
  logic        skip;
  logic        older_done;

  logic        busy_a;
  logic        busy_b;
  logic        busy_d;
  logic        entry_available;
  logic [1:0]  free_entry;
  logic        writes_busy;

  logic [1:0]  a_elem;
  logic        a_bank;
  logic [1:0]  b_elem;
  logic        b_bank;
  logic [1:0]  a_here;
  logic [1:0]  b_here;

  logic [2:0]  pending_writes;
  logic [2:0]  pending_elements;
  logic        slide_row_busy;
  logic        slide_in_execute;

  logic [1:0]  x_elem;
  logic [1:0]  x_lane;
  logic        fire;
  logic        row_end;
  logic        x_last;

  // issue queue
  pim_command_queue #(
    .DEPTH        (4),
    .WIDTH        ($bits(command_t)),
    .HEAD_REGISTER(1'b1)
  ) u_issue_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (command_valid),
    .push_data   (decode(command_data)),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_data   (head),
    .stay_data   (head_stay),
    .advance_data(head_next),
    .full        ());

  // command at the head
  assign at_start      = step == 2'd0;
  assign head_writes   = head.writes;
  assign head_elements = head.elements;
  assign head_steps    = head.steps;
  assign destination   = head.vd;

  // head after this edge, for the registered hazard checks
  assign head_advance = head_pop;

  assign stay_source_a            = head_stay.vs1;
  assign stay_source_a_used       = head_stay.uses_a;
  assign stay_source_b            = head_stay.vs2;
  assign stay_source_b_used       = head_stay.uses_b;
  assign stay_destination         = head_stay.vd;
  assign stay_destination_used    = head_stay.dest_used;
  assign advance_source_a         = head_next.vs1;
  assign advance_source_a_used    = head_next.uses_a;
  assign advance_source_b         = head_next.vs2;
  assign advance_source_b_used    = head_next.uses_b;
  assign advance_destination      = head_next.vd;
  assign advance_destination_used = head_next.dest_used;

  pim_write_tracker u_write_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (start && head_writes),
    .allocate_reg   (head.vd),
    .entry_available(entry_available),
    .free_entry     (free_entry),
    .written_valid  (written_valid),
    .written_entry  (written_entry),
    .head_advance   (head_pop),
    .stay_query_a   (head_stay.vs1),
    .stay_query_b   (head_stay.vs2),
    .stay_query_d   (head_stay.vd),
    .advance_query_a(head_next.vs1),
    .advance_query_b(head_next.vs2),
    .advance_query_d(head_next.vd),
    .busy_a         (busy_a),
    .busy_b         (busy_b),
    .busy_d         (busy_d),
    .busy           (writes_busy));

  // hazards
  // ALU results to one register leave the lane in order, so only gathers and slides wait for older ALU writes
  // to their destination.
  assign other_hazard = destination_hold
                     || (head.uses_a && busy_a)
                     || (head.uses_b && busy_b)
                     || ((head.gather || head.slide) && busy_d)
                     || (slide_active && (head.slide
                                          || (head.uses_a && head.vs1 == slide_vd)
                                          || (head.uses_b && head.vs2 == slide_vd)
                                          || (head.dest_used && head.vd == slide_vd)));

  assign hazard = source_hold || other_hazard;

  assign resource = execute_full
                 || slide_in_execute
                 || (head_writes && !entry_available)
                 || (head.gather && !slot_available)
                 || (head.slide && execute_valid);

  // operand read stalls
  // every element read is sure of its place downstream, with one entry kept back for the release read, and
  // a lane whose return buffer has the write priority takes no new operand read. Each lane compares its own
  // writeback room, and the element queue's room is compared with and without this cycle's pop, which
  // arrives late and only selects.
  assign elements_fit = element_leaving ? element_room + 3'd1 >= pending_elements + 3'd2
                                        : element_room >= pending_elements + 3'd2;

  always_comb
    for (int l = 0; l < 4; l++)
      lanes_fit[l] = writeback_fits[l][pending_writes];

  assign credit = (!head_writes || &lanes_fit)
               && (!head_elements || elements_fit)
               && !(|return_priority && (head.uses_a || head.uses_b));

  // release
  // only the first step sees the hold and release terms, so the later steps and the pop are kept apart from
  // the release path.
  assign release_now = source_release && !source_hold;

  assign head_ready  = head_valid && head_steps && !(head.slide && slide_row_busy);
  assign start_clear = head_ready && at_start && !other_hazard && !resource;
  assign step_grant  = head_ready && !at_start && credit;

  assign start = start_clear && !source_hold && (credit || release_pending || source_release);
  assign grant = start || step_grant;

  assign allocate_ready  = start_clear && head.gather;
  assign allocate_credit = credit || release_pending;

  // slide start
  // a slide neither writes nor pushes elements, and a non-empty execute queue already holds it back, so
  // its start is repeated here without the writeback room and away from the loaded start net.
  assign slide_clear = head_valid && head.slide && at_start && !slide_row_busy && !slide_in_execute
                    && !execute_valid && !other_hazard;
  assign slide_start = slide_clear && !source_hold && (!(|return_priority) || release_pending || source_release);

  assign fence_done = head_valid && head.fence && older_done;
  assign skip       = head_valid && !head_steps && !head.fence;
  assign head_pop   = (step_grant && step == 2'd3) || fence_done || skip;

  always_ff @(posedge clk)
    if (!rst_n) begin
      step            <= '0;
      release_pending <= 1'b0;
      done_credit     <= 1'b0;
      done_fence      <= 1'b0;
    end else begin
      if (grant)
        step <= step + 2'd1;
      release_pending <= head_valid && at_start && !start && (release_now || release_pending);
      done_credit     <= head_pop;
      done_fence      <= fence_done;
    end

  // read plan
  // two sources of one parity share a bank at every element, so the second source is read in the order
  // 1, 0, 3, 2 and the operand queues put the elements back together.
  assign a_elem = step;
  assign a_bank = a_elem[0] ^ head.vs1[0];
  assign b_elem = (head.uses_a && head.vs1[0] == head.vs2[0]) ? {step[1], ~step[0]} : step;
  assign b_bank = b_elem[0] ^ head.vs2[0];

  always_comb
    for (int k = 0; k < 2; k++) begin
      a_here[k]      = head.uses_a && a_bank == 1'(k);
      b_here[k]      = head.uses_b && b_bank == 1'(k);
      read_enable[k] = grant && (a_here[k] || b_here[k]);
      read_word[k]   = a_here[k] ? {head.vs1, a_elem[1]} : {head.vs2, b_elem[1]};
    end

  // data stage
  always_ff @(posedge clk)
    if (!rst_n)
      data_valid <= '0;
    else
      data_valid <= read_enable;

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      data_operand[k] <= !a_here[k];
      data_reg[k]     <= a_here[k] ? head.vs1 : head.vs2;
      data_elem[k]    <= a_here[k] ? a_elem : b_elem;
    end

  // execute queue
  always_comb begin
    start_entry.writes     = head_writes;
    start_entry.no_operand = head.splat || head.iota;
    start_entry.element    = head_elements;
    start_entry.scatter    = head.scatter;
    start_entry.reduce     = head.reduce;
    start_entry.slide      = head.slide;
    start_entry.take_a     = head.uses_a;
    start_entry.take_b     = head.uses_b;
    start_entry.alu_op     = head.alu_op;
    start_entry.sew        = head.sew;
    start_entry.scalar     = head.scalar;
    start_entry.scale      = head.scale;
    start_entry.mask       = head.mask;
    start_entry.vd         = head.vd;
    start_entry.slot       = free_slot;
    start_entry.entry      = free_entry;
    if (head.reduce)
      start_entry.a_select = 2'd1;
    else if (head.alu)
      start_entry.a_select = 2'd0;
    else
      start_entry.a_select = 2'd2;
    if (head.reduce)
      start_entry.b_select = 2'd2;
    else if (head.iota)
      start_entry.b_select = 2'd3;
    else if (head.splat || head.sx)
      start_entry.b_select = 2'd1;
    else
      start_entry.b_select = 2'd0;
  end

  // execute queue
  // the head entry loads whenever it is empty or pops, so the lanes and the address generator can keep
  // copies of its controls in their own flops. An empty head takes the start entry every cycle, and
  // nothing fires from it before a start.
  assign control_load = !execute_valid || execute_pop;
  assign x_next       = execute_full ? x_second : start_entry;

  always_ff @(posedge clk)
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_full  <= 1'b0;
    end else begin
      execute_valid <= (execute_valid && !execute_pop) || execute_full || start;
      execute_full  <= (execute_full && !execute_pop) || (start && execute_valid && !execute_pop);
    end

  pim_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (control_load),
    .scan_en  (scan_en),
    .gated_clk(x_clk));

  always_ff @(posedge x_clk)
    x <= x_next;

  pim_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(x_second_clk));

  always_ff @(posedge x_second_clk)
    x_second <= start_entry;

  assign next_alu_op       = x_next.alu_op;
  assign next_alu_sew      = x_next.sew;
  assign next_alu_a_select = x_next.a_select;
  assign next_alu_b_select = x_next.b_select;
  assign next_scalar       = x_next.scalar;
  assign next_scale        = x_next.scale;
  assign next_base         = x_next.scalar[27:0];

  // execute stage
  // operations without operands run only on elements already granted, so the credit counts stay exact.
  assign row_end = !x.slide || x_lane == 2'd3;
  assign x_last  = x_elem == 2'd3 && row_end;
  assign fire    = execute_valid
                && (!x.take_a || operand_a_available)
                && (!x.take_b || operand_b_available)
                && (!x.no_operand || pending_writes != 3'd0)
                && (!x.slide || slide_emit_room);

  assign execute_pop  = fire && x_last;
  assign take_a       = fire && x.take_a && row_end;
  assign take_b       = fire && x.take_b;
  assign execute_elem = x_elem;
  assign elem_advance = fire && row_end;

  always_ff @(posedge clk)
    if (!rst_n) begin
      x_elem           <= '0;
      x_lane           <= '0;
      pending_writes   <= '0;
      pending_elements <= '0;
      slide_row_busy   <= 1'b0;
      slide_in_execute <= 1'b0;
    end else begin
      if (elem_advance)
        x_elem <= x_elem + 2'd1;
      if (fire && x.slide)
        x_lane <= x_lane + 2'd1;
      pending_writes   <= pending_writes + 3'(grant && head_writes) - 3'(fire && x.writes);
      pending_elements <= pending_elements + 3'(grant && head_elements) - 3'(fire && x.element);
      if (grant && head.slide)
        slide_row_busy <= 1'b1;
      else if (fire && x.slide && row_end)
        slide_row_busy <= 1'b0;
      if (slide_start)
        slide_in_execute <= 1'b1;
      else if (execute_pop && x.slide)
        slide_in_execute <= 1'b0;
    end

  assign alu_op  = x.alu_op;
  assign alu_sew = x.sew;

  assign reduce_fire       = fire && x.reduce;
  assign reduction_capture = fire && x.reduce && x_elem == 2'd3;

  assign writeback_push  = fire && x.writes;
  assign writeback_bank  = x_elem[0] ^ x.vd[0];
  assign writeback_word  = {x.vd, x_elem[1]};
  assign writeback_entry = x.entry;

  assign element_push  = fire && x.element;
  assign element_write = x.scatter;
  assign element_last  = x_elem == 2'd3;
  assign element_slot  = x.slot;
  assign element_mask  = x.mask;

  assign slide_emit = fire && x.slide;
  assign slide_lane = x_lane;
  assign slide_elem = {x_elem, x_lane};

  // completion
  assign older_done = !execute_valid
                   && !(|data_valid)
                   && !writes_busy
                   && !slots_busy
                   && units_idle;

  assign idle = older_done && !head_valid && !command_valid;

endmodule
