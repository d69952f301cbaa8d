// ECP5 edge clock synchronizer model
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

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg stopped;

  initial stopped = 1'b0;

  // Change the gate only while the clock is low
  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
