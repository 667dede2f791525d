module pim_addr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_index,
  input  logic        push_write,
  input  logic [27:0] push_addr,
  input  logic [7:0]  push_tag,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [3:0]  occupied,
  output logic        head_valid,
  output logic [3:0]  head_select,
  output logic [27:0] head_addr,
  output logic [7:0]  head_tag,
  output logic [63:0] head_data);

  logic [3:0][27:0] entry_addr;
  logic [3:0][7:0]  entry_tag;
  logic [3:0][63:0] entry_data;

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [27:0] addr;
    logic [7:0]  tag;
    logic [63:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && push_index == i),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    // a read carries no data and a write no tag on the pseudo-channel
    always_ff @(posedge entry_clk) begin
      addr <= push_addr;
      tag  <= push_write ? 8'd0 : push_tag;
      data <= push_write ? push_data : 64'd0;
    end

    assign entry_addr[i] = addr;
    assign entry_tag[i]  = tag;
    assign entry_data[i] = data;
  end

  // occupancy and head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied    <= '0;
      head_select <= 4'b0001;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push && push_index == 2'(i))
          occupied[i] <= 1'b1;
        else if (pop && head_select[i])
          occupied[i] <= 1'b0;
      end
      if (pop)
        head_select <= {head_select[2:0], head_select[3]};
    end
  end

  // one-hot head, so the head select needs no decode ahead of the crossbar
  always_comb begin
    head_valid = |(occupied & head_select);
    head_addr  = '0;
    head_tag   = '0;
    head_data  = '0;
    for (int i = 0; i < 4; i++) begin
      head_addr = head_addr | ({28{head_select[i]}} & entry_addr[i]);
      head_tag  = head_tag | ({8{head_select[i]}} & entry_tag[i]);
      head_data = head_data | ({64{head_select[i]}} & entry_data[i]);
    end
  end

endmodule
