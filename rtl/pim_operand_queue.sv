module pim_operand_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [1:0]  write_elem,
  input  logic [63:0] write_data,
  input  logic        take,
  input  logic [1:0]  take_elem,
  output logic        available,
  output logic [63:0] take_data);

  logic [1:0]       valid;
  logic [1:0][1:0]  entry_elem;
  logic [1:0][63:0] entry_data;
  logic [1:0]       match;
  logic [1:0]       load;

  always_comb
    for (int i = 0; i < 2; i++)
      match[i] = valid[i] && entry_elem[i] == take_elem;

  assign available = |match;
  assign take_data = match[1] ? entry_data[1] : entry_data[0];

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

  // entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  elem;
    logic [63:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      elem <= write_elem;
      data <= write_data;
    end

    assign entry_elem[i] = elem;
    assign entry_data[i] = data;
  end

endmodule
