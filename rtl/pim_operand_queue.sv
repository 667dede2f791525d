module pim_operand_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [1:0]  write_elem,
  input  logic [63:0] write_data,
  input  logic        take,
  input  logic        advance,
  input  logic [1:0]  take_elem,
  output logic        available,
  output logic [63:0] take_data);

  logic [1:0]       valid;
  logic [1:0][1:0]  entry_elem;
  logic [1:0][63:0] entry_data;
  logic [1:0]       match;
  logic [1:0]       load;
  logic [3:0]       available_next;
  logic [3:0]       take_second_next;

  always_comb
    for (int i = 0; i < 2; i++)
      match[i] = valid[i] && entry_elem[i] == take_elem;

  // the read schedule never has more than two elements waiting, so entry 1 is free whenever entry 0 is not.
  assign load[0] = write && (!valid[0] || (take && match[0]));
  assign load[1] = write && !load[0];

  always_ff @(posedge clk)
    if (!rst_n)
      valid <= '0;
    else
      for (int i = 0; i < 2; i++)
        if (load[i])
          valid[i] <= 1'b1;
        else if (take && match[i])
          valid[i] <= 1'b0;

  // registered match
  // the availability and the take select of the next cycle are prepared for each outcome of the late take
  // and advance, which only pick one of the four at the flops.
  always_comb
    for (int k = 0; k < 4; k++) begin
      logic            k_take;
      logic [1:0]      k_elem;
      logic [1:0]      k_load;
      logic [1:0]      k_valid;
      logic [1:0][1:0] k_entry;
      logic [1:0]      k_match;
      k_take    = k[0];
      k_elem    = k[1] ? take_elem + 2'd1 : take_elem;
      k_load[0] = write && (!valid[0] || (k_take && match[0]));
      k_load[1] = write && !k_load[0];
      for (int i = 0; i < 2; i++) begin
        k_valid[i] = k_load[i] || (valid[i] && !(k_take && match[i]));
        k_entry[i] = k_load[i] ? write_elem : entry_elem[i];
        k_match[i] = k_valid[i] && k_entry[i] == k_elem;
      end
      available_next[k]   = |k_match;
      take_second_next[k] = k_match[1];
    end

  always_ff @(posedge clk)
    if (!rst_n)
      available <= 1'b0;
    else
      available <= available_next[{advance, take}];

  // take select in four copies of 16 bits each
  // one register drove all 64 select bits through three buffers (210 ps) ahead of the ALU; synthesis keeps the
  // copies because their wires carry keep
  for (genvar g = 0; g < 4; g++) begin : g_select
    (* keep *) logic take_second;

    always_ff @(posedge clk)
      if (!rst_n)
        take_second <= 1'b0;
      else
        take_second <= take_second_next[{advance, take}];

    assign take_data[16*g +: 16] = take_second ? entry_data[1][16*g +: 16] : entry_data[0][16*g +: 16];
  end

  // entries
  // the data is cleared in reset, although every entry is written before it is taken. The ALU's gates use
  // both polarities of an operand that it does not select, and in four-state gate simulation an unwritten
  // entry made single bits of the first IOTA results unknown.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  elem;
    logic [63:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[i] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      elem <= write_elem;
      if (!rst_n)
        data <= '0;
      else
        data <= write_data;
    end

    assign entry_elem[i] = elem;
    assign entry_data[i] = data;
  end

endmodule
