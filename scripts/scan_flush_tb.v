`timescale 1ns/10ps

module scan_flush_tb;
  localparam CHAINS = `CHAINS;
  localparam DEPTH = `DEPTH;
  localparam TAIL = 200;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `LEVEL dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));

  integer domain [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer failed_at [0:CHAINS-1];
  reg expected_bit [0:CHAINS-1];
  reg seen_bit [0:CHAINS-1];
  reg stream [0:CHAINS*DEPTH-1];
  integer file;
  integer number;
  integer phase;
  integer shift;
  integer cycles;
  integer k;
  integer seed;
  reg expected;

  initial begin
    // chain table
    file = $fopen(`CHAIN_FILE, "r");
    for (k = 0; k < CHAINS; k = k + 1) begin
      if ($fscanf(file, "%d %d %d", number, domain[k], length[k]) != 3 || number != k) begin
        $display("scan flush error: chain table line %0d unreadable", k);
        $finish;
      end
      failed_at[k] = -1;
    end
    $fclose(file);

    // random stream per chain
    seed = 1;
    for (k = 0; k < CHAINS * DEPTH; k = k + 1)
      stream[k] = $random(seed);

    // each clock shifts its own chains while the other clock stands still
    for (phase = 0; phase < 2; phase = phase + 1) begin
      cycles = 0;
      for (k = 0; k < CHAINS; k = k + 1)
        if (domain[k] == phase && length[k] + TAIL > cycles)
          cycles = length[k] + TAIL;
      if (cycles > DEPTH) begin
        $display("scan flush error: %0d cycles exceed the stream depth %0d", cycles, DEPTH);
        $finish;
      end
      for (shift = 0; shift < cycles; shift = shift + 1) begin
        for (k = 0; k < CHAINS; k = k + 1)
          if (domain[k] == phase)
            scan_in[k] = stream[k * DEPTH + shift];
        #5;
        if (phase == 0)
          core_clk = 1'b1;
        else
          ring_clk = 1'b1;
        #1;

        // after shift + 1 edges the output holds the bit that entered length edges earlier, or x before that
        for (k = 0; k < CHAINS; k = k + 1) begin
          if (domain[k] == phase && failed_at[k] < 0) begin
            if (shift + 1 < length[k])
              expected = 1'bx;
            else
              expected = stream[k * DEPTH + shift + 1 - length[k]] ^ (length[k] % 2 == 1);
            if (scan_out[k] !== expected) begin
              failed_at[k] = shift + 1;
              expected_bit[k] = expected;
              seen_bit[k] = scan_out[k];
            end
          end
        end
        #4;
        core_clk = 1'b0;
        ring_clk = 1'b0;
      end
    end

    for (k = 0; k < CHAINS; k = k + 1) begin
      if (failed_at[k] < 0)
        $display("scan flush chain %0d %0s %0d stages: pass", k, domain[k] ? "ring_clk" : "core_clk", length[k]);
      else
        $display("scan flush chain %0d %0s %0d stages: fail after %0d shifts, expected %b, seen %b", k,
          domain[k] ? "ring_clk" : "core_clk", length[k], failed_at[k], expected_bit[k], seen_bit[k]);
    end
    $display("scan flush done");
    $finish;
  end
endmodule
