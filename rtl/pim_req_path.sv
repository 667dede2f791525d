module pim_req_path #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             drain,
  input  logic             row_hit_enable,
  input  logic             elem_valid,
  output logic             elem_ready,
  input  logic             elem_write,
  input  logic             elem_last,
  input  logic [3:0][27:0] elem_addr,
  input  logic [3:0][7:0]  elem_tag,
  input  logic [3:0][63:0] elem_data,
  input  logic [7:0]       elem_mask,
  output logic             idle,
  output logic [3:0]       pc_req_valid,
  input  logic [3:0]       pc_req_ready,
  output logic [3:0]       pc_req_write,
  output logic [3:0][27:0] pc_req_addr,
  output logic [3:0][7:0]  pc_req_tag,
  output logic [3:0][63:0] pc_req_data,
  output logic [3:0][7:0]  pc_req_mask);

  logic             push;
  logic [1:0]       push_index;

  logic [3:0][3:0]  lane_occupied;
  logic             idle_next;
  logic [3:0]       head_valid;
  logic [3:0][3:0]  head_select;
  logic [3:0][27:0] head_addr;
  logic [3:0][7:0]  head_tag;
  logic [3:0][63:0] head_data;
  logic [3:0]       lane_pop;

  logic [3:0]       queue_room;
  logic [3:0]       queue_push;
  logic [3:0]       queue_write;
  logic [3:0][27:2] queue_addr;
  logic [3:0][7:0]  queue_tag;
  logic [3:0][63:0] queue_data;
  logic [3:0][7:0]  queue_mask;
  logic [3:0]       queue_empty;

  logic [3:0]       pick_valid;
  logic [3:0]       pick_write;
  logic [3:0][27:2] pick_addr;
  logic [3:0][7:0]  pick_tag;
  logic [3:0][63:0] pick_data;
  logic [3:0][7:0]  pick_mask;
  logic [3:0]       pick_read;
  logic [3:0]       request_read;
  logic [3:0][3:0]  held_conflict;
  logic [3:0][3:0]  pick_conflict;
  logic [3:0][3:0]  pass_if_ready;
  logic [3:0][3:0]  pass_if_held;

  logic [3:0]       present;
  logic [3:0][27:2] request_addr;
  logic [1:0]       first_port;

  function automatic logic ahead(input logic [1:0] first, input logic [1:0] a, input logic [1:0] b);
    return 2'(a - first) < 2'(b - first);
  endfunction

  assign push = elem_valid && elem_ready;

  // lane address queues
  for (genvar l = 0; l < 4; l++) begin : g_lane
    pim_addr_queue u_addr_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push),
      .push_index (push_index),
      .push_write (elem_write),
      .push_addr  (elem_addr[l]),
      .push_tag   (elem_tag[l]),
      .push_data  (elem_data[l]),
      .pop        (lane_pop[l]),
      .occupied   (lane_occupied[l]),
      .head_valid (head_valid[l]),
      .head_select(head_select[l]),
      .head_addr  (head_addr[l]),
      .head_tag   (head_tag[l]),
      .head_data  (head_data[l]));
  end

  pim_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_write   (elem_write),
    .push_last    (elem_last),
    .push_mask    (elem_mask),
    .push_index   (push_index),
    .push_room    (elem_ready),
    .lane_occupied(lane_occupied),
    .head_valid   (head_valid),
    .head_select  (head_select),
    .head_addr    (head_addr),
    .head_tag     (head_tag),
    .head_data    (head_data),
    .lane_pop     (lane_pop),
    .queue_room   (queue_room),
    .queue_push   (queue_push),
    .queue_write  (queue_write),
    .queue_addr   (queue_addr),
    .queue_tag    (queue_tag),
    .queue_data   (queue_data),
    .queue_mask   (queue_mask));

  // bank queues and their ports
  for (genvar p = 0; p < 4; p++) begin : g_channel
    pim_bank_queue #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .drain             (drain),
      .row_hit_enable    (row_hit_enable),
      .push              (queue_push[p]),
      .push_write        (queue_write[p]),
      .push_addr         (queue_addr[p]),
      .push_tag          (queue_tag[p]),
      .push_data         (queue_data[p]),
      .push_mask         (queue_mask[p]),
      .push_room         (queue_room[p]),
      .request_valid     (pc_req_valid[p]),
      .request_ready     (pc_req_ready[p]),
      .request_addr      (request_addr[p][27:7]),
      .port_ready        (pc_req_ready),
      .lane_pass_if_ready(pass_if_ready[p]),
      .lane_pass_if_held (pass_if_held[p]),
      .present           (present[p]),
      .pick_valid        (pick_valid[p]),
      .pick_write        (pick_write[p]),
      .pick_addr         (pick_addr[p]),
      .pick_tag          (pick_tag[p]),
      .pick_data         (pick_data[p]),
      .pick_mask         (pick_mask[p]),
      .empty             (queue_empty[p]));

    pim_req_port u_req_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .ready     (pc_req_ready[p]),
      .next_valid(present[p]),
      .next_write(pick_write[p]),
      .next_addr (pick_addr[p]),
      .next_tag  (pick_tag[p]),
      .next_data (pick_data[p]),
      .next_mask (pick_mask[p]),
      .req_valid (pc_req_valid[p]),
      .req_write (pc_req_write[p]),
      .req_addr  (request_addr[p]),
      .req_tag   (pc_req_tag[p]),
      .req_data  (pc_req_data[p]),
      .req_mask  (pc_req_mask[p]));

    assign pc_req_addr[p] = {request_addr[p], 2'(p)};
  end

  // lane rule
  // a pick that reads the lane of another port's presented read goes out only if that port's ready takes the read
  // away this cycle. two picks reading one lane are resolved by the rotating port order, the later one waiting
  // whenever the earlier port advances.
  always_ff @(posedge clk)
    if (!rst_n)
      first_port <= '0;
    else
      first_port <= first_port + 2'd1;

  always_comb
    for (int p = 0; p < 4; p++) begin
      pick_read[p]    = pick_valid[p] && !pick_write[p];
      request_read[p] = pc_req_valid[p] && !pc_req_write[p];
    end

  always_comb
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++) begin
        held_conflict[p][q] = q != p && pick_read[p] && request_read[q] && pick_tag[p][3:2] == pc_req_tag[q][3:2];
        pick_conflict[p][q] = q != p && pick_read[p] && pick_read[q] && pick_tag[p][3:2] == pick_tag[q][3:2]
                              && ahead(first_port, 2'(q), 2'(p));
      end

  // pass terms for either value of each other port's ready
  // the bank queue makes the selects and adds its own port's advance, so that the late readies stay inside the
  // channel logic
  always_comb
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        if (q == p) begin
          pass_if_ready[p][q] = 1'b1;
          pass_if_held[p][q]  = 1'b1;
        end else begin
          pass_if_ready[p][q] = !pick_conflict[p][q];
          pass_if_held[p][q]  = !held_conflict[p][q] && !(pick_conflict[p][q] && !pc_req_valid[q]);
        end

  // idle after the edge
  // idle feeds the sequencer and the ring node on long routes, so it is a register. an element in a lane or a bank
  // queue cannot leave the path within one cycle, because a pick that leaves is held by its port, so only the last
  // presented requests depend on this cycle's readies.
  always_comb begin
    idle_next = !push && !(|lane_occupied) && &queue_empty;
    for (int p = 0; p < 4; p++)
      if (pc_req_valid[p] && !pc_req_ready[p])
        idle_next = 1'b0;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= idle_next;

endmodule
