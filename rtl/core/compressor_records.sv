// Compressor admission and record FIFO writes
module compressor_records
  import analyzer_pkg::*;
#(
  parameter logic DIRECTION = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // records of the block
  input  logic              field_valid,
  input  logic              field_flush,
  input  logic              field_carried_open,
  input  logic [5:0]        field_closes,
  input  logic [5:0][2:0]   field_end_boundary,
  input  logic [5:0]        field_window,
  input  logic [5:0][95:0]  field_header,
  input  logic [5:0][15:0]  field_drop_packets,
  input  logic [5:0][15:0]  field_drop_symbols,
  input  logic [5:0][3:0]   field_words,
  input  logic [4:0][4:0]   field_words_before,
  input  logic [4:0][2:0]   field_starts_before,
  input  logic [4:0]        field_start,
  input  logic [4:0][1:0]   field_need,
  input  logic [4:0]        field_start_ts,
  input  logic [4:0][2:0]   field_owner,
  input  logic [4:0]        field_prim,
  input  logic [4:0][31:0]  field_prim_word,
  input  logic [127:0]      field_ts_symbols,
  input  logic [15:0]       field_ts_kflags,
  input  logic              field_end_open,
  input  logic [2:0]        field_end_record,
  input  logic              field_horizon_open,
  input  logic [47:0]       field_horizon,
  input  logic [47:0]       field_next_stamp,
  input  logic [11:0][2:0]  field_increments,
  input  logic              field_error_valid,
  input  logic [7:0]        field_error_code,
  input  logic [47:0]       field_error_stamp,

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
  input  logic              pipeline_busy,
  output logic              idle,
  output logic              drops_pending,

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
  localparam int CARRIED         = 5;

  // Largest data part of a TLP, for admission
  localparam logic [1:0] NEED_TLP  = 2'd3;

  // Counter positions in count_increments
  localparam int COUNT_GAPS       = 10;
  localparam int COUNT_LINK_DOWNS = 11;

  // Error log codes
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

  logic block;
  assign block = field_valid || field_flush;

  // Admission state carried across blocks
  logic              carried_admitted;

  // Drops, link events and bookkeeping
  logic              drop_pending;
  logic [47:0]       drop_stamp, drop_stamp_now;
  logic              drop_taken;
  logic [2:0]        drop_taken_start;
  logic              flush_seen;
  logic [47:0]       next_stamp, last_stamp;
  logic [12:0]       tlp_need;

  assign drops_pending = drop_pending;

  always_ff @(posedge clk)
    tlp_need <= (13'd5 + 13'(truncate_words) > 13'(TLP_MAX_DATA)) ? 13'(TLP_MAX_DATA) : 13'd5 + 13'(truncate_words);

  // Horizon of the last block, kept through cycles without one
  logic              hold_open, open_after;
  logic [47:0]       hold_stamp;

  // Placement stage registers
  logic [2:0]        append_count;
  logic [4:0]        v_data_count;
  logic              place_valid;
  logic [2:0]        place_appends;
  logic [5:0][95:0]  place_header;
  logic [5:0]        place_header_valid;
  logic [5:0][1:0]   place_header_slot;
  logic              place_gap_valid;
  logic [1:0]        place_gap_slot;
  logic [2:0]        place_gap_index;
  logic              place_gap_taken;
  logic [2:0]        place_gap_start;
  logic [47:0]       place_gap_held;
  logic [5:0]        place_dropped, place_dropped_early;
  logic              place_gap_all;
  logic [5:0][15:0]  place_drop_packets, place_drop_symbols;
  logic              place_link_valid;
  logic [1:0]        place_link_slot;
  logic [95:0]       place_link_header;
  logic [4:0]        place_prim_valid;
  logic [4:0][31:0]  place_prim_word;
  logic              place_ts_valid;
  logic [127:0]      place_ts_symbols;
  logic [15:0]       place_ts_kflags;
  logic [4:0]        place_words;
  logic              place_drop_pending;
  logic              place_hold;
  logic [47:0]       place_hold_stamp;
  logic [47:0]       place_next_stamp;
  logic              place_quiet;
  logic [11:0][2:0]  place_increments;

  // Take the stamp of a first dropped record from the placement stage's copy of the headers, a cycle
  // after the admission that chose it, so that the 48-bit choice does not follow the admission
  assign drop_stamp_now = drop_taken ? header_stamp(place_header[drop_taken_start]) : drop_stamp;

  // Closed record queue
  logic [QUEUE_DEPTH-1:0][95:0] queue;
  logic [2:0]                   queue_read, queue_tail;
  logic [APPEND_SLOTS-1:0]      queue_entry;
  logic [3:0]                   queue_count;
  logic [1:0]                   commit_count;
  logic [2:0]                   header_pending;

  // Commit up to two closed records when the header queue has room
  always_comb begin
    commit_count = 2'd0;
    if (queue_count >= 4'd2 && 12'(header_free) >= 12'(header_pending) + 12'd2) commit_count = 2'd2;
    else if (queue_count >= 4'd1 && 12'(header_free) >= 12'(header_pending) + 12'd1) commit_count = 2'd1;
  end

  // Room bases, registered a cycle ahead. Words written at the last edge are taken off here because
  // data_free shows them a cycle late, and space freed meanwhile is only seen a cycle later.
  logic signed [7:0] data_base [4];
  logic signed [7:0] header_base;

  function automatic logic signed [7:0] clamp(input logic signed [16:0] value);
    return (value < -17'sd8) ? -8'sd8 : (value > 17'sd100) ? 8'sd100 : 8'(value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) data_base[n] <= -8'sd8;
      header_base <= -8'sd8;
    end else begin
      for (int n = 0; n < 4; n++)
        data_base[n] <= clamp(17'(data_free) - 17'(data_count) - 17'(v_data_count) - 17'(RESERVE_DATA)
                              - ((n == 3) ? 17'(tlp_need) : (n == 2) ? 17'd5 : (n == 1) ? 17'd3 : 17'd0));
      header_base <= clamp(17'(header_free) - 17'(header_pending) - 17'(queue_count) - 17'(append_count)
                           - 17'(RESERVE_HEADERS) - 17'd1);
    end
  end

  // Room left ahead of this block's records, with the placement stage's records counted as written
  logic [3:0]         header_margin, queue_margin;
  logic signed [7:0]  data_left, header_left;
  logic signed [4:0]  queue_room;

  always_comb begin
    data_left     = data_base[0] - 8'(place_words);
    header_left   = header_base - 8'(place_appends);
    queue_room    = 5'(QUEUE_DEPTH) - 5'(queue_count) + 5'(commit_count) - 5'(place_appends) - 5'd1;
    header_margin = (header_left < 0) ? 4'h8 : (header_left > 7) ? 4'd7 : {1'b0, header_left[2:0]};
    queue_margin  = (queue_room < 0) ? 4'h8 : (queue_room > 7) ? 4'd7 : {1'b0, queue_room[2:0]};
  end

  function automatic logic [2:0] ones(input logic [4:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 5; i++) count = count + 3'(bits[i]);
    return count;
  endfunction

  // Room checks for each start, with and without a gap record ahead of it. Records started earlier in
  // the block count as written even if they were dropped, which keeps the checks independent. The
  // fields stage sums the earlier starts.
  //
  // The data check compares the placement stage's words, which come from the last admission, with a
  // threshold made from the other registers, so that they meet only at the last compare. Both
  // outcomes of the carried record's admission are checked and one is chosen at the end.
  logic [4:0] fit_plain, fit_gap;
  logic       carried_append;

  always_comb begin : room
    logic [5:0]        s_words;
    logic [3:0]        s_used;
    logic signed [8:0] s_threshold;
    logic [1:0]        s_fit;
    carried_append = field_carried_open && field_closes[CARRIED] && carried_admitted;
    for (int r = 0; r < 5; r++) begin
      for (int g = 0; g < 2; g++) begin
        for (int c = 0; c < 2; c++) begin
          s_words = 6'(field_words_before[r]) + 6'(2 * g)
                    + ((c == 1 && field_carried_open) ? 6'(field_words[CARRIED]) : 6'd0);
          s_used  = 4'(field_starts_before[r]) + 4'(g)
                    + ((c == 1 && field_carried_open && field_closes[CARRIED]) ? 4'd1 : 4'd0);
          s_threshold = 9'(data_base[field_need[r]]) - $signed({3'd0, s_words});
          s_fit[c] = s_words <= 6'd31 && $signed({4'd0, place_words}) <= s_threshold
                     && !header_margin[3] && s_used <= {1'b0, header_margin[2:0]}
                     && !queue_margin[3] && s_used <= {1'b0, queue_margin[2:0]}
                     && s_used + ((field_need[r] == NEED_TLP && r != 0) ? 4'd0 : 4'd1) <= 4'(APPEND_SLOTS);
        end
        if (g == 0) fit_plain[r] = s_fit[carried_admitted];
        else        fit_gap[r]   = s_fit[carried_admitted];
      end
    end
  end

  // Admit in order, with one gap record per block at most, so a second one waits for a later admission
  logic [5:0]        admitted;
  logic              a_pending, a_gap, a_drop_new, a_gap_new;
  logic [2:0]        a_gap_start, a_drop_start;

  always_comb begin : admission
    logic s_room;
    s_room       = 1'b0;
    a_pending    = drop_pending;
    a_gap        = 1'b0;
    a_gap_start  = 3'd0;
    a_gap_new    = 1'b0;
    a_drop_new   = 1'b0;
    a_drop_start = 3'd0;
    admitted     = '0;
    admitted[CARRIED] = carried_admitted;
    for (int r = 0; r < 5; r++) begin
      if (field_start[r]) begin
        s_room = a_pending ? fit_gap[r] && !a_gap : fit_plain[r];
        admitted[r] = field_window[r] && s_room;
        if (admitted[r] && a_pending) begin
          a_gap       = 1'b1;
          a_gap_start = 3'(r);
          a_gap_new   = a_drop_new;
          a_pending   = 1'b0;
          a_drop_new  = 1'b0;
        end
        if (field_window[r] && !s_room && !a_pending) begin
          a_pending    = 1'b1;
          a_drop_new   = 1'b1;
          a_drop_start = 3'(r);
        end
      end
    end
  end

  // Place the block's records, words and gap from the admission results
  logic [5:0]        appended;
  logic [5:0][1:0]   slot;
  logic [4:0]        prim_valid;
  logic [2:0]        a_appends, a_gap_index;
  logic [1:0]        a_gap_slot;
  logic [4:0]        a_words;
  logic              a_ts;

  always_comb begin : arrange
    logic [2:0] s_slot;
    for (int x = 0; x < 5; x++) begin
      prim_valid[x] = 1'b0;
      for (int r = 0; r < 6; r++)
        if (field_owner[x] == 3'(r) && admitted[r] && field_prim[x]) prim_valid[x] = 1'b1;
    end
    appended = '0;
    appended[CARRIED] = carried_append;
    slot = '0;
    s_slot = {2'd0, carried_append};
    a_gap_slot  = 2'd0;
    a_gap_index = 3'd0;
    a_ts = 1'b0;
    for (int r = 0; r < 5; r++) begin
      if (a_gap && a_gap_start == 3'(r)) begin
        a_gap_slot  = s_slot[1:0];
        a_gap_index = ones(prim_valid & 5'((1 << r) - 1));
        s_slot = s_slot + 3'd1;
      end
      if (field_start[r] && admitted[r] && field_closes[r]) begin
        appended[r] = 1'b1;
        slot[r]     = s_slot[1:0];
        s_slot      = s_slot + 3'd1;
      end
      if (field_start[r] && admitted[r] && field_start_ts[r] && field_valid) a_ts = 1'b1;
    end
    a_appends = s_slot;
    a_words   = 5'(ones(prim_valid)) + (a_ts ? 5'd5 : 5'd0) + (a_gap ? 5'd2 : 5'd0);
  end

  // Mark the dropped records and those ahead of the gap record, counted in the placement stage
  logic [5:0] dropped, dropped_early;
  always_comb
    for (int r = 0; r < 6; r++) begin
      dropped[r]       = block && field_closes[r] && !admitted[r] && field_window[r];
      dropped_early[r] = dropped[r] && field_end_boundary[r] <= a_gap_start;
    end

  // Link records, the window-end gap and the record stage's state
  logic              v_gap;
  logic [1:0]        v_gap_slot;
  logic [2:0]        v_gap_index;
  logic [2:0]        v_appends;
  logic [4:0]        v_words;
  logic              v_pending, v_event_done, v_flush_seen, v_link;
  logic [1:0]        v_link_slot;
  logic [95:0]       v_link_header;
  logic [47:0]       v_next_stamp, v_horizon;
  logic              v_gap_taken;
  logic              v_gap_all;
  logic              v_open, v_horizon_open;
  logic [47:0]       s_link_stamp;
  logic              s_link_window, s_event_ready, s_link_room, s_end_gap_room;

  // Stamp a link record with the latest of the event, the last record and the watermark. The three
  // compares and the window checks of all three stamps run side by side.
  logic link_from_event, link_from_last, event_in_window, last_in_window, mark_in_window;

  function automatic logic in_window(input logic [47:0] stamp, input logic open, input logic [47:0] first,
                                     input logic end_valid, input logic [47:0] last);
    return open && stamp >= first && (!end_valid || stamp < last);
  endfunction

  always_comb begin
    link_from_last  = last_stamp > watermark;
    link_from_event = link_from_last ? event_stamp > last_stamp : event_stamp > watermark;
    event_in_window = in_window(event_stamp, capture_open || window_end_valid, window_start, window_end_valid, window_end);
    last_in_window  = in_window(last_stamp, capture_open || window_end_valid, window_start, window_end_valid, window_end);
    mark_in_window  = in_window(watermark, capture_open || window_end_valid, window_start, window_end_valid, window_end);
  end

  always_comb begin : bookkeeping
    v_gap        = a_gap;
    v_gap_slot   = a_gap_slot;
    v_gap_index  = a_gap_index;
    v_appends    = a_appends;
    v_words      = a_words;
    v_pending    = a_pending;
    v_event_done = 1'b0;
    v_flush_seen = flush_seen || field_flush;
    v_link       = 1'b0;
    v_link_slot  = 2'd0;
    v_link_header = '0;
    v_open       = field_end_open;

    v_gap_all    = 1'b0;

    // Carry the next stamp and the gap record's stamp
    v_next_stamp = block ? field_next_stamp : next_stamp;
    v_gap_taken  = a_gap_new;

    // Oldest stamp that can still reach a record after this block
    if (block) begin
      v_horizon_open = field_horizon_open;
      v_horizon      = field_horizon;
    end else begin
      v_horizon_open = hold_open;
      v_horizon      = hold_stamp;
      v_open         = open_after;
    end

    // Write link records once the flush has closed everything, in a cycle without a block. The gap
    // and link records may take the reserve.
    s_link_stamp  = link_from_event ? event_stamp : link_from_last ? last_stamp : watermark;
    s_link_window = link_from_event ? event_in_window : link_from_last ? last_in_window : mark_in_window;
    s_event_ready = event_valid && !event_done && !block && !(place_valid && place_appends != 3'd0)
                    && (event_is_up || (flush_seen && !open_after));
    s_link_room   = data_left >= 0 && header_left >= -8'sd2
                    && 5'(queue_count) - 5'(commit_count) + 5'(place_appends) + 5'd2 <= 5'(QUEUE_DEPTH);
    if (s_event_ready && s_link_room) begin
      if (!event_is_up && drop_pending) begin
        v_gap          = 1'b1;
        v_gap_taken    = 1'b0;
        v_gap_slot     = 2'd0;
        v_gap_index    = 3'd0;
        v_appends      = 3'd1;
        v_words        = 5'd2;
        v_pending      = 1'b0;
        v_gap_all      = 1'b1;
      end
      if (s_link_window) begin
        v_link        = 1'b1;
        v_link_slot   = v_appends[1:0];
        v_link_header = make_header(event_is_up ? REC_LINK_UP : REC_LINK_DOWN, 11'd3,
                                    event_is_up ? 16'd0 : {11'd0, event_cause}, 16'd0, s_link_stamp);
        v_appends     = v_appends + 3'd1;
      end
      if (!event_is_up) v_flush_seen = 1'b0;
      v_event_done = 1'b1;
    end

    // Write the last gap record once the window has closed behind it, in a cycle without a block
    s_end_gap_room = data_left >= 0 && header_left >= -8'sd3
                     && 5'(queue_count) - 5'(commit_count) + 5'(place_appends) + 5'd1 <= 5'(QUEUE_DEPTH);
    if (drop_pending && !block && !v_event_done && window_end_valid && s_end_gap_room
        && (hold_open ? hold_stamp : (link_up ? next_stamp : lagged_timebase)) >= window_end) begin
      v_gap          = 1'b1;
      v_gap_taken    = 1'b0;
      v_gap_slot     = 2'd0;
      v_gap_index    = 3'd0;
      v_appends      = 3'd1;
      v_words        = 5'd2;
      v_pending      = 1'b0;
      v_gap_all      = 1'b1;
    end
  end

  // Errors of the block, picked in the placement stage
  logic              place_error_valid, place_drop_error, place_link_error;
  logic [7:0]        place_error_code;
  logic [47:0]       place_error_stamp, place_link_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_admitted <= 1'b0;
      drop_pending     <= 1'b0;
      drop_stamp       <= 48'd0;
      drop_taken       <= 1'b0;
      drop_taken_start <= 3'd0;
      flush_seen       <= 1'b0;
      next_stamp       <= 48'd0;
      open_after       <= 1'b0;
      hold_open        <= 1'b0;
      hold_stamp       <= 48'd0;
      event_done       <= 1'b0;
      place_valid      <= 1'b0;
      place_appends    <= 3'd0;
      place_words      <= 5'd0;
      place_header_valid <= '0;
      place_gap_valid  <= 1'b0;
      place_link_valid <= 1'b0;
      place_prim_valid <= '0;
      place_ts_valid   <= 1'b0;
      place_drop_pending <= 1'b0;
      place_dropped    <= '0;
      place_dropped_early <= '0;
      place_gap_all    <= 1'b0;
      place_hold       <= 1'b0;
      place_hold_stamp <= 48'd0;
      place_next_stamp <= 48'd0;
      place_quiet      <= 1'b1;
      place_increments <= '0;
      place_error_valid <= 1'b0;
      place_drop_error <= 1'b0;
      place_link_error <= 1'b0;
    end else begin
      if (block) begin
        carried_admitted <= admitted[field_end_record];
        open_after       <= v_open;
        hold_open        <= v_horizon_open;
        hold_stamp       <= v_horizon;
      end
      drop_pending  <= v_pending;
      drop_stamp    <= drop_stamp_now;
      drop_taken    <= a_drop_new;
      drop_taken_start <= a_drop_start;
      flush_seen    <= v_flush_seen;
      next_stamp    <= v_next_stamp;
      event_done    <= v_event_done;
      place_valid   <= block || v_event_done || v_gap;
      place_appends <= v_appends;
      place_words   <= v_words;
      place_header_valid <= appended;
      place_gap_valid  <= v_gap;
      place_link_valid <= v_link;
      place_prim_valid <= prim_valid;
      place_ts_valid   <= a_ts;
      place_drop_pending <= v_pending;
      place_hold       <= v_horizon_open;
      place_hold_stamp <= v_horizon;
      place_next_stamp <= v_next_stamp;
      place_quiet      <= !v_horizon_open && !v_pending && !v_flush_seen;
      place_increments <= block ? field_increments : '0;
      place_dropped       <= dropped;
      place_dropped_early <= v_gap_all ? 6'd0 : dropped_early;
      place_gap_all       <= v_gap_all;
      place_error_valid <= block && field_error_valid;
      place_drop_error <= a_drop_new;
      place_link_error <= v_event_done && !event_is_up;
    end
  end

  always_ff @(posedge clk) begin
    place_header      <= field_header;
    place_header_slot <= slot;
    place_gap_slot    <= v_gap_slot;
    place_gap_index   <= v_gap_index;
    place_gap_taken   <= v_gap_taken;
    place_gap_start   <= a_gap_start;
    place_gap_held    <= drop_stamp_now;
    place_drop_packets <= field_drop_packets;
    place_drop_symbols <= field_drop_symbols;
    place_link_slot   <= v_link_slot;
    place_error_code  <= field_error_code;
    place_error_stamp <= field_error_stamp;
    place_link_stamp  <= s_link_stamp;
    place_link_header <= v_link_header;
    place_prim_word   <= field_prim_word;
    place_ts_symbols  <= field_ts_symbols;
    place_ts_kflags   <= field_ts_kflags;
  end

  // Placement: append slots rotate with the queue tail
  assign queue_tail = queue_read + queue_count[2:0];
  always_comb
    for (int b = 0; b < APPEND_SLOTS; b++) queue_entry[b] = queue_tail[2] ^ (2'(b) < queue_tail[1:0]);

  logic [APPEND_SLOTS-1:0][95:0] append_header;
  logic [15:0][31:0]             v_data;
  logic [47:0]                   v_watermark, s_base;
  logic [3:0]                    v_queue_left;
  logic [11:0][2:0]              v_counts;

  // Pending drop counts, split at the gap record
  logic [31:0] drop_packets, drop_symbols, gap_packets, gap_symbols, v_drop_packets, v_drop_symbols;
  logic [15:0] packets_total, symbols_total, packets_early, symbols_early;

  // Add the six counts as a tree, since a chain of 16-bit adders in front of the 32-bit one is too slow
  function automatic logic [15:0] sum_six(input logic [5:0] taken, input logic [5:0][15:0] counts);
    logic [5:0][15:0] s_kept;
    for (int r = 0; r < 6; r++) s_kept[r] = taken[r] ? counts[r] : 16'd0;
    return ((s_kept[0] + s_kept[1]) + (s_kept[2] + s_kept[3])) + (s_kept[4] + s_kept[5]);
  endfunction

  always_comb begin : tally
    packets_total = sum_six(place_dropped, place_drop_packets);
    symbols_total = sum_six(place_dropped, place_drop_symbols);
    packets_early = sum_six(place_dropped_early, place_drop_packets);
    symbols_early = sum_six(place_dropped_early, place_drop_symbols);
    gap_packets = drop_packets + 32'(packets_early);
    gap_symbols = drop_symbols + 32'(symbols_early);
    if (place_gap_all) begin
      gap_packets    = drop_packets;
      gap_symbols    = drop_symbols;
      v_drop_packets = 32'd0;
      v_drop_symbols = 32'd0;
    end else if (place_gap_valid) begin
      v_drop_packets = 32'(packets_total - packets_early);
      v_drop_symbols = 32'(symbols_total - symbols_early);
    end else begin
      v_drop_packets = drop_packets + 32'(packets_total);
      v_drop_symbols = drop_symbols + 32'(symbols_total);
    end
    if (!place_valid) begin
      v_drop_packets = drop_packets;
      v_drop_symbols = drop_symbols;
    end
  end

  // Stamp the gap record with its first dropped record, chosen here for the same reason as the drop stamp
  logic [47:0] gap_stamp;
  assign gap_stamp = place_gap_taken ? header_stamp(place_header[place_gap_start]) : place_gap_held;

  always_comb begin : placement
    logic [95:0]      s_slot;
    logic [4:0][31:0] s_packed;
    logic [6:0][31:0] s_with_gap;
    logic [4:0][31:0] s_ts_words;
    logic [2:0]       s_count;
    logic             s_own_gap;
    append_count = place_valid ? place_appends : 3'd0;

    // Place the closed records in their append slots
    for (int j = 0; j < APPEND_SLOTS; j++) begin
      s_slot = '0;
      for (int r = 0; r < 6; r++)
        if (place_valid && place_header_valid[r] && place_header_slot[r] + queue_tail[1:0] == 2'(j))
          s_slot = s_slot | place_header[r];
      if (place_valid && place_gap_valid && place_gap_slot + queue_tail[1:0] == 2'(j))
        s_slot = s_slot | make_header(REC_GAP, 11'd5, 16'd0, 16'd0, gap_stamp);
      if (place_valid && place_link_valid && place_link_slot + queue_tail[1:0] == 2'(j))
        s_slot = s_slot | place_link_header;
      append_header[j] = s_slot;
    end

    // Pack body and DLLP words, insert the gap words, then put any TS content ahead
    s_own_gap = place_gap_valid && place_ts_valid && place_gap_index == 3'd0;
    s_ts_words = {{16'd0, place_ts_kflags}, place_ts_symbols[31:0], place_ts_symbols[63:32],
                  place_ts_symbols[95:64], place_ts_symbols[127:96]};
    s_packed = '0;
    s_count  = 3'd0;
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 5; j++)
        if (j <= k && place_prim_valid[k] && s_count == 3'(j)) s_packed[j] = s_packed[j] | place_prim_word[k];
      if (place_prim_valid[k]) s_count = s_count + 3'd1;
    end
    for (int j = 0; j < 7; j++) begin
      if (place_gap_valid && !s_own_gap && place_gap_index == 3'(j))             s_with_gap[j] = gap_packets;
      else if (place_gap_valid && !s_own_gap && place_gap_index + 3'd1 == 3'(j)) s_with_gap[j] = gap_symbols;
      else if (place_gap_valid && !s_own_gap && 3'(j) > place_gap_index + 3'd1)  s_with_gap[j] = s_packed[j - 2];
      else if (j < 5)                                                            s_with_gap[j] = s_packed[j];
      else                                                                       s_with_gap[j] = 32'd0;
    end
    v_data = '0;
    for (int j = 0; j < 12; j++) begin
      if (!place_ts_valid) v_data[j] = (j < 7) ? s_with_gap[j] : 32'd0;
      else if (s_own_gap)  v_data[j] = (j == 0) ? gap_packets : (j == 1) ? gap_symbols
                                     : (j < 7) ? s_ts_words[j - 2] : s_packed[j - 7];
      else                 v_data[j] = (j < 5) ? s_ts_words[j] : s_with_gap[j - 5];
    end
    v_data_count = place_valid ? place_words : 5'd0;

    // Hold the watermark at the oldest record not yet committed
    v_queue_left = queue_count - 4'(commit_count);
    s_base = link_up ? place_next_stamp : lagged_timebase;
    if (event_valid && !event_done && event_stamp < s_base) s_base = event_stamp;
    if (s_base < watermark) s_base = watermark;
    if (v_queue_left != 4'd0)        v_watermark = header_stamp(queue[queue_read + 3'(commit_count)]);
    else if (append_count != 3'd0)   v_watermark = header_stamp(append_header[queue_tail[1:0]]);
    else if (place_drop_pending)     v_watermark = drop_stamp_now;
    else if (place_hold)             v_watermark = place_hold_stamp;
    else                             v_watermark = s_base;

    // Count gap and link-down records as they are committed
    v_counts = place_valid ? place_increments : '0;
    for (int j = 0; j < 2; j++) begin
      if (2'(j) < commit_count) begin
        if (header_type(queue[queue_read + 3'(j)]) == REC_GAP)
          v_counts[COUNT_GAPS] = v_counts[COUNT_GAPS] + 3'd1;
        if (header_type(queue[queue_read + 3'(j)]) == REC_LINK_DOWN)
          v_counts[COUNT_LINK_DOWNS] = v_counts[COUNT_LINK_DOWNS] + 3'd1;
      end
    end
  end

  // Pick the first error: the block's own, then a first drop, then a link-down
  logic        v_error_valid;
  logic [7:0]  v_error_code;
  logic [47:0] v_error_stamp;

  always_comb begin
    v_error_valid = place_error_valid;
    v_error_code  = place_error_code;
    v_error_stamp = place_error_stamp;
    if (!v_error_valid && place_drop_error) begin
      v_error_valid = 1'b1;
      v_error_code  = ERROR_DROP;
      v_error_stamp = drop_stamp_now;
    end
    if (!v_error_valid && place_link_error) begin
      v_error_valid = 1'b1;
      v_error_code  = ERROR_LINK_DOWN;
      v_error_stamp = place_link_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read       <= 3'd0;
      last_stamp       <= 48'd0;
      error_valid      <= 1'b0;
      error_code       <= 8'd0;
      error_stamp      <= 48'd0;
      queue_count      <= 4'd0;
      header_pending   <= 3'd0;
      header_write     <= 2'b00;
      data_count       <= 5'd0;
      watermark        <= 48'd0;
      idle             <= 1'b1;
      count_increments <= '0;
      drop_packets     <= 32'd0;
      drop_symbols     <= 32'd0;
      dropped_packets_add <= 16'd0;
      dropped_symbols_add <= 16'd0;
    end else begin
      drop_packets     <= v_drop_packets;
      drop_symbols     <= v_drop_symbols;
      error_valid      <= v_error_valid;
      error_code       <= v_error_code;
      error_stamp      <= v_error_stamp;
      if (append_count != 3'd0)
        last_stamp <= header_stamp(append_header[2'(queue_tail[1:0] + 2'(append_count - 3'd1))]);
      dropped_packets_add <= place_valid ? packets_total : 16'd0;
      dropped_symbols_add <= place_valid ? symbols_total : 16'd0;
      queue_read       <= queue_read + 3'(commit_count);
      queue_count      <= queue_count - 4'(commit_count) + 4'(append_count);
      header_pending   <= 3'(commit_count);
      header_write     <= {commit_count == 2'd2, commit_count != 2'd0};
      data_count       <= v_data_count;
      watermark        <= v_watermark;
      idle             <= place_quiet && !pipeline_busy && !block && v_queue_left == 4'd0 && append_count == 3'd0
                          && !(place_valid && place_words != 5'd0);
      count_increments <= v_counts;
    end
  end

  always_ff @(posedge clk) begin
    data_words      <= v_data;
    header_words[0] <= queue[queue_read];
    header_words[1] <= queue[queue_read + 3'd1];
    // Slot b always lands in an entry whose low index bits are b
    for (int b = 0; b < APPEND_SLOTS; b++)
      if (3'(2'(2'(b) - queue_tail[1:0])) < append_count)
        queue[{queue_entry[b], 2'(b)}] <= append_header[b];
  end

endmodule
