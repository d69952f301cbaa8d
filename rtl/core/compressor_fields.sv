// Compressor record fields
module compressor_fields
  import analyzer_pkg::*;
#(
  parameter logic DIRECTION = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // run decisions
  input  logic              walk_valid,
  input  logic              walk_flush,
  input  logic [5:0]        walk_close,
  input  logic [5:0][2:0]   walk_close_record,
  input  logic [5:0][5:0]   walk_close_end,
  input  logic [5:0]        walk_close_ended,
  input  logic [4:0]        walk_start,
  input  logic [4:0][2:0]   walk_start_type,
  input  logic [4:0][5:0]   walk_start_position,
  input  logic [4:0][2:0]   walk_start_stamp,
  input  logic [4:0]        walk_start_window,
  input  logic [4:0]        walk_start_ts,
  input  logic [4:0]        walk_extend,
  input  logic [4:0]        walk_append,
  input  logic [4:0]        walk_junk,
  input  logic [4:0]        walk_skp_joined,
  input  logic [4:0][2:0]   walk_owner,
  input  logic [15:0]       walk_carried_symbols,
  input  logic              walk_carried_open,
  input  logic [2:0]        walk_carried_type,
  input  logic              walk_end_open,
  input  logic [2:0]        walk_end_record,
  input  logic              walk_end_element,

  // block contents
  input  logic [47:0]       walk_stamp,
  input  logic [4:0][2:0]   walk_kind,
  input  logic [4:0]        walk_last,
  input  logic [4:0]        walk_body_valid,
  input  logic [4:0][31:0]  walk_body_word,
  input  logic [4:0]        walk_tlp_flags,
  input  logic [10:0]       walk_tlp_body_words,
  input  logic [11:0]       walk_tlp_sequence,
  input  logic [4:0][31:0]  walk_dllp_word,
  input  logic [4:0]        walk_dllp_crc_ok,
  input  logic [4:0][3:0]   walk_os_kind,
  input  logic [127:0]      walk_os_symbols,
  input  logic [15:0]       walk_os_kflags,
  input  logic [4:0][2:0]   walk_origin,
  input  logic [47:0]       walk_carried_stamp,
  input  logic [10:0]       truncate_words,

  // records of the block, registered
  output logic              field_valid,
  output logic              field_flush,
  output logic              field_carried_open,
  output logic [5:0]        field_closes,
  output logic [5:0][2:0]   field_end_boundary,
  output logic [5:0]        field_window,
  output logic [5:0][95:0]  field_header,
  output logic [5:0][15:0]  field_drop_packets,
  output logic [5:0][15:0]  field_drop_symbols,
  output logic [5:0][3:0]   field_words,
  output logic [4:0][4:0]   field_words_before,
  output logic [4:0][2:0]   field_starts_before,
  output logic [4:0]        field_start,
  output logic [4:0][1:0]   field_need,
  output logic [4:0]        field_start_ts,
  output logic [4:0][2:0]   field_owner,
  output logic [4:0]        field_prim,
  output logic [4:0][31:0]  field_prim_word,
  output logic [127:0]      field_ts_symbols,
  output logic [15:0]       field_ts_kflags,
  output logic              field_end_open,
  output logic [2:0]        field_end_record,
  output logic              field_horizon_open,
  output logic [47:0]       field_horizon,
  output logic [47:0]       field_next_stamp,
  output logic [11:0][2:0]  field_increments,
  output logic              field_error_valid,
  output logic [7:0]        field_error_code,
  output logic [47:0]       field_error_stamp
);

  localparam int CARRIED = 5;

  // Largest data part by record kind, for admission
  localparam logic [1:0] NEED_NONE = 2'd0;
  localparam logic [1:0] NEED_DLLP = 2'd1;
  localparam logic [1:0] NEED_TS   = 2'd2;
  localparam logic [1:0] NEED_TLP  = 2'd3;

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

  function automatic logic [95:0] make_header(input logic [3:0] kind, input logic [10:0] length,
                                              input logic [15:0] info, input logic [15:0] aux,
                                              input logic [47:0] stamp);
    return {aux, stamp[47:32], stamp[31:0], kind, DIRECTION, length, info};
  endfunction

  function automatic logic [15:0] widen(input logic [5:0] position);
    return 16'($signed(position));
  endfunction

  function automatic logic [2:0] ones(input logic [4:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 5; i++) count = count + 3'(bits[i]);
    return count;
  endfunction

  logic block;
  assign block = walk_valid || walk_flush;

  // Carried record, open across the block boundary
  logic              carried_window, carried_junk, carried_crc, carried_long;
  logic [47:0]       carried_stamp;
  logic [15:0]       carried_count;
  logic [14:0]       carried_skp;
  logic [1:0]        carried_entries;
  logic [3:0]        carried_os_kind;
  logic [10:0]       carried_index;
  logic [11:0]       carried_limit;
  logic [47:0]       next_stamp;

  // Truncation limits for 3- and 4-word headers
  logic [11:0] limit_short, limit_long;
  always_ff @(posedge clk) begin
    limit_short <= 12'd3 + 12'(truncate_words);
    limit_long  <= 12'd4 + 12'(truncate_words);
  end

  // Stamps of the block's symbol times
  logic [4:0][47:0] block_stamp;
  always_comb for (int k = 0; k < 5; k++) block_stamp[k] = walk_stamp + 48'(k);

  // Fmt bit 0 of each body word
  logic [4:0] body_fmt;
  for (genvar x = 0; x < 5; x++) begin : fmt
    assign body_fmt[x] = walk_body_word[x][29];
  end

  // Body words counted ahead of each symbol time
  logic [5:0][2:0] body_before;
  always_comb
    for (int x = 0; x < 6; x++) body_before[x] = ones(walk_body_valid & 5'((1 << x) - 1));

  // Record fields, index 0 to 4 for a record started at that symbol time, 5 for the carried one
  logic [5:0]        rec_present, rec_closes, rec_window, rec_junk, rec_crc, rec_long, rec_ended, rec_fmt;
  logic [5:0][2:0]   rec_end_boundary, rec_type;
  logic [5:0][47:0]  rec_stamp;
  logic [5:0][15:0]  rec_symbols, rec_count;
  logic [5:0][14:0]  rec_skp;
  logic [5:0][1:0]   rec_entries;
  logic [5:0][3:0]   rec_os_kind;
  logic [5:0][10:0]  rec_index, rec_kept;
  logic [5:0][11:0]  rec_limit;
  logic [5:0][95:0]  rec_header;
  logic [5:0][15:0]  rec_drop_packets, rec_drop_symbols;
  logic [5:0][3:0]   rec_words;
  logic [4:0]        prim;

  always_comb begin : fields
    logic [5:0]  s_end;
    logic [4:0]  s_range, s_own_range, s_first_body;
    logic [4:0]  s_flags;
    logic [10:0] s_words;
    for (int r = 0; r < 6; r++) begin
      rec_present[r] = block && ((r == CARRIED) ? walk_carried_open : walk_start[r]);
      rec_closes[r]  = 1'b0;
      rec_end_boundary[r] = 3'd5;
      rec_ended[r]   = 1'b0;
      s_end          = 6'd5;
      for (int b = 0; b < 6; b++)
        if (walk_close[b] && walk_close_record[b] == 3'(r)) begin
          rec_closes[r]       = rec_present[r];
          rec_end_boundary[r] = 3'(b);
          rec_ended[r]        = walk_close_ended[b];
          s_end               = walk_close_end[b];
        end

      // Symbol times of the block that belong to the record, with and without its first one
      for (int x = 0; x < 5; x++) begin
        s_range[x]     = (r == CARRIED || x > r) && 3'(x) < rec_end_boundary[r];
        s_own_range[x] = (r == CARRIED || x >= r) && 3'(x) < rec_end_boundary[r];
      end

      if (r == CARRIED) begin
        rec_type[r]    = walk_carried_type;
        rec_stamp[r]   = carried_stamp;
        rec_window[r]  = carried_window;
        rec_symbols[r] = walk_carried_symbols + widen(s_end);
        rec_count[r]   = carried_count + 16'(ones(walk_extend & s_range));
        rec_skp[r]     = carried_skp + 15'(ones(walk_skp_joined & s_range));
        rec_junk[r]    = carried_junk || |(walk_junk & s_own_range);
        rec_entries[r] = carried_entries + 2'(ones(walk_append & s_range));
        rec_crc[r]     = carried_crc;
        rec_os_kind[r] = carried_os_kind;
        rec_long[r]    = carried_long;
      end else begin
        rec_type[r]    = walk_start_type[r];
        rec_stamp[r]   = (walk_start_stamp[r] == 3'd5) ? walk_carried_stamp : block_stamp[walk_start_stamp[r]];
        rec_window[r]  = walk_start_window[r];
        rec_symbols[r] = widen(s_end) - widen(walk_start_position[r]);
        rec_count[r]   = 16'd1 + 16'(ones(walk_extend & s_range));
        rec_skp[r]     = 15'(ones(walk_skp_joined & s_range));
        rec_junk[r]    = |(walk_junk & s_own_range);
        rec_entries[r] = 2'd1 + 2'(ones(walk_append & s_range));
        rec_crc[r]     = !walk_dllp_crc_ok[r];
        rec_os_kind[r] = walk_os_kind[r];
        rec_long[r]    = walk_start_ts[r];
      end

      // Body words, the limit set by Fmt bit 0 of the first body word
      s_first_body = walk_body_valid & s_range;
      rec_fmt[r] = 1'b0;
      for (int x = 4; x >= 0; x--) if (s_first_body[x]) rec_fmt[r] = body_fmt[x];
      if (r == CARRIED && carried_index != 11'd0) rec_limit[r] = carried_limit;
      else rec_limit[r] = rec_fmt[r] ? limit_long : limit_short;
      rec_index[r] = ((r == CARRIED) ? carried_index : 11'd0) + 11'(ones(walk_body_valid & s_range));
      rec_kept[r]  = (12'(rec_index[r]) < rec_limit[r]) ? rec_index[r] : 11'(rec_limit[r]);

      // Build the header as it stands at the record's end
      s_flags = rec_ended[r] ? walk_tlp_flags : 5'b00101;
      s_words = rec_ended[r] ? walk_tlp_body_words : rec_index[r];
      case (rec_type[r])
        ST_IDLE: rec_header[r] = make_header(REC_IDLE, 11'd3, {rec_junk[r], rec_skp[r]}, rec_symbols[r], rec_stamp[r]);
        ST_DLLP: rec_header[r] = make_header(REC_DLLP, 11'd3 + 11'(rec_entries[r]),
                                             {rec_crc[r], 13'd0, rec_entries[r]}, rec_count[r], rec_stamp[r]);
        ST_OS:   rec_header[r] = make_header(REC_OS, rec_long[r] ? 11'd8 : 11'd3, {12'd0, rec_os_kind[r]},
                                             rec_count[r], rec_stamp[r]);
        default: rec_header[r] = make_header(REC_TLP, 11'd3 + rec_kept[r],
                                             {s_flags[4:1], s_words > rec_kept[r], s_words},
                                             {3'd0, s_flags[0], rec_ended[r] ? walk_tlp_sequence : 12'd0},
                                             rec_stamp[r]);
      endcase

      // Count what a dropped record held
      rec_drop_packets[r] = (rec_type[r] == ST_TLP) ? 16'd1 : (rec_type[r] == ST_DLLP) ? rec_count[r] : 16'd0;
      rec_drop_symbols[r] = (rec_type[r] != ST_TLP) ? rec_symbols[r]
                          : rec_ended[r] ? 16'(walk_tlp_body_words) + (walk_tlp_flags[0] ? 16'd1 : 16'd2)
                          : 16'(rec_index[r]) + 16'd3;
    end
  end

  // Compare every small body word count with the truncation limits a cycle early. A body word in the
  // STP symbol time itself counts as 2,047 words ahead, as the 11-bit difference wraps there.
  logic [3:0] short_room, long_room;
  logic       short_wrap, long_wrap;
  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      short_room[v] <= 12'(v) < 12'd3 + 12'(truncate_words);
      long_room[v]  <= 12'(v) < 12'd4 + 12'(truncate_words);
    end
    short_wrap <= 12'd2047 < 12'd3 + 12'(truncate_words);
    long_wrap  <= 12'd2047 < 12'd4 + 12'(truncate_words);
  end

  // Compare the carried TLP's word index with its limit for each count of body words ahead
  logic [4:0] carried_room;
  always_comb
    for (int b = 0; b < 5; b++) begin
      logic [10:0] s_index;
      logic        s_below_carried, s_below_short, s_below_long;
      s_index         = carried_index + 11'(b);
      s_below_carried = 12'(s_index) < carried_limit;
      s_below_short   = 12'(s_index) < limit_short;
      s_below_long    = 12'(s_index) < limit_long;
      if (carried_index != 11'd0) carried_room[b] = s_below_carried;
      else                        carried_room[b] = rec_fmt[CARRIED] ? s_below_long : s_below_short;
    end

  // Take Fmt bit 0 from the first body word after each symbol time. A body word owned by a TLP started
  // earlier in the block lies inside that TLP, so its first body word does too and the record's end
  // need not be known.
  logic [4:0] fmt_after;
  always_comb
    for (int r = 0; r < 5; r++) begin
      fmt_after[r] = 1'b0;
      for (int x = 4; x >= 0; x--) if (walk_body_valid[x] && x > r) fmt_after[r] = body_fmt[x];
    end

  // Keep body words below the TLP's limit, counted from its STP symbol time
  always_comb begin : keep
    logic [1:0] s_ahead;
    logic       s_room;
    for (int x = 0; x < 5; x++) begin
      prim[x] = walk_valid && walk_append[x];
      if (walk_owner[x] == 3'(CARRIED) && walk_carried_type == ST_TLP && walk_body_valid[x] && walk_valid
          && carried_room[body_before[x]])
        prim[x] = 1'b1;
      for (int r = 0; r < 5; r++) begin
        if (r <= x) begin
          s_ahead = 2'(body_before[x] - body_before[r + 1]);
          if (x > r) s_room = fmt_after[r] ? long_room[s_ahead] : short_room[s_ahead];
          else       s_room = rec_fmt[r] ? long_wrap : short_wrap;
          if (walk_owner[x] == 3'(r) && walk_start_type[r] == ST_TLP && walk_body_valid[x] && walk_valid && s_room)
            prim[x] = 1'b1;
        end
      end
    end
  end

  // Count the data words each record writes in this block
  always_comb begin : words
    logic [4:0] s_own_range;
    for (int r = 0; r < 6; r++) begin
      for (int x = 0; x < 5; x++)
        s_own_range[x] = (r == CARRIED || x >= r) && 3'(x) < rec_end_boundary[r];
      rec_words[r] = 4'(ones(prim & s_own_range))
                     + ((r != CARRIED && walk_start[r] && walk_start_ts[r] && walk_valid) ? 4'd5 : 4'd0);
    end
  end

  // Sum the words and starts ahead of each start for the room checks. The ranges of the records started
  // in a block never overlap, so one count over their union gives the sum.
  logic [4:0][4:0] words_before;
  logic [4:0][2:0] starts_before;

  always_comb begin : ahead
    logic [4:0] s_union, s_started, s_sets;
    for (int r = 0; r < 5; r++) begin
      s_union   = 5'd0;
      s_started = 5'd0;
      s_sets    = 5'd0;
      for (int j = 0; j < 5; j++)
        if (j < r && block && walk_start[j]) begin
          s_started[j] = 1'b1;
          s_sets[j]    = walk_start_ts[j] && walk_valid;
          for (int x = 0; x < 5; x++)
            if (x >= j && 3'(x) < rec_end_boundary[j]) s_union[x] = 1'b1;
        end
      words_before[r]  = 5'(ones(prim & s_union)) + 5'd5 * 5'(ones(s_sets));
      starts_before[r] = ones(s_started);
    end
  end

  // Statistics and the first error of the block
  logic [11:0][2:0] v_increments;
  logic             v_error_valid;
  logic [7:0]       v_error_code;
  logic [47:0]      v_error_stamp;

  always_comb begin : statistics
    logic [4:0] s_dllp, s_dllp_bad, s_sets, s_skp, s_junk;
    logic [2:0] s_tlps, s_framing, s_lcrc;
    logic [2:0] s_bad;
    for (int k = 0; k < 5; k++) begin
      s_dllp[k]     = walk_valid && walk_last[k] && walk_kind[k] == ST_DLLP;
      s_dllp_bad[k] = s_dllp[k] && !walk_dllp_crc_ok[k];
      s_sets[k]     = walk_valid && walk_last[k] && walk_kind[k] == ST_OS;
      s_skp[k]      = walk_valid && walk_last[k] && walk_kind[k] == ST_SKP;
      s_junk[k]     = walk_valid && walk_kind[k] == ST_JUNK;
    end
    s_tlps = 3'd0;
    s_framing = 3'd0;
    s_lcrc = 3'd0;
    v_error_valid = 1'b0;
    v_error_code  = 8'd0;
    v_error_stamp = 48'd0;
    for (int r = 0; r < 6; r++) begin
      // Take lcrc_error, framing and oversize
      s_bad = rec_ended[r] ? {walk_tlp_flags[4], walk_tlp_flags[2:1]} : 3'b010;
      if (rec_closes[r] && rec_type[r] == ST_TLP) begin
        s_tlps    = s_tlps + 3'd1;
        s_framing = s_framing + 3'(s_bad[1]);
        s_lcrc    = s_lcrc + 3'(s_bad[2]);
        if (!v_error_valid && |s_bad) begin
          v_error_valid = 1'b1;
          v_error_code  = s_bad[0] ? ERROR_OVERSIZE : s_bad[1] ? ERROR_FRAMING : ERROR_LCRC;
          v_error_stamp = rec_stamp[r];
        end
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (!v_error_valid && s_junk[k]) begin
        v_error_valid = 1'b1;
        v_error_code  = ERROR_FRAMING;
        v_error_stamp = block_stamp[k];
      end
      if (!v_error_valid && s_dllp_bad[k]) begin
        v_error_valid = 1'b1;
        v_error_code  = ERROR_DLLP_CRC;
        v_error_stamp = (walk_origin[k] == 3'd5) ? walk_carried_stamp : block_stamp[walk_origin[k]];
      end
    end
    v_increments = '0;
    v_increments[COUNT_SYMBOLS]  = walk_valid ? 3'd5 : 3'd0;
    v_increments[COUNT_TLPS]     = s_tlps;
    v_increments[COUNT_DLLPS]    = ones(s_dllp);
    v_increments[COUNT_DLLP_CRC] = ones(s_dllp_bad);
    v_increments[COUNT_SETS]     = ones(s_sets);
    v_increments[COUNT_SKP]      = ones(s_skp) + 3'(walk_flush && |walk_skp_joined);
    v_increments[COUNT_FRAMING]  = ones(s_junk) + s_framing + 3'(walk_flush && |walk_junk);
    v_increments[COUNT_LCRC]     = s_lcrc;
  end

  // Record open after the block and the oldest stamp that can still start one
  logic [2:0]  end_record;
  logic        v_horizon_open;
  logic [47:0] v_horizon, v_next_stamp;

  always_comb begin
    end_record     = (walk_end_open && walk_end_record < 3'd5) ? walk_end_record : 3'd5;
    v_next_stamp   = walk_valid ? walk_stamp + 48'd5 : next_stamp;
    v_horizon_open = 1'b1;
    v_horizon      = v_next_stamp;
    if (walk_end_open && block)                v_horizon = rec_stamp[end_record];
    else if (walk_end_element && walk_valid)   v_horizon = (walk_origin[4] == 3'd5) ? walk_carried_stamp
                                                                                   : block_stamp[walk_origin[4]];
    else                                       v_horizon_open = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_window   <= 1'b0;
      carried_junk     <= 1'b0;
      carried_crc      <= 1'b0;
      carried_long     <= 1'b0;
      carried_stamp    <= 48'd0;
      carried_count    <= 16'd0;
      carried_skp      <= 15'd0;
      carried_entries  <= 2'd0;
      carried_os_kind  <= 4'd0;
      carried_index    <= 11'd0;
      carried_limit    <= 12'd0;
      next_stamp       <= 48'd0;
      field_valid      <= 1'b0;
      field_flush      <= 1'b0;
    end else begin
      if (block) begin
        carried_window   <= rec_window[end_record];
        carried_junk     <= rec_junk[end_record];
        carried_crc      <= rec_crc[end_record];
        carried_long     <= rec_long[end_record];
        carried_stamp    <= rec_stamp[end_record];
        carried_count    <= rec_count[end_record];
        carried_skp      <= rec_skp[end_record];
        carried_entries  <= rec_entries[end_record];
        carried_os_kind  <= rec_os_kind[end_record];
        carried_index    <= rec_index[end_record];
        carried_limit    <= rec_limit[end_record];
      end
      next_stamp  <= v_next_stamp;
      field_valid <= walk_valid;
      field_flush <= walk_flush;
    end
  end

  always_ff @(posedge clk) begin
    field_carried_open <= walk_carried_open && block;
    field_closes       <= rec_closes;
    field_end_boundary <= rec_end_boundary;
    field_window       <= rec_window;
    field_header       <= rec_header;
    field_drop_packets <= rec_drop_packets;
    field_drop_symbols <= rec_drop_symbols;
    field_words        <= rec_words;
    field_words_before <= words_before;
    field_starts_before <= starts_before;
    field_start        <= block ? walk_start : 5'd0;
    for (int k = 0; k < 5; k++)
      field_need[k] <= (walk_start_type[k] == ST_TLP) ? NEED_TLP : (walk_start_type[k] == ST_DLLP) ? NEED_DLLP
                     : walk_start_ts[k] ? NEED_TS : NEED_NONE;
    field_start_ts     <= walk_start_ts;
    field_owner        <= walk_owner;
    field_prim         <= prim;
    for (int x = 0; x < 5; x++)
      field_prim_word[x] <= walk_body_valid[x] ? walk_body_word[x] : walk_dllp_word[x];
    field_ts_symbols   <= walk_os_symbols;
    field_ts_kflags    <= walk_os_kflags;
    field_end_open     <= walk_end_open && block;
    field_end_record   <= end_record;
    field_horizon_open <= v_horizon_open;
    field_horizon      <= v_horizon;
    field_next_stamp   <= v_next_stamp;
    field_increments   <= v_increments;
    field_error_valid  <= v_error_valid && block;
    field_error_code   <= v_error_code;
    field_error_stamp  <= v_error_stamp;
  end

endmodule
