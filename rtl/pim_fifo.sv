module pim_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            entry_clk;
  logic [INDEX_WIDTH-1:0]      write_index;
  logic [INDEX_WIDTH-1:0]      read_index;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pim_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i]));

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign head_data = entries[read_index];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

endmodule
