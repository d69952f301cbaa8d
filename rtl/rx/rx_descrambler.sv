// Lane descrambler
module rx_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  count,
  input  logic [26:0] symbol_in,    // slot k at 9*k
  output logic [26:0] symbol_out
);

  localparam logic [8:0] COM = 9'h1BC;
  localparam logic [8:0] SKP = 9'h11C;
  localparam logic [8:0] PAD = 9'h1F7;

  // State is {lfsr, after_com, ts_remaining}, 21 bits
  function automatic logic [29:0] descramble(input logic [20:0] state, input logic [2:0] kind,
                                             input logic opens, input logic [8:0] symbol);
    logic [15:0] lfsr;
    logic [15:0] next;
    logic        after_com;
    logic [3:0]  ts_remaining;
    logic [7:0]  key;
    logic [8:0]  result;

    {lfsr, after_com, ts_remaining} = state;
    next = lfsr;
    for (int i = 0; i < 8; i++) begin
      key[i] = next[15];
      next   = {next[14:0], 1'b0} ^ (next[15] ? 16'h0039 : 16'h0000);
    end

    result = symbol;
    if (kind[0]) begin
      if (kind[1]) begin
        lfsr         = 16'hFFFF;
        after_com    = 1'b1;
        ts_remaining = '0;
      end else if (!kind[2]) begin
        // Leave K symbols and TS1 or TS2 bodies as they are
        if (!symbol[8] && !after_com && ts_remaining == 0) result[7:0] = symbol[7:0] ^ key;

        // Open a TS1 or TS2 on a data symbol or PAD straight after COM
        if (opens && after_com)     ts_remaining = 4'd14;
        else if (ts_remaining != 0)  ts_remaining = ts_remaining - 4'd1;
        lfsr      = next;
        after_com = 1'b0;
      end else begin
        after_com = 1'b0;
      end
    end
    return {lfsr, after_com, ts_remaining, result};
  endfunction

  // Classify the slots a cycle ahead, so that the walk below is only the LFSR.
  // Invalid slots are cleared here, because the deskew drain at a clock stop
  // takes them as logical idle.
  logic [26:0] symbol_held;
  logic [8:0]  kind;    // slot k at 3*k: SKP, COM, valid
  logic [2:0]  opens;   // data or PAD, a training-set body follows after COM

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind  <= '0;
      opens <= '0;
    end else
      for (int k = 0; k < 3; k++) begin
        kind[3*k +: 3] <= {symbol_in[9*k +: 9] == SKP, symbol_in[9*k +: 9] == COM, k < int'(count)};
        opens[k]       <= !symbol_in[9*k + 8] || symbol_in[9*k +: 9] == PAD;
      end
  end

  // Leave the symbols without a reset, so that the clear maps onto the
  // flip-flops' synchronous reset instead of a LUT per bit
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      symbol_held[9*k +: 9] <= (k < int'(count)) ? symbol_in[9*k +: 9] : 9'h000;
  end

  logic [20:0] state;
  logic [83:0] state_step;   // before slot k at 21*k
  logic [26:0] plain;

  // Walk the valid slots in order
  assign state_step[20:0] = state;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    assign {state_step[21*(k+1) +: 21], plain[9*k +: 9]} =
      descramble(state_step[21*k +: 21], kind[3*k +: 3], opens[k], symbol_held[9*k +: 9]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= {16'hFFFF, 1'b0, 4'd0};
      symbol_out <= '0;
    end else begin
      state      <= state_step[83:63];
      symbol_out <= plain;
    end
  end

endmodule
