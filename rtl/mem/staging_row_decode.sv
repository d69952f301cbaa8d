// Staging row pointer decode
module staging_row_decode #(
  parameter int ROWS = 3072
) (
  input  logic [11:0] code,
  output logic [11:0] row
);

  localparam logic [11:0] OFFSET = 12'((4096 - ROWS) / 2);

  logic [11:0] shifted;

  always_comb begin
    for (int i = 0; i < 12; i++) shifted[i] = ^(code >> i);
  end

  assign row = shifted - OFFSET;

endmodule
