// Compressor smoke testbench
module compressor_smoke_tb;
  import analyzer_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // Parser side
  logic              parse_valid, parse_flush;
  logic [47:0]       parse_stamp;
  logic [4:0][2:0]   parse_kind;
  logic [4:0]        parse_first, parse_last, parse_body_valid;
  logic [4:0][31:0]  parse_body_word;
  logic              parse_tlp_end;
  logic [2:0]        parse_tlp_end_index;
  logic [4:0]        parse_tlp_flags;
  logic [10:0]       parse_tlp_body_words;
  logic [11:0]       parse_tlp_sequence;
  logic [4:0][31:0]  parse_dllp_word;
  logic [4:0]        parse_dllp_crc_ok;
  logic [4:0][3:0]   parse_os_kind;
  logic [127:0]      parse_os_symbols;
  logic [15:0]       parse_os_kflags;

  // Capture control and link sequencer side
  logic [10:0]       truncate_words;
  logic              capture_open;
  logic [47:0]       window_start, window_end;
  logic              window_end_valid;
  logic              link_up;
  logic [47:0]       lagged_timebase;
  logic              event_valid, event_is_up;
  logic [4:0]        event_cause;
  logic [47:0]       event_stamp;
  logic              event_done;

  // Record FIFO side
  logic [1:0]        header_write;
  logic [1:0][95:0]  header_words;
  logic [4:0]        data_count;
  logic [15:0][31:0] data_words;
  logic [47:0]       watermark;
  logic [13:0]       data_free;
  logic [10:0]       header_free;
  logic              idle;
  logic [11:0][2:0]  count_increments;
  logic [15:0]       dropped_packets_add, dropped_symbols_add;
  logic              error_valid;
  logic [7:0]        error_code;
  logic [47:0]       error_stamp;

  compressor #(.DIRECTION(1'b0)) dut (.*);

  // Symbol times waiting to be sent as blocks
  typedef struct {
    logic [2:0]   kind;
    logic         first, last;
    logic         body_valid;
    logic [31:0]  body_word;
    logic [31:0]  dllp_word;
    logic         crc_ok;
    logic [3:0]   os_kind;
    logic [127:0] os_symbols;
    logic [15:0]  os_kflags;
    logic         tlp_end;
    logic [4:0]   tlp_flags;
    logic [10:0]  tlp_body_words;
    logic [11:0]  tlp_sequence;
  } symbol_time_t;

  symbol_time_t pending[$];
  logic [47:0]  block_stamp;

  // Records seen and expected, one string of words each
  string seen[$];
  string expected[$];
  logic [31:0] data_stream[$];
  int passed = 0;
  int failed = 0;
  int data_order_errors = 0;
  int gap_increments = 0, link_down_increments = 0;
  int packets_added = 0, symbols_added = 0;
  int drop_log_entries = 0;
  logic [47:0] drop_log_stamp;
  int event_done_pulses = 0;

  function automatic symbol_time_t blank(input logic [2:0] kind);
    symbol_time_t st;
    st = '{kind: kind, first: 1'b0, last: 1'b0, body_valid: 1'b0, body_word: 32'd0, dllp_word: 32'd0,
           crc_ok: 1'b1, os_kind: 4'd0, os_symbols: 128'd0, os_kflags: 16'd0, tlp_end: 1'b0,
           tlp_flags: 5'd0, tlp_body_words: 11'd0, tlp_sequence: 12'd0};
    return st;
  endfunction

  task automatic push_idle(input int count, input logic junk = 1'b0);
    symbol_time_t st;
    for (int i = 0; i < count; i++) begin
      st = blank(junk ? ST_JUNK : ST_IDLE);
      st.first = 1'b1;
      st.last  = 1'b1;
      pending.push_back(st);
    end
  endtask

  task automatic push_dllp(input logic [31:0] word, input logic crc_ok = 1'b1);
    symbol_time_t st;
    st = blank(ST_DLLP);
    st.first = 1'b1;
    pending.push_back(st);
    st = blank(ST_DLLP);
    st.last = 1'b1;
    st.dllp_word = word;
    st.crc_ok = crc_ok;
    pending.push_back(st);
  endtask

  task automatic push_skp(input int length);
    symbol_time_t st;
    for (int i = 0; i < length; i++) begin
      st = blank(ST_SKP);
      st.first = i == 0;
      st.last  = i == length - 1;
      pending.push_back(st);
    end
  endtask

  task automatic push_ts(input logic [3:0] kind, input logic [127:0] symbols, input logic [15:0] kflags);
    symbol_time_t st;
    for (int i = 0; i < 16; i++) begin
      st = blank(ST_OS);
      st.first = i == 0;
      st.last  = i == 15;
      if (i == 15) begin
        st.os_kind    = kind;
        st.os_symbols = symbols;
        st.os_kflags  = kflags;
      end
      pending.push_back(st);
    end
  endtask

  // Push the start of an ordered set or SKP set that a flush cuts, without its last symbol time
  task automatic push_partial_set(input logic [2:0] kind, input int length);
    symbol_time_t st;
    for (int i = 0; i < length; i++) begin
      st = blank(kind);
      st.first = i == 0;
      pending.push_back(st);
    end
  endtask

  // Push a TLP of body.size() + 2 symbol times, body word j completing at symbol time j + 1
  task automatic push_tlp(input logic [31:0] body[$], input logic [11:0] sequence_number,
                          input logic [4:0] flags, input logic close_it = 1'b1);
    symbol_time_t st;
    st = blank(ST_TLP);
    st.first = 1'b1;
    pending.push_back(st);
    foreach (body[j]) begin
      st = blank(ST_TLP);
      st.body_valid = 1'b1;
      st.body_word  = body[j];
      pending.push_back(st);
    end
    if (close_it) begin
      st = blank(ST_TLP);
      st.last           = 1'b1;
      st.tlp_end        = 1'b1;
      st.tlp_flags      = flags;
      st.tlp_body_words = 11'(body.size());
      st.tlp_sequence   = sequence_number;
      pending.push_back(st);
    end
  endtask

  // Drive parser outputs for one cycle at a time
  task automatic clear_parser;
    parse_valid = 1'b0;
    parse_flush = 1'b0;
    parse_kind = '0;
    parse_first = '0;
    parse_last = '0;
    parse_body_valid = '0;
    parse_body_word = '0;
    parse_tlp_end = 1'b0;
    parse_tlp_end_index = 3'd0;
    parse_tlp_flags = 5'd0;
    parse_tlp_body_words = 11'd0;
    parse_tlp_sequence = 12'd0;
    parse_dllp_word = '0;
    parse_dllp_crc_ok = '1;
    parse_os_kind = '0;
    parse_os_symbols = '0;
    parse_os_kflags = '0;
  endtask

  task automatic send_blocks(input int spacing = 0);
    symbol_time_t st;
    while (pending.size() >= 5) begin
      @(negedge clk);
      if (spacing != 0) begin
        clear_parser();
        repeat (spacing) @(negedge clk);
      end
      clear_parser();
      parse_valid = 1'b1;
      parse_stamp = block_stamp;
      for (int k = 0; k < 5; k++) begin
        st = pending.pop_front();
        parse_kind[k]       = st.kind;
        parse_first[k]      = st.first;
        parse_last[k]       = st.last;
        parse_body_valid[k] = st.body_valid;
        parse_body_word[k]  = st.body_word;
        parse_dllp_word[k]  = st.dllp_word;
        parse_dllp_crc_ok[k] = st.crc_ok;
        parse_os_kind[k]    = st.os_kind;
        if (st.last && st.kind == ST_OS) begin
          parse_os_symbols = st.os_symbols;
          parse_os_kflags  = st.os_kflags;
        end
        if (st.tlp_end) begin
          parse_tlp_end        = 1'b1;
          parse_tlp_end_index  = 3'(k);
          parse_tlp_flags      = st.tlp_flags;
          parse_tlp_body_words = st.tlp_body_words;
          parse_tlp_sequence   = st.tlp_sequence;
        end
      end
      block_stamp = block_stamp + 48'd5;
    end
    @(negedge clk);
    clear_parser();
  endtask

  // Flush with an optional TLP end, as the parser does on link-down
  task automatic send_flush(input logic tlp_end, input logic [10:0] body_words, input logic [11:0] sequence_number);
    @(negedge clk);
    clear_parser();
    parse_flush = 1'b1;
    if (tlp_end) begin
      parse_tlp_end        = 1'b1;
      parse_tlp_end_index  = 3'd0;
      parse_tlp_flags      = 5'b00101;
      parse_tlp_body_words = body_words;
      parse_tlp_sequence   = sequence_number;
    end
    @(negedge clk);
    clear_parser();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Record builders
  function automatic string header(input logic [3:0] kind, input int length, input logic [15:0] info,
                                   input logic [15:0] aux, input logic [47:0] stamp);
    return $sformatf("%08x %08x %08x", {kind, 1'b0, 11'(length), info}, stamp[31:0], {aux, stamp[47:32]});
  endfunction

  function automatic string with_data(input string text, input logic [31:0] words[$]);
    string result = text;
    foreach (words[i]) result = {result, $sformatf(" %08x", words[i])};
    return result;
  endfunction

  function automatic string idle_record(input logic [47:0] stamp, input int symbols, input int skp = 0,
                                        input logic junk = 1'b0);
    return header(REC_IDLE, 3, {junk, 15'(skp)}, 16'(symbols), stamp);
  endfunction

  // Collect committed records
  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < int'(data_count); i++) data_stream.push_back(data_words[i]);
      for (int i = 0; i < 2; i++) begin
        if (header_write[i]) begin
          automatic logic [95:0] words = header_words[i];
          automatic int length = int'(words[26:16]);
          automatic string text = $sformatf("%08x %08x %08x", words[31:0], words[63:32], words[95:64]);
          if (data_stream.size() < length - 3) begin
            data_order_errors++;
            $display("  header committed ahead of its data: %s", text);
          end
          for (int j = 0; j < length - 3 && data_stream.size() > 0; j++)
            text = {text, $sformatf(" %08x", data_stream.pop_front())};
          seen.push_back(text);
        end
      end
      gap_increments       += int'(count_increments[10]);
      link_down_increments += int'(count_increments[11]);
      packets_added        += int'(dropped_packets_add);
      symbols_added        += int'(dropped_symbols_add);
      if (error_valid && error_code == 8'd6) begin
        drop_log_entries++;
        drop_log_stamp = error_stamp;
      end
      if (event_done) event_done_pulses++;
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic compare_records(input string name);
    logic same;
    same = seen.size() == expected.size();
    foreach (expected[i]) begin
      if (i >= seen.size() || seen[i] != expected[i]) same = 1'b0;
    end
    if (!same) begin
      $display("  expected %0d records:", expected.size());
      foreach (expected[i]) $display("    %s", expected[i]);
      $display("  seen %0d records:", seen.size());
      foreach (seen[i]) $display("    %s", seen[i]);
    end
    check(name, same);
    check({name, ", data stream fully used"}, data_stream.size() == 0);
  endtask

  task automatic start_case(input string name, input logic [47:0] stamp);
    $display("case: %s", name);
    @(negedge clk);
    rst_n = 1'b0;
    clear_parser();
    parse_stamp = 48'd0;
    truncate_words = 11'd64;
    capture_open = 1'b1;
    window_start = 48'd0;
    window_end = 48'd0;
    window_end_valid = 1'b0;
    link_up = 1'b1;
    lagged_timebase = 48'd0;
    event_valid = 1'b0;
    event_is_up = 1'b0;
    event_cause = 5'd0;
    event_stamp = 48'd0;
    data_free = 14'd8192;
    header_free = 11'd1024;
    pending.delete();
    seen.delete();
    expected.delete();
    data_stream.delete();
    data_order_errors = 0;
    gap_increments = 0;
    link_down_increments = 0;
    packets_added = 0;
    symbols_added = 0;
    drop_log_entries = 0;
    event_done_pulses = 0;
    block_stamp = stamp;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic finish_case(input string name);
    wait_cycles(8);
    compare_records(name);
    check({name, ", no header ahead of its data"}, data_order_errors == 0);
  endtask

  // Cycles from the last block sent to its watermark, with margin
  localparam int SETTLE_CYCLES = 8;

  logic [31:0] body[$];
  logic [127:0] ts_a, ts_b;
  logic [47:0] held_watermark;

  initial begin
    clear_parser();
    parse_stamp = 48'd0;

    // TLP truncated to its header and two payload words
    start_case("TLP with truncation", 48'd1000);
    truncate_words = 11'd2;
    push_idle(5);
    body = '{32'h40000005, 32'h0100000f, 32'h12340000, 32'ha0a0a0a0, 32'ha1a1a1a1,
             32'ha2a2a2a2, 32'ha3a3a3a3, 32'ha4a4a4a4};
    push_tlp(body, 12'h123, 5'd0);
    push_idle(5);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd1000, 5));
    expected.push_back(with_data(header(REC_TLP, 8, 16'h0808, 16'h0123, 48'd1005), body[0:4]));
    expected.push_back(idle_record(48'd1015, 5));
    finish_case("TLP with truncation");

    // DLLP pattern A B A B A, then a DLLP with a CRC error alone
    start_case("DLLP pattern run", 48'd2000);
    push_idle(1);
    push_dllp(32'h00000001);
    push_dllp(32'h80000002);
    push_dllp(32'h00000001);
    push_dllp(32'h80000002);
    push_dllp(32'h00000001);
    push_dllp(32'hdeadbeef, 1'b0);
    push_idle(2);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd2000, 1));
    expected.push_back(with_data(header(REC_DLLP, 5, 16'h0002, 16'd5, 48'd2001), '{32'h00000001, 32'h80000002}));
    expected.push_back(with_data(header(REC_DLLP, 4, 16'h8001, 16'd1, 48'd2011), '{32'hdeadbeef}));
    expected.push_back(idle_record(48'd2013, 2));
    finish_case("DLLP pattern run");

    // Patterns of three and two DLLPs across block boundaries
    start_case("DLLP patterns across blocks", 48'd2500);
    push_idle(1);
    for (int i = 0; i < 7; i++) push_dllp(32'ha0000000 + 32'(i % 3));
    for (int i = 0; i < 4; i++) push_dllp(32'hd0000000 + 32'(i % 2));
    push_idle(2);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd2500, 1));
    expected.push_back(with_data(header(REC_DLLP, 6, 16'h0003, 16'd7, 48'd2501),
                                 '{32'ha0000000, 32'ha0000001, 32'ha0000002}));
    expected.push_back(with_data(header(REC_DLLP, 5, 16'h0002, 16'd4, 48'd2515), '{32'hd0000000, 32'hd0000001}));
    expected.push_back(idle_record(48'd2523, 2));
    finish_case("DLLP patterns across blocks");

    // SKP set inside an idle run is counted, a lone SKP set only closes the run before it
    start_case("idle run with a SKP set", 48'd3000);
    push_dllp(32'h00000001);
    push_skp(4);
    push_idle(2);
    push_skp(4);
    push_idle(1, 1'b1);
    push_idle(2);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(with_data(header(REC_DLLP, 4, 16'h0001, 16'd1, 48'd3000), '{32'h00000001}));
    expected.push_back(idle_record(48'd3006, 9, 1, 1'b1));
    finish_case("idle run with a SKP set");

    // Three equal TS1 sets form one record, a fourth with other content starts the next
    start_case("TS1 run", 48'd4000);
    ts_a = {8'hbc, 8'h01, 8'h00, 8'h1f, 8'h01, 8'h02, {10{8'h4a}}};
    ts_b = {8'hbc, 8'h02, 8'h00, 8'h1f, 8'h01, 8'h02, {10{8'h4a}}};
    push_idle(2);
    push_ts(OS_TS1, ts_a, 16'h8000);
    push_ts(OS_TS1, ts_a, 16'h8000);
    push_ts(OS_TS1, ts_a, 16'h8000);
    push_ts(OS_TS1, ts_b, 16'h8000);
    push_idle(4);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd4000, 2));
    expected.push_back(with_data(header(REC_OS, 8, 16'h0001, 16'd3, 48'd4002),
                                 '{32'hbc01001f, 32'h01024a4a, 32'h4a4a4a4a, 32'h4a4a4a4a, 32'h00008000}));
    expected.push_back(with_data(header(REC_OS, 8, 16'h0001, 16'd1, 48'd4050),
                                 '{32'hbc02001f, 32'h01024a4a, 32'h4a4a4a4a, 32'h4a4a4a4a, 32'h00008000}));
    expected.push_back(idle_record(48'd4066, 4));
    finish_case("TS1 run");

    // Room for an idle run but not for a DLLP run, so the DLLPs turn into a gap record
    start_case("gap after forced drops", 48'd5000);
    data_free = 14'd4;
    push_idle(1);
    push_dllp(32'h00000001);
    push_dllp(32'h00000001);
    push_dllp(32'h00000001);
    push_idle(3);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd5000, 1));
    expected.push_back(with_data(header(REC_GAP, 5, 16'd0, 16'd0, 48'd5001), '{32'd3, 32'd6}));
    expected.push_back(idle_record(48'd5007, 3));
    finish_case("gap after forced drops");
    check("gap after forced drops, gap counted once", gap_increments == 1);
    check("gap after forced drops, 3 packets and 6 symbol times added", packets_added == 3 && symbols_added == 6);
    check("gap after forced drops, one first-drop log entry at 5001", drop_log_entries == 1 && drop_log_stamp == 48'd5001);

    // Watermark holds at the first dropped stamp while the gap is pending
    start_case("watermark while drops pend", 48'd5100);
    data_free = 14'd3;
    push_idle(1);
    push_dllp(32'h00000001);
    push_dllp(32'h00000002);
    send_blocks();
    push_idle(5);
    send_blocks();
    wait_cycles(SETTLE_CYCLES);
    held_watermark = watermark;
    check("watermark while drops pend, held at 5101", held_watermark == 48'd5101);
    data_free = 14'd8192;
    push_dllp(32'h00000003);
    push_idle(3);
    send_blocks();
    wait_cycles(SETTLE_CYCLES);
    check("watermark while drops pend, released after the gap", watermark == 48'd5112);
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd5100, 1));
    expected.push_back(with_data(header(REC_GAP, 5, 16'd0, 16'd0, 48'd5101), '{32'd2, 32'd9}));
    expected.push_back(with_data(header(REC_DLLP, 4, 16'h0001, 16'd1, 48'd5110), '{32'h00000003}));
    expected.push_back(idle_record(48'd5112, 3));
    finish_case("watermark while drops pend");

    // Link-down cuts a TLP, the link-down record follows it, then link-up
    start_case("link-down in the middle of a TLP", 48'd6000);
    push_idle(1);
    body = '{32'h40000010, 32'h0100000f, 32'h12340000, 32'hb0b0b0b0, 32'hb1b1b1b1,
             32'hb2b2b2b2, 32'hb3b3b3b3, 32'hb4b4b4b4};
    push_tlp(body, 12'h055, 5'd0, 1'b0);
    send_blocks();
    @(negedge clk);
    event_valid = 1'b1;
    event_is_up = 1'b0;
    event_cause = 5'b00010;
    event_stamp = 48'd5990;
    link_up = 1'b0;
    lagged_timebase = 48'd5995;
    send_flush(1'b1, 11'd8, 12'h055);
    while (!event_done) @(negedge clk);
    event_valid = 1'b0;
    wait_cycles(4);
    event_valid = 1'b1;
    event_is_up = 1'b1;
    event_cause = 5'd0;
    event_stamp = 48'd7000;
    lagged_timebase = 48'd7000;
    @(negedge clk);
    while (!event_done) @(negedge clk);
    event_valid = 1'b0;
    link_up = 1'b1;
    expected.push_back(idle_record(48'd6000, 1));
    expected.push_back(with_data(header(REC_TLP, 11, 16'h2008, 16'h1055, 48'd6001), body));
    expected.push_back(header(REC_LINK_DOWN, 3, 16'h0002, 16'd0, 48'd6001));
    expected.push_back(header(REC_LINK_UP, 3, 16'h0000, 16'd0, 48'd7000));
    finish_case("link-down in the middle of a TLP");
    check("link-down in the middle of a TLP, one link-down counted", link_down_increments == 1);
    check("link-down in the middle of a TLP, two event_done pulses", event_done_pulses == 2);

    // The pending gap is written once the open run lies past the end of the window
    start_case("gap at the end of the window", 48'd9000);
    data_free = 14'd3;
    push_idle(1);
    push_dllp(32'h00000001);
    push_dllp(32'h00000002);
    send_blocks();
    window_end_valid = 1'b1;
    window_end = 48'd9005;
    capture_open = 1'b0;
    push_idle(5);
    send_blocks();
    wait_cycles(SETTLE_CYCLES);
    check("gap at the end of the window, watermark past the window end", watermark >= 48'd9005);
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd9000, 1));
    expected.push_back(with_data(header(REC_GAP, 5, 16'd0, 16'd0, 48'd9001), '{32'd2, 32'd4}));
    finish_case("gap at the end of the window");

    // Many short records in a row, several closing per block, wrap the closed record queue
    start_case("queue wrap with bursts of short records", 48'd8000);
    for (int i = 0; i < 12; i++) begin
      push_idle(1);
      push_dllp(32'h01000000 + i, 1'b0);
      push_dllp(32'h02000000 + i, 1'b0);
    end
    send_blocks(1);
    send_flush(1'b0, 11'd0, 12'd0);
    for (int i = 0; i < 12; i++) begin
      expected.push_back(idle_record(48'd8000 + 48'(5 * i), 1));
      expected.push_back(with_data(header(REC_DLLP, 4, 16'h8001, 16'd1, 48'd8001 + 48'(5 * i)), '{32'h01000000 + i}));
      expected.push_back(with_data(header(REC_DLLP, 4, 16'h8001, 16'd1, 48'd8003 + 48'(5 * i)), '{32'h02000000 + i}));
    end
    finish_case("queue wrap with bursts of short records");

    // A set cut by a flush joins the idle run before it as junk
    start_case("flush inside a TS1 after idle", 48'd10000);
    push_idle(3);
    push_partial_set(ST_OS, 7);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd10000, 10, 0, 1'b1));
    finish_case("flush inside a TS1 after idle");

    // A set cut by a flush after a TS1 run closes the run and becomes an idle run of its own
    start_case("flush inside an EIOS after a TS1", 48'd11000);
    push_idle(2);
    push_ts(OS_TS1, ts_a, 16'h8000);
    push_partial_set(ST_OS, 2);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd11000, 2));
    expected.push_back(with_data(header(REC_OS, 8, 16'h0001, 16'd1, 48'd11002),
                                 '{32'hbc01001f, 32'h01024a4a, 32'h4a4a4a4a, 32'h4a4a4a4a, 32'h00008000}));
    expected.push_back(idle_record(48'd11018, 2, 0, 1'b1));
    finish_case("flush inside an EIOS after a TS1");

    // A set cut by a flush after a DLLP, with the set starting in the previous block
    start_case("flush inside a set after a DLLP", 48'd12000);
    push_idle(2);
    push_dllp(32'h00000007);
    push_partial_set(ST_OS, 6);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd12000, 2));
    expected.push_back(with_data(header(REC_DLLP, 4, 16'h0001, 16'd1, 48'd12002), '{32'h00000007}));
    expected.push_back(idle_record(48'd12004, 6, 0, 1'b1));
    finish_case("flush inside a set after a DLLP");

    // A SKP set open at a flush is complete and counted in the idle run
    start_case("flush inside a SKP set", 48'd13000);
    push_idle(2);
    push_partial_set(ST_SKP, 3);
    send_blocks();
    send_flush(1'b0, 11'd0, 12'd0);
    expected.push_back(idle_record(48'd13000, 5, 1));
    finish_case("flush inside a SKP set");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "compressor smoke test failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "compressor smoke test timed out");
  end

endmodule
