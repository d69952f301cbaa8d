// Word alignment on the clock pair
module rx_word_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] clock_bits,
  output logic       align_word,
  output logic       word_locked,
  output logic       pattern_mismatch
);

  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

  logic [6:0] clock_seen;
  logic       pattern_good;
  logic [3:0] settle;
  logic [1:0] good_run;
  logic [3:0] bad_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clock_seen <= '0;
    else        clock_seen <= clock_bits;
  end

  assign pattern_good = (clock_seen == CLOCK_PATTERN);

  // Slip one bit, let it settle, look again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_word  <= 1'b0;
      word_locked <= 1'b0;
      settle      <= '0;
      good_run    <= '0;
    end else begin
      align_word <= 1'b0;
      if (!word_locked) begin
        if (settle != 0) begin
          settle <= settle - 4'd1;
        end else if (!pattern_good) begin
          align_word <= 1'b1;
          settle     <= 4'd9;
          good_run   <= '0;
        end else if (good_run == 2'd3) begin
          word_locked <= 1'b1;
        end else begin
          good_run <= good_run + 2'd1;
        end
      end
    end
  end

  // Flag eight wrong words in a row once locked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_run          <= '0;
      pattern_mismatch <= 1'b0;
    end else begin
      if (!word_locked || pattern_good) bad_run <= '0;
      else if (bad_run != 4'd8)         bad_run <= bad_run + 4'd1;
      pattern_mismatch <= (bad_run == 4'd8);
    end
  end

endmodule
