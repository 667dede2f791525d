module pim_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic             push_write,
  input  logic             push_last,
  input  logic [7:0]       push_mask,
  output logic [1:0]       push_index,
  output logic             push_room,
  input  logic [3:0][3:0]  lane_occupied,
  input  logic [3:0]       head_valid,
  input  logic [3:0][3:0]  head_select,
  input  logic [3:0][27:0] head_addr,
  input  logic [3:0][7:0]  head_tag,
  input  logic [3:0][63:0] head_data,
  output logic [3:0]       lane_pop,
  input  logic [3:0]       queue_room,
  output logic [3:0]       queue_push,
  output logic [3:0]       queue_write,
  output logic [3:0][27:2] queue_addr,
  output logic [3:0][7:0]  queue_tag,
  output logic [3:0][63:0] queue_data,
  output logic [3:0][7:0]  queue_mask);

  logic [3:0]      row_live;
  logic [3:0]      row_write;
  logic [3:0][7:0] row_mask;
  logic [3:0]      row_open;
  logic [3:0][3:0] row_conflict;
  logic [3:0]      row_blocked;

  logic [3:0]      lane_ready;
  logic [3:0]      lane_write;
  logic [3:0][7:0] lane_mask;
  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;
  logic [3:0][1:0] pointer;

  function automatic logic ahead(input logic [1:0] first, input logic [1:0] a, input logic [1:0] b);
    return 2'(a - first) < 2'(b - first);
  endfunction

  // row occupancy
  always_comb
    for (int r = 0; r < 4; r++)
      row_live[r] = lane_occupied[0][r] || lane_occupied[1][r] || lane_occupied[2][r] || lane_occupied[3][r];

  assign push_room = !row_live[push_index];

  always_ff @(posedge clk)
    if (!rst_n)
      push_index <= '0;
    else if (push)
      push_index <= push_index + 2'd1;

  // command flags of each row
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic       row_clk;
    logic       write;
    logic [7:0] mask;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && push_index == r),
      .scan_en  (scan_en),
      .gated_clk(row_clk));

    always_ff @(posedge row_clk) begin
      write <= push_write;
      mask  <= push_write ? push_mask : 8'd0;
    end

    assign row_write[r] = write;
    assign row_mask[r]  = mask;
  end

  // rows pushed since the last elem_last belong to the command still being pushed
  always_ff @(posedge clk)
    if (!rst_n)
      row_open <= '0;
    else if (push)
      row_open <= push_last ? 4'd0 : row_open | (4'd1 << push_index);

  // crossing rule
  // row_conflict[r][s] is set when s is pushed behind a live row r of an older command and the two are not both
  // reads. it is cleared when r itself is pushed again, so a reused row never waits for a younger one.
  for (genvar r = 0; r < 4; r++) begin : g_older
    for (genvar s = 0; s < 4; s++) begin : g_younger
      if (r != s) begin : g_pair
        logic conflict;

        always_ff @(posedge clk)
          if (push && push_index == s)
            conflict <= row_live[r] && !row_open[r] && (row_write[r] || push_write);
          else if (push && push_index == r)
            conflict <= 1'b0;

        assign row_conflict[r][s] = conflict;
      end else begin : g_self
        assign row_conflict[r][s] = 1'b0;
      end
    end
  end

  always_comb
    for (int s = 0; s < 4; s++) begin
      row_blocked[s] = 1'b0;
      for (int r = 0; r < 4; r++)
        if (row_conflict[r][s] && row_live[r])
          row_blocked[s] = 1'b1;
    end

  // lane heads
  always_comb
    for (int l = 0; l < 4; l++) begin
      lane_ready[l] = head_valid[l] && !(|(row_blocked & head_select[l]));
      lane_write[l] = |(row_write & head_select[l]);
      lane_mask[l]  = '0;
      for (int r = 0; r < 4; r++)
        lane_mask[l] = lane_mask[l] | ({8{head_select[l][r]}} & row_mask[r]);
    end

  // rotating grant per bank queue
  always_comb
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 4; l++)
        request[c][l] = lane_ready[l] && head_addr[l][1:0] == 2'(c) && queue_room[c];

  always_comb
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 4; l++) begin
        grant[c][l] = request[c][l];
        for (int m = 0; m < 4; m++)
          if (m != l && request[c][m] && ahead(pointer[c], 2'(m), 2'(l)))
            grant[c][l] = 1'b0;
      end

  always_ff @(posedge clk)
    if (!rst_n)
      pointer <= '0;
    else
      for (int c = 0; c < 4; c++)
        for (int l = 0; l < 4; l++)
          if (grant[c][l])
            pointer[c] <= 2'(l + 1);

  always_comb
    for (int l = 0; l < 4; l++)
      lane_pop[l] = grant[0][l] || grant[1][l] || grant[2][l] || grant[3][l];

  // element to its bank queue
  always_comb
    for (int c = 0; c < 4; c++) begin
      queue_push[c]  = |grant[c];
      queue_write[c] = 1'b0;
      queue_addr[c]  = '0;
      queue_tag[c]   = '0;
      queue_data[c]  = '0;
      queue_mask[c]  = '0;
      for (int l = 0; l < 4; l++) begin
        queue_write[c] = queue_write[c] | (grant[c][l] & lane_write[l]);
        queue_addr[c]  = queue_addr[c] | ({26{grant[c][l]}} & head_addr[l][27:2]);
        queue_tag[c]   = queue_tag[c] | ({8{grant[c][l]}} & head_tag[l]);
        queue_data[c]  = queue_data[c] | ({64{grant[c][l]}} & head_data[l]);
        queue_mask[c]  = queue_mask[c] | ({8{grant[c][l]}} & lane_mask[l]);
      end
    end

endmodule
