package top_model_pkg;

  function automatic logic [63:0] partial_value(int partition, int ordinal, logic [4:0] register);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * 64'(ordinal * 8 + partition + 1);
    value = value ^ (value >> 29) ^ (64'(register) << 40);
    return value;
  endfunction

  function automatic logic [63:0] slide_value(int ordinal, int element);
    return {16'hA5C3, 16'(ordinal), 16'h0000, 16'(element)};
  endfunction

  function automatic logic [63:0] combine(logic [2:0] op, logic [1:0] sew, logic [63:0] x, logic [63:0] z);
    int unsigned width;
    logic [63:0] mask;
    logic [63:0] result;
    logic [63:0] u;
    logic [63:0] v;
    logic [63:0] r;
    logic signed [64:0] su;
    logic signed [64:0] sv;
    width = 8 << sew;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    result = '0;
    for (int j = 0; j < 64 / width; j++) begin
      u = (x >> (j * width)) & mask;
      v = (z >> (j * width)) & mask;
      su = (u[width-1] && width < 64) ? $signed({1'b0, u}) - $signed({1'b0, mask}) - 65'sd1 : $signed({u[63] && width == 64, u});
      sv = (v[width-1] && width < 64) ? $signed({1'b0, v}) - $signed({1'b0, mask}) - 65'sd1 : $signed({v[63] && width == 64, v});
      case (op)
        3'd0: r = u + v;
        3'd1: r = u & v;
        3'd2: r = u | v;
        3'd3: r = u ^ v;
        3'd4: r = (su < sv) ? u : v;
        3'd5: r = (su < sv) ? v : u;
        3'd6: r = (u < v) ? u : v;
        default: r = (u < v) ? v : u;
      endcase
      result = result | ((r & mask) << (j * width));
    end
    return result;
  endfunction

  function automatic logic [63:0] reduce(logic [2:0] op, logic [1:0] sew, logic [7:0][63:0] partials);
    logic [63:0] word;
    logic [63:0] total;
    int unsigned width;
    logic [63:0] mask;
    word = partials[0];
    for (int p = 1; p < 8; p++) begin
      word = combine(op, sew, word, partials[p]);
    end
    width = 8 << sew;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    total = word & mask;
    for (int j = 1; j < 64 / width; j++) begin
      total = combine(op, sew, total, (word >> (j * width)) & mask) & mask;
    end
    return total;
  endfunction

endpackage
