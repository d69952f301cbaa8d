// Plain Gray code, for the negative proof
module staging_row_encode #(
  parameter int ROWS = 3072
) (
  input  logic [11:0] row,
  output logic [11:0] code
);

  assign code = row ^ (row >> 1);

endmodule
