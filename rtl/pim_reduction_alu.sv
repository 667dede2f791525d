// ALU of the reduction network: the eight reduction operations (add, and, or, xor, signed and unsigned min and
// max) in the operation codes of pim_alu; any other code gives zero. A reduction never subtracts, so the add
// takes its operands as they are and the compare has a tree of its own beside it: neither waits for an operand
// inversion, and the operation only selects the result at the end.
module pim_reduction_alu (
  input  logic [3:0]  op,
  input  logic [1:0]  sew,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] y);

  localparam logic [3:0] OP_ADD  = 4'd1;
  localparam logic [3:0] OP_AND  = 4'd3;
  localparam logic [3:0] OP_OR   = 4'd4;
  localparam logic [3:0] OP_XOR  = 4'd5;
  localparam logic [3:0] OP_MIN  = 4'd6;
  localparam logic [3:0] OP_MAX  = 4'd7;
  localparam logic [3:0] OP_MINU = 4'd8;
  localparam logic [3:0] OP_MAXU = 4'd9;

  logic        signed_compare;
  logic [7:1]  cut;
  logic [71:0] wide_a;
  logic [71:0] wide_b;
  logic [71:0] wide_sum;
  logic [63:0] sum;
  logic [7:0]  byte_less;
  logic [7:0]  byte_equal;
  logic [3:0]  half_less;
  logic [3:0]  half_equal;
  logic [1:0]  word_less;
  logic [1:0]  word_equal;
  logic        double_less;
  logic [7:0]  less_byte;
  logic [3:0]  less_half;
  logic [1:0]  less_word;
  logic        less_double;
  logic [7:0]  less;

  assign signed_compare = (op == OP_MIN) || (op == OP_MAX);

  // sub-element boundaries
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      case (sew)
        2'd0: cut[k] = 1'b1;
        2'd1: cut[k] = (k % 2) == 0;
        2'd2: cut[k] = (k % 4) == 0;
        default: cut[k] = 1'b0;
      endcase
    end
  end

  // One 72-bit add covers every sew. A guard bit sits below each byte: at a sub-element
  // boundary the pair 0 + 0 stops the carry, and elsewhere the pair 1 + 0 passes it on.
  always_comb begin
    wide_a[0] = 1'b0;
    wide_b[0] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      wide_a[9*k+1 +: 8] = a[8*k +: 8];
      wide_b[9*k+1 +: 8] = b[8*k +: 8];
    end
    for (int k = 1; k < 8; k++) begin
      wide_a[9*k] = !cut[k];
      wide_b[9*k] = 1'b0;
    end
  end

  assign wide_sum = wide_a + wide_b;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sum[8*k +: 8] = wide_sum[9*k+1 +: 8];
    end
  end

  // unsigned compare of each byte, then of each 16-, 32- and 64-bit group from its upper half down
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_less[k] = a[8*k +: 8] < b[8*k +: 8];
      byte_equal[k] = a[8*k +: 8] == b[8*k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      half_less[k] = byte_less[2*k+1] || (byte_equal[2*k+1] && byte_less[2*k]);
      half_equal[k] = byte_equal[2*k+1] && byte_equal[2*k];
    end
    for (int k = 0; k < 2; k++) begin
      word_less[k] = half_less[2*k+1] || (half_equal[2*k+1] && half_less[2*k]);
      word_equal[k] = half_equal[2*k+1] && half_equal[2*k];
    end
    double_less = word_less[1] || (word_equal[1] && word_less[0]);
  end

  // signed compare: where the sign bits differ, the operand whose sign is set is the lesser;
  // elsewhere the unsigned order holds
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      less_byte[k] = (signed_compare && a[8*k+7] != b[8*k+7]) ? a[8*k+7] : byte_less[k];
    end
    for (int k = 0; k < 4; k++) begin
      less_half[k] = (signed_compare && a[16*k+15] != b[16*k+15]) ? a[16*k+15] : half_less[k];
    end
    for (int k = 0; k < 2; k++) begin
      less_word[k] = (signed_compare && a[32*k+31] != b[32*k+31]) ? a[32*k+31] : word_less[k];
    end
    less_double = (signed_compare && a[63] != b[63]) ? a[63] : double_less;
  end

  // spread over the sub-element
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (sew)
        2'd0: less[k] = less_byte[k];
        2'd1: less[k] = less_half[k / 2];
        2'd2: less[k] = less_word[k / 4];
        default: less[k] = less_double;
      endcase
    end
  end

  // result select
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (op)
        OP_ADD: y[8*k +: 8] = sum[8*k +: 8];
        OP_AND: y[8*k +: 8] = a[8*k +: 8] & b[8*k +: 8];
        OP_OR: y[8*k +: 8] = a[8*k +: 8] | b[8*k +: 8];
        OP_XOR: y[8*k +: 8] = a[8*k +: 8] ^ b[8*k +: 8];
        OP_MIN, OP_MINU: y[8*k +: 8] = less[k] ? a[8*k +: 8] : b[8*k +: 8];
        OP_MAX, OP_MAXU: y[8*k +: 8] = less[k] ? b[8*k +: 8] : a[8*k +: 8];
        default: y[8*k +: 8] = 8'd0;
      endcase
    end
  end

endmodule
