`timescale 1ns / 1ps

module tb_req_path;

  parameter int QUEUE_DEPTH = 8;

  localparam int BYPASS_LIMIT = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             drain = 1'b0;
  logic             row_hit_enable = 1'b1;
  logic             elem_valid = 1'b0;
  logic             elem_ready;
  logic             elem_write = 1'b0;
  logic             elem_last = 1'b0;
  logic [3:0][27:0] elem_addr = '0;
  logic [3:0][7:0]  elem_tag = '0;
  logic [3:0][63:0] elem_data = '0;
  logic [7:0]       elem_mask = '0;
  logic             idle;
  logic [3:0]       pc_req_valid;
  logic [3:0]       pc_req_ready = '0;
  logic [3:0]       pc_req_write;
  logic [3:0][27:0] pc_req_addr;
  logic [3:0][7:0]  pc_req_tag;
  logic [3:0][63:0] pc_req_data;
  logic [3:0][7:0]  pc_req_mask;

  always #0.5 clk = !clk;

  pim_req_path #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .idle          (idle),
    .pc_req_valid  (pc_req_valid),
    .pc_req_ready  (pc_req_ready),
    .pc_req_write  (pc_req_write),
    .pc_req_addr   (pc_req_addr),
    .pc_req_tag    (pc_req_tag),
    .pc_req_data   (pc_req_data),
    .pc_req_mask   (pc_req_mask));

  typedef struct {
    int          serial;
    int          command;
    logic        write;
    logic [27:0] addr;
    logic [7:0]  tag;
    logic [63:0] data;
    logic [7:0]  mask;
  } element_t;

  typedef struct {
    int          serial;
    int          port;
    longint      cycle;
  } departure_t;

  element_t   pending[$];
  departure_t departures[$];
  int         serial_count = 0;
  int         command_count = 0;
  longint     cycle = 0;
  longint     transfer_count = 0;
  int         errors = 0;
  int         ready_percent[4] = '{100, 100, 100, 100};
  bit         random_ready = 1'b0;
  string      test;

  logic             previous_rst_n = 1'b1;
  logic [3:0]       previous_hold = '0;
  logic [3:0]       previous_write;
  logic [3:0][27:0] previous_addr;
  logic [3:0][7:0]  previous_tag;
  logic [3:0][63:0] previous_data;
  logic [3:0][7:0]  previous_mask;

  function automatic logic [27:0] word(input int row, input int bank, input int column, input int channel);
    return {17'(row), 4'(bank), 5'(column), 2'(channel)};
  endfunction

  function automatic logic [3:0][7:0] lane_tags(input int slot, input int element);
    logic [3:0][7:0] tags;
    for (int l = 0; l < 4; l++)
      tags[l] = {4'(slot), 2'(l), 2'(element)};
    return tags;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // contract checks and scoreboard
  always @(posedge clk) begin
    cycle++;
    previous_rst_n <= rst_n;
    if (!rst_n) begin
      pending.delete();
      previous_hold = '0;
      if (pc_req_valid != 0 && !previous_rst_n)
        fail("pc_req_valid high while rst_n is held low");
    end else begin
      if ((pending.size() != 0) == idle)
        fail($sformatf("idle is %0d with %0d elements in the path", idle, pending.size()));
      if (drain && pc_req_valid != 0 && cycle > 2)
        fail("pc_req_valid high while drain is high");

      for (int p = 0; p < 4; p++) begin
        if (pc_req_valid[p]) begin
          if (pc_req_addr[p][1:0] != 2'(p))
            fail($sformatf("port %0d presents address %h", p, pc_req_addr[p]));
          if (!pc_req_write[p] && (pc_req_data[p] != 0 || pc_req_mask[p] != 0))
            fail($sformatf("port %0d presents a read with data or mask", p));
          if (pc_req_write[p] && pc_req_tag[p] != 0)
            fail($sformatf("port %0d presents a write with a tag", p));
          for (int q = p + 1; q < 4; q++)
            if (pc_req_valid[q] && !pc_req_write[p] && !pc_req_write[q] && pc_req_tag[p][3:2] == pc_req_tag[q][3:2])
              fail($sformatf("ports %0d and %0d present reads of lane %0d", p, q, pc_req_tag[p][3:2]));
        end
        if (previous_hold[p]) begin
          if (!pc_req_valid[p])
            fail($sformatf("port %0d dropped a request it held", p));
          if (pc_req_write[p] != previous_write[p] || pc_req_addr[p] != previous_addr[p] || pc_req_tag[p] != previous_tag[p]
              || pc_req_data[p] != previous_data[p] || pc_req_mask[p] != previous_mask[p])
            fail($sformatf("port %0d changed a request it held", p));
        end
      end

      for (int p = 0; p < 4; p++)
        if (pc_req_valid[p] && pc_req_ready[p]) begin
          automatic int found = -1;
          for (int i = 0; i < pending.size(); i++)
            if (found < 0 && pending[i].write == pc_req_write[p] && pending[i].addr == pc_req_addr[p]
                && pending[i].tag == pc_req_tag[p] && pending[i].data == pc_req_data[p] && pending[i].mask == pc_req_mask[p])
              found = i;
          if (found < 0) begin
            fail($sformatf("port %0d transfers %s %h tag %h data %h that was never pushed or already left", p,
                           pc_req_write[p] ? "write" : "read", pc_req_addr[p], pc_req_tag[p], pc_req_data[p]));
          end else begin
            for (int i = 0; i < pending.size(); i++)
              if (i != found && pending[i].addr == pending[found].addr && pending[i].command < pending[found].command
                  && (pending[i].write || pending[found].write))
                fail($sformatf("port %0d: element %0d of command %0d passes element %0d of command %0d on word %h", p,
                               pending[found].serial, pending[found].command, pending[i].serial, pending[i].command,
                               pending[i].addr));
            departures.push_back('{pending[found].serial, p, cycle});
            pending.delete(found);
            transfer_count++;
          end
        end

      if (elem_valid && elem_ready) begin
        for (int l = 0; l < 4; l++) begin
          element_t element;
          element.serial  = serial_count++;
          element.command = command_count;
          element.write   = elem_write;
          element.addr    = elem_addr[l];
          element.tag     = elem_write ? 8'd0 : elem_tag[l];
          element.data    = elem_write ? elem_data[l] : 64'd0;
          element.mask    = elem_write ? elem_mask : 8'd0;
          pending.push_back(element);
        end
        if (elem_last)
          command_count++;
      end

      previous_hold  = pc_req_valid & ~pc_req_ready;
      previous_write = pc_req_write;
      previous_addr  = pc_req_addr;
      previous_tag   = pc_req_tag;
      previous_data  = pc_req_data;
      previous_mask  = pc_req_mask;
    end
  end

  // pseudo-channel ready
  always @(negedge clk)
    if (random_ready)
      for (int p = 0; p < 4; p++)
        pc_req_ready[p] = $urandom_range(99) < ready_percent[p];

  task automatic reset_path();
    @(negedge clk);
    rst_n = 1'b0;
    elem_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // drives one row from the negative edge until a rising edge takes it
  task automatic push_row(input logic write, input logic last, input logic [3:0][27:0] addr, input logic [3:0][7:0] tag,
                          input logic [3:0][63:0] data, input logic [7:0] mask);
    elem_valid = 1'b1;
    elem_write = write;
    elem_last  = last;
    elem_addr  = addr;
    elem_tag   = tag;
    elem_data  = data;
    elem_mask  = mask;
    do
      @(posedge clk);
    while (!elem_ready);
    @(negedge clk);
    elem_valid = 1'b0;
  endtask

  // one command of four rows; element i = 4 * row + lane goes to addr[i]
  task automatic push_command(input logic write, input logic [15:0][27:0] addr, input int slot);
    for (int row = 0; row < 4; row++) begin
      logic [3:0][27:0] row_addr;
      logic [3:0][7:0]  row_tag;
      logic [3:0][63:0] row_data;
      for (int l = 0; l < 4; l++) begin
        row_addr[l] = addr[4 * row + l];
        row_tag[l]  = {4'(slot), 2'(l), 2'(row)};
        row_data[l] = {$urandom(), $urandom()};
      end
      push_row(write, row == 3, row_addr, row_tag, row_data, 8'($urandom()));
    end
  endtask

  task automatic wait_idle(input int limit);
    int count = 0;
    @(negedge clk);
    while (!(idle && pending.size() == 0) && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (count >= limit)
      fail($sformatf("path not idle after %0d cycles, %0d elements left", limit, pending.size()));
  endtask

  function automatic logic [15:0][27:0] unit_stride(input logic [27:0] base);
    logic [15:0][27:0] addr;
    for (int i = 0; i < 16; i++)
      addr[i] = base + 28'(i);
    return addr;
  endfunction

  // unit-stride streams and the push-to-request latency
  task automatic test_stream();
    longint start;
    longint count;
    int     latency;

    pc_req_ready = '1;
    reset_path();
    @(negedge clk);
    push_row(1'b0, 1'b1, {word(1, 1, 3, 3), word(1, 1, 3, 2), word(1, 1, 3, 1), word(1, 1, 3, 0)}, lane_tags(0, 0), '0, '0);
    latency = 0;
    while (pc_req_valid == 0) begin
      @(negedge clk);
      latency++;
    end
    $display("latency: pc_req_valid rises %0d cycles after the push edge", latency);
    if (latency != 2)
      fail("push-to-request latency is not 2 cycles");
    wait_idle(100);

    for (int mode = 0; mode < 7; mode++) begin
      string name;
      case (mode)
        0, 1, 2, 3: name = $sformatf("gather alignment %0d", mode);
        4:          name = "scatter, alignment changing each command";
        5:          name = "gather, alignment changing each command";
        default:    name = "gather and scatter alternating, alignment changing";
      endcase
      fork
        for (int c = 0; c < 160; c++) begin
          logic [27:0] base = 28'({$urandom_range(1 << 20), 4'd0});
          logic write = mode == 4 || (mode == 6 && c % 2 == 1);
          base = base + 28'(mode < 4 ? mode : c % 4);
          push_command(write, unit_stride(base), c % 16);
        end
        begin
          repeat (40) @(negedge clk);
          start = transfer_count;
          repeat (500) @(negedge clk);
          count = transfer_count - start;
        end
      join
      $display("stream %s: %.3f elements per cycle", name, real'(count) / 500.0);
      if (count < 4 * 500)
        fail($sformatf("stream %s moves %0d elements in 500 cycles", name, count));
      wait_idle(200);
    end
  endtask

  // port 0 holds a lane-0 read while port 1 accepts and picks a lane-0 read
  task automatic test_cross_port();
    for (int variant = 0; variant < 2; variant++) begin
      int blocked_cycles;
      pc_req_ready = 4'b1110;
      reset_path();
      @(negedge clk);
      push_row(1'b0, 1'b0, {word(2, 0, 0, 3), word(2, 0, 0, 2), word(2, 0, 0, 1), word(2, 0, 0, 0)}, lane_tags(0, 0), '0, '0);
      push_row(1'b0, 1'b1, {word(2, 0, 1, 0), word(2, 0, 1, 3), word(2, 0, 1, 2), word(2, 0, 1, 1)}, lane_tags(0, 1), '0, '0);
      @(negedge clk);
      // negative edge before the edge at which port 1 advances with its lane-0 pick
      if (!(pc_req_valid[0] && pc_req_tag[0][3:2] == 0 && pc_req_valid[1] && pc_req_tag[1][3:2] == 1))
        fail("cross-port setup: ports 0 and 1 do not present lanes 0 and 1");
      if (variant == 1)
        pc_req_ready[0] = 1'b1;
      @(negedge clk);
      if (variant == 0) begin
        blocked_cycles = 0;
        while (blocked_cycles < 6) begin
          if (pc_req_valid[1])
            fail("port 1 presents while port 0 holds its lane-0 read");
          @(negedge clk);
          blocked_cycles++;
        end
        pc_req_ready[0] = 1'b1;
        @(negedge clk);
      end
      if (!(pc_req_valid[1] && !pc_req_write[1] && pc_req_tag[1][3:2] == 0 && pc_req_addr[1] == word(2, 0, 1, 1)))
        fail($sformatf("variant %0d: port 1 does not present its lane-0 read as soon as port 0 accepts", variant));
      wait_idle(100);
    end
  endtask

  // a row-hit stream against an old miss on pseudo-channel 0
  task automatic test_starvation();
    for (int enable = 1; enable >= 0; enable--) begin
      int old_serial;
      int younger;
      bit done;
      row_hit_enable = 1'(enable);
      pc_req_ready = '1;
      reset_path();
      @(negedge clk);
      push_row(1'b0, 1'b1, {word(9, 0, 0, 3), word(9, 0, 0, 2), word(9, 0, 0, 1), word(7, 0, 0, 0)}, lane_tags(0, 0), '0, '0);
      wait_idle(100);
      pc_req_ready[0] = 1'b0;
      old_serial = -1;
      fork
        for (int k = 0; k < 4 * QUEUE_DEPTH + 24; k++) begin
          logic [27:0] lane0 = k == 2 ? word(5, 0, 1, 0) : word(7, 0, k, 0);
          if (k == 2)
            old_serial = serial_count;
          push_row(1'b0, k % 4 == 3, {word(9, 1, k, 3), word(9, 1, k, 2), word(9, 1, k, 1), lane0},
                   lane_tags(k, 0), '0, '0);
          if (k == QUEUE_DEPTH + 2)
            pc_req_ready[0] = 1'b1;
        end
      join
      wait_idle(400);
      younger = 0;
      done = 1'b0;
      foreach (departures[i])
        if (departures[i].port == 0 && !done) begin
          if (departures[i].serial == old_serial)
            done = 1'b1;
          else if (departures[i].serial > old_serial && old_serial >= 0)
            younger++;
        end
      $display("starvation: row_hit_enable %0d, %0d younger row hits pass the old miss", enable, younger);
      if (!done)
        fail("old miss never left");
      if (younger > BYPASS_LIMIT)
        fail($sformatf("old miss bypassed %0d times", younger));
      if (enable == 1 && QUEUE_DEPTH >= 8 && younger != BYPASS_LIMIT)
        fail("row-hit pick did not bypass the old miss up to the bound");
      if (enable == 0 && younger != 0)
        fail("pick bypasses the oldest entry with row_hit_enable low");
      departures.delete();
    end
    row_hit_enable = 1'b1;
  endtask

  // scatter and gather meeting on one word, lanes 0, 2 and 3 on channel 0 and lane 1 on channel 1
  task automatic test_same_word();
    logic [15:0][27:0] addr;
    logic [15:0][27:0] swapped;
    for (int i = 0; i < 16; i++)
      addr[i] = i % 4 == 1 ? word(3, 2, i / 4, 1) : word(3, 2, 8 + i, 0);
    // the fast lane 1 goes for the word that the slow lane 0 reaches last
    for (int i = 0; i < 16; i++)
      swapped[i] = i % 4 == 0 ? addr[i + 1] : i % 4 == 1 ? addr[12] : addr[i];
    pc_req_ready = '1;
    reset_path();
    for (int round = 0; round < 12; round++) begin
      random_ready = round >= 4;
      ready_percent = '{40 + 5 * round, 70, 100, 100};
      push_command(1'b1, addr, 0);
      push_command(1'b0, swapped, 1);
      push_command(1'b1, addr, 2);
      push_command(1'b1, swapped, 3);
      push_command(1'b0, addr, 4);
      push_command(1'b0, swapped, 5);
      push_command(1'b1, addr, 6);
      wait_idle(400);
    end

    // same word behind and ahead of row hits in one bank queue
    random_ready = 1'b0;
    pc_req_ready = '1;
    push_row(1'b0, 1'b1, {word(1, 3, 0, 3), word(1, 3, 0, 2), word(1, 3, 0, 1), word(7, 3, 0, 0)}, lane_tags(0, 0), '0, '0);
    wait_idle(100);
    for (int round = 0; round < 20; round++) begin
      pc_req_ready[0] = 1'b0;
      for (int k = 0; k < 12; k++) begin
        int choice = $urandom_range(3);
        logic [27:0] lane0 = choice == 0 ? word(5, 3, 4, 0) : choice == 1 ? word(7, 3, k, 0) : word(6, 3, k, 0);
        if (k == 6)
          pc_req_ready[0] = 1'b1;
        push_row(1'($urandom_range(1)), 1'b1, {word(1, 3, 1, 3), word(1, 3, 1, 2), word(1, 3, 1, 1), lane0},
                 lane_tags(k, 1), {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom()}, 8'hff);
      end
      wait_idle(200);
    end
  endtask

  // random traffic with random ready
  task automatic test_random(input int commands, input bit with_reset);
    pc_req_ready = '1;
    reset_path();
    random_ready = 1'b1;
    for (int c = 0; c < commands; c++) begin
      logic [15:0][27:0] addr;
      int pattern = $urandom_range(9);
      if (c % 50 == 0)
        for (int p = 0; p < 4; p++)
          ready_percent[p] = $urandom_range(4) == 0 ? 100 : 20 + $urandom_range(80);
      if (c % 37 == 0)
        row_hit_enable = 1'($urandom_range(3) != 0);
      for (int i = 0; i < 16; i++)
        case (pattern)
          0:       addr[i] = word(0, 0, 0, i % 4);
          1:       addr[i] = word($urandom_range(1), 0, $urandom_range(1), $urandom_range(3));
          2, 3:    addr[i] = word($urandom_range(3), $urandom_range(1), $urandom_range(3), $urandom_range(3));
          4:       addr[i] = word(2, 1, i / 4, 0);
          default: addr[i] = 28'($urandom());
        endcase
      push_command(1'($urandom_range(1)), addr, c % 16);
      if ($urandom_range(5) == 0)
        repeat ($urandom_range(6)) @(negedge clk);
      if (with_reset && c == commands / 2) begin
        repeat ($urandom_range(4)) @(negedge clk);
        reset_path();
        if (pc_req_valid != 0 || !idle)
          fail("path not empty after a reset in mid-traffic");
      end
    end
    random_ready = 1'b0;
    pc_req_ready = '1;
    row_hit_enable = 1'b1;
    wait_idle(2000);
  endtask

  // drain after reset, with pushes waiting
  task automatic test_drain();
    logic [15:0][27:0] addr;
    pc_req_ready = '1;
    @(negedge clk);
    rst_n = 1'b0;
    drain = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fork
      for (int c = 0; c < 6; c++) begin
        for (int i = 0; i < 16; i++)
          addr[i] = word($urandom_range(3), $urandom_range(1), $urandom_range(7), $urandom_range(3));
        push_command(1'($urandom_range(1)), addr, c);
      end
      begin
        repeat (36) @(negedge clk);
        if (pending.size() == 0)
          fail("no element was pushed during drain");
        drain = 1'b0;
      end
    join
    wait_idle(400);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    reset_path();
    case (test)
      "stream":    test_stream();
      "crossport": test_cross_port();
      "starve":    test_starvation();
      "sameword":  test_same_word();
      "random":    test_random(3000, 1'b0);
      "drain": begin
        test_drain();
        test_random(400, 1'b1);
      end
      default:     fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0)
      $display("TEST PASS %s QUEUE_DEPTH %0d, %0d elements in %0d cycles", test, QUEUE_DEPTH, transfer_count, cycle);
    else
      $display("TEST FAIL %s QUEUE_DEPTH %0d, %0d errors", test, QUEUE_DEPTH, errors);
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL %s QUEUE_DEPTH %0d, watchdog", test, QUEUE_DEPTH);
    $finish;
  end

endmodule
