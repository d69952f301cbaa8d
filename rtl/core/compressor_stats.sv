// Body words, statistics and error log
module compressor_stats
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [10:0]       truncate_words,

  // formation stage
  input  logic              f_valid,
  input  logic              f_flush,
  input  logic [47:0]       f_stamp,
  input  logic [5:1][7:0]   f_skew,
  input  logic [24:0]       f_window,
  input  logic [4:0]        f_body_valid,
  input  logic [4:0][31:0]  f_body_word,
  input  logic [4:0]        f_open,
  input  logic [4:0][1:0]   f_open_kind,
  input  logic [4:0]        f_junk,
  input  logic [4:0]        f_skp_first,
  input  logic [4:0]        f_dllp_end,
  input  logic [4:0]        f_dllp_bad,
  input  logic [4:0]        f_os_end,
  input  logic [4:0]        f_os_long,
  input  logic [3:0]        f_flush_pending,
  input  logic              f_tlp_end,
  input  logic [2:0]        f_tlp_end_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]        f_tlp_flags,       // nullified and cut are not counted here
  /* verilator lint_on UNUSEDSIGNAL */

  // admission and the records of the block
  input  logic [4:0]        o_admit,
  input  logic [4:0]        o_window,
  input  logic              ft_open,
  input  logic              ft_admitted,
  input  logic              ft_window,
  input  logic              t_owner_carried,
  input  logic [2:0]        t_owner,
  input  logic [47:0]       t_stamp,
  input  logic              drop_started,
  input  logic              drop_pending,
  input  logic [47:0]       started_stamp,     // a cycle after the block
  input  logic [2:0]        drop_started_position,
  input  logic              link_ready,
  input  logic              event_is_up,
  input  logic              link_window,
  input  logic [47:0]       link_stamp,
  input  logic              inject,

  output logic              t_fmt,
  output logic [10:0]       ft_kept,
  output logic [4:0]        q_body_keep,
  output logic [2:0]        body_write_count,
  output logic [4:0][31:0]  body_words,
  output logic [11:0][2:0]  block_increments,
  output logic              error_valid,
  output logic [7:0]        error_code,
  output logic [47:0]       error_stamp,
  output logic [3:0]        error_count
);

  // Record kinds opened
  localparam logic [1:0] OPEN_TLP = 2'd3;

  // Counter positions in count_increments
  localparam int COUNT_TLPS       = 0;
  localparam int COUNT_DLLPS      = 1;
  localparam int COUNT_SETS       = 2;
  localparam int COUNT_SKP        = 3;
  localparam int COUNT_SYMBOLS    = 4;
  localparam int COUNT_LCRC       = 5;
  localparam int COUNT_DLLP_CRC   = 6;
  localparam int COUNT_FRAMING    = 7;

  // Error log codes
  localparam logic [7:0] ERROR_LCRC      = 8'd1;
  localparam logic [7:0] ERROR_DLLP_CRC  = 8'd2;
  localparam logic [7:0] ERROR_FRAMING   = 8'd3;
  localparam logic [7:0] ERROR_OVERSIZE  = 8'd4;
  localparam logic [7:0] ERROR_LINK_DOWN = 8'd5;
  localparam logic [7:0] ERROR_DROP      = 8'd6;

  function automatic logic [2:0] ones(input logic [4:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 5; i++) count = count + 3'(bits[i]);
    return count;
  endfunction

  // Offset from the block stamp of a symbol time up to 22 before the block, corrected by the stamp steps
  function automatic logic [47:0] stamp_offset(input logic signed [5:0] position, input logic [5:1][7:0] skew);
    logic [7:0] correction;
    if (position >= 0)         correction = 8'd0;
    else if (position >= -5)   correction = skew[1];
    else if (position >= -10)  correction = skew[2];
    else if (position >= -15)  correction = skew[3];
    else if (position >= -20)  correction = skew[4];
    else                       correction = skew[5];
    return 48'($signed({{2{position[5]}}, position}) - $signed(correction));
  endfunction

  // Kept body words of a TLP by its Fmt bit
  function automatic logic [11:0] kept_limit(input logic fmt, input logic [10:0] truncate);
    return 12'(truncate) + (fmt ? 12'd4 : 12'd3);
  endfunction

  // Keep a TLP's body words up to its limit while it is admitted
  logic [4:0]  body_keep, f_body_fmt;
  logic [10:0] body_words_after, body_kept_after, ft_words;
  logic        body_fmt_after, ft_fmt;

  for (genvar k = 0; k < 5; k++) begin : g_fmt
    assign f_body_fmt[k] = f_body_word[k][29];
  end

  // Register the word limits, which change only between captures
  logic [11:0] limit3, limit4;
  always_ff @(posedge clk) begin
    limit3 <= kept_limit(1'b0, truncate_words);
    limit4 <= kept_limit(1'b1, truncate_words);
  end

  // Place every body word in its TLP side by side: the TLP open at a symbol time is the last one
  // opened in the block before it, or the TLP carried into the block
  always_comb begin : body_select
    logic [4:0]      s_open_tlp, s_below, s_after;
    logic [5:0]      s_in_block, s_admitted, s_fmt;
    logic [5:0][2:0] s_count;
    logic [5:0][4:0] s_own;
    logic            s_carried_fmt;
    logic [12:0]     s_room3, s_room4;

    s_after = '0;
    s_below = '0;
    for (int k = 0; k < 5; k++) s_open_tlp[k] = f_open[k] && f_open_kind[k] == OPEN_TLP;
    s_carried_fmt = ft_words == 11'd0 && f_body_valid[0] ? f_body_fmt[0] : ft_fmt;
    s_room3 = {1'b0, limit3} - {2'b00, ft_words};
    s_room4 = {1'b0, limit4} - {2'b00, ft_words};

    for (int k = 0; k <= 5; k++) begin
      s_below = 5'((6'd1 << k) - 6'd1);
      s_in_block[k] = 1'b0;
      s_own[k] = s_below;
      s_admitted[k] = ft_open && ft_admitted;
      s_fmt[k] = s_carried_fmt;
      for (int q = 0; q < 5; q++)
        if (q < k && s_open_tlp[q]) begin
          s_after = ~5'((6'd1 << (q + 1)) - 6'd1);
          s_in_block[k] = 1'b1;
          s_own[k] = s_below & s_after;
          s_admitted[k] = o_admit[q];
          s_fmt[k] = q < 4 ? f_body_fmt[q < 4 ? q + 1 : 0] : 1'b0;
        end
      s_count[k] = ones(f_body_valid & s_own[k]);
    end

    for (int k = 0; k < 5; k++)
      body_keep[k] = f_body_valid[k] && s_admitted[k]
                     && (s_in_block[k] ? 12'(s_count[k]) < (s_fmt[k] ? limit4 : limit3)
                                       : $signed(s_fmt[k] ? s_room4 : s_room3) > $signed(13'(s_count[k])));

    body_words_after = s_in_block[5] ? 11'(s_count[5]) : ft_words + 11'(s_count[5]);
    body_kept_after  = s_in_block[5] ? 11'(ones(body_keep & s_own[5])) : ft_kept + 11'(ones(body_keep & s_own[5]));
    body_fmt_after   = s_fmt[5];

    // Fmt bit of the TLP ending in the block
    t_fmt = s_carried_fmt;
    for (int q = 0; q < 4; q++) if (!t_owner_carried && t_owner == 3'(q)) t_fmt = f_body_fmt[q + 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ft_words <= 11'd0;
      ft_kept  <= 11'd0;
      ft_fmt   <= 1'b0;
    end else if (f_valid) begin
      ft_words <= body_words_after;
      ft_kept  <= body_kept_after;
      ft_fmt   <= body_fmt_after;
    end
  end

  // Count the block's elements and pick its first error
  logic [11:0][2:0]  f_increments;
  logic [4:0]        f_framing;
  logic [4:0]        f_tlp_errors, f_drop_errors, f_junk_errors, f_bad_errors;
  logic [3:0]        f_flush_junk;
  always_comb begin : statistics
    logic       s_tlp_window, s_partial_window;
    logic [4:0] s_partial;
    logic [4:0] s_symbols, s_dllps, s_bad, s_sets, s_skp, s_junk;

    // Count an element when its first symbol time lies in the window
    s_tlp_window = t_owner_carried ? ft_window : o_window[t_owner];
    s_partial = 5'd20 - {1'b0, f_flush_pending};
    s_partial_window = f_window[s_partial];
    for (int k = 0; k < 5; k++) begin
      s_symbols[k] = f_valid && f_window[20 + k];
      s_dllps[k]   = f_dllp_end[k] && f_window[19 + k];
      s_bad[k]     = f_dllp_bad[k] && f_window[19 + k];
      s_sets[k]    = f_os_end[k] && (f_os_long[k] ? f_window[5 + k] : f_window[17 + k]);
      s_skp[k]     = f_skp_first[k] && f_window[20 + k];
      s_junk[k]    = f_junk[k] && f_window[20 + k];
    end

    f_increments = '0;
    f_increments[COUNT_SYMBOLS]  = ones(s_symbols);
    f_increments[COUNT_TLPS]     = 3'(f_tlp_end && s_tlp_window);
    f_increments[COUNT_DLLPS]    = ones(s_dllps);
    f_increments[COUNT_DLLP_CRC] = ones(s_bad);
    f_increments[COUNT_SETS]     = ones(s_sets);
    f_increments[COUNT_SKP]      = ones(s_skp);
    // Count every junk symbol time of a partial element at a flush
    f_flush_junk = f_flush && s_partial_window ? f_flush_pending : 4'd0;
    f_framing    = 5'(ones(s_junk)) + 5'(f_tlp_end && s_tlp_window && f_tlp_flags[2]) + 5'(f_flush_junk);
    f_increments[COUNT_LCRC]     = 3'(f_tlp_end && s_tlp_window && f_tlp_flags[4]);

    // Mark the errors of the block by symbol time, to be ordered a cycle later
    for (int k = 0; k < 5; k++) begin
      f_tlp_errors[k]  = f_tlp_end && !link_ready && s_tlp_window && |{f_tlp_flags[4], f_tlp_flags[2:1]}
                         && f_tlp_end_index == 3'(k);
      f_drop_errors[k] = drop_started && !drop_pending && drop_started_position == 3'(k);
    end
    f_junk_errors = s_junk;
    f_bad_errors  = s_bad;
  end

  // Log the first error of the block in symbol-time order, with the number of errors in the block
  logic        q_error_valid;
  logic [7:0]  q_error_code;
  logic [47:0] q_error_stamp;
  logic [3:0]  q_error_count;
  logic [4:0]  e_tlp, e_drop, e_junk, e_bad;
  logic        e_active, e_link;
  logic [3:0]  e_flush_junk;
  logic [1:0]  e_tlp_code;
  logic [47:0] e_tlp_stamp, e_link_stamp, e_stamp, e_flush_stamp;
  logic [5:1][7:0] e_skew;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_active <= 1'b0;
      e_tlp    <= '0;
      e_drop   <= '0;
      e_junk   <= '0;
      e_bad    <= '0;
      e_link   <= 1'b0;
      e_flush_junk <= 4'd0;
    end else begin
      e_active <= f_valid || f_flush || inject;
      e_tlp    <= f_tlp_errors;
      e_drop   <= f_drop_errors;
      e_junk   <= f_junk_errors;
      e_bad    <= f_bad_errors;
      e_link   <= link_ready && !event_is_up && link_window;
      e_flush_junk <= f_flush_junk;
    end
  end

  always_ff @(posedge clk) begin
    e_tlp_code   <= f_tlp_flags[2:1];
    e_tlp_stamp  <= t_stamp;
    e_link_stamp <= link_stamp;
    e_stamp      <= f_stamp;
    e_skew       <= f_skew;
    e_flush_stamp <= f_stamp + stamp_offset(-$signed({2'd0, f_flush_pending}), f_skew);
  end

  always_comb begin : error_order
    logic [2:0] s_position;
    logic       s_before, s_symbol_error, s_drop_later;
    logic [5:0] s_count;
    q_error_valid = 1'b0;
    q_error_code  = 8'd0;
    q_error_stamp = e_tlp_stamp;
    s_position = 3'd0;
    s_before = 1'b0;
    s_symbol_error = 1'b0;
    s_count = 6'(e_flush_junk);

    // Start from the junk of a partial element at a flush. A TLP cut by the flush always starts
    // before it, so only the drop needs a stamp compare.
    s_drop_later = 1'b0;
    if (e_flush_junk != 4'd0) begin
      q_error_valid = 1'b1;
      q_error_code  = ERROR_FRAMING;
      q_error_stamp = e_flush_stamp;
      s_drop_later  = started_stamp >= e_flush_stamp;
    end

    for (int k = 4; k >= 0; k--) begin
      s_count = s_count + 6'(e_tlp[k]) + 6'(e_junk[k]) + 6'(e_bad[k]) + 6'(e_drop[k]);
      if (e_drop[k] && !s_drop_later) begin
        q_error_valid = 1'b1;
        q_error_code  = ERROR_DROP;
        q_error_stamp = started_stamp;
        s_symbol_error = 1'b0;
      end
      if (e_bad[k]) begin
        q_error_valid = 1'b1;
        q_error_code  = ERROR_DLLP_CRC;
        s_symbol_error = 1'b1;
        s_position = 3'(k);
        s_before = 1'b1;
      end
      if (e_junk[k]) begin
        q_error_valid = 1'b1;
        q_error_code  = ERROR_FRAMING;
        s_symbol_error = 1'b1;
        s_position = 3'(k);
        s_before = 1'b0;
      end
      if (e_tlp[k]) begin
        q_error_valid = 1'b1;
        q_error_code  = e_tlp_code[0] ? ERROR_OVERSIZE : e_tlp_code[1] ? ERROR_FRAMING : ERROR_LCRC;
        q_error_stamp = e_tlp_stamp;
        s_symbol_error = 1'b0;
      end
    end
    if (e_link) begin
      q_error_valid = 1'b1;
      q_error_code  = ERROR_LINK_DOWN;
      q_error_stamp = e_link_stamp;
      s_count = 6'd1;
    end
    q_error_valid = q_error_valid && e_active;
    q_error_count = s_count > 6'd15 ? 4'd15 : s_count[3:0];
    if (s_symbol_error)
      q_error_stamp = e_stamp + stamp_offset(6'(s_position) - 6'(s_before), e_skew);
  end


  logic [4:0][31:0]  q_body_word;
  logic [11:0][2:0]  q_increments;
  logic [4:0]        q_framing, framing_backlog, framing_total;
  logic [4:0][31:0]  body_compacted;
  logic [2:0]        body_compacted_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_body_keep   <= '0;
      q_increments  <= '0;
      q_framing     <= 5'd0;
    end else begin
      q_body_keep   <= f_valid ? body_keep : '0;
      q_increments  <= f_increments;
      q_framing     <= f_framing;
    end
  end

  // Pass the framing count on at most 7 a cycle, because the counter inputs are 3 bits wide.
  // A flush can bring up to 16, and the rest is passed on in the next two cycles.
  assign framing_total = q_framing + framing_backlog;

  always_ff @(posedge clk) begin
    q_body_word   <= f_body_word;
  end

  // Body words, compacted
  always_comb begin : body_compact
    logic [2:0] s_count;
    logic [4:0][31:0] s_words;
    s_count = 3'd0;
    s_words = '0;
    for (int k = 0; k < 5; k++)
      if (q_body_keep[k]) begin
        s_words[s_count] = q_body_word[k];
        s_count = s_count + 3'd1;
      end
    body_compacted = s_words;
    body_compacted_count = s_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_write_count <= 3'd0;
      block_increments <= '0;
      framing_backlog  <= 5'd0;
      error_valid      <= 1'b0;
      error_code       <= 8'd0;
      error_stamp      <= 48'd0;
      error_count      <= 4'd0;
    end else begin
      body_write_count <= body_compacted_count;
      block_increments <= q_increments;
      block_increments[COUNT_FRAMING] <= framing_total > 5'd7 ? 3'd7 : framing_total[2:0];
      framing_backlog  <= framing_total > 5'd7 ? framing_total - 5'd7 : 5'd0;
      error_valid      <= q_error_valid;
      error_code       <= q_error_code;
      error_stamp      <= q_error_stamp;
      error_count      <= q_error_count;
    end
  end

  always_ff @(posedge clk) body_words <= body_compacted;

endmodule
