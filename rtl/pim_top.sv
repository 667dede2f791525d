module pim_top (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,
  output logic [31:0]   pc_req_valid,
  input  logic [31:0]   pc_req_ready,
  output logic [31:0]   pc_req_write,
  output logic [895:0]  pc_req_addr,
  output logic [255:0]  pc_req_tag,
  output logic [2047:0] pc_req_data,
  output logic [255:0]  pc_req_mask,
  input  logic [31:0]   pc_ret_valid,
  input  logic [255:0]  pc_ret_tag,
  input  logic [2047:0] pc_ret_data,
  input  logic [575:0]  bus_in,
  output logic [575:0]  bus_out,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          scan_en,
  input  logic [13:0]   scan_in,
  output logic [13:0]   scan_out);

  localparam int REDUCTIONS = 2;
  localparam int SLIDES = 4;

  logic             core_reset_n;
  logic             ring_reset_n;
  logic             issue_valid;
  logic [7:0][127:0] partition_issue_data;
  logic [7:0]       done_credit;
  logic [7:0]       done_fence;
  logic [7:0]       red_valid;
  logic [7:0][63:0] red_data;
  logic             reduction_issue;
  logic [2:0]       reduction_op;
  logic [1:0]       reduction_sew;
  logic [2:0]       reduction_slot;
  logic             reduction_pop;
  logic             result_valid;
  logic [2:0]       result_slot;
  logic [63:0]      result_data;
  logic             slide_issue;
  logic             slide_down;
  logic [6:0]       slide_amount;
  logic             slide_done;
  logic [7:0]       slide_out_valid;
  logic [7:0]       slide_out_ready;
  logic [7:0][63:0] slide_out_data;
  logic [7:0]       slide_in_valid;
  logic [7:0]       slide_in_ready;
  logic [7:0]       slide_in_skip;
  logic [7:0][3:0]  slide_in_elem;
  logic [7:0][63:0] slide_in_data;
  logic [8:0]       ring_valid;
  logic [8:0][15:0] ring_data;
  logic [7:0][8:0]  scan_chain;
  logic             idle;
  logic [575:0]     bus_middle;

  // reset synchronizers
  pim_reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_n));

  pim_reset_sync #(
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_reset_n));

  // bus
  pim_bus_stage #(
    .WIDTH(576)
  ) u_bus_south (
    .clk(core_clk),
    .d(bus_in),
    .q(bus_middle));

  pim_bus_stage #(
    .WIDTH(576)
  ) u_bus_north (
    .clk(core_clk),
    .d(bus_middle),
    .q(bus_out));

  // dispatcher
  pim_dispatcher #(
    .REDUCTION_LIMIT(REDUCTIONS),
    .SLIDE_LIMIT(SLIDES)
  ) u_dispatcher (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data),
    .done_credit(done_credit),
    .done_fence(done_fence),
    .reduction_issue(reduction_issue),
    .reduction_op(reduction_op),
    .reduction_sew(reduction_sew),
    .reduction_slot(reduction_slot),
    .reduction_pop(reduction_pop),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_data(result_data),
    .slide_issue(slide_issue),
    .slide_down(slide_down),
    .slide_amount(slide_amount),
    .slide_done(slide_done),
    .idle(idle));

  // reduction network
  pim_reduction_network #(
    .PARTIAL_DEPTH(REDUCTIONS)
  ) u_reduction (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .red_valid(red_valid),
    .red_data(red_data),
    .reduction_issue(reduction_issue),
    .reduction_op(reduction_op),
    .reduction_sew(reduction_sew),
    .reduction_slot(reduction_slot),
    .reduction_pop(reduction_pop),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_data(result_data));

  // slide network
  pim_slide_network #(
    .SLIDE_DEPTH(SLIDES)
  ) u_slide (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slide_issue(slide_issue),
    .slide_down(slide_down),
    .slide_amount(slide_amount),
    .slide_done(slide_done),
    .slide_out_valid(slide_out_valid),
    .slide_out_ready(slide_out_ready),
    .slide_out_data(slide_out_data),
    .slide_in_valid(slide_in_valid),
    .slide_in_ready(slide_in_ready),
    .slide_in_skip(slide_in_skip),
    .slide_in_elem(slide_in_elem),
    .slide_in_data(slide_in_data));

  // ring master
  pim_ring_master u_ring_master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .node_out_valid(ring_valid[0]),
    .node_out_data(ring_data[0]),
    .return_valid(ring_valid[8]),
    .return_data(ring_data[8]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_idle(idle));

  // scan chains 0 to 8 pass the partitions in turn
  assign scan_out = {5'd0, scan_chain[7]};

  // partitions, west to east
  pim_partition u_part0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[3:0]),
    .pc_req_ready(pc_req_ready[3:0]),
    .pc_req_write(pc_req_write[3:0]),
    .pc_req_addr(pc_req_addr[111:0]),
    .pc_req_tag(pc_req_tag[31:0]),
    .pc_req_data(pc_req_data[255:0]),
    .pc_req_mask(pc_req_mask[31:0]),
    .pc_ret_valid(pc_ret_valid[3:0]),
    .pc_ret_tag(pc_ret_tag[31:0]),
    .pc_ret_data(pc_ret_data[255:0]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[0]),
    .done_credit(done_credit[0]),
    .done_fence(done_fence[0]),
    .red_valid(red_valid[0]),
    .red_data(red_data[0]),
    .slide_out_valid(slide_out_valid[0]),
    .slide_out_ready(slide_out_ready[0]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[0]),
    .slide_in_valid(slide_in_valid[0]),
    .slide_in_ready(slide_in_ready[0]),
    .slide_in_skip(slide_in_skip[0]),
    .slide_in_elem(slide_in_elem[0]),
    .slide_in_data(slide_in_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:0]),
    .scan_out(scan_chain[0]));

  pim_partition u_part1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[7:4]),
    .pc_req_ready(pc_req_ready[7:4]),
    .pc_req_write(pc_req_write[7:4]),
    .pc_req_addr(pc_req_addr[223:112]),
    .pc_req_tag(pc_req_tag[63:32]),
    .pc_req_data(pc_req_data[511:256]),
    .pc_req_mask(pc_req_mask[63:32]),
    .pc_ret_valid(pc_ret_valid[7:4]),
    .pc_ret_tag(pc_ret_tag[63:32]),
    .pc_ret_data(pc_ret_data[511:256]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[1]),
    .done_credit(done_credit[1]),
    .done_fence(done_fence[1]),
    .red_valid(red_valid[1]),
    .red_data(red_data[1]),
    .slide_out_valid(slide_out_valid[1]),
    .slide_out_ready(slide_out_ready[1]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[1]),
    .slide_in_valid(slide_in_valid[1]),
    .slide_in_ready(slide_in_ready[1]),
    .slide_in_skip(slide_in_skip[1]),
    .slide_in_elem(slide_in_elem[1]),
    .slide_in_data(slide_in_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]));

  pim_partition u_part2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[11:8]),
    .pc_req_ready(pc_req_ready[11:8]),
    .pc_req_write(pc_req_write[11:8]),
    .pc_req_addr(pc_req_addr[335:224]),
    .pc_req_tag(pc_req_tag[95:64]),
    .pc_req_data(pc_req_data[767:512]),
    .pc_req_mask(pc_req_mask[95:64]),
    .pc_ret_valid(pc_ret_valid[11:8]),
    .pc_ret_tag(pc_ret_tag[95:64]),
    .pc_ret_data(pc_ret_data[767:512]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[2]),
    .done_credit(done_credit[2]),
    .done_fence(done_fence[2]),
    .red_valid(red_valid[2]),
    .red_data(red_data[2]),
    .slide_out_valid(slide_out_valid[2]),
    .slide_out_ready(slide_out_ready[2]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[2]),
    .slide_in_valid(slide_in_valid[2]),
    .slide_in_ready(slide_in_ready[2]),
    .slide_in_skip(slide_in_skip[2]),
    .slide_in_elem(slide_in_elem[2]),
    .slide_in_data(slide_in_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]));

  pim_partition u_part3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[15:12]),
    .pc_req_ready(pc_req_ready[15:12]),
    .pc_req_write(pc_req_write[15:12]),
    .pc_req_addr(pc_req_addr[447:336]),
    .pc_req_tag(pc_req_tag[127:96]),
    .pc_req_data(pc_req_data[1023:768]),
    .pc_req_mask(pc_req_mask[127:96]),
    .pc_ret_valid(pc_ret_valid[15:12]),
    .pc_ret_tag(pc_ret_tag[127:96]),
    .pc_ret_data(pc_ret_data[1023:768]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[3]),
    .done_credit(done_credit[3]),
    .done_fence(done_fence[3]),
    .red_valid(red_valid[3]),
    .red_data(red_data[3]),
    .slide_out_valid(slide_out_valid[3]),
    .slide_out_ready(slide_out_ready[3]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[3]),
    .slide_in_valid(slide_in_valid[3]),
    .slide_in_ready(slide_in_ready[3]),
    .slide_in_skip(slide_in_skip[3]),
    .slide_in_elem(slide_in_elem[3]),
    .slide_in_data(slide_in_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]));

  pim_partition u_part4 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[19:16]),
    .pc_req_ready(pc_req_ready[19:16]),
    .pc_req_write(pc_req_write[19:16]),
    .pc_req_addr(pc_req_addr[559:448]),
    .pc_req_tag(pc_req_tag[159:128]),
    .pc_req_data(pc_req_data[1279:1024]),
    .pc_req_mask(pc_req_mask[159:128]),
    .pc_ret_valid(pc_ret_valid[19:16]),
    .pc_ret_tag(pc_ret_tag[159:128]),
    .pc_ret_data(pc_ret_data[1279:1024]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[4]),
    .done_credit(done_credit[4]),
    .done_fence(done_fence[4]),
    .red_valid(red_valid[4]),
    .red_data(red_data[4]),
    .slide_out_valid(slide_out_valid[4]),
    .slide_out_ready(slide_out_ready[4]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[4]),
    .slide_in_valid(slide_in_valid[4]),
    .slide_in_ready(slide_in_ready[4]),
    .slide_in_skip(slide_in_skip[4]),
    .slide_in_elem(slide_in_elem[4]),
    .slide_in_data(slide_in_data[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]));

  pim_partition u_part5 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[23:20]),
    .pc_req_ready(pc_req_ready[23:20]),
    .pc_req_write(pc_req_write[23:20]),
    .pc_req_addr(pc_req_addr[671:560]),
    .pc_req_tag(pc_req_tag[191:160]),
    .pc_req_data(pc_req_data[1535:1280]),
    .pc_req_mask(pc_req_mask[191:160]),
    .pc_ret_valid(pc_ret_valid[23:20]),
    .pc_ret_tag(pc_ret_tag[191:160]),
    .pc_ret_data(pc_ret_data[1535:1280]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[5]),
    .done_credit(done_credit[5]),
    .done_fence(done_fence[5]),
    .red_valid(red_valid[5]),
    .red_data(red_data[5]),
    .slide_out_valid(slide_out_valid[5]),
    .slide_out_ready(slide_out_ready[5]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[5]),
    .slide_in_valid(slide_in_valid[5]),
    .slide_in_ready(slide_in_ready[5]),
    .slide_in_skip(slide_in_skip[5]),
    .slide_in_elem(slide_in_elem[5]),
    .slide_in_data(slide_in_data[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]));

  pim_partition u_part6 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[27:24]),
    .pc_req_ready(pc_req_ready[27:24]),
    .pc_req_write(pc_req_write[27:24]),
    .pc_req_addr(pc_req_addr[783:672]),
    .pc_req_tag(pc_req_tag[223:192]),
    .pc_req_data(pc_req_data[1791:1536]),
    .pc_req_mask(pc_req_mask[223:192]),
    .pc_ret_valid(pc_ret_valid[27:24]),
    .pc_ret_tag(pc_ret_tag[223:192]),
    .pc_ret_data(pc_ret_data[1791:1536]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[6]),
    .done_credit(done_credit[6]),
    .done_fence(done_fence[6]),
    .red_valid(red_valid[6]),
    .red_data(red_data[6]),
    .slide_out_valid(slide_out_valid[6]),
    .slide_out_ready(slide_out_ready[6]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[6]),
    .slide_in_valid(slide_in_valid[6]),
    .slide_in_ready(slide_in_ready[6]),
    .slide_in_skip(slide_in_skip[6]),
    .slide_in_elem(slide_in_elem[6]),
    .slide_in_data(slide_in_data[6]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]));

  pim_partition u_part7 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_n),
    .ring_rst_n(ring_reset_n),
    .pc_req_valid(pc_req_valid[31:28]),
    .pc_req_ready(pc_req_ready[31:28]),
    .pc_req_write(pc_req_write[31:28]),
    .pc_req_addr(pc_req_addr[895:784]),
    .pc_req_tag(pc_req_tag[255:224]),
    .pc_req_data(pc_req_data[2047:1792]),
    .pc_req_mask(pc_req_mask[255:224]),
    .pc_ret_valid(pc_ret_valid[31:28]),
    .pc_ret_tag(pc_ret_tag[255:224]),
    .pc_ret_data(pc_ret_data[2047:1792]),
    .issue_valid(issue_valid),
    .issue_data(partition_issue_data[7]),
    .done_credit(done_credit[7]),
    .done_fence(done_fence[7]),
    .red_valid(red_valid[7]),
    .red_data(red_data[7]),
    .slide_out_valid(slide_out_valid[7]),
    .slide_out_ready(slide_out_ready[7]),
    .slide_out_elem(),
    .slide_out_data(slide_out_data[7]),
    .slide_in_valid(slide_in_valid[7]),
    .slide_in_ready(slide_in_ready[7]),
    .slide_in_skip(slide_in_skip[7]),
    .slide_in_elem(slide_in_elem[7]),
    .slide_in_data(slide_in_data[7]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8]),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]));

endmodule
