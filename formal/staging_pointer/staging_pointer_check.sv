// Staging pointer code properties
module staging_pointer_check (
  input logic [11:0] row
);

  localparam int ROWS = 3072;

  logic [11:0] next_row;
  logic [11:0] code;
  logic [11:0] next_code;
  logic [11:0] decoded;
  logic [11:0] change;

  assign next_row = (row == 12'(ROWS - 1)) ? 12'd0 : row + 12'd1;

  staging_row_encode #(.ROWS(ROWS)) encode_row (.row(row), .code(code));
  staging_row_encode #(.ROWS(ROWS)) encode_next (.row(next_row), .code(next_code));
  staging_row_decode #(.ROWS(ROWS)) decode_row (.code(code), .row(decoded));

  assign change = code ^ next_code;

  // Check every row, the wrap from the last row to row 0 included
  always_comb begin
    if (row < 12'(ROWS)) begin
      assert (change != 12'd0 && (change & (change - 12'd1)) == 12'd0);
      assert (decoded == row);
    end
  end

endmodule
