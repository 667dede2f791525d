module pim_return_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            push,
  input  logic [4:0]      push_reg,
  input  logic [1:0]      push_elem,
  input  logic [3:0]      push_slot,
  input  logic [63:0]     push_data,
  input  logic            pop,
  output logic [2:0]      count,
  output logic            head_valid,
  output logic            head_bank,
  output logic [4:0]      head_reg,
  output logic [1:0]      head_elem,
  output logic [3:0]      head_slot,
  output logic [63:0]     head_data,
  output logic [3:0]      entry_valid,
  output logic [3:0][4:0] entry_reg,
  output logic [3:0][1:0] entry_elem,
  output logic [3:0][63:0] entry_data);

  logic [1:0]       head;
  logic [1:0]       tail;
  logic [3:0][3:0]  entry_slot;
  logic [3:0]       entry_bank;
  logic [1:0]       head_next;
  logic             push_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end

  always_comb
    for (int i = 0; i < 4; i++)
      entry_valid[i] = {1'b0, 2'(i - head)} < count;

  assign head_valid = count != 3'd0;
  assign head_reg   = entry_reg[head];
  assign head_elem  = entry_elem[head];
  assign head_slot  = entry_slot[head];
  assign head_data  = entry_data[head];

  // head bank register
  // the bank of the head entry after this edge is kept in a flop, so the write port choice starts at a
  // register. Only an empty queue after the pop takes the pushed entry as its head.
  assign push_bank = push_elem[0] ^ push_reg[0];
  assign head_next = head + 2'(pop);

  always_ff @(posedge clk)
    head_bank <= push && tail == head_next ? push_bank : entry_bank[head_next];

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [4:0]  register;
    logic [1:0]  elem;
    logic [3:0]  slot;
    logic        bank;
    logic [63:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && tail == i),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      register <= push_reg;
      elem     <= push_elem;
      slot     <= push_slot;
      bank     <= push_bank;
      data     <= push_data;
    end

    assign entry_reg[i]  = register;
    assign entry_elem[i] = elem;
    assign entry_slot[i] = slot;
    assign entry_bank[i] = bank;
    assign entry_data[i] = data;
  end

endmodule
