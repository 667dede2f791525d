module top_tb;

  import top_model_pkg::*;

  logic          core_clk;
  logic          ring_clk;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [127:0]  cmd_data;
  logic          res_valid;
  logic          res_ready;
  logic [63:0]   res_data;
  logic [31:0]   pc_req_valid;
  logic [31:0]   pc_req_write;
  logic [895:0]  pc_req_addr;
  logic [255:0]  pc_req_tag;
  logic [2047:0] pc_req_data;
  logic [255:0]  pc_req_mask;
  logic [575:0]  bus_in;
  logic [575:0]  bus_out;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic [13:0]   scan_out;

  string         test;
  int            errors;
  int            cycle;
  int            ring_cycle;
  logic [127:0]  pending [$];
  logic [63:0]   expected [$];
  int            reduction_ordinal;
  int            broadcasts;
  int            results_seen;
  logic          random_ready;
  logic [575:0]  bus_history [3];
  int            first_accept;
  int            first_issue;
  int            last_fence_done;
  int            last_partial;
  int            release_edge;
  int            fence_result_cycle;
  logic [15:0]   ring_send [$];
  logic [15:0]   ring_expect [$];
  int            ring_sent_at [$];
  int            ring_latency;
  int            ring_words;

  pim_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pc_req_valid(pc_req_valid),
    .pc_req_ready('1),
    .pc_req_write(pc_req_write),
    .pc_req_addr(pc_req_addr),
    .pc_req_tag(pc_req_tag),
    .pc_req_data(pc_req_data),
    .pc_req_mask(pc_req_mask),
    .pc_ret_valid('0),
    .pc_ret_tag('0),
    .pc_ret_data('0),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out));

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #556 core_clk = 1'b1;
      #555 core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1733;
    forever #5000 ring_clk = !ring_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // commands
  function automatic logic [127:0] command(logic [5:0] op, logic [4:0] vd, logic [4:0] vs1, logic [1:0] sew, logic [63:0] scalar);
    return {scalar, 41'd0, sew, 5'd0, vs1, vd, op};
  endfunction

  function automatic logic is_broadcast(logic [5:0] op);
    return (op >= 6'h01 && op <= 6'h0C) || op == 6'h10 || op == 6'h11 || op == 6'h20 || op == 6'h21
        || (op >= 6'h30 && op <= 6'h39) || op == 6'h3F;
  endfunction

  task automatic accepted(logic [127:0] data);
    logic [7:0][63:0] partials;
    if (first_accept < 0) begin
      first_accept = cycle;
    end
    if (is_broadcast(data[5:0])) begin
      broadcasts = broadcasts + 1;
    end
    if (data[5:3] == 3'b110) begin
      for (int p = 0; p < 8; p++) begin
        partials[p] = partial_value(p, reduction_ordinal, data[15:11]);
      end
      expected.push_back(reduce(data[2:0], data[22:21], partials));
      reduction_ordinal = reduction_ordinal + 1;
    end
    if (data[5:0] == 6'h3F) begin
      expected.push_back(data[127:64]);
    end
  endtask

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      accepted(cmd_data);
    end
    if (!cmd_valid || cmd_ready) begin
      if (pending.size() != 0 && $urandom_range(0, 3) != 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= pending.pop_front();
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // results
  always @(posedge core_clk) begin
    res_ready <= !random_ready || $urandom_range(0, 2) != 0;
    if (res_valid && res_ready) begin
      results_seen <= results_seen + 1;
      fence_result_cycle <= cycle;
      if (expected.size() == 0) begin
        errors = errors + 1;
        $display("unexpected result %h", res_data);
      end else begin
        if (res_data !== expected[0]) begin
          errors = errors + 1;
          $display("result %h, expected %h", res_data, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  // latency probes at partition 0
  always @(posedge core_clk) begin
    if (dut.u_part0.issue_valid && first_issue < 0) begin
      first_issue = cycle;
    end
    if (dut.u_part7.done_fence) begin
      last_fence_done = cycle;
    end
    if (dut.red_valid != 8'd0) begin
      last_partial = cycle;
    end
  end

  // bus
  always @(posedge core_clk) begin
    if (cycle > 3 && bus_out !== bus_history[1]) begin
      errors = errors + 1;
      $display("bus_out %h, expected %h", bus_out[63:0], bus_history[1][63:0]);
    end
    bus_history[1] <= bus_history[0];
    bus_history[0] <= bus_in;
    bus_in <= {18{$urandom}};
  end

  // ring
  always @(posedge ring_clk) begin
    if (ring_send.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_send.pop_front();
      ring_sent_at.push_back(ring_cycle + 1);
    end else begin
      ring_in_valid <= 1'b0;
    end
    if (ring_out_valid) begin
      ring_words <= ring_words + 1;
      if (ring_expect.size() == 0) begin
        errors = errors + 1;
        $display("unexpected ring word %h", ring_out_data);
      end else begin
        if (ring_out_data !== ring_expect[0]) begin
          errors = errors + 1;
          $display("ring word %h, expected %h", ring_out_data, ring_expect[0]);
        end
        if (ring_latency < 0) begin
          ring_latency = ring_cycle - ring_sent_at[0];
        end else if (ring_cycle - ring_sent_at[0] != ring_latency) begin
          errors = errors + 1;
          $display("ring latency %0d, earlier %0d", ring_cycle - ring_sent_at[0], ring_latency);
        end
        void'(ring_expect.pop_front());
        void'(ring_sent_at.pop_front());
      end
    end
  end

  task automatic ring_frame(logic write, int node, logic [10:0] addr, logic [15:0] data, logic [15:0] answer);
    ring_send.push_back({write, 4'(node), addr});
    ring_send.push_back(data);
    ring_expect.push_back({write, 4'(node - 9), addr});
    ring_expect.push_back(answer);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_results(int limit);
    int start;
    start = cycle;
    while ((pending.size() != 0 || cmd_valid || expected.size() != 0) && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (pending.size() != 0 || expected.size() != 0) begin
      errors = errors + 1;
      $display("timed out with %0d commands and %0d results outstanding", pending.size(), expected.size());
    end
  endtask

  task automatic wait_ring(int limit);
    int start;
    start = ring_cycle;
    while ((ring_send.size() != 0 || ring_expect.size() != 0) && ring_cycle - start < limit) begin
      @(posedge ring_clk);
    end
    if (ring_expect.size() != 0) begin
      errors = errors + 1;
      $display("ring timed out with %0d words outstanding", ring_expect.size());
    end
  endtask

  // runs
  task automatic run_reduce();
    for (int op = 0; op < 8; op++) begin
      for (int sew = 0; sew < 4; sew++) begin
        pending.push_back(command(6'h30 + 6'(op), 5'd0, 5'(op * 4 + sew), 2'(sew), 64'd0));
        if (sew == 1) begin
          pending.push_back(command(6'h01, 5'd2, 5'd3, 2'd0, 64'd0));
          pending.push_back(command(6'h00, 5'd0, 5'd0, 2'd0, 64'd0));
        end
        if (sew == 3) begin
          pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'hF00D_0000 + 64'(op)));
        end
      end
    end
    pending.push_back(command(6'h11, 5'd6, 5'd0, 2'd0, 64'hFFFF_FFFF_FFFF_FFF5));
    pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'd9));
    wait_results(20000);
    for (int p = 0; p < 8; p++) begin
      if (model_iota(p) !== 64'hFFFF_FFFF_FFFF_FFF5 + 64'(16 * p)) begin
        errors = errors + 1;
        $display("partition %0d received IOTA base %h", p, model_iota(p));
      end
    end
  endtask

  task automatic run_latency();
    random_ready = 1'b0;
    wait_core(20);
    first_accept = -1;
    first_issue = -1;
    pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'h1234));
    wait_results(2000);
    $display("fence: accepted at edge %0d, issue_valid sampled by partition 0 at edge %0d, last done_fence sampled at edge %0d, result transferred at edge %0d",
             first_accept, first_issue, last_fence_done, fence_result_cycle);
    pending.push_back(command(6'h30, 5'd0, 5'd1, 2'd0, 64'd0));
    wait_results(2000);
    $display("reduction: last partial sampled at edge %0d, result transferred at edge %0d", last_partial, fence_result_cycle);
  endtask

  task automatic run_slide();
    int amounts [6] = '{0, 1, 4, 15, 16, 127};
    for (int down = 0; down < 2; down++) begin
      foreach (amounts[i]) begin
        pending.push_back(command(down ? 6'h39 : 6'h38, 5'd4, 5'd5, 2'd0, 64'(amounts[i])));
        if (i % 2 == 1) begin
          pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'(100 + i)));
        end
      end
    end
    pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'hEEEE));
    wait_results(40000);
  endtask

  task automatic run_ring();
    int returns;
    for (int node = 0; node < 9; node++) begin
      ring_frame(1'b0, node, 11'h000, 16'hFFFF, node == 0 ? 16'h5054 : 16'h5049);
      ring_frame(1'b1, node, 11'h001, 16'h1100 + 16'(node), 16'h1100 + 16'(node));
      ring_frame(1'b0, node, 11'h001, 16'h0000, 16'h1100 + 16'(node));
      ring_frame(1'b0, node, 11'h7FF, 16'hABCD, 16'h0000);
      ring_frame(1'b1, node, 11'h7FF, 16'hABCD, 16'hABCD);
      if (node != 0) begin
        ring_frame(1'b0, node, 11'h002, 16'h0000, 16'h0001);
        ring_frame(1'b1, node, 11'h002, 16'h0000, 16'h0000);
        ring_frame(1'b0, node, 11'h002, 16'h5555, 16'h0000);
        ring_frame(1'b1, node, 11'h002, 16'hFFFF, 16'hFFFF);
        ring_frame(1'b0, node, 11'h002, 16'h0000, 16'h0001);
      end
    end
    wait_ring(2000);
    if (dut.u_part3.row_hit_enable !== 1'b1) begin
      errors = errors + 1;
      $display("row-hit enable did not return to 1");
    end
    // counts after traffic
    for (int i = 0; i < 20; i++) begin
      pending.push_back(command(6'h01, 5'd1, 5'd2, 2'd0, 64'd0));
    end
    pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'd5));
    wait_results(2000);
    wait_core(200);
    returns = dut.u_part5.issued;
    ring_frame(1'b0, 0, 11'h003, 16'h0000, 16'h0002);
    ring_frame(1'b0, 6, 11'h003, 16'h0000, 16'h0002);
    ring_frame(1'b0, 6, 11'h004, 16'h0000, 16'(returns));
    ring_frame(1'b0, 6, 11'h005, 16'h0000, 16'(returns >> 16));
    wait_ring(2000);
    $display("ring latency %0d ring_clk cycles", ring_latency);
  endtask

  task automatic run_reset();
    random_ready = 1'b1;
    for (int i = 0; i < 12; i++) begin
      pending.push_back(command(6'h30 + 6'(i % 8), 5'd0, 5'(i), 2'(i % 4), 64'd0));
      pending.push_back(command(6'h38 + 6'(i % 2), 5'd3, 5'd4, 2'd0, 64'(i * 11)));
      pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'(i)));
    end
    wait_core(60);

    // core reset alone
    #300;
    core_rst_n = 1'b0;
    #50;
    if (cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
      errors = errors + 1;
      $display("cmd_ready %b res_valid %b right after core reset", cmd_ready, res_valid);
    end
    pending.delete();
    wait_core(2);
    expected.delete();
    reduction_ordinal = 0;
    ring_frame(1'b0, 0, 11'h003, 16'h0000, 16'h0001);
    ring_frame(1'b0, 8, 11'h003, 16'h0000, 16'h0001);
    ring_frame(1'b0, 4, 11'h000, 16'h0000, 16'h5049);
    wait_ring(400);
    pending.push_back(command(6'h33, 5'd0, 5'd9, 2'd1, 64'd0));
    pending.push_back(command(6'h3F, 5'd0, 5'd0, 2'd0, 64'h77));
    wait_core(8);
    if (!cmd_valid || cmd_ready) begin
      errors = errors + 1;
      $display("no command held during core reset");
    end
    first_accept = -1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle;
    wait_core(6);
    $display("core reset released before edge %0d, first command transferred at edge %0d", release_edge, first_accept);
    if (first_accept < release_edge + 2 || first_accept > release_edge + 3) begin
      errors = errors + 1;
    end
    wait_results(4000);

    // ring reset alone in traffic
    for (int i = 0; i < 8; i++) begin
      pending.push_back(command(6'h30 + 6'(i), 5'd0, 5'(i), 2'(i % 4), 64'd0));
      pending.push_back(command(6'h39, 5'd3, 5'd4, 2'd0, 64'(i * 5)));
    end
    ring_frame(1'b1, 2, 11'h001, 16'h4444, 16'h4444);
    ring_frame(1'b1, 2, 11'h002, 16'h0000, 16'h0000);
    wait_ring(400);
    @(posedge ring_clk);
    #1000;
    ring_rst_n = 1'b0;
    #500;
    if (ring_out_valid !== 1'b0) begin
      errors = errors + 1;
      $display("ring_out_valid high in ring reset");
    end
    repeat (3) @(posedge ring_clk);
    #1000;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_frame(1'b0, 2, 11'h001, 16'h0000, 16'h0000);
    ring_frame(1'b0, 2, 11'h002, 16'h0000, 16'h0001);
    wait_ring(400);
    wait_results(20000);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    reduction_ordinal = 0;
    broadcasts = 0;
    results_seen = 0;
    random_ready = 1'b1;
    ring_latency = -1;
    ring_words = 0;
    first_accept = -1;
    first_issue = -1;
    cmd_valid = 1'b0;
    ring_in_valid = 1'b0;
    bus_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "reduce";
    end
    #20000;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core(10);
    case (test)
      "reduce": run_reduce();
      "latency": run_latency();
      "slide": run_slide();
      "ring": run_ring();
      "reset": run_reset();
      default: begin
        errors = errors + 1;
        $display("unknown test %s", test);
      end
    endcase
    wait_core(50);
    for (int p = 0; p < 8; p++) begin
      errors = errors + model_errors(p);
    end
    if (errors == 0) begin
      $display("top %s: %0d results checked", test, results_seen);
      $display("1 passed, 0 failed");
    end else begin
      $display("top %s: %0d errors", test, errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  function automatic logic [63:0] model_iota(int p);
    case (p)
      0: return dut.u_part0.iota_scalar;
      1: return dut.u_part1.iota_scalar;
      2: return dut.u_part2.iota_scalar;
      3: return dut.u_part3.iota_scalar;
      4: return dut.u_part4.iota_scalar;
      5: return dut.u_part5.iota_scalar;
      6: return dut.u_part6.iota_scalar;
      default: return dut.u_part7.iota_scalar;
    endcase
  endfunction

  function automatic int model_errors(int p);
    case (p)
      0: return dut.u_part0.errors;
      1: return dut.u_part1.errors;
      2: return dut.u_part2.errors;
      3: return dut.u_part3.errors;
      4: return dut.u_part4.errors;
      5: return dut.u_part5.errors;
      6: return dut.u_part6.errors;
      default: return dut.u_part7.errors;
    endcase
  endfunction

  initial begin
    #400000000;
    $display("watchdog expired");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
