module pim_alu (
  input  logic [3:0]  op,
  input  logic [1:0]  sew,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] y);

  localparam logic [3:0] OP_ADD  = 4'd1;
  localparam logic [3:0] OP_SUB  = 4'd2;
  localparam logic [3:0] OP_AND  = 4'd3;
  localparam logic [3:0] OP_OR   = 4'd4;
  localparam logic [3:0] OP_XOR  = 4'd5;
  localparam logic [3:0] OP_MIN  = 4'd6;
  localparam logic [3:0] OP_MAX  = 4'd7;
  localparam logic [3:0] OP_MINU = 4'd8;
  localparam logic [3:0] OP_MAXU = 4'd9;
  localparam logic [3:0] OP_SEQ  = 4'd10;
  localparam logic [3:0] OP_SLT  = 4'd11;
  localparam logic [3:0] OP_SLTU = 4'd12;

  logic        subtract;
  logic        signed_compare;
  logic [7:1]  cut;
  logic [63:0] operand_b;
  logic [71:0] wide_a;
  logic [71:0] wide_b;
  logic [71:0] wide_sum;
  logic [63:0] difference;
  logic [7:0]  less_top;
  logic [7:0]  less;
  logic [7:0]  byte_equal;
  logic [7:0]  equal;

  // operation class
  assign subtract = (op == OP_SUB) || (op >= OP_MIN && op <= OP_MAXU) || (op == OP_SLT) || (op == OP_SLTU);
  assign signed_compare = (op == OP_MIN) || (op == OP_MAX) || (op == OP_SLT);
  assign operand_b = subtract ? ~b : b;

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
  // boundary both guard bits equal subtract, which injects the carry-in of the new
  // sub-element, and elsewhere the pair 1 + 0 passes the carry through.
  always_comb begin
    wide_a[0] = subtract;
    wide_b[0] = subtract;
    for (int k = 0; k < 8; k++) begin
      wide_a[9*k+1 +: 8] = a[8*k +: 8];
      wide_b[9*k+1 +: 8] = operand_b[8*k +: 8];
    end
    for (int k = 1; k < 8; k++) begin
      wide_a[9*k] = cut[k] ? subtract : 1'b1;
      wide_b[9*k] = cut[k] ? subtract : 1'b0;
    end
  end

  assign wide_sum = wide_a + wide_b;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      difference[8*k +: 8] = wide_sum[9*k+1 +: 8];
    end
  end

  // compare at the top byte of each sub-element
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (a[8*k+7] != b[8*k+7]) begin
        less_top[k] = signed_compare ? a[8*k+7] : b[8*k+7];
      end else begin
        less_top[k] = difference[8*k+7];
      end
      byte_equal[k] = a[8*k +: 8] == b[8*k +: 8];
    end
  end

  // spread over the sub-element
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (sew)
        2'd0: begin
          less[k] = less_top[k];
          equal[k] = byte_equal[k];
        end
        2'd1: begin
          less[k] = less_top[k | 1];
          equal[k] = &byte_equal[(k / 2) * 2 +: 2];
        end
        2'd2: begin
          less[k] = less_top[k | 3];
          equal[k] = &byte_equal[(k / 4) * 4 +: 4];
        end
        default: begin
          less[k] = less_top[7];
          equal[k] = &byte_equal;
        end
      endcase
    end
  end

  // result select
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (op)
        OP_ADD, OP_SUB: y[8*k +: 8] = difference[8*k +: 8];
        OP_AND: y[8*k +: 8] = a[8*k +: 8] & b[8*k +: 8];
        OP_OR: y[8*k +: 8] = a[8*k +: 8] | b[8*k +: 8];
        OP_XOR: y[8*k +: 8] = a[8*k +: 8] ^ b[8*k +: 8];
        OP_MIN, OP_MINU: y[8*k +: 8] = less[k] ? a[8*k +: 8] : b[8*k +: 8];
        OP_MAX, OP_MAXU: y[8*k +: 8] = less[k] ? b[8*k +: 8] : a[8*k +: 8];
        OP_SEQ: y[8*k +: 8] = {8{equal[k]}};
        OP_SLT, OP_SLTU: y[8*k +: 8] = {8{less[k]}};
        default: y[8*k +: 8] = 8'd0;
      endcase
    end
  end

endmodule
