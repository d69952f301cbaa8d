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

  // Block scan and its element tracking
  logic [4:0][4:0]   scan_length;
  logic [4:0][2:0]   scan_origin;
  logic [4:0]        scan_origin_window;
  logic              scan_ts_end;
  logic [4:0]        scan_window;
  logic [4:0]        carried_length;
  logic              carried_window;
  logic [47:0]       carried_stamp;
  logic [9:0]        scan_word_equal;

  compressor_scan scan (
    .clk, .rst_n,
    .parse_valid, .parse_flush, .parse_stamp, .parse_kind, .parse_first, .parse_last,
    .parse_dllp_word, .parse_os_kind,
    .capture_open, .window_start, .window_end_valid, .window_end,
    .window_flags(scan_window),
    .element_length(scan_length),
    .element_origin(scan_origin),
    .element_origin_window(scan_origin_window),
    .ts_end(scan_ts_end),
    .carried_length, .carried_window, .carried_stamp,
    .word_equal(scan_word_equal)
  );

  // Input stage
  logic              in_valid, in_flush;
  logic [47:0]       in_stamp;
  logic [4:0]        in_window;
  logic [4:0][2:0]   in_kind;
  logic [4:0]        in_first, in_last, in_body_valid;
  logic [4:0][31:0]  in_body_word;
  logic              in_tlp_end;
  logic [2:0]        in_tlp_end_index;
  logic [4:0]        in_tlp_flags;
  logic [10:0]       in_tlp_body_words;
  logic [11:0]       in_tlp_sequence;
  logic [4:0][31:0]  in_dllp_word;
  logic [4:0]        in_dllp_crc_ok;
  logic [4:0][3:0]   in_os_kind;
  logic [127:0]      in_os_symbols;
  logic [15:0]       in_os_kflags;
  logic [4:0][4:0]   in_length;
  logic [4:0][2:0]   in_origin;
  logic [4:0]        in_origin_window;
  logic [4:0]        in_carried_length;
  logic              in_carried_window;
  logic [47:0]       in_carried_stamp;
  logic              in_ts_same;
  logic [9:0]        in_word_equal;

  logic [143:0]      ts_content;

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
    in_stamp          <= parse_stamp;
    in_window         <= scan_window;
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
    in_length         <= scan_length;
    in_origin         <= scan_origin;
    in_origin_window  <= scan_origin_window;
    in_carried_length <= carried_length;
    in_carried_window <= carried_window;
    in_carried_stamp  <= carried_stamp;
    in_word_equal     <= scan_word_equal;

    // Compare set content with the previous 16-symbol-time set. Equal sets extend a run, and a set
    // that starts a run loads its own content, so the register always holds the open run's content.
    in_ts_same <= {parse_os_kflags, parse_os_symbols} == ts_content;
    if (parse_valid && scan_ts_end) ts_content <= {parse_os_kflags, parse_os_symbols};
  end

  // Run decisions
  logic              walk_valid, walk_flush;
  logic [5:0]        walk_close;
  logic [5:0][2:0]   walk_close_record;
  logic [5:0][5:0]   walk_close_end;
  logic [5:0]        walk_close_ended;
  logic [4:0]        walk_start;
  logic [4:0][2:0]   walk_start_type;
  logic [4:0][5:0]   walk_start_position;
  logic [4:0][2:0]   walk_start_stamp;
  logic [4:0]        walk_start_window;
  logic [4:0]        walk_start_ts;
  logic [4:0]        walk_extend, walk_append, walk_junk, walk_skp_joined;
  logic [4:0][2:0]   walk_owner;
  logic [15:0]       walk_carried_symbols;
  logic              walk_carried_open;
  logic [2:0]        walk_carried_type;
  logic              walk_end_open;
  logic [2:0]        walk_end_record;
  logic              walk_end_element;

  compressor_walk walk (
    .clk, .rst_n,
    .in_valid, .in_flush, .in_kind, .in_first, .in_last, .in_dllp_word, .in_dllp_crc_ok, .in_os_kind,
    .in_tlp_end, .in_tlp_end_index, .in_length, .in_origin, .in_origin_window, .in_window,
    .in_carried_length, .in_carried_window, .in_ts_same, .in_word_equal,
    .next_dllp_word(parse_dllp_word),
    .out_valid(walk_valid),
    .out_flush(walk_flush),
    .close(walk_close),
    .close_record(walk_close_record),
    .close_end(walk_close_end),
    .close_ended(walk_close_ended),
    .start(walk_start),
    .start_type(walk_start_type),
    .start_position(walk_start_position),
    .start_stamp(walk_start_stamp),
    .start_window(walk_start_window),
    .start_ts(walk_start_ts),
    .extend(walk_extend),
    .append(walk_append),
    .junk(walk_junk),
    .skp_joined(walk_skp_joined),
    .owner(walk_owner),
    .carried_symbols(walk_carried_symbols),
    .carried_open(walk_carried_open),
    .carried_type(walk_carried_type),
    .end_open(walk_end_open),
    .end_record(walk_end_record),
    .end_element(walk_end_element)
  );

  // Block contents delayed to the field stage
  logic [47:0]       walk_stamp;
  logic [4:0][2:0]   walk_kind;
  logic [4:0]        walk_last, walk_body_valid;
  logic [4:0][31:0]  walk_body_word;
  logic [4:0]        walk_tlp_flags;
  logic [10:0]       walk_tlp_body_words;
  logic [11:0]       walk_tlp_sequence;
  logic [4:0][31:0]  walk_dllp_word;
  logic [4:0]        walk_dllp_crc_ok;
  logic [4:0][3:0]   walk_os_kind;
  logic [127:0]      walk_os_symbols;
  logic [15:0]       walk_os_kflags;
  logic [4:0][2:0]   walk_origin;
  logic [47:0]       walk_carried_stamp;

  always_ff @(posedge clk) begin
    walk_stamp          <= in_stamp;
    walk_kind           <= in_kind;
    walk_last           <= in_last;
    walk_body_valid     <= in_body_valid;
    walk_body_word      <= in_body_word;
    walk_tlp_flags      <= in_tlp_flags;
    walk_tlp_body_words <= in_tlp_body_words;
    walk_tlp_sequence   <= in_tlp_sequence;
    walk_dllp_word      <= in_dllp_word;
    walk_dllp_crc_ok    <= in_dllp_crc_ok;
    walk_os_kind        <= in_os_kind;
    walk_os_symbols     <= in_os_symbols;
    walk_os_kflags      <= in_os_kflags;
    walk_origin         <= in_origin;
    walk_carried_stamp  <= in_carried_stamp;
  end

  // Record fields
  logic              field_valid, field_flush, field_carried_open;
  logic [5:0]        field_closes;
  logic [5:0][2:0]   field_end_boundary;
  logic [5:0]        field_window;
  logic [5:0][95:0]  field_header;
  logic [5:0][15:0]  field_drop_packets, field_drop_symbols;
  logic [5:0][3:0]   field_words;
  logic [4:0][4:0]   field_words_before;
  logic [4:0][2:0]   field_starts_before;
  logic [4:0]        field_start;
  logic [4:0][1:0]   field_need;
  logic [4:0]        field_start_ts;
  logic [4:0][2:0]   field_owner;
  logic [4:0]        field_prim;
  logic [4:0][31:0]  field_prim_word;
  logic [127:0]      field_ts_symbols;
  logic [15:0]       field_ts_kflags;
  logic              field_end_open;
  logic [2:0]        field_end_record;
  logic              field_horizon_open;
  logic [47:0]       field_horizon, field_next_stamp;
  logic [11:0][2:0]  field_increments;
  logic              field_error_valid;
  logic [7:0]        field_error_code;
  logic [47:0]       field_error_stamp;

  compressor_fields #(.DIRECTION(DIRECTION)) fields (
    .clk, .rst_n,
    .walk_valid, .walk_flush, .walk_close, .walk_close_record, .walk_close_end, .walk_close_ended,
    .walk_start, .walk_start_type, .walk_start_position, .walk_start_stamp, .walk_start_window,
    .walk_start_ts, .walk_extend, .walk_append, .walk_junk, .walk_skp_joined, .walk_owner,
    .walk_carried_symbols, .walk_carried_open, .walk_carried_type, .walk_end_open, .walk_end_record,
    .walk_end_element,
    .walk_stamp, .walk_kind, .walk_last, .walk_body_valid, .walk_body_word, .walk_tlp_flags,
    .walk_tlp_body_words, .walk_tlp_sequence, .walk_dllp_word, .walk_dllp_crc_ok, .walk_os_kind,
    .walk_os_symbols, .walk_os_kflags, .walk_origin, .walk_carried_stamp, .truncate_words,
    .field_valid, .field_flush, .field_carried_open, .field_closes, .field_end_boundary, .field_window,
    .field_header, .field_drop_packets, .field_drop_symbols, .field_words, .field_words_before,
    .field_starts_before, .field_start, .field_need,
    .field_start_ts, .field_owner, .field_prim, .field_prim_word, .field_ts_symbols, .field_ts_kflags,
    .field_end_open, .field_end_record, .field_horizon_open, .field_horizon, .field_next_stamp,
    .field_increments, .field_error_valid, .field_error_code, .field_error_stamp
  );

  // Keep the open run and pending drops visible under their former names. The top-level testbench
  // prints them when it times out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rec_open, drop_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  assign rec_open = walk_end_open;

  // Admission, drops and record FIFO writes
  compressor_records #(.DIRECTION(DIRECTION)) records (
    .clk, .rst_n,
    .field_valid, .field_flush, .field_carried_open, .field_closes, .field_end_boundary, .field_window,
    .field_header, .field_drop_packets, .field_drop_symbols, .field_words, .field_words_before,
    .field_starts_before, .field_start, .field_need,
    .field_start_ts, .field_owner, .field_prim, .field_prim_word, .field_ts_symbols, .field_ts_kflags,
    .field_end_open, .field_end_record, .field_horizon_open, .field_horizon, .field_next_stamp,
    .field_increments, .field_error_valid, .field_error_code, .field_error_stamp,
    .truncate_words, .capture_open, .window_start, .window_end_valid, .window_end, .link_up,
    .lagged_timebase, .event_valid, .event_is_up, .event_cause, .event_stamp, .event_done,
    .header_write, .header_words, .data_count, .data_words, .watermark, .data_free, .header_free,
    .pipeline_busy(in_valid || in_flush || walk_valid || walk_flush),
    .idle, .drops_pending(drop_pending), .count_increments, .dropped_packets_add, .dropped_symbols_add,
    .error_valid, .error_code, .error_stamp
  );

endmodule
