// Symbol time classification
module compressor_classify
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              parse_valid,
  input  logic              parse_flush,
  input  logic [47:0]       parse_stamp,
  input  logic [4:0][2:0]   parse_kind,
  input  logic [4:0]        parse_first,
  input  logic [4:0]        parse_last,
  input  logic [4:0]        parse_body_valid,
  input  logic [4:0][31:0]  parse_body_word,
  input  logic              parse_tlp_end,
  input  logic [2:0]        parse_tlp_end_index,
  input  logic [4:0]        parse_tlp_flags,
  input  logic [10:0]       parse_tlp_body_words,
  input  logic [11:0]       parse_tlp_sequence,
  input  logic [4:0][31:0]  parse_dllp_word,
  input  logic [4:0]        parse_dllp_crc_ok,
  input  logic [4:0][3:0]   parse_os_kind,
  input  logic [127:0]      parse_os_symbols,
  input  logic [15:0]       parse_os_kflags,
  input  logic              capture_open,
  input  logic [47:0]       window_start,
  input  logic              window_end_valid,
  input  logic [47:0]       window_end,

  output logic              s1_valid,
  output logic              s1_flush,
  output logic              w_valid,
  output logic              w_flush,
  output logic [47:0]       w_stamp,
  output logic [2:0]        w_last_kind,
  output logic [4:0]        w_tlp_first,
  output logic [4:0]        w_dllp_end,
  output logic [4:0]        w_os_end,
  output logic [4:0]        w_junk,
  output logic [4:0]        w_idle,
  output logic [4:0]        w_skp_first,
  output logic [4:0]        w_skp_more,
  output logic [4:0]        w_first,
  output logic [4:0]        w_last,
  output logic [4:0]        w_body_valid,
  output logic [4:0][31:0]  w_body_word,
  output logic              w_tlp_end,
  output logic [2:0]        w_tlp_end_index,
  output logic [4:0]        w_tlp_flags,
  output logic [10:0]       w_tlp_body_words,
  output logic [11:0]       w_tlp_sequence,
  output logic [4:0][31:0]  w_dllp_word,
  output logic [4:0]        w_dllp_crc_ok,
  output logic [4:0][3:0]   w_os_kind,
  output logic [4:0]        w_os_long,
  output logic [143:0]      w_os_content,
  output logic              w_ts_same,
  output logic [4:0]        w_window,
  output logic              w_capture,
  output logic [14:0]       w_equal_back,      // (DLLPs back - 1) * 5 + position
  output logic [5:1][7:0]   skew_sum           // stamp error of an offset 1 to 5 blocks back
);

  logic [47:0]       s1_stamp;
  logic [4:0][2:0]   s1_kind;
  logic [4:0]        s1_first, s1_last, s1_body_valid;
  logic [4:0][31:0]  s1_body_word;
  logic              s1_tlp_end;
  logic [2:0]        s1_tlp_end_index;
  logic [4:0]        s1_tlp_flags;
  logic [10:0]       s1_tlp_body_words;
  logic [11:0]       s1_tlp_sequence;
  logic [4:0][31:0]  s1_dllp_word;
  logic [4:0]        s1_dllp_crc_ok;
  logic [4:0][3:0]   s1_os_kind;
  logic [4:0]        s1_os_long;
  logic [143:0]      s1_os_content;
  logic              s1_ts_same;
  logic [4:0]        s1_window;
  logic              s1_capture;

  logic [4:0]        last_first;
  logic [143:0]      ts_last;

  // Find the symbol times inside the capture window
  logic [4:0] window_flags;
  always_comb begin : window_check
    logic [48:0] s_start_margin, s_end_margin;
    logic        s_start_near, s_end_near;
    s_start_margin = {1'b0, parse_stamp} - {1'b0, window_start};
    s_end_margin   = {1'b0, window_end} - {1'b0, parse_stamp};
    // Compare the low bits only when the margin is within a block of zero
    s_start_near = &s_start_margin[48:3];
    s_end_near   = s_end_margin[48:3] == 46'd0;
    for (int k = 0; k < 5; k++)
      window_flags[k] = (capture_open || window_end_valid)
                        && (!s_start_margin[48] || (s_start_near && 4'(s_start_margin[2:0]) + 4'(k) >= 4'd8))
                        && (!window_end_valid || (!s_end_margin[48] && (!s_end_near || s_end_margin[2:0] > 3'(k))));
  end

  // Tell 16-symbol-time sets from 4-symbol-time ones by the first symbol time
  logic [4:0] os_long;
  logic       long_content_end;
  always_comb begin
    logic [9:0] s_first;
    s_first = {parse_first, last_first};
    long_content_end = 1'b0;
    for (int k = 0; k < 5; k++) begin
      os_long[k] = parse_kind[k] == ST_OS && parse_last[k] && !s_first[k + 2];
      if (parse_valid && os_long[k] && parse_os_kind[k] != OS_EIEOS) long_content_end = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_flush   <= 1'b0;
      last_first <= '0;
      ts_last    <= '0;
    end else begin
      s1_valid <= parse_valid;
      s1_flush <= parse_flush;
      if (parse_valid) last_first <= parse_first;
      if (long_content_end) ts_last <= {parse_os_kflags, parse_os_symbols};
    end
  end

  always_ff @(posedge clk) begin
    s1_stamp          <= parse_stamp;
    s1_kind           <= parse_valid ? parse_kind : '0;
    s1_first          <= parse_valid ? parse_first : '0;
    s1_last           <= parse_valid ? parse_last : '0;
    s1_body_valid     <= parse_valid ? parse_body_valid : '0;
    s1_body_word      <= parse_body_word;
    s1_tlp_end        <= parse_tlp_end;
    s1_tlp_end_index  <= parse_tlp_end_index;
    s1_tlp_flags      <= parse_tlp_flags;
    s1_tlp_body_words <= parse_tlp_body_words;
    s1_tlp_sequence   <= parse_tlp_sequence;
    s1_dllp_word      <= parse_dllp_word;
    s1_dllp_crc_ok    <= parse_dllp_crc_ok;
    s1_os_kind        <= parse_os_kind;
    s1_os_long        <= parse_valid ? os_long : '0;
    s1_os_content     <= {parse_os_kflags, parse_os_symbols};
    s1_ts_same        <= {parse_os_kflags, parse_os_symbols} == ts_last;
    s1_window         <= window_flags;
    s1_capture        <= capture_open;
  end

  // ------------------------------------------------------------------
  // Second register stage and pattern compares


  // Compare each DLLP word with the words one, two and three DLLPs back. A run that repeats its
  // pattern of n entries matches the DLLP n back, and one still learning it matches its first entry
  // when it is as many DLLPs back as the run has entries.
  logic [5:0][31:0]  back_words;         // symbol times 6 to 1 before the block
  logic [14:0]       equal_back;
  logic [8:0][31:0]  near_words;
  assign near_words = {s1_dllp_word[2:0], back_words};
  for (genvar d = 1; d <= 3; d++) begin : g_back
    for (genvar k = 0; k < 5; k++) begin : g_position
      assign equal_back[(d - 1) * 5 + k] = s1_dllp_word[k] == near_words[6 + k - 2 * d];
    end
  end

  always_ff @(posedge clk)
    if (s1_valid) back_words <= {s1_dllp_word, back_words[5]};

  // Stamp steps between blocks. A correction of the word-domain counter makes a block start up to a few
  // units away from the previous block's stamp plus 5, so a record that starts in an earlier block takes
  // its stamp from that block. Only the low bits are compared, which covers any step but a reload.
  logic [4:0]             previous_stamp_low;
  logic signed [4:0]      block_skew;
  logic [3:0][4:0]        skew_history;      // newest first
  always_comb begin
    block_skew = w_valid ? 5'(w_stamp[4:0] - previous_stamp_low - 5'd5) : 5'd0;
    skew_sum[1] = 8'($signed(block_skew));
    skew_sum[2] = skew_sum[1] + 8'($signed(skew_history[0]));
    skew_sum[3] = skew_sum[2] + 8'($signed(skew_history[1]));
    skew_sum[4] = skew_sum[3] + 8'($signed(skew_history[2]));
    skew_sum[5] = skew_sum[4] + 8'($signed(skew_history[3]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_stamp_low <= 5'd0;
      skew_history       <= '0;
    end else if (w_valid) begin
      previous_stamp_low <= w_stamp[4:0];
      skew_history       <= {skew_history[2:0], block_skew};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_flush <= 1'b0;
    end else begin
      w_valid <= s1_valid;
      w_flush <= s1_flush;
    end
  end

  // Take a lone SDP ending the block ahead of a flush as the first symbol time of a DLLP that the
  // flush cuts. The parser names that DLLP in kind[4] of the flush, which follows the block at once.
  logic cut_dllp;
  assign cut_dllp = s1_valid && parse_flush && parse_kind[4] == ST_DLLP;

  // Decode the symbol time classes a stage ahead of the decisions
  always_ff @(posedge clk)
    for (int k = 0; k < 5; k++) begin
      w_tlp_first[k] <= s1_valid && s1_kind[k] == ST_TLP && s1_first[k];
      w_dllp_end[k]  <= s1_valid && s1_kind[k] == ST_DLLP && s1_last[k];
      w_os_end[k]    <= s1_valid && s1_kind[k] == ST_OS && s1_last[k];
      w_junk[k]      <= s1_valid && s1_kind[k] == ST_JUNK && !(k == 4 && cut_dllp);
      w_idle[k]      <= s1_valid && s1_kind[k] == ST_IDLE;
      w_skp_first[k] <= s1_valid && s1_kind[k] == ST_SKP && s1_first[k];
      w_skp_more[k]  <= s1_valid && s1_kind[k] == ST_SKP && !s1_first[k];
    end

  always_ff @(posedge clk) begin
    w_stamp          <= s1_stamp;
    w_last_kind      <= cut_dllp ? ST_DLLP : s1_kind[4];
    w_first          <= s1_first;
    w_last           <= {s1_last[4] && !cut_dllp, s1_last[3:0]};
    w_body_valid     <= s1_body_valid;
    w_body_word      <= s1_body_word;
    w_tlp_end        <= s1_tlp_end;
    w_tlp_end_index  <= s1_tlp_end_index;
    w_tlp_flags      <= s1_tlp_flags;
    w_tlp_body_words <= s1_tlp_body_words;
    w_tlp_sequence   <= s1_tlp_sequence;
    w_dllp_word      <= s1_dllp_word;
    w_dllp_crc_ok    <= s1_dllp_crc_ok;
    w_os_kind        <= s1_os_kind;
    w_os_long        <= s1_os_long;
    w_os_content     <= s1_os_content;
    w_ts_same        <= s1_ts_same;
    w_window         <= s1_window;
    w_capture        <= s1_capture;
    w_equal_back     <= equal_back;
  end

endmodule
