module pim_address_generator #(
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic             push_write,
  input  logic             push_last,
  input  logic [1:0]       push_elem,
  input  logic [3:0]       push_slot,
  input  logic             control_load,
  input  logic [1:0]       next_scale,
  input  logic [27:0]      next_base,
  input  logic [7:0]       push_mask,
  input  logic [3:0][63:0] push_index,
  input  logic [3:0][63:0] push_data,
  output logic [2:0]       room,
  output logic             leaving,
  output logic             empty,
  output logic             elem_valid,
  input  logic             elem_ready,
  output logic             elem_write,
  output logic             elem_last,
  output logic [3:0][27:0] elem_addr,
  output logic [3:0][7:0]  elem_tag,
  output logic [3:0][63:0] elem_data,
  output logic [7:0]       elem_mask);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0]            head;
  logic [INDEX_WIDTH-1:0]            tail;
  logic [2:0]                        count;
  logic                              pop;
  logic [1:0]                        scale;
  logic [27:0]                       base;
  logic                              control_clk;
  logic [3:0][27:0]                  address;
  logic [DEPTH-1:0]                  entry_write;
  logic [DEPTH-1:0]                  entry_last;
  logic [DEPTH-1:0][1:0]             entry_elem;
  logic [DEPTH-1:0][3:0]             entry_slot;
  logic [DEPTH-1:0][7:0]             entry_mask;
  logic [DEPTH-1:0][3:0][27:0]       entry_addr;
  logic [DEPTH-1:0][3:0][63:0]       entry_data;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return index == INDEX_WIDTH'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // word addresses
  // scale and base are a local copy of the execute queue head, loaded with the sequencer's copy
  pim_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_load),
    .scan_en  (scan_en),
    .gated_clk(control_clk));

  always_ff @(posedge control_clk) begin
    scale <= next_scale;
    base  <= next_base;
  end

  always_comb
    for (int l = 0; l < 4; l++)
      address[l] = base + (push_index[l][27:0] << scale);

  assign pop = elem_valid && elem_ready;

  always_ff @(posedge clk)
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= next_index(tail);
      if (pop)
        head <= next_index(head);
      count <= count + 3'(push) - 3'(pop);
    end

  assign empty   = count == 3'd0;
  assign room    = 3'(DEPTH) - count;
  assign leaving = pop;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             write;
    logic             last;
    logic [1:0]       elem;
    logic [3:0]       slot;
    logic [7:0]       mask;
    logic [3:0][27:0] addr;
    logic [3:0][63:0] data;

    pim_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && tail == i),
      .scan_en  (scan_en),
      .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      write <= push_write;
      last  <= push_last;
      elem  <= push_elem;
      slot  <= push_slot;
      mask  <= push_mask;
      addr  <= address;
      data  <= push_data;
    end

    assign entry_write[i] = write;
    assign entry_last[i]  = last;
    assign entry_elem[i]  = elem;
    assign entry_slot[i]  = slot;
    assign entry_mask[i]  = mask;
    assign entry_addr[i]  = addr;
    assign entry_data[i]  = data;
  end

  assign elem_valid = !empty;
  assign elem_write = entry_write[head];
  assign elem_last  = entry_last[head];
  assign elem_mask  = entry_mask[head];
  assign elem_addr  = entry_addr[head];
  assign elem_data  = entry_data[head];

  always_comb
    for (int l = 0; l < 4; l++)
      elem_tag[l] = {entry_slot[head], 2'(l), entry_elem[head]};

endmodule
