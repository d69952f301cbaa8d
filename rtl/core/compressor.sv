// Record compressor
module compressor
  import analyzer_pkg::*;
#(
  parameter logic DIRECTION = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // parser results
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

  // capture control and link sequencer
  input  logic [10:0]       truncate_words,
  input  logic              capture_open,
  input  logic [47:0]       window_start,
  input  logic              window_end_valid,
  input  logic [47:0]       window_end,
  input  logic              link_up,
  input  logic [47:0]       lagged_timebase,
  input  logic              event_valid,
  input  logic              event_is_up,
  input  logic [4:0]        event_cause,
  input  logic [47:0]       event_stamp,
  output logic              event_done,

  // record FIFO write side
  output logic [1:0]        entry_write,
  output logic [1:0][255:0] entry_words,
  output logic [2:0]        body_write_count,
  output logic [4:0][31:0]  body_words,
  output logic [47:0]       watermark,
  input  logic [10:0]       entry_count,
  input  logic [12:0]       body_count,
  output logic              idle,

  // statistics
  output logic [11:0][2:0]  count_increments,
  output logic [15:0]       dropped_packets_add,
  output logic [15:0]       dropped_symbols_add,
  output logic              error_valid,
  output logic [7:0]        error_code,
  output logic [47:0]       error_stamp,
  output logic [3:0]        error_count
);

  // Record kinds opened
  localparam logic [1:0] OPEN_IDLE = 2'd0;
  localparam logic [1:0] OPEN_DLLP = 2'd1;
  localparam logic [1:0] OPEN_OS   = 2'd2;
  localparam logic [1:0] OPEN_TLP  = 2'd3;

  // Closes at a symbol time of their own
  localparam logic [1:0] SELF_NONE  = 2'd0;
  localparam logic [1:0] SELF_TLP   = 2'd1;
  localparam logic [1:0] SELF_BAD   = 2'd2;
  localparam logic [1:0] SELF_LIMIT = 2'd3;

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

  // Mask of block positions from first to last, both signed
  function automatic logic [4:0] span(input logic signed [5:0] first, input logic signed [5:0] last);
    logic [4:0] mask;
    for (int k = 0; k < 5; k++) mask[k] = 6'(k) >= 6'(0) && $signed(6'(k)) >= first && $signed(6'(k)) <= last;
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // Classification: input registers, window, set kinds and DLLP compares

  logic              w_valid, w_flush;
  logic [47:0]       w_stamp;
  logic [2:0]        w_last_kind;
  logic [4:0]        w_tlp_first, w_dllp_end, w_os_end, w_junk, w_idle, w_skp_first, w_skp_more;
  logic [4:0]        w_first, w_last, w_body_valid;
  logic [4:0][31:0]  w_body_word;
  logic              w_tlp_end;
  logic [2:0]        w_tlp_end_index;
  logic [4:0]        w_tlp_flags;
  logic [10:0]       w_tlp_body_words;
  logic [11:0]       w_tlp_sequence;
  logic [4:0][31:0]  w_dllp_word;
  logic [4:0]        w_dllp_crc_ok;
  logic [4:0][3:0]   w_os_kind;
  logic [4:0]        w_os_long;
  logic [143:0]      w_os_content;
  logic              w_ts_same;
  logic [4:0]        w_window;
  logic              w_capture;
  logic [14:0]       w_equal_back;
  logic [5:1][7:0]   skew_sum;
  logic              s1_valid, s1_flush;

  compressor_classify classify (
    .clk                  (clk),
    .rst_n                (rst_n),
    .parse_valid          (parse_valid),
    .parse_flush          (parse_flush),
    .parse_stamp          (parse_stamp),
    .parse_kind           (parse_kind),
    .parse_first          (parse_first),
    .parse_last           (parse_last),
    .parse_body_valid     (parse_body_valid),
    .parse_body_word      (parse_body_word),
    .parse_tlp_end        (parse_tlp_end),
    .parse_tlp_end_index  (parse_tlp_end_index),
    .parse_tlp_flags      (parse_tlp_flags),
    .parse_tlp_body_words (parse_tlp_body_words),
    .parse_tlp_sequence   (parse_tlp_sequence),
    .parse_dllp_word      (parse_dllp_word),
    .parse_dllp_crc_ok    (parse_dllp_crc_ok),
    .parse_os_kind        (parse_os_kind),
    .parse_os_symbols     (parse_os_symbols),
    .parse_os_kflags      (parse_os_kflags),
    .capture_open         (capture_open),
    .window_start         (window_start),
    .window_end_valid     (window_end_valid),
    .window_end           (window_end),
    .s1_valid             (s1_valid),
    .s1_flush             (s1_flush),
    .w_valid              (w_valid),
    .w_flush              (w_flush),
    .w_stamp              (w_stamp),
    .w_last_kind          (w_last_kind),
    .w_tlp_first          (w_tlp_first),
    .w_dllp_end           (w_dllp_end),
    .w_os_end             (w_os_end),
    .w_junk               (w_junk),
    .w_idle               (w_idle),
    .w_skp_first          (w_skp_first),
    .w_skp_more           (w_skp_more),
    .w_first              (w_first),
    .w_last               (w_last),
    .w_body_valid         (w_body_valid),
    .w_body_word          (w_body_word),
    .w_tlp_end            (w_tlp_end),
    .w_tlp_end_index      (w_tlp_end_index),
    .w_tlp_flags          (w_tlp_flags),
    .w_tlp_body_words     (w_tlp_body_words),
    .w_tlp_sequence       (w_tlp_sequence),
    .w_dllp_word          (w_dllp_word),
    .w_dllp_crc_ok        (w_dllp_crc_ok),
    .w_os_kind            (w_os_kind),
    .w_os_long            (w_os_long),
    .w_os_content         (w_os_content),
    .w_ts_same            (w_ts_same),
    .w_window             (w_window),
    .w_capture            (w_capture),
    .w_equal_back         (w_equal_back),
    .skew_sum             (skew_sum)
  );

  // ------------------------------------------------------------------
  // Decisions per symbol time

  logic [4:0]        v_open;
  logic [4:0][1:0]   v_open_kind;
  logic [4:0][3:0]   v_open_back;
  logic [4:0][2:0]   v_open_idle;
  logic [4:0]        v_close;
  logic [4:0][4:0]   v_close_back;
  logic [4:0]        v_close_carried;
  logic [4:0][1:0]   v_close_size;
  logic [4:0][1:0]   v_self;
  logic [4:0][1:0]   v_self_size;
  logic [4:0]        v_carried_symbol;
  logic [4:0]        v_carried_element;
  logic              v_carried_after;
  logic [1:0]        v_size_start;
  logic [1:0]        st_run;
  logic [2:0]        st_stretch;
  logic [3:0]        st_pending;

  compressor_decide decide (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (w_valid),
    .flush           (w_flush),
    .last_kind       (w_last_kind),
    .tlp_first       (w_tlp_first),
    .dllp_end        (w_dllp_end),
    .os_end          (w_os_end),
    .junk            (w_junk),
    .idle            (w_idle),
    .skp_first       (w_skp_first),
    .skp_more        (w_skp_more),
    .first           (w_first),
    .last            (w_last),
    .tlp_end         (w_tlp_end),
    .tlp_end_index   (w_tlp_end_index),
    .dllp_crc_ok     (w_dllp_crc_ok),
    .os_kind         (w_os_kind),
    .os_long         (w_os_long),
    .ts_same         (w_ts_same),
    .equal_back      (w_equal_back),
    .open            (v_open),
    .open_kind       (v_open_kind),
    .open_back       (v_open_back),
    .open_idle       (v_open_idle),
    .close           (v_close),
    .close_back      (v_close_back),
    .close_carried   (v_close_carried),
    .close_size      (v_close_size),
    .self            (v_self),
    .self_size       (v_self_size),
    .carried_symbol  (v_carried_symbol),
    .carried_element (v_carried_element),
    .carried_after   (v_carried_after),
    .dllp_size_start (v_size_start),
    .state_run       (st_run),
    .state_stretch   (st_stretch),
    .state_pending   (st_pending)
  );

  // Offset from the block stamp of a symbol time up to 22 before the block, corrected by the stamp steps
  function automatic logic signed [7:0] stamp_offset(input logic signed [5:0] position, input logic [5:1][7:0] skew);
    logic [7:0] correction;
    if (position >= 0)         correction = 8'd0;
    else if (position >= -5)   correction = skew[1];
    else if (position >= -10)  correction = skew[2];
    else if (position >= -15)  correction = skew[3];
    else if (position >= -20)  correction = skew[4];
    else                       correction = skew[5];
    return 8'($signed({{2{position[5]}}, position}) - $signed(correction));
  endfunction

  function automatic logic [47:0] stamp_at(input logic [47:0] base, input logic signed [7:0] offset);
    return base + 48'(offset);
  endfunction

  // First symbol time of what a flush closes, from the state before it
  logic signed [5:0] w_flush_start;
  assign w_flush_start = -$signed({2'd0, st_pending}) - $signed({3'd0, st_run == RUN_NONE ? st_stretch : 3'd0});

  // ------------------------------------------------------------------
  // Formation stage registers

  logic              f_valid, f_flush;
  logic [47:0]       f_stamp;
  logic [4:0]        f_junk, f_skp_first, f_dllp_end, f_dllp_bad, f_os_end;
  logic [4:0]        f_body_valid;
  logic [4:0][31:0]  f_body_word;
  logic              f_tlp_end;
  logic [2:0]        f_tlp_end_index;
  logic [4:0]        f_tlp_flags;
  logic [10:0]       f_tlp_body_words;
  logic [11:0]       f_tlp_sequence;
  logic [4:0][31:0]  f_dllp_word;
  logic [4:0][3:0]   f_os_kind;
  logic [4:0]        f_os_long;
  logic [143:0]      f_os_content;
  logic [24:0]       f_window;          // [24:20] this block, earlier blocks below
  logic              f_capture;
  logic [5:1][7:0]   f_skew;
  logic [4:0][5:0]   f_start;           // first symbol time of each record opened, from the block start
  logic [4:0]        f_open;
  logic [4:0][1:0]   f_open_kind;
  logic [4:0][2:0]   f_open_idle;
  logic [4:0]        f_close;
  logic [4:0][4:0]   f_close_back;
  logic [4:0]        f_close_carried;
  logic [4:0][1:0]   f_close_size;
  logic [4:0][1:0]   f_self;
  logic [4:0][1:0]   f_self_size;
  logic [4:0]        f_carried_symbol, f_carried_element;
  logic              f_carried_after;
  logic [1:0]        f_size_start;
  logic [1:0]        f_flush_run;
  logic [2:0]        f_flush_stretch;
  logic [3:0]        f_flush_pending;

  logic [19:0]       window_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_flush <= 1'b0;
      window_history <= '0;
    end else begin
      f_valid <= w_valid;
      f_flush <= w_flush;
      if (f_valid) window_history <= f_window[24:5];
    end
  end

  always_ff @(posedge clk) begin
    f_stamp            <= w_stamp;
    f_junk             <= w_junk;
    f_skp_first        <= w_skp_first;
    f_dllp_end         <= w_dllp_end;
    f_dllp_bad         <= w_dllp_end & ~w_dllp_crc_ok;
    f_os_end           <= w_os_end;
    f_body_valid       <= w_valid ? w_body_valid : '0;
    f_body_word        <= w_body_word;
    f_tlp_end          <= (w_valid || w_flush) && w_tlp_end;
    f_tlp_end_index    <= w_tlp_end_index;
    f_tlp_flags        <= w_tlp_flags;
    f_tlp_body_words   <= w_tlp_body_words;
    f_tlp_sequence     <= w_tlp_sequence;
    f_dllp_word        <= w_dllp_word;
    f_os_kind          <= w_os_kind;
    f_os_long          <= w_os_long;
    f_os_content       <= w_os_content;
    f_window           <= {w_window, f_valid ? f_window[24:5] : window_history};
    f_capture          <= w_valid ? w_capture : capture_open;
    f_skew             <= skew_sum;
    for (int q = 0; q < 5; q++) begin
      f_start[q]  <= w_flush ? w_flush_start : 6'($signed(6'(q)) - $signed({2'd0, v_open_back[q]}));
    end
    f_open             <= v_open;
    f_open_kind        <= v_open_kind;
    f_open_idle        <= v_open_idle;
    f_close            <= v_close;
    f_close_back       <= v_close_back;
    f_close_carried    <= v_close_carried;
    f_close_size       <= v_close_size;
    f_self             <= v_self;
    f_self_size        <= v_self_size;
    f_carried_symbol   <= v_carried_symbol;
    f_carried_element  <= v_carried_element;
    f_carried_after    <= v_carried_after;
    f_size_start       <= v_size_start;
    f_flush_run        <= st_run;
    f_flush_stretch    <= st_stretch;
    f_flush_pending    <= st_pending;
  end

  // ------------------------------------------------------------------
  // Formation: one entry per closed record, admission and drops

  // Group of the entries closed by one block
  typedef struct packed {
    logic [3:0]  kind;
    logic [10:0] length;
    logic [15:0] info;
    logic [12:0] aux;
    logic [2:0]  idle;
    logic [47:0] stamp;
    logic        long_set;
    logic [2:0][31:0] words;
  } full_item_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [10:0] length;
    logic [15:0] info;
    logic [12:0] aux;
    logic [2:0]  idle;
    logic signed [5:0] offset;  // from the group stamp
    logic        long_set;
    logic [1:0]  size;
  } open_item_t;

  typedef struct packed {
    logic [47:0] stamp;
    logic [31:0] packets;
    logic [31:0] symbols;
  } gap_item_t;

  // Carried run and open TLP
  logic [1:0]        fc_run;
  logic [47:0]       fc_stamp;
  logic [2:0]        fc_idle;
  logic [12:0]       fc_symbols, fc_elements;
  logic [15:0]       fc_drop_symbols;
  logic [14:0]       fc_skp;
  logic              fc_junk, fc_admitted;
  logic [3:0]        fc_os_kind;
  logic              fc_os_long;
  logic [143:0]      fc_content;
  logic              ft_open, ft_admitted, ft_window;
  logic [47:0]       ft_stamp;
  logic [2:0]        ft_idle;
  logic [10:0]       ft_kept;

  // Drops since the last gap record
  logic              inject, link_ready, end_gap_ready, link_window, flush_seen;
  logic              pipeline_busy, queue_empty;
  logic [47:0]       link_stamp, last_stamp;
  logic              drop_pending;
  logic              capture_started, capture_open_last;
  logic [47:0]       drop_stamp;

  // Registered room, two cycles behind the block
  logic              room_entries, room_rows, room_body, room_link;
  logic [12:0]       body_need;

  logic [47:0]       next_stamp;

  // Clear drops left by a capture that ended without their gap record, so that they never reach the
  // next capture's first gap
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) capture_open_last <= 1'b0;
    else        capture_open_last <= capture_open;
  assign capture_started = capture_open && !capture_open_last;

  always_ff @(posedge clk)
    body_need <= 13'd4 + 13'(truncate_words);

  // Kept body words of a TLP by its Fmt bit, limits registered because they change only between captures
  logic [11:0] limit3, limit4;
  logic        tlp_above3, tlp_above4;
  always_ff @(posedge clk) begin
    limit3 <= 12'(truncate_words) + 12'd3;
    limit4 <= 12'(truncate_words) + 12'd4;
  end
  assign tlp_above3 = 12'(f_tlp_body_words) > limit3;
  assign tlp_above4 = 12'(f_tlp_body_words) > limit4;

  // Record and drop fields
  logic [4:0]        o_run, o_closes, o_present, o_dropped, o_admit, o_window, o_dropped_open, o_admitted_open;
  logic [4:0][2:0]   o_label;
  open_item_t [4:0]  o_item;
  logic [4:0][2:0]   o_drop_packets;
  logic [4:0][6:0]   o_drop_symbols;
  logic [4:0][7:0]   o_offset;
  logic              c_present, c_dropped, c_closes;
  logic [2:0]        c_label;
  logic              c_label_early;
  full_item_t        c_item;
  logic [15:0]       c_drop_packets, c_drop_symbols;
  logic              t_present, t_dropped, t_owner_carried, t_fmt;
  logic [2:0]        t_owner;
  tlp_slot_t         t_item;
  logic [15:0]       t_drop_symbols;
  logic [47:0]       f_block_stamp;
  logic              fc_dropped, ft_dropped;
  logic [4:0]        flush_open;
  logic signed [5:0] flush_carried_end;

  assign f_block_stamp = f_flush ? next_stamp : f_stamp;
  assign inject = link_ready || end_gap_ready;
  assign pipeline_busy = s1_valid || s1_flush || w_valid || w_flush || f_valid || f_flush;

  // Find the TLP that ends in the block, opened in it or carried
  always_comb begin
    t_owner = 3'd0;
    t_owner_carried = 1'b1;
    for (int q = 0; q < 5; q++)
      if (f_valid && f_open[q] && f_open_kind[q] == OPEN_TLP && 3'(q) <= f_tlp_end_index) begin
        t_owner = 3'(q);
        t_owner_carried = 1'b0;
      end
  end

  // Pattern of the carried DLLP run: entries from earlier blocks, then the ones it appends here. It is
  // kept here rather than with the decisions, which keeps its wide enable off the decision path.
  logic [2:0][31:0] pattern, f_carried_pattern;
  always_comb begin
    logic [31:0] s_word0, s_word1;
    s_word0 = f_dllp_end[0] ? f_dllp_word[0] : f_dllp_word[1];
    s_word1 = f_dllp_end[0] ? f_dllp_word[2] : f_dllp_word[3];
    f_carried_pattern[0] = pattern[0];
    f_carried_pattern[1] = f_size_start >= 2'd2 ? pattern[1] : s_word0;
    f_carried_pattern[2] = f_size_start >= 2'd3 ? pattern[2] : f_size_start == 2'd2 ? s_word0 : s_word1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pattern <= '0;
    end else if (f_valid) begin
      if (f_carried_after) pattern <= f_carried_pattern;
      for (int q = 0; q < 5; q++)
        if (f_open[q] && f_open_kind[q] == OPEN_DLLP) begin
          pattern[0] <= f_dllp_word[q];
          pattern[1] <= f_dllp_word[q + 2 < 5 ? q + 2 : 0];
          pattern[2] <= f_dllp_word[q + 4 < 5 ? q + 4 : 0];
        end
    end

  // A flush turns a partial element into junk and closes what is open
  always_comb begin
    flush_open = '0;
    flush_carried_end = (f_flush_run != RUN_IDLE && f_flush_pending != 4'd0) ? -$signed({2'd0, f_flush_pending}) - 6'sd1
                                                                             : -6'sd1;
    if (f_flush && (((f_flush_run == RUN_DLLP || f_flush_run == RUN_OS) && f_flush_pending != 4'd0)
                    || (f_flush_run == RUN_NONE && (f_flush_stretch != 3'd0 || f_flush_pending != 4'd0))))
      flush_open[0] = 1'b1;
  end

  always_comb begin : formation
    logic signed [5:0] s_start, s_end;
    logic signed [6:0] s_position;
    logic [4:0]        s_range;
    logic              s_found;
    logic [1:0]        s_size;
    logic [12:0]       s_count;
    logic [5:0]        s_short;
    logic [7:0]        s_offset;
    logic signed [5:0] s_c_end;
    logic [1:0]        s_c_size;
    open_item_t        s_item;
    logic [2:0][31:0]  s_pattern;

    s_pattern = '0;
    for (int q = 0; q < 5; q++) begin
      // Window and admission at the record's first symbol time
      s_start = $signed(f_start[q]);
      s_offset    = stamp_offset(s_start, f_skew);
      o_offset[q] = s_offset;
      s_position  = 7'sd20 + {s_start[5], s_start};
      o_window[q] = f_window[(s_position[6] || s_position[5]) ? 5'd0 : s_position[4:0]];
      o_admit[q]  = o_window[q] && f_capture && room_entries && room_rows && (f_open_kind[q] != OPEN_TLP || f_flush || room_body);
      o_run[q]    = (f_valid && f_open[q] && f_open_kind[q] != OPEN_TLP) || flush_open[q];
      o_admitted_open[q] = ((f_valid && f_open[q]) || flush_open[q]) && o_admit[q];
      o_dropped_open[q]  = ((f_valid && f_open[q]) || flush_open[q]) && o_window[q] && !o_admit[q];

      // A run opened here closes at the next close after it, or at once for a DLLP with a CRC error
      o_closes[q] = 1'b0;
      o_label[q]  = 3'(q);
      s_end  = $signed(6'(q));
      s_size = 2'd1;
      s_found = 1'b0;
      if (f_valid && f_open[q] && f_open_kind[q] != OPEN_TLP) begin
        if (f_self[q] == SELF_BAD) begin
          o_closes[q] = 1'b1;
          s_found = 1'b1;
        end
        for (int k = 0; k < 5; k++)
          if (k > q && !s_found && f_close[k]) begin
            s_found = 1'b1;
            o_closes[q] = 1'b1;
            s_end = $signed(6'(k)) - $signed({1'b0, f_close_back[k]});
            o_label[q] = f_self[k] == SELF_BAD ? 3'(k - 1) : 3'(k);
            s_size = f_close_size[k];
          end
      end
      if (flush_open[q]) begin
        o_closes[q] = 1'b1;
        s_end = -6'sd1;
        o_label[q] = 3'd1;
      end
      s_range = span(s_start, s_end);

      s_item = '0;
      s_item.idle   = f_open_idle[q];
      // Store the offset corrected for the stamp steps of the blocks it reaches back into
      s_item.offset = s_offset[5:0];
      // A run opened in the block spans at most 27 symbol times, so its counts are narrow
      o_drop_packets[q] = 3'd0;
      o_drop_symbols[q] = 7'd0;
      if (f_flush || f_open_kind[q] == OPEN_IDLE) begin
        s_short = 6'(s_end - s_start) + 6'd1;
        s_item.kind   = REC_IDLE;
        s_item.length = 11'd3;
        s_item.idle   = 3'd0;
        s_item.aux    = 13'(s_short);
        s_item.info   = {|(f_junk & s_range) || (f_flush && f_flush_pending != 4'd0), 12'd0,
                            ones(f_skp_first & s_range)};
        o_drop_symbols[q] = 7'(s_short);
      end else if (f_open_kind[q] == OPEN_DLLP) begin
        s_short = 6'(ones(f_dllp_end & s_range));
        s_item.kind   = REC_DLLP;
        s_item.size   = s_size;
        s_item.length = 11'd3 + 11'(s_size);
        s_item.info   = {f_self[q] == SELF_BAD, 13'd0, s_size};
        s_item.aux    = 13'(s_short);
        o_drop_packets[q] = s_short[2:0];
        o_drop_symbols[q] = {3'd0, s_short[2:0], 1'b0} + 7'(f_open_idle[q]);
      end else begin
        s_short = 6'(ones(f_os_end & s_range));
        s_item.kind     = REC_OS;
        s_item.length   = (f_os_long[q] && f_os_kind[q] != OS_EIEOS) ? 11'd8 : 11'd3;
        s_item.long_set = f_os_long[q] && f_os_kind[q] != OS_EIEOS;
        s_item.info     = {12'd0, f_os_kind[q]};
        s_item.aux      = 13'(s_short);
        o_drop_symbols[q] = (f_os_long[q] ? {s_short[2:0], 4'd0} : {2'd0, s_short[2:0], 2'd0}) + 7'(f_open_idle[q]);
      end
      o_item[q] = s_item;
      o_present[q] = o_run[q] && o_closes[q] && o_admit[q];
      o_dropped[q] = o_run[q] && o_closes[q] && o_window[q] && !o_admit[q];
    end

    // Carried run: at most one close in the block
    c_closes = 1'b0;
    c_label  = 3'd0;
    c_label_early = 1'b0;
    s_c_end  = -6'sd1;
    s_c_size = 2'd1;
    for (int k = 0; k < 5; k++) begin
      if (f_valid && f_close[k] && f_close_carried[k]) begin
        c_closes = 1'b1;
        s_c_end  = $signed(6'(k)) - $signed({1'b0, f_close_back[k]});
        c_label  = f_self[k] == SELF_BAD ? 3'(k - 1) : 3'(k);
        c_label_early = f_self[k] == SELF_BAD && k == 0;
        s_c_size = f_close_size[k];
      end
      if (f_valid && f_self[k] == SELF_LIMIT) begin
        c_closes = 1'b1;
        s_c_end  = $signed(6'(k));
        c_label  = 3'(k);
        s_c_size = f_self_size[k];
      end
    end
    if (f_flush && f_flush_run != RUN_NONE) begin
      c_closes = 1'b1;
      s_c_end  = flush_carried_end;
      c_label_early = 1'b1;
    end
    s_range = span(6'sd0, s_c_end);

    c_item = '0;
    c_item.stamp = fc_stamp;
    c_item.idle  = fc_idle;
    c_drop_packets = 16'd0;
    c_drop_symbols = 16'd0;
    if (fc_run == RUN_IDLE) begin
      s_count = 13'($signed({1'b0, fc_symbols}) + 14'($signed(s_c_end)) + 14'sd1);
      c_item.kind   = REC_IDLE;
      c_item.length = 11'd3;
      c_item.idle   = 3'd0;
      c_item.aux    = s_count;
      c_item.info   = {fc_junk || |(f_junk & s_range) || (f_flush && f_flush_pending != 4'd0),
                       fc_skp + 15'(ones(f_skp_first & s_range))};
      c_drop_symbols = 16'(s_count);
    end else if (fc_run == RUN_DLLP) begin
      s_short = 6'(ones(f_dllp_end & s_range));
      s_count = fc_elements + 13'(s_short);
      c_item.kind   = REC_DLLP;
      c_item.aux    = s_count;
      c_item.info   = {14'd0, s_c_size};
      c_item.length = 11'd3 + 11'(s_c_size);
      s_pattern = '0;
      for (int i = 0; i < 3; i++)
        if (2'(i) < s_c_size) s_pattern[2 - i] = f_carried_pattern[i];
      c_item.words = s_pattern;
      c_drop_packets = 16'(s_count);
      c_drop_symbols = fc_drop_symbols + {12'd0, s_short[2:0], 1'b0};
    end else begin
      s_short = 6'(ones(f_os_end & s_range));
      s_count = fc_elements + 13'(s_short);
      c_item.kind     = REC_OS;
      c_item.length   = (fc_os_long && fc_os_kind != OS_EIEOS) ? 11'd8 : 11'd3;
      c_item.long_set = fc_os_long && fc_os_kind != OS_EIEOS;
      c_item.info     = {12'd0, fc_os_kind};
      c_item.aux      = s_count;
      c_drop_symbols  = fc_drop_symbols + (fc_os_long ? {9'd0, s_short[2:0], 4'd0} : {11'd0, s_short[2:0], 2'd0});
    end
    c_present = c_closes && fc_run != RUN_NONE && fc_admitted;
    c_dropped = c_closes && fc_run != RUN_NONE && fc_dropped;

  end

  // TLP closed in the block, opened in it or carried, or a link record in its place
  always_comb begin : tlp_record
    logic [10:0] s_limit, s_kept;
    s_limit = t_fmt ? limit4[10:0] : limit3[10:0];
    s_kept = (t_fmt ? tlp_above4 : tlp_above3) ? s_limit : f_tlp_body_words;
    t_item = '0;
    t_item.kind   = REC_TLP;
    t_item.length = 11'd3 + s_kept;
    t_item.info   = {f_tlp_flags[4:1], s_kept != f_tlp_body_words, f_tlp_body_words};
    t_item.aux    = {f_tlp_flags[0], f_tlp_sequence};
    t_item.idle   = t_owner_carried ? ft_idle : f_open_idle[t_owner];
    t_item.stamp  = t_owner_carried ? ft_stamp : stamp_at(f_block_stamp, o_offset[t_owner]);
    t_drop_symbols = 16'(f_tlp_body_words) + (f_tlp_flags[0] ? 16'd1 : 16'd2) + 16'(t_item.idle);
    t_present = f_tlp_end && (t_owner_carried ? ft_open && ft_admitted : o_admit[t_owner]);
    t_dropped = f_tlp_end && (t_owner_carried ? ft_open && ft_dropped : o_dropped_open[t_owner]);
    if (link_ready) begin
      t_item = '0;
      t_item.kind   = event_is_up ? REC_LINK_UP : REC_LINK_DOWN;
      t_item.length = 11'd3;
      t_item.info   = event_is_up ? 16'd0 : {11'd0, event_cause};
      t_item.stamp  = link_stamp;
      t_present = link_window;
      t_dropped = 1'b0;
    end
  end

  // Gap records go ahead of an admitted record when drops are pending
  logic [4:0]       gap_at;
  logic [1:0]       gap_old;
  logic [7:0]       gap_offset;
  logic             drop_old;
  logic [7:0]       drop_offset, drop_started_offset;
  logic             pending_after, gap_extra, drop_started;
  logic [2:0]       drop_started_position;
  always_comb begin : gaps
    logic             s_pending, s_old;
    logic [1:0]       s_gaps, s_gap_old;
    logic [7:0]       s_offset, s_started_offset;
    logic [7:0]       s_second_offset;
    s_pending = drop_pending;
    s_old = 1'b1;
    s_offset = o_offset[0];
    s_started_offset = o_offset[0];
    s_gaps = 2'd0;
    s_gap_old = 2'b11;
    s_second_offset = '0;
    gap_at = '0;
    gap_extra = 1'b0;
    drop_started = 1'b0;
    drop_started_position = 3'd0;
    for (int q = 0; q < 5; q++) begin
      if (o_admitted_open[q]) begin
        if (s_pending) begin
          gap_at[q] = 1'b1;
          if (s_gaps == 2'd2) gap_extra = 1'b1;
          s_gap_old[s_gaps[0]] = s_old;
          if (s_gaps[0]) s_second_offset = s_offset;
          s_gaps = s_gaps + 2'd1;
        end
        s_pending = 1'b0;
      end else if (o_dropped_open[q]) begin
        if (!s_pending) begin
          s_old = 1'b0;
          s_offset = o_offset[q];
          if (!drop_started) begin
            s_started_offset = o_offset[q];
            drop_started_position = 3'(q);
          end
          drop_started = 1'b1;
        end
        s_pending = 1'b1;
      end
    end
    // A link-down record and the end of the window take the pending drops as a gap record
    if (inject && drop_pending && (end_gap_ready || !event_is_up)) begin
      gap_at[0] = 1'b1;
      s_pending = 1'b0;
    end
    pending_after = s_pending;

    gap_old             = s_gap_old;
    gap_offset          = s_second_offset;
    drop_old            = s_old;
    drop_offset         = s_offset;
    drop_started_offset = s_started_offset;
  end

  // Log a gap's first drop in the block in which its first dropped record closes. A record still open
  // after its block is the carried run or TLP, and its close is awaited with drop_stamp holding its stamp.
  logic        drop_log, drop_log_wait, drop_log_held, drop_first_closes;
  logic [2:0]  drop_log_position;
  always_comb begin : drop_log_place
    drop_first_closes = o_closes[drop_started_position]
                        || (f_open_kind[drop_started_position] == OPEN_TLP && f_tlp_end
                            && f_tlp_end_index >= drop_started_position);
    drop_log = 1'b0;
    drop_log_held = 1'b0;
    drop_log_position = 3'd0;
    if (drop_log_wait && (c_dropped || (t_dropped && t_owner_carried))) begin
      drop_log = 1'b1;
      drop_log_held = 1'b1;
      drop_log_position = c_dropped ? 3'd0 : f_tlp_end_index;
    end else if (drop_started && !drop_pending && drop_first_closes) begin
      drop_log = 1'b1;
      drop_log_position = drop_started_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      drop_log_wait <= 1'b0;
    else if (capture_started)
      drop_log_wait <= 1'b0;
    else if (f_valid || f_flush)
      drop_log_wait <= drop_started && !drop_pending ? !drop_first_closes : drop_log_wait && !drop_log;

  // Fill the block's row: every record keeps the slot of the symbol time that opened it
  close_row_t     row_fill;
  close_content_t content_fill;
  logic           row_fill_overflow;
  // A slot keeps no length, which follows from its kind
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic run_slot_t run_slot(input open_item_t item);
    run_slot_t slot;
    slot.kind     = item.kind == REC_IDLE ? RUN_IDLE : item.kind == REC_DLLP ? RUN_DLLP : RUN_OS;
    slot.size     = item.size;
    slot.long_set = item.long_set;
    slot.info     = item.info;
    slot.aux      = item.aux;
    slot.idle     = item.idle;
    slot.offset   = item.offset;
    return slot;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin : row_slots
    logic [1:0]      s_gaps;
    logic [10:0]     s_order;
    logic [1:0][2:0] s_gap_position;
    run_slot_t [4:0] s_opened;
    row_fill = '0;
    content_fill = '0;
    row_fill.stamp = f_block_stamp;
    row_fill.words = f_dllp_word;
    row_fill.tlp_position = 3'd7;
    s_order = '0;

    // Carried run, or a TLP carried into the block in its place
    s_order[0] = c_present || (t_present && !link_ready && t_owner_carried);
    row_fill.carried_kind = !c_present ? RUN_NONE : c_item.kind == REC_IDLE ? RUN_IDLE
                          : c_item.kind == REC_DLLP ? RUN_DLLP : RUN_OS;
    row_fill.carried_size = 2'(c_item.length - 11'd3);
    row_fill.carried_long = c_item.long_set;
    content_fill.carried_stamp = c_item.stamp;
    content_fill.carried_idle  = c_item.idle;
    content_fill.carried_info  = c_item.info;
    content_fill.carried_aux   = c_item.aux;
    content_fill.carried_words = c_item.long_set ? fc_content : {16'd0, c_item.words, 32'd0};
    content_fill.set_content   = f_os_content;

    // Runs opened in the block
    for (int q = 0; q < 5; q++) begin
      s_opened[q] = run_slot(o_item[q]);
      if (o_present[q]) s_order[2 * q + 2] = 1'b1;
    end

    // TLP or link record
    row_fill.tlp = t_item;
    if (t_present && (link_ready || !t_owner_carried)) begin
      row_fill.tlp_position = link_ready ? 3'd0 : t_owner;
      s_order[2 * (link_ready ? 0 : int'(t_owner)) + 2] = 1'b1;
    end

    // Gap records, the first two positions that take one
    s_gaps = 2'd0;
    s_gap_position = '0;
    row_fill_overflow = gap_extra;
    for (int p = 0; p < 5; p++)
      if (gap_at[p]) begin
        s_order[2 * p + 1] = 1'b1;
        if (s_gaps == 2'd0) s_gap_position[0] = 3'(p);
        else                s_gap_position[1] = 3'(p);
        s_gaps = s_gaps + 2'd1;
      end
    row_fill.gap_position = s_gap_position;
    row_fill.gap_stamp = '0;
    row_fill.order = s_order;
    row_fill.opened = s_opened;

    row_fill.content = (c_present && fc_run != RUN_NONE) || |(o_present & f_os_long) || |gap_at;
  end

  // Fields of the run and the TLP left open by the block, picked once by a one-hot select
  logic        carry_load, tlp_load;
  logic [1:0]  carry_run;
  logic [2:0]  carry_idle, carry_opened, carry_skp, carry_elements, tlp_idle, tlp_last;
  logic [5:0]  carry_start;
  logic        carry_junk, carry_admitted, carry_dropped, carry_os_long;
  logic        tlp_admitted, tlp_dropped, tlp_window;
  logic [3:0]  carry_os_kind;
  logic [47:0] carry_stamp, tlp_open_stamp;
  logic [15:0] carry_scaled, open_scaled;
  always_comb begin
    logic [4:0] s_carry, s_tlp, s_carry_pick, s_tlp_pick, s_after;
    logic [7:0] s_carry_offset, s_tlp_offset;
    for (int q = 0; q < 5; q++) begin
      s_carry[q] = o_run[q] && !o_closes[q];
      s_tlp[q]   = f_open[q] && f_open_kind[q] == OPEN_TLP;
    end
    for (int q = 0; q < 5; q++) begin
      s_after = ~5'((6'd2 << q) - 6'd1);
      s_carry_pick[q] = s_carry[q] && !(|(s_carry & s_after));
      s_tlp_pick[q]   = s_tlp[q] && !(|(s_tlp & s_after));
    end
    carry_load = |s_carry;
    tlp_load   = |s_tlp;

    carry_run = RUN_NONE;
    carry_idle = '0;
    carry_start = '0;
    carry_opened = '0;
    carry_skp = '0;
    carry_junk = 1'b0;
    carry_admitted = 1'b0;
    carry_dropped = 1'b0;
    carry_os_kind = '0;
    carry_os_long = 1'b0;
    s_carry_offset = '0;
    tlp_admitted = 1'b0;
    tlp_dropped = 1'b0;
    tlp_window = 1'b0;
    tlp_idle = '0;
    tlp_last = '0;
    s_tlp_offset = '0;
    for (int q = 0; q < 5; q++) begin
      if (s_carry_pick[q]) begin
        carry_run      = carry_run | (f_open_kind[q] == OPEN_IDLE ? RUN_IDLE
                                      : f_open_kind[q] == OPEN_DLLP ? RUN_DLLP : RUN_OS);
        carry_idle     = carry_idle | f_open_idle[q];
        carry_start    = carry_start | f_start[q];
        carry_opened   = carry_opened | ones((f_open_kind[q] == OPEN_DLLP ? f_dllp_end : f_os_end) & span(6'(q), 6'sd4));
        carry_skp      = carry_skp | ones(f_skp_first & span(6'(q), 6'sd4));
        carry_junk     = carry_junk | |(f_junk & span(6'(q), 6'sd4));
        carry_admitted = carry_admitted | o_admit[q];
        carry_dropped  = carry_dropped | o_dropped_open[q];
        carry_os_kind  = carry_os_kind | f_os_kind[q];
        carry_os_long  = carry_os_long | f_os_long[q];
        s_carry_offset = s_carry_offset | o_offset[q];
      end
      if (s_tlp_pick[q]) begin
        tlp_admitted = tlp_admitted | o_admit[q];
        tlp_dropped  = tlp_dropped | o_dropped_open[q];
        tlp_window   = tlp_window | o_window[q];
        tlp_idle     = tlp_idle | f_open_idle[q];
        tlp_last     = tlp_last | 3'(q);
        s_tlp_offset = s_tlp_offset | o_offset[q];
      end
    end
    carry_stamp    = stamp_at(f_block_stamp, s_carry_offset);
    tlp_open_stamp = stamp_at(f_block_stamp, s_tlp_offset);

    // Keep the carried run's dropped symbol times as a running sum, which leaves one short add at its close
    carry_elements = ones((fc_run == RUN_DLLP ? f_dllp_end : f_os_end) & f_carried_element);
    carry_scaled = fc_run == RUN_DLLP ? {12'd0, carry_elements, 1'b0}
                 : fc_os_long ? {9'd0, carry_elements, 4'd0} : {11'd0, carry_elements, 2'd0};
    open_scaled = carry_run == RUN_DLLP ? {12'd0, carry_opened, 1'b0}
                : carry_os_long ? {9'd0, carry_opened, 4'd0} : {11'd0, carry_opened, 2'd0};
  end

  // Update the carried run, the open TLP and the drop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_run      <= RUN_NONE;
      fc_stamp    <= 48'd0;
      fc_idle     <= 3'd0;
      fc_symbols  <= 13'd0;
      fc_elements <= 13'd0;
      fc_drop_symbols <= 16'd0;
      fc_skp      <= 15'd0;
      fc_junk     <= 1'b0;
      fc_admitted <= 1'b0;
      fc_dropped  <= 1'b0;
      fc_os_kind  <= 4'd0;
      fc_os_long  <= 1'b0;
      fc_content  <= '0;
      ft_open     <= 1'b0;
      ft_admitted <= 1'b0;
      ft_dropped  <= 1'b0;
      ft_window   <= 1'b0;
      ft_stamp    <= 48'd0;
      ft_idle     <= 3'd0;
      drop_pending <= 1'b0;
      next_stamp  <= 48'd0;
    end else begin
      if (f_valid) next_stamp <= f_stamp + 48'd5;

      if (f_flush) begin
        fc_run  <= RUN_NONE;
        ft_open <= 1'b0;
      end else if (f_valid) begin
        // Carried run after the block
        if (c_closes) fc_run <= RUN_NONE;
        if (!c_closes && fc_run != RUN_NONE) begin
          fc_symbols  <= fc_symbols + 13'd5;
          fc_elements <= fc_elements + 13'(carry_elements);
          fc_drop_symbols <= fc_drop_symbols + carry_scaled;
          fc_skp      <= fc_skp + 15'(ones(f_skp_first & f_carried_symbol));
          fc_junk     <= fc_junk || |(f_junk & f_carried_symbol);
        end
        if (carry_load) begin
          fc_run      <= carry_run;
          fc_stamp    <= carry_stamp;
          fc_idle     <= carry_idle;
          fc_symbols  <= 13'($signed(6'sd5) - $signed(carry_start));
          fc_elements <= 13'(carry_opened);
          fc_drop_symbols <= open_scaled + 16'(carry_idle);
          fc_skp      <= 15'(carry_skp);
          fc_junk     <= carry_junk;
          fc_admitted <= carry_admitted;
          fc_dropped  <= carry_dropped;
          fc_os_kind  <= carry_os_kind;
          fc_os_long  <= carry_os_long;
          fc_content  <= f_os_content;
        end

        // Open TLP after the block
        if (f_tlp_end) ft_open <= 1'b0;
        if (tlp_load && !(f_tlp_end && f_tlp_end_index >= tlp_last)) begin
          ft_open     <= 1'b1;
          ft_admitted <= tlp_admitted;
          ft_dropped  <= tlp_dropped;
          ft_window   <= tlp_window;
          ft_stamp    <= tlp_open_stamp;
          ft_idle     <= tlp_idle;
        end
      end

      // The first dropped record's stamp holds the watermark until its gap record
      if (capture_started) begin
        drop_pending <= 1'b0;
      end else if (f_valid || f_flush || inject) begin
        drop_pending <= pending_after;
      end
    end
  end

  // ------------------------------------------------------------------
  // Queue stage: gap counts, statistics and the group write

  logic              q_valid, q_block;
  close_row_t        q_row;
  close_content_t    q_content;
  logic [4:0]        q_drop_valid;      // dropped records by label position, carried and TLP folded in
  logic [4:0][15:0]  q_drop_packets, q_drop_symbols;
  logic [4:0]        q_gap_at;
  logic [4:0]        q_body_keep;
  logic [47:0]       q_horizon;
  logic              q_pending;
  logic              q_open, q_records_open;
  logic [31:0]       pending_packets, pending_symbols;

  // Stamps of the gap records and the first drop, added to the block stamp a stage after formation.
  // The drop stamp is kept in this stage, where every reader of it lies.
  logic             q_drop_update, q_drop_old;
  logic [1:0]       q_gap_old;
  logic [7:0]       q_gap_offset;
  logic [7:0]       q_drop_offset, q_started_offset;
  logic [47:0]      started_stamp, drop_stamp_next;
  logic [1:0][47:0] row_gap_stamp;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q_drop_update <= 1'b0;
    else        q_drop_update <= f_valid || f_flush || inject;

  always_ff @(posedge clk) begin
    q_drop_old       <= drop_old;
    q_gap_old        <= gap_old;
    q_gap_offset     <= gap_offset;
    q_drop_offset    <= drop_offset;
    q_started_offset <= drop_started_offset;
  end

  assign started_stamp    = stamp_at(q_row.stamp, q_started_offset);
  assign drop_stamp_next  = q_drop_old ? drop_stamp : stamp_at(q_row.stamp, q_drop_offset);
  assign row_gap_stamp[0] = q_gap_old[0] ? drop_stamp : started_stamp;
  assign row_gap_stamp[1] = q_gap_old[1] ? drop_stamp : stamp_at(q_row.stamp, q_gap_offset);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)             drop_stamp <= 48'd0;
    else if (q_drop_update) drop_stamp <= drop_stamp_next;

  // Stamp the logged drop from the held drop stamp or from the block's first drop
  logic        q_log_held;
  logic [47:0] drop_log_stamp;
  always_ff @(posedge clk) q_log_held <= drop_log_held;
  assign drop_log_stamp = q_log_held ? drop_stamp : started_stamp;

  // Body words, statistics and the error log
  logic [11:0][2:0] block_increments;
  compressor_stats stats (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .truncate_words        (truncate_words),
    .f_valid               (f_valid),
    .f_flush               (f_flush),
    .f_stamp               (f_block_stamp),
    .f_skew                (f_skew),
    .f_window              (f_window),
    .f_body_valid          (f_body_valid),
    .f_body_word           (f_body_word),
    .f_open                (f_open),
    .f_open_kind           (f_open_kind),
    .f_junk                (f_junk),
    .f_skp_first           (f_skp_first),
    .f_dllp_end            (f_dllp_end),
    .f_dllp_bad            (f_dllp_bad),
    .f_os_end              (f_os_end),
    .f_os_long             (f_os_long),
    .f_flush_pending       (f_flush_pending),
    .f_tlp_end             (f_tlp_end),
    .f_tlp_end_index       (f_tlp_end_index),
    .f_tlp_flags           (f_tlp_flags),
    .o_admit               (o_admit),
    .o_window              (o_window),
    .ft_open               (ft_open),
    .ft_admitted           (ft_admitted),
    .ft_window             (ft_window),
    .t_owner_carried       (t_owner_carried),
    .t_owner               (t_owner),
    .t_stamp               (t_item.stamp),
    .drop_started          (drop_log),
    .drop_pending          (1'b0),
    .started_stamp         (drop_log_stamp),
    .drop_started_position (drop_log_position),
    .link_ready            (link_ready),
    .event_is_up           (event_is_up),
    .link_window           (link_window),
    .link_stamp            (link_stamp),
    .inject                (inject),
    .t_fmt                 (t_fmt),
    .ft_kept               (ft_kept),
    .q_body_keep           (q_body_keep),
    .body_write_count      (body_write_count),
    .body_words            (body_words),
    .block_increments      (block_increments),
    .error_valid           (error_valid),
    .error_code            (error_code),
    .error_stamp           (error_stamp),
    .error_count           (error_count)
  );

  // Oldest stamp that can still reach a record after the block
  logic [47:0] f_horizon;
  logic        f_open_after;
  always_comb begin : horizon
    logic [7:0] s_offset;
    logic       s_carried, s_tlp;
    s_carried = 1'b0;
    s_tlp = 1'b0;
    s_offset = f_valid ? 8'd5 : 8'd0;
    f_open_after = 1'b1;
    if (f_flush) begin
      f_open_after = 1'b0;
    end else if (fc_run != RUN_NONE && !c_closes) begin
      s_carried = 1'b1;
    end else if (ft_open && !(f_valid && f_tlp_end)) begin
      s_tlp = 1'b1;
    end else begin
      // Open records of this block, then a stretch or a partial element at its end
      f_open_after = 1'b0;
      for (int q = 4; q >= 0; q--)
        if (!f_open_after && f_open[q] && (f_open_kind[q] == OPEN_TLP ? !(f_tlp_end && f_tlp_end_index >= 3'(q))
                                                                      : !o_closes[q])) begin
          f_open_after = 1'b1;
          s_offset = o_offset[q];
        end
      if (!f_open_after && (st_stretch != 3'd0 || st_pending != 4'd0)) begin
        f_open_after = 1'b1;
        s_offset = stamp_offset(6'd5 - 6'(st_stretch) - 6'(st_pending), f_skew);
      end
    end
    f_horizon = s_carried ? fc_stamp : s_tlp ? ft_stamp : stamp_at(f_block_stamp, s_offset);
  end

  // Place the block's drops by label. Each label holds at most one drop of a run opened in the block.
  logic [4:0]       c_drop_at, t_drop_at, o_drop_at;
  logic [4:0][2:0]  o_label_packets;
  logic [4:0][6:0]  o_label_symbols;
  always_comb begin : drops_by_label
    for (int p = 0; p < 5; p++) begin
      c_drop_at[p] = c_dropped && (c_label_early ? p == 0 : c_label == 3'(p));
      t_drop_at[p] = t_dropped && f_tlp_end_index == 3'(p);
      o_drop_at[p] = 1'b0;
      o_label_packets[p] = '0;
      o_label_symbols[p] = '0;
      for (int q = 0; q < 5; q++)
        if (o_dropped[q] && o_label[q] == 3'(p)) begin
          o_drop_at[p] = 1'b1;
          o_label_packets[p] = o_label_packets[p] | o_drop_packets[q];
          o_label_symbols[p] = o_label_symbols[p] | o_drop_symbols[q];
        end
    end
  end

  // Add up the drops at label 0 a stage later, since a carried run closed early and a one-symbol-time
  // TLP can share it with a record opened there
  logic [4:0]       q_c_drop_at, q_t_drop_at, q_o_drop_at;
  logic [15:0]      q_c_packets, q_c_symbols, q_t_symbols;
  logic [4:0][2:0]  q_o_packets;
  logic [4:0][6:0]  q_o_symbols;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      q_c_drop_at <= '0;
      q_t_drop_at <= '0;
      q_o_drop_at <= '0;
    end else begin
      q_c_drop_at <= c_drop_at;
      q_t_drop_at <= t_drop_at;
      q_o_drop_at <= o_drop_at;
    end

  always_ff @(posedge clk) begin
    q_c_packets <= c_drop_packets;
    q_c_symbols <= c_drop_symbols;
    q_t_symbols <= t_drop_symbols;
    q_o_packets <= o_label_packets;
    q_o_symbols <= o_label_symbols;
  end

  always_comb
    for (int p = 0; p < 5; p++) begin
      logic [15:0] s_c_packets, s_c_symbols, s_t_packets, s_t_symbols;
      s_c_packets = q_c_drop_at[p] ? q_c_packets : 16'd0;
      s_c_symbols = q_c_drop_at[p] ? q_c_symbols : 16'd0;
      s_t_packets = q_t_drop_at[p] ? 16'd1 : 16'd0;
      s_t_symbols = q_t_drop_at[p] ? q_t_symbols : 16'd0;
      q_drop_valid[p] = q_c_drop_at[p] || q_t_drop_at[p] || q_o_drop_at[p];
      if (p == 0) begin
        q_drop_packets[p] = s_c_packets + 16'(q_o_packets[p]) + s_t_packets;
        q_drop_symbols[p] = s_c_symbols + 16'(q_o_symbols[p]) + s_t_symbols;
      end else begin
        q_drop_packets[p] = s_c_packets | 16'(q_o_packets[p]) | s_t_packets;
        q_drop_symbols[p] = s_c_symbols | 16'(q_o_symbols[p]) | s_t_symbols;
      end
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid        <= 1'b0;
      q_block        <= 1'b0;
      q_gap_at       <= '0;
      q_open         <= 1'b0;
      q_records_open <= 1'b0;
      q_horizon      <= 48'd0;
      q_pending      <= 1'b0;
    end else begin
      q_valid      <= (f_valid || f_flush || inject) && row_fill.order != 11'd0;
      q_block      <= f_valid || f_flush;
      q_gap_at     <= gap_at;
      if (f_valid || f_flush) begin
        q_open    <= f_open_after || pending_after;
        q_records_open <= f_open_after;
        q_horizon <= f_horizon;
        q_pending <= pending_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    q_row           <= row_fill;
    q_content       <= content_fill;
  end

  // Gap counts from the pending counts and the drops labelled up to each gap, as prefix sums
  logic [1:0][31:0] gap_packets, gap_symbols;
  logic [31:0]      pending_packets_next, pending_symbols_next;
  logic [15:0]      drop_packets_total, drop_symbols_total;

  function automatic logic [4:0][15:0] prefix(input logic [4:0] valid, input logic [4:0][15:0] counts);
    logic [4:0][15:0] s_kept, s_sum;
    for (int p = 0; p < 5; p++) s_kept[p] = valid[p] ? counts[p] : 16'd0;
    s_sum[0] = s_kept[0];
    s_sum[1] = s_kept[0] + s_kept[1];
    s_sum[2] = s_sum[1] + s_kept[2];
    s_sum[3] = s_sum[1] + (s_kept[2] + s_kept[3]);
    s_sum[4] = s_sum[3] + s_kept[4];
    return s_sum;
  endfunction

  always_comb begin : gap_counts
    logic [4:0][15:0] s_packets, s_symbols;
    logic [15:0] s_first_packets, s_first_symbols, s_second_packets, s_second_symbols;
    logic [2:0]  s_first, s_second;
    logic [1:0]  s_gaps;
    s_packets = prefix(q_drop_valid, q_drop_packets);
    s_symbols = prefix(q_drop_valid, q_drop_symbols);
    s_first = 3'd0;
    s_second = 3'd0;
    s_gaps = 2'd0;
    for (int p = 4; p >= 0; p--)
      if (q_valid && q_gap_at[p]) begin
        s_second = s_first;
        s_first = 3'(p);
        s_gaps = s_gaps + 2'd1;
      end
    s_first_packets  = s_packets[s_first];
    s_first_symbols  = s_symbols[s_first];
    s_second_packets = s_packets[s_second];
    s_second_symbols = s_symbols[s_second];
    gap_packets[0] = pending_packets + 32'(s_first_packets);
    gap_symbols[0] = pending_symbols + 32'(s_first_symbols);
    gap_packets[1] = 32'(s_second_packets - s_first_packets);
    gap_symbols[1] = 32'(s_second_symbols - s_first_symbols);
    drop_packets_total = s_packets[4];
    drop_symbols_total = s_symbols[4];
    if (s_gaps == 2'd0) begin
      pending_packets_next = pending_packets + 32'(s_packets[4]);
      pending_symbols_next = pending_symbols + 32'(s_symbols[4]);
    end else if (s_gaps == 2'd1) begin
      pending_packets_next = 32'(s_packets[4] - s_first_packets);
      pending_symbols_next = 32'(s_symbols[4] - s_first_symbols);
    end else begin
      pending_packets_next = 32'(s_packets[4] - s_second_packets);
      pending_symbols_next = 32'(s_symbols[4] - s_second_symbols);
    end
  end

  // ------------------------------------------------------------------
  // Link records and the window-end gap, written in cycles without a block

  // Keep the stamp of the last record opened, written, dropped or outside the window. The flush ahead of
  // a link-down closes every open record, so this is then the last record closed. The stamp is added in
  // the queue stage, which ends before a link record is decided.
  logic [47:0] opened_stamp;
  logic        q_opened;
  logic [7:0]  q_opened_offset;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q_opened <= 1'b0;
    else        q_opened <= (f_valid && f_open != 5'd0) || flush_open != 5'd0;

  always_ff @(posedge clk)
    for (int q = 0; q < 5; q++)
      if ((f_valid && f_open[q]) || flush_open[q]) q_opened_offset <= o_offset[q];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        opened_stamp <= 48'd0;
    else if (q_opened) opened_stamp <= stamp_at(q_row.stamp, q_opened_offset);

  // Stamp a link record with the latest of the event, the last record and the watermark. The
  // decisions are registered a cycle ahead, and the watermark is held meanwhile.
  logic        link_early, end_gap_early;
  always_ff @(posedge clk or negedge rst_n) begin : link_record
    logic [47:0] s_stamp;
    if (!rst_n) begin
      link_early    <= 1'b0;
      end_gap_early <= 1'b0;
      link_stamp    <= 48'd0;
      link_window   <= 1'b0;
    end else begin
      s_stamp = event_stamp;
      if (last_stamp > s_stamp) s_stamp = last_stamp;
      if (opened_stamp > s_stamp) s_stamp = opened_stamp;
      if (watermark > s_stamp) s_stamp = watermark;
      link_stamp  <= s_stamp;
      link_window <= capture_open && s_stamp >= window_start
                     && (!window_end_valid || s_stamp < window_end);
      link_early  <= event_valid && !event_done && !link_ready && !pipeline_busy && !q_block && queue_empty
                     && room_link && (event_is_up || (flush_seen && !q_records_open));
      // Wait only for an open record inside the window, since a run past T1 adds nothing to the gap
      end_gap_early <= drop_pending && window_end_valid
                       && !(ft_open && (ft_admitted || ft_dropped))
                       && !(fc_run != RUN_NONE && (fc_admitted || fc_dropped))
                       && (link_up ? next_stamp : lagged_timebase) >= window_end;
    end
  end

  assign link_ready    = link_early && !event_done && !f_valid && !f_flush;
  assign end_gap_ready = end_gap_early && !link_ready && drop_pending && !f_valid && !f_flush;

  // Write the block's row with its gap stamps, and the gap counts in its content entry
  close_row_t     row_data;
  close_content_t row_content;
  always_comb begin
    row_data = q_row;
    row_data.gap_stamp = row_gap_stamp;
    row_content = q_content;
    row_content.gap_packets = gap_packets;
    row_content.gap_symbols = gap_symbols;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_packets <= 32'd0;
      pending_symbols <= 32'd0;
      flush_seen      <= 1'b0;
      event_done      <= 1'b0;
      dropped_packets_add <= 16'd0;
      dropped_symbols_add <= 16'd0;
    end else begin
      event_done <= link_ready;
      if (link_ready && !event_is_up) flush_seen <= 1'b0;
      else if (f_flush) flush_seen <= 1'b1;
      pending_packets <= capture_started ? 32'd0 : pending_packets_next;
      pending_symbols <= capture_started ? 32'd0 : pending_symbols_next;
      dropped_packets_add <= drop_packets_total;
      dropped_symbols_add <= drop_symbols_total;
    end
  end



  // ------------------------------------------------------------------
  // Closed-entry queue of rows

  logic [1:0] gaps_written, downs_written;
  logic [6:0] queued_records;
  logic [4:0] queued_rows;
  logic       oldest_valid;
  logic [47:0] oldest_stamp;
  logic       rows_busy;

  compressor_rows #(.DIRECTION(DIRECTION)) rows (
    .clk            (clk),
    .rst_n          (rst_n),
    .row_write      (q_valid),
    .row_data       (row_data),
    .content_data   (row_content),
    .entry_write    (entry_write),
    .entry_words    (entry_words),
    .gaps_written   (gaps_written),
    .downs_written  (downs_written),
    .queued_records (queued_records),
    .queued_rows    (queued_rows),
    .queue_empty    (queue_empty),
    .oldest_valid   (oldest_valid),
    .oldest_stamp   (oldest_stamp),
    .last_stamp     (last_stamp)
  );
  assign rows_busy = !queue_empty;

  // ------------------------------------------------------------------
  // Admission room, registered so that no decision depends on the block before

  logic [11:0] held_entries;
  logic [5:0]  held_rows;
  logic        held_open;
  logic [12:0] held_words;
  logic [3:0]  row_records;
  logic [10:0] q_order;
  assign q_order = q_row.order;
  always_comb begin
    row_records = 4'd0;
    for (int i = 0; i < 11; i++) row_records = row_records + 4'(q_order[i]);
    held_open    = (fc_run != RUN_NONE && fc_admitted) || (ft_open && ft_admitted);
    held_rows    = 6'(queued_rows) + 6'(q_valid) + 6'(held_open);
    held_entries = 12'(entry_count) + 12'(entry_write[0]) + 12'(entry_write[1]) + 12'(queued_records)
                   + 12'(q_valid ? row_records : 4'd0) + 12'(held_open);
    held_words   = body_count + 13'(body_write_count) + 13'(ones(q_body_keep))
                   + ((ft_open && ft_admitted) ? body_need - 13'(ft_kept) : 13'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_entries <= 1'b0;
      room_rows    <= 1'b0;
      room_body    <= 1'b0;
      room_link    <= 1'b0;
    end else begin
      room_link    <= held_entries + 12'd1 + 12'(drop_pending) <= 12'(ENTRY_DEPTH)
                      && held_rows + 6'd1 <= 6'(ROW_DEPTH);
      room_entries <= held_entries + 12'(ENTRY_ALLOWANCE + ENTRY_RESERVE + 2) <= 12'(ENTRY_DEPTH);
      room_rows    <= held_rows + 6'(ROW_ALLOWANCE + 1) <= 6'(ROW_DEPTH);
      room_body    <= held_words + 13'(BODY_ALLOWANCE) + body_need <= 13'(BODY_DEPTH);
    end
  end

  // ------------------------------------------------------------------
  // Watermark, statistics and error log

  // Count gap and link-down records as they leave the queue, in the cycle of their entry write
  always_comb begin
    count_increments = block_increments;
    count_increments[10] = 3'(gaps_written[0]) + 3'(gaps_written[1]);
    count_increments[11] = 3'(downs_written[0]) + 3'(downs_written[1]);
  end

  logic        horizon_open, down_recorded;
  logic [47:0] horizon_stamp, mark_candidate;

  // Follow the lagged timebase only after the link-down record, because the flush can still close runs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                           down_recorded <= 1'b1;
    else if (link_ready && !event_is_up)  down_recorded <= 1'b1;
    else if (link_up)                     down_recorded <= 1'b0;

  always_comb begin
    mark_candidate = (horizon_open || link_up || !down_recorded) ? horizon_stamp : lagged_timebase;
    if (event_valid && !event_done && event_stamp < mark_candidate) mark_candidate = event_stamp;
  end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_open  <= 1'b0;
      horizon_stamp <= 48'd0;
    end else if (q_block) begin
      horizon_open  <= q_open;
      // Pending drops hold the mark at their first stamp, which drop_stamp holds from the same block on
      horizon_stamp <= q_pending ? drop_stamp_next : q_horizon;
    end else if (link_ready && !event_is_up) begin
      // Release the mark at the link-down record, which takes the pending drops as its gap record, because
      // no block reloads the horizon before the link is up again
      horizon_open  <= 1'b0;
    end
  end

  // Move to the open records' mark as the last queued entry leaves, since the record FIFO bounds each
  // entry by the watermark of the cycle before its write. A down link would otherwise trail the lagged
  // timebase by its whole drain for one cycle more.
  logic queue_leaving;
  assign queue_leaving = oldest_valid && queued_rows == 5'd0 && !q_valid && !inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark        <= 48'd0;
      idle             <= 1'b1;
    end else begin
      // Hold the watermark at the oldest entry still queued, else at the oldest open record, and
      // never past a link record still to be written
      if (oldest_valid && !(queue_leaving && mark_candidate > oldest_stamp))
        watermark <= oldest_stamp;
      else if ((!(rows_busy || q_valid || inject) || queue_leaving) && mark_candidate > watermark)
        watermark <= mark_candidate;

      idle <= queue_empty && !pipeline_busy && !q_valid && !q_block && !horizon_open && !drop_pending && fc_run == RUN_NONE && !ft_open;

    end
  end

  // ------------------------------------------------------------------
  // Simulation checks

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (rst_n) begin
      if ((f_valid || f_flush) && row_fill_overflow)
        $error("closed-entry queue overflow: more gap records in one block than a row holds");
      for (int q = 0; q < 5; q++)
        if (o_present[q] && $signed(o_offset[q]) < -8'sd32)
          $error("closed-entry queue overflow: stamp offset %0d of an opened record does not fit its row slot",
                 $signed(o_offset[q]));
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
