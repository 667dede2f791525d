module pim_slide_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        emit,
  input  logic [3:0]  emit_elem,
  input  logic [63:0] emit_data,
  output logic        emit_room,
  output logic        slide_out_valid,
  input  logic        slide_out_ready,
  output logic [3:0]  slide_out_elem,
  output logic [63:0] slide_out_data,
  input  logic        start,
  input  logic [4:0]  start_vd,
  output logic        active,
  output logic [4:0]  vd,
  input  logic        slide_in_valid,
  output logic        slide_in_ready,
  input  logic        slide_in_skip,
  input  logic [3:0]  slide_in_elem,
  input  logic [63:0] slide_in_data,
  output logic        write_valid,
  output logic [1:0]  write_lane,
  output logic        write_bank,
  output logic [5:0]  write_word,
  output logic [63:0] write_data,
  input  logic        write_done,
  output logic        busy);

  logic        advance;
  logic        out_load;
  logic        out_clk;
  logic        spare_valid;
  logic        spare_load;
  logic        spare_clk;
  logic [3:0]  spare_elem;
  logic [63:0] spare_data;
  logic        transfer;
  logic        in_full;
  logic        in_skip;
  logic [3:0]  in_elem;
  logic        in_clk;
  logic        in_retire;
  logic        in_full_next;
  logic [4:0]  arrived;
  logic [4:0]  arrived_next;
  logic [4:0]  retired;
  logic        active_next;
  logic        active_stay;
  logic        ready_start;
  logic        ready_stay;

  // source elements
  // the spare entry gives the execute stage a registered room, so slide_out_ready only selects hold or
  // advance of these two registers.
  assign advance   = !slide_out_valid || slide_out_ready;
  assign emit_room = !spare_valid;
  assign out_load  = advance && (spare_valid || emit);
  assign spare_load = emit && !advance;

  always_ff @(posedge clk)
    if (!rst_n) begin
      slide_out_valid <= 1'b0;
      spare_valid     <= 1'b0;
    end else begin
      if (advance)
        slide_out_valid <= spare_valid || emit;
      spare_valid <= spare_load || (spare_valid && !advance);
    end

  pim_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk));

  always_ff @(posedge spare_clk) begin
    spare_elem <= emit_elem;
    spare_data <= emit_data;
  end

  pim_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    slide_out_elem <= spare_valid ? spare_elem : emit_elem;
    slide_out_data <= spare_valid ? spare_data : emit_data;
  end

  // destination elements
  assign transfer     = slide_in_valid && slide_in_ready;
  assign in_retire    = in_full && (in_skip || write_done);
  assign in_full_next = transfer || (in_full && !in_retire);
  assign arrived_next = start ? 5'd0 : arrived + 5'(transfer);
  assign active_stay  = active && !(in_retire && retired == 5'd15);
  assign active_next  = start || active_stay;

  // start arrives late, so the ready register takes one of two prepared values
  assign ready_start = !in_full_next;
  assign ready_stay  = active_stay && !in_full_next && arrived + 5'(transfer) != 5'd16;

  always_ff @(posedge clk)
    if (!rst_n) begin
      active         <= 1'b0;
      in_full        <= 1'b0;
      arrived        <= '0;
      retired        <= '0;
      slide_in_ready <= 1'b0;
    end else begin
      active         <= active_next;
      in_full        <= in_full_next;
      arrived        <= arrived_next;
      retired        <= start ? 5'd0 : retired + 5'(in_retire);
      slide_in_ready <= start ? ready_start : ready_stay;
    end

  always_ff @(posedge clk)
    if (start)
      vd <= start_vd;

  pim_clock_gate u_in_gate (
    .clk      (clk),
    .enable   (transfer),
    .scan_en  (scan_en),
    .gated_clk(in_clk));

  always_ff @(posedge in_clk) begin
    in_skip    <= slide_in_skip;
    in_elem    <= slide_in_elem;
    write_data <= slide_in_data;
  end

  // element i of the partition is lane i mod 4, lane element i / 4
  assign write_valid = in_full && !in_skip;
  assign write_lane  = in_elem[1:0];
  assign write_bank  = in_elem[2] ^ vd[0];
  assign write_word  = {vd, in_elem[3]};

  assign busy = active || slide_out_valid || spare_valid;

endmodule
