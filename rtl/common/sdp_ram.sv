// Simple dual-port RAM
module sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,

  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // Skip read-during-write logic: no user reads an address in the cycle it is written
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  // Zero the contents so simulation matches the device after configuration
  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = '0;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= memory[rd_addr];
  end

endmodule
