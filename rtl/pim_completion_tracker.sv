module pim_completion_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][15:0] port_hit,
  input  logic [3:0][15:0] lookup_hit,
  output logic [3:0][4:0]  lookup_dest,
  input  logic [3:0]       written,
  input  logic [3:0][3:0]  written_slot,
  input  logic             allocate_ready,
  input  logic             allocate_credit,
  input  logic [4:0]       allocate_dest,
  output logic             slot_available,
  output logic [3:0]       free_slot,
  input  logic             head_advance,
  input  logic [4:0]       stay_source_a,
  input  logic             stay_source_a_used,
  input  logic [4:0]       stay_source_b,
  input  logic             stay_source_b_used,
  input  logic [4:0]       stay_destination,
  input  logic             stay_destination_used,
  input  logic [4:0]       advance_source_a,
  input  logic             advance_source_a_used,
  input  logic [4:0]       advance_source_b,
  input  logic             advance_source_b_used,
  input  logic [4:0]       advance_destination,
  input  logic             advance_destination_used,
  output logic             source_hold,
  output logic             source_release,
  output logic             destination_hold,
  output logic             busy);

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
  logic [15:0]      live;
  logic [15:0][4:0] outstanding_left;
  logic [15:0][4:0] unwritten_left;
  logic [15:0]      pending_left;
  logic [15:0]      live_left;
  logic             allocate;
  logic [15:0]      allocate_here;
  logic [15:0]      free_one_hot;
  logic [15:0]      free_next;
  logic [3:0]       free_slot_next;
  logic [15:0]      free_one_hot_next;
  logic [15:0]      stay_source;
  logic [15:0]      advance_source;
  logic [15:0]      stay_destination_match;
  logic [15:0]      advance_destination_match;
  logic [15:0]      source_match;
  logic [15:0]      destination_match;

  // returns per slot
  always_comb
    for (int s = 0; s < 16; s++) begin
      arrivals[s] = '0;
      writes[s]   = '0;
      for (int c = 0; c < 4; c++) begin
        arrivals[s] = arrivals[s] + 3'(port_hit[c][s]);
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

  assign source_hold    = |(source_match & ~zero_now);
  assign source_release = |(source_match & zero_now);

  // allocation
  // the sequencer's start condition is repeated here on the local hold and release, so the release path
  // does not return from the sequencer before it reaches the 16 slots.
  assign allocate      = allocate_ready && !source_hold && (allocate_credit || source_release);
  assign allocate_here = free_one_hot & {16{allocate}};

  always_comb
    for (int s = 0; s < 16; s++) begin
      outstanding_left[s] = outstanding[s] - 5'(arrivals[s]);
      unwritten_left[s]   = unwritten[s] - 5'(writes[s]);
      pending_left[s]     = outstanding[s] != 5'(arrivals[s]);
      live_left[s]        = unwritten[s] != 5'(writes[s]);
      live[s]             = unwritten[s] != 5'd0;
    end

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
        outstanding[s] <= allocate_here[s] ? 5'd16 : outstanding_left[s];
        unwritten[s]   <= allocate_here[s] ? 5'd16 : unwritten_left[s];
        count_one[s]   <= !allocate_here[s] && outstanding_left[s] == 5'd1;
        count_two[s]   <= !allocate_here[s] && outstanding_left[s] == 5'd2;
        count_three[s] <= !allocate_here[s] && outstanding_left[s] == 5'd3;
        count_four[s]  <= !allocate_here[s] && outstanding_left[s] == 5'd4;
      end

  always_ff @(posedge clk)
    for (int s = 0; s < 16; s++)
      if (allocate_here[s])
        dest[s] <= allocate_dest;

  always_comb
    for (int l = 0; l < 4; l++) begin
      lookup_dest[l] = '0;
      for (int s = 0; s < 16; s++)
        lookup_dest[l] = lookup_dest[l] | (dest[s] & {5{lookup_hit[l][s]}});
    end

  assign busy = |live;

  // registered head checks
  // a start moves the head off its first step, so the cycle after an allocation never checks hazards and
  // these registers skip the allocation. They follow returns, writes and the head of the issue queue.
  always_comb
    for (int s = 0; s < 16; s++) begin
      stay_source[s]               = (stay_source_a_used && dest[s] == stay_source_a)
                                  || (stay_source_b_used && dest[s] == stay_source_b);
      advance_source[s]            = (advance_source_a_used && dest[s] == advance_source_a)
                                  || (advance_source_b_used && dest[s] == advance_source_b);
      stay_destination_match[s]    = stay_destination_used && dest[s] == stay_destination;
      advance_destination_match[s] = advance_destination_used && dest[s] == advance_destination;
    end

  always_comb begin
    free_next      = ~live_left;
    free_slot_next = '0;
    for (int s = 15; s >= 0; s--)
      if (free_next[s])
        free_slot_next = 4'(s);
  end

  // the one-hot free slot is taken from the free bits directly, not decoded from the slot number, and it
  // points at slot 0 when no slot is free
  always_comb begin
    logic free_below;
    free_below = 1'b0;
    for (int s = 0; s < 16; s++) begin
      free_one_hot_next[s] = free_next[s] && !free_below;
      free_below           = free_below || free_next[s];
    end
    free_one_hot_next[0] = free_one_hot_next[0] || !free_below;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      source_match     <= '0;
      destination_hold <= 1'b0;
      slot_available   <= 1'b1;
      free_slot        <= '0;
      free_one_hot     <= 16'd1;
    end else begin
      source_match     <= pending_left & (head_advance ? advance_source : stay_source);
      destination_hold <= head_advance ? |(live_left & advance_destination_match)
                                       : |(live_left & stay_destination_match);
      slot_available   <= |free_next;
      free_slot        <= free_slot_next;
      free_one_hot     <= free_one_hot_next;
    end

endmodule
