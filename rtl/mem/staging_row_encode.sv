// Staging row pointer encode
module staging_row_encode #(
  parameter int ROWS = 3072
) (
  input  logic [11:0] row,
  output logic [11:0] code
);

  // Centre the rows in the 12-bit Gray sequence so the wrap changes one bit
  localparam logic [11:0] OFFSET = 12'((4096 - ROWS) / 2);

  logic [11:0] shifted;

  assign shifted = row + OFFSET;
  assign code    = shifted ^ (shifted >> 1);

endmodule
