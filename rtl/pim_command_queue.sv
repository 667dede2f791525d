module pim_command_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] stay_data,
  output logic [WIDTH-1:0] advance_data,
  output logic             full);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0]       head;
  logic [INDEX_WIDTH-1:0]       tail;
  logic [INDEX_WIDTH-1:0]       head_plus_one;
  logic [INDEX_WIDTH:0]         count;
  logic [DEPTH-1:0][WIDTH-1:0]  entry_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count <= count + (INDEX_WIDTH+1)'(push) - (INDEX_WIDTH+1)'(pop);
    end

  assign head_valid = count != '0;
  assign full       = count == (INDEX_WIDTH+1)'(DEPTH);

  // head entry after this edge, without and with a pop
  // a push never meets a full queue, so only an empty queue takes the pushed entry as its head.
  assign head_plus_one = head + 1'b1;
  assign stay_data     = push && !head_valid ? push_data : head_data;
  assign advance_data  = push && tail == head_plus_one ? push_data : entry_data[head_plus_one];

  // the registered head keeps the pointer mux off the hazard and read paths
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0] head_copy;

    always_ff @(posedge clk)
      head_copy <= pop ? advance_data : stay_data;

    assign head_data = head_copy;
  end else begin : g_head_select
    assign head_data = entry_data[head];
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && tail == i),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk)
      data <= push_data;

    assign entry_data[i] = data;
  end

endmodule
