// Packet parser
module parser
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [227:0]      in_block,
  input  logic              flush,
  output logic              out_valid,
  output logic              out_flush,
  output logic [47:0]       out_stamp,
  output logic [4:0][2:0]   out_kind,
  output logic [4:0]        out_first,
  output logic [4:0]        out_last,
  output logic [4:0]        out_body_valid,
  output logic [4:0][31:0]  out_body_word,
  output logic              out_tlp_end,
  output logic [2:0]        out_tlp_end_index,
  output logic [4:0]        out_tlp_flags,
  output logic [10:0]       out_tlp_body_words,
  output logic [11:0]       out_tlp_sequence,
  output logic [4:0][31:0]  out_dllp_word,
  output logic [4:0]        out_dllp_crc_ok,
  output logic [4:0][3:0]   out_os_kind,
  output logic [127:0]      out_os_symbols,
  output logic [15:0]       out_os_kflags
);

  // Frame modes, one-hot
  localparam int MODE_FREE = 0;
  localparam int MODE_TLP  = 1;
  localparam int MODE_DLLP = 2;
  localparam int MODE_OS   = 3;
  localparam int MODE_SKP  = 4;

  // How a TLP closes
  localparam logic [1:0] CLOSE_END      = 2'd0;
  localparam logic [1:0] CLOSE_EDB      = 2'd1;
  localparam logic [1:0] CLOSE_CUT      = 2'd2;
  localparam logic [1:0] CLOSE_OVERSIZE = 2'd3;

  // The 1,031st symbol time of a TLP falls 206 blocks after its STP, at the STP's own index
  localparam int OVERSIZE_BLOCKS = TLP_MAX_SYMBOL_TIMES / SYMBOL_TIMES_PER_BLOCK;

  typedef struct packed {
    logic [2:0] tlp_start;
    logic [3:0] os_kind;
    logic [3:0] os_remaining;
    logic [4:0] mode;
  } frame_state_t;

  localparam frame_state_t STATE_FREE = {3'd0, 4'd0, 4'd0, 5'd1 << MODE_FREE};

  typedef struct packed {
    logic [47:0]       stamp;
    logic [4:0][31:0]  body_words;
    logic [4:0][31:0]  dllp_words;
    logic [4:0]        dllp_good;
    logic [4:0][11:0]  sequences;
    logic [4:0][8:0]   lane0;
    logic [4:0]        kbad;
  } block_payload_t;

  // Element starting at one symbol time
  typedef struct packed {
    logic [2:0]   kind;
    logic [4:0]   span;
    logic [4:0]   first;
    logic [4:0]   last;
    logic [6:0]   next;        // free again at index 1 to 5, or 6 when it runs past the block
    logic         tlp;
    logic         tlp_end;
    logic [1:0]   tlp_close;
    logic [3:0]   os_kind;
    frame_state_t exit_state;
  } element_t;

  // Register the inputs

  logic         input_valid;
  logic         input_flush;
  logic [227:0] input_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_flush <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) input_block <= in_block;
  end

  // Hold each block until the next one arrives

  // A block is parsed only when the first symbol time of the next block is known,
  // because a TLP cut there ends in symbol time 4, and a COM in symbol time 4 or a
  // SKP ordered set reaching it is settled by the next symbol time.
  logic [227:0]     hold_block;
  logic             hold_full;
  logic             flush_pending;
  logic [35:0]      previous_symbol;

  logic             launch_block;
  logic             launch_flush;
  logic             launch_lookahead;
  logic [47:0]      launch_stamp;
  logic [6:0][35:0] launch_symbols;   // [0] symbol time 4 of the previous block, [6] lookahead

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full     <= 1'b0;
      flush_pending <= 1'b0;
      launch_block  <= 1'b0;
      launch_flush  <= 1'b0;
    end else begin
      launch_block <= 1'b0;
      launch_flush <= 1'b0;

      if (input_valid) begin
        hold_full <= 1'b1;
        if (hold_full) launch_block <= 1'b1;
      end else if (input_flush) begin
        hold_full <= 1'b0;
        if (hold_full) begin
          launch_block  <= 1'b1;
          flush_pending <= 1'b1;
        end else begin
          launch_flush <= 1'b1;
        end
      end

      // Send the close one slot behind the last block
      if (flush_pending) begin
        launch_flush  <= 1'b1;
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) hold_block <= input_block;

    if ((input_valid || input_flush) && hold_full) begin
      launch_stamp      <= hold_block[47:0];
      launch_symbols[0] <= previous_symbol;
      for (int k = 0; k < 5; k++) launch_symbols[k + 1] <= hold_block[48 + 36 * k +: 36];
      launch_symbols[6] <= input_block[83:48];
      launch_lookahead  <= input_valid;
      previous_symbol   <= hold_block[227:192];
    end
  end

  // Decode symbols

  logic [5:0]        found_stp, found_sdp, found_com, found_eie, found_skp, found_idl, found_fts;
  logic [5:0]        found_data, found_end, found_edb, found_cut;   // data includes PAD
  logic [4:0]        found_idle, found_kbad, found_close;
  logic [4:0][31:0]  lcrc_words;
  logic [4:0][31:0]  lcrc_term;
  logic [4:0][31:0]  dllp_bytes;
  logic [4:0]        dllp_crc_good;
  logic [4:0]        dllp_good;
  logic [4:0][31:0]  found_body_words;
  logic [4:0][31:0]  found_dllp_words;
  logic [4:0][11:0]  found_sequences;
  logic [4:0][8:0]   found_lane0;
  block_payload_t    found_payload;

  for (genvar k = 0; k < 6; k++) begin : g_lane_code
    logic       present;
    logic [8:0] lane0;
    logic [8:0] lane3;

    assign present = (k < 5) || launch_lookahead;
    assign lane0   = launch_symbols[k + 1][8:0];
    assign lane3   = launch_symbols[k + 1][35:27];

    assign found_stp[k]  = present && lane0 == {1'b1, SYM_STP};
    assign found_sdp[k]  = present && lane0 == {1'b1, SYM_SDP};
    assign found_com[k]  = present && lane0 == {1'b1, SYM_COM};
    assign found_eie[k]  = present && lane0 == {1'b1, SYM_EIE};
    assign found_skp[k]  = present && lane0 == {1'b1, SYM_SKP};
    assign found_idl[k]  = present && lane0 == {1'b1, SYM_IDL};
    assign found_fts[k]  = present && lane0 == {1'b1, SYM_FTS};
    assign found_data[k] = present && (!lane0[8] || lane0[7:0] == SYM_PAD);
    assign found_end[k]  = present && lane3 == {1'b1, SYM_END};
    assign found_edb[k]  = present && lane3 == {1'b1, SYM_EDB};
    assign found_cut[k]  = found_stp[k] || found_sdp[k] || found_com[k];
  end

  for (genvar k = 0; k < 5; k++) begin : g_symbol
    logic [35:0] symbol;
    logic [7:0]  prior_lane1;
    logic [7:0]  prior_lane2;
    logic [7:0]  prior_lane3;

    assign symbol      = launch_symbols[k + 1];
    assign prior_lane1 = launch_symbols[k][16:9];
    assign prior_lane2 = launch_symbols[k][25:18];
    assign prior_lane3 = launch_symbols[k][34:27];

    assign found_idle[k]  = symbol == 36'h0;
    assign found_kbad[k]  = symbol[17] || symbol[26] || (symbol[8] && !found_cut[k]) ||
                            (symbol[35] && !found_end[k] && !found_edb[k]);
    assign found_close[k] = found_end[k] || found_edb[k] || found_cut[k + 1];

    assign lcrc_words[k] = {symbol[34:27], symbol[25:18], symbol[16:9], symbol[7:0]};
    assign dllp_bytes[k] = {symbol[7:0], prior_lane3, prior_lane2, prior_lane1};

    assign found_body_words[k] = {prior_lane3, symbol[7:0], symbol[16:9], symbol[25:18]};
    assign found_dllp_words[k] = {prior_lane1, prior_lane2, prior_lane3, symbol[7:0]};
    assign found_sequences[k]  = {symbol[12:9], symbol[25:18]};
    assign found_lane0[k]      = symbol[8:0];

    crc_dllp u_crc_dllp (
      .bytes    (dllp_bytes[k]),
      .received ({symbol[25:18], symbol[16:9]}),
      .good     (dllp_crc_good[k])
    );

    // Fail a DLLP with a K symbol among its bytes or CRC
    assign dllp_good[k] = dllp_crc_good[k] && !launch_symbols[k][17] && !launch_symbols[k][26] &&
                          !launch_symbols[k][35] && !symbol[8] && !symbol[17] && !symbol[26];
  end

  // Fill the payload by whole members, because Icarus leaves per-index member drivers at z
  assign found_payload.body_words = found_body_words;
  assign found_payload.dllp_words = found_dllp_words;
  assign found_payload.sequences  = found_sequences;
  assign found_payload.lane0      = found_lane0;
  assign found_payload.stamp      = launch_stamp;
  assign found_payload.dllp_good = dllp_good;
  assign found_payload.kbad      = found_kbad;

  lcrc_terms u_lcrc_terms (
    .words (lcrc_words),
    .terms (lcrc_term)
  );

  logic              decode_block;
  logic              decode_flush;
  // Index 5 is the lookahead, and not every code is needed there or at index 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]        decode_stp, decode_sdp, decode_com, decode_eie, decode_skp, decode_idl, decode_fts;
  logic [5:0]        decode_data, decode_end, decode_edb;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]        decode_idle, decode_close;
  logic [4:0][31:0]  decode_term;
  block_payload_t    decode_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_block <= 1'b0;
      decode_flush <= 1'b0;
    end else begin
      decode_block <= launch_block;
      decode_flush <= launch_flush;
    end
  end

  always_ff @(posedge clk) begin
    decode_stp     <= found_stp;
    decode_sdp     <= found_sdp;
    decode_com     <= found_com;
    decode_eie     <= found_eie;
    decode_skp     <= found_skp;
    decode_idl     <= found_idl;
    decode_fts     <= found_fts;
    decode_data    <= found_data;
    decode_end     <= found_end;
    decode_edb     <= found_edb;
    decode_idle    <= found_idle;
    decode_close   <= found_close;
    decode_term    <= lcrc_term;
    decode_payload <= found_payload;
  end

  // Describe the element that would start at each symbol time

  logic [4:0][5:0]   close_from;     // first close at or after p, [5] none
  logic [5:0][6:0]   skip_end_from;  // first non-SKP lane 0 at or after t, [6] still SKP
  element_t [4:0]    element;
  logic [4:0][31:0]  suffix;

  for (genvar p = 0; p < 5; p++) begin : g_close
    always_comb begin
      logic found;
      found = 1'b0;
      close_from[p] = 6'b100000;
      for (int q = p; q < 5; q++) begin
        if (!found && decode_close[q]) begin
          close_from[p] = 6'b1 << q;
          found = 1'b1;
        end
      end
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_skip_end
    always_comb begin
      logic found;
      found = 1'b0;
      skip_end_from[t] = 7'b1000000;
      for (int q = t; q < 6; q++) begin
        if (!found && !decode_skp[q]) begin
          skip_end_from[t] = 7'b1 << q;
          found = 1'b1;
        end
      end
    end
  end

  // Element that starts at symbol time p, given the codes of p and p + 1
  function automatic element_t describe_element(
    input int         p,
    input logic       stp,
    input logic       sdp,
    input logic       com,
    input logic       idle,
    input logic       next_end,
    input logic       next_skp,
    input logic       next_eie,
    input logic       next_idl,
    input logic       next_fts,
    input logic       next_data,
    input logic [5:0] close,       // first close at or after p, [5] none
    input logic [6:0] skip_end,    // first non-SKP lane 0 after the first SKP, [6] none
    input logic [4:0] ends,
    input logic [4:0] edbs
  );
    element_t     item;
    logic [2:0]   kind;
    logic [4:0]   span;
    logic [4:0]   first;
    logic [4:0]   last;
    logic [6:0]   next;
    logic         tlp;
    logic         tlp_end;
    logic [1:0]   tlp_close;
    logic [3:0]   os_code;
    frame_state_t exit_state;
    logic [4:0]   from_p;
    int           length;

    kind       = ST_JUNK;
    span       = '0;
    first      = '0;
    last       = '0;
    next       = '0;
    tlp        = 1'b0;
    tlp_end    = 1'b0;
    tlp_close  = CLOSE_CUT;
    os_code    = 4'd0;
    exit_state = STATE_FREE;
    from_p     = 5'b11111 << p;
    length     = 0;

    if (stp) begin
      // TLP, or junk when it would close inside the block it starts in after index 0
      for (int k = 0; k < 5; k++) span[k] = from_p[k] && (|(close >> k));
      if (!close[5]) begin
        next[5:1] = close[4:0];
        if (p == 0) begin
          kind    = ST_TLP;
          first   = 5'b00001;
          last    = close[4:0];
          tlp     = 1'b1;
          tlp_end = 1'b1;
          if (|(close[4:0] & ends)) tlp_close = CLOSE_END;
          if (|(close[4:0] & edbs)) tlp_close = CLOSE_EDB;
        end else begin
          first = span;
          last  = span;
        end
      end else begin
        kind     = ST_TLP;
        first[p] = 1'b1;
        tlp      = 1'b1;
        next[6]  = 1'b1;
        exit_state.mode      = 5'd1 << MODE_TLP;
        exit_state.tlp_start = 3'(p);
      end
    end else if (sdp && next_end) begin
      // DLLP with END two symbol times on
      kind     = ST_DLLP;
      first[p] = 1'b1;
      span[p]  = 1'b1;
      if (p < 4) begin
        span = span | (5'b00010 << p);
        last = 5'b00010 << p;
        next = 7'b0000100 << p;
      end else begin
        next[6] = 1'b1;
        exit_state.mode = 5'd1 << MODE_DLLP;
      end
    end else if (com && next_skp) begin
      // SKP ordered set, up to five SKP symbol times
      kind     = ST_SKP;
      first[p] = 1'b1;
      if (p < 4) begin
        for (int k = 0; k < 5; k++) begin
          span[k] = from_p[k] && (|(skip_end >> (k + 1)));
          last[k] = from_p[k] && skip_end[k + 1];
        end
        next = skip_end;
      end else begin
        span[p] = 1'b1;
        next[6] = 1'b1;
      end

      // Allow the set up to p + 1 symbol times of the next block, which makes five SKPs
      if (next[6]) begin
        exit_state.mode         = 5'd1 << MODE_SKP;
        exit_state.os_remaining = 4'(p + 1);
      end
    end else if (com) begin
      // Ordered set of fixed length
      if (next_eie) begin
        os_code = OS_EIEOS;
        length = 16;
      end else if (next_idl) begin
        os_code = OS_EIOS;
        length = 4;
      end else if (next_fts) begin
        os_code = OS_FTS;
        length = 4;
      end else if (next_data) begin
        os_code = OS_TS1;
        length = 16;
      end else begin
        os_code = OS_UNKNOWN;
        length = 4;
      end
      kind     = ST_OS;
      first[p] = 1'b1;
      for (int k = 0; k < 5; k++) span[k] = k >= p && k < p + length;
      if (p + length <= 5) begin
        last[p + length - 1] = 1'b1;
        next[p + length] = 1'b1;
      end else begin
        next[6] = 1'b1;
        exit_state.mode         = 5'd1 << MODE_OS;
        exit_state.os_kind      = os_code;
        exit_state.os_remaining = 4'(p + length - 5);
      end
    end else begin
      // Idle or junk symbol time, a lone EIE included
      kind        = idle ? ST_IDLE : ST_JUNK;
      first[p]    = 1'b1;
      span[p]     = 1'b1;
      last[p]     = 1'b1;
      next[p + 1] = 1'b1;
    end

    item.kind       = kind;
    item.span       = span;
    item.first      = first;
    item.last       = last;
    item.next       = next;
    item.tlp        = tlp;
    item.tlp_end    = tlp_end;
    item.tlp_close  = tlp_close;
    item.os_kind    = os_code;
    item.exit_state = exit_state;
    return item;
  endfunction

  // Call the function from continuous assigns, because Icarus cannot narrow the sensitivity of an
  // always_comb process to constant selects and says so for every one.
  for (genvar p = 0; p < 5; p++) begin : g_element
    localparam int SKIP_FROM = p < 4 ? p + 2 : 5;

    assign element[p] = describe_element(p, decode_stp[p], decode_sdp[p], decode_com[p], decode_idle[p],
                                         decode_end[p + 1], decode_skp[p + 1], decode_eie[p + 1],
                                         decode_idl[p + 1], decode_fts[p + 1], decode_data[p + 1],
                                         close_from[p], skip_end_from[SKIP_FROM],
                                         decode_end[4:0], decode_edb[4:0]);
  end

  // Sum the terms from the back of the block
  assign suffix[4] = decode_term[4];
  for (genvar j = 0; j < 4; j++) begin : g_suffix
    assign suffix[j] = decode_term[j] ^ suffix[j + 1];
  end

  logic              element_block;
  logic              element_flush;
  element_t [4:0]    element_item;
  logic [4:0]        element_end;
  logic [4:0]        element_edb;
  logic [6:0]        element_skip_end;    // end of a SKP ordered set entering the block
  logic [4:0]        element_close;
  logic [4:0][31:0]  element_suffix;
  block_payload_t    element_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_block <= 1'b0;
      element_flush <= 1'b0;
    end else begin
      element_block <= decode_block;
      element_flush <= decode_flush;
    end
  end

  always_ff @(posedge clk) begin
    element_item      <= element;
    element_end       <= decode_end[4:0];
    element_edb       <= decode_edb[4:0];
    element_skip_end  <= skip_end_from[1];
    element_close     <= decode_close;
    element_suffix    <= suffix;
    element_payload   <= decode_payload;
  end

  // Chain elements from each possible entry point

  frame_state_t [5:0] exit_from;   // [5] entry at the block end
  logic [4:0][4:0]    reach_from;  // element starts met from entry at p
  logic [4:0]         item_past;   // the element runs past the block
  logic [4:0]         item_full;   // the element ends at symbol time 4

  for (genvar p = 0; p < 5; p++) begin : g_item_end
    assign item_past[p] = element_item[p].next[6];
    assign item_full[p] = element_item[p].next[5];
  end

  always_comb begin
    exit_from[5] = STATE_FREE;
    for (int p = 4; p >= 0; p--) begin
      logic [6:0]   next;
      frame_state_t exit_state;
      next          = element_item[p].next;
      exit_state    = element_item[p].exit_state;
      exit_from[p]  = item_past[p] ? exit_state : '0;
      reach_from[p] = 5'b1 << p;
      if (item_full[p]) exit_from[p] = STATE_FREE;
      for (int t = 0; t < 5; t++) begin
        if (t > p && next[t]) begin
          exit_from[p]  = exit_from[p] | exit_from[t];
          reach_from[p] = reach_from[p] | reach_from[t];
        end
      end
    end
  end

  logic               chain_block;
  logic               chain_flush;
  element_t [4:0]     chain_item;
  frame_state_t [5:0] chain_exit;
  logic [4:0][4:0]    chain_reach;
  logic [4:0]         chain_end;
  logic [4:0]         chain_edb;
  logic [6:0]         chain_skip_end;
  logic [4:0]         chain_close;
  logic [4:0][31:0]   chain_suffix;
  block_payload_t     chain_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_block <= 1'b0;
      chain_flush <= 1'b0;
    end else begin
      chain_block <= element_block;
      chain_flush <= element_flush;
    end
  end

  always_ff @(posedge clk) begin
    chain_item      <= element_item;
    chain_exit      <= exit_from;
    chain_reach     <= reach_from;
    chain_end       <= element_end;
    chain_edb       <= element_edb;
    chain_skip_end  <= element_skip_end;
    chain_close     <= element_close;
    chain_suffix    <= element_suffix;
    chain_payload   <= element_payload;
  end

  // Run the frame state loop

  frame_state_t state;
  logic [7:0]   oversize_blocks;
  logic [4:0]   oversize_at;      // the TLP's 1,031st symbol time is in this block
  logic [6:0]   entry;            // entry point, [6] the open element spans the block
  logic [4:0]   tlp_close_at;
  frame_state_t carried;
  frame_state_t next_state;
  logic         state_tlp;
  logic         state_dllp;
  logic         state_os;
  logic         state_skp;
  logic [3:0]   state_remaining;
  logic [6:0]   skip_limit;
  logic         spanning;

  assign state_tlp       = state.mode[MODE_TLP];
  assign state_dllp      = state.mode[MODE_DLLP];
  assign state_os        = state.mode[MODE_OS];
  assign state_skp       = state.mode[MODE_SKP];
  assign state_remaining = state.os_remaining;
  assign skip_limit      = 7'b1 << state_remaining;

  always_comb begin
    logic [4:0] closing;
    logic       found;

    // Find where the open TLP closes, oversize included
    closing = chain_close | oversize_at;
    tlp_close_at = 5'b0;
    found = 1'b0;
    for (int q = 0; q < 5; q++) begin
      if (!found && closing[q]) begin
        tlp_close_at[q] = 1'b1;
        found = 1'b1;
      end
    end

    entry    = 7'b0;
    spanning = 1'b0;
    case (1'b1)
      state_tlp: begin
        spanning = !found;
        for (int q = 0; q < 5; q++) entry[q + 1] = tlp_close_at[q];
      end
      state_dllp: entry[1] = 1'b1;
      state_os: begin
        for (int r = 1; r < 6; r++) entry[r] = state_remaining == 4'(r);
        spanning = state_remaining > 4'd5;
      end
      // Close a SKP ordered set at its first non-SKP or its fifth SKP, both one-hot
      state_skp: entry = chain_skip_end < skip_limit ? chain_skip_end : skip_limit;
      default: entry[0] = 1'b1;
    endcase
    entry[6] = spanning;

    carried = state;
    carried.os_remaining = state_remaining - 4'd5;

    next_state = spanning ? carried : '0;
    for (int t = 0; t < 6; t++)
      if (entry[t]) next_state = next_state | chain_exit[t];
  end

  logic               frame_block;
  logic               frame_flush;
  logic [6:0]         frame_entry;
  logic [4:0]         frame_entry_mode;
  logic [3:0]         frame_entry_os_kind;
  logic [1:0]         frame_entry_close;
  logic [4:0]         frame_start;       // a TLP starts here and runs past the block
  logic [4:0]         frame_reach;
  element_t [4:0]     frame_item;
  logic [4:0][31:0]   frame_suffix;
  block_payload_t     frame_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_FREE;
      oversize_blocks <= '0;
      oversize_at     <= '0;
      frame_block     <= 1'b0;
      frame_flush     <= 1'b0;
    end else begin
      frame_block <= chain_block;
      frame_flush <= chain_flush;

      if (chain_block) begin
        state <= next_state;

        // Count blocks of the open TLP
        oversize_at <= '0;
        if (next_state.mode[MODE_TLP]) begin
          if (entry[6]) begin
            oversize_blocks <= oversize_blocks + 8'd1;
            if (oversize_blocks == 8'(OVERSIZE_BLOCKS - 1))
              oversize_at[state.tlp_start] <= 1'b1;
          end else begin
            oversize_blocks <= 8'd1;
          end
        end
      end else if (chain_flush) begin
        state       <= STATE_FREE;
        oversize_at <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] close;

    frame_entry         <= chain_block ? entry : 7'b0000001;
    frame_entry_mode    <= state.mode;
    frame_entry_os_kind <= state.os_kind;

    close = CLOSE_CUT;
    for (int q = 0; q < 5; q++) begin
      if (tlp_close_at[q] && oversize_at[q]) close = CLOSE_OVERSIZE;
      if (tlp_close_at[q] && chain_end[q]) close = CLOSE_END;
      if (tlp_close_at[q] && chain_edb[q]) close = CLOSE_EDB;
    end
    frame_entry_close <= close;

    frame_start <= '0;
    if (next_state.mode[MODE_TLP] && !entry[6]) frame_start[next_state.tlp_start] <= 1'b1;

    frame_reach <= '0;
    for (int p = 0; p < 5; p++)
      if (entry[p]) frame_reach <= chain_reach[p];

    frame_item    <= chain_item;
    frame_suffix  <= chain_suffix;
    frame_payload <= chain_payload;
  end

  // Assemble per symbol time results

  logic [4:0]        entry_cover;      // symbol times of the element open at entry
  logic [4:0]        entry_last;
  logic [2:0]        entry_kind;
  logic [4:0][2:0]   kind;
  logic [4:0]        first;
  logic [4:0]        last;
  logic [4:0][3:0]   os_kind;
  logic [4:0]        tlp_cover;
  logic [4:0]        tlp_first;
  logic [4:0]        tlp_end_at;
  logic [1:0]        tlp_close;
  logic              tlp_end;
  logic              tlp_restart;      // a TLP starts at symbol time 0
  logic [4:0]        body_valid;
  logic [4:0]        lcrc_finish;
  logic              entry_tlp;
  logic              entry_dllp;
  logic              entry_os;
  logic              entry_skp;
  logic              entry_spans;
  logic [4:0]        entry_end_at;
  logic              restart_tlp;
  logic              restart_tlp_end;
  logic [1:0]        restart_close;
  logic [4:0]        restart_last;

  // Split out the fields read below, because Icarus cannot narrow the sensitivity of constant selects
  assign entry_tlp       = frame_entry_mode[MODE_TLP];
  assign entry_dllp      = frame_entry_mode[MODE_DLLP];
  assign entry_os        = frame_entry_mode[MODE_OS];
  assign entry_skp       = frame_entry_mode[MODE_SKP];
  assign entry_spans     = frame_entry[6];
  assign entry_end_at    = frame_entry[5:1];
  assign restart_tlp     = frame_reach[0] && frame_item[0].tlp;
  assign restart_tlp_end = frame_item[0].tlp_end;
  assign restart_close   = frame_item[0].tlp_close;
  assign restart_last    = frame_item[0].last;

  always_comb begin
    entry_kind = ST_IDLE;
    if (entry_tlp)  entry_kind = ST_TLP;
    if (entry_dllp) entry_kind = ST_DLLP;
    if (entry_os)   entry_kind = ST_OS;
    if (entry_skp)  entry_kind = ST_SKP;

    for (int k = 0; k < 5; k++) begin
      entry_cover[k] = |(frame_entry >> (k + 1));
      entry_last[k]  = frame_entry[k + 1];
    end

    // Merge the open element with the elements met in the block
    first      = '0;
    last       = entry_last;
    tlp_cover  = entry_tlp ? entry_cover : 5'b0;
    tlp_first  = '0;
    for (int p = 0; p < 5; p++) begin
      if (frame_reach[p]) begin
        first = first | frame_item[p].first;
        last  = last | frame_item[p].last;
        if (frame_item[p].tlp) begin
          tlp_cover    = tlp_cover | frame_item[p].span;
          tlp_first[p] = 1'b1;
        end
      end
    end

    // Find the TLP end of the block
    tlp_end     = 1'b0;
    tlp_end_at  = '0;
    tlp_close   = CLOSE_CUT;
    tlp_restart = restart_tlp;
    if (entry_tlp && !entry_spans) begin
      tlp_end    = 1'b1;
      tlp_end_at = entry_end_at;
      tlp_close  = frame_entry_close;
    end else if (tlp_restart && restart_tlp_end) begin
      tlp_end    = 1'b1;
      tlp_end_at = restart_last;
      tlp_close  = restart_close;
    end

    // A TLP closed by END, EDB or at the size limit has no body word in its last symbol time
    body_valid  = tlp_cover & ~tlp_first & ~(tlp_close != CLOSE_CUT ? tlp_end_at : 5'b0);
    lcrc_finish = tlp_close == CLOSE_END || tlp_close == CLOSE_EDB ? tlp_end_at : 5'b0;
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      kind[k]    = entry_cover[k] ? entry_kind : 3'd0;
      os_kind[k] = entry_last[k] && entry_os ? frame_entry_os_kind : 4'd0;
    end

    for (int p = 0; p < 5; p++) begin
      logic [4:0] span;
      logic [4:0] ends;
      span = frame_reach[p] ? frame_item[p].span : 5'b0;
      ends = frame_reach[p] ? frame_item[p].last : 5'b0;
      for (int k = 0; k < 5; k++) begin
        if (span[k]) kind[k] = kind[k] | frame_item[p].kind;
        if (ends[k]) os_kind[k] = os_kind[k] | frame_item[p].os_kind;
      end
    end
  end

  logic lcrc_good;
  logic lcrc_nullified;

  lcrc_check u_lcrc_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .block     (frame_block),
    .start     (frame_start),
    .restart   (tlp_restart),
    .finish    (frame_block ? lcrc_finish : 5'b0),
    .suffix    (frame_suffix),
    .good      (lcrc_good),
    .nullified (lcrc_nullified)
  );

  // Carry TLP counts across blocks

  logic [10:0] body_count;
  logic        framing_seen;
  logic [11:0] tlp_sequence;
  logic [10:0] body_total;
  logic        framing_total;
  logic [11:0] sequence_total;
  logic [4:0]  end_mask;
  logic [4:0]  start_mask;
  logic [4:0][11:0] sequences;
  logic [2:0]  entry_words;
  logic [2:0]  restart_words;
  logic [4:0]  payload_kbad;
  logic [11:0] restart_sequence;

  assign sequences        = frame_payload.sequences;
  assign payload_kbad     = frame_payload.kbad;
  assign restart_sequence = frame_payload.sequences[0];

  always_comb begin
    end_mask   = '0;
    start_mask = '0;
    for (int k = 0; k < 5; k++) begin
      end_mask[k]   = |(tlp_end_at >> k);
      start_mask[k] = |(frame_start & (5'b11111 >> (4 - k)));
    end

    // Count body words up to the end from its index
    entry_words   = '0;
    restart_words = '0;
    for (int q = 0; q < 5; q++) begin
      if (frame_entry[q + 1]) entry_words = 3'(q) + 3'(frame_entry_close == CLOSE_CUT);
      if (restart_last[q] && q > 0)
        restart_words = 3'(q) - 3'(restart_close != CLOSE_CUT);
    end

    if (tlp_restart) begin
      body_total     = 11'(restart_words);
      framing_total  = |(payload_kbad & end_mask);
      sequence_total = restart_sequence;
    end else begin
      body_total     = body_count + 11'(entry_words);
      framing_total  = framing_seen || |(payload_kbad & end_mask);
      sequence_total = tlp_sequence;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_count   <= '0;
      framing_seen <= 1'b0;
      tlp_sequence     <= '0;
    end else if (frame_block) begin
      if (|frame_start) begin
        for (int j = 0; j < 5; j++)
          if (frame_start[j]) body_count <= 11'(4 - j);
        framing_seen <= |(frame_payload.kbad & start_mask);
        for (int j = 0; j < 5; j++)
          if (frame_start[j]) tlp_sequence <= sequences[j];
      end else begin
        body_count   <= body_count + 11'd5;
        framing_seen <= framing_seen || |frame_payload.kbad;
      end
    end
  end

  // Keep lane 0 history for TS1 and TS2

  logic [19:0][8:0] history;         // [19] oldest
  logic [14:0][8:0] lane0_history;   // [0] symbol time 4 of the previous block
  logic [4:0]       ts_end;

  for (genvar k = 0; k < 5; k++) begin : g_history
    assign history[4 - k] = frame_payload.lane0[k];
    assign ts_end[k]      = os_kind[k] == OS_TS1;
  end

  assign history[19:5] = lane0_history;

  always_ff @(posedge clk) begin
    if (frame_block) lane0_history <= history[14:0];
  end

  // Register the assembled results

  logic              assemble_block;
  logic              assemble_flush;
  logic [47:0]       assemble_stamp;
  logic [4:0][2:0]   assemble_kind;
  logic [4:0]        assemble_first;
  logic [4:0]        assemble_last;
  logic [4:0]        assemble_body_valid;
  logic [4:0][31:0]  assemble_body_word;
  logic              assemble_tlp_end;
  logic [2:0]        assemble_tlp_end_index;
  logic [1:0]        assemble_tlp_close;
  logic              assemble_tlp_framing;
  logic [10:0]       assemble_tlp_body_words;
  logic [11:0]       assemble_tlp_sequence;
  logic [4:0][31:0]  assemble_dllp_word;
  logic [4:0]        assemble_dllp_crc_ok;
  logic [4:0][3:0]   assemble_os_kind;
  logic [15:0][8:0]  assemble_ts;

  logic [4:0] dllp_checked;
  logic       lone_sdp_last;   // the block ended with an SDP taken as junk

  assign dllp_checked = frame_payload.dllp_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assemble_block       <= 1'b0;
      assemble_flush       <= 1'b0;
      assemble_tlp_end     <= 1'b0;
      assemble_kind        <= '0;
      assemble_first       <= '0;
      assemble_last        <= '0;
      assemble_body_valid  <= '0;
      assemble_dllp_crc_ok <= '0;
      assemble_os_kind     <= '0;
      lone_sdp_last        <= 1'b0;
    end else begin
      assemble_block <= frame_block;
      assemble_flush <= frame_flush;

      assemble_kind        <= frame_block ? kind : '0;
      assemble_first       <= frame_block ? first : 5'b0;
      assemble_last        <= frame_block ? last : 5'b0;
      assemble_body_valid  <= frame_block ? body_valid : 5'b0;
      for (int k = 0; k < 5; k++) begin
        assemble_dllp_crc_ok[k] <= frame_block && last[k] && kind[k] == ST_DLLP && dllp_checked[k];
        assemble_os_kind[k]     <= frame_block && kind[k] == ST_OS ? os_kind[k] : 4'd0;
      end

      // Mark a DLLP cut after its SDP with kind[4] of the flush. The block ahead of a flush has no
      // lookahead, so an SDP in its symbol time 4 goes out as junk, and the compressor moves that
      // symbol time to the flush.
      lone_sdp_last <= frame_block && kind[4] == ST_JUNK && frame_payload.lane0[4] == {1'b1, SYM_SDP};
      if (frame_flush && lone_sdp_last) assemble_kind[4] <= ST_DLLP;

      // A flush closes an open TLP with the framing flag, reported at index 0
      assemble_tlp_end <= (frame_block && tlp_end) || (frame_flush && frame_entry_mode[MODE_TLP]);
    end
  end

  always_ff @(posedge clk) begin
    assemble_stamp     <= frame_payload.stamp;
    assemble_body_word <= frame_payload.body_words;
    assemble_dllp_word <= frame_payload.dllp_words;

    assemble_tlp_end_index <= '0;
    for (int k = 0; k < 5; k++)
      if (tlp_end_at[k]) assemble_tlp_end_index <= 3'(k);

    if (frame_flush) begin
      assemble_tlp_end_index  <= '0;
      assemble_tlp_close      <= CLOSE_CUT;
      assemble_tlp_framing    <= 1'b1;
      assemble_tlp_body_words <= body_count;
      assemble_tlp_sequence   <= tlp_sequence;
    end else begin
      assemble_tlp_close      <= tlp_close;
      assemble_tlp_framing    <= framing_total || tlp_close == CLOSE_CUT || tlp_close == CLOSE_OVERSIZE;
      assemble_tlp_body_words <= body_total;
      assemble_tlp_sequence   <= sequence_total;
    end

    case (1'b1)
      ts_end[1]: assemble_ts <= history[18:3];
      ts_end[2]: assemble_ts <= history[17:2];
      ts_end[3]: assemble_ts <= history[16:1];
      ts_end[4]: assemble_ts <= history[15:0];
      ts_end[0]: assemble_ts <= history[19:4];
      default:   assemble_ts <= history[19:4];
    endcase
  end

  // Drive the outputs

  logic [8:0]   ts_symbol6;
  logic [127:0] ts_symbols;
  logic [15:0]  ts_kflags;

  for (genvar i = 0; i < 16; i++) begin : g_ts
    assign ts_symbols[127 - 8 * i -: 8] = assemble_ts[15 - i][7:0];
    assign ts_kflags[15 - i]            = assemble_ts[15 - i][8];
  end

  assign ts_symbol6 = assemble_ts[15 - 6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid          <= 1'b0;
      out_flush          <= 1'b0;
      out_stamp          <= '0;
      out_kind           <= '0;
      out_first          <= '0;
      out_last           <= '0;
      out_body_valid     <= '0;
      out_body_word      <= '0;
      out_tlp_end        <= 1'b0;
      out_tlp_end_index  <= '0;
      out_tlp_flags      <= '0;
      out_tlp_body_words <= '0;
      out_tlp_sequence   <= '0;
      out_dllp_word      <= '0;
      out_dllp_crc_ok    <= '0;
      out_os_kind        <= '0;
      out_os_symbols     <= '0;
      out_os_kflags      <= '0;
    end else begin
      out_valid          <= assemble_block;
      out_flush          <= assemble_flush;
      out_stamp          <= assemble_stamp;
      out_kind           <= assemble_kind;
      out_first          <= assemble_first;
      out_last           <= assemble_last;
      out_body_valid     <= assemble_body_valid;
      out_body_word      <= assemble_body_word;
      out_tlp_end        <= assemble_tlp_end;
      out_tlp_end_index  <= assemble_tlp_end_index;
      out_tlp_body_words <= assemble_tlp_body_words;
      out_tlp_sequence   <= assemble_tlp_sequence;
      out_dllp_word      <= assemble_dllp_word;
      out_dllp_crc_ok    <= assemble_dllp_crc_ok;

      out_tlp_flags[4] <= assemble_tlp_end && ((assemble_tlp_close == CLOSE_END && !lcrc_good) ||
                                               (assemble_tlp_close == CLOSE_EDB && !lcrc_nullified));
      out_tlp_flags[3] <= assemble_tlp_end && assemble_tlp_close == CLOSE_EDB;
      // Fewer than 5 symbol times leaves fewer than 3 body words
      out_tlp_flags[2] <= assemble_tlp_end && (assemble_tlp_framing || assemble_tlp_body_words < 11'd3);
      out_tlp_flags[1] <= assemble_tlp_end && assemble_tlp_close == CLOSE_OVERSIZE;
      out_tlp_flags[0] <= assemble_tlp_end && assemble_tlp_close == CLOSE_CUT;

      // Tell TS1 from TS2 by symbol 6
      for (int k = 0; k < 5; k++) begin
        out_os_kind[k] <= assemble_os_kind[k];
        if (assemble_os_kind[k] == OS_TS1) begin
          if (ts_symbol6 == 9'h045) out_os_kind[k] <= OS_TS2;
          else if (ts_symbol6 != 9'h04A) out_os_kind[k] <= OS_UNKNOWN;
        end
      end

      out_os_symbols <= ts_symbols;
      out_os_kflags  <= ts_kflags;
    end
  end

endmodule
