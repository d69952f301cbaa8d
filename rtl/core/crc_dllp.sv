// DLLP CRC-16 check
module crc_dllp (
  input  logic [31:0] bytes,      // DLLP bytes 0 to 3, byte 0 in bits 7..0
  input  logic [15:0] received,   // CRC bytes as received, first in bits 7..0
  output logic        good
);

  import crc_base_pkg::*;

  localparam logic [15:0] GOOD = dllp_crc_good();

  logic [15:0] syndrome;

  for (genvar r = 0; r < 16; r++) begin : g_bit
    localparam logic [31:0] ROW = dllp_crc_row(r);
    assign syndrome[r] = ^(bytes & ROW) ^ received[r];
  end

  assign good = syndrome == GOOD;

endmodule
