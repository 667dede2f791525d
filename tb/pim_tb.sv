`timescale 1ns/1ps

module pim_tb;
  import pim_bench_pkg::*;

  localparam int MAX_ERRORS = 20;

  // outputs before the power-on reset has reached every flop are not judged
  localparam int SETTLE_EDGES = 4;
  localparam int WARMUP = 200;
  localparam int WINDOW = 1000;
  localparam int STARVE_BOUND = 2000;
  localparam int MIXED_GATHERS = 15;
  localparam int APART_WAIT = 100;
  localparam int ZERO_MASK_WAIT = 100;
  localparam real ELEMENT_RATE = 4.0;
  localparam real ALU_RATE = 256.0;

  // return priority rounds, whose threshold is the revision's
  localparam int PRIORITY_ENTRIES = 4;
  localparam int PRIORITY_ALUS = 24;
  localparam int PRIORITY_STALL = 12;
  localparam int PRIORITY_RESET_STALL = 40;
  localparam int PRIORITY_RESET_AT = 14;
  localparam bit [27:0] LOAD_BASE = 28'h8000000;
  localparam bit [27:0] READBACK_BASE = 28'hC000000;

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_EXTREME = 1;
  localparam int PATTERN_SMALL = 2;
  localparam int PATTERN_UNIT = 3;
  localparam int PATTERN_MOD4 = 4;
  localparam int PATTERN_ONE_PC = 5;
  localparam int PATTERN_SPLIT = 6;
  localparam int PATTERN_REVERSE = 7;
  localparam int PATTERN_PERMUTE = 8;

  localparam int STREAM_GATHER = 0;
  localparam int STREAM_SCATTER = 1;
  localparam int STREAM_ALU = 2;
  localparam int STREAM_RANDOM = 3;

  real period_ns = 1.111;
  real drive_delay = 0.28;
  real test_offset = 0.11;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic cmd_ready;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic [31:0] pc_req_valid;
  logic [31:0] pc_req_ready;
  logic [31:0] pc_req_write;
  logic [32*28-1:0] pc_req_addr;
  logic [32*8-1:0] pc_req_tag;
  logic [32*64-1:0] pc_req_data;
  logic [32*8-1:0] pc_req_mask;
  logic [31:0] pc_ret_valid;
  logic [32*8-1:0] pc_ret_tag;
  logic [32*64-1:0] pc_ret_data;
  logic [575:0] bus_in = '0;
  logic [575:0] bus_out;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;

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
    .scan_out(scan_out)
  );

  pim_channel_model channels (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pc_req_valid(pc_req_valid),
    .pc_req_ready(pc_req_ready),
    .pc_req_write(pc_req_write),
    .pc_req_addr(pc_req_addr),
    .pc_req_tag(pc_req_tag),
    .pc_req_data(pc_req_data),
    .pc_req_mask(pc_req_mask),
    .pc_ret_valid(pc_ret_valid),
    .pc_ret_tag(pc_ret_tag),
    .pc_ret_data(pc_ret_data)
  );

  pim_ring_driver ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  typedef struct {
    bit [127:0] command;
    bit known;
    bit [63:0] value;
    bit checked_writes;
    longint writes [PARTITIONS];
  } result_t;

  string test_name = "workload";
  bit transcript = 1'b0;
  bit trace = 1'b0;
  bit [63:0] seed = 64'd1;
  longint watchdog = 30000;

  longint cycle = 0;
  int errors = 0;
  pim_model model = new();
  pim_random random = new(64'd1);
  pim_random host_random = new(64'd2);

  bit [127:0] commands [$];
  result_t results [$];
  int outstanding = 0;
  longint accepted_commands = 0;
  longint alu_accepted = 0;
  longint results_received = 0;
  longint unchecked_results = 0;
  longint write_baseline [PARTITIONS];
  longint scatter_elements [PARTITIONS];
  int cmd_gap_percent = 0;
  int res_ready_percent = 100;

  bit res_waiting = 1'b0;
  bit [63:0] res_waiting_data = '0;
  bit reset_since_edge = 1'b0;
  bit fence_check_due = 1'b0;
  longint fence_writes [PARTITIONS];
  bit [575:0] bus_seen [2];
  longint release_cycle = 0;
  bit prompt_check = 1'b0;
  longint mark_number = -1;
  longint mark_cycle = -1;
  longint result_cycle = -1;
  bit watch_requests = 1'b0;
  longint first_request [PARTITIONS];

  int iota_register = 4;
  bit [27:0] load_next = LOAD_BASE;
  bit [27:0] readback_next = READBACK_BASE;

  initial begin
    bus_seen[0] = '0;
    bus_seen[1] = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      write_baseline[p] = 0;
      scatter_elements[p] = 0;
      fence_writes[p] = 0;
    end
  end

  // clocks
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    drive_delay = $rtoi(period_ns * 250.0) / 1000.0;
    test_offset = $rtoi(period_ns * 100.0) / 1000.0;
    channels.drive_delay = drive_delay;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  function void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function int total_errors();
    return errors + channels.errors + ring.errors;
  endfunction

  function void end_run();
    if (total_errors() == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // port digest
  function bit [63:0] fold(bit [63:0] hash, bit [63:0] word);
    hash = (hash ^ word) * 64'h0000_0100_0000_01B3;
    return hash ^ (hash >> 29);
  endfunction

  function bit [63:0] digest();
    bit [63:0] hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    hash = fold(hash, {42'd0, scan_en, scan_in, ring_clk, core_rst_n, ring_rst_n, cmd_valid, cmd_ready, res_valid, res_ready});
    hash = fold(hash, cmd_data[63:0]);
    hash = fold(hash, cmd_data[127:64]);
    hash = fold(hash, res_data);
    hash = fold(hash, {pc_req_valid, pc_req_ready});
    hash = fold(hash, {pc_req_write, pc_ret_valid});
    for (int c = 0; c < CHANNELS; c++) begin
      hash = fold(hash, {pc_req_tag[8*c +: 8], pc_req_mask[8*c +: 8], pc_ret_tag[8*c +: 8], 12'd0, pc_req_addr[28*c +: 28]});
      hash = fold(hash, pc_req_data[64*c +: 64]);
      hash = fold(hash, pc_ret_data[64*c +: 64]);
    end
    for (int k = 0; k < 9; k++) begin
      hash = fold(hash, bus_in[64*k +: 64]);
      hash = fold(hash, bus_out[64*k +: 64]);
    end
    hash = fold(hash, {30'd0, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data});
    return hash;
  endfunction

  // requests that a gather or scatter sends, from the index values before it executes
  function void expect_requests(bit [127:0] word);
    bit [5:0] op;
    int vs2;
    bit [27:0] addr;
    op = word[5:0];
    vs2 = int'(word[20:16]);
    if (op != OP_GATHER && op != OP_SCATTER)
      return;
    if (op == OP_SCATTER && word[39:32] == 0)
      return;
    if (op == OP_SCATTER)
      for (int p = 0; p < PARTITIONS; p++)
        scatter_elements[p] += ELEMENTS / PARTITIONS;
    if (!model.register_known(vs2)) begin
      channels.lose_order();
      return;
    end
    for (int i = 0; i < ELEMENTS; i++) begin
      addr = 28'(word[127:64] + (model.value[vs2][i] << word[28:27]));
      channels.expect_request(4 * (i / 16) + int'(addr[1:0]), addr, op == OP_SCATTER, i % 4, (i % 16) / 4);
    end
  endfunction

  // command acceptance
  function void accept(bit [127:0] word);
    result_t entry;
    bit present;
    accepted_commands++;
    if (trace)
      $display("cycle %0d command %0d: %032h", cycle, accepted_commands, word);
    if (accepted_commands == mark_number)
      mark_cycle = cycle;
    if (is_alu(word[5:0]))
      alu_accepted++;
    expect_requests(word);
    present = model.execute(word, entry.known, entry.value);
    while (model.problems.size() > 0)
      fail($sformatf("bench: %s", model.problems.pop_front()));
    if (present) begin
      entry.command = word;
      entry.checked_writes = 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        entry.writes[p] = model.expected_writes[p] + write_baseline[p];
      results.push_back(entry);
      outstanding++;
    end
  endfunction

  function void take_result(bit [63:0] data);
    result_t entry;
    if (results.size() == 0) begin
      fail($sformatf("result %016h with no command waiting for it", data));
      return;
    end
    entry = results.pop_front();
    if (trace)
      $display("cycle %0d result %016h", cycle, data);
    outstanding--;
    results_received++;
    result_cycle = cycle;
    if (!entry.known)
      unchecked_results++;
    else if (data != entry.value)
      fail($sformatf("result of op %02h vs1 v%0d sew %0d: %016h, expected %016h", entry.command[5:0],
                     entry.command[15:11], entry.command[22:21], data, entry.value));
  endfunction

  always @(negedge core_rst_n) begin
    reset_since_edge = 1'b1;
    #0.01;
    if (cmd_ready)
      fail("cmd_ready high after core_rst_n fell");
    if (res_valid)
      fail("res_valid high after core_rst_n fell");
  end

  // host side of the core ports
  always @(posedge core_clk) begin
    longint since_release;
    bit transfer;

    cycle++;
    since_release = core_rst_n ? cycle - release_cycle : 0;
    if (transcript)
      $display("T %0d %016h", cycle, digest());

    if (cycle > SETTLE_EDGES && (!core_rst_n || since_release <= 2)) begin
      if (cmd_ready)
        fail($sformatf("cmd_ready high %0d edges after core reset", since_release));
      if (res_valid)
        fail($sformatf("res_valid high %0d edges after core reset", since_release));
    end

    transfer = cmd_valid && cmd_ready;
    if (transfer) begin
      if (prompt_check && (since_release < 3 || since_release > 4))
        fail($sformatf("first command after core reset taken at edge %0d", since_release));
      prompt_check = 1'b0;
      if (commands.size() == 0 || commands[0] != cmd_data)
        fail("bench: presented command is not the head of the queue");
      else
        void'(commands.pop_front());
      accept(cmd_data);
    end else if (prompt_check && core_rst_n && since_release >= 4) begin
      fail("no command taken in the first cycle after core reset");
      prompt_check = 1'b0;
    end

    if (res_waiting && core_rst_n && !reset_since_edge && cycle > SETTLE_EDGES &&
        (!res_valid || res_data != res_waiting_data))
      fail("result changed before its transfer");
    res_waiting = res_valid && !res_ready;
    res_waiting_data = res_data;
    fence_check_due = res_valid && results.size() > 0 && !results[0].checked_writes &&
                      results[0].command[5:0] == OP_FENCE;
    if (fence_check_due) begin
      results[0].checked_writes = 1'b1;
      fence_writes = results[0].writes;
    end
    if (res_valid && res_ready && cycle > SETTLE_EDGES)
      take_result(res_data);
    if (outstanding > 8)
      fail($sformatf("%0d results accepted and not yet delivered", outstanding));
    reset_since_edge = 1'b0;

    if (cycle > SETTLE_EDGES && bus_out != bus_seen[1])
      fail("bus_out differs from bus_in two edges earlier");
    bus_seen[1] = bus_seen[0];
    bus_seen[0] = bus_in;

    if (watch_requests)
      for (int p = 0; p < PARTITIONS; p++)
        if (first_request[p] < 0 && |pc_req_valid[4*p +: 4])
          first_request[p] = cycle;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d commands queued, %0d results awaited, pc_req_valid %08h, pc_req_ready %08h",
                     commands.size(), results.size(), pc_req_valid, pc_req_ready));
      end_run();
    end
    if (total_errors() >= MAX_ERRORS)
      end_run();

    #(drive_delay);
    if (fence_check_due)
      for (int p = 0; p < PARTITIONS; p++) begin
        if (channels.partition_writes[p] < fence_writes[p])
          fail($sformatf("fence result presented with %0d of %0d writes done in partition %0d",
                         channels.partition_writes[p], fence_writes[p], p));
        if (channels.partition_writes[p] > scatter_elements[p])
          fail($sformatf("partition %0d has made %0d writes, and the scatters with a nonzero mask have %0d elements",
                         p, channels.partition_writes[p], scatter_elements[p]));
      end

    if (!(cmd_valid && !transfer)) begin
      if (commands.size() > 0 && !host_random.chance(cmd_gap_percent)) begin
        cmd_valid = 1'b1;
        cmd_data = commands[0];
      end else begin
        cmd_valid = 1'b0;
        cmd_data = {host_random.next(), host_random.next()};
      end
    end
    res_ready = host_random.chance(res_ready_percent);
    for (int k = 0; k < 9; k++)
      bus_in[64*k +: 64] = host_random.next();
  end

  // test steps
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #(test_offset);
  endtask

  task automatic ring_tick(int count = 1);
    repeat (count) @(posedge ring_clk);
    #1.0;
  endtask

  task automatic send(bit [127:0] word);
    commands.push_back(word);
    while (commands.size() > 4)
      tick();
  endtask

  task automatic settle();
    while (commands.size() > 0 || results.size() > 0)
      tick();
  endtask

  task automatic fence();
    send(command(OP_FENCE, .scalar(random.next())));
    settle();
  endtask

  task automatic ring_settle();
    while (!ring.idle())
      ring_tick();
  endtask

  task automatic make_iota();
    send(command(OP_IOTA, iota_register, .scalar(0)));
  endtask

  function bit [63:0] pattern_value(int kind, int i);
    bit [63:0] draw;
    int e;
    draw = random.next();
    e = i % 16;
    case (kind)
      PATTERN_EXTREME:
        case (draw[3:0])
          0: return 64'h0;
          1: return 64'hFFFF_FFFF_FFFF_FFFF;
          2: return 64'h8000_0000_0000_0000;
          3: return 64'h7FFF_FFFF_FFFF_FFFF;
          4: return 64'h8080_8080_8080_8080;
          5: return 64'h7F7F_7F7F_7F7F_7F7F;
          6: return 64'h8000_8000_8000_8000;
          7: return 64'h7FFF_FFFF_8000_0000;
          8: return 64'h0000_0001_FFFF_FFFF;
          9: return 64'h00FF_00FF_00FF_00FF;
          default: return random.next();
        endcase
      PATTERN_SMALL: return draw & 64'hFF;
      PATTERN_UNIT: return 64'(i);
      PATTERN_MOD4: return 64'(i % 4);
      PATTERN_ONE_PC: return 64'(4 * i);
      PATTERN_SPLIT: return 64'(4 * e + (i % 4 == 1 ? 1 : 0));
      PATTERN_REVERSE: return 64'(127 - i);
      PATTERN_PERMUTE: return 64'((i ^ 37) & 127);
      default: return draw;
    endcase
  endfunction

  function void preload(int partition, bit [27:0] address, bit [63:0] data);
    bit [30:0] key;
    key = word_key(partition, address);
    model.preload(key, data);
    channels.memory.words[key] = data;
  endfunction

  task automatic load_values(int r, bit [63:0] values [ELEMENTS]);
    bit [27:0] base;
    base = load_next;
    load_next += 28'd128;
    for (int i = 0; i < ELEMENTS; i++)
      preload(i / 16, base + 28'(i), values[i]);
    send(command(OP_GATHER, r, 0, iota_register, base));
  endtask

  task automatic load_register(int r, int kind);
    bit [63:0] values [ELEMENTS];
    for (int i = 0; i < ELEMENTS; i++)
      values[i] = pattern_value(kind, i);
    load_values(r, values);
  endtask

  task automatic readback(int first, int last);
    for (int r = first; r <= last; r++)
      if (r != iota_register) begin
        send(command(OP_SCATTER, 0, r, iota_register, readback_next, .mask(8'hFF)));
        readback_next += 28'd128;
      end
  endtask

  function void compare_memory();
    pim_memory seen;
    int compared;
    seen = channels.memory;
    compared = 0;
    foreach (model.memory[key]) begin
      if (!model.word_matches(key, seen.read(key)))
        fail($sformatf("memory %0d:%07h holds %016h, expected %s", key[30:28], key[27:0], seen.read(key),
                       model.describe_word(key)));
      compared++;
    end
    foreach (seen.words[key])
      if (!model.memory.exists(key) && seen.words[key] != default_word(key))
        fail($sformatf("memory %0d:%07h written to %016h by no command", key[30:28], key[27:0], seen.words[key]));
    $display("memory compared, %0d words", compared);
  endfunction

  task automatic finish_run();
    res_ready_percent = 100;
    cmd_gap_percent = 0;
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    fence();
    ring_settle();
    compare_memory();
    if (unchecked_results > 0)
      $display("%0d results were not predictable", unchecked_results);
    $display("%0d commands, %0d results, %0d ring frames, ring latency at most %0d cycles", accepted_commands,
             results_received, ring.frames_checked, ring.longest_latency);
    $display("%0d requests passed older ones of their lane, at most %0d in a row, %0d choices from full queues",
             channels.bypasses, channels.longest_bypass_run, channels.choices_known);
    if (!channels.order_tracked)
      $display("request order not followed to the end");
    end_run();
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(period_ns * 0.5);
    core_rst_n = 1'b0;
    commands.delete();
    cmd_valid = 1'b0;
    results.delete();
    outstanding = 0;
    res_waiting = 1'b0;
    model.forget_registers();
    for (int p = 0; p < PARTITIONS; p++)
      write_baseline[p] = channels.partition_writes[p] - model.expected_writes[p];
  endtask

  // the host offers a command from the release on, and it must be taken in the first cycle out of reset
  task automatic core_reset_release(bit [127:0] first);
    @(posedge core_clk);
    #(period_ns * 0.5);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    commands.push_back(first);
    prompt_check = 1'b1;
    tick();
  endtask

  task automatic stream(int kind, int alignment, output real rate);
    longint first_cycle;
    longint last_cycle;
    longint first_count;
    longint last_count;
    bit started;
    int k;
    bit [5:0] operations [8];

    operations = '{OP_ADD, OP_SUB, OP_XOR, OP_MAXU, OP_MIN, OP_SLTU, OP_AND, OP_OR};
    started = 1'b0;
    first_cycle = cycle + WARMUP;
    last_cycle = first_cycle + WINDOW;
    first_count = 0;
    last_count = 0;
    k = 0;
    while (1) begin
      case (kind)
        STREAM_GATHER:
          send(command(OP_GATHER, 8 + k % 16, 0, iota_register, 28'h0010000 + 28'(alignment + (k % 8) * 256)));
        STREAM_SCATTER:
          send(command(OP_SCATTER, 0, 24 + k % 8, iota_register, 28'h0020000 + 28'(alignment + (k % 8) * 256)));
        STREAM_ALU:
          send(command(operations[k % 8], 8 + k % 16, 24 + k % 8, 24 + (k + 3) % 8, random.next(), k % 4, k % 5 == 0));
        default:
          send(command(OP_GATHER, 8 + k % 16, 0, 5 + k % 3, random.next() & 64'hFFFFFFF, .scale(k % 4)));
      endcase
      k++;
      if (!started && cycle >= first_cycle) begin
        started = 1'b1;
        first_cycle = cycle;
        last_cycle = cycle + WINDOW;
        first_count = kind == STREAM_SCATTER ? channels.write_transfers :
                      kind == STREAM_ALU ? alu_accepted : channels.read_transfers;
      end
      if (started && cycle >= last_cycle) begin
        last_cycle = cycle;
        last_count = kind == STREAM_SCATTER ? channels.write_transfers :
                     kind == STREAM_ALU ? alu_accepted : channels.read_transfers;
        break;
      end
    end
    if (kind == STREAM_ALU)
      rate = real'(last_count - first_count) * 1024.0 / real'(last_cycle - first_cycle);
    else
      rate = real'(last_count - first_count) / 8.0 / real'(last_cycle - first_cycle);
    fence();
  endtask

  task automatic run_workload();
    real rate;
    real lowest;

    make_iota();
    for (int r = 24; r < 32; r++)
      load_register(r, PATTERN_RANDOM);
    for (int r = 5; r < 8; r++)
      send(command(OP_GATHER, r, 0, iota_register, 28'h0300000 + 28'(r * 128)));
    fence();

    lowest = 1.0e9;
    for (int a = 0; a < 4; a++) begin
      stream(STREAM_GATHER, a, rate);
      $display("gather at word alignment %0d: %0.3f elements per cycle per partition", a, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE partition_gather_elements_per_cycle %0.3f", lowest);
    if (lowest < ELEMENT_RATE)
      fail($sformatf("gather stream below %0.1f elements per cycle per partition", ELEMENT_RATE));

    lowest = 1.0e9;
    for (int a = 0; a < 4; a++) begin
      stream(STREAM_SCATTER, a, rate);
      $display("scatter at word alignment %0d: %0.3f elements per cycle per partition", a, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE partition_scatter_elements_per_cycle %0.3f", lowest);
    if (lowest < ELEMENT_RATE)
      fail($sformatf("scatter stream below %0.1f elements per cycle per partition", ELEMENT_RATE));

    stream(STREAM_ALU, 0, rate);
    $display("FIGURE partition_alu_bits_per_cycle %0.1f", rate);
    if (rate < ALU_RATE)
      fail($sformatf("ALU stream below %0.0f bits per cycle per partition", ALU_RATE));

    stream(STREAM_RANDOM, 0, rate);
    $display("FIGURE partition_random_gather_elements_per_cycle %0.3f", rate);

    readback(8, 31);
  endtask

  task automatic run_latency48();
    real rate;
    make_iota();
    load_register(24, PATTERN_RANDOM);
    fence();
    stream(STREAM_GATHER, 1, rate);
    $display("FIGURE partition_gather_elements_per_cycle_l48 %0.3f", rate);
    readback(8, 24);
    fence();

    // at a longer latency the gathers of a stream take all 16 slots
    channels.latency = 60;
    for (int k = 0; k < 40; k++)
      send(command(OP_GATHER, 8 + k % 16, 0, iota_register, 28'h0600000 + 28'(k * 256 + k % 4)));
    fence();
    readback(8, 23);
  endtask

  // a chain of gathers through preloaded words, whose values set the next link's addresses
  task automatic chain(int links, int first_register, int register_count, int offset);
    bit [63:0] index [ELEMENTS];
    bit [63:0] next_index [ELEMENTS];
    bit [63:0] assigned [bit [30:0]];
    int kinds [8];
    bit [27:0] base;
    bit [30:0] key;
    int scale;
    int kind;
    int vd;
    int vs2;

    kinds = '{PATTERN_UNIT, PATTERN_MOD4, PATTERN_RANDOM, PATTERN_ONE_PC, PATTERN_SPLIT, PATTERN_REVERSE,
              PATTERN_MOD4, PATTERN_PERMUTE};
    for (int i = 0; i < ELEMENTS; i++)
      index[i] = 64'(i);
    vs2 = iota_register;
    for (int k = 0; k < links; k++) begin
      base = 28'h0100000 + 28'(offset + k) * 28'h0100000 + 28'(k % 4);
      kind = kinds[(k + 1) % 8];
      scale = (kinds[k % 8] == PATTERN_RANDOM || kinds[k % 8] == PATTERN_UNIT) ? k % 4 : 0;
      assigned.delete();
      for (int i = 0; i < ELEMENTS; i++) begin
        key = word_key(i / 16, base + 28'(index[i] << scale));
        if (assigned.exists(key))
          next_index[i] = assigned[key];
        else begin
          next_index[i] = kind == PATTERN_RANDOM ? random.next() & 64'hFFFF : pattern_value(kind, i);
          assigned[key] = next_index[i];
          preload(i / 16, key[27:0], next_index[i]);
        end
      end
      vd = first_register + k % register_count;
      send(command(OP_GATHER, vd, 0, vs2, base, .scale(scale)));
      vs2 = vd;
      index = next_index;
    end
  endtask

  task automatic arm_links();
    for (int p = 0; p < PARTITIONS; p++)
      channels.returned_since_request[p] = 1'b0;
    channels.check_links = 1'b1;
  endtask

  task automatic run_chain();
    make_iota();
    fence();
    arm_links();
    chain(24, 8, 20, 0);
    fence();
    channels.check_links = 1'b0;
    $display("%0d links checked, %0d skipped, longest %0d cycles", channels.links_checked, channels.links_skipped,
             channels.longest_link);
    $display("FIGURE chain_return_to_request_cycles_max %0d", channels.longest_link);
    if (channels.links_checked < 23 * PARTITIONS)
      fail($sformatf("only %0d chain links measured", channels.links_checked));
    readback(8, 27);
  endtask

  // lane 0's reads of the burst gathers wait at a stopped channel 0 and return back to back while ALU commands
  // write back, and the probe gather behind the ALU commands shows at the ports whether any of their steps was held
  task automatic priority_round(int gathers, int stall, output longint delay [PARTITIONS],
                                input bit ring_reset_at_burst = 1'b0);
    longint start;
    bit waiting;

    fence();
    for (int p = 0; p < PARTITIONS; p++)
      channels.ready_percent[4 * p] = 0;
    start = cycle;
    for (int g = 0; g < gathers; g++)
      send(command(OP_GATHER, 8 + g, 0, iota_register, 28'h0700000 + 28'(g * 128)));
    fork
      begin
        tick(stall);
        for (int c = 0; c < CHANNELS; c++)
          channels.ready_percent[c] = 100;
        if (ring_reset_at_burst) begin
          tick(32);
          ring_rst_n = 1'b0;
          ring_tick(4);
          #2.0;
          ring_rst_n = 1'b1;
          ring_tick(3);
          ring.read(0, 1);
          ring.write(3, 1, 16'h5A5A);
          ring.read(3, 1);
          for (int node = 0; node < 9; node++)
            ring.read(node, 2);
        end
      end
    join_none
    for (int k = 0; k < PRIORITY_ALUS; k++)
      send(command(OP_ADD, 24 + k % 8, 16 + k % 4, 20 + k % 4));
    while (commands.size() > 0)
      tick();

    for (int p = 0; p < PARTITIONS; p++)
      first_request[p] = -1;
    watch_requests = 1'b1;
    send(command(OP_GATHER, 12, 0, iota_register, 28'h0710000));
    waiting = 1'b1;
    while (waiting) begin
      tick();
      waiting = 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        if (first_request[p] < 0)
          waiting = 1'b1;
    end
    watch_requests = 1'b0;
    for (int p = 0; p < PARTITIONS; p++)
      delay[p] = first_request[p] - start;
    fence();
    ring_settle();
  endtask

  // one gather's burst brings lane 0 to three entries and two gathers' to four, each against the same gathers with
  // channel 0 released at once, so a round is later than its reference exactly when an ALU step was held
  task automatic priority_rounds();
    longint reference [PARTITIONS];
    longint delay [PARTITIONS];
    bit held;

    for (int r = 16; r < 24; r++)
      load_register(r, PATTERN_RANDOM);
    for (int gathers = 1; gathers <= 2; gathers++) begin
      held = gathers + 2 >= PRIORITY_ENTRIES;
      priority_round(gathers, 0, reference);
      priority_round(gathers, PRIORITY_STALL, delay);
      for (int p = 0; p < PARTITIONS; p++) begin
        $display("return priority round at %0d entries, partition %0d: probe request after %0d cycles, %0d without the burst",
                 gathers + 2, p, delay[p], reference[p]);
        if (held && delay[p] <= reference[p])
          fail($sformatf("partition %0d held no ALU step with lane 0 at %0d entries", p, gathers + 2));
        if (!held && delay[p] != reference[p])
          fail($sformatf("partition %0d held ALU steps for %0d cycles with lane 0 at %0d entries", p,
                         delay[p] - reference[p], gathers + 2));
      end
    end
    readback(8, 12);
    readback(24, 31);
    fence();
  endtask

  task automatic run_release();
    int lane;
    int alignment;
    int stall;
    int ahead;
    int behind;
    int expected_links;
    bit [27:0] base;

    make_iota();
    for (int r = 24; r < 32; r++)
      load_register(r, PATTERN_RANDOM);
    fence();
    expected_links = 0;

    for (int round = 0; round < 8; round++) begin
      lane = round % 4;
      alignment = (round * 3) % 4;
      stall = 16 + 4 * (round % 4);

      // the ALU work ahead of the dependent gather must end before the last return, or the gather is not yet issued
      ahead = round % 2 == 0 ? 4 + 2 * (round % 4) : 2 + round % 4;
      behind = 8;
      base = 28'h0200000 + 28'(round * 4096 + alignment);
      arm_links();

      // hold back the channel that serves this lane so its four reads return last and back to back
      for (int p = 0; p < PARTITIONS; p++)
        channels.ready_percent[4 * p + (alignment + lane) % 4] = round % 2 == 0 || p % 2 == 0 ? 0 : 100;
      send(command(OP_GATHER, 8, 0, iota_register, base));
      fork
        begin
          tick(stall);
          for (int c = 0; c < CHANNELS; c++)
            channels.ready_percent[c] = 100;
        end
      join_none
      for (int k = 0; k < ahead; k++)
        send(command(k % 2 == 0 ? OP_ADD : OP_XOR, 12 + k % 8, 24 + k % 8, 24 + (k + 1) % 8, .sew(k % 4)));
      send(command(OP_GATHER, 9, 0, 8, base + 28'h0010000, .scale(round % 4)));
      send(command(OP_GATHER, 10, 0, 9, base + 28'h0020000));
      for (int k = 0; k < behind; k++)
        send(command(OP_SUB, 20 + k % 4, 24 + k % 8, 24 + (k + 5) % 8, .sew(3)));
      fence();
      channels.check_links = 1'b0;
      readback(8, 10);
      fence();
      expected_links += 2 * PARTITIONS;
    end
    readback(12, 23);
    fence();
    release_slots(expected_links);
    $display("%0d links checked, %0d skipped, longest %0d cycles", channels.links_checked, channels.links_skipped,
             channels.longest_link);
    $display("FIGURE release_return_to_request_cycles_max %0d", channels.longest_link);
    if (channels.links_checked < expected_links)
      fail($sformatf("%0d of %0d links measured", channels.links_checked, expected_links));
    priority_rounds();
  endtask

  int stopped_round = -1;

  // the returns of an older gather trickle in at one to four a cycle while other gathers hold the lower slots
  task automatic release_slots(inout int expected_links);
    bit [63:0] index [4][ELEMENTS];
    bit [63:0] next_index [ELEMENTS];
    bit [27:0] base;
    int spread;
    int fillers;
    int channel;
    longint transfers;

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ELEMENTS; i++)
        index[k][i] = 64'(8 * (i % 16) + (i % 16) % (k + 1));
      load_values(26 + k, index[k]);
    end
    fence();

    for (int round = 0; round < 13; round++) begin
      spread = round < 10 ? 1 : round - 8;
      fillers = round < 10 ? round : round - 10;
      channel = round % 4;
      base = 28'h0300000 + 28'(round) * 28'h0010000 + 28'(channel);
      for (int i = 0; i < ELEMENTS; i++) begin
        next_index[i] = (random.next() & 64'hFF) << 2;
        preload(i / 16, base + 28'(index[spread - 1][i]), next_index[i]);
      end
      transfers = channels.read_transfers;
      for (int k = 0; k < fillers; k++)
        send(command(OP_GATHER, 16 + k, 0, iota_register, base + 28'h0008000 + 28'(k * 128)));
      send(command(OP_GATHER, 13, 0, 25 + spread, base));
      send(command(OP_GATHER, 14, 0, 13, base + 28'h0004000));
      send(command(OP_ADD, 15, 14, 13));

      // channels that the two gathers leave idle are stopped, which must not delay the dependent one
      while (channels.read_transfers < transfers + 128 * (fillers + 1))
        tick();
      arm_links();
      for (int c = 0; c < CHANNELS; c++)
        if ((c - channel + 4) % 4 >= spread)
          channels.ready_percent[c] = 0;
      stopped_round = round;
      fork
        begin
          int stopped;
          stopped = round;
          tick(120);
          if (stopped_round == stopped)
            for (int c = 0; c < CHANNELS; c++)
              channels.ready_percent[c] = 100;
        end
      join_none
      fence();
      stopped_round = -1;
      channels.check_links = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = 100;
      readback(13, 15);
      fence();
      expected_links += PARTITIONS;
    end
  endtask

  // return bursts fill the return buffers while IOTA and SPLAT keep writing, so writebacks queue up behind them
  task automatic writeback_bursts();
    int written;
    int writers;
    int vd;

    for (int r = 24; r < 32; r++)
      load_register(r, PATTERN_RANDOM);
    fence();
    for (int round = 0; round < 20; round++) begin
      for (int k = 0; k < (round < 12 ? 8 : 4 + random.below(7)); k++)
        send(command(OP_GATHER, 8 + k % 8, 0, iota_register,
                     28'h0500000 + 28'(round * 4096 + k * 128 + (round < 12 ? round : random.below(4)))));
      written = 16;
      writers = round < 12 ? 10 + round % 5 : 6 + random.below(8);

      // a reader of the newest destination follows the first two writers, whose tracker entries are both live
      for (int k = 0; k < writers; k++) begin
        if (round < 12 ? k % 5 == 2 : random.below(4) == 3)
          send(command(OP_ADD, 24 + k % 4, 30, written, .sew(k % 4)));
        else if (round < 12 && k % 5 == 4 && round % 3 == 0)
          send(command(OP_SLIDEUP, written, 31, .scalar(k % 3)));
        else if (round < 12 && k % 5 == 4)
          send(command(OP_XOR, 28 + k % 2, written, 31));
        else begin
          vd = round < 12 ? 16 + (k + round) % 8 : 16 + random.below(8);
          send(command(round >= 12 && random.chance(30) ? OP_SPLAT : OP_IOTA, vd, .scalar(random.next())));
          written = vd;
        end
      end
      for (int r = 16; r < 24; r++)
        send(command(OP_REDSUM, 0, r));
    end
    fence();
    readback(8, 31);
  endtask

  task automatic run_sameword();
    bit [63:0] split [ELEMENTS];
    bit [63:0] shifted [ELEMENTS];

    for (int i = 0; i < ELEMENTS; i++)
      split[i] = pattern_value(PATTERN_SPLIT, i);
    for (int i = 0; i < ELEMENTS; i++)
      shifted[i] = split[16 * (i / 16) + (i % 16 + 12) % 16];

    make_iota();
    load_values(1, split);
    load_values(2, shifted);
    load_register(3, PATTERN_MOD4);
    for (int r = 16; r < 24; r++)
      load_register(r, PATTERN_RANDOM);
    fence();

    for (int pass = 0; pass < 3; pass++) begin
      bit [27:0] area;
      area = 28'h0400000 + 28'(pass) * 28'h0010000;

      // channel 0 of every partition slow or stopped so the requests queue up there
      for (int p = 0; p < PARTITIONS; p++)
        channels.ready_percent[4 * p] = pass == 0 ? 30 : pass == 1 ? 0 : 100;
      if (pass == 1)
        fork
          begin
            tick(80);
            for (int c = 0; c < CHANNELS; c++)
              channels.ready_percent[c] = 100;
          end
        join_none

      // scatter then gather
      send(command(OP_SCATTER, 0, 16, 1, area));
      send(command(OP_GATHER, 8, 0, 2, area));

      // gather then scatter, then gather again
      send(command(OP_GATHER, 9, 0, 1, area + 28'h1000));
      send(command(OP_SCATTER, 0, 17, 2, area + 28'h1000));
      send(command(OP_GATHER, 10, 0, 1, area + 28'h1000));

      // scatters of different commands on one word
      send(command(OP_SCATTER, 0, 18, 1, area + 28'h2000, .mask(8'h0F)));
      send(command(OP_SCATTER, 0, 19, 2, area + 28'h2000, .mask(8'hF0)));
      send(command(OP_SCATTER, 0, 20, 1, area + 28'h2000, .mask(8'h3C)));
      send(command(OP_SCATTER, 0, 21, 1, area + 28'h2000, .mask(8'h81)));
      send(command(OP_GATHER, 11, 0, 2, area + 28'h2000));

      // each byte of a word from its own scatter, whose mask has that one bit set
      for (int b = 0; b < 8; b++)
        send(command(OP_SCATTER, 0, 16 + b, 1, area + 28'h4000, .mask(8'(1 << b))));
      send(command(OP_GATHER, 13, 0, 1, area + 28'h4000));

      // two reads of one word, and several elements of one scatter on one word
      send(command(OP_GATHER, 12, 0, 3, area));
      send(command(OP_SCATTER, 0, 22, 3, area + 28'h3000, .mask(8'hFF)));

      fence();
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = 100;
      readback(8, 13);
      fence();
    end

    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = c % 4 == 0 ? 20 : 100;

    // a younger command overwrites a register an older gather still fills
    send(command(OP_GATHER, 13, 0, 1, 28'h0400000));
    send(command(OP_SPLAT, 13, .scalar(64'h1234_5678_9ABC_DEF0)));
    send(command(OP_GATHER, 14, 0, 2, 28'h0400000));
    send(command(OP_ADD, 14, 16, 17, .sew(2)));

    // a gather indexed by an older gather's destination
    send(command(OP_GATHER, 15, 0, 1, 28'h0410000));
    send(command(OP_GATHER, 25, 0, 15, 28'h0500000, .scale(1)));

    // a slide writes a register that an older command reads
    send(command(OP_REDSUM, 0, 21, .sew(1)));
    send(command(OP_ADD, 26, 21, 22, .sew(0)));
    send(command(OP_SCATTER, 0, 21, 1, 28'h0600000));
    send(command(OP_SLIDEUP, 21, 23, .scalar(3)));
    send(command(OP_REDXOR, 0, 21, .sew(3)));

    // a scatter reads a register that a younger gather writes
    send(command(OP_SCATTER, 0, 18, 1, 28'h0610000));
    send(command(OP_GATHER, 18, 0, 2, 28'h0400000));
    send(command(OP_SCATTER, 0, 18, 1, 28'h0620000));

    // a gather returns into a bank that ALU writebacks use
    send(command(OP_GATHER, 27, 0, 1, 28'h0630000));
    send(command(OP_ADD, 28, 16, 17));
    send(command(OP_SUB, 29, 18, 19));
    send(command(OP_XOR, 30, 27, 16));

    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    fence();
    readback(8, 31);
    writeback_bursts();
    mixed_stream();
    lanes_apart();
  endtask

  // a gather right behind ALU commands on other registers starts as soon as they have taken their steps
  task automatic mixed_stream();
    longint transfers;
    longint first;
    longint last;
    int steps;
    bit done;

    fence();
    transfers = channels.read_transfers;
    done = 1'b0;
    fork
      begin
        while (channels.read_transfers == transfers)
          tick();
        first = cycle;
        while (channels.read_transfers < transfers + 128 * MIXED_GATHERS)
          tick();
        last = cycle;
        done = 1'b1;
      end
    join_none
    steps = 0;
    for (int k = 0; k < MIXED_GATHERS; k++) begin
      for (int m = 0; m <= k % 3; m++) begin
        send(command(m == 1 ? OP_SPLAT : OP_IOTA, 16 + (k + m) % 4, .scalar(random.next())));
        steps += k > 0 ? 4 : 0;
      end
      send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0640000 + 28'(k * 128)));
      steps += k > 0 ? 4 : 0;
    end
    fence();
    $display("mixed stream: %0d gathers in %0d cycles, %0d steps", MIXED_GATHERS, last - first, steps);
    if (!done || last - first > steps + 3)
      fail($sformatf("%0d gathers between ALU commands took %0d cycles for %0d steps", MIXED_GATHERS, last - first,
                     steps));
    readback(8, 19);
    fence();
  endtask

  // channel 0 of every partition is stopped, and the writes of the same scatter to channel 3 must still go out
  task automatic lanes_apart();
    bit [63:0] index [ELEMENTS];
    longint writes [PARTITIONS];

    for (int i = 0; i < ELEMENTS; i++)
      index[i] = 64'(4 * (i % 16) + (i % 4 == 3 ? 3 : 0));
    load_values(5, index);
    fence();
    for (int round = 0; round < 5; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        channels.ready_percent[4 * p] = 0;
        writes[p] = channels.partition_writes[p];
      end
      send(command(OP_SCATTER, 0, 16 + round, 5, 28'h0650000 + 28'(round * 256)));
      while (commands.size() > 0)
        tick();
      tick(APART_WAIT);
      for (int p = 0; p < PARTITIONS; p++)
        if (channels.partition_writes[p] != writes[p] + 4)
          fail($sformatf("partition %0d sent %0d of 4 writes while another channel was stopped", p,
                         channels.partition_writes[p] - writes[p]));
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = 100;
      fence();
    end
  endtask

  task automatic run_slide();
    int amounts [7];
    int destination;

    amounts = '{1, 4, 15, 16, 127, 0, 131};
    make_iota();
    for (int r = 8; r < 32; r++)
      load_register(r, PATTERN_RANDOM);
    fence();

    destination = 16;
    foreach (amounts[a]) begin
      send(command(OP_SLIDEUP, destination, 8 + a, .scalar(64'(amounts[a]))));
      send(command(OP_SLIDEDOWN, destination + 1, 8 + a, .scalar(64'(amounts[a]))));
      destination = destination == 28 ? 16 : destination + 2;
    end
    fence();
    readback(16, 29);
    fence();

    for (int round = 0; round < 3; round++) begin
      int slow;
      slow = round == 0 ? 2 : round == 1 ? 7 : 0;
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = c / 4 == slow ? 0 : 100;
      send(command(OP_GATHER, 9, 0, iota_register, 28'h0700000 + 28'(round * 512)));
      send(command(OP_SLIDEUP, 20, 9, .scalar(1)));
      send(command(OP_SLIDEDOWN, 21, 10, .scalar(16)));
      send(command(OP_SLIDEUP, 22, 11, .scalar(127)));
      send(command(OP_SLIDEDOWN, 23, 9, .scalar(4)));
      send(command(OP_ADD, 24, 20, 21));
      send(command(OP_SLIDEUP, 25, 12, .scalar(15)));
      send(command(OP_REDSUM, 0, 22, .sew(3)));
      tick(120 + 60 * round);
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = 100;
      fence();
      readback(20, 25);
      fence();
    end

    // slide onto its own source leaves the destination unspecified and nothing else
    send(command(OP_SLIDEUP, 14, 14, .scalar(5)));
    send(command(OP_SLIDEDOWN, 15, 13, .scalar(5)));
    fence();
    readback(13, 15);
    send(command(OP_SPLAT, 14, .scalar(64'hA5A5)));
    readback(14, 14);
  endtask

  task automatic run_reduce();
    bit [5:0] operations [12];
    int vd;

    operations = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_SEQ, OP_SLT, OP_SLTU};
    make_iota();
    for (int r = 8; r < 12; r++)
      load_register(r, PATTERN_EXTREME);
    load_register(12, PATTERN_RANDOM);
    load_register(13, PATTERN_SMALL);
    send(command(OP_SPLAT, 14, .scalar(64'h8000_0000_0000_0001)));
    fence();

    for (int sew = 0; sew < 4; sew++)
      for (bit [5:0] op = OP_REDSUM; op <= OP_REDMAXU; op++)
        for (int r = 8; r < 15; r += 3)
          send(command(op, 0, r, .sew(sew)));
    fence();

    // every ALU operation at every width, with a vector and a scalar second operand
    vd = 16;
    for (int sew = 0; sew < 4; sew++)
      for (int sx = 0; sx < 2; sx++) begin
        foreach (operations[k]) begin
          send(command(operations[k], vd, 8 + k % 4, 9 + (k + sew) % 5, random.next(), sew, sx[0]));
          vd = vd == 31 ? 16 : vd + 1;
          if (vd == 16) begin
            readback(16, 31);
            fence();
          end
        end
      end
    readback(16, 31);
    send(command(OP_SPLAT, 15, .scalar(random.next())));
    send(command(OP_IOTA, 16, .scalar(64'hFFFF_FFFF_FFFF_FFF0)));
    readback(15, 16);
    fence();

    // more results than the queue holds while res_ready is low
    res_ready_percent = 0;
    for (int k = 0; k < 14; k++)
      if (k % 3 == 2)
        commands.push_back(command(OP_FENCE, .scalar(random.next())));
      else
        commands.push_back(command(6'h30 + 6'(k % 8), 0, 8 + k % 6, .sew(k % 4)));
    tick(300);
    res_ready_percent = 40;
    for (int k = 0; k < 20; k++) begin
      send(command(6'h30 + 6'(random.below(8)), 0, 8 + random.below(6), .sew(random.below(4))));
      send(command(OP_ADD, 17, 8, 9));
    end
    settle();
  endtask

  task automatic ring_registers(bit quiet_core);
    for (int node = 0; node < 9; node++) begin
      ring.read(node, 0);
      ring.read(node, 1);
      ring.write(node, 1, 16'(16'h1111 * node + 16'h0F0F));
      ring.read(node, 1);
      ring.write(node, 0, 16'hDEAD);
      ring.read(node, 0);
      ring.read(node, 2);
      ring.write(node, 2, 16'hFFFE);
      ring.read(node, 2);
      ring.write(node, 2, 16'h0003);
      ring.read(node, 2);
      ring.read_expect(node, 3, quiet_core ? 16'h0003 : 16'h0001, quiet_core ? 16'h0002 : 16'h0000);
      ring.write(node, 3, 16'hFFFF);
      ring.read_expect(node, 3, quiet_core ? 16'h0003 : 16'h0001, quiet_core ? 16'h0002 : 16'h0000);
      if (node > 0) begin
        if (quiet_core) begin
          ring.read_expect(node, 4, 16'hFFFF, 16'(channels.partition_returns[node - 1]));
          ring.read_expect(node, 5, 16'hFFFF, 16'(channels.partition_returns[node - 1] >> 16));
        end else begin
          ring.read(node, 4);
          ring.read(node, 5);
        end
        ring.write(node, 4, 16'h5555);
        ring.write(node, 5, 16'hAAAA);
        if (quiet_core)
          ring.read_expect(node, 5, 16'hFFFF, 16'(channels.partition_returns[node - 1] >> 16));
      end
      ring.read(node, 6);
      ring.write(node, 6, 16'h1234);
      ring.read(node, 6);
      ring.read(node, 11'h7FF);
      ring.write(node, 11'h400, 16'h4321);
      ring.read(node, 11'h400);
    end
  endtask

  task automatic run_ring();
    make_iota();
    send(command(OP_AND, 3, iota_register, 0, .scalar(64'h3), .sx(1)));
    for (int r = 8; r < 11; r++)
      send(command(OP_GATHER, r, 0, iota_register, 28'h0800000 + 28'(r * 256)));
    fence();
    tick(400);
    ring_tick();
    ring_registers(1'b1);
    ring_settle();

    // words that no node serves, frames with gaps, and reads during core traffic
    for (int hops = 9; hops < 16; hops++) begin
      ring.write(hops, 1, 16'hC3C3);
      ring.read(hops, 0);
    end
    ring.gap(3);
    ring.read(0, 1);
    ring.gap(1);
    ring.read(8, 1);
    ring.gap(5);
    ring.write(4, 1, 16'h7777);
    ring.read(4, 1);
    ring_settle();

    // row-hit pick off, traffic, back on
    for (int node = 1; node < 9; node++)
      ring.write(node, 2, 16'h0000);
    ring_settle();
    tick(20);
    for (int k = 0; k < 24; k++)
      send(command(OP_GATHER, 8 + k % 8, 0, k % 2 == 0 ? iota_register : 3, 28'h0810000 + 28'(k * 64)));
    for (int node = 0; node < 9; node++) begin
      ring.read(node, 3);
      ring.read(node, 1);
    end
    fence();
    for (int node = 1; node < 9; node++) begin
      ring.write(node, 2, 16'h0001);
      ring.read(node, 2);
    end
    ring_settle();
    readback(8, 15);
  endtask

  task automatic run_core_reset();
    make_iota();
    for (int r = 16; r < 24; r++)
      load_register(r, PATTERN_RANDOM);
    fence();

    // short reset while reads are out and results are queued
    res_ready_percent = 0;
    send(command(OP_REDSUM, 0, 16));
    send(command(OP_REDXOR, 0, 17, .sew(2)));
    for (int k = 0; k < 12; k++)
      send(command(OP_GATHER, 8 + k % 8, 0, k % 3 == 2 ? 16 : iota_register, 28'h0900000 + 28'(k * 256)));
    while (channels.reads_in_flight < 40)
      tick();
    core_reset_assert();
    tick(3);
    res_ready_percent = 100;
    core_reset_release(command(OP_IOTA, iota_register, .scalar(0)));

    // the next gather waits out the drain window, then reuses slots that old returns still name
    for (int k = 0; k < 12; k++)
      send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0910000 + 28'(k * 256)));
    load_register(16, PATTERN_RANDOM);
    load_register(17, PATTERN_RANDOM);
    send(command(OP_SCATTER, 0, 16, iota_register, 28'h0920000));
    send(command(OP_REDSUM, 0, 17));
    fence();
    readback(8, 17);
    fence();
    compare_memory();

    // long reset, with the ring in use while the core is held
    for (int k = 0; k < 8; k++)
      send(command(OP_GATHER, 8 + k, 0, iota_register, 28'h0930000 + 28'(k * 256)));
    send(command(OP_SCATTER, 0, 17, iota_register, 28'h0940000));
    fence();
    for (int k = 0; k < 8; k++)
      send(command(OP_GATHER, 8 + k, 0, iota_register, 28'h0950000 + 28'(k * 256)));
    while (channels.reads_in_flight < 20)
      tick();
    core_reset_assert();
    ring_tick(25);
    ring.read_expect(0, 3, 16'h0001, 16'h0001);
    for (int node = 1; node < 9; node++)
      ring.read_expect(node, 3, 16'h0001, 16'h0001);
    ring.write(0, 1, 16'hBEEF);
    ring.read(0, 1);
    ring.write(5, 1, 16'hCAFE);
    ring.read(5, 1);
    ring_settle();
    core_reset_release(command(OP_FENCE, .scalar(64'hF1F2_F3F4_F5F6_F7F8)));
    ring_tick(25);
    ring.read_expect(0, 3, 16'h0001, 16'h0000);
    for (int node = 1; node < 9; node++)
      ring.read_expect(node, 3, 16'h0001, 16'h0000);
    make_iota();
    for (int r = 8; r < 16; r++)
      load_register(r, PATTERN_RANDOM);
    send(command(OP_SCATTER, 0, 9, iota_register, 28'h0960000));
    send(command(OP_REDMAXU, 0, 10, .sew(1)));
    ring_settle();
    readback(8, 15);
    core_reset_rounds();
  endtask

  // a core reset while lane 0 is at the return priority and its last reads return in the drain window, against
  // one with nothing in flight; the reductions behind the first command after each release must take as long
  task automatic reset_at_burst(bit busy, output longint delay);
    longint start;
    int k;

    fence();
    if (busy) begin
      make_iota();
      fence();
      for (int p = 0; p < PARTITIONS; p++)
        channels.ready_percent[4 * p] = 0;
      start = cycle;
      for (int g = 0; g < 3; g++)
        send(command(OP_GATHER, 8 + g, 0, iota_register, 28'h0700000 + 28'(g * 128)));
      k = 0;
      while (cycle < start + PRIORITY_RESET_STALL + PRIORITY_RESET_AT) begin
        if (cycle >= start + PRIORITY_RESET_STALL)
          for (int c = 0; c < CHANNELS; c++)
            channels.ready_percent[c] = 100;
        if (k < PRIORITY_ALUS && commands.size() < 4) begin
          send(command(OP_ADD, 24 + k % 8, 16 + k % 4, 20 + k % 4));
          k++;
        end
        tick();
      end
      $display("core reset at the return burst with %0d reads in flight", channels.reads_in_flight);
      if (channels.reads_in_flight == 0)
        fail("no read in flight at the core reset of the return burst");
    end
    core_reset_assert();
    tick(3);
    core_reset_release(command(OP_IOTA, 8, .scalar(64'h0000_0000_0001_0000)));

    // writebacks meet the returns of the drain window, with reductions reading between them
    for (int k = 0; k < 8; k++) begin
      send(command(OP_SPLAT, 20 + k % 4, .scalar(64'(k))));
      send(command(OP_REDSUM, 0, 8));
    end
    settle();
    delay = result_cycle - release_cycle;
  endtask

  task automatic core_reset_rounds();
    longint idle;
    longint busy;

    reset_at_burst(1'b0, idle);
    reset_at_burst(1'b1, busy);
    $display("reductions after a core reset: last result %0d cycles after the release at rest, %0d at the return burst",
             idle, busy);
    if (busy != idle)
      fail($sformatf("reductions after the core reset at the return burst took %0d cycles, %0d at rest", busy, idle));
    make_iota();
    readback(8, 8);
    fence();
  endtask

  task automatic core_traffic(int count);
    for (int k = 0; k < count; k++)
      case (k % 6)
        0: send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0A00000 + 28'(k * 128)));
        1: send(command(OP_SCATTER, 0, 16 + k % 8, iota_register, 28'h0A80000 + 28'(k * 128)));
        2: send(command(OP_ADD, 24 + k % 4, 16 + k % 8, 17, .sew(k % 4)));
        3: send(command(OP_REDSUM, 0, 16 + k % 8, .sew(k % 4)));
        4: send(command(OP_GATHER, 28 + k % 4, 0, 8 + k % 8, 28'h0B00000, .scale(k % 4)));
        default: send(command(OP_SLIDEDOWN, 8 + (k + 1) % 8, 16 + k % 8, .scalar(64'(k % 20))));
      endcase
  endtask

  task automatic run_ring_reset();
    make_iota();
    for (int r = 8; r < 24; r++)
      load_register(r, PATTERN_RANDOM);
    fence();
    res_ready_percent = 70;
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 85;

    fork
      core_traffic(240);
      begin
        for (int node = 0; node < 9; node++) begin
          ring.write(node, 1, 16'(16'h0101 * node + 16'h3000));
          ring.write(node, 2, 16'h0000);
          ring.read(node, 1);
          ring.read(node, 2);
        end
        ring_tick(40);
        ring_rst_n = 1'b0;
        ring.read(0, 1);
        ring.write(3, 1, 16'h9999);
        ring_tick(8);
        #2.0;
        ring_rst_n = 1'b1;
        ring_tick(3);
        ring.read(0, 1);
        ring.read(3, 1);
        ring.read(3, 2);
        ring.read(0, 0);
        for (int node = 0; node < 9; node++) begin
          ring.read(node, 2);
          ring.read(node, 1);
        end
        ring_settle();
        ring_registers(1'b0);
        ring_settle();
      end
    join
    settle();
    readback(8, 31);
    ring_reset_rounds();
  endtask

  // a ring reset alone, at the return burst of a round, leaves the core's timing as it was
  task automatic ring_reset_rounds();
    longint quiet [PARTITIONS];
    longint delay [PARTITIONS];

    res_ready_percent = 100;
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    priority_round(2, PRIORITY_STALL, quiet);
    priority_round(2, PRIORITY_STALL, delay, 1'b1);
    for (int p = 0; p < PARTITIONS; p++)
      if (delay[p] != quiet[p])
        fail($sformatf("partition %0d: probe request after %0d cycles with a ring reset at the return burst, %0d without",
                       p, delay[p], quiet[p]));
    $display("ring reset at the return burst: probe request after %0d cycles, %0d without", delay[0], quiet[0]);
    readback(8, 12);
    fence();
  endtask

  bit churning = 1'b0;
  bit churn_running = 1'b0;

  // stalls last at most one period, so every channel keeps moving
  task automatic churn_readiness();
    churning = 1'b1;
    churn_running = 1'b1;
    while (churning) begin
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = random.chance(10) ? 0 : 40 + random.below(61);
      tick(40 + random.below(80));
    end
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    churn_running = 1'b0;
  endtask

  task automatic run_random();
    bit [63:0] word;
    int kind;
    int vd;
    int vs1;
    int vs2;
    bit [5:0] op;
    bit [27:0] base;

    make_iota();
    load_register(0, PATTERN_PERMUTE);
    send(command(OP_XOR, 1, iota_register, 0, .scalar(64'h55), .sx(1)));
    send(command(OP_ADD, 2, iota_register, 0, .scalar(64'h3), .sx(1), .sew(3)));
    send(command(OP_AND, 2, 2, 0, .scalar(64'h7F), .sx(1)));
    load_register(3, PATTERN_REVERSE);
    send(command(OP_AND, 5, iota_register, 0, .scalar(64'h3), .sx(1)));
    send(command(OP_GATHER, 6, 0, iota_register, 28'h0C00000));
    send(command(OP_GATHER, 7, 0, iota_register, 28'h0C10000));
    for (int r = 8; r < 32; r++)
      load_register(r, r % 3 == 0 ? PATTERN_EXTREME : PATTERN_RANDOM);
    fence();

    res_ready_percent = 70;
    cmd_gap_percent = 15;
    fork
      churn_readiness();
    join_none
    for (int n = 0; n < 560; n++) begin
      kind = random.below(100);
      vd = 8 + random.below(24);
      vs1 = random.below(32);
      vs2 = random.below(32);
      word = random.next();
      base = 28'h0D00000 + 28'(random.below(4) * 1024 + random.below(4));
      if (kind < 30) begin
        op = 6'(1 + random.below(12));
        send(command(op, vd, vs1, vs2, word, random.below(4), random.chance(30)) |
             (128'(random.next() & 64'hFFFF_FF00_E380_0000)));
      end else if (kind < 35)
        send(command(random.chance(50) ? OP_SPLAT : OP_IOTA, vd, vs1, vs2, word));
      else if (kind < 58) begin
        case (random.below(4))
          0: send(command(OP_GATHER, vd, vs1, vs2, random.next() & 64'hFFFFFFF, random.below(4), 0, random.below(4)));
          1: send(command(OP_GATHER, vd, vs1, 5, base, .scale(random.below(4))));
          default: send(command(OP_GATHER, vd, vs1, random.below(4), base, .scale(random.below(4))));
        endcase
      end else if (kind < 72) begin
        if (random.chance(8))
          send(command(OP_SCATTER, vd, vs1, 5, 28'h0E00000 + 28'(random.below(4096)), .mask(8'(word))));
        else
          send(command(OP_SCATTER, vd, vs1, random.below(4), base, .scale(random.below(4)),
                       .mask(random.chance(60) ? 8'hFF : 8'(word))));
      end else if (kind < 82)
        send(command(6'h30 + 6'(random.below(8)), vd, vs1, vs2, word, random.below(4)));
      else if (kind < 92) begin
        if (vs1 == vd)
          vs1 = (vd + 1) % 32;
        send(command(random.chance(50) ? OP_SLIDEUP : OP_SLIDEDOWN, vd, vs1, vs2, word));
      end else if (kind < 96)
        send(command(OP_FENCE, vd, vs1, vs2, word));
      else
        send(command(random.chance(50) ? OP_NOP : 6'h0D + 6'(random.below(3)), vd, vs1, vs2, word));
    end
    churning = 1'b0;
    res_ready_percent = 100;
    cmd_gap_percent = 0;
    fence();
    readback(0, 31);
    while (churn_running)
      tick();
    zero_mask_scatters();
  endtask

  task automatic run_starve();
    longint old_gather;
    longint taken;

    make_iota();
    fence();
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 60;
    channels.watch_low = 28'h1040000;
    channels.watch_high = 28'h1040000 + 28'd127;

    for (int k = 0; k < 40; k++)
      send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0040000 + 28'((k % 4) * 128)));
    mark_number = accepted_commands + commands.size() + 1;
    send(command(OP_GATHER, 20, 0, iota_register, 28'h1040000));
    for (int k = 0; mark_cycle < 0 || (channels.watch_reads < ELEMENTS && cycle < mark_cycle + STARVE_BOUND); k++)
      send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0040000 + 28'((k % 4) * 128)));
    for (int k = 0; k < 40; k++)
      send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0040000 + 28'((k % 4) * 128)));
    taken = channels.watch_last_transfer + channels.latency - mark_cycle;
    if (channels.watch_reads < ELEMENTS)
      fail($sformatf("old gather has %0d of %0d reads out after %0d cycles", channels.watch_reads, ELEMENTS,
                     STARVE_BOUND));
    else
      $display("FIGURE starve_old_gather_cycles %0d", taken);
    readback(8, 20);
    fence();
    pass_over();
    stopped_drains();
    row_mix();
  endtask

  // a miss behind a hit, then a long run of hits, so the miss is passed over as often as the count allows
  task automatic pass_over();
    bit [63:0] index [ELEMENTS];

    for (int i = 0; i < ELEMENTS; i++)
      index[i] = 64'({(i % 16) / 4 == 2 ? 2 : 1, 4'(3 + i % 4), 5'(random.below(32)), 2'(i % 4)});
    load_values(16, index);
    for (int i = 0; i < ELEMENTS; i++)
      index[i] = 64'({1, 4'(3 + i % 4), 5'(random.below(32)), 2'(i % 4)});
    load_values(17, index);
    send(command(OP_GATHER, 8, 0, 17, 28'h2200000));
    fence();

    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 0;
    send(command(OP_GATHER, 9, 0, 16, 28'h2200000));
    for (int k = 0; k < 6; k++)
      send(command(OP_GATHER, 10 + k, 0, 17, 28'h2200000));
    tick(30);
    channels.ready_period = 3;
    fence();
    channels.ready_period = 0;
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
  endtask

  // a gather waits at stopped channels behind a first request in the same bank or another, then drains,
  // with the open row of its bank set just before
  task automatic stopped_drains();
    bit [63:0] index [ELEMENTS];
    bit [27:0] base;
    int bank;

    send(command(OP_AND, 23, iota_register, 0, .scalar(64'h3), .sx(1)));
    for (int round = 0; round < 16; round++) begin
      bank = (round + 4) % 16;
      for (int i = 0; i < ELEMENTS; i++)
        if (i % 16 < 4)
          index[i] = 64'({1 + random.below(3), 4'(i % 2 == 0 ? bank : bank ^ 8), 5'(random.below(32)), 2'(i % 4)});
        else
          index[i] = 64'({random.below(3), 4'(bank), 5'(random.below(32)), 2'(i % 4)});
      load_values(16, index);
      fence();
      base = 28'h2100000 + 28'(bank % 4);
      send(command(OP_GATHER, 8 + bank % 8, 0, 23, base + 28'(bank * 128)));
      fence();

      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = 0;
      send(command(OP_GATHER, 9 + bank % 7, 0, 16, base));
      while (commands.size() > 0)
        tick();
      tick(20);
      channels.settle();
      for (int c = 0; c < CHANNELS; c++)
        channels.ready_percent[c] = 100;
      fence();
    end
  endtask

  // each lane keeps to one pseudo-channel, so the order of its requests there is known, over every bank
  task automatic row_mix();
    bit [63:0] index [ELEMENTS];

    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < ELEMENTS; i++)
        index[i] = 64'({random.below(3), 4'(random.below(16)), 5'(random.below(32)), 2'(i % 4 + r)});
      load_values(24 + r, index);
    end
    fence();
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 30 + random.below(50);
    for (int k = 0; k < 48; k++)
      send(command(OP_GATHER, 8 + k % 8, 0, 24 + random.below(6), 28'h2000000 + 28'(random.below(2)) * 28'h0000800));
    fence();
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    readback(8, 15);
  endtask

  // every write is an element of a scatter with a nonzero mask, and this run has no core reset
  function void writes_match(string block);
    for (int p = 0; p < PARTITIONS; p++)
      if (channels.partition_writes[p] != scatter_elements[p])
        fail($sformatf("%s: partition %0d made %0d writes for %0d scatter elements", block, p,
                       channels.partition_writes[p], scatter_elements[p]));
  endfunction

  task automatic zero_mask_scatters();
    longint start;
    bit tracked;

    // a scatter of the new iota register onto itself
    tracked = channels.order_tracked;
    send(command(OP_IOTA, 31, .scalar(0)));
    send(command(OP_SCATTER, 0, 31, 31, 28'h0001000, .mask(8'h00)));
    fence();
    writes_match("first scatter");

    iota_register = 31;
    for (int r = 16; r < 25; r++)
      load_register(r, PATTERN_RANDOM);
    send(command(OP_AND, 25, iota_register, 0, .scalar(64'h3), .sx(1)));
    fence();
    writes_match("loads");

    // words of the first scatter, and one word under four masks
    send(command(OP_SCATTER, 0, 16, iota_register, 28'h0001000));
    send(command(OP_SCATTER, 0, 17, iota_register, 28'h0001000, .mask(8'h00)));
    send(command(OP_GATHER, 8, 0, iota_register, 28'h0001000));
    send(command(OP_SCATTER, 0, 18, iota_register, 28'h0001000, .mask(8'h00)));
    send(command(OP_GATHER, 9, 0, iota_register, 28'h0001000));
    send(command(OP_SCATTER, 0, 19, iota_register, 28'h0002000, .mask(8'h0F)));
    send(command(OP_SCATTER, 0, 20, iota_register, 28'h0002000, .mask(8'h00)));
    send(command(OP_SCATTER, 0, 21, iota_register, 28'h0002000, .mask(8'hF0)));
    send(command(OP_SCATTER, 0, 22, 25, 28'h0002000, .mask(8'h00)));
    send(command(OP_GATHER, 10, 0, iota_register, 28'h0002000));
    send(command(OP_REDSUM, 0, 8));
    send(command(OP_REDXOR, 0, 10));
    fence();
    writes_match("same words");
    readback(8, 10);
    fence();
    writes_match("same words, read back");

    // several in a row, over random words and words of several elements
    for (int k = 0; k < 8; k++)
      send(command(OP_SCATTER, 0, 16 + k, k % 2 == 0 ? 24 : 25, 28'h0003000 + 28'(k * 512), .scale(k % 4),
                   .mask(8'h00)));
    send(command(OP_REDMAXU, 0, 24, .sew(2)));
    send(command(OP_SCATTER, 0, 20, iota_register, 28'h0003000, .mask(8'h3C)));
    for (int k = 0; k < 4; k++)
      send(command(OP_SCATTER, 0, 21 + k, 25, 28'h0003000, .mask(8'h00)));
    send(command(OP_GATHER, 11, 0, iota_register, 28'h0003000));
    send(command(OP_REDSUM, 0, 11));
    fence();
    writes_match("in a row");

    // registers that are unspecified, still filling, or overwritten behind the scatter
    send(command(OP_SLIDEUP, 14, 14, .scalar(5)));
    send(command(OP_SCATTER, 0, 14, 14, 28'h0004000, .mask(8'h00)));
    send(command(OP_SPLAT, 14, .scalar(64'h0123_4567_89AB_CDEF)));
    send(command(OP_GATHER, 12, 0, iota_register, 28'h0001000));
    send(command(OP_SCATTER, 0, 17, 12, 28'h0004000, .mask(8'h00)));
    send(command(OP_SPLAT, 17, .scalar(64'h5555)));
    send(command(OP_SCATTER, 0, 12, 25, 28'h0004000, .mask(8'h00)));
    send(command(OP_AND, 13, 12, 0, .scalar(64'hFF), .sx(1)));
    send(command(OP_GATHER, 15, 0, 13, 28'h0005000));
    send(command(OP_ADD, 26, 12, 15));
    fence();
    writes_match("hazards");
    readback(12, 17);
    readback(26, 26);
    fence();
    if (tracked && !channels.order_tracked)
      fail("request order no longer followed after scatters with a zero mask");

    // with every channel stopped, a fence behind these scatters alone still returns
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 0;
    for (int k = 0; k < 4; k++)
      send(command(OP_SCATTER, 0, 16 + k, k % 2 == 0 ? iota_register : 24, 28'h0006000, .scale(k),
                   .mask(8'h00)));
    send(command(OP_FENCE, .scalar(random.next())));
    start = cycle;
    while ((commands.size() > 0 || results.size() > 0) && cycle < start + ZERO_MASK_WAIT)
      tick();
    if (results.size() > 0)
      fail($sformatf("fence behind scatters with a zero mask not returned %0d cycles after its command with every channel stopped",
                     ZERO_MASK_WAIT));
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    fence();
    writes_match("stopped channels");

    // mixed with masked scatters and gathers at a slow channel 0
    for (int p = 0; p < PARTITIONS; p++)
      channels.ready_percent[4 * p] = 30;
    for (int k = 0; k < 24; k++)
      case (k % 4)
        0: send(command(OP_SCATTER, 0, 16 + k % 8, iota_register, 28'h0007000 + 28'((k / 4) % 3 * 128)));
        1: send(command(OP_SCATTER, 0, 17 + k % 7, iota_register, 28'h0007000 + 28'((k / 4) % 3 * 128),
                        .mask(8'h00)));
        2: send(command(OP_GATHER, 8 + k % 8, 0, iota_register, 28'h0007000 + 28'((k / 4) % 3 * 128)));
        default: send(command(OP_SCATTER, 0, 18 + k % 6, 25, 28'h0007000 + 28'(k % 4), .mask(8'h00)));
      endcase
    fence();
    for (int c = 0; c < CHANNELS; c++)
      channels.ready_percent[c] = 100;
    writes_match("slow channel");
    readback(8, 15);
    fence();
    writes_match("end");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    transcript = $test$plusargs("transcript");
    trace = $test$plusargs("trace");
    random = new(seed ^ 64'h1000);
    host_random = new(seed ^ 64'h2000);
    channels.random = new(seed ^ 64'h3000);
    ring.random = new(seed ^ 64'h4000);
    if (test_name == "latency48")
      channels.latency = 48;
    case (test_name)
      "workload": watchdog = 40000;
      "random": watchdog = 30000;
      default: watchdog = 12000;
    endcase

    // power-on reset of both domains
    #(period_ns * 8.5);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    ring_tick(4);
    tick();

    case (test_name)
      "workload": run_workload();
      "latency48": run_latency48();
      "chain": run_chain();
      "release": run_release();
      "sameword": run_sameword();
      "slide": run_slide();
      "reduce": run_reduce();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "random": run_random();
      "starve": run_starve();
      "scatter_mask0": zero_mask_scatters();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
