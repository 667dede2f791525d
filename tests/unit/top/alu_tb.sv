module alu_tb;

  logic [3:0]  op;
  logic [1:0]  sew;
  logic [63:0] a;
  logic [63:0] b;
  logic [63:0] y;
  int          error_count;
  int          check_count;

  pim_alu dut (
    .op(op),
    .sew(sew),
    .a(a),
    .b(b),
    .y(y));

  // the reduction network's ALU: the reduction operations as pim_alu gives them, zero for any other code
  logic [63:0] reduction_y;

  pim_reduction_alu reduction_dut (
    .op(op),
    .sew(sew),
    .a(a),
    .b(b),
    .y(reduction_y));

  function automatic logic [63:0] reduction_reference(logic [3:0] code, logic [1:0] width_code, logic [63:0] x,
                                                      logic [63:0] z);
    if (code == 4'd1 || (code >= 4'd3 && code <= 4'd9)) begin
      return reference(code, width_code, x, z);
    end
    return '0;
  endfunction

  function automatic logic [63:0] reference(logic [3:0] code, logic [1:0] width_code, logic [63:0] x, logic [63:0] z);
    int unsigned width;
    logic [63:0] mask;
    logic [63:0] result;
    logic [63:0] u;
    logic [63:0] v;
    logic [63:0] r;
    logic signed [64:0] su;
    logic signed [64:0] sv;
    width = 8 << width_code;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    result = '0;
    for (int j = 0; j < 64 / width; j++) begin
      u = (x >> (j * width)) & mask;
      v = (z >> (j * width)) & mask;
      su = (u[width-1] && width < 64) ? $signed({1'b0, u}) - $signed({1'b0, mask}) - 65'sd1 : $signed({u[63] && width == 64, u});
      sv = (v[width-1] && width < 64) ? $signed({1'b0, v}) - $signed({1'b0, mask}) - 65'sd1 : $signed({v[63] && width == 64, v});
      case (code)
        4'd1: r = u + v;
        4'd2: r = u - v;
        4'd3: r = u & v;
        4'd4: r = u | v;
        4'd5: r = u ^ v;
        4'd6: r = (su < sv) ? u : v;
        4'd7: r = (su < sv) ? v : u;
        4'd8: r = (u < v) ? u : v;
        4'd9: r = (u < v) ? v : u;
        4'd10: r = (u == v) ? mask : '0;
        4'd11: r = (su < sv) ? mask : '0;
        4'd12: r = (u < v) ? mask : '0;
        default: r = '0;
      endcase
      result = result | ((r & mask) << (j * width));
    end
    return result;
  endfunction

  function automatic logic [63:0] operand(int style);
    logic [63:0] value;
    value = {$urandom, $urandom};
    case (style)
      1: value = '0;
      2: value = '1;
      3: value = {8{8'h80}};
      4: value = {8{8'h7f}};
      5: value = value & {8{8'h81}};
      default: ;
    endcase
    return value;
  endfunction

  logic        clk;
  int          step;
  logic [63:0] next_a;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // one operand pair per cycle over every op and sew
  always @(posedge clk) begin
    if (step > 0) begin
      check_count <= check_count + 1;
      if (y !== reference(op, sew, a, b)) begin
        error_count <= error_count + 1;
        if (error_count < 10) begin
          $display("alu mismatch op %0d sew %0d a %h b %h y %h expected %h", op, sew, a, b, y, reference(op, sew, a, b));
        end
      end
      if (reduction_y !== reduction_reference(op, sew, a, b)) begin
        error_count <= error_count + 1;
        if (error_count < 10) begin
          $display("reduction alu mismatch op %0d sew %0d a %h b %h y %h expected %h", op, sew, a, b, reduction_y,
                   reduction_reference(op, sew, a, b));
        end
      end
    end
    if (step == 16 * 4 * 4000) begin
      if (error_count == 0) begin
        $display("alu: %0d checks passed", check_count);
        $display("1 passed, 0 failed");
      end else begin
        $display("alu: %0d of %0d checks failed", error_count, check_count);
        $display("0 passed, 1 failed");
        $fatal(1);
      end
      $finish;
    end
    op <= 4'(step / 16000);
    sew <= 2'((step / 4000) % 4);
    next_a = operand($urandom_range(0, 9));
    a <= next_a;
    b <= (step % 7 == 0) ? next_a : operand($urandom_range(0, 9));
    step <= step + 1;
  end

  initial begin
    error_count = 0;
    check_count = 0;
    step = 0;
  end

endmodule
