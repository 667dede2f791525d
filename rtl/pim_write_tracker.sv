module pim_write_tracker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 allocate,
  input  logic [4:0]           allocate_reg,
  output logic                 entry_available,
  output logic [1:0]           free_entry,
  input  logic [3:0][1:0]      written_valid,
  input  logic [3:0][1:0][1:0] written_entry,
  input  logic                 head_advance,
  input  logic [4:0]           stay_query_a,
  input  logic [4:0]           stay_query_b,
  input  logic [4:0]           stay_query_d,
  input  logic [4:0]           advance_query_a,
  input  logic [4:0]           advance_query_b,
  input  logic [4:0]           advance_query_d,
  output logic                 busy_a,
  output logic                 busy_b,
  output logic                 busy_d,
  output logic                 busy);

  logic [3:0][3:0][2:0] remaining;
  logic [3:0][3:0][2:0] remaining_left;
  logic [3:0][4:0]      entry_reg;
  logic [3:0]           live;
  logic [3:0]           live_left;
  logic [3:0]           allocate_here;
  logic [1:0]           free_entry_next;
  logic [1:0]           busy_a_next;
  logic [1:0]           busy_b_next;
  logic [1:0]           busy_d_next;

  // writes left per lane
  always_comb
    for (int e = 0; e < 4; e++) begin
      for (int l = 0; l < 4; l++)
        remaining_left[e][l] = remaining[e][l]
                             - 3'(written_valid[l][0] && written_entry[l][0] == 2'(e))
                             - 3'(written_valid[l][1] && written_entry[l][1] == 2'(e));
      live[e]          = |remaining[e];
      live_left[e]     = |remaining_left[e];
      allocate_here[e] = allocate && free_entry == 2'(e);
    end

  always_ff @(posedge clk)
    if (!rst_n)
      remaining <= '0;
    else
      for (int e = 0; e < 4; e++)
        for (int l = 0; l < 4; l++)
          remaining[e][l] <= allocate_here[e] ? 3'd4 : remaining_left[e][l];

  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++)
      if (allocate_here[e])
        entry_reg[e] <= allocate_reg;

  assign busy = |live;

  // registered head checks
  // only a start allocates, and the cycle after a start checks no hazards, so these registers skip the
  // allocation.
  always_comb begin
    free_entry_next = '0;
    for (int e = 3; e >= 0; e--)
      if (!live_left[e])
        free_entry_next = 2'(e);
  end

  // both heads are checked, and the late pop only selects at the flops
  always_comb begin
    busy_a_next = '0;
    busy_b_next = '0;
    busy_d_next = '0;
    for (int e = 0; e < 4; e++) begin
      busy_a_next[0] = busy_a_next[0] || (live_left[e] && entry_reg[e] == stay_query_a);
      busy_b_next[0] = busy_b_next[0] || (live_left[e] && entry_reg[e] == stay_query_b);
      busy_d_next[0] = busy_d_next[0] || (live_left[e] && entry_reg[e] == stay_query_d);
      busy_a_next[1] = busy_a_next[1] || (live_left[e] && entry_reg[e] == advance_query_a);
      busy_b_next[1] = busy_b_next[1] || (live_left[e] && entry_reg[e] == advance_query_b);
      busy_d_next[1] = busy_d_next[1] || (live_left[e] && entry_reg[e] == advance_query_d);
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      entry_available <= 1'b1;
      free_entry      <= '0;
      busy_a          <= 1'b0;
      busy_b          <= 1'b0;
      busy_d          <= 1'b0;
    end else begin
      entry_available <= !(&live_left);
      free_entry      <= free_entry_next;
      busy_a          <= busy_a_next[head_advance];
      busy_b          <= busy_b_next[head_advance];
      busy_d          <= busy_d_next[head_advance];
    end

endmodule
