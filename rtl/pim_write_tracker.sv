module pim_write_tracker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 allocate,
  input  logic [4:0]           allocate_reg,
  output logic                 entry_available,
  output logic [1:0]           free_entry,
  input  logic [3:0][1:0]      written_valid,
  input  logic [3:0][1:0][1:0] written_entry,
  input  logic [4:0]           query_a,
  input  logic [4:0]           query_b,
  input  logic [4:0]           query_d,
  output logic                 busy_a,
  output logic                 busy_b,
  output logic                 busy_d,
  output logic                 busy);

  logic [3:0][3:0][2:0] remaining;
  logic [3:0][4:0]      entry_reg;
  logic [3:0]           live;

  always_comb
    for (int e = 0; e < 4; e++)
      live[e] = |remaining[e];

  always_comb begin
    entry_available = 1'b0;
    free_entry      = '0;
    for (int e = 3; e >= 0; e--)
      if (!live[e]) begin
        entry_available = 1'b1;
        free_entry      = 2'(e);
      end
  end

  // writes left per lane
  always_ff @(posedge clk)
    if (!rst_n)
      remaining <= '0;
    else
      for (int e = 0; e < 4; e++)
        for (int l = 0; l < 4; l++)
          if (allocate && free_entry == 2'(e))
            remaining[e][l] <= 3'd4;
          else
            remaining[e][l] <= remaining[e][l]
                             - 3'(written_valid[l][0] && written_entry[l][0] == 2'(e))
                             - 3'(written_valid[l][1] && written_entry[l][1] == 2'(e));

  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++)
      if (allocate && free_entry == 2'(e))
        entry_reg[e] <= allocate_reg;

  always_comb begin
    busy_a = 1'b0;
    busy_b = 1'b0;
    busy_d = 1'b0;
    for (int e = 0; e < 4; e++) begin
      busy_a = busy_a || (live[e] && entry_reg[e] == query_a);
      busy_b = busy_b || (live[e] && entry_reg[e] == query_b);
      busy_d = busy_d || (live[e] && entry_reg[e] == query_d);
    end
  end

  assign busy = |live;

endmodule
