// Word alignment on COM
module rx_word_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] word,
  output logic         align_word,
  output logic         word_locked,
  output logic         pattern_mismatch
);

  localparam logic [8:0] COM = 9'h1BC;

  // Words to wait after a slip, enough for the divider, the deserializers and the flags below
  localparam logic [4:0] SETTLE_WORDS = 5'd16;

  // Flag COM per valid slot and lane
  logic [11:0] com_seen;   // slot k, lane l at 4*k + l
  logic [2:0]  slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      com_seen   <= '0;
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        slot_valid[k] <= word[108 + k];
        for (int l = 0; l < 4; l++)
          com_seen[4*k + l] <= word[108 + k] && word[36*k + 9*l +: 9] == COM;
      end
    end
  end

  // Collect the lanes that see COM in each window of eight valid slots. A window
  // opens on a slot with COM on any lane, as in the deskew, and a new one may
  // open in the word that closes the last.
  logic [2:0]      remaining;
  logic [3:0]      lanes;
  logic [3:0][2:0] remaining_step;
  logic [3:0][3:0] lanes_step;
  logic [3:0]      close_step;
  logic [3:0]      full_step;

  assign remaining_step[0] = remaining;
  assign lanes_step[0]     = lanes;
  assign close_step[0]     = 1'b0;
  assign full_step[0]      = 1'b0;

  for (genvar k = 0; k < 3; k++) begin : g_window_slot
    logic [3:0] com_slot;
    logic [3:0] lanes_with;
    logic       closing;

    assign com_slot   = com_seen[4*k +: 4];
    assign lanes_with = lanes_step[k] | com_slot;
    assign closing    = slot_valid[k] && remaining_step[k] == 3'd1;

    assign remaining_step[k+1] = !slot_valid[k]           ? remaining_step[k] :
                                 remaining_step[k] != 3'd0 ? remaining_step[k] - 3'd1 :
                                 com_slot != 4'd0          ? 3'd7 : 3'd0;
    assign lanes_step[k+1]     = !slot_valid[k]            ? lanes_step[k] :
                                 remaining_step[k] != 3'd0 ? lanes_with : com_slot;
    assign close_step[k+1]     = close_step[k] || closing;
    assign full_step[k+1]      = closing ? lanes_with == 4'hF : full_step[k];
  end

  logic settling;
  logic window_closed;
  logic window_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= '0;
      lanes         <= '0;
      window_closed <= 1'b0;
      window_full   <= 1'b0;
    end else if (settling) begin
      remaining     <= '0;
      lanes         <= '0;
      window_closed <= 1'b0;
      window_full   <= 1'b0;
    end else begin
      remaining     <= remaining_step[3];
      lanes         <= lanes_step[3];
      window_closed <= close_step[3];
      window_full   <= full_step[3];
    end
  end

  // Try each bit position for 2,048 words, room for two SKP ordered sets 1,538
  // symbol times apart. Take it after two full windows in a row, because one
  // window can be met by chance in scrambled data.
  logic [4:0]  settle;
  logic [10:0] dwell;
  logic        full_once;

  assign settling = settle != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_word  <= 1'b0;
      word_locked <= 1'b0;
      settle      <= SETTLE_WORDS;
      dwell       <= '0;
      full_once   <= 1'b0;
    end else begin
      align_word <= 1'b0;
      if (!word_locked) begin
        if (settling) begin
          settle    <= settle - 5'd1;
          dwell     <= '0;
          full_once <= 1'b0;
        end else if (window_closed && window_full && full_once) begin
          word_locked <= 1'b1;
        end else if (&dwell) begin
          align_word <= 1'b1;
          settle     <= SETTLE_WORDS;
        end else begin
          dwell <= dwell + 11'd1;
          if (window_closed) full_once <= window_full;
        end
      end
    end
  end

  // Flag a lost boundary after 16,384 words without a full window
  logic [13:0] quiet_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_words      <= '0;
      pattern_mismatch <= 1'b0;
    end else begin
      if (!word_locked || (window_closed && window_full)) quiet_words <= '0;
      else if (!(&quiet_words))                           quiet_words <= quiet_words + 14'd1;
      pattern_mismatch <= word_locked && &quiet_words;
    end
  end

endmodule
