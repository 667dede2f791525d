`timescale 1ns/1ps

module pim_channel_model
  import pim_bench_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic [31:0] pc_req_valid,
  output logic [31:0] pc_req_ready,
  input logic [31:0] pc_req_write,
  input logic [32*28-1:0] pc_req_addr,
  input logic [32*8-1:0] pc_req_tag,
  input logic [32*64-1:0] pc_req_data,
  input logic [32*8-1:0] pc_req_mask,
  output logic [31:0] pc_ret_valid,
  output logic [32*8-1:0] pc_ret_tag,
  output logic [32*64-1:0] pc_ret_data
);

  // requests are refused up to this edge after core_rst_n is seen high
  localparam int QUIET_EDGES = 2 + 32 + 4;
  localparam int SCHEDULE = 64;
  localparam int SETTLE_EDGES = 4;
  localparam int LINK_EDGES = 7;
  localparam int SETTLED_QUEUE = 3;
  localparam int PASS_LIMIT = 8;

  real drive_delay = 0.25;
  int latency = 32;
  int ready_percent [CHANNELS];
  int ready_period = 0;
  pim_memory memory = new();
  pim_random random = new(64'd1);

  longint cycle = 0;
  int errors = 0;
  int edges_since_reset = 0;
  bit reset_since_edge = 1'b0;

  bit return_due [CHANNELS][SCHEDULE];
  bit [7:0] return_tag [CHANNELS][SCHEDULE];
  bit [63:0] return_data [CHANNELS][SCHEDULE];

  bit waiting [CHANNELS];
  bit [27:0] waiting_addr [CHANNELS];
  bit [7:0] waiting_tag [CHANNELS];
  bit [63:0] waiting_data [CHANNELS];
  bit [7:0] waiting_mask [CHANNELS];
  bit waiting_write [CHANNELS];
  longint last_wait [CHANNELS];

  longint read_transfers = 0;
  longint write_transfers = 0;
  longint partition_writes [PARTITIONS];
  longint partition_returns [PARTITIONS];
  int reads_in_flight = 0;

  bit check_links = 1'b0;
  int links_checked = 0;
  int links_skipped = 0;
  int longest_link = 0;
  longint last_return [PARTITIONS];
  bit returned_since_request [PARTITIONS];

  typedef struct {
    bit [27:0] addr;
    bit write;
    bit [1:0] lane;
    bit [1:0] elem;
  } queued_t;

  typedef struct {
    longint at;
    int bank;
    bit [16:0] row;
    bit valid;
  } undo_t;

  // requests not yet presented, in the order each lane formed them
  queued_t queued [CHANNELS][$];
  bit order_tracked = 1'b1;
  longint presented_at [CHANNELS];
  int bypass_run [CHANNELS];
  longint settled_at [CHANNELS];
  bit [16:0] open_row [CHANNELS][16];
  bit open_valid [CHANNELS][16];
  undo_t undo [CHANNELS][$];
  longint bypasses = 0;
  longint choices_known = 0;
  int longest_bypass_run = 0;

  bit [27:0] watch_low = '1;
  bit [27:0] watch_high = '0;
  longint watch_reads = 0;
  longint watch_last_transfer = 0;

  initial begin
    pc_req_ready = '0;
    pc_ret_valid = '0;
    pc_ret_tag = '0;
    pc_ret_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 100;
      waiting[c] = 1'b0;
      waiting_addr[c] = '0;
      waiting_tag[c] = '0;
      waiting_data[c] = '0;
      waiting_mask[c] = '0;
      waiting_write[c] = 1'b0;
      last_wait[c] = -1000;
      for (int s = 0; s < SCHEDULE; s++) begin
        return_due[c][s] = 1'b0;
        return_tag[c][s] = '0;
        return_data[c][s] = '0;
      end
    end
    clear_order();
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_writes[p] = 0;
      partition_returns[p] = 0;
      last_return[p] = 0;
      returned_since_request[p] = 1'b0;
    end
  end

  function void fail(string text);
    errors++;
    $display("ERROR cycle %0d pseudo-channel: %s", cycle, text);
  endfunction

  function void clear_order();
    for (int c = 0; c < CHANNELS; c++) begin
      queued[c].delete();
      undo[c].delete();
      presented_at[c] = -1000;
      bypass_run[c] = 0;
      settled_at[c] = -1;
      for (int b = 0; b < 16; b++) begin
        open_row[c][b] = '0;
        open_valid[c][b] = 1'b0;
      end
    end
  endfunction

  function void expect_request(int c, bit [27:0] addr, bit write, int lane, int elem);
    settled_at[c] = -1;
    if (order_tracked)
      queued[c].push_back('{addr, write, 2'(lane), 2'(elem)});
  endfunction

  // every request still to come has reached its queue, so each choice from now on is known in full
  function void settle();
    for (int c = 0; c < CHANNELS; c++)
      settled_at[c] = cycle;
  endfunction

  // the requests of a command are not known, so the order is not judged again before a core reset
  function void lose_order();
    order_tracked = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      queued[c].delete();
  endfunction

  function bit row_open_at(int c, bit [27:0] addr, longint at);
    int bank;
    bit [16:0] row;
    bit valid;
    bank = int'(addr[10:7]);
    row = open_row[c][bank];
    valid = open_valid[c][bank];
    for (int k = undo[c].size() - 1; k >= 0; k--)
      if (undo[c][k].at > at && undo[c][k].bank == bank) begin
        row = undo[c][k].row;
        valid = undo[c][k].valid;
      end
    return valid && row == addr[27:11];
  endfunction

  function void note_transfer(int c, bit [27:0] addr);
    int bank;
    bank = int'(addr[10:7]);
    undo[c].push_back('{cycle, bank, open_row[c][bank], open_valid[c][bank]});
    if (undo[c].size() > 4)
      void'(undo[c].pop_front());
    open_row[c][bank] = addr[27:11];
    open_valid[c][bank] = 1'b1;
  endfunction

  // a new request at a port, chosen with the open rows of the transfers up to two edges before the previous one
  function void judge_order(int c, bit [27:0] addr, bit write, bit [7:0] tag);
    longint seen;
    int found;
    bit single;
    bit passes;
    int expected;

    seen = presented_at[c] - 2;
    presented_at[c] = cycle;
    found = -1;
    for (int k = 0; k < queued[c].size() && found < 0; k++)
      if (queued[c][k].addr == addr && queued[c][k].write == write &&
          (write || tag[3:0] == {queued[c][k].lane, queued[c][k].elem}))
        found = k;
    if (found < 0) begin
      fail($sformatf("pc %0d presents address %07h, write %0d, tag %02h, which no command asked for", c, addr, write,
                     tag));
      return;
    end

    single = 1'b1;
    foreach (queued[c][k])
      if (queued[c][k].lane != queued[c][found].lane)
        single = 1'b0;

    if (single && settled_at[c] >= 0 && seen >= settled_at[c] && queued[c].size() <= SETTLED_QUEUE &&
        bypass_run[c] >= 0) begin
      expected = 0;
      if (bypass_run[c] < PASS_LIMIT)
        for (int k = queued[c].size() - 1; k >= 0; k--)
          if (row_open_at(c, queued[c][k].addr, seen))
            expected = k;
      choices_known++;
      if (found != expected)
        fail($sformatf("pc %0d presents %07h where %07h is due", c, addr, queued[c][expected].addr));
    end

    passes = 1'b0;
    for (int k = 0; k < found; k++)
      if (queued[c][k].lane == queued[c][found].lane) begin
        passes = 1'b1;
        if (!row_open_at(c, addr, seen))
          fail($sformatf("pc %0d request %07h passes older %07h of lane %0d and misses its open row", c, addr,
                         queued[c][k].addr, queued[c][k].lane));
        else if (row_open_at(c, queued[c][k].addr, seen))
          fail($sformatf("pc %0d request %07h passes older %07h of lane %0d, an open row hit", c, addr,
                         queued[c][k].addr, queued[c][k].lane));
      end
    if (passes)
      bypasses++;

    if (!single)
      bypass_run[c] = -1;
    else if (found == 0)
      bypass_run[c] = 0;
    else if (bypass_run[c] >= 0) begin
      bypass_run[c]++;
      if (bypass_run[c] > longest_bypass_run)
        longest_bypass_run = bypass_run[c];
      if (bypass_run[c] > PASS_LIMIT)
        fail($sformatf("pc %0d passes its oldest request %0d times in a row", c, bypass_run[c]));
    end
    queued[c].delete(found);
  endfunction

  always @(negedge core_rst_n) begin
    reset_since_edge = 1'b1;
    clear_order();
    order_tracked = 1'b1;
    #0.01;
    if (pc_req_valid != 0)
      fail($sformatf("pc_req_valid %08h after core_rst_n fell", pc_req_valid));
  end

  always @(posedge core_clk) begin
    bit quiet;
    bit judged;
    bit [27:0] addr;
    bit [7:0] tag;
    bit [63:0] data;
    bit [7:0] mask;
    bit write;
    bit [30:0] key;
    int slot;
    bit [3:0] lanes;
    bit [31:0] ready_next;
    bit any_request;
    bit any_return;
    int gap;
    bit steady;

    cycle++;
    if (!core_rst_n)
      edges_since_reset = 0;
    else if (edges_since_reset < 1000000)
      edges_since_reset++;
    quiet = !core_rst_n || edges_since_reset <= QUIET_EDGES;
    judged = cycle > SETTLE_EDGES;

    for (int c = 0; c < CHANNELS; c++) begin
      addr = pc_req_addr[28*c +: 28];
      tag = pc_req_tag[8*c +: 8];
      data = pc_req_data[64*c +: 64];
      mask = pc_req_mask[8*c +: 8];
      write = pc_req_write[c];

      if (waiting[c] && core_rst_n && !reset_since_edge && judged) begin
        if (!pc_req_valid[c])
          fail($sformatf("pc %0d dropped a request before its transfer", c));
        else if (addr != waiting_addr[c] || tag != waiting_tag[c] || data != waiting_data[c] ||
                 mask != waiting_mask[c] || write != waiting_write[c])
          fail($sformatf("pc %0d changed a request before its transfer", c));
      end

      if (pc_req_valid[c] && judged) begin
        if (quiet)
          fail($sformatf("pc %0d request %0d edges after core reset", c, edges_since_reset));
        if (addr[1:0] != c[1:0])
          fail($sformatf("pc %0d address %07h has the wrong channel bits", c, addr));
        if (!write && (data != 0 || mask != 0))
          fail($sformatf("pc %0d read carries data %016h mask %02h", c, data, mask));
        if (write && tag != 0)
          fail($sformatf("pc %0d write carries tag %02h", c, tag));
        if (order_tracked && !quiet && !waiting[c])
          judge_order(c, addr, write, tag);
      end

      waiting[c] = pc_req_valid[c] && !pc_req_ready[c];
      waiting_addr[c] = addr;
      waiting_tag[c] = tag;
      waiting_data[c] = data;
      waiting_mask[c] = mask;
      waiting_write[c] = write;
      if (waiting[c])
        last_wait[c] = cycle;

      if (pc_req_valid[c] && pc_req_ready[c] && judged) begin
        note_transfer(c, addr);
        key = word_key(c / 4, addr);
        if (write) begin
          memory.write(key, data, mask);
          write_transfers++;
          partition_writes[c / 4]++;
        end else begin
          slot = int'((cycle + latency) % SCHEDULE);
          return_due[c][slot] = 1'b1;
          return_tag[c][slot] = tag;
          return_data[c][slot] = memory.read(key);
          read_transfers++;
          reads_in_flight++;
          if (addr >= watch_low && addr <= watch_high) begin
            watch_reads++;
            watch_last_transfer = cycle;
          end
        end
      end

      if (pc_ret_valid[c]) begin
        partition_returns[c / 4]++;
        reads_in_flight--;
      end
    end

    // one read per lane and partition
    for (int p = 0; p < PARTITIONS; p++) begin
      lanes = '0;
      for (int k = 0; k < 4; k++)
        if (pc_req_valid[4*p + k] && !pc_req_write[4*p + k] && judged) begin
          tag = pc_req_tag[8*(4*p + k) +: 8];
          if (lanes[tag[3:2]])
            fail($sformatf("partition %0d presents two reads for lane %0d", p, tag[3:2]));
          lanes[tag[3:2]] = 1'b1;
        end
    end

    // return to dependent request
    for (int p = 0; p < PARTITIONS; p++) begin
      any_request = |pc_req_valid[4*p +: 4];
      any_return = |pc_ret_valid[4*p +: 4];
      if (check_links && any_request && returned_since_request[p]) begin
        gap = int'(cycle - last_return[p]);
        steady = 1'b1;
        for (int k = 0; k < 4; k++)
          if (pc_req_valid[4*p + k] && last_wait[4*p + k] >= last_return[p] - 8)
            steady = 1'b0;
        if (!steady)
          links_skipped++;
        else begin
          links_checked++;
          if (gap > longest_link)
            longest_link = gap;
          if (gap != LINK_EDGES)
            fail($sformatf("partition %0d dependent request %0d cycles after the last return", p, gap));
        end
      end
      if (any_request)
        returned_since_request[p] = 1'b0;
      if (any_return) begin
        last_return[p] = cycle;
        returned_since_request[p] = 1'b1;
      end
    end

    reset_since_edge = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      ready_next[c] = ready_period > 0 ? cycle % ready_period == 0 :
                      ready_percent[c] >= 100 || (ready_percent[c] > 0 && random.chance(ready_percent[c]));
    slot = int'((cycle + 1) % SCHEDULE);

    #(drive_delay);
    pc_req_ready = ready_next;
    for (int c = 0; c < CHANNELS; c++) begin
      pc_ret_valid[c] = return_due[c][slot];
      pc_ret_tag[8*c +: 8] = return_due[c][slot] ? return_tag[c][slot] : 8'd0;
      pc_ret_data[64*c +: 64] = return_due[c][slot] ? return_data[c][slot] : 64'd0;
      return_due[c][slot] = 1'b0;
    end
  end

endmodule
