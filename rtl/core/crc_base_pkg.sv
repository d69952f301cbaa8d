// Link CRC functions
package crc_base_pkg;

  // Reflected forms of 04C11DB7 and 100B
  localparam logic [31:0] LCRC_POLY = 32'hEDB88320;
  localparam logic [15:0] DLLP_POLY = 16'hD008;

  localparam logic [7:0] STP_DATA = 8'hFB;
  localparam logic [7:0] END_DATA = 8'hFD;
  localparam logic [7:0] EDB_DATA = 8'hFE;

  // LCRC-32 steps
  function automatic logic [31:0] lcrc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ LCRC_POLY;
      else next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] lcrc_word(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] next;
    next = state;
    for (int l = 0; l < 4; l++) next = lcrc_byte(next, word[8*l +: 8]);
    return next;
  endfunction

  function automatic logic [31:0] lcrc_zeros(input logic [31:0] state, input int bytes);
    logic [31:0] next;
    next = state;
    for (int b = 0; b < bytes; b++) next = lcrc_byte(next, 8'h00);
    return next;
  endfunction

  // Undo one byte, for the state ahead of STP
  function automatic logic [31:0] lcrc_unbyte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] prior;
    logic        feedback;
    prior = state;
    for (int i = 7; i >= 0; i--) begin
      feedback = prior[31];
      if (feedback) prior = prior ^ LCRC_POLY;
      prior = {prior[30:0], feedback ^ data[i]};
    end
    return prior;
  endfunction

  // Row r of a symbol time's map: four bytes, then zero_bytes zeros
  // Only the low bits of r pick a column bit, so the row functions waive UNUSEDSIGNAL.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] lcrc_word_row(input int r, input int zero_bytes);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < 32; i++) begin
      column = lcrc_zeros(lcrc_word(32'h0, 32'h1 << i), zero_bytes);
      row[i] = column[r];
    end
    return row;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Row r of the state advance over a number of zero bytes
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] lcrc_advance_row(input int r, input int bytes);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < 32; i++) begin
      column = lcrc_zeros(32'h1 << i, bytes);
      row[i] = column[r];
    end
    return row;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // State that becomes FFFFFFFF after the STP byte
  function automatic logic [31:0] lcrc_start();
    return lcrc_unbyte(32'hFFFF_FFFF, STP_DATA);
  endfunction

  // Residue after a good LCRC and END
  function automatic logic [31:0] lcrc_good_end();
    logic [31:0] remainder;
    remainder = lcrc_word(32'hFFFF_FFFF, 32'h0123_4567);
    return lcrc_byte(lcrc_word(remainder, ~remainder), END_DATA);
  endfunction

  // Residue after an inverted LCRC and EDB
  function automatic logic [31:0] lcrc_nullified_end();
    logic [31:0] remainder;
    remainder = lcrc_word(32'hFFFF_FFFF, 32'h0123_4567);
    return lcrc_byte(lcrc_word(remainder, remainder), EDB_DATA);
  endfunction

  // DLLP CRC-16 steps
  function automatic logic [15:0] dllp_crc_byte(input logic [15:0] state, input logic [7:0] data);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ DLLP_POLY;
      else next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [15:0] dllp_crc_word(input logic [15:0] state, input logic [31:0] word);
    logic [15:0] next;
    next = state;
    for (int l = 0; l < 4; l++) next = dllp_crc_byte(next, word[8*l +: 8]);
    return next;
  endfunction

  // Row r of the DLLP byte map from a zero start
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] dllp_crc_row(input int r);
    logic [31:0] row;
    logic [15:0] column;
    row = '0;
    for (int i = 0; i < 32; i++) begin
      column = dllp_crc_word(16'h0, 32'h1 << i);
      row[i] = column[r];
    end
    return row;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Received CRC xor the zero-start CRC of a good DLLP
  function automatic logic [15:0] dllp_crc_good();
    return ~dllp_crc_word(16'hFFFF, 32'h0);
  endfunction

endpackage
