// ODDRX1F model
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rising_data;
  logic falling_held;
  logic falling_data;

  // Capture both bits on the rising edge, send D0 for the high half and D1 for the low half
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising_data  <= 1'b0;
      falling_held <= 1'b0;
    end else begin
      rising_data  <= D0;
      falling_held <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) falling_data <= 1'b0;
    else     falling_data <= falling_held;
  end

  assign Q = SCLK ? rising_data : falling_data;

endmodule
