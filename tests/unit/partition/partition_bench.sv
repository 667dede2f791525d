module partition_bench;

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
  logic [3:0]   pc_ret_valid;
  logic [31:0]  pc_ret_tag;
  logic [255:0] pc_ret_data;
  logic         issue_valid;
  logic [127:0] issue_data;
  logic         done_credit;
  logic         done_fence;
  logic         red_valid;
  logic [63:0]  red_data;
  logic         slide_out_valid;
  logic         slide_out_ready;
  logic [3:0]   slide_out_elem;
  logic [63:0]  slide_out_data;
  logic         slide_in_valid;
  logic         slide_in_ready;
  logic         slide_in_skip;
  logic [3:0]   slide_in_elem;
  logic [63:0]  slide_in_data;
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
    .slide_out_ready(slide_out_ready),
    .slide_out_elem (slide_out_elem),
    .slide_out_data (slide_out_data),
    .slide_in_valid (slide_in_valid),
    .slide_in_ready (slide_in_ready),
    .slide_in_skip  (slide_in_skip),
    .slide_in_elem  (slide_in_elem),
    .slide_in_data  (slide_in_data),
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
  int          credits_returned = 0;
  int          fences = 0;
  logic [63:0] reductions[$];
  logic [63:0] memory[logic [27:0]];
  logic        ready_random = 1'b0;
  logic        ready_hold = 1'b0;
  logic [3:0]  ready_hold_mask = 4'h0;

  // pseudo-channel model
  logic [3:0]       pipe_valid [0:63];
  logic [3:0][7:0]  pipe_tag [0:63];
  logic [3:0][63:0] pipe_data [0:63];
  int               last_return = -1;
  int               last_request = -1;
  int               read_requests = 0;
  int               write_requests = 0;
  int               latency_seen[$];

  function automatic logic [63:0] initial_word(input logic [27:0] a);
    return {36'h5a5, a} * 64'd3 + 64'd7;
  endfunction

  function automatic logic [63:0] read_word(input logic [27:0] a);
    return memory.exists(a) ? memory[a] : initial_word(a);
  endfunction

  initial
    for (int i = 0; i < 64; i++)
      pipe_valid[i] = '0;

  always @(posedge core_clk) begin
    logic [3:0] lanes;
    cycle <= cycle + 1;
    lanes = '0;
    for (int c = 0; c < 4; c++)
      if (pc_req_valid[c] && !pc_req_write[c]) begin
        if (lanes[pc_req_tag[8*c+2 +: 2]]) begin
          $display("ERROR cycle %0d: two reads of lane %0d presented", cycle, pc_req_tag[8*c+2 +: 2]);
          errors++;
        end
        lanes[pc_req_tag[8*c+2 +: 2]] = 1'b1;
      end
    for (int c = 0; c < 4; c++)
      if (pc_req_valid[c] && pc_req_ready[c]) begin
        logic [27:0] a;
        a = pc_req_addr[28*c +: 28];
        if (a[1:0] != 2'(c)) begin
          $display("ERROR cycle %0d: address %h on channel %0d", cycle, a, c);
          errors++;
        end
        if (pc_req_write[c]) begin
          logic [63:0] old;
          logic [63:0] mask;
          old = read_word(a);
          for (int b = 0; b < 8; b++)
            mask[8*b +: 8] = {8{pc_req_mask[8*c+b]}};
          memory[a] = (old & ~mask) | (pc_req_data[64*c +: 64] & mask);
          write_requests++;
        end else begin
          pipe_valid[(cycle + READ_LATENCY) % 64][c] = 1'b1;
          pipe_tag[(cycle + READ_LATENCY) % 64][c] = pc_req_tag[8*c +: 8];
          pipe_data[(cycle + READ_LATENCY) % 64][c] = read_word(a);
          read_requests++;
        end
      end
    if (|(pc_req_valid & ~pc_req_write) && last_request < last_return) begin
      latency_seen.push_back(cycle - last_return);
    end
    if (|(pc_req_valid & ~pc_req_write))
      last_request = cycle;
    if (|pc_ret_valid)
      last_return = cycle;
    if (done_credit) begin
      credits++;
      credits_returned++;
    end
    if (done_fence)
      fences++;
    if (red_valid)
      reductions.push_back(red_data);
  end

  // returns for the next edge
  always @(negedge core_clk) begin
    pc_ret_valid <= pipe_valid[(cycle) % 64];
    pc_ret_tag   <= pipe_tag[(cycle) % 64];
    pc_ret_data  <= pipe_data[(cycle) % 64];
    pipe_valid[(cycle) % 64] = '0;
    pc_req_ready <= ~ready_hold_mask & (ready_hold ? 4'h0 : ready_random ? 4'($urandom) : 4'hf);
  end

  // slide loopback with a slide amount of zero
  logic [3:0]  loop_elem [$];
  logic [63:0] loop_data [$];

  always @(negedge core_clk)
    slide_out_ready <= ready_random ? 1'($urandom) : 1'b1;

  always @(posedge core_clk) begin
    if (slide_out_valid && slide_out_ready) begin
      loop_elem.push_back(slide_out_elem);
      loop_data.push_back(slide_out_data);
    end
    if (slide_in_valid && slide_in_ready) begin
      void'(loop_elem.pop_front());
      void'(loop_data.pop_front());
    end
  end

  always @(negedge core_clk) begin
    slide_in_valid <= loop_elem.size() != 0;
    slide_in_skip  <= 1'b0;
    slide_in_elem  <= loop_elem.size() != 0 ? loop_elem[0] : 4'd0;
    slide_in_data  <= loop_data.size() != 0 ? loop_data[0] : 64'd0;
  end

  // command driver
  function automatic logic [127:0] command(input logic [5:0] op, input int vd, input int vs1, input int vs2,
                                           input logic [1:0] sew = 2'd3, input logic sx = 1'b0,
                                           input logic [1:0] scale = 2'd0, input logic [7:0] mask = 8'hff,
                                           input logic [63:0] scalar = 64'd0);
    logic [127:0] c;
    c = '0;
    c[5:0]     = op;
    c[10:6]    = 5'(vd);
    c[15:11]   = 5'(vs1);
    c[20:16]   = 5'(vs2);
    c[22:21]   = sew;
    c[26]      = sx;
    c[28:27]   = scale;
    c[39:32]   = mask;
    c[127:64]  = scalar;
    return c;
  endfunction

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

  task automatic expect_reduction(input logic [63:0] expected, input string name);
    int waited;
    waited = 0;
    while (reductions.size() == 0 && waited < 2000) begin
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
        $display("ERROR %s: reduction %h, expected %h", name, seen, expected);
        errors++;
      end else
        $display("ok %s = %h", name, seen);
    end
  endtask

  task automatic expect_fence();
    int waited;
    int fences_before;
    fences_before = fences;
    issue(command(6'h3f, 0, 0, 0));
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

  logic [63:0] sum;
  string       test;

  task automatic run_smoke();
    // splat, iota and an alu op
    issue(command(6'h10, 1, 0, 0, .scalar(64'd5)));
    issue(command(6'h11, 2, 0, 0, .scalar(64'd100)));
    issue(command(6'h01, 3, 1, 2));
    issue(command(6'h30, 0, 3, 0));
    expect_reduction(64'd1800, "add of splat and iota");

    // same-parity sources and the scalar operand
    issue(command(6'h02, 4, 3, 1));
    issue(command(6'h30, 0, 4, 0));
    expect_reduction(64'd1720, "sub, same parity");
    issue(command(6'h01, 5, 2, 0, .sew(2'd0), .sx(1'b1), .scalar(64'h1)));
    issue(command(6'h33, 0, 5, 0));
    sum = 64'd0;
    for (int i = 0; i < 16; i++)
      sum ^= 64'h0101010101010101 + 64'(100 + i);
    expect_reduction(sum, "xor of sx add at sew 0");

    // gather from untouched memory
    issue(command(6'h20, 6, 0, 2, .scalar(64'h1000)));
    issue(command(6'h30, 0, 6, 0));
    sum = 64'd0;
    for (int i = 0; i < 16; i++)
      sum += initial_word(28'h1000 + 28'(100 + i));
    expect_reduction(sum, "gather");

    // scatter then gather of the same words
    issue(command(6'h21, 0, 3, 2, .scale(2'd1), .scalar(64'h20000)));
    issue(command(6'h20, 7, 0, 2, .scale(2'd1), .scalar(64'h20000)));
    issue(command(6'h30, 0, 7, 0));
    expect_reduction(64'd1800, "scatter then gather");

    // chained gathers
    issue(command(6'h11, 8, 0, 0, .scalar(64'd0)));
    issue(command(6'h11, 9, 0, 0, .scalar(64'd7000)));
    issue(command(6'h21, 0, 9, 8, .scalar(64'h30000)));
    expect_fence();
    latency_seen.delete();
    issue(command(6'h20, 10, 0, 8, .scalar(64'h30000)));
    issue(command(6'h20, 11, 0, 10, .scalar(64'h40000)));
    issue(command(6'h30, 0, 11, 0));
    sum = 64'd0;
    for (int i = 0; i < 16; i++)
      sum += initial_word(28'h40000 + 28'(7000 + i));
    expect_reduction(sum, "chained gather");
    if (!ready_random) begin
      if (latency_seen.size() != 2 || latency_seen[1] > 8) begin
        $display("ERROR return to dependent request not within 8 cycles");
        errors++;
      end else
        $display("return to dependent request: %0d cycles", latency_seen[1]);
    end

    // slide through the loopback
    issue(command(6'h38, 12, 3, 0, .scalar(64'd0)));
    issue(command(6'h30, 0, 12, 0));
    expect_reduction(64'd1800, "slide");

    // unsigned maximum per byte of the iota register
    issue(command(6'h36, 0, 2, 0, .sew(2'd0)));
    expect_reduction(64'h64, "minu at sew 0");
    issue(command(6'h37, 0, 2, 0, .sew(2'd0)));
    expect_reduction(64'h73, "maxu at sew 0");

    expect_fence();
  endtask

  // sustained streams
  task automatic measure(input string name, input logic [127:0] first, input int count, input bit rotate_vd,
                         input bit count_requests);
    int start_cycle;
    int start_requests;
    int start_credits_seen;
    real rate;
    start_cycle = -1;
    for (int k = 0; k < count; k++) begin
      logic [127:0] c;
      c = first;
      if (rotate_vd)
        c[10:6] = 5'(16 + k % 14);
      issue(c);
      if (k == count / 4) begin
        start_cycle    = cycle;
        start_requests = read_requests + write_requests;
        start_credits_seen = credits_returned;
      end
    end
    if (count_requests)
      rate = real'(read_requests + write_requests - start_requests) / real'(cycle - start_cycle);
    else
      rate = 1024.0 * real'(credits_returned - start_credits_seen) / real'(cycle - start_cycle);
    $display("rate %s %0.3f over %0d cycles", name, rate, cycle - start_cycle);
    expect_fence();
  endtask

  task automatic run_throughput();
    issue(command(6'h11, 2, 0, 0, .scalar(64'd0)));
    issue(command(6'h10, 1, 0, 0, .scalar(64'd3)));
    issue(command(6'h10, 3, 0, 0, .scalar(64'd4)));
    issue(command(6'h10, 4, 0, 0, .scalar(64'd3)));
    expect_fence();
    measure("alu_bits_per_cycle_mixed_parity", command(6'h01, 20, 1, 2), 400, 1'b0, 1'b0);
    measure("alu_bits_per_cycle_same_parity", command(6'h01, 20, 1, 3), 400, 1'b0, 1'b0);
    for (int base = 0; base < 4; base++) begin
      measure($sformatf("gather_elements_per_cycle_base%0d", base),
              command(6'h20, 16, 0, 2, .scalar(64'(32'h100000 + base))), 400, 1'b1, 1'b1);
      measure($sformatf("scatter_elements_per_cycle_base%0d", base),
              command(6'h21, 0, 1, 2, .scalar(64'(32'h200000 + base))), 400, 1'b0, 1'b1);
      measure($sformatf("scatter_elements_per_cycle_same_parity_base%0d", base),
              command(6'h21, 0, 4, 2, .scalar(64'(32'h200000 + base))), 400, 1'b0, 1'b1);
    end
  endtask

  // release corner
  // Returns of the last gather meet a lane whose write ports carry ALU results, so the zero cycle can find a
  // full return buffer and a writeback queue that cannot take the writes in flight. The number and the
  // register parity of the ALU operations in between are swept.
  int         forwarded_reads = 0;

  for (genvar l = 0; l < 4; l++) begin : g_forward_probe
    always @(posedge core_clk)
      for (int b = 0; b < 2; b++)
        if (dut.data_valid[b]) begin
          logic hit;
          hit = dut.g_lane[l].u_lane.last_valid
             && dut.g_lane[l].u_lane.last_reg == dut.data_reg[b]
             && dut.g_lane[l].u_lane.last_elem == dut.data_elem[b];
          for (int j = 0; j < 4; j++)
            if (dut.g_lane[l].u_lane.buffer_valid[j]
                && dut.g_lane[l].u_lane.buffer_reg[j] == dut.data_reg[b]
                && dut.g_lane[l].u_lane.buffer_elem[j] == dut.data_elem[b])
              hit = 1'b1;
          if (hit)
            forwarded_reads++;
        end
  end

  int         release_cases = 0;
  int         release_exempt_cases = 0;
  int         release_buffer_max = 0;
  logic [2:0] return_count_probe [4];

  for (genvar l = 0; l < 4; l++) begin : g_probe
    assign return_count_probe[l] = dut.g_lane[l].u_lane.return_count;
  end

  always @(posedge core_clk)
    if (dut.u_sequencer.start && dut.u_sequencer.release_now) begin
      release_cases++;
      if (!dut.u_sequencer.credit)
        release_exempt_cases++;
      for (int l = 0; l < 4; l++)
        if (int'(return_count_probe[l]) > release_buffer_max)
          release_buffer_max = int'(return_count_probe[l]);
    end

  task automatic run_release();
    issue(command(6'h11, 2, 0, 0, .scalar(64'd0)));
    issue(command(6'h10, 1, 0, 0, .scalar(64'd3)));
    issue(command(6'h11, 4, 0, 0, .scalar(64'd9000)));
    issue(command(6'h21, 0, 4, 2, .scalar(64'h50000)));
    expect_fence();
    for (int dependent = 0; dependent < 2; dependent++)
      for (int parity = 0; parity < 2; parity++)
        for (int n = 4; n < 20; n++) begin
          issue(command(6'h20, 16, 0, 2, .scalar(64'h60000)));
          issue(command(6'h20, 18, 0, 2, .scalar(64'h61000)));
          issue(command(6'h20, 22, 0, 2, .scalar(64'h50000)));
          for (int k = 0; k < n; k++)
            issue(command(6'h01, 24 + parity + 2 * (k % 3), 1, 2));
          if (dependent == 0) begin
            issue(command(6'h20, 23, 0, 22, .scalar(64'h70000)));
            issue(command(6'h30, 0, 23, 0));
            sum = 64'd0;
            for (int i = 0; i < 16; i++)
              sum += initial_word(28'h70000 + 28'(9000 + i));
            expect_reduction(sum, $sformatf("chained gather behind %0d alu operations", n));
          end else begin
            issue(command(6'h01, 31, 22, 1));
            issue(command(6'h30, 0, 31, 0));
            expect_reduction(64'd144168, $sformatf("alu operation on a gather behind %0d alu operations", n));
          end
          issue(command(6'h30, 0, 24 + parity, 0));
          expect_reduction(64'd168, $sformatf("alu result behind %0d returns", n));
        end

    // every operand-read stall held over the zero cycle
    // Forcing the sequencer's credit low stands in for a full writeback or element queue, which leaves the
    // release read as the only read that may be granted.
    for (int n = 0; n < 4; n++) begin
      issue(command(6'h20, 22, 0, 2, .scalar(64'h50000)));
      repeat (24) @(posedge core_clk);
      force dut.u_sequencer.credit = 1'b0;
      issue(command(n[0] ? 6'h01 : 6'h20, 23, n[0] ? 22 : 0, n[0] ? 1 : 22, .scalar(64'h70000)));
      repeat (50) @(posedge core_clk);
      release dut.u_sequencer.credit;
      issue(command(6'h30, 0, 23, 0));
      sum = 64'd0;
      for (int i = 0; i < 16; i++)
        sum += n[0] ? 64'(9003 + i) : initial_word(28'h70000 + 28'(9000 + i));
      expect_reduction(sum, $sformatf("release read under a held stall, case %0d", n));
    end

    // zero cycle with full return buffers and refused operand reads
    // Return writes are held off while the last gather's returns arrive, so every lane's buffer holds its four
    // entries when the slot reaches zero, and the release read must take all of its data from the buffer.
    // The forces end on a falling edge, because a release in the time step of a rising edge is not seen by
    // the clock-gate latches in Verilator.
    for (int n = 0; n < 10; n++) begin
      logic [27:0] base;
      int          offset;
      base   = 28'(32'hd0000 + 4096 * n);
      offset = n / 2 - 2;
      issue(command(6'h20, 7, 0, 2, .scalar(64'(base))));
      issue(n[0] ? command(6'h01, 8, 7, 1) : command(6'h20, 8, 0, 7, .scalar(64'h70000)));
      wait (|pc_ret_valid);
      force dut.u_sequencer.credit = 1'b0;
      force dut.g_lane[0].u_lane.bank_return_valid = 2'b00;
      force dut.g_lane[1].u_lane.bank_return_valid = 2'b00;
      force dut.g_lane[2].u_lane.bank_return_valid = 2'b00;
      force dut.g_lane[3].u_lane.bank_return_valid = 2'b00;
      repeat (6) @(negedge core_clk);
      if (offset >= 0) begin
        release dut.u_sequencer.credit;
        repeat (offset) @(negedge core_clk);
      end
      release dut.g_lane[0].u_lane.bank_return_valid;
      release dut.g_lane[1].u_lane.bank_return_valid;
      release dut.g_lane[2].u_lane.bank_return_valid;
      release dut.g_lane[3].u_lane.bank_return_valid;
      if (offset < 0) begin
        repeat (-offset) @(negedge core_clk);
        release dut.u_sequencer.credit;
      end
      issue(command(6'h30, 0, 8, 0));
      sum = 64'd0;
      for (int i = 0; i < 16; i++)
        sum += n[0] ? initial_word(base + 28'(i)) + 64'd3 : initial_word(28'h70000 + 28'(initial_word(base + 28'(i))));
      expect_reduction(sum, $sformatf("release with full return buffers, case %0d", n));
    end

    $display("release reads %0d, granted past a refused credit %0d, largest return buffer %0d", release_cases,
             release_exempt_cases, release_buffer_max);
    $display("reads served by forwarding %0d", forwarded_reads);
    if (forwarded_reads == 0) begin
      $display("ERROR no read was served by forwarding");
      errors++;
    end
    if (release_exempt_cases == 0 || release_buffer_max < 3) begin
      $display("ERROR no release read was granted past a refused credit with a full return buffer");
      errors++;
    end
  endtask

  // core reset in mid-traffic
  // Reads accepted before the reset still return during the drain window and must not reach a reused slot.
  int quiet_until = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      quiet_until <= cycle + 1 + READ_LATENCY + 4;
    if (|pc_req_valid && cycle <= quiet_until && test == "reset") begin
      $display("ERROR cycle %0d: request inside the reset or drain window", cycle);
      errors++;
    end
    if (!core_rst_n && (done_credit || done_fence || red_valid || slide_out_valid || slide_in_ready)) begin
      $display("ERROR cycle %0d: transfer offered while in reset", cycle);
      errors++;
    end
  end

  task automatic run_reset();
    issue(command(6'h11, 2, 0, 0, .scalar(64'd0)));
    expect_fence();
    for (int k = 0; k < 4; k++)
      issue(command(6'h20, 10 + k, 0, 2, .scalar(64'(32'hb0000 + 256 * k))));
    wait (read_requests >= 24);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    credits = 4;
    reductions.delete();
    core_rst_n = 1'b1;
    @(negedge core_clk);
    issue(command(6'h11, 2, 0, 0, .scalar(64'd50)));
    for (int k = 0; k < 4; k++)
      issue(command(6'h20, 10 + k, 0, 2, .scalar(64'(32'hc0000 + 256 * k))));
    for (int k = 0; k < 4; k++)
      issue(command(6'h30, 0, 10 + k, 0));
    for (int k = 0; k < 4; k++) begin
      sum = 64'd0;
      for (int i = 0; i < 16; i++)
        sum += initial_word(28'(32'hc0000 + 256 * k + 50 + i));
      expect_reduction(sum, $sformatf("gather %0d after the reset", k));
    end
    expect_fence();
  endtask

  initial begin
    issue_valid = 1'b0;
    issue_data  = '0;
    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    ready_random = test == "random";
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    case (test)
      "smoke", "random": run_smoke();
      "throughput":      run_throughput();
      "release":         run_release();
      "reset":           run_reset();
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase
    repeat (20) @(posedge core_clk);
    $display("reads %0d writes %0d", read_requests, write_requests);
    if (errors == 0)
      $display("PASS partition_bench %s", test);
    else
      $display("FAIL partition_bench %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL partition_bench: watchdog");
    $finish;
  end

endmodule
