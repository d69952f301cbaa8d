// IDDRX1F model
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic falling_sample;

  // Sample on both edges and present both on the rising edge
  always @(negedge SCLK or posedge RST) begin
    if (RST) falling_sample <= 1'b0;
    else     falling_sample <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= falling_sample;
    end
  end

endmodule
