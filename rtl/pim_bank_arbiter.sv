module pim_bank_arbiter (
  input  logic        return_valid,
  input  logic        return_priority,
  input  logic [5:0]  return_word,
  input  logic [63:0] return_data,
  input  logic        writeback_valid,
  input  logic [5:0]  writeback_word,
  input  logic [63:0] writeback_data,
  input  logic        slide_valid,
  input  logic [5:0]  slide_word,
  input  logic [63:0] slide_data,
  output logic        return_grant,
  output logic        writeback_grant,
  output logic        slide_grant,
  output logic        write_enable,
  output logic [5:0]  write_word,
  output logic [63:0] write_data);

  logic return_first;

  // a full return buffer takes the port ahead of every writeback
  assign return_first    = return_valid && return_priority;
  assign writeback_grant = writeback_valid && !return_first;
  assign slide_grant     = slide_valid && !writeback_valid && !return_first;
  assign return_grant    = return_valid && (return_priority || (!writeback_valid && !slide_valid));

  assign write_enable = return_grant || writeback_grant || slide_grant;

  always_comb
    if (return_grant) begin
      write_word = return_word;
      write_data = return_data;
    end else if (writeback_grant) begin
      write_word = writeback_word;
      write_data = writeback_data;
    end else begin
      write_word = slide_word;
      write_data = slide_data;
    end

endmodule
