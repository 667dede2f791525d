module pim_bank_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drain,
  input  logic        row_hit_enable,
  input  logic        push,
  input  logic        push_write,
  input  logic [27:2] push_addr,
  input  logic [7:0]  push_tag,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_mask,
  output logic        push_room,
  input  logic        request_valid,
  input  logic        request_ready,
  input  logic [27:7] request_addr,
  input  logic [3:0]  port_ready,
  input  logic [3:0]  lane_pass_if_ready,
  input  logic [3:0]  lane_pass_if_held,
  output logic        present,
  output logic        pick_valid,
  output logic        pick_write,
  output logic [27:2] pick_addr,
  output logic [7:0]  pick_tag,
  output logic [63:0] pick_data,
  output logic [7:0]  pick_mask,
  output logic        empty);

  localparam int BYPASS_LIMIT = 8;

  typedef logic [QUEUE_DEPTH-1:0] entry_set_t;

  entry_set_t valid;
  entry_set_t taken_valid;
  entry_set_t held_valid;
  logic       taken_empty;
  logic       held_empty;
  entry_set_t first_free;
  entry_set_t allocate;
  entry_set_t free_taken;
  entry_set_t valid_if_taken;
  entry_set_t valid_if_held;
  logic       room;
  logic       room_if_taken;
  logic       room_if_held;
  entry_set_t known;
  entry_set_t hit;
  entry_set_t hit_if_ready;
  entry_set_t hit_if_held;
  entry_set_t bank_match;
  entry_set_t row_match;
  entry_set_t pick;
  entry_set_t candidate;
  entry_set_t candidate_hit;
  entry_set_t oldest_any;
  entry_set_t oldest_hit;
  entry_set_t choice;
  entry_set_t [QUEUE_DEPTH-1:0] older;

  logic [QUEUE_DEPTH-1:0]        entry_write;
  logic [QUEUE_DEPTH-1:0][27:2]  entry_addr;
  logic [QUEUE_DEPTH-1:0][7:0]   entry_tag;
  logic [QUEUE_DEPTH-1:0][63:0]  entry_data;
  logic [QUEUE_DEPTH-1:0][7:0]   entry_mask;

  logic [15:0]       request_bank;
  logic [15:0]       open_valid;
  logic [15:0][16:0] open_row;
  logic [3:0]        pending_bank;
  logic [16:0]       pending_row;
  logic              pending_open_hit;
  logic              pending_hit_if_ready;

  logic [3:0] bypass_count;
  logic       taken;
  logic [3:0] lane_pass;
  logic       lane_clear;
  logic       pick_taken;
  entry_set_t taken_pick;
  entry_set_t held_pick;
  logic       taken_pick_valid;
  logic       held_pick_valid;
  logic [3:0] taken_count;
  logic [3:0] held_count;
  logic       starved;
  logic       take_hit;
  logic       passed;
  entry_set_t next_pick;
  logic       next_pick_valid;
  logic [3:0] next_count;
  entry_set_t pick_if_held;
  logic       pick_valid_if_held;
  logic [3:0] count_if_held;

  // older[i][j] is high when entry i arrived before entry j
  function automatic entry_set_t oldest(input entry_set_t set, input entry_set_t [QUEUE_DEPTH-1:0] order);
    entry_set_t result;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      result[i] = set[i] && &(~set | order[i]);
    return result;
  endfunction

  // allocation
  assign first_free = ~valid & (valid + 1'b1);
  assign allocate   = first_free & {QUEUE_DEPTH{push}};

  // valid and room after the pick leaves or stays
  // push_room comes from a register so that the crossbar grant starts at a flop
  assign free_taken     = ~valid | pick;
  assign valid_if_taken = ~free_taken | allocate;
  assign valid_if_held  = valid | allocate;
  assign room_if_taken  = push ? |(free_taken & ~first_free) : |free_taken;
  assign room_if_held   = push ? |(~valid & ~first_free) : |(~valid);
  assign push_room      = room;

  always_ff @(posedge clk)
    if (!rst_n) begin
      taken_valid <= '0;
      held_valid  <= '0;
      taken_empty <= 1'b1;
      held_empty  <= 1'b1;
      room        <= 1'b1;
    end else begin
      taken_valid <= valid_if_taken;
      held_valid  <= valid_if_held;
      taken_empty <= !(|valid_if_taken);
      held_empty  <= !(|valid_if_held);
      room        <= pick_taken ? room_if_taken : room_if_held;
    end

  assign valid = taken ? taken_valid : held_valid;
  assign empty = taken ? taken_empty : held_empty;

  // entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        write;
    logic [27:2] addr;
    logic [7:0]  tag;
    logic [63:0] data;
    logic [7:0]  mask;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      write <= push_write;
      addr  <= push_addr;
      tag   <= push_tag;
      data  <= push_data;
      mask  <= push_mask;
    end

    assign entry_write[i] = write;
    assign entry_addr[i]  = addr;
    assign entry_tag[i]   = tag;
    assign entry_data[i]  = data;
    assign entry_mask[i]  = mask;
  end

  // age matrix
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_age
      if (i < j) begin : g_flop
        logic earlier;

        always_ff @(posedge clk)
          if (allocate[i] || allocate[j])
            earlier <= allocate[j];

        assign older[i][j] = earlier;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !older[j][i];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  // open row of each dram bank
  always_comb
    for (int b = 0; b < 16; b++)
      request_bank[b] = request_valid && request_addr[10:7] == 4'(b);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        bank_clk;
    logic [16:0] row;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (request_ready && request_bank[b]),
      .scan_en  (scan_en),
      .gated_clk(bank_clk));

    always_ff @(posedge bank_clk)
      row <= request_addr[27:11];

    assign open_row[b] = row;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      open_valid <= '0;
    else
      open_valid <= request_ready ? open_valid | request_bank : open_valid;

  // row hit of each entry
  // a new entry looks up its bank one cycle after arrival, from a copy of its address, and is no row-hit candidate
  // until then. this keeps the scoreboard read out of the crossbar path.
  always_ff @(posedge clk) begin
    pending_bank <= push_addr[10:7];
    pending_row  <= push_addr[27:11];
  end

  assign pending_open_hit     = open_valid[pending_bank] && open_row[pending_bank] == pending_row;
  assign pending_hit_if_ready = request_bank[pending_bank] ? request_addr[27:11] == pending_row : pending_open_hit;

  always_comb
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      bank_match[i] = entry_addr[i][10:7] == request_addr[10:7];
      row_match[i]  = entry_addr[i][27:11] == request_addr[27:11];
    end

  always_comb
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (!known[i]) begin
        hit_if_ready[i] = pending_hit_if_ready;
        hit_if_held[i]  = pending_open_hit;
      end else begin
        hit_if_ready[i] = request_valid && bank_match[i] ? row_match[i] : hit[i];
        hit_if_held[i]  = hit[i];
      end

  always_ff @(posedge clk) begin
    known <= ~allocate;
    hit   <= request_ready ? hit_if_ready : hit_if_held;
  end

  // pick
  assign candidate     = valid & ~pick;
  assign candidate_hit = candidate & known & hit & {QUEUE_DEPTH{row_hit_enable}};
  assign oldest_any    = oldest(candidate, older);
  assign oldest_hit    = oldest(candidate_hit, older);
  assign starved       = bypass_count == 4'(BYPASS_LIMIT);
  assign take_hit      = |candidate_hit && !starved;
  assign choice        = take_hit ? oldest_hit : oldest_any;
  assign passed        = take_hit && !(|(oldest_hit & oldest_any));

  // the pick is held while the port or the lane rule holds it, and renewed as it leaves
  assign next_pick       = |candidate ? choice : allocate;
  assign next_pick_valid = |candidate || push;
  assign next_count      = passed ? bypass_count + 4'd1 : 4'd0;

  assign pick_if_held       = pick_valid ? pick : next_pick;
  assign pick_valid_if_held = pick_valid || next_pick_valid;
  assign count_if_held      = pick_valid ? bypass_count : next_count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      taken_pick       <= '0;
      held_pick        <= '0;
      taken_pick_valid <= 1'b0;
      held_pick_valid  <= 1'b0;
      taken_count      <= '0;
      held_count       <= '0;
    end else begin
      taken_pick       <= next_pick;
      held_pick        <= pick_if_held;
      taken_pick_valid <= next_pick_valid;
      held_pick_valid  <= pick_valid_if_held;
      taken_count      <= next_count;
      held_count       <= count_if_held;
    end

  assign pick         = taken ? taken_pick : held_pick;
  assign pick_valid   = taken ? taken_pick_valid : held_pick_valid;
  assign bypass_count = taken ? taken_count : held_count;

  // lane rule and ready selects
  // the port readies arrive late, so they only pick one of two precomputed terms per port and set the taken flop.
  // the queue state is kept for both outcomes and selected by that flop in the next cycle.
  always_comb
    for (int q = 0; q < 4; q++)
      lane_pass[q] = port_ready[q] ? lane_pass_if_ready[q] : lane_pass_if_held[q];

  assign lane_clear = &lane_pass;
  assign present    = pick_valid && !drain && lane_clear;
  assign pick_taken = present && (request_ready || !request_valid);

  always_ff @(posedge clk)
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= pick_taken;

  always_comb begin
    pick_write = 1'b0;
    pick_addr  = '0;
    pick_tag   = '0;
    pick_data  = '0;
    pick_mask  = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pick_write = pick_write | (pick[i] & entry_write[i]);
      pick_addr  = pick_addr | ({26{pick[i]}} & entry_addr[i]);
      pick_tag   = pick_tag | ({8{pick[i]}} & entry_tag[i]);
      pick_data  = pick_data | ({64{pick[i]}} & entry_data[i]);
      pick_mask  = pick_mask | ({8{pick[i]}} & entry_mask[i]);
    end
  end

endmodule
