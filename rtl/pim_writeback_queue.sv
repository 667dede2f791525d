module pim_writeback_queue #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_bank,
  input  logic [5:0]  push_word,
  input  logic [1:0]  push_entry,
  input  logic [63:0] push_data,
  input  logic        pop_head,
  input  logic        pop_second,
  output logic [2:0]  count,
  output logic        head_valid,
  output logic        head_bank,
  output logic [5:0]  head_word,
  output logic [1:0]  head_entry,
  output logic [63:0] head_data,
  output logic        second_valid,
  output logic        second_bank,
  output logic [5:0]  second_word,
  output logic [1:0]  second_entry,
  output logic [63:0] second_data);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] second;
  logic [INDEX_WIDTH-1:0] tail;
  logic [DEPTH-1:0]       entry_bank;
  logic [DEPTH-1:0][5:0]  entry_word;
  logic [DEPTH-1:0][1:0]  entry_entry;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [2:0]             pops;
  logic [DEPTH-1:0]       bank_after;
  logic [3:0]             bank_ahead;

  function automatic logic [INDEX_WIDTH-1:0] step(input logic [INDEX_WIDTH-1:0] index, input logic [2:0] amount);
    logic [INDEX_WIDTH:0] sum;
    sum = (INDEX_WIDTH+1)'(index) + (INDEX_WIDTH+1)'(amount);
    if (sum >= (INDEX_WIDTH+1)'(DEPTH))
      sum = sum - (INDEX_WIDTH+1)'(DEPTH);
    return sum[INDEX_WIDTH-1:0];
  endfunction

  assign pops   = 3'(pop_head) + 3'(pop_second);
  assign second = step(head, 3'd1);

  always_ff @(posedge clk)
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= step(tail, 3'd1);
      head  <= step(head, pops);
      count <= count + 3'(push) - pops;
    end

  assign head_valid   = count != 3'd0;
  assign head_word    = entry_word[head];
  assign head_entry   = entry_entry[head];
  assign head_data    = entry_data[head];
  assign second_valid = count > 3'd1;
  assign second_word  = entry_word[second];
  assign second_entry = entry_entry[second];
  assign second_data  = entry_data[second];

  // head and second bank registers
  // the banks of the two oldest entries after this edge are kept in flops, so the bank arbitration starts
  // at registers. The four candidates are read before the pops are known, and the pops only select.
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      bank_after[i] = push && tail == INDEX_WIDTH'(i) ? push_bank : entry_bank[i];
    for (int k = 0; k < 4; k++)
      bank_ahead[k] = bank_after[step(head, 3'(k))];
  end

  always_ff @(posedge clk)
    if (pop_second) begin
      head_bank   <= bank_ahead[2];
      second_bank <= bank_ahead[3];
    end else if (pop_head) begin
      head_bank   <= bank_ahead[1];
      second_bank <= bank_ahead[2];
    end else begin
      head_bank   <= bank_ahead[0];
      second_bank <= bank_ahead[1];
    end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        bank;
    logic [5:0]  word;
    logic [1:0]  tracker;
    logic [63:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && tail == i),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      bank    <= push_bank;
      word    <= push_word;
      tracker <= push_entry;
      data    <= push_data;
    end

    assign entry_bank[i]  = bank;
    assign entry_word[i]  = word;
    assign entry_entry[i] = tracker;
    assign entry_data[i]  = data;
  end

endmodule
