// Compressor run decisions
module compressor_walk
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_flush,
  input  logic [4:0][2:0]   in_kind,
  input  logic [4:0]        in_first,
  input  logic [4:0]        in_last,
  input  logic [4:0][31:0]  in_dllp_word,
  input  logic [4:0]        in_dllp_crc_ok,
  input  logic [4:0][3:0]   in_os_kind,
  input  logic              in_tlp_end,
  input  logic [2:0]        in_tlp_end_index,
  input  logic [4:0][4:0]   in_length,
  input  logic [4:0][2:0]   in_origin,
  input  logic [4:0]        in_origin_window,
  input  logic [4:0]        in_window,
  input  logic [4:0]        in_carried_length,
  input  logic              in_carried_window,
  input  logic              in_ts_same,
  input  logic [9:0]        in_word_equal,
  input  logic [4:0][31:0]  next_dllp_word,     // words of the block behind, for compares a cycle early

  output logic              out_valid,
  output logic              out_flush,
  output logic [5:0]        close,              // at boundary b, ahead of symbol time b
  output logic [5:0][2:0]   close_record,       // start symbol time of the closed record, 5 if carried
  output logic [5:0][5:0]   close_end,          // signed position just past its last symbol time
  output logic [5:0]        close_ended,        // TLP closed by its END or EDB
  output logic [4:0]        start,
  output logic [4:0][2:0]   start_type,
  output logic [4:0][5:0]   start_position,     // signed position of its first symbol time
  output logic [4:0][2:0]   start_stamp,        // symbol time of its stamp, 5 for the carried element
  output logic [4:0]        start_window,
  output logic [4:0]        start_ts,
  output logic [4:0]        extend,
  output logic [4:0]        append,
  output logic [4:0]        junk,
  output logic [4:0]        skp_joined,
  output logic [4:0][2:0]   owner,
  output logic [15:0]       carried_symbols,
  output logic              carried_open,
  output logic [2:0]        carried_type,
  output logic              end_open,
  output logic [2:0]        end_record,
  output logic              end_element
);

  localparam logic [2:0] CARRIED = 3'd5;
  localparam logic [2:0] NONE    = 3'd7;
  localparam logic [2:0] KEPT    = 3'd7;

  // Narrow run state
  logic              run_open, run_fixed, run_long;
  logic [2:0]        run_type;
  logic [1:0]        run_entries, run_phase;
  logic [3:0]        run_os_kind;
  logic [15:0]       run_symbols;
  logic              element_active, element_skp, element_joined;
  logic [2:0][31:0]  pattern, track_pattern;
  logic [4:0][31:0]  last_words;
  logic              live_carried;
  logic [2:0]        live_origin;

  // Pattern compares and run limit, from registers only
  logic [14:0]       pattern_equal;
  logic [4:0]        limit_hit, limit_next;
  logic [14:0]       stored_equal;
  logic [24:0]       block_equal;
  logic [2:0][2:0]   source_taken;
  logic [4:0]        set_equal;
  logic [9:0]        set_pair_equal;
  logic [4:0]        set_long;

  function automatic logic [15:0] widen(input logic [5:0] position);
    return 16'($signed(position));
  endfunction

  function automatic logic [3:0] pair_index(input int k, input int j);
    return 4'(k * (k - 1) / 2 + j);
  endfunction

  // Take the pattern compares made a cycle early, against the entries as they stood then or the words
  // of the block that was being walked
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int e = 0; e < 3; e++) begin
        pattern_equal[3 * k + e] = stored_equal[3 * k + e];
        for (int j = 0; j < 5; j++)
          if (source_taken[e] == 3'(j)) pattern_equal[3 * k + e] = block_equal[5 * k + j];
      end
    end
  end

  // Compare ordered set kinds and lengths with the open run's and with earlier sets of the block
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      set_long[k]  = in_length[k] == 5'd16 && in_os_kind[k] != OS_EIEOS;
      set_equal[k] = in_os_kind[k] == run_os_kind && set_long[k] == run_long;
    end
    for (int k = 1; k < 5; k++)
      for (int j = 0; j < 4; j++)
        if (j < k) set_pair_equal[pair_index(k, j)] = in_os_kind[k] == in_os_kind[j] && set_long[k] == set_long[j];
  end

  // Follow the carried DLLP run's pattern through the block's DLLPs, assuming each one extends it. Only
  // the first DLLP that does not is used, since the run is closed there.
  logic [4:0]        dllp_end, carried_extend, carried_append;
  logic              track_fixed;
  logic [1:0]        track_entries, track_phase;
  logic [2:0][2:0]   track_source;

  always_comb begin : carried_track
    logic       s_first, s_phase;
    logic [2:0] s_from;
    track_fixed   = run_fixed;
    track_entries = run_entries;
    track_phase   = run_phase;
    track_source  = {3{KEPT}};
    carried_extend = '0;
    carried_append = '0;
    for (int k = 0; k < 5; k++) begin
      dllp_end[k] = in_last[k] && in_kind[k] == ST_DLLP;
      s_from  = track_source[0];
      s_first = pattern_equal[3 * k];
      for (int j = 0; j < 4; j++)
        if (j < k && s_from == 3'(j)) s_first = in_word_equal[pair_index(k, j)];
      s_from  = track_source[track_phase];
      s_phase = pattern_equal[3 * k + int'(track_phase)];
      for (int j = 0; j < 4; j++)
        if (j < k && s_from == 3'(j)) s_phase = in_word_equal[pair_index(k, j)];
      if (dllp_end[k]) begin
        carried_extend[k] = track_fixed ? s_phase : (s_first || track_entries != 2'd3);
        if (track_fixed) begin
          track_phase = (track_phase + 2'd1 == track_entries) ? 2'd0 : track_phase + 2'd1;
        end else if (s_first) begin
          track_fixed = 1'b1;
          track_phase = (track_entries == 2'd1) ? 2'd0 : 2'd1;
        end else begin
          carried_append[k] = 1'b1;
          track_source[track_entries] = 3'(k);
          track_entries = track_entries + 2'd1;
        end
      end
    end
  end

  // A DLLP run started in the block at o holds its DLLPs at o, o + 2 and o + 4
  function automatic logic word_same(input logic [9:0] equal, input int k, input int j);
    if (k > 4 || j < 0 || j >= k) return 1'b0;
    return equal[pair_index(k, j)];
  endfunction

  function automatic logic started_extend(input logic [9:0] equal, input int origin, input int k);
    if (k == origin + 2) return 1'b1;
    if (k == origin + 4) return !word_same(equal, origin + 2, origin) || word_same(equal, k, origin);
    return 1'b0;
  endfunction

  function automatic logic started_append(input logic [9:0] equal, input int origin, input int k);
    if (k == origin + 2) return !word_same(equal, k, origin);
    if (k == origin + 4) return !word_same(equal, origin + 2, origin) && !word_same(equal, k, origin);
    return 1'b0;
  endfunction

  // Run kind bits, one-hot
  localparam logic [1:0] IDLE_RUN = 2'd0;
  localparam logic [1:0] TLP_RUN  = 2'd1;
  localparam logic [1:0] DLLP_RUN = 2'd2;
  localparam logic [1:0] SET_RUN  = 2'd3;

  function automatic logic [3:0] run_bit(input logic [2:0] kind);
    case (kind)
      ST_IDLE: return 4'b0001;
      ST_TLP:  return 4'b0010;
      ST_DLLP: return 4'b0100;
      ST_OS:   return 4'b1000;
      default: return 4'b0000;
    endcase
  endfunction

  function automatic logic holds(input logic [3:0] run, input logic [1:0] which);
    return run[which];
  endfunction

  logic [4:0]      idle_kind, idle_first, tlp_first, dllp_last, set_last, skp_first, tlp_end_here;
  logic [4:0]      deciding, limit_close;
  logic [4:0][3:0] decided, keep;
  logic [4:0][2:0] new_type;

  // Take the facts of each symbol time
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      idle_kind[k]    = in_kind[k] == ST_IDLE || in_kind[k] == ST_JUNK;
      idle_first[k]   = in_first[k] && idle_kind[k];
      tlp_first[k]    = in_first[k] && in_kind[k] == ST_TLP;
      dllp_last[k]    = in_last[k] && in_kind[k] == ST_DLLP;
      set_last[k]     = in_last[k] && in_kind[k] == ST_OS;
      skp_first[k]    = in_first[k] && in_kind[k] == ST_SKP;
      tlp_end_here[k] = in_tlp_end && in_tlp_end_index == 3'(k);
      new_type[k]     = idle_kind[k] ? ST_IDLE : in_kind[k];

      // Find the run kind after this symbol time, either set here or kept from before
      deciding[k] = idle_first[k] || tlp_first[k] || dllp_last[k] || set_last[k];
      decided[k]  = 4'b0000;
      if (idle_first[k])                     decided[k] = 4'b0001;
      if (tlp_first[k] && !tlp_end_here[k])  decided[k] = 4'b0010;
      if (dllp_last[k] && in_dllp_crc_ok[k]) decided[k] = 4'b0100;
      if (set_last[k])                       decided[k] = 4'b1000;
      keep[k] = 4'b1111;
      if (in_first[k] || tlp_end_here[k])    keep[k] = 4'b1101;
      if (skp_first[k])                      keep[k] = 4'b0001;
    end
  end

  // Follow the carried run alone. It lives on while no symbol time of the block closes it.
  logic [3:0] carried_bit;
  logic [5:0] alive;
  logic [4:0] carried_goes_on;

  always_comb begin
    logic live;
    carried_bit = run_bit(run_type);
    live        = run_open;
    for (int k = 0; k < 5; k++) begin
      alive[k] = live;
      carried_goes_on[k] = |(keep[k] & carried_bit);
      if (idle_first[k]) carried_goes_on[k] = run_type == ST_IDLE;
      if (tlp_first[k])  carried_goes_on[k] = 1'b0;
      if (dllp_last[k])  carried_goes_on[k] = run_type == ST_DLLP && in_dllp_crc_ok[k] && carried_extend[k];
      if (set_last[k])   carried_goes_on[k] = run_type == ST_OS && set_equal[k] && (!set_long[k] || in_ts_same);
      limit_close[k] = live && carried_goes_on[k] && in_last[k] && run_type != ST_TLP && limit_hit[k];
      live = live && carried_goes_on[k] && !limit_close[k];
    end
    alive[5] = live;
  end

  // Open run kind ahead of each symbol time, one-hot and zero when closed
  logic [5:0][3:0] state;

  always_comb begin
    logic [3:0] run;
    run = run_open ? carried_bit : 4'b0000;
    for (int k = 0; k < 5; k++) begin
      state[k] = run;
      if (limit_close[k])    run = 4'b0000;
      else if (deciding[k])  run = decided[k];
      else                   run = run & keep[k];
    end
    state[5] = run;
  end

  // Working state
  logic              v_open, v_carried, v_fixed;
  logic [2:0]        v_type, v_record;
  logic [1:0]        v_entries, v_phase;
  logic              v_active, v_skp, v_joined;
  logic [2:0][2:0]   v_source;
  logic [5:0]        v_close;
  logic [5:0][2:0]   v_close_record;
  logic [5:0][5:0]   v_close_end;
  logic [5:0]        v_close_ended;
  logic [4:0]        v_start, v_start_window, v_start_ts, v_extend, v_append, v_junk, v_skp_joined;
  logic [4:0][2:0]   v_start_type, v_start_stamp, v_owner;
  logic [4:0][5:0]   v_start_position;
  logic [15:0]       v_symbols;

  // Scratch
  logic        s_before, s_after, s_ext, s_run_extend, s_run_entry, s_set_match, s_partial;
  logic [3:0]  s_mid;
  logic [5:0]  s_end;

  // Place closes and starts from the run kind ahead of each symbol time. Only a DLLP or set extension
  // looks at the record that is open, so the record start is the one short chain left here.
  always_comb begin : decide
    v_type    = run_type;
    v_record  = run_open ? CARRIED : NONE;
    v_carried = run_open;
    v_active  = element_active;
    v_skp     = element_skp;
    v_joined  = element_joined;

    v_close = '0; v_close_record = '0; v_close_end = '0; v_close_ended = '0;
    v_start = '0; v_start_window = '0; v_start_ts = '0; v_extend = '0; v_append = '0;
    v_junk = '0; v_skp_joined = '0; v_start_type = '0; v_start_stamp = '0; v_owner = {5{NONE}};
    v_start_position = '0;

    s_before = 1'b0; s_after = 1'b0; s_ext = 1'b0; s_run_extend = 1'b0; s_run_entry = 1'b0;
    s_set_match = 1'b0; s_partial = 1'b0; s_mid = 4'b0000; s_end = 6'd0;

    if (in_valid) begin
      for (int k = 0; k < 5; k++) begin
        // Take the DLLP run's extension from its own track or from the run started in the block
        s_run_extend = carried_extend[k];
        s_run_entry  = carried_append[k];
        for (int o = 0; o < 5; o++)
          if (!alive[k] && v_record == 3'(o)) begin
            s_run_extend = started_extend(in_word_equal, o, k);
            s_run_entry  = started_append(in_word_equal, o, k);
          end
        // Sets of one block can only meet at symbol times 0 and 4
        s_set_match = alive[k] ? set_equal[k] : (k == 4 && v_record == 3'd0 && set_pair_equal[pair_index(4, 0)]);

        s_ext = 1'b0;
        if (dllp_last[k]) s_ext = holds(state[k], DLLP_RUN) && in_dllp_crc_ok[k] && s_run_extend;
        if (set_last[k])  s_ext = holds(state[k], SET_RUN) && s_set_match && (!set_long[k] || in_ts_same);

        // Open an element that spans symbol times
        if (in_first[k] && (in_kind[k] == ST_DLLP || in_kind[k] == ST_OS || in_kind[k] == ST_SKP)) begin
          v_active = 1'b1;
          v_skp    = in_kind[k] == ST_SKP;
          v_joined = in_kind[k] == ST_SKP && holds(state[k], IDLE_RUN);
        end

        // Close the open record ahead of this symbol time or ahead of the element ending here
        s_before = in_first[k] && |state[k]
                   && (holds(state[k], TLP_RUN) || in_kind[k] == ST_TLP
                       || ((idle_kind[k] || in_kind[k] == ST_SKP) && !holds(state[k], IDLE_RUN)));
        s_end    = 6'(k);
        if (dllp_last[k] || set_last[k]) begin
          s_before = |state[k] && !s_ext;
          s_end    = 6'(k + 1) - 6'(in_length[k]);
        end
        if (s_before) begin
          v_close[k]        = 1'b1;
          v_close_record[k] = v_record;
          v_close_end[k]    = s_end;
        end

        // Start a record
        s_mid = s_before ? 4'b0000 : state[k];
        if (tlp_first[k] || (idle_first[k] && !holds(state[k], IDLE_RUN)) || ((dllp_last[k] || set_last[k]) && !s_ext)) begin
          v_start[k]          = 1'b1;
          v_start_type[k]     = new_type[k];
          v_start_position[k] = (dllp_last[k] || set_last[k]) ? 6'(k + 1) - 6'(in_length[k]) : 6'(k);
          v_start_ts[k]       = set_last[k] && set_long[k];
          if (in_kind[k] == ST_DLLP || in_kind[k] == ST_OS) begin
            v_start_stamp[k]  = in_origin[k];
            v_start_window[k] = in_origin_window[k];
          end else begin
            v_start_stamp[k]  = 3'(k);
            v_start_window[k] = in_window[k];
          end
          v_carried = 1'b0;
          v_type    = new_type[k];
          v_record  = 3'(k);
          s_mid     = run_bit(new_type[k]);
          if (in_kind[k] == ST_DLLP) v_append[k] = 1'b1;
        end
        v_owner[k] = |s_mid ? v_record : NONE;

        // Extend a DLLP run, adding a pattern entry until the first repeat
        if (s_ext && dllp_last[k]) begin
          v_extend[k] = 1'b1;
          v_append[k] = s_run_entry;
        end
        if (s_ext && set_last[k]) v_extend[k] = 1'b1;

        // Mark junk and joined SKP sets of an idle run
        if (in_kind[k] == ST_JUNK && holds(s_mid, IDLE_RUN)) v_junk[k] = 1'b1;
        if (in_last[k] && in_kind[k] == ST_SKP && v_joined && holds(s_mid, IDLE_RUN)) v_skp_joined[k] = 1'b1;
        if (in_last[k] && (in_kind[k] == ST_DLLP || in_kind[k] == ST_OS || in_kind[k] == ST_SKP)) v_active = 1'b0;

        // Close after this symbol time: a DLLP with a CRC error, the run limit or END
        s_after = (dllp_last[k] && !in_dllp_crc_ok[k]) || limit_close[k];
        if (tlp_end_here[k] && holds(s_mid, TLP_RUN)) begin
          s_after = 1'b1;
          v_close_ended[k + 1] = 1'b1;
        end
        if (s_after) begin
          v_close[k + 1]        = 1'b1;
          v_close_record[k + 1] = v_record;
          v_close_end[k + 1]    = 6'(k + 1);
        end
      end
      v_open = |state[5];
    end else begin
      v_open = run_open;
      if (in_flush) begin
        // A partial DLLP or ordered set becomes junk symbol times of an idle run
        s_partial = v_active && !v_skp;
        if (run_open && run_type == ST_IDLE) begin
          v_junk[0]         = s_partial;
          v_skp_joined[0]   = v_active && v_skp && v_joined;
          v_close[1]        = 1'b1;
          v_close_record[1] = CARRIED;
        end else begin
          if (run_open) begin
            v_close[0]        = 1'b1;
            v_close_record[0] = CARRIED;
            v_close_end[0]    = s_partial ? 6'd0 - 6'(in_carried_length) : 6'd0;
            v_close_ended[0]  = run_type == ST_TLP && in_tlp_end;
          end
          if (s_partial) begin
            v_start[0]          = 1'b1;
            v_start_type[0]     = ST_IDLE;
            v_start_position[0] = 6'd0 - 6'(in_carried_length);
            v_start_stamp[0]    = CARRIED;
            v_start_window[0]   = in_carried_window;
            v_junk[0]           = 1'b1;
            v_close[1]          = 1'b1;
            v_close_record[1]   = 3'd0;
          end
        end
        v_open   = 1'b0;
        v_active = 1'b0;
      end
    end
  end

  always_comb begin : end_of_block
    // Take the pattern of the DLLP run left open
    v_fixed   = run_fixed;
    v_entries = run_entries;
    v_phase   = run_phase;
    v_source  = {3{KEPT}};
    if (in_valid && v_carried) begin
      v_fixed   = track_fixed;
      v_entries = track_entries;
      v_phase   = track_phase;
      v_source  = track_source;
    end else if (in_valid) begin
      for (int o = 0; o < 5; o++)
        if (v_record == 3'(o)) begin
          v_fixed   = 1'b0;
          v_entries = 2'd1;
          v_phase   = 2'd0;
          v_source  = {KEPT, KEPT, 3'(o)};
          if (o + 2 < 5 && dllp_end[(o + 2) % 5]) begin
            if (word_same(in_word_equal, o + 2, o)) begin
              v_fixed = 1'b1;
            end else begin
              v_entries   = 2'd2;
              v_source[1] = 3'(o + 2);
            end
          end
          if (o + 4 < 5 && dllp_end[(o + 4) % 5]) begin
            if (v_fixed) begin
              v_phase = 2'd0;
            end else if (word_same(in_word_equal, o + 4, o)) begin
              v_fixed = 1'b1;
              v_phase = 2'd1;
            end else begin
              v_entries   = 2'd3;
              v_source[2] = 3'(o + 4);
            end
          end
        end
    end

    // Compare the next block's run lengths with the limit now, for each count the run can carry. A run
    // started in this block is far below the limit at the end of the next one.
    for (int k = 0; k < 5; k++) begin
      limit_next[k] = run_symbols + 16'(k + 1) >= 16'(RUN_LIMIT);
      if (in_valid && v_carried)            limit_next[k] = run_symbols + 16'(k + 6) >= 16'(RUN_LIMIT);
      else if (in_valid && v_record < 3'd5) limit_next[k] = 1'b0;
    end

    // Count the open run's symbol times to the end of the block
    v_symbols = run_symbols;
    if (in_valid) begin
      if (v_carried) v_symbols = run_symbols + 16'd5;
      for (int k = 0; k < 5; k++)
        if (v_record == 3'(k)) v_symbols = 16'd5 - widen(v_start_position[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open       <= 1'b0;
      run_type       <= ST_IDLE;
      run_fixed      <= 1'b0;
      run_long       <= 1'b0;
      run_entries    <= 2'd0;
      run_phase      <= 2'd0;
      run_os_kind    <= 4'd0;
      run_symbols    <= 16'd0;
      limit_hit      <= 5'd0;
      element_active <= 1'b0;
      element_skp    <= 1'b0;
      element_joined <= 1'b0;
      out_valid      <= 1'b0;
      out_flush      <= 1'b0;
    end else begin
      run_open       <= v_open;
      run_type       <= v_type;
      run_fixed      <= v_fixed;
      run_entries    <= v_entries;
      run_phase      <= v_phase;
      for (int j = 0; j < 5; j++)
        if (in_valid && !v_carried && v_record == 3'(j)) begin
          run_os_kind <= in_os_kind[j];
          run_long    <= set_long[j];
        end
      run_symbols    <= v_symbols;
      limit_hit      <= limit_next;
      element_active <= v_active;
      element_skp    <= v_skp;
      element_joined <= v_joined;
      out_valid      <= in_valid;
      out_flush      <= in_flush;
    end
  end

  always_ff @(posedge clk) begin
    close            <= v_close;
    close_record     <= v_close_record;
    close_end        <= v_close_end;
    close_ended      <= v_close_ended;
    start            <= v_start;
    start_type       <= v_start_type;
    start_position   <= v_start_position;
    start_stamp      <= v_start_stamp;
    start_window     <= v_start_window;
    start_ts         <= v_start_ts;
    extend           <= v_extend;
    append           <= v_append;
    junk             <= v_junk;
    skp_joined       <= v_skp_joined;
    owner            <= v_owner;
    carried_symbols  <= run_symbols;
    carried_open     <= run_open;
    carried_type     <= run_type;
    end_open         <= v_open;
    end_record       <= v_record;
    end_element      <= v_active && !v_skp;
  end

  // Hold the carried run's entries and the last block's words apart, and choose between them by a few
  // bits, so that the end of the run decisions does not reach the 96 pattern flip-flops
  always_comb
    for (int e = 0; e < 3; e++) begin
      pattern[e] = track_pattern[e];
      if (!live_carried)
        for (int o = 0; o < 5; o++)
          if (live_origin == 3'(o) && o + 2 * e < 5) pattern[e] = last_words[(o + 2 * e) % 5];
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_carried <= 1'b1;
      live_origin  <= 3'd0;
    end else if (in_valid) begin
      live_carried <= v_carried;
      live_origin  <= v_record;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      last_words <= in_dllp_word;
      for (int e = 0; e < 3; e++) begin
        track_pattern[e] <= pattern[e];
        for (int k = 0; k < 5; k++)
          if (track_source[e] == 3'(k)) track_pattern[e] <= in_dllp_word[k];
      end
    end
  end

  // Compare the next block's DLLP words a cycle early
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int e = 0; e < 3; e++) stored_equal[3 * k + e] <= next_dllp_word[k] == pattern[e];
      for (int j = 0; j < 5; j++) block_equal[5 * k + j] <= next_dllp_word[k] == in_dllp_word[j];
    end
    source_taken <= in_valid ? v_source : {3{KEPT}};
  end

endmodule
