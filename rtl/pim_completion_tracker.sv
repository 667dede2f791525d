module pim_completion_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      port_valid,
  input  logic [3:0][3:0] port_slot,
  input  logic [3:0][3:0] lookup_slot,
  output logic [3:0][4:0] lookup_dest,
  input  logic [3:0]      written,
  input  logic [3:0][3:0] written_slot,
  input  logic            allocate,
  input  logic [4:0]      allocate_dest,
  output logic            slot_available,
  output logic [3:0]      free_slot,
  input  logic [4:0]      source_a,
  input  logic            source_a_used,
  input  logic [4:0]      source_b,
  input  logic            source_b_used,
  input  logic [4:0]      destination,
  input  logic            destination_used,
  output logic            source_hold,
  output logic            source_release,
  output logic            destination_hold,
  output logic            busy);

  logic [15:0][4:0] outstanding;
  logic [15:0][4:0] unwritten;
  logic [15:0][4:0] dest;
  logic [15:0]      count_one;
  logic [15:0]      count_two;
  logic [15:0]      count_three;
  logic [15:0]      count_four;
  logic [15:0][2:0] arrivals;
  logic [15:0][2:0] writes;
  logic [15:0]      zero_now;
  logic [15:0]      pending;
  logic [15:0]      live;
  logic [15:0]      source_match;
  logic [15:0][4:0] outstanding_next;

  // returns per slot
  always_comb
    for (int s = 0; s < 16; s++) begin
      arrivals[s] = '0;
      writes[s]   = '0;
      for (int c = 0; c < 4; c++) begin
        arrivals[s] = arrivals[s] + 3'(port_valid[c] && port_slot[c] == 4'(s));
        writes[s]   = writes[s] + 3'(written[c] && written_slot[c] == 4'(s));
      end
    end

  // zero detect
  // the count flags are registered from the next count, so reaching zero is a one-of-four select by the
  // number of returns that hit the slot in this cycle.
  always_comb
    for (int s = 0; s < 16; s++)
      zero_now[s] = (arrivals[s] == 3'd1 && count_one[s])
                 || (arrivals[s] == 3'd2 && count_two[s])
                 || (arrivals[s] == 3'd3 && count_three[s])
                 || (arrivals[s] == 3'd4 && count_four[s]);

  always_comb
    for (int s = 0; s < 16; s++) begin
      pending[s] = outstanding[s] != 5'd0;
      live[s]    = unwritten[s] != 5'd0;
    end

  // allocation
  always_comb begin
    slot_available = 1'b0;
    free_slot      = '0;
    for (int s = 15; s >= 0; s--)
      if (!live[s]) begin
        slot_available = 1'b1;
        free_slot      = 4'(s);
      end
  end

  always_comb
    for (int s = 0; s < 16; s++)
      if (allocate && free_slot == 4'(s))
        outstanding_next[s] = 5'd16;
      else
        outstanding_next[s] = outstanding[s] - 5'(arrivals[s]);

  always_ff @(posedge clk)
    if (!rst_n) begin
      outstanding <= '0;
      unwritten   <= '0;
      count_one   <= '0;
      count_two   <= '0;
      count_three <= '0;
      count_four  <= '0;
    end else
      for (int s = 0; s < 16; s++) begin
        outstanding[s] <= outstanding_next[s];
        count_one[s]   <= outstanding_next[s] == 5'd1;
        count_two[s]   <= outstanding_next[s] == 5'd2;
        count_three[s] <= outstanding_next[s] == 5'd3;
        count_four[s]  <= outstanding_next[s] == 5'd4;
        if (allocate && free_slot == 4'(s))
          unwritten[s] <= 5'd16;
        else
          unwritten[s] <= unwritten[s] - 5'(writes[s]);
      end

  always_ff @(posedge clk)
    for (int s = 0; s < 16; s++)
      if (allocate && free_slot == 4'(s))
        dest[s] <= allocate_dest;

  always_comb
    for (int l = 0; l < 4; l++)
      lookup_dest[l] = dest[lookup_slot[l]];

  // hazards of the command at the head
  always_comb
    for (int s = 0; s < 16; s++)
      source_match[s] = pending[s] && ((source_a_used && dest[s] == source_a) || (source_b_used && dest[s] == source_b));

  assign source_hold    = |(source_match & ~zero_now);
  assign source_release = |(source_match & zero_now);

  always_comb begin
    destination_hold = 1'b0;
    for (int s = 0; s < 16; s++)
      if (live[s] && destination_used && dest[s] == destination)
        destination_hold = 1'b1;
  end

  assign busy = |live;

endmodule
