`timescale 1ns/1ps

module reset_x_check_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int READ_LATENCY = 32;
  localparam int CHANNELS = 32;
  localparam int COMMANDS = 13;
  localparam int RESULTS = 3;
  localparam int FRAMES = 9;
  localparam int MAX_REPORTS = 20;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic res_ready = 1'b1;
  logic [31:0] pc_req_ready = '1;
  logic [31:0] pc_ret_valid = '0;
  logic [255:0] pc_ret_tag = '0;
  logic [2047:0] pc_ret_data = '0;
  logic [575:0] bus_in = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [13:0] scan_in = '0;

  wire cmd_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] pc_req_valid;
  wire [31:0] pc_req_write;
  wire [895:0] pc_req_addr;
  wire [255:0] pc_req_tag;
  wire [2047:0] pc_req_data;
  wire [255:0] pc_req_mask;
  wire [575:0] bus_out;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [13:0] scan_out;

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
    .pc_req_ready(pc_req_ready),
    .pc_req_write(pc_req_write),
    .pc_req_addr(pc_req_addr),
    .pc_req_tag(pc_req_tag),
    .pc_req_data(pc_req_data),
    .pc_req_mask(pc_req_mask),
    .pc_ret_valid(pc_ret_valid),
    .pc_ret_tag(pc_ret_tag),
    .pc_ret_data(pc_ret_data),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));

  // partition boundary controls
  wire [7:0] issue_valid = {dut.u_part7.issue_valid, dut.u_part6.issue_valid, dut.u_part5.issue_valid,
                            dut.u_part4.issue_valid, dut.u_part3.issue_valid, dut.u_part2.issue_valid,
                            dut.u_part1.issue_valid, dut.u_part0.issue_valid};
  wire [7:0] done_credit = {dut.u_part7.done_credit, dut.u_part6.done_credit, dut.u_part5.done_credit,
                            dut.u_part4.done_credit, dut.u_part3.done_credit, dut.u_part2.done_credit,
                            dut.u_part1.done_credit, dut.u_part0.done_credit};
  wire [7:0] done_fence = {dut.u_part7.done_fence, dut.u_part6.done_fence, dut.u_part5.done_fence,
                           dut.u_part4.done_fence, dut.u_part3.done_fence, dut.u_part2.done_fence,
                           dut.u_part1.done_fence, dut.u_part0.done_fence};
  wire [7:0] red_valid = {dut.u_part7.red_valid, dut.u_part6.red_valid, dut.u_part5.red_valid,
                          dut.u_part4.red_valid, dut.u_part3.red_valid, dut.u_part2.red_valid,
                          dut.u_part1.red_valid, dut.u_part0.red_valid};
  wire [7:0] slide_out_valid = {dut.u_part7.slide_out_valid, dut.u_part6.slide_out_valid, dut.u_part5.slide_out_valid,
                                dut.u_part4.slide_out_valid, dut.u_part3.slide_out_valid, dut.u_part2.slide_out_valid,
                                dut.u_part1.slide_out_valid, dut.u_part0.slide_out_valid};
  wire [7:0] slide_out_ready = {dut.u_part7.slide_out_ready, dut.u_part6.slide_out_ready, dut.u_part5.slide_out_ready,
                                dut.u_part4.slide_out_ready, dut.u_part3.slide_out_ready, dut.u_part2.slide_out_ready,
                                dut.u_part1.slide_out_ready, dut.u_part0.slide_out_ready};
  wire [7:0] slide_in_valid = {dut.u_part7.slide_in_valid, dut.u_part6.slide_in_valid, dut.u_part5.slide_in_valid,
                               dut.u_part4.slide_in_valid, dut.u_part3.slide_in_valid, dut.u_part2.slide_in_valid,
                               dut.u_part1.slide_in_valid, dut.u_part0.slide_in_valid};
  wire [7:0] slide_in_ready = {dut.u_part7.slide_in_ready, dut.u_part6.slide_in_ready, dut.u_part5.slide_in_ready,
                               dut.u_part4.slide_in_ready, dut.u_part3.slide_in_ready, dut.u_part2.slide_in_ready,
                               dut.u_part1.slide_in_ready, dut.u_part0.slide_in_ready};
  wire [8:0] node_valid = {dut.u_part7.ring_out_valid, dut.u_part6.ring_out_valid, dut.u_part5.ring_out_valid,
                           dut.u_part4.ring_out_valid, dut.u_part3.ring_out_valid, dut.u_part2.ring_out_valid,
                           dut.u_part1.ring_out_valid, dut.u_part0.ring_out_valid, dut.u_part0.ring_in_valid};

  int reset_edges = 3;
  int idle_cycles = 200;
  bit no_reset = 1'b0;
  bit trace = 1'b0;

  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int errors = 0;
  longint core_samples = 0;
  longint ring_samples = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  bit [127:0] commands [COMMANDS];
  int command_next = COMMANDS;
  int results_seen = 0;
  bit [15:0] frame_words [2 * FRAMES];
  int word_next = 2 * FRAMES;
  int words_seen = 0;

  bit ret_due [CHANNELS][64];
  bit [7:0] ret_tag [CHANNELS][64];
  bit [63:0] ret_data [CHANNELS][64];

  function automatic bit unknown(input logic [2047:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic finish_run();
    $display("%0d core samples, %0d ring samples, %0d cycles", core_samples, ring_samples, cycle);
    if (errors == 0)
      $display("RESET X PASS");
    else begin
      $display("%0d unknown outputs or incomplete accesses", errors);
      $display("RESET X FAIL");
    end
    $finish;
  endtask

  task automatic report(input string name, input logic [2047:0] value);
    errors++;
    $display("X at %0.3f ns, core cycle %0d: %s = %0h", $realtime, cycle, name, value);
    if (errors >= MAX_REPORTS)
      finish_run();
  endtask

  function automatic bit [127:0] command(input bit [5:0] op, input int vd, input int vs1, input int vs2,
                                         input bit [63:0] scalar, input bit [1:0] sew);
    bit [127:0] word;
    word = '0;
    word[5:0] = op;
    word[10:6] = vd[4:0];
    word[15:11] = vs1[4:0];
    word[20:16] = vs2[4:0];
    word[22:21] = sew;
    word[39:32] = 8'hFF;
    word[127:64] = scalar;
    return word;
  endfunction

  // every register that is read is written first, since register contents start unspecified
  initial begin
    commands[0] = command(6'h11, 4, 0, 0, 64'h0, 2'd3);
    commands[1] = command(6'h10, 5, 0, 0, 64'h1234, 2'd3);
    commands[2] = command(6'h01, 6, 4, 5, 64'h0, 2'd3);
    commands[3] = command(6'h20, 8, 0, 4, 64'h100, 2'd3);
    commands[4] = command(6'h21, 0, 6, 4, 64'h2000, 2'd3);
    commands[5] = command(6'h20, 9, 0, 8, 64'h40000, 2'd3);
    commands[6] = command(6'h30, 0, 9, 0, 64'h0, 2'd2);
    commands[7] = command(6'h10, 10, 0, 0, 64'h55, 2'd3);
    commands[8] = command(6'h38, 10, 6, 0, 64'h5, 2'd3);
    commands[9] = command(6'h39, 11, 9, 0, 64'h3, 2'd3);
    commands[10] = command(6'h35, 0, 10, 0, 64'h0, 2'd1);
    commands[11] = command(6'h0B, 12, 11, 4, 64'h0, 2'd0);
    commands[12] = command(6'h3F, 0, 0, 0, 64'hF00D, 2'd3);
  end

  // ring frames
  initial begin
    frame_words = '{16'h0000, 16'h1111, 16'h8001, 16'hA5A5, 16'h0001, 16'h2222, 16'h0003, 16'h3333,
                    16'h0803, 16'h4444, 16'h4003, 16'h5555, 16'h4002, 16'h6666, 16'h2004, 16'h7777,
                    16'h17FF, 16'h8888};
  end

  // clocks
  initial
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // core side: transfers at the edge from the values sampled before it, new inputs a quarter
  // period after it, and the outputs judged shortly before the next edge
  always @(posedge core_clk) begin
    int slot;
    cycle++;
    if (cmd_valid && cmd_ready === 1'b1)
      command_next++;
    if (res_valid === 1'b1 && res_ready) begin
      results_seen++;
      if (trace)
        $display("cycle %0d result %h", cycle, res_data);
    end
    for (int c = 0; c < CHANNELS; c++)
      if (trace && pc_req_valid[c] === 1'b1 && pc_req_ready[c])
        $display("cycle %0d pc %0d write %b address %h tag %h", cycle, c, pc_req_write[c], pc_req_addr[28*c +: 28],
                 pc_req_tag[8*c +: 8]);
    for (int c = 0; c < CHANNELS; c++)
      if (pc_req_valid[c] === 1'b1 && pc_req_ready[c] && pc_req_write[c] === 1'b0) begin
        slot = int'((cycle + READ_LATENCY) % 64);
        ret_due[c][slot] = 1'b1;
        ret_tag[c][slot] = pc_req_tag[8*c +: 8];
        ret_data[c][slot] = {8'hA0, pc_req_tag[8*c +: 8], 20'h0, pc_req_addr[28*c +: 28]};
      end

    #(CORE_PERIOD * 0.25);
    cmd_valid = command_next < COMMANDS;
    cmd_data = cmd_valid ? commands[command_next] : '0;
    bus_in = {9{cycle[31:0], ~cycle[31:0]}};
    slot = int'((cycle + 1) % 64);
    for (int c = 0; c < CHANNELS; c++) begin
      pc_ret_valid[c] = ret_due[c][slot];
      pc_ret_tag[8*c +: 8] = ret_due[c][slot] ? ret_tag[c][slot] : 8'd0;
      pc_ret_data[64*c +: 64] = ret_due[c][slot] ? ret_data[c][slot] : 64'd0;
      ret_due[c][slot] = 1'b0;
    end

    #(CORE_PERIOD * 0.55);
    if (!no_reset || cycle > 2) begin
      core_samples++;
      if (unknown(cmd_ready))
        report("cmd_ready", cmd_ready);
      if (unknown(res_valid))
        report("res_valid", res_valid);
      if (unknown(pc_req_valid))
        report("pc_req_valid", pc_req_valid);
    end
    if (cycle > 2 && unknown(bus_out))
      report("bus_out", bus_out);

    // a flop model that starts known would make every other check here pass unseen
    if (cycle == 1 && !unknown(bus_out)) begin
      errors++;
      $display("bus_out is known before its registers have taken bus_in, so the flops do not start unknown");
    end
    if (core_judged) begin
      if (res_valid === 1'b1 && unknown(res_data))
        report("res_data", res_data);
      for (int c = 0; c < CHANNELS; c++)
        if (pc_req_valid[c] === 1'b1) begin
          if (unknown(pc_req_write[c]))
            report($sformatf("pc_req_write[%0d]", c), pc_req_write[c]);
          if (unknown(pc_req_addr[28*c +: 28]))
            report($sformatf("pc_req_addr[%0d]", c), pc_req_addr[28*c +: 28]);
          if (unknown(pc_req_tag[8*c +: 8]))
            report($sformatf("pc_req_tag[%0d]", c), pc_req_tag[8*c +: 8]);
          if (unknown(pc_req_data[64*c +: 64]))
            report($sformatf("pc_req_data[%0d]", c), pc_req_data[64*c +: 64]);
          if (unknown(pc_req_mask[8*c +: 8]))
            report($sformatf("pc_req_mask[%0d]", c), pc_req_mask[8*c +: 8]);
        end
      if (unknown(issue_valid))
        report("u_part*.issue_valid", issue_valid);
      if (unknown(done_credit))
        report("u_part*.done_credit", done_credit);
      if (unknown(done_fence))
        report("u_part*.done_fence", done_fence);
      if (unknown(red_valid))
        report("u_part*.red_valid", red_valid);
      if (unknown(slide_out_valid))
        report("u_part*.slide_out_valid", slide_out_valid);
      if (unknown(slide_out_ready))
        report("u_part*.slide_out_ready", slide_out_ready);
      if (unknown(slide_in_valid))
        report("u_part*.slide_in_valid", slide_in_valid);
      if (unknown(slide_in_ready))
        report("u_part*.slide_in_ready", slide_in_ready);
    end
  end

  // ring side, in the same way on ring_clk
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid === 1'b1 && ring_judged)
      words_seen++;

    #(RING_PERIOD * 0.25);
    ring_in_valid = word_next < 2 * FRAMES;
    ring_in_data = ring_in_valid ? frame_words[word_next] : '0;
    if (ring_in_valid)
      word_next++;

    #(RING_PERIOD * 0.55);
    if (!no_reset || ring_cycle > 2) begin
      ring_samples++;
      if (unknown(ring_out_valid))
        report("ring_out_valid", ring_out_valid);
    end
    if (ring_judged) begin
      if (ring_out_valid === 1'b1 && unknown(ring_out_data))
        report("ring_out_data", ring_out_data);
      if (unknown(node_valid))
        report("u_part*.ring_in_valid, ring_out_valid", node_valid);
    end
  end

  task automatic core_edges(input int count);
    repeat (count)
      @(posedge core_clk);
    #(CORE_PERIOD * 0.25);
  endtask

  task automatic ring_edges(input int count);
    repeat (count)
      @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
  endtask

  // commands and frames, each phase bounded so that a hung design fails
  task automatic access(input bit commands_too, input bit frames_too);
    int waited;
    if (commands_too) begin
      command_next = 0;
      results_seen = 0;
    end
    if (frames_too) begin
      word_next = 0;
      words_seen = 0;
    end
    waited = 0;
    while ((commands_too && results_seen < RESULTS || frames_too && words_seen < 2 * FRAMES) && waited < 3000) begin
      core_edges(1);
      waited++;
    end
    if (commands_too && results_seen < RESULTS) begin
      errors++;
      $display("access: %0d of %0d results after %0d cycles", results_seen, RESULTS, waited);
    end
    if (frames_too && words_seen < 2 * FRAMES) begin
      errors++;
      $display("access: %0d of %0d ring words after %0d cycles", words_seen, 2 * FRAMES, waited);
    end
    core_edges(idle_cycles / 4);
  endtask

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    no_reset = $test$plusargs("no_reset");
    trace = $test$plusargs("trace");
    $display("checked in every cycle from the power-on reset: cmd_ready, res_valid, pc_req_valid[31:0], ring_out_valid");
    $display("checked from the third edge: bus_out[575:0]");
    $display("checked once out of reset, while their valid is high: res_data, and pc_req_write, pc_req_addr,");
    $display("  pc_req_tag, pc_req_data and pc_req_mask of each pseudo-channel; ring_out_data");
    $display("checked once out of reset, at u_part0 to u_part7: issue_valid, done_credit, done_fence, red_valid,");
    $display("  slide_out_valid, slide_out_ready, slide_in_valid, slide_in_ready, ring_in_valid, ring_out_valid");
    if (no_reset)
      $display("resets never asserted, %0d idle cycles after each phase", idle_cycles);
    else
      $display("resets held over %0d edges of their clocks, %0d idle cycles after each", reset_edges, idle_cycles);

    // power-on reset of both domains, all flops unknown
    core_rst_n = no_reset;
    ring_rst_n = no_reset;
    fork
      begin
        core_edges(reset_edges);
        core_rst_n = 1'b1;
      end
      begin
        ring_edges(reset_edges);
        ring_rst_n = 1'b1;
      end
    join
    core_judged = 1'b1;
    ring_judged = 1'b1;
    core_edges(idle_cycles);
    access(1'b1, 1'b1);

    // core reset alone, with gathers in flight and ring frames passing
    command_next = 0;
    results_seen = 0;
    word_next = 0;
    core_edges(24);
    core_rst_n = no_reset;
    core_edges(reset_edges);
    core_rst_n = 1'b1;
    core_edges(idle_cycles);
    access(1'b1, 1'b0);

    // ring reset alone, with frames and commands in flight
    command_next = 0;
    results_seen = 0;
    word_next = 0;
    core_edges(30);
    ring_rst_n = no_reset;
    ring_judged = 1'b0;
    word_next = 2 * FRAMES;
    ring_edges(reset_edges);
    ring_rst_n = 1'b1;
    ring_judged = 1'b1;
    core_edges(idle_cycles);
    access(1'b1, 1'b1);

    finish_run();
  end

endmodule
