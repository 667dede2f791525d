`timescale 1ns/1ps

package pim_bench_pkg;

  localparam int REGISTERS = 32;
  localparam int ELEMENTS = 128;
  localparam int PARTITIONS = 8;
  localparam int CHANNELS = 32;

  localparam bit [5:0] OP_NOP = 6'h00;
  localparam bit [5:0] OP_ADD = 6'h01;
  localparam bit [5:0] OP_SUB = 6'h02;
  localparam bit [5:0] OP_AND = 6'h03;
  localparam bit [5:0] OP_OR = 6'h04;
  localparam bit [5:0] OP_XOR = 6'h05;
  localparam bit [5:0] OP_MIN = 6'h06;
  localparam bit [5:0] OP_MAX = 6'h07;
  localparam bit [5:0] OP_MINU = 6'h08;
  localparam bit [5:0] OP_MAXU = 6'h09;
  localparam bit [5:0] OP_SEQ = 6'h0A;
  localparam bit [5:0] OP_SLT = 6'h0B;
  localparam bit [5:0] OP_SLTU = 6'h0C;
  localparam bit [5:0] OP_SPLAT = 6'h10;
  localparam bit [5:0] OP_IOTA = 6'h11;
  localparam bit [5:0] OP_GATHER = 6'h20;
  localparam bit [5:0] OP_SCATTER = 6'h21;
  localparam bit [5:0] OP_REDSUM = 6'h30;
  localparam bit [5:0] OP_REDAND = 6'h31;
  localparam bit [5:0] OP_REDOR = 6'h32;
  localparam bit [5:0] OP_REDXOR = 6'h33;
  localparam bit [5:0] OP_REDMIN = 6'h34;
  localparam bit [5:0] OP_REDMAX = 6'h35;
  localparam bit [5:0] OP_REDMINU = 6'h36;
  localparam bit [5:0] OP_REDMAXU = 6'h37;
  localparam bit [5:0] OP_SLIDEUP = 6'h38;
  localparam bit [5:0] OP_SLIDEDOWN = 6'h39;
  localparam bit [5:0] OP_FENCE = 6'h3F;

  localparam bit [27:0] ADDRESS_MASK = 28'hFFFFFFF;

  function automatic bit [127:0] command(bit [5:0] op, int vd = 0, int vs1 = 0, int vs2 = 0,
                                         bit [63:0] scalar = 0, int sew = 3, bit sx = 0,
                                         int scale = 0, bit [7:0] mask = 8'hFF);
    bit [127:0] word;
    word = '0;
    word[5:0] = op;
    word[10:6] = vd[4:0];
    word[15:11] = vs1[4:0];
    word[20:16] = vs2[4:0];
    word[22:21] = sew[1:0];
    word[26] = sx;
    word[28:27] = scale[1:0];
    word[39:32] = mask;
    word[127:64] = scalar;
    return word;
  endfunction

  function automatic bit is_alu(bit [5:0] op);
    return op >= OP_ADD && op <= OP_SLTU;
  endfunction

  function automatic bit has_result(bit [5:0] op);
    return (op >= OP_REDSUM && op <= OP_REDMAXU) || op == OP_FENCE;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [30:0] word_key(int partition, bit [27:0] address);
    return {partition[2:0], address};
  endfunction

  // content of a word that nobody wrote
  function automatic bit [63:0] default_word(bit [30:0] key);
    return mix64({33'd0, key} ^ 64'h5A17_C0DE_0000_0000);
  endfunction

  function automatic bit [63:0] merge_bytes(bit [63:0] old_value, bit [63:0] new_value, bit [7:0] mask);
    bit [63:0] result;
    result = old_value;
    for (int b = 0; b < 8; b++)
      if (mask[b])
        result[8*b +: 8] = new_value[8*b +: 8];
    return result;
  endfunction

  class pim_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] draw;
      draw = next();
      return int'(draw[62:32] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class pim_memory;
    bit [63:0] words [bit [30:0]];

    function bit [63:0] read(bit [30:0] key);
      return words.exists(key) ? words[key] : default_word(key);
    endfunction

    function void write(bit [30:0] key, bit [63:0] data, bit [7:0] mask);
      words[key] = merge_bytes(read(key), data, mask);
    endfunction
  endclass

  class pim_model;
    bit [63:0] value [REGISTERS][ELEMENTS];
    bit known [REGISTERS][ELEMENTS];

    // words the model wrote, every other word holds default_word
    bit [63:0] memory [bit [30:0]];
    // 0 known, 1 unknown, 2 one of several values
    byte memory_state [bit [30:0]];
    bit [63:0] candidates [bit [35:0]];
    int candidate_count [bit [30:0]];

    int expected_writes [PARTITIONS];
    string problems [$];

    function new();
      forget_registers();
    endfunction

    function void forget_registers();
      for (int r = 0; r < REGISTERS; r++)
        for (int i = 0; i < ELEMENTS; i++) begin
          value[r][i] = '0;
          known[r][i] = 1'b0;
        end
    endfunction

    function bit register_known(int r);
      for (int i = 0; i < ELEMENTS; i++)
        if (!known[r][i])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit [63:0] read_word(bit [30:0] key, output bit word_known);
      byte state;
      state = memory_state.exists(key) ? memory_state[key] : 8'd0;
      word_known = state == 0;
      if (memory.exists(key))
        return memory[key];
      return default_word(key);
    endfunction

    function void set_word(bit [30:0] key, bit [63:0] data, byte state);
      memory[key] = data;
      memory_state[key] = state;
      if (candidate_count.exists(key))
        candidate_count.delete(key);
    endfunction

    function void preload(bit [30:0] key, bit [63:0] data);
      set_word(key, data, 0);
    endfunction

    // true when a value seen in memory agrees with the model
    function bit word_matches(bit [30:0] key, bit [63:0] seen);
      byte state;
      bit [63:0] expected;
      bit word_known;
      state = memory_state.exists(key) ? memory_state[key] : 8'd0;
      if (state == 1)
        return 1'b1;
      if (state == 2) begin
        for (int k = 0; k < candidate_count[key]; k++)
          if (candidates[{key, k[4:0]}] == seen)
            return 1'b1;
        return 1'b0;
      end
      expected = read_word(key, word_known);
      return expected == seen;
    endfunction

    function string describe_word(bit [30:0] key);
      byte state;
      bit word_known;
      state = memory_state.exists(key) ? memory_state[key] : 8'd0;
      if (state == 2)
        return $sformatf("one of %0d values", candidate_count[key]);
      return $sformatf("%016h", read_word(key, word_known));
    endfunction

    static function bit [63:0] width_mask(int sew);
      return sew == 3 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'd1 << (8 << sew)) - 1;
    endfunction

    static function longint signed_part(bit [63:0] x, int sew);
      bit [63:0] ones;
      int width;
      ones = width_mask(sew);
      width = 8 << sew;
      if (sew != 3 && x[width-1])
        x = x | ~ones;
      return longint'(x);
    endfunction

    static function bit [63:0] alu_part(bit [5:0] op, int sew, bit [63:0] a, bit [63:0] b);
      bit [63:0] ones;
      longint sa;
      longint sb;
      ones = width_mask(sew);
      sa = signed_part(a, sew);
      sb = signed_part(b, sew);
      case (op)
        OP_ADD: return (a + b) & ones;
        OP_SUB: return (a - b) & ones;
        OP_AND: return a & b;
        OP_OR: return a | b;
        OP_XOR: return a ^ b;
        OP_MIN: return sa < sb ? a : b;
        OP_MAX: return sa > sb ? a : b;
        OP_MINU: return a < b ? a : b;
        OP_MAXU: return a > b ? a : b;
        OP_SEQ: return a == b ? ones : 64'd0;
        OP_SLT: return sa < sb ? ones : 64'd0;
        OP_SLTU: return a < b ? ones : 64'd0;
        default: return 64'd0;
      endcase
    endfunction

    static function bit [63:0] alu(bit [5:0] op, int sew, bit [63:0] a, bit [63:0] b);
      bit [63:0] ones;
      bit [63:0] result;
      int width;
      ones = width_mask(sew);
      width = 8 << sew;
      result = '0;
      for (int j = 0; j < 64 / width; j++)
        result |= alu_part(op, sew, (a >> (j * width)) & ones, (b >> (j * width)) & ones) << (j * width);
      return result;
    endfunction

    static function bit [63:0] replicate(bit [63:0] scalar, int sew);
      bit [63:0] result;
      int width;
      width = 8 << sew;
      result = '0;
      for (int j = 0; j < 64 / width; j++)
        result |= (scalar & width_mask(sew)) << (j * width);
      return result;
    endfunction

    function bit [63:0] reduce(bit [5:0] op, int sew, int r, output bit result_known);
      bit [63:0] ones;
      bit [63:0] accumulator;
      bit [63:0] part;
      int width;
      bit first;
      ones = width_mask(sew);
      width = 8 << sew;
      result_known = register_known(r);
      first = 1'b1;
      accumulator = '0;
      for (int i = 0; i < ELEMENTS; i++)
        for (int j = 0; j < 64 / width; j++) begin
          part = (value[r][i] >> (j * width)) & ones;
          if (first) begin
            accumulator = part;
            first = 1'b0;
          end else begin
            case (op)
              OP_REDSUM: accumulator = (accumulator + part) & ones;
              OP_REDAND: accumulator = accumulator & part;
              OP_REDOR: accumulator = accumulator | part;
              OP_REDXOR: accumulator = accumulator ^ part;
              OP_REDMIN: accumulator = alu_part(OP_MIN, sew, accumulator, part);
              OP_REDMAX: accumulator = alu_part(OP_MAX, sew, accumulator, part);
              OP_REDMINU: accumulator = alu_part(OP_MINU, sew, accumulator, part);
              default: accumulator = alu_part(OP_MAXU, sew, accumulator, part);
            endcase
          end
        end
      return accumulator;
    endfunction

    function void scatter(int vs1, int vs2, bit [63:0] scalar, int scale, bit [7:0] mask);
      bit [30:0] key [ELEMENTS];
      int hits [bit [30:0]];
      bit [63:0] old_value;
      bit old_known;
      bit [63:0] candidate;
      bit candidate_known;
      bit [63:0] first_value;
      int count;
      bit all_same;
      bit any_unknown;

      for (int i = 0; i < ELEMENTS; i++) begin
        if (!known[vs2][i])
          problems.push_back($sformatf("scatter index v%0d[%0d] is unspecified", vs2, i));
        key[i] = word_key(i / 16, 28'(scalar + (value[vs2][i] << scale)));
        if (hits.exists(key[i]))
          hits[key[i]]++;
        else
          hits[key[i]] = 1;
      end

      foreach (hits[k])
        expected_writes[k[30:28]]++;

      foreach (hits[k]) begin
        old_value = read_word(k, old_known);
        count = 0;
        all_same = 1'b1;
        any_unknown = 1'b0;
        first_value = '0;
        for (int i = 0; i < ELEMENTS; i++)
          if (key[i] == k) begin
            candidate = merge_bytes(old_value, value[vs1][i], mask);
            candidate_known = known[vs1][i] && (old_known || mask == 8'hFF);
            if (!candidate_known)
              any_unknown = 1'b1;
            if (count == 0)
              first_value = candidate;
            else if (candidate != first_value)
              all_same = 1'b0;
            candidates[{k, count[4:0]}] = candidate;
            count++;
          end
        if (any_unknown)
          set_word(k, first_value, 1);
        else if (all_same)
          set_word(k, first_value, 0);
        else begin
          memory[k] = first_value;
          memory_state[k] = 2;
          candidate_count[k] = count;
        end
      end
    endfunction

    // executes one accepted command and tells whether it gives a result
    function bit execute(bit [127:0] word, output bit result_known, output bit [63:0] result);
      bit [5:0] op;
      int vd;
      int vs1;
      int vs2;
      int sew;
      int scale;
      int shift;
      bit sx;
      bit [7:0] mask;
      bit [63:0] scalar;
      bit [63:0] next_value [ELEMENTS];
      bit next_known [ELEMENTS];
      bit [63:0] operand;
      bit word_known;
      bit [30:0] key;

      op = word[5:0];
      vd = int'(word[10:6]);
      vs1 = int'(word[15:11]);
      vs2 = int'(word[20:16]);
      sew = int'(word[22:21]);
      sx = word[26];
      scale = int'(word[28:27]);
      mask = word[39:32];
      scalar = word[127:64];
      shift = int'(scalar[6:0]);
      result_known = 1'b1;
      result = '0;

      for (int i = 0; i < ELEMENTS; i++) begin
        next_value[i] = value[vd][i];
        next_known[i] = known[vd][i];
      end

      if (is_alu(op)) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          operand = sx ? replicate(scalar, sew) : value[vs2][i];
          next_value[i] = alu(op, sew, value[vs1][i], operand);
          next_known[i] = known[vs1][i] && (sx || known[vs2][i]);
        end
      end else if (op == OP_SPLAT || op == OP_IOTA) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          next_value[i] = op == OP_SPLAT ? scalar : scalar + 64'(i);
          next_known[i] = 1'b1;
        end
      end else if (op == OP_GATHER) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          key = word_key(i / 16, 28'(scalar + (value[vs2][i] << scale)));
          next_value[i] = read_word(key, word_known);
          next_known[i] = known[vs2][i] && word_known;
        end
      end else if (op == OP_SCATTER) begin
        if (mask != 0)
          scatter(vs1, vs2, scalar, scale, mask);
        return 1'b0;
      end else if (op >= OP_REDSUM && op <= OP_REDMAXU) begin
        result = reduce(op, sew, vs1, result_known);
        return 1'b1;
      end else if (op == OP_SLIDEUP) begin
        for (int i = shift; i < ELEMENTS; i++) begin
          next_value[i] = value[vs1][i - shift];
          next_known[i] = known[vs1][i - shift] && vd != vs1;
        end
        if (vd == vs1)
          for (int i = 0; i < ELEMENTS; i++)
            next_known[i] = 1'b0;
      end else if (op == OP_SLIDEDOWN) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          next_value[i] = i + shift < ELEMENTS ? value[vs1][i + shift] : 64'd0;
          next_known[i] = (i + shift < ELEMENTS ? known[vs1][i + shift] : 1'b1) && vd != vs1;
        end
      end else if (op == OP_FENCE) begin
        result = scalar;
        return 1'b1;
      end else begin
        return 1'b0;
      end

      for (int i = 0; i < ELEMENTS; i++) begin
        value[vd][i] = next_value[i];
        known[vd][i] = next_known[i];
      end
      return 1'b0;
    endfunction
  endclass

endpackage
