`timescale 1ns/1ps

module pim_ring_driver
  import pim_bench_pkg::*;
(
  input logic ring_clk,
  input logic ring_rst_n,
  output logic ring_in_valid,
  output logic [15:0] ring_in_data,
  input logic ring_out_valid,
  input logic [15:0] ring_out_data
);

  localparam int MAX_LATENCY = 20;

  typedef struct {
    bit gap;
    bit [15:0] header;
    bit [15:0] data;
    bit given;
    bit [15:0] given_mask;
    bit [15:0] given_value;
  } frame_t;

  typedef struct {
    bit [15:0] header;
    bit [15:0] data;
    bit [15:0] mask;
    longint in_edge;
  } expected_t;

  real drive_delay = 2.5;
  pim_random random = new(64'd7);

  frame_t outgoing [$];
  expected_t expected [$];
  longint cycle = 0;
  int errors = 0;
  int frames_checked = 0;
  int latency = -1;
  int longest_latency = 0;

  bit [15:0] scratch [9];
  bit config_bit [8];

  bit data_next = 1'b0;
  frame_t current;
  bit receiving = 1'b0;
  expected_t head;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    current = '{default: '0};
    head = '{default: '0};
    reset_registers();
  end

  function void fail(string text);
    errors++;
    $display("ERROR ring cycle %0d: %s", cycle, text);
  endfunction

  function void reset_registers();
    for (int n = 0; n < 9; n++)
      scratch[n] = '0;
    for (int p = 0; p < 8; p++)
      config_bit[p] = 1'b1;
  endfunction

  function bit [15:0] header(bit write, int node, int address);
    return {write, 4'(node), 11'(address)};
  endfunction

  function void read(int node, int address);
    outgoing.push_back('{0, header(1'b0, node, address), random.next() & 16'hFFFF, 0, 0, 0});
  endfunction

  function void read_expect(int node, int address, bit [15:0] mask, bit [15:0] value);
    outgoing.push_back('{0, header(1'b0, node, address), random.next() & 16'hFFFF, 1, mask, value});
  endfunction

  function void write(int node, int address, bit [15:0] data);
    outgoing.push_back('{0, header(1'b1, node, address), data, 0, 0, 0});
  endfunction

  function void gap(int words);
    repeat (words)
      outgoing.push_back('{1, 0, 0, 0, 0, 0});
  endfunction

  function bit idle();
    return outgoing.size() == 0 && expected.size() == 0 && !data_next && !receiving;
  endfunction

  function void expect_frame(frame_t frame, longint in_edge);
    expected_t entry;
    bit write;
    int hops;
    int address;

    write = frame.header[15];
    hops = int'(frame.header[14:11]);
    address = int'(frame.header[10:0]);
    entry.header = {write, 4'(hops - 9), frame.header[10:0]};
    entry.data = frame.data;
    entry.mask = 16'hFFFF;
    entry.in_edge = in_edge;

    if (hops <= 8 && write) begin
      if (address == 1)
        scratch[hops] = frame.data;
      if (hops > 0 && address == 2)
        config_bit[hops - 1] = frame.data[0];
    end else if (hops <= 8) begin
      entry.data = 16'h0000;
      if (hops == 0)
        case (address)
          0: entry.data = 16'h5054;
          1: entry.data = scratch[0];
          3: entry.mask = 16'h0000;
          default: entry.data = 16'h0000;
        endcase
      else
        case (address)
          0: entry.data = 16'h5049;
          1: entry.data = scratch[hops];
          2: entry.data = {15'd0, config_bit[hops - 1]};
          3, 4, 5: entry.mask = 16'h0000;
          default: entry.data = 16'h0000;
        endcase
      if (frame.given) begin
        entry.mask = frame.given_mask;
        entry.data = frame.given_value;
      end
    end
    expected.push_back(entry);
  endfunction

  always @(negedge ring_rst_n) begin
    expected.delete();
    data_next = 1'b0;
    receiving = 1'b0;
    latency = -1;
    reset_registers();
    #0.05;
    if (ring_out_valid)
      fail("ring_out_valid high after ring_rst_n fell");
  end

  always @(posedge ring_clk) begin
    bit [15:0] word;

    cycle++;
    word = ring_out_data;

    if (!ring_rst_n) begin
      if (ring_out_valid && cycle > 1)
        fail("ring_out_valid high during ring reset");
      receiving = 1'b0;
    end else if (receiving) begin
      if (!ring_out_valid)
        fail($sformatf("frame %04h left without its data word", head.header));
      else if ((word & head.mask) != (head.data & head.mask))
        fail($sformatf("frame %04h data %04h, expected %04h under mask %04h", head.header, word, head.data, head.mask));
      frames_checked++;
      receiving = 1'b0;
    end else if (ring_out_valid) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected ring word %04h", word));
      else begin
        head = expected.pop_front();
        if (word != head.header)
          fail($sformatf("ring header %04h, expected %04h", word, head.header));
        if (cycle - head.in_edge > MAX_LATENCY)
          fail($sformatf("ring latency %0d cycles", cycle - head.in_edge));
        if (latency < 0)
          latency = int'(cycle - head.in_edge);
        else if (latency != int'(cycle - head.in_edge))
          fail($sformatf("ring latency changed from %0d to %0d cycles", latency, cycle - head.in_edge));
        if (cycle - head.in_edge > longest_latency)
          longest_latency = int'(cycle - head.in_edge);
        receiving = 1'b1;
      end
    end

    if (expected.size() > 0 && cycle - expected[0].in_edge > MAX_LATENCY + 1) begin
      fail($sformatf("frame %04h never left the ring", expected[0].header));
      void'(expected.pop_front());
    end

    #(drive_delay);
    if (data_next) begin
      ring_in_valid = 1'b1;
      ring_in_data = current.data;
      data_next = 1'b0;
    end else if (outgoing.size() > 0 && !outgoing[0].gap) begin
      current = outgoing.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = current.header;
      data_next = 1'b1;
      if (ring_rst_n)
        expect_frame(current, cycle + 1);
    end else begin
      if (outgoing.size() > 0)
        void'(outgoing.pop_front());
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random.next());
    end
  end

endmodule
