// ECP5 7:1 input deserializer model
`timescale 1ns / 1fs

// Simulation only: timing controls and blocking updates are intended here
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off STMTDLY */
/* verilator lint_off REALCVT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q6,
  output reg  Q5,
  output reg  Q4,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  reg [6:0] shift;

  // Sample on both edge clock edges, oldest bit in shift[0]
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) shift <= 7'd0;
    else     shift <= {D, shift[6:1]};
  end

  // Take the last seven bits at each word clock edge. The word boundary follows
  // SCLK, which CLKDIVF moves by one bit on ALIGNWD, so ALIGNWD needs no action here.
  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= 7'd0;
    else     {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= shift;
  end

endmodule
