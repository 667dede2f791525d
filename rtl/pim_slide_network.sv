module pim_slide_network #(
  parameter int SLIDE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slide_issue,
  input  logic             slide_down,
  input  logic [6:0]       slide_amount,
  output logic             slide_done,
  input  logic [7:0]       slide_out_valid,
  output logic [7:0]       slide_out_ready,
  input  logic [7:0][63:0] slide_out_data,
  output logic [7:0]       slide_in_valid,
  input  logic [7:0]       slide_in_ready,
  output logic [7:0]       slide_in_skip,
  output logic [7:0][3:0]  slide_in_elem,
  output logic [7:0][63:0] slide_in_data);

  localparam int SOURCE_DEPTH = 2;
  localparam int DESTINATION_DEPTH = 2;
  localparam int DESTINATION_PLACES = DESTINATION_DEPTH + 1;

  typedef struct packed {
    logic        skip;
    logic [3:0]  elem;
    logic [63:0] data;
  } element_t;

  logic [7:0]       source_push;
  logic [7:0][63:0] source_head;
  logic [7:0][1:0]  source_count;
  logic [7:0]       source_ready;
  logic [7:0]       destination_taken;
  logic [7:0][1:0]  claimed;
  logic [7:0]       room;
  logic             slide_valid;
  logic             slide_head_down;
  logic [6:0]       slide_head_amount;
  logic [$clog2(SLIDE_DEPTH+1)-1:0] slide_count;
  logic [3:0]       step;
  logic [4:0]       step_up;
  logic [4:0]       step_down;
  logic [3:0]       shift;
  logic [3:0]       target_elem;
  logic [7:0]       present;
  logic             fire_next;
  logic             fire;
  logic [1:0]       fire_coarse;
  logic [1:0]       fire_fine;
  logic             fire_down;
  logic [3:0]       fire_elem;
  logic [7:0]       fire_present;
  logic [7:0][63:0] coarse_data;
  logic             spread_valid;
  logic [1:0]       spread_fine;
  logic             spread_down;
  logic [3:0]       spread_elem;
  logic [7:0]       spread_present;
  logic [7:0][63:0] spread_data;

  // slide commands in issue order
  pim_fifo #(
    .WIDTH(8),
    .DEPTH(SLIDE_DEPTH)
  ) u_slide_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(slide_issue),
    .push_data({slide_down, slide_amount}),
    .pop(slide_done),
    .head_data({slide_head_down, slide_head_amount}),
    .count(slide_count));

  assign slide_valid = slide_count != '0;

  // source queues
  for (genvar p = 0; p < 8; p++) begin : g_source
    logic [1:0] count_next;

    assign source_push[p] = slide_out_valid[p] && source_ready[p];

    pim_fifo #(
      .WIDTH(64),
      .DEPTH(SOURCE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(source_push[p]),
      .push_data(slide_out_data[p]),
      .pop(fire),
      .head_data(source_head[p]),
      .count(source_count[p]));

    assign count_next = source_count[p] + 2'(source_push[p]) - 2'(fire);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_ready[p] <= 1'b0;
      end else begin
        source_ready[p] <= count_next <= 2'(SOURCE_DEPTH - 1);
      end
    end
  end

  assign slide_out_ready = source_ready;

  // step position
  // Step t pops element t of every source. Slide up moves it to partition p + m, slide
  // down to p - m, with m the partition part of the amount plus a carry or borrow from
  // the element part.
  assign step_up = {1'b0, step} + {1'b0, slide_head_amount[3:0]};
  assign step_down = {1'b0, step} - {1'b0, slide_head_amount[3:0]};
  assign shift = {1'b0, slide_head_amount[6:4]} + 4'(slide_head_down ? step_down[4] : step_up[4]);
  assign target_elem = slide_head_down ? step_down[3:0] : step_up[3:0];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      if (slide_head_down) begin
        present[d] = 4'(d) + shift <= 4'd7;
      end else begin
        present[d] = 4'(d) >= shift;
      end
    end
  end

  // barrier over every source and destination
  always_comb begin
    fire_next = slide_valid;
    for (int p = 0; p < 8; p++) begin
      if (3'(source_count[p]) + 3'(source_push[p]) <= 3'(fire)) begin
        fire_next = 1'b0;
      end
      if (!room[p]) begin
        fire_next = 1'b0;
      end
    end
  end

  assign slide_done = fire_next && step == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire <= 1'b0;
      step <= 4'd0;
    end else begin
      fire <= fire_next;
      if (fire_next) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fire_coarse <= shift[3:2];
    fire_fine <= shift[1:0];
    fire_down <= slide_head_down;
    fire_elem <= target_elem;
    fire_present <= present;
  end

  // destination places
  // An element holds a place from the barrier until its partition takes it, while it
  // passes the shift stage, the destination queue and the port register.
  for (genvar d = 0; d < 8; d++) begin : g_claim
    logic [2:0] claimed_next;

    assign destination_taken[d] = slide_in_valid[d] && slide_in_ready[d];
    assign claimed_next = 3'(claimed[d]) - 3'(destination_taken[d]);
    assign room[d] = claimed_next <= 3'(DESTINATION_PLACES - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        claimed[d] <= 2'd0;
      end else begin
        claimed[d] <= 2'(claimed_next + 3'(fire_next));
      end
    end
  end

  // coarse shift by four partitions
  for (genvar j = 0; j < 8; j++) begin : g_coarse
    if (j < 4) begin : g_west
      assign coarse_data[j] = (fire_down && fire_coarse == 2'd1) ? source_head[j+4] : source_head[j];
    end else begin : g_east
      assign coarse_data[j] = (!fire_down && fire_coarse == 2'd1) ? source_head[j-4] : source_head[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_valid <= 1'b0;
    end else begin
      spread_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    spread_data <= coarse_data;
    spread_fine <= fire_fine;
    spread_down <= fire_down;
    spread_elem <= fire_elem;
    spread_present <= fire_present;
  end

  // fine shift and destination queues
  for (genvar d = 0; d < 8; d++) begin : g_destination
    logic [63:0] fine_data;
    element_t    incoming;
    element_t    queue_head;
    logic [1:0]  queue_count;
    logic        load;
    logic        load_queue;
    logic        queue_push;
    logic        port_clk;
    element_t    port;

    always_comb begin
      fine_data = '0;
      for (int f = 0; f < 4; f++) begin
        if (spread_fine == 2'(f)) begin
          if (spread_down && d + f <= 7) begin
            fine_data = spread_data[d+f];
          end
          if (!spread_down && d - f >= 0) begin
            fine_data = spread_data[d-f];
          end
        end
      end
    end

    // no source below element k on a slide up, zeros past the end on a slide down
    assign incoming.skip = !spread_present[d] && !spread_down;
    assign incoming.elem = spread_elem;
    assign incoming.data = spread_present[d] ? fine_data : 64'd0;

    assign load = !slide_in_valid[d] || slide_in_ready[d];
    assign load_queue = load && queue_count != 2'd0;
    assign queue_push = spread_valid && !(load && queue_count == 2'd0);

    pim_fifo #(
      .WIDTH($bits(element_t)),
      .DEPTH(DESTINATION_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(queue_push),
      .push_data(incoming),
      .pop(load_queue),
      .head_data(queue_head),
      .count(queue_count));

    pim_clock_gate u_port_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(port_clk));

    always_ff @(posedge port_clk) begin
      port <= load_queue ? queue_head : incoming;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slide_in_valid[d] <= 1'b0;
      end else if (load) begin
        slide_in_valid[d] <= load_queue || spread_valid;
      end
    end

    assign slide_in_skip[d] = port.skip;
    assign slide_in_elem[d] = port.elem;
    assign slide_in_data[d] = port.data;
  end

endmodule
