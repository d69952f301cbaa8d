// Fabric stand-ins for the I/O registers
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic D1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q
);

  // Keep one flop per output, because nextpnr packs ODDRX1F only beside a top-level pad
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) Q <= 1'b0;
    else     Q <= D0;
  end

endmodule

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) Q0 <= 1'b0;
    else     Q0 <= D;
  end

  assign Q1 = 1'b0;

endmodule
