// LCRC terms of one block
module lcrc_terms (
  input  logic [4:0][31:0] words,   // data bytes of symbol times 0 to 4, lane 0 in bits 7..0
  output logic [4:0][31:0] terms    // term j: zero-start CRC of symbol time j, then the rest of the block as zeros
);

  import crc_base_pkg::*;

  for (genvar j = 0; j < 5; j++) begin : g_term
    for (genvar r = 0; r < 32; r++) begin : g_bit
      localparam logic [31:0] ROW = lcrc_word_row(r, 4 * (4 - j));
      assign terms[j][r] = ^(words[j] & ROW);
    end
  end

endmodule
