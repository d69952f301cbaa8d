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
  output logic [1:0]        header_write,
  output logic [1:0][95:0]  header_words,
  output logic [4:0]        data_count,
  output logic [15:0][31:0] data_words,
  output logic [47:0]       watermark,
  input  logic [13:0]       data_free,
  input  logic [10:0]       header_free,
  output logic              idle,

  // statistics
  output logic [11:0][2:0]  count_increments,
  output logic [15:0]       dropped_packets_add,
  output logic [15:0]       dropped_symbols_add,
  output logic              error_valid,
  output logic [7:0]        error_code,
  output logic [47:0]       error_stamp
);

  localparam int QUEUE_DEPTH     = 8;
  localparam int APPEND_SLOTS    = 4;
  localparam int RESERVE_HEADERS = 3;
  localparam int RESERVE_DATA    = 2;
  localparam int TLP_MAX_DATA    = TLP_MAX_SYMBOL_TIMES - 2;

  // Stamp sources, codes 0 to 4 are the symbol times of the block
  localparam logic [3:0] STAMP_RECORD  = 4'd5;
  localparam logic [3:0] STAMP_ELEMENT = 4'd6;
  localparam logic [3:0] STAMP_DROP    = 4'd7;
  localparam logic [3:0] STAMP_LINK    = 4'd8;

  // Largest data part by record kind, for admission
  localparam logic [1:0] NEED_NONE = 2'd0;
  localparam logic [1:0] NEED_DLLP = 2'd1;
  localparam logic [1:0] NEED_TS   = 2'd2;
  localparam logic [1:0] NEED_TLP  = 2'd3;

  // Pattern entry kept from an earlier cycle, else the symbol time whose DLLP it is
  localparam logic [2:0] PATTERN_KEPT  = 3'd7;

  // Counter positions in count_increments
  localparam int COUNT_TLPS       = 0;
  localparam int COUNT_DLLPS      = 1;
  localparam int COUNT_SETS       = 2;
  localparam int COUNT_SKP        = 3;
  localparam int COUNT_SYMBOLS    = 4;
  localparam int COUNT_LCRC       = 5;
  localparam int COUNT_DLLP_CRC   = 6;
  localparam int COUNT_FRAMING    = 7;
  localparam int COUNT_GAPS       = 10;
  localparam int COUNT_LINK_DOWNS = 11;

  // Error log codes
  localparam logic [7:0] ERROR_LCRC      = 8'd1;
  localparam logic [7:0] ERROR_DLLP_CRC  = 8'd2;
  localparam logic [7:0] ERROR_FRAMING   = 8'd3;
  localparam logic [7:0] ERROR_OVERSIZE  = 8'd4;
  localparam logic [7:0] ERROR_LINK_DOWN = 8'd5;
  localparam logic [7:0] ERROR_DROP      = 8'd6;

  function automatic logic [95:0] make_header(input logic [3:0] kind, input logic [10:0] length,
                                              input logic [15:0] info, input logic [15:0] aux,
                                              input logic [47:0] stamp);
    return {aux, stamp[47:32], stamp[31:0], kind, DIRECTION, length, info};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the stamp and type fields are read here
  function automatic logic [47:0] header_stamp(input logic [95:0] header);
    return header[79:32];
  endfunction

  function automatic logic [3:0] header_type(input logic [95:0] header);
    return header[31:28];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Input stage
  logic                 in_valid, in_flush;
  logic [5:0][47:0]     in_stamp;
  logic [4:0]           in_window;
  logic [4:0][2:0]      in_kind;
  logic [4:0]           in_first, in_last, in_body_valid;
  logic [4:0][31:0]     in_body_word;
  logic                 in_tlp_end;
  logic [2:0]           in_tlp_end_index;
  logic [4:0]           in_tlp_flags;
  logic [10:0]          in_tlp_body_words;
  logic [11:0]          in_tlp_sequence;
  logic [4:0][31:0]     in_dllp_word;
  logic [4:0]           in_dllp_crc_ok;
  logic [4:0][3:0]      in_os_kind;
  logic [127:0]         in_os_symbols;
  logic [15:0]          in_os_kflags;
  logic [12:0]          tlp_need;

  logic [48:0]          start_margin, end_margin;
  logic [4:0]           window_flags;

  // Find which symbol times fall inside the capture window
  always_comb begin
    start_margin = {1'b0, parse_stamp} - {1'b0, window_start};
    end_margin   = {1'b0, window_end} - {1'b0, parse_stamp};
    for (int k = 0; k < 5; k++) begin
      logic after_start, before_end;
      after_start = !start_margin[48]
                    || (&start_margin[48:3] && {1'b0, start_margin[2:0]} >= 4'(8 - k));
      before_end  = !window_end_valid
                    || (!end_margin[48] && (|end_margin[47:3] || {1'b0, end_margin[2:0]} > 4'(k)));
      window_flags[k] = (capture_open || window_end_valid) && after_start && before_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flush <= 1'b0;
    end else begin
      in_valid <= parse_valid;
      in_flush <= parse_flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) in_stamp[k] <= parse_stamp + 48'(k);
    in_window         <= window_flags;
    in_kind           <= parse_kind;
    in_first          <= parse_first;
    in_last           <= parse_last;
    in_body_valid     <= parse_body_valid;
    in_body_word      <= parse_body_word;
    in_tlp_end        <= parse_tlp_end;
    in_tlp_end_index  <= parse_tlp_end_index;
    in_tlp_flags      <= parse_tlp_flags;
    in_tlp_body_words <= parse_tlp_body_words;
    in_tlp_sequence   <= parse_tlp_sequence;
    in_dllp_word      <= parse_dllp_word;
    in_dllp_crc_ok    <= parse_dllp_crc_ok;
    in_os_kind        <= parse_os_kind;
    in_os_symbols     <= parse_os_symbols;
    in_os_kflags      <= parse_os_kflags;
    tlp_need          <= (13'd5 + 13'(truncate_words) > 13'(TLP_MAX_DATA))
                         ? 13'(TLP_MAX_DATA) : 13'd5 + 13'(truncate_words);
  end

  // Open record
  logic              rec_open, rec_admitted, rec_in_window;
  logic [2:0]        rec_type;
  logic [47:0]       rec_stamp;
  logic [15:0]       rec_symbols, rec_count;
  logic [14:0]       rec_skp;
  logic              rec_junk, rec_crc_error, rec_fixed;
  logic [1:0]        rec_entries, rec_phase;
  logic [2:0][31:0]  rec_pattern;
  logic [3:0]        rec_os_kind;
  logic              rec_os_long;
  logic [143:0]      rec_os_content;
  logic [10:0]       rec_body_index, rec_kept;
  logic [11:0]       rec_limit;

  // Element in progress, DLLP, ordered set or SKP set
  logic              elem_active, elem_joined, elem_skp, elem_in_window;
  logic [47:0]       elem_stamp;
  logic [4:0]        elem_symbols;

  // Drops, link events and bookkeeping
  logic              drop_pending;
  logic [47:0]       drop_stamp;
  logic [31:0]       drop_packets, drop_symbols;
  logic              flush_seen;
  logic [47:0]       next_stamp, last_stamp;

  // Closed record queue
  logic [QUEUE_DEPTH-1:0][95:0] queue;
  logic [2:0]                   queue_read, queue_tail;
  logic [APPEND_SLOTS-1:0]       queue_entry;
  logic [3:0]                   queue_count;
  logic [1:0]                   commit_count;
  logic [2:0]                   header_pending;

  // Comparisons and room computed once per cycle
  logic [14:0]        pattern_equal;
  logic [24:0]        word_equal;
  logic               ts_same;
  logic [3:0][5:0]    data_margin;
  logic [3:0]         header_margin, queue_margin;
  logic signed [15:0] data_room, data_left;
  logic signed [12:0] header_room;
  logic signed [4:0]  queue_room;

  // Working copies for one cycle
  logic              v_rec_open, v_rec_admitted, v_rec_in_window;
  logic [2:0]        v_rec_type;
  logic [3:0]        v_rec_code;
  logic [15:0]       v_rec_symbols, v_rec_count;
  logic [14:0]       v_rec_skp;
  logic              v_rec_junk, v_rec_crc_error, v_rec_fixed;
  logic [1:0]        v_rec_entries, v_rec_phase;
  logic [2:0][2:0]   v_pattern_source;
  logic [3:0]        v_rec_os_kind;
  logic              v_rec_os_long;
  logic [10:0]       v_rec_body_index, v_rec_kept;
  logic [11:0]       v_rec_limit;
  logic              v_tlp_ended;
  logic              v_elem_active, v_elem_joined, v_elem_skp, v_elem_in_window;
  logic [3:0]        v_elem_code;
  logic [4:0]        v_elem_symbols;
  logic              v_drop_pending;
  logic [3:0]        v_drop_code;
  logic [15:0]       v_drop_packets_at_gap, v_drop_symbols_at_gap;
  logic [15:0]       v_drop_packets_total, v_drop_symbols_total;
  logic              v_flush_seen;
  logic [47:0]       v_next_stamp, v_last_stamp;
  logic [47:0]       v_rec_stamp, v_elem_stamp, v_drop_stamp;
  logic [31:0]       v_drop_packets, v_drop_symbols;
  logic              v_os_load;

  logic [APPEND_SLOTS-1:0][95:0] v_append;
  logic [2:0]                    v_append_count;
  logic [15:0][31:0]             v_data;
  logic [4:0]                    v_data_count;
  logic [15:0]                   v_packets_add, v_symbols_add;
  logic [11:0][2:0]              v_increments;
  logic                          v_error_valid;
  logic [7:0]                    v_error_code;
  logic [47:0]                   v_error_stamp;
  logic [3:0]                    v_error_stamp_code;
  logic                          v_event_done;

  // Scratch
  logic        s_step_valid, s_first, s_last, s_idle, s_window, s_word0_fmt;
  logic [15:0] s_packets, s_symbols;
  logic [1:0]  s_need_kind;
  logic [5:0]  s_margin;
  logic [3:0]  s_records_used;
  logic [2:0]  s_source;
  logic        s_match_first, s_match_phase;
  logic [47:0] s_link_stamp, s_floor, s_base, s_horizon;
  logic        s_link_window, s_link_room, s_event_ready;
  logic [2:0]  s_kind;
  logic [3:0]  s_code;
  logic        s_close_before, s_close_after, s_extend, s_start, s_ts;
  logic [2:0]  s_start_type;
  logic [3:0]  s_start_code;
  logic        s_start_window;
  logic [12:0] s_need;
  logic [31:0] s_word, s_body;
  logic        s_gap, s_room, s_tlp_close;
  logic [3:0]  s_os_kind;
  logic [2:0]  s_flags;
  logic [2:0]  s_event;
  logic [95:0] s_slot;
  logic [3:0]  s_slot_code;

  // Records closed this cycle, by boundary, with their append slots
  logic [6:0][95:0] close_header;
  logic [6:0]       close_valid;
  logic [6:0][1:0]  close_slot;
  logic [4:0]       prim_valid;
  logic [4:0][31:0] prim_word;
  logic             gap_valid, ts_valid, link_valid;
  logic [1:0]       gap_slot, link_slot;
  logic [3:0]       gap_position;
  logic [2:0]       gap_index, prim_count, s_count;
  logic             own_gap;
  logic [4:0][31:0] ts_words, packed_words;
  logic [6:0][31:0] with_gap;
  logic [3:0]       gap_code;
  logic [6:0][3:0]  close_code;
  logic [APPEND_SLOTS-1:0][47:0] slot_stamp;
  logic [31:0]      gap_packets, gap_symbols;
  logic [95:0]      link_header;
  logic [47:0] v_watermark;
  logic [3:0]  v_queue_left;

  // Compare each DLLP word with the stored pattern and with earlier words of the block
  always_comb begin
    pattern_equal = '0;
    word_equal    = '0;
    for (int k = 0; k < 5; k++) begin
      for (int e = 0; e < 3; e++) pattern_equal[3 * k + e] = in_dllp_word[k] == rec_pattern[e];
      for (int i = 0; i < 5; i++)
        if (i < k) word_equal[5 * k + i] = in_dllp_word[k] == in_dllp_word[i];
    end
  end

  // Compare set content a cycle early. A content loaded in this cycle cannot meet the end of a
  // 16-symbol-time set in the block behind it, because that set needs 16 more symbol times.
  always_ff @(posedge clk) ts_same <= {parse_os_kflags, parse_os_symbols} == rec_os_content;

  // Room left this cycle ahead of its own records, kept small so each symbol time compares a few bits
  always_comb begin
    data_room   = 16'(data_free) - 16'(data_count) - 16'(RESERVE_DATA);
    header_room = 13'(header_free) - 13'(header_pending) - 13'(queue_count) - 13'(RESERVE_HEADERS) - 13'd1;
    queue_room  = 5'(QUEUE_DEPTH) - 5'(queue_count) + 5'(commit_count) - 5'd1;
    for (int n = 0; n < 4; n++) begin
      data_left = data_room - ((n == 3) ? 16'(tlp_need) : (n == 2) ? 16'd5 : (n == 1) ? 16'd3 : 16'd0);
      data_margin[n] = (data_left < 0) ? 6'h20 : (data_left > 31) ? 6'd31 : {1'b0, data_left[4:0]};
    end
    header_margin = (header_room < 0) ? 4'h8 : (header_room > 7) ? 4'd7 : {1'b0, header_room[2:0]};
    queue_margin  = (queue_room < 0) ? 4'h8 : (queue_room > 7) ? 4'd7 : {1'b0, queue_room[2:0]};
  end

  // Append slots rotate with the queue tail
  assign queue_tail = queue_read + queue_count[2:0];
  always_comb
    for (int b = 0; b < APPEND_SLOTS; b++) queue_entry[b] = queue_tail[2] ^ (2'(b) < queue_tail[1:0]);

  // Commit up to two closed records when the header queue has room
  always_comb begin
    commit_count = 2'd0;
    if (queue_count >= 4'd2 && 12'(header_free) >= 12'(header_pending) + 12'd2) commit_count = 2'd2;
    else if (queue_count >= 4'd1 && 12'(header_free) >= 12'(header_pending) + 12'd1) commit_count = 2'd1;
  end

  // Build the header of the open record as it stands, stamp left zero
  function automatic logic [95:0] record_header(
      input logic [2:0] kind, input logic [15:0] symbols, input logic [15:0] count,
      input logic [14:0] skp, input logic junk, input logic crc_error, input logic [1:0] entries,
      input logic [3:0] os_kind, input logic [10:0] kept, input logic [10:0] body_index, input logic tlp_ended,
      input logic long_set, input logic [4:0] flags, input logic [10:0] body_words,
      input logic [11:0] sequence_number);
    logic [4:0]  use_flags;
    logic [10:0] use_words;
    use_flags = tlp_ended ? flags : 5'b00101;
    use_words = tlp_ended ? body_words : body_index;
    case (kind)
      ST_IDLE: return make_header(REC_IDLE, 11'd3, {junk, skp}, symbols, 48'd0);
      ST_DLLP: return make_header(REC_DLLP, 11'd3 + 11'(entries), {crc_error, 13'd0, entries}, count, 48'd0);
      ST_OS:   return make_header(REC_OS, long_set ? 11'd8 : 11'd3, {12'd0, os_kind}, count, 48'd0);
      default: return make_header(REC_TLP, 11'd3 + kept, {use_flags[4:1], use_words > kept, use_words},
                                  {3'd0, use_flags[0], tlp_ended ? sequence_number : 12'd0}, 48'd0);
    endcase
  endfunction

  // Stamp for a source code
  function automatic logic [47:0] stamp_select(input logic [3:0] code, input logic [5:0][47:0] block_stamps,
                                               input logic [47:0] record, input logic [47:0] element,
                                               input logic [47:0] drop);
    case (code)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4: return block_stamps[code[2:0]];
      STAMP_RECORD:  return record;
      STAMP_ELEMENT: return element;
      default:       return drop;
    endcase
  endfunction

  function automatic logic [47:0] stamp_of(input logic [3:0] code);
    return stamp_select(code, in_stamp, rec_stamp, elem_stamp, drop_stamp);
  endfunction

  always_comb begin : process_block
    v_rec_open       = rec_open;
    v_rec_admitted   = rec_admitted;
    v_rec_in_window  = rec_in_window;
    v_rec_type       = rec_type;
    v_rec_code       = STAMP_RECORD;
    v_rec_symbols    = rec_symbols;
    v_rec_count      = rec_count;
    v_rec_skp        = rec_skp;
    v_rec_junk       = rec_junk;
    v_rec_crc_error  = rec_crc_error;
    v_rec_fixed      = rec_fixed;
    v_rec_entries    = rec_entries;
    v_rec_phase      = rec_phase;
    v_pattern_source = {3{PATTERN_KEPT}};
    v_rec_os_kind    = rec_os_kind;
    v_rec_os_long    = rec_os_long;
    v_rec_body_index = rec_body_index;
    v_rec_kept       = rec_kept;
    v_rec_limit      = rec_limit;
    v_tlp_ended      = 1'b0;
    v_os_load        = 1'b0;
    v_elem_active    = elem_active;
    v_elem_joined    = elem_joined;
    v_elem_skp       = elem_skp;
    v_elem_in_window = elem_in_window;
    v_elem_code      = STAMP_ELEMENT;
    v_elem_symbols   = elem_symbols;
    v_drop_pending   = drop_pending;
    v_drop_code      = STAMP_DROP;
    v_drop_packets_at_gap = 16'd0;
    v_drop_symbols_at_gap = 16'd0;
    v_drop_packets_total  = 16'd0;
    v_drop_symbols_total  = 16'd0;
    v_flush_seen     = flush_seen;
    v_next_stamp     = next_stamp;

    v_append_count = 3'd0;
    v_data_count   = 5'd0;
    v_increments   = '0;
    v_error_valid  = 1'b0;
    v_error_code   = 8'd0;
    v_error_stamp_code = 4'd0;
    v_event_done   = 1'b0;

    close_header = '0;
    close_code   = '0;
    close_valid  = '0;
    close_slot   = '0;
    prim_valid   = '0;
    prim_word    = '0;
    gap_valid    = 1'b0;
    gap_slot     = 2'd0;
    gap_position = 4'd0;
    gap_code     = STAMP_DROP;
    ts_valid     = 1'b0;
    gap_index    = 3'd0;
    prim_count   = 3'd0;
    s_count      = 3'd0;
    packed_words = '0;
    with_gap     = '0;
    ts_words     = '0;
    link_valid   = 1'b0;
    link_slot    = 2'd0;
    link_header  = '0;

    s_step_valid = 1'b0; s_first = 1'b0; s_last = 1'b0; s_idle = 1'b0; s_window = 1'b0;
    s_word0_fmt = 1'b0; s_kind = 3'd0; s_code = 4'd0; s_close_before = 1'b0;
    s_close_after = 1'b0; s_extend = 1'b0; s_start = 1'b0; s_ts = 1'b0; s_start_type = 3'd0;
    s_start_code = 4'd0; s_start_window = 1'b0; s_need = 13'd0; s_word = 32'd0; s_gap = 1'b0;
    s_body = 32'd0; s_room = 1'b0; s_tlp_close = 1'b0; s_os_kind = 4'd0;
    s_packets = 16'd0; s_symbols = 16'd0; s_need_kind = NEED_NONE; s_margin = 6'd0; s_records_used = 4'd0;
    s_event = 3'd0; s_source = 3'd0; s_match_first = 1'b0; s_match_phase = 1'b0; s_flags = 3'd0; s_slot = '0; s_slot_code = 4'd0;
    s_floor = 48'd0; s_link_stamp = 48'd0; s_base = 48'd0; s_horizon = 48'd0;
    s_link_window = 1'b0; s_event_ready = 1'b0; s_link_room = 1'b0;

    // Header of the record open at the start of the cycle
    close_header[0] = record_header(v_rec_type, v_rec_symbols, v_rec_count, v_rec_skp, v_rec_junk,
                                    v_rec_crc_error, v_rec_entries, v_rec_os_kind, v_rec_kept, v_rec_body_index,
                                    1'b0, v_rec_os_long, in_tlp_flags, in_tlp_body_words, in_tlp_sequence);
    close_code[0] = STAMP_RECORD;

    // Walk the five symbol times, then the flush step
    for (int k = 0; k < 6; k++) begin
      s_step_valid = (k < 5) ? in_valid : in_flush;
      s_kind       = (k < 5) ? in_kind[k] : ST_JUNK;
      s_first      = (k < 5) && in_first[k];
      s_last       = (k < 5) && in_last[k];
      s_code       = 4'((k < 5) ? k : 0);
      s_window     = (k < 5) && in_window[k];
      s_idle       = (k < 5) && (s_kind == ST_IDLE || s_kind == ST_JUNK);
      s_word       = (k < 5) ? in_dllp_word[k] : 32'd0;
      s_os_kind    = (k < 5) ? in_os_kind[k] : 4'd0;

      // Compare this DLLP with pattern entries 0 and phase, wherever they were taken from
      s_source      = v_pattern_source[0];
      s_match_first = (s_source == PATTERN_KEPT) ? pattern_equal[3 * (k % 5)]
                                                 : word_equal[5 * (k % 5) + int'(s_source)];
      s_source      = v_pattern_source[v_rec_phase];
      s_match_phase = (s_source == PATTERN_KEPT) ? pattern_equal[3 * (k % 5) + int'(v_rec_phase)]
                                                 : word_equal[5 * (k % 5) + int'(s_source)];
      s_ts           = 1'b0;
      s_close_before = 1'b0;
      s_close_after  = 1'b0;
      s_extend       = 1'b0;
      s_start        = 1'b0;
      s_tlp_close    = 1'b0;

      if (s_step_valid) begin
        if (k < 5) v_increments[COUNT_SYMBOLS] = v_increments[COUNT_SYMBOLS] + 3'd1;

        // Open an element that spans symbol times
        if (s_first && (s_kind == ST_DLLP || s_kind == ST_OS || s_kind == ST_SKP)) begin
          v_elem_active    = 1'b1;
          v_elem_skp       = s_kind == ST_SKP;
          v_elem_joined    = s_kind == ST_SKP && v_rec_open && v_rec_type == ST_IDLE;
          v_elem_code      = s_code;
          v_elem_in_window = s_window;
          v_elem_symbols   = 5'd0;
        end
        if ((s_kind == ST_DLLP || s_kind == ST_OS) && v_elem_active && k < 5 && v_elem_symbols != 5'h1F)
          v_elem_symbols = v_elem_symbols + 5'd1;

        // Decide whether the open record ends ahead of this symbol time
        if (s_first && v_rec_open) begin
          if (v_rec_type == ST_TLP || s_kind == ST_TLP) s_close_before = 1'b1;
          else if (s_idle || s_kind == ST_SKP)          s_close_before = v_rec_type != ST_IDLE;
          else if (s_kind == ST_DLLP)                   s_close_before = v_rec_type != ST_DLLP;
          else if (s_kind == ST_OS)                     s_close_before = v_rec_type != ST_OS;
        end
        if (s_last && s_kind == ST_DLLP && v_elem_active) begin
          if (v_rec_open && v_rec_type == ST_DLLP && !v_rec_crc_error && in_dllp_crc_ok[k]) begin
            if (v_rec_fixed) s_extend = s_match_phase;
            else             s_extend = s_match_first || v_rec_entries != 2'd3;
          end
          s_close_before = v_rec_open && !s_extend;
        end
        // A run of 16-symbol-time sets always started in an earlier cycle, so its content is in the register
        if (s_last && s_kind == ST_OS && v_elem_active) begin
          s_ts     = v_elem_symbols == 5'd16 && s_os_kind != OS_EIEOS;
          s_extend = v_rec_open && v_rec_type == ST_OS && v_rec_os_kind == s_os_kind && v_rec_os_long == s_ts
                     && (!s_ts || ts_same);
          s_close_before = v_rec_open && !s_extend;
        end

        // Take the TLP end that arrives with a flush
        if (k == 5) begin
          s_close_before = v_rec_open;
          if (in_tlp_end && !in_valid && v_rec_open && v_rec_type == ST_TLP) v_tlp_ended = 1'b1;
          close_header[6] = record_header(v_rec_type, v_rec_symbols, v_rec_count, v_rec_skp,
                                          v_rec_junk, v_rec_crc_error, v_rec_entries, v_rec_os_kind, v_rec_kept,
                                          v_rec_body_index, v_tlp_ended, v_rec_os_long, in_tlp_flags,
                                          in_tlp_body_words, in_tlp_sequence);
          close_code[6] = v_rec_code;
        end

        // Close the open record
        if (s_close_before) begin
          s_event   = (k == 5) ? 3'd6 : 3'(k);
          s_packets = (v_rec_type == ST_TLP) ? 16'd1 : (v_rec_type == ST_DLLP) ? v_rec_count : 16'd0;
          s_symbols = (v_rec_type != ST_TLP) ? v_rec_symbols
                    : v_tlp_ended ? 16'(in_tlp_body_words) + 16'd2 + 16'(in_tlp_flags[0])
                    : 16'(v_rec_body_index) + 16'd3;
          s_tlp_close = v_rec_type == ST_TLP;
          if (v_rec_admitted) begin
            close_valid[s_event] = 1'b1;
            close_slot[s_event]  = v_append_count[1:0];
            v_append_count = v_append_count + 3'd1;
          end else if (v_rec_in_window) begin
            v_drop_packets_total = v_drop_packets_total + s_packets;
            v_drop_symbols_total = v_drop_symbols_total + s_symbols;
          end
          v_rec_open = 1'b0;
        end

        // Count a TLP closed by a flush or cut
        if (s_tlp_close) begin
          s_flags = v_tlp_ended ? {in_tlp_flags[4], in_tlp_flags[2:1]} : 3'b010;
          v_increments[COUNT_TLPS]    = v_increments[COUNT_TLPS] + 3'd1;
          v_increments[COUNT_FRAMING] = v_increments[COUNT_FRAMING] + {2'd0, s_flags[1]};
          v_increments[COUNT_LCRC]    = v_increments[COUNT_LCRC] + {2'd0, s_flags[2]};
          if (!v_error_valid && (s_flags[2] || s_flags[1] || s_flags[0])) begin
            v_error_valid = 1'b1;
            v_error_code  = s_flags[0] ? ERROR_OVERSIZE : s_flags[1] ? ERROR_FRAMING : ERROR_LCRC;
            v_error_stamp_code = v_rec_code;
          end
        end

        // Start a record
        s_start_type   = s_kind;
        s_start_code   = s_code;
        s_start_window = s_window;
        s_need_kind    = NEED_NONE;
        if (s_first && s_idle && !(v_rec_open && v_rec_type == ST_IDLE)) begin
          s_start      = 1'b1;
          s_start_type = ST_IDLE;
        end
        if (s_first && s_kind == ST_TLP) begin
          s_start = 1'b1;
          s_need_kind = NEED_TLP;
        end
        if (s_last && (s_kind == ST_DLLP || s_kind == ST_OS) && v_elem_active && !s_extend) begin
          s_start        = 1'b1;
          s_start_code   = v_elem_code;
          s_start_window = v_elem_in_window;
          s_need_kind    = (s_kind == ST_DLLP) ? NEED_DLLP : s_ts ? NEED_TS : NEED_NONE;
        end

        // Admit the new record if it fits with the reserve behind it
        if (s_start) begin
          s_gap          = v_drop_pending;
          s_margin       = data_margin[s_need_kind];
          s_records_used = {1'b0, v_append_count} + {3'd0, s_gap};
          // One gap record per cycle at most, so a second one waits for a later admission. A TLP that
          // starts after symbol time 0 cannot end in this block, so it needs no append slot here.
          s_room = !s_margin[5] && 6'(v_data_count) + (s_gap ? 6'd2 : 6'd0) <= {1'b0, s_margin[4:0]}
                   && !header_margin[3] && s_records_used <= {1'b0, header_margin[2:0]}
                   && !queue_margin[3] && s_records_used <= {1'b0, queue_margin[2:0]}
                   && s_records_used + ((s_start_type == ST_TLP && k != 0) ? 4'd0 : 4'd1) <= 4'(APPEND_SLOTS)
                   && !(s_gap && gap_valid);
          v_rec_open      = 1'b1;
          v_rec_type      = s_start_type;
          v_rec_code      = s_start_code;
          v_rec_in_window = s_start_window;
          v_rec_admitted  = s_start_window && s_room;
          v_rec_symbols   = 16'd0;
          v_rec_count     = 16'd0;
          v_rec_skp       = 15'd0;
          v_rec_junk      = 1'b0;
          v_rec_crc_error = 1'b0;
          v_rec_fixed     = 1'b0;
          v_rec_entries   = 2'd0;
          v_rec_phase     = 2'd0;
          v_rec_body_index = 11'd0;
          v_rec_kept      = 11'd0;
          v_rec_limit     = 12'd0;
          if (s_start_window && s_room && s_gap) begin
            v_drop_packets_at_gap = v_drop_packets_total;
            v_drop_symbols_at_gap = v_drop_symbols_total;
            gap_valid      = 1'b1;
            gap_slot       = v_append_count[1:0];
            gap_position   = v_data_count[3:0];
            gap_index      = prim_count;
            gap_code       = v_drop_code;
            v_append_count = v_append_count + 3'd1;
            v_data_count   = v_data_count + 5'd2;
            v_drop_pending = 1'b0;
          end
          if (s_start_window && !s_room && !v_drop_pending) begin
            v_drop_pending = 1'b1;
            v_drop_code    = s_start_code;
            if (!v_error_valid) begin
              v_error_valid = 1'b1;
              v_error_code  = ERROR_DROP;
              v_error_stamp_code = s_start_code;
            end
          end
        end

        // Idle and junk symbol times
        if (s_idle && v_rec_open && v_rec_type == ST_IDLE) begin
          v_rec_symbols = v_rec_symbols + 16'd1;
          if (s_kind == ST_JUNK) v_rec_junk = 1'b1;
        end
        if (s_kind == ST_JUNK && k < 5) begin
          v_increments[COUNT_FRAMING] = v_increments[COUNT_FRAMING] + 3'd1;
          if (!v_error_valid) begin
            v_error_valid = 1'b1;
            v_error_code  = ERROR_FRAMING;
            v_error_stamp_code = s_code;
          end
        end

        // SKP ordered sets
        if (s_kind == ST_SKP && k < 5 && v_elem_active && v_elem_joined && v_rec_open)
          v_rec_symbols = v_rec_symbols + 16'd1;
        if (s_last && s_kind == ST_SKP) begin
          v_increments[COUNT_SKP] = v_increments[COUNT_SKP] + 3'd1;
          if (v_elem_joined && v_rec_open && v_rec_type == ST_IDLE) v_rec_skp = v_rec_skp + 15'd1;
        end

        // TLP symbol times and body words
        if (s_kind == ST_TLP && k < 5 && v_rec_open && v_rec_type == ST_TLP) begin
          v_rec_symbols = v_rec_symbols + 16'd1;
          if (in_body_valid[k]) begin
            s_body      = in_body_word[k];
            s_word0_fmt = s_body[29];
            if (v_rec_body_index == 11'd0)
              v_rec_limit = (s_word0_fmt ? 12'd4 : 12'd3) + 12'(truncate_words);
            if (12'(v_rec_body_index) < v_rec_limit) begin
              v_rec_kept = v_rec_kept + 11'd1;
              if (v_rec_admitted) begin
                prim_valid[k]    = 1'b1;
                prim_word[k]     = s_body;
                prim_count       = prim_count + 3'd1;
                v_data_count     = v_data_count + 5'd1;
              end
            end
            v_rec_body_index = v_rec_body_index + 11'd1;
          end
        end

        // DLLP at its last symbol time
        if (s_last && s_kind == ST_DLLP && v_elem_active) begin
          v_increments[COUNT_DLLPS] = v_increments[COUNT_DLLPS] + 3'd1;
          if (!in_dllp_crc_ok[k]) begin
            v_increments[COUNT_DLLP_CRC] = v_increments[COUNT_DLLP_CRC] + 3'd1;
            if (!v_error_valid) begin
              v_error_valid = 1'b1;
              v_error_code  = ERROR_DLLP_CRC;
              v_error_stamp_code = v_elem_code;
            end
          end
          v_rec_count   = v_rec_count + 16'd1;
          v_rec_symbols = v_rec_symbols + 16'(v_elem_symbols);
          if (!s_extend) begin
            v_rec_crc_error  = !in_dllp_crc_ok[k];
            v_pattern_source[0] = 3'(k);
            v_rec_entries    = 2'd1;
            if (v_rec_admitted) begin
              prim_valid[k]    = 1'b1;
              prim_word[k]     = s_word;
              prim_count       = prim_count + 3'd1;
              v_data_count     = v_data_count + 5'd1;
            end
          end else if (v_rec_fixed) begin
            v_rec_phase = (v_rec_phase + 2'd1 == v_rec_entries) ? 2'd0 : v_rec_phase + 2'd1;
          end else if (s_match_first) begin
            v_rec_fixed = 1'b1;
            v_rec_phase = (v_rec_entries == 2'd1) ? 2'd0 : 2'd1;
          end else begin
            v_pattern_source[v_rec_entries] = 3'(k);
            v_rec_entries = v_rec_entries + 2'd1;
            if (v_rec_admitted) begin
              prim_valid[k]    = 1'b1;
              prim_word[k]     = s_word;
              prim_count       = prim_count + 3'd1;
              v_data_count     = v_data_count + 5'd1;
            end
          end
          s_close_after = v_rec_crc_error;
        end

        // Ordered set at its last symbol time
        if (s_last && s_kind == ST_OS && v_elem_active) begin
          v_increments[COUNT_SETS] = v_increments[COUNT_SETS] + 3'd1;
          v_rec_count   = v_rec_count + 16'd1;
          v_rec_symbols = v_rec_symbols + 16'(v_elem_symbols);
          if (!s_extend) begin
            v_rec_os_kind = s_os_kind;
            v_rec_os_long = s_ts;
            v_os_load     = 1'b1;
            if (s_ts && v_rec_admitted) begin
              ts_valid     = 1'b1;
              v_data_count = v_data_count + 5'd5;
            end
          end
        end

        // End the element at its last symbol time
        if (s_last && (s_kind == ST_DLLP || s_kind == ST_OS || s_kind == ST_SKP)) v_elem_active = 1'b0;

        // Close a run at its length limit
        if (s_last && v_rec_open && v_rec_type != ST_TLP && v_rec_symbols >= 16'(RUN_LIMIT))
          s_close_after = 1'b1;

        // Close a TLP at its END or EDB
        if (k < 5 && in_tlp_end && in_tlp_end_index == 3'(k) && v_rec_open && v_rec_type == ST_TLP) begin
          v_tlp_ended   = 1'b1;
          s_close_after = 1'b1;
          v_increments[COUNT_TLPS]    = v_increments[COUNT_TLPS] + 3'd1;
          v_increments[COUNT_FRAMING] = v_increments[COUNT_FRAMING] + {2'd0, in_tlp_flags[2]};
          v_increments[COUNT_LCRC]    = v_increments[COUNT_LCRC] + {2'd0, in_tlp_flags[4]};
          if (!v_error_valid && (in_tlp_flags[4] || in_tlp_flags[2] || in_tlp_flags[1])) begin
            v_error_valid = 1'b1;
            v_error_code  = in_tlp_flags[1] ? ERROR_OVERSIZE : in_tlp_flags[2] ? ERROR_FRAMING : ERROR_LCRC;
            v_error_stamp_code = v_rec_code;
          end
        end

        // Snapshot the record header for a close after this symbol time or before the next
        if (k < 5) begin
          close_header[k + 1] = record_header(v_rec_type, v_rec_symbols, v_rec_count, v_rec_skp,
                                              v_rec_junk, v_rec_crc_error, v_rec_entries, v_rec_os_kind,
                                              v_rec_kept, v_rec_body_index, v_tlp_ended, v_rec_os_long,
                                              in_tlp_flags, in_tlp_body_words, in_tlp_sequence);
          close_code[k + 1] = v_rec_code;
        end

        // Close the record that ends with this symbol time
        if (s_close_after) begin
          s_packets = (v_rec_type == ST_TLP) ? 16'd1 : (v_rec_type == ST_DLLP) ? v_rec_count : 16'd0;
          s_symbols = (v_rec_type != ST_TLP) ? v_rec_symbols
                    : 16'(in_tlp_body_words) + 16'd2 + 16'(in_tlp_flags[0]);
          if (v_rec_admitted) begin
            close_valid[k + 1] = 1'b1;
            close_slot[k + 1]  = v_append_count[1:0];
            v_append_count = v_append_count + 3'd1;
          end else if (v_rec_in_window) begin
            v_drop_packets_total = v_drop_packets_total + s_packets;
            v_drop_symbols_total = v_drop_symbols_total + s_symbols;
          end
          v_rec_open = 1'b0;
        end

        // Drop any element cut by the flush
        if (k == 5) begin
          v_elem_active = 1'b0;
          v_flush_seen  = 1'b1;
        end
      end else if (k < 5) begin
        close_header[k + 1] = close_header[k];
        close_code[k + 1]   = close_code[k];
      end
    end

    if (in_valid) v_next_stamp = in_stamp[5];
    own_gap = 1'b0;

    // Resolve the stamps carried as source codes
    v_rec_stamp   = stamp_of(v_rec_code);
    v_elem_stamp  = stamp_of(v_elem_code);
    v_drop_stamp  = stamp_of(v_drop_code);
    v_error_stamp = stamp_of(v_error_stamp_code);

    // Fold this cycle's drops into the pending counts, split at a gap record
    if (!gap_valid) begin
      v_drop_packets_at_gap = v_drop_packets_total;
      v_drop_symbols_at_gap = v_drop_symbols_total;
    end
    v_drop_packets = drop_packets + 32'(v_drop_packets_at_gap);
    v_drop_symbols = drop_symbols + 32'(v_drop_symbols_at_gap);
    gap_packets    = v_drop_packets;
    gap_symbols    = v_drop_symbols;
    if (gap_valid) begin
      v_drop_packets = 32'(v_drop_packets_total - v_drop_packets_at_gap);
      v_drop_symbols = 32'(v_drop_symbols_total - v_drop_symbols_at_gap);
    end
    v_packets_add = v_drop_packets_total;
    v_symbols_add = v_drop_symbols_total;

    // Write link records once the flush has closed everything, in a cycle with no other record
    s_floor       = (last_stamp > watermark) ? last_stamp : watermark;
    s_link_stamp  = (event_stamp > s_floor) ? event_stamp : s_floor;
    s_link_window = (capture_open || window_end_valid) && s_link_stamp >= window_start
                    && (!window_end_valid || s_link_stamp < window_end);
    s_gap         = v_drop_pending;
    s_event_ready = event_valid && !event_done && v_append_count == 3'd0
                    && (event_is_up || (flush_seen && !rec_open && !v_rec_open));
    s_need        = {11'd0, s_gap, 1'b0};
    s_link_room   = 15'(data_free) >= 15'(data_count) + 15'(v_data_count) + 15'(s_need)
                    && 12'(header_free) >= 12'(header_pending) + 12'(queue_count) + 12'd2
                    && 5'(queue_count) - 5'(commit_count) + 5'd2 <= 5'(QUEUE_DEPTH);
    if (s_event_ready && s_link_room) begin
      if (!event_is_up && s_gap) begin
        gap_valid      = 1'b1;
        gap_slot       = 2'd0;
        gap_position   = v_data_count[3:0];
        gap_index      = prim_count;
        gap_code       = v_drop_code;
        v_append_count = 3'd1;
        v_data_count   = v_data_count + 5'd2;
        v_drop_pending = 1'b0;
        v_drop_packets = 32'd0;
        v_drop_symbols = 32'd0;
      end
      if (s_link_window) begin
        link_valid  = 1'b1;
        link_slot   = v_append_count[1:0];
        link_header = make_header(event_is_up ? REC_LINK_UP : REC_LINK_DOWN, 11'd3,
                                  event_is_up ? 16'd0 : {11'd0, event_cause}, 16'd0, 48'd0);
        v_append_count = v_append_count + 3'd1;
      end
      if (!event_is_up) begin
        v_flush_seen = 1'b0;
        if (!v_error_valid) begin
          v_error_valid = 1'b1;
          v_error_code  = ERROR_LINK_DOWN;
          v_error_stamp = s_link_stamp;
        end
      end
      v_event_done = 1'b1;
    end

    // Write the last gap record once the window has closed behind it
    s_base = link_up ? v_next_stamp : lagged_timebase;
    s_horizon = v_rec_open ? v_rec_stamp : (v_elem_active && !v_elem_skp) ? v_elem_stamp : s_base;
    if (v_drop_pending && !gap_valid && window_end_valid && s_horizon >= window_end
        && 15'(data_free) >= 15'(data_count) + 15'(v_data_count) + 15'd2
        && 12'(header_free) >= 12'(header_pending) + 12'(queue_count) + 12'(v_append_count) + 12'd1
        && 5'(queue_count) - 5'(commit_count) + 5'(v_append_count) + 5'd1 <= 5'(QUEUE_DEPTH)
        && v_append_count + 3'd1 <= 3'(APPEND_SLOTS)) begin
      gap_valid      = 1'b1;
      gap_slot       = v_append_count[1:0];
      gap_position   = v_data_count[3:0];
      gap_index      = prim_count;
      gap_code       = v_drop_code;
      v_append_count = v_append_count + 3'd1;
      v_data_count   = v_data_count + 5'd2;
      v_drop_pending = 1'b0;
      v_drop_packets = 32'd0;
      v_drop_symbols = 32'd0;
    end

    // Place the closed records in their append slots
    v_append  = '0;
    for (int j = 0; j < APPEND_SLOTS; j++) begin
      s_slot = '0;
      s_slot_code = 4'd0;
      for (int e = 0; e < 7; e++)
        if (close_valid[e] && close_slot[e] + queue_tail[1:0] == 2'(j)) begin
          s_slot      = s_slot | close_header[e];
          s_slot_code = s_slot_code | close_code[e];
        end
      if (gap_valid && gap_slot + queue_tail[1:0] == 2'(j)) begin
        s_slot      = s_slot | make_header(REC_GAP, 11'd5, 16'd0, 16'd0, 48'd0);
        s_slot_code = s_slot_code | gap_code;
      end
      if (link_valid && link_slot + queue_tail[1:0] == 2'(j)) begin
        s_slot      = s_slot | link_header;
        s_slot_code = s_slot_code | STAMP_LINK;
      end
      slot_stamp[j]  = (s_slot_code == STAMP_LINK) ? s_link_stamp : stamp_of(s_slot_code);
      s_slot[79:32]  = slot_stamp[j];
      v_append[j]    = s_slot;
    end
    v_last_stamp = (v_append_count == 3'd0) ? last_stamp
                   : slot_stamp[queue_tail[1:0] + 2'(v_append_count - 3'd1)];

    // Pack body and DLLP words, insert the gap words, then put any TS content ahead
    own_gap = gap_valid && ts_valid && gap_position == 4'd0;
    ts_words = {{16'd0, in_os_kflags}, in_os_symbols[31:0], in_os_symbols[63:32], in_os_symbols[95:64],
                in_os_symbols[127:96]};
    packed_words = '0;
    s_count = 3'd0;
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 5; j++)
        if (j <= k && prim_valid[k] && s_count == 3'(j)) packed_words[j] = packed_words[j] | prim_word[k];
      if (prim_valid[k]) s_count = s_count + 3'd1;
    end
    for (int j = 0; j < 7; j++) begin
      if (gap_valid && !own_gap && gap_index == 3'(j))              with_gap[j] = gap_packets;
      else if (gap_valid && !own_gap && gap_index + 3'd1 == 3'(j))  with_gap[j] = gap_symbols;
      else if (gap_valid && !own_gap && 3'(j) > gap_index + 3'd1)   with_gap[j] = packed_words[j - 2];
      else if (j < 5)                                               with_gap[j] = packed_words[j];
      else                                                          with_gap[j] = 32'd0;
    end
    v_data = '0;
    for (int j = 0; j < 12; j++) begin
      if (!ts_valid)     v_data[j] = (j < 7) ? with_gap[j] : 32'd0;
      else if (own_gap)  v_data[j] = (j == 0) ? gap_packets : (j == 1) ? gap_symbols
                                   : (j < 7) ? ts_words[j - 2] : packed_words[j - 7];
      else               v_data[j] = (j < 5) ? ts_words[j] : with_gap[j - 5];
    end

    // Hold the watermark at the oldest record not yet committed
    v_queue_left = queue_count - 4'(commit_count);
    if (event_valid && !event_done && !v_event_done && s_link_stamp < s_base) s_base = s_link_stamp;
    if (s_base < watermark) s_base = watermark;
    if (v_queue_left != 4'd0)        v_watermark = header_stamp(queue[queue_read + 3'(commit_count)]);
    else if (v_append_count != 3'd0) v_watermark = slot_stamp[queue_tail[1:0]];
    else if (v_drop_pending)         v_watermark = v_drop_stamp;
    else if (v_rec_open)             v_watermark = v_rec_stamp;
    else if (v_elem_active && !v_elem_skp) v_watermark = v_elem_stamp;
    else                             v_watermark = s_base;

    // Count gap and link-down records as they are committed
    for (int j = 0; j < 2; j++) begin
      if (2'(j) < commit_count) begin
        if (header_type(queue[queue_read + 3'(j)]) == REC_GAP)
          v_increments[COUNT_GAPS] = v_increments[COUNT_GAPS] + 3'd1;
        if (header_type(queue[queue_read + 3'(j)]) == REC_LINK_DOWN)
          v_increments[COUNT_LINK_DOWNS] = v_increments[COUNT_LINK_DOWNS] + 3'd1;
      end
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_open       <= 1'b0;
      rec_admitted   <= 1'b0;
      rec_in_window  <= 1'b0;
      rec_type       <= ST_IDLE;
      rec_stamp      <= 48'd0;
      rec_symbols    <= 16'd0;
      rec_count      <= 16'd0;
      rec_skp        <= 15'd0;
      rec_junk       <= 1'b0;
      rec_crc_error  <= 1'b0;
      rec_fixed      <= 1'b0;
      rec_entries    <= 2'd0;
      rec_phase      <= 2'd0;
      rec_body_index <= 11'd0;
      rec_kept       <= 11'd0;
      rec_limit      <= 12'd0;
      elem_active    <= 1'b0;
      elem_joined    <= 1'b0;
      elem_skp       <= 1'b0;
      elem_in_window <= 1'b0;
      elem_stamp     <= 48'd0;
      elem_symbols   <= 5'd0;
      drop_pending   <= 1'b0;
      drop_stamp     <= 48'd0;
      drop_packets   <= 32'd0;
      drop_symbols   <= 32'd0;
      flush_seen     <= 1'b0;
      next_stamp     <= 48'd0;
      last_stamp     <= 48'd0;
      queue_read     <= 3'd0;
      queue_count    <= 4'd0;
      header_pending <= 3'd0;
      header_write   <= 2'b00;
      data_count     <= 5'd0;
      watermark      <= 48'd0;
      event_done     <= 1'b0;
      idle           <= 1'b1;
      count_increments    <= '0;
      dropped_packets_add <= 16'd0;
      dropped_symbols_add <= 16'd0;
      error_valid    <= 1'b0;
      error_code     <= 8'd0;
      error_stamp    <= 48'd0;
    end else begin
      rec_open       <= v_rec_open;
      rec_admitted   <= v_rec_admitted;
      rec_in_window  <= v_rec_in_window;
      rec_type       <= v_rec_type;
      rec_stamp      <= v_rec_stamp;
      rec_symbols    <= v_rec_symbols;
      rec_count      <= v_rec_count;
      rec_skp        <= v_rec_skp;
      rec_junk       <= v_rec_junk;
      rec_crc_error  <= v_rec_crc_error;
      rec_fixed      <= v_rec_fixed;
      rec_entries    <= v_rec_entries;
      rec_phase      <= v_rec_phase;
      rec_body_index <= v_rec_body_index;
      rec_kept       <= v_rec_kept;
      rec_limit      <= v_rec_limit;
      elem_active    <= v_elem_active;
      elem_joined    <= v_elem_joined;
      elem_skp       <= v_elem_skp;
      elem_in_window <= v_elem_in_window;
      elem_stamp     <= v_elem_stamp;
      elem_symbols   <= v_elem_symbols;
      drop_pending   <= v_drop_pending;
      drop_stamp     <= v_drop_stamp;
      drop_packets   <= v_drop_packets;
      drop_symbols   <= v_drop_symbols;
      flush_seen     <= v_flush_seen;
      next_stamp     <= v_next_stamp;
      last_stamp     <= v_last_stamp;
      queue_read     <= queue_read + 3'(commit_count);
      queue_count    <= queue_count - 4'(commit_count) + 4'(v_append_count);
      header_pending <= 3'(commit_count);
      header_write   <= {commit_count == 2'd2, commit_count != 2'd0};
      data_count     <= v_data_count;
      watermark      <= v_watermark;
      event_done     <= v_event_done;
      idle           <= !v_rec_open && !v_elem_active && !v_drop_pending && !v_flush_seen
                        && v_queue_left == 4'd0 && v_append_count == 3'd0;
      count_increments    <= v_increments;
      dropped_packets_add <= v_packets_add;
      dropped_symbols_add <= v_symbols_add;
      error_valid    <= v_error_valid;
      error_code     <= v_error_code;
      error_stamp    <= v_error_stamp;
    end
  end

  // Wide registers without reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++)
      if (v_pattern_source[e] != PATTERN_KEPT) rec_pattern[e] <= in_dllp_word[v_pattern_source[e]];
    rec_os_kind    <= v_rec_os_kind;
    rec_os_long    <= v_rec_os_long;
    if (v_os_load) rec_os_content <= {in_os_kflags, in_os_symbols};
    data_words     <= v_data;
    header_words[0] <= queue[queue_read];
    header_words[1] <= queue[queue_read + 3'd1];
    // Slot b always lands in an entry whose low index bits are b
    for (int b = 0; b < APPEND_SLOTS; b++)
      if (3'(2'(2'(b) - queue_tail[1:0])) < v_append_count)
        queue[{queue_entry[b], 2'(b)}] <= v_append[b];
  end

endmodule
