// Receive PHY stand-in for out-of-context timing
module rx_phy (
  input  logic         clk_p,
  input  logic [15:0]  data_p,
  input  logic         divider_reset,
  input  logic         edge_stop,
  input  logic         align_word,
  output logic         pll_lock,
  output logic         word_clk,
  output logic [111:0] word
);

  // Clock the word domain from the pin and fill the word from the data pins.
  // The control inputs are folded into pair 0 so that their logic is kept.
  logic [15:0] pair_in;

  assign word_clk = clk_p;
  assign pair_in  = {data_p[15:1], data_p[0] ^ align_word ^ divider_reset ^ edge_stop};

  always_ff @(posedge clk_p) begin
    for (int pair = 0; pair < 16; pair++) word[7 * pair +: 7] <= {word[7 * pair +: 6], pair_in[pair]};
    pll_lock <= data_p[1];
  end

endmodule
