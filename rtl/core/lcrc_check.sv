// LCRC residue across blocks
module lcrc_check (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            block,          // a block this cycle
  input  logic [4:0]      start,          // TLP starts here and runs past the block
  input  logic            restart,        // TLP starts at symbol time 0 of this block
  input  logic [4:0]      finish,         // TLP ends here with END or EDB
  input  logic [4:0][31:0] suffix,        // suffix j: zero-start CRC over symbol times j to 4
  output logic            good,           // next cycle: residue of a good END
  output logic            nullified       // next cycle: residue of an inverted LCRC and EDB
);

  import crc_base_pkg::*;

  localparam logic [31:0] START = lcrc_start();
  localparam logic [31:0] GOOD  = lcrc_good_end();
  localparam logic [31:0] NULL  = lcrc_nullified_end();

  logic [31:0] state;
  logic [31:0] advanced;
  logic [31:0] restarted;
  logic [31:0] check_base;
  logic [31:0] check_suffix;
  logic [4:0]  check_finish;
  logic [31:0] residue;
  logic [4:0]  good_at;
  logic [4:0]  nullified_at;
  logic [4:0][31:0] start_value;

  // Advance the state over a whole block
  for (genvar r = 0; r < 32; r++) begin : g_advance
    localparam logic [31:0] ROW = lcrc_advance_row(r, 20);
    assign advanced[r] = ^(state & ROW) ^ suffix[0][r];
  end

  // Pick the start constant of a TLP that begins in the block
  for (genvar j = 0; j < 5; j++) begin : g_start
    localparam logic [31:0] AHEAD = lcrc_zeros(START, 4 * (5 - j));
    assign start_value[j] = AHEAD ^ suffix[j];
  end

  always_comb begin
    restarted = '0;
    for (int j = 0; j < 5; j++)
      if (start[j]) restarted = restarted | start_value[j];
  end

  // Carry the state into the next block
  always_ff @(posedge clk) begin
    if (block) state <= (|start) ? restarted : advanced;
  end

  // Take the full-block state and the tail past the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_base   <= '0;
      check_suffix <= '0;
      check_finish <= '0;
    end else begin
      check_base   <= restart ? start_value[0] : advanced;
      check_suffix <= '0;
      for (int e = 0; e < 4; e++)
        if (finish[e]) check_suffix <= suffix[e + 1];
      check_finish <= block ? finish : 5'b0;
    end
  end

  // Compare with the residues moved to the block end
  assign residue = check_base ^ check_suffix;

  for (genvar e = 0; e < 5; e++) begin : g_compare
    localparam logic [31:0] GOOD_AT = lcrc_zeros(GOOD, 4 * (4 - e));
    localparam logic [31:0] NULL_AT = lcrc_zeros(NULL, 4 * (4 - e));
    assign good_at[e]      = check_finish[e] && residue == GOOD_AT;
    assign nullified_at[e] = check_finish[e] && residue == NULL_AT;
  end

  assign good      = |good_at;
  assign nullified = |nullified_at;

endmodule
