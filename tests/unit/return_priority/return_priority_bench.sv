module return_priority_bench;

  localparam int READ_LATENCY = 32;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   pc_req_valid;
  logic [3:0]   pc_req_ready;
  logic [3:0]   pc_req_write;
  logic [111:0] pc_req_addr;
  logic [31:0]  pc_req_tag;
  logic [255:0] pc_req_data;
  logic [31:0]  pc_req_mask;
  logic [3:0]   pc_ret_valid = '0;
  logic [31:0]  pc_ret_tag = '0;
  logic [255:0] pc_ret_data = '0;
  logic         issue_valid;
  logic [127:0] issue_data;
  logic         done_credit;
  logic         done_fence;
  logic         red_valid;
  logic [63:0]  red_data;
  logic         slide_out_valid;
  logic [3:0]   slide_out_elem;
  logic [63:0]  slide_out_data;
  logic         slide_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [8:0]   scan_out;

  pim_partition dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .pc_req_valid   (pc_req_valid),
    .pc_req_ready   (pc_req_ready),
    .pc_req_write   (pc_req_write),
    .pc_req_addr    (pc_req_addr),
    .pc_req_tag     (pc_req_tag),
    .pc_req_data    (pc_req_data),
    .pc_req_mask    (pc_req_mask),
    .pc_ret_valid   (pc_ret_valid),
    .pc_ret_tag     (pc_ret_tag),
    .pc_ret_data    (pc_ret_data),
    .issue_valid    (issue_valid),
    .issue_data     (issue_data),
    .done_credit    (done_credit),
    .done_fence     (done_fence),
    .red_valid      (red_valid),
    .red_data       (red_data),
    .slide_out_valid(slide_out_valid),
    .slide_out_ready(1'b1),
    .slide_out_elem (slide_out_elem),
    .slide_out_data (slide_out_data),
    .slide_in_valid (1'b0),
    .slide_in_ready (slide_in_ready),
    .slide_in_skip  (1'b0),
    .slide_in_elem  (4'd0),
    .slide_in_data  (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out));

  always #0.5555 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int          cycle = 0;
  int          errors = 0;
  int          credits = 4;
  int          fences = 0;
  int          threshold = 4;
  bit          trace = 1'b0;
  string       test;
  logic [63:0] reductions[$];
  logic [63:0] memory[logic [27:0]];
  logic [3:0]  ready_mask = 4'hf;

  function automatic logic [63:0] initial_word(input logic [27:0] a);
    return {36'h5a5, a} * 64'd3 + 64'd7;
  endfunction

  function automatic logic [63:0] read_word(input logic [27:0] a);
    return memory.exists(a) ? memory[a] : initial_word(a);
  endfunction

  // pseudo-channels
  // every read returns exactly READ_LATENCY edges after its transfer, and a test shapes the return pattern
  // only through pc_req_ready
  logic [3:0]       pipe_valid [0:63];
  logic [3:0][7:0]  pipe_tag [0:63];
  logic [3:0][63:0] pipe_data [0:63];

  initial
    for (int i = 0; i < 64; i++)
      pipe_valid[i] = '0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 4; c++)
      if (pc_req_valid[c] && pc_req_ready[c]) begin
        logic [27:0] a;
        a = pc_req_addr[28*c +: 28];
        if (pc_req_write[c]) begin
          logic [63:0] mask;
          for (int b = 0; b < 8; b++)
            mask[8*b +: 8] = {8{pc_req_mask[8*c+b]}};
          memory[a] = (read_word(a) & ~mask) | (pc_req_data[64*c +: 64] & mask);
        end else begin
          pipe_valid[(cycle + READ_LATENCY) % 64][c] = 1'b1;
          pipe_tag[(cycle + READ_LATENCY) % 64][c]   = pc_req_tag[8*c +: 8];
          pipe_data[(cycle + READ_LATENCY) % 64][c]  = read_word(a);
        end
      end
    if (done_credit)
      credits++;
    if (done_fence)
      fences++;
    if (red_valid)
      reductions.push_back(red_data);
  end

  always @(negedge core_clk) begin
    pc_ret_valid <= pipe_valid[cycle % 64];
    pc_ret_tag   <= pipe_tag[cycle % 64];
    pc_ret_data  <= pipe_data[cycle % 64];
    pipe_valid[cycle % 64] = '0;
    pc_req_ready <= ready_mask;
  end

  // gathers by age
  // a gather is numbered in the order of its first step, and its slot, completion edge and first request
  // edge are taken at the ports through the slot field of the tags
  localparam int GATHERS = 16384;

  int gathers_started = 0;
  int slot_gather [16];
  int returns_left [GATHERS];
  int completion_edge [GATHERS];
  int first_request_edge [GATHERS];
  int request_order [4][4][$];

  logic [3:0]  presented_before = '0;
  logic [3:0]  transferred_before = '0;

  initial
    for (int k = 0; k < GATHERS; k++) begin
      completion_edge[k]    = -1;
      first_request_edge[k] = -1;
    end

  // commands that take steps, in order: first and last step edge, and whether the first step was a release
  localparam int COMMANDS = 32768;

  int commands_started = 0;
  int step_first [COMMANDS];
  int step_last [COMMANDS];
  bit step_release [COMMANDS];
  int command_gather [COMMANDS];

  always @(posedge core_clk) begin
    if (dut.u_sequencer.start) begin
      step_first[commands_started]     = cycle;
      step_release[commands_started]   = dut.u_sequencer.source_release || dut.u_sequencer.release_pending;
      command_gather[commands_started] = dut.u_sequencer.head.gather ? gathers_started : -1;
      commands_started++;
    end
    if (dut.u_sequencer.step_grant && dut.u_sequencer.step == 2'd3)
      step_last[commands_started - 1] = cycle;
    if (dut.u_sequencer.start && dut.u_sequencer.head.gather) begin
      slot_gather[dut.u_sequencer.free_slot] = gathers_started;
      returns_left[gathers_started] = 16;
      gathers_started++;
    end
    for (int c = 0; c < 4; c++)
      if (pc_ret_valid[c]) begin
        int k;
        k = slot_gather[pc_ret_tag[8*c+4 +: 4]];
        returns_left[k]--;
        if (returns_left[k] == 0)
          completion_edge[k] = cycle;
      end
    for (int c = 0; c < 4; c++)
      if (pc_req_valid[c] && !pc_req_write[c] && (!presented_before[c] || transferred_before[c])) begin
        int k;
        k = slot_gather[pc_req_tag[8*c+4 +: 4]];
        if (first_request_edge[k] < 0)
          first_request_edge[k] = cycle;
        request_order[pc_req_tag[8*c+2 +: 2]][c].push_back(k);
      end
    if (trace)
      for (int c = 0; c < 4; c++)
        if (pc_req_valid[c] && pc_req_ready[c])
          $display("edge %0d channel %0d transfer tag %h addr %h write %b", cycle, c, pc_req_tag[8*c +: 8],
                   pc_req_addr[28*c +: 28], pc_req_write[c]);
    presented_before   <= pc_req_valid & ~pc_req_write;
    transferred_before <= pc_req_valid & pc_req_ready;
  end

  // lane probes
  logic [2:0] return_count [4];
  logic [3:0] return_priority;
  int         count_max [4] = '{0, 0, 0, 0};
  int         held_steps = 0;
  int         held_at_threshold = 0;
  int         exempt_releases = 0;
  bit         checks_on = 1'b1;

  for (genvar l = 0; l < 4; l++) begin : g_probe
    assign return_count[l] = dut.g_lane[l].u_lane.return_count;
  end

  assign return_priority = dut.return_priority;

  // a step that reads a register is granted under the return priority only as the release read
  always @(posedge core_clk)
    if (core_rst_n && checks_on) begin
      logic reads;
      reads = dut.u_sequencer.head.uses_a || dut.u_sequencer.head.uses_b;
      for (int l = 0; l < 4; l++) begin
        if (int'(return_count[l]) > count_max[l])
          count_max[l] = int'(return_count[l]);
        if (int'(return_count[l]) > threshold) begin
          $display("ERROR edge %0d: lane %0d holds %0d returns, threshold %0d", cycle, l, return_count[l],
                   threshold);
          errors++;
        end
        if (return_priority[l] != (int'(return_count[l]) >= threshold)) begin
          $display("ERROR edge %0d: lane %0d priority %b at count %0d", cycle, l, return_priority[l],
                   return_count[l]);
          errors++;
        end
      end
      if (|return_priority && dut.u_sequencer.head_valid && reads) begin
        if (dut.u_sequencer.step_grant
            || (dut.u_sequencer.start && !dut.u_sequencer.release_pending && !dut.u_sequencer.source_release)) begin
          $display("ERROR edge %0d: ordinary step granted under the return priority", cycle);
          errors++;
        end
        if (dut.u_sequencer.start)
          exempt_releases++;
        else if (dut.u_sequencer.head_ready && !dut.u_sequencer.at_start) begin
          held_steps++;
          for (int l = 0; l < 4; l++)
            if (int'(return_count[l]) == threshold)
              held_at_threshold++;
        end
      end
      if (trace)
        $display("edge %0d counts %0d %0d %0d %0d priority %b grant %b start %b release %b pending %b ready %b ret %b req %b",
                 cycle, return_count[0], return_count[1], return_count[2], return_count[3], return_priority,
                 dut.u_sequencer.grant, dut.u_sequencer.start, dut.u_sequencer.source_release,
                 dut.u_sequencer.release_pending, pc_req_ready, pc_ret_valid, pc_req_valid & ~pc_req_write);
    end

  // younger writes stay
  // a writeback or slide element written while the lane still buffers a return for the same word would be
  // overwritten by that older gather's data, so every such write is an error
  int overwrite_holds = 0;
  int overwrite_holds_at_threshold = 0;

  logic [3:0] buffers_destination;

  for (genvar l = 0; l < 4; l++) begin : g_order
    always_comb begin
      buffers_destination[l] = 1'b0;
      for (int j = 0; j < 4; j++)
        if (dut.g_lane[l].u_lane.buffer_valid[j] && dut.g_lane[l].u_lane.buffer_reg[j] == dut.u_sequencer.head.vd)
          buffers_destination[l] = 1'b1;
    end

    always @(posedge core_clk)
      if (core_rst_n && checks_on) begin
        for (int b = 0; b < 2; b++)
          if (dut.g_lane[l].u_lane.writeback_grant[b] || dut.g_lane[l].u_lane.slide_grant[b])
            for (int j = 0; j < 4; j++)
              if (dut.g_lane[l].u_lane.buffer_valid[j]
                  && 1'(dut.g_lane[l].u_lane.buffer_reg[j][0] ^ dut.g_lane[l].u_lane.buffer_elem[j][0]) == 1'(b)
                  && {dut.g_lane[l].u_lane.buffer_reg[j], dut.g_lane[l].u_lane.buffer_elem[j][1]}
                     == dut.g_lane[l].u_lane.write_word[b]) begin
                $display("ERROR edge %0d: lane %0d bank %0d writes word %h over a buffered return", cycle, l, b,
                         dut.g_lane[l].u_lane.write_word[b]);
                errors++;
              end
      end
  end

  // a command that writes a register waits while an older gather's returns for it are still buffered
  always @(posedge core_clk)
    if (core_rst_n && dut.u_sequencer.head_valid && dut.u_sequencer.at_start && dut.destination_hold
        && dut.u_sequencer.head.writes && !dut.source_hold) begin
      if (|buffers_destination) begin
        overwrite_holds++;
        if (|return_priority)
          overwrite_holds_at_threshold++;
      end
    end

  // commands
  function automatic logic [127:0] command(input logic [5:0] op, input int vd, input int vs1, input int vs2,
                                           input logic [1:0] scale = 2'd0, input logic [63:0] scalar = 64'd0);
    logic [127:0] c;
    c = '0;
    c[5:0]    = op;
    c[10:6]   = 5'(vd);
    c[15:11]  = 5'(vs1);
    c[20:16]  = 5'(vs2);
    c[22:21]  = 2'd3;
    c[28:27]  = scale;
    c[39:32]  = 8'hff;
    c[127:64] = scalar;
    return c;
  endfunction

  localparam logic [5:0] ADD     = 6'h01;
  localparam logic [5:0] SPLAT   = 6'h10;
  localparam logic [5:0] IOTA    = 6'h11;
  localparam logic [5:0] GATHER  = 6'h20;
  localparam logic [5:0] SCATTER = 6'h21;
  localparam logic [5:0] REDSUM  = 6'h30;
  localparam logic [5:0] FENCE   = 6'h3f;

  task automatic issue(input logic [127:0] c);
    while (credits == 0)
      @(posedge core_clk);
    @(negedge core_clk);
    issue_valid <= 1'b1;
    issue_data  <= c;
    credits--;
    @(negedge core_clk);
    issue_valid <= 1'b0;
  endtask

  task automatic fence();
    int waited;
    int fences_before;
    fences_before = fences;
    issue(command(FENCE, 0, 0, 0));
    waited = 0;
    while (fences == fences_before && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (fences == fences_before) begin
      $display("ERROR fence never completed");
      errors++;
    end
  endtask

  task automatic expect_reduction(input logic [63:0] expected, input string name);
    int waited;
    waited = 0;
    while (reductions.size() == 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (reductions.size() == 0) begin
      $display("ERROR %s: no reduction result", name);
      errors++;
    end else begin
      logic [63:0] seen;
      seen = reductions.pop_front();
      if (seen !== expected) begin
        $display("ERROR %s: %h, expected %h", name, seen, expected);
        errors++;
      end else
        $display("ok %s", name);
    end
  endtask

  // registers and tables
  // v1 holds the element number j, and v2 a lane-split index: lane 0 sends lane elements 0 and 2 to
  // pseudo-channel 0, and every other element goes to channel 1. A gather into an even register through v2
  // puts lane 0's bank 0 returns alone on channel 0.
  localparam int          INDEX   = 1;
  localparam int          SPLIT   = 2;
  localparam logic [27:0] TABLE   = 28'h0010000;
  localparam logic [27:0] BURST   = 28'h0100000;

  function automatic int split_channel(input int j);
    if (j % 4 == 0)
      return (j / 4) % 2;
    return 1;
  endfunction

  task automatic load_tables();
    for (int j = 0; j < 16; j++)
      memory[TABLE + 28'(j)] = 64'(4 * j + split_channel(j));
    issue(command(IOTA, INDEX, 0, 0, .scalar(64'd0)));
    issue(command(GATHER, SPLIT, 0, INDEX, .scalar(64'(TABLE))));
    fence();
  endtask

  task automatic report_counts();
    $display("largest count per lane %0d %0d %0d %0d, steps held %0d (%0d lane-cycles at the threshold), releases under the priority %0d",
             count_max[0], count_max[1], count_max[2], count_max[3], held_steps, held_at_threshold,
             exempt_releases);
  endtask

  // lane order at each pseudo-channel
  task automatic check_request_order(input string name);
    int wrong;
    wrong = 0;
    for (int l = 0; l < 4; l++)
      for (int c = 0; c < 4; c++) begin
        for (int i = 1; i < request_order[l][c].size(); i++)
          if (request_order[l][c][i] < request_order[l][c][i-1])
            wrong++;
        request_order[l][c].delete();
      end
    if (wrong != 0) begin
      $display("ERROR %s: %0d reads of one lane joined a pseudo-channel out of command order", name, wrong);
      errors++;
    end
  endtask

  function automatic int command_of_gather(input int k);
    for (int n = commands_started - 1; n >= 0; n--)
      if (command_gather[n] == k)
        return n;
    return -1;
  endfunction

  function automatic logic [63:0] gathered_sum(input logic [27:0] base);
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < 16; j++)
      total += read_word(base + 28'(j));
    return total;
  endfunction

  // two completions close together
  // G0 and G1 complete at edges t0 and t1, A gathers through G0's destination and C through G1's, in the
  // order Z, G0, G1, A, C. Scatter Z queues four writes at the stopped channel 3, and G0's last read, lane
  // 3's element 3, waits behind them, so lane 3 stays free for other ports. G1's lane 2 reads wait at the
  // stopped channel 2. Channel 3 opens at X and channel 2 at X + gap, which sets t1 - t0. A NOP between A
  // and C leaves the issue queue one cycle after A's last step, so C is released only from t1 - t0 = 5.
  localparam logic [27:0] BASE0   = 28'h0200000;
  localparam logic [27:0] BASE1   = 28'h0201000;
  localparam logic [27:0] BASE_A  = 28'h0300000;
  localparam logic [27:0] BASE_C  = 28'h0310000;
  localparam logic [27:0] BASE_Z  = 28'h0400000;
  localparam int          ROUTE_A = 3;
  localparam int          ROUTE_B = 4;
  localparam int          ROUTE_Z = 5;

  function automatic int route_channel(input int j, input int table_number);
    int lane;
    lane = j % 4;
    case (table_number)
      0:       return lane == 0 ? 0 : lane == 3 && j / 4 == 3 ? 3 : 1;
      1:       return lane == 0 ? 0 : lane == 2 ? 2 : 1;
      default: return lane == 0 ? 3 : 1;
    endcase
  endfunction

  task automatic load_routes();
    for (int j = 0; j < 16; j++) begin
      for (int t = 0; t < 3; t++)
        memory[TABLE + 28'(16 * (t + 1) + j)] = 64'(4 * j + route_channel(j, t));
      memory[BASE0 + 28'(4 * j + route_channel(j, 0))] = 64'(j);
      memory[BASE1 + 28'(4 * j + route_channel(j, 1))] = 64'(j);
    end
    for (int t = 0; t < 3; t++)
      issue(command(GATHER, ROUTE_A + t, 0, INDEX, .scalar(64'(TABLE + 28'(16 * (t + 1))))));
    fence();
  endtask

  int collision_rounds = 0;
  int collision_held = 0;
  int collision_late = 0;
  int collision_worst = 0;

  task automatic collision_round(input int gap, input int nops);
    int round_start;
    int g;
    int k_a;
    int k_c;
    int n_a;
    int n_c;
    int t0;
    int t1;
    int late;
    int held;
    for (int l = 0; l < 4; l++)
      count_max[l] = 0;
    g = gathers_started;
    round_start = cycle;
    ready_mask = 4'b0011;
    fork
      begin
        issue(command(SCATTER, 0, INDEX, ROUTE_Z, .scalar(64'(BASE_Z))));
        issue(command(GATHER, 5, 0, ROUTE_A, .scalar(64'(BASE0))));
        issue(command(GATHER, 6, 0, ROUTE_B, .scalar(64'(BASE1))));
        issue(command(GATHER, 7, 0, 5, .scalar(64'(BASE_A))));
        for (int k = 0; k < nops; k++)
          issue(command(6'h00, 0, 0, 0));
        issue(command(GATHER, 8, 0, 6, .scalar(64'(BASE_C))));
      end
      begin
        wait (cycle == round_start + 52);
        @(negedge core_clk);
        for (int e = -8; e <= 80; e++) begin
          if (e == 0)
            ready_mask[3] = 1'b1;
          if (e == gap)
            ready_mask[2] = 1'b1;
          @(negedge core_clk);
        end
        ready_mask = 4'hf;
      end
    join
    fence();
    issue(command(REDSUM, 0, 7, 0));
    expect_reduction(gathered_sum(BASE_A), $sformatf("A, gap %0d", gap));
    issue(command(REDSUM, 0, 8, 0));
    expect_reduction(gathered_sum(BASE_C), $sformatf("C, gap %0d", gap));
    check_request_order($sformatf("round gap %0d", gap));
    k_a = g + 2;
    k_c = k_a + 1;
    n_a = command_of_gather(k_a);
    n_c = command_of_gather(k_c);
    t0  = completion_edge[g];
    t1  = completion_edge[g + 1];
    held = step_last[n_a] - step_first[n_a] - 3;
    late = first_request_edge[k_c] - t1;
    collision_rounds++;
    if (held > 0)
      collision_held++;
    if (step_release[n_a] && step_first[n_a] == t0 + 1 && first_request_edge[k_a] != t0 + 7) begin
      $display("ERROR round gap %0d: A released at t0 = %0d, first request at %0d", gap, t0,
               first_request_edge[k_a]);
      errors++;
    end
    if (step_first[n_c] <= step_last[n_a]) begin
      $display("ERROR round gap %0d: C stepped before A's last step", gap);
      errors++;
    end
    if (step_release[n_c] && first_request_edge[k_c] > step_first[n_c] + 6) begin
      $display("ERROR round gap %0d: C released in cycle %0d, first request at %0d", gap,
               step_first[n_c] - 1, first_request_edge[k_c]);
      errors++;
    end
    if (step_release[n_c] != (t1 - t0 >= 4 + nops)) begin
      $display("ERROR round gap %0d with %0d NOPs: C released %b with t1 - t0 = %0d", gap, nops, step_release[n_c],
               t1 - t0);
      errors++;
    end
    if (!step_release[n_c] && late > 8)
      collision_late++;
    if (!step_release[n_c] && late > collision_worst)
      collision_worst = late;
    $display("round gap %0d NOPs %0d: t1-t0 %0d, A released %b at %0d (t0+%0d), A held %0d, C released %b, C first step t1 + (%0d), C first request t1+%0d, lane 0 count max %0d",
             gap, nops, t1 - t0, step_release[n_a], step_first[n_a] - 1,
             step_first[n_a] - 1 - t0, held, step_release[n_c], step_first[n_c] - 1 - t1, late, count_max[0]);
  endtask

  task automatic run_collision();
    load_tables();
    load_routes();
    for (int gap = -6; gap <= 6; gap++)
      collision_round(gap, 0);
    for (int gap = -2; gap <= 4; gap++)
      collision_round(gap, 1);
    $display("collision rounds %0d, A's later steps held in %0d, C ordinary and past t1 + 8 in %0d, worst C t1+%0d",
             collision_rounds, collision_held, collision_late, collision_worst);
    report_counts();
  endtask

  // release commands whose later steps the return priority holds
  int release_later_held = 0;
  int release_later_worst = 0;
  int release_priority_cycles = 0;

  always @(posedge core_clk)
    if (core_rst_n && commands_started > 0 && step_release[commands_started - 1] && dut.u_sequencer.head_ready
        && !dut.u_sequencer.at_start) begin
      if (!dut.u_sequencer.step_grant && |return_priority) begin
        release_priority_cycles++;
        if (release_priority_cycles == 1)
          release_later_held++;
      end
      if (dut.u_sequencer.step_grant && dut.u_sequencer.step == 2'd3) begin
        if (release_priority_cycles > release_later_worst)
          release_later_worst = release_priority_cycles;
        if (release_priority_cycles > 0 && trace)
          $display("edge %0d: release command's later steps held %0d cycles by the return priority", cycle,
                   release_priority_cycles);
        release_priority_cycles = 0;
      end
    end

  // random traffic
  // gathers through random registers with random bases, ALU commands and splats, at pseudo-channels that
  // stop at random for runs of cycles. Memory is only read, so a shadow of the registers predicts every
  // result, and each round ends with a reduction of every register it wrote.
  logic [63:0] shadow [32][16];
  bit          known [32];

  int last_gather = -1;

  task automatic random_round(input int commands);
    bit written [32];
    for (int r = 0; r < 32; r++)
      written[r] = 1'b0;
    for (int n = 0; n < commands; n++) begin
      int kind;
      int vd;
      int vs1;
      int vs2;
      logic [63:0] base;
      kind = $urandom_range(0, 9);
      vd   = $urandom_range(2, 31);
      vs1  = $urandom_range(1, 31);
      vs2  = $urandom_range(1, 31);
      while (!known[vs1])
        vs1 = $urandom_range(1, 31);
      while (!known[vs2])
        vs2 = $urandom_range(1, 31);
      if (last_gather >= 0 && $urandom_range(0, 5) == 0)
        vs2 = last_gather;
      base = 64'($urandom_range(0, 3)) << 20;
      if (kind < 6) begin
        issue(command(GATHER, vd, 0, vs2, .scalar(base)));
        last_gather = vd;
        for (int j = 0; j < 16; j++)
          shadow[vd][j] = read_word(28'(base) + 28'(shadow[vs2][j]));
      end else if (kind < 9) begin
        issue(command(ADD, vd, vs1, vs2));
        for (int j = 0; j < 16; j++)
          shadow[vd][j] = shadow[vs1][j] + shadow[vs2][j];
      end else begin
        issue(command(SPLAT, vd, 0, 0, .scalar(64'(n))));
        for (int j = 0; j < 16; j++)
          shadow[vd][j] = 64'(n);
      end
      known[vd]   = 1'b1;
      written[vd] = 1'b1;
    end
    for (int r = 2; r < 32; r++)
      if (written[r]) begin
        logic [63:0] total;
        total = '0;
        for (int j = 0; j < 16; j++)
          total += shadow[r][j];
        issue(command(REDSUM, 0, r, 0));
        expect_reduction(total, $sformatf("register %0d after a random round", r));
      end
  endtask

  bit random_ready = 1'b0;
  int stop_percent = 4;

  always @(negedge core_clk)
    if (random_ready)
      for (int c = 0; c < 4; c++)
        if ($urandom_range(0, 99) < stop_percent)
          ready_mask[c] = ~ready_mask[c];
        else if (!ready_mask[c] && $urandom_range(0, 99) < 10)
          ready_mask[c] = 1'b1;

  task automatic start_random();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int r = 0; r < 32; r++)
      known[r] = 1'b0;
    issue(command(IOTA, INDEX, 0, 0, .scalar(64'd0)));
    for (int j = 0; j < 16; j++)
      shadow[INDEX][j] = 64'(j);
    known[INDEX] = 1'b1;
    fence();
  endtask

  task automatic run_random();
    start_random();
    random_ready = 1'b1;
    for (int round = 0; round < 60; round++)
      random_round(40);
    random_ready = 1'b0;
    ready_mask = 4'hf;
    fence();
    $display("release commands whose later steps the return priority held %0d, longest %0d cycles", release_later_held,
             release_later_worst);
    $display("writers held for buffered returns %0d, of which %0d with a lane at the threshold",
             overwrite_holds, overwrite_holds_at_threshold);
    report_counts();
  endtask

  // a younger write to a register that a gather still fills
  // gathers fill v16, v18 and v20 with lane 0's bank 0 returns queued at the stopped channel 0, ALU
  // commands follow and write lane 0's banks, then SPLATs of v18 and v20. The opening of channel 0 and the
  // number of ALU commands are swept, so that the SPLATs meet buffered returns in different cycles.
  task automatic run_overwrite();
    int rounds;
    load_tables();
    rounds = 0;
    for (int adds = 0; adds <= 8; adds++)
      for (int open_at = 4; open_at <= 40; open_at += 2) begin
        int round_start;
        round_start = cycle;
        ready_mask = 4'b1110;
        fork
          begin
            for (int k = 0; k < 3; k++)
              issue(command(GATHER, 16 + 2 * k, 0, SPLIT, .scalar(64'(BURST))));
            for (int k = 0; k < adds; k++)
              issue(command(ADD, 26 + 2 * (k % 2), INDEX, INDEX));
            issue(command(SPLAT, 18, 0, 0, .scalar(64'(1000 + rounds))));
            issue(command(SPLAT, 20, 0, 0, .scalar(64'(2000 + rounds))));
          end
          begin
            wait (cycle == round_start + open_at);
            @(negedge core_clk);
            ready_mask = 4'hf;
          end
        join
        fence();
        issue(command(REDSUM, 0, 18, 0));
        expect_reduction(64'(16 * (1000 + rounds)), $sformatf("splat over a filling gather, %0d adds, open %0d", adds,
                                                            open_at));
        issue(command(REDSUM, 0, 20, 0));
        expect_reduction(64'(16 * (2000 + rounds)), $sformatf("second splat, %0d adds, open %0d", adds, open_at));
        rounds++;
      end
    $display("writers held for buffered returns %0d, of which %0d with a lane at the threshold",
             overwrite_holds, overwrite_holds_at_threshold);
    if (overwrite_holds == 0) begin
      $display("ERROR no writer met a buffered return of its register");
      errors++;
    end
    report_counts();
  endtask

  // core reset at the threshold
  // random traffic runs until a lane reaches the threshold, the core reset falls in that cycle, and an ADD
  // is presented at the first edge after the release. Its result must arrive after the drain window. A ring
  // reset alone at the threshold must leave the count alone.
  int drain_returns = 0;
  int reads_seen = 0;

  always @(posedge core_clk)
    for (int c = 0; c < 4; c++)
      if (pc_req_valid[c] && pc_req_ready[c] && !pc_req_write[c])
        reads_seen++;

  int late_returns = 0;
  int reset_release_edge = -1;

  always @(posedge core_clk)
    if (reset_release_edge >= 0 && |pc_ret_valid) begin
      for (int c = 0; c < 4; c++)
        if (pc_ret_valid[c]) begin
          if (cycle <= reset_release_edge + READ_LATENCY + 4)
            drain_returns++;
          else
            late_returns++;
        end
    end

  task automatic reach_count(input int target, input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge core_clk);
      waited++;
      for (int l = 0; l < 4; l++)
        if (int'(return_count[l]) >= target)
          return;
    end
    $display("ERROR no lane reached %0d entries in %0d cycles", target, limit);
    errors++;
  endtask

  bit reached;

  task automatic run_reset();
    int result_edge;
    int count_before [4];
    start_random();
    stop_percent = 8;

    // ring reset alone
    random_ready = 1'b1;
    reached = 1'b0;
    fork
      while (!reached)
        random_round(40);
      begin
        reach_count(3, 300000);
        reached = 1'b1;
        for (int l = 0; l < 4; l++)
          count_before[l] = int'(return_count[l]);
        ring_rst_n = 1'b0;
        @(negedge core_clk);
        for (int l = 0; l < 4; l++)
          if (int'(return_count[l]) < count_before[l] - 1) begin
            $display("ERROR lane %0d's count fell from %0d to %0d in the edge of a ring reset", l, count_before[l],
                     return_count[l]);
            errors++;
          end
        repeat (2) @(negedge core_clk);
        ring_rst_n = 1'b1;
        $display("ring reset at counts %0d %0d %0d %0d", count_before[0], count_before[1], count_before[2],
                 count_before[3]);
      end
    join
    random_ready = 1'b0;
    ready_mask = 4'hf;
    fence();

    // core reset
    // the traffic is issued from a child thread, which the reset ends
    checks_on = 1'b0;
    random_ready = 1'b1;
    fork
      forever
        random_round(40);
    join_none
    reach_count(threshold, 1000000);
    $display("core reset at edge %0d, counts %0d %0d %0d %0d", cycle, return_count[0], return_count[1],
             return_count[2], return_count[3]);
    core_rst_n = 1'b0;
    disable fork;
    random_ready = 1'b0;
    ready_mask = 4'hf;
    issue_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    credits = 4;
    reductions.delete();
    core_rst_n = 1'b1;
    reset_release_edge = cycle;
    checks_on = 1'b1;
    issue(command(IOTA, INDEX, 0, 0, .scalar(64'd0)));
    for (int l = 0; l < 4; l++)
      if (return_count[l] !== 3'd0 || return_priority[l] !== 1'b0) begin
        $display("ERROR lane %0d count %0d priority %b after the core reset", l, return_count[l], return_priority[l]);
        errors++;
      end
    issue(command(ADD, 9, INDEX, INDEX));
    for (int l = 0; l < 4; l++)
      if (return_count[l] !== 3'd0 || return_priority[l] !== 1'b0) begin
        $display("ERROR lane %0d count %0d priority %b after the core reset", l, return_count[l], return_priority[l]);
        errors++;
      end
    issue(command(REDSUM, 0, 9, 0));
    while (reductions.size() == 0 && cycle < reset_release_edge + 2000)
      @(posedge core_clk);
    result_edge = cycle;
    expect_reduction(64'd240, "ADD after a core reset at the threshold");
    if (result_edge > reset_release_edge + 100) begin
      $display("ERROR the ADD's result arrived at edge %0d, %0d edges after the release", result_edge,
               result_edge - reset_release_edge);
      errors++;
    end
    $display("core reset released at edge %0d, ADD result at edge %0d, returns in the drain window %0d, after it %0d",
             reset_release_edge, result_edge, drain_returns, late_returns);
    if (late_returns != 0) begin
      $display("ERROR %0d returns of reads from before the reset arrived after the drain window", late_returns);
      errors++;
    end

    // returns in the drain window
    // reads are in flight when the core reset falls, their returns arrive in the window and must not be
    // counted in RETURNS_LO
    fence();
    drain_returns = 0;
    late_returns  = 0;
    reset_release_edge = -1;
    reads_seen = 0;
    for (int k = 0; k < 2; k++)
      issue(command(GATHER, 10 + k, 0, INDEX, .scalar(64'(BURST + 28'(256 * k)))));
    wait (reads_seen >= 20);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    credits = 4;
    reductions.delete();
    core_rst_n = 1'b1;
    reset_release_edge = cycle;
    repeat (READ_LATENCY + 10) @(negedge core_clk);
    $display("returns in the drain window %0d, after it %0d, RETURNS_LO counter %0d", drain_returns, late_returns,
             dut.u_ring_node.core_return_count);
    if (drain_returns == 0) begin
      $display("ERROR no return arrived in the drain window");
      errors++;
    end
    if (late_returns != 0 || dut.u_ring_node.core_return_count != 32'd0) begin
      $display("ERROR returns of the drain window were taken");
      errors++;
    end
    fence();
    for (int l = 0; l < 4; l++)
      if (return_count[l] !== 3'd0) begin
        $display("ERROR lane %0d holds %0d entries after the drain window", l, return_count[l]);
        errors++;
      end
  endtask

  // a command that waits for two gathers
  // C adds the destinations of G1 and G2. G1's last read waits at channel 3 behind scatter Z's writes and
  // G2's lane 2 reads at channel 2, and the gap between the openings orders the two completions. The step
  // must be a release read granted in the cycle of the later completion.
  task automatic run_two_gathers();
    load_tables();
    load_routes();
    for (int gap = -6; gap <= 6; gap++) begin
      int round_start;
      int g;
      int n_c;
      int t1;
      int t2;
      int last;
      g = gathers_started;
      round_start = cycle;
      ready_mask = 4'b0011;
      fork
        begin
          issue(command(SCATTER, 0, INDEX, ROUTE_Z, .scalar(64'(BASE_Z))));
          issue(command(GATHER, 5, 0, ROUTE_A, .scalar(64'(BASE0))));
          issue(command(GATHER, 6, 0, ROUTE_B, .scalar(64'(BASE1))));
          issue(command(ADD, 9, 5, 6));
        end
        begin
          wait (cycle == round_start + 52);
          @(negedge core_clk);
          for (int e = -8; e <= 12; e++) begin
            if (e == 0)
              ready_mask[3] = 1'b1;
            if (e == gap)
              ready_mask[2] = 1'b1;
            @(negedge core_clk);
          end
          ready_mask = 4'hf;
        end
      join
      fence();
      issue(command(REDSUM, 0, 9, 0));
      expect_reduction(64'd240, $sformatf("C of two gathers, gap %0d", gap));
      n_c  = commands_started - 2;
      t1   = completion_edge[g];
      t2   = completion_edge[g + 1];
      last = t1 > t2 ? t1 : t2;
      $display("gap %0d: G1 at %0d, G2 at %0d, C first step in cycle last + (%0d), release %b", gap, t1, t2,
               step_first[n_c] - 1 - last, step_release[n_c]);
      if (!step_release[n_c] || step_first[n_c] != last + 1) begin
        $display("ERROR gap %0d: C's first step is not the release read of the later completion", gap);
        errors++;
      end
    end
  endtask

  initial begin
    issue_valid = 1'b0;
    issue_data  = '0;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    void'($value$plusargs("threshold=%d", threshold));
    trace = $test$plusargs("trace");
    if ($test$plusargs("break_hold"))
      force dut.u_sequencer.destination_hold = 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    case (test)
      "collision":  run_collision();
      "random":     run_random();
      "overwrite":  run_overwrite();
      "reset":      run_reset();
      "two_gathers": run_two_gathers();
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase
    repeat (20) @(posedge core_clk);
    if (errors == 0)
      $display("PASS return_priority_bench %s", test);
    else
      $display("FAIL return_priority_bench %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    wait (cycle == 3000000);
    $display("FAIL return_priority_bench: watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
