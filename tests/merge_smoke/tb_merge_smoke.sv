// Merge path smoke testbench
module tb_merge_smoke;

  localparam int FINAL_RESERVE = 2 * (8192 + 3 * 1024) + 8 * 16 + 2 * 5 + 5 + 15;
  localparam int BUILD_ID = 32'h5a17_0c03;
  localparam int LAG = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #8 clk = ~clk;

  // Device under test
  logic [1:0][1:0]        header_write;
  logic [1:0][1:0][95:0]  header_words;
  logic [1:0][4:0]        data_count;
  logic [1:0][15:0][31:0] data_words;
  logic [1:0][47:0]       watermark;
  logic [1:0][13:0]       data_free;
  logic [1:0][10:0]       header_free;
  logic                   start_pulse, stop_pulse;
  logic [10:0]            truncate_words;
  logic [25:0]            trace_limit_words;
  logic [47:0]            timebase;
  logic [31:0]            dropped_packets_a, dropped_packets_b;
  logic                   capture_open, window_end_valid;
  logic [47:0]            window_start, window_end;
  logic                   capturing, draining, trace_ready, trace_full;
  logic [31:0]            trace_length;
  logic                   row_write, row_ready;
  logic [511:0]           row_data;
  logic                   capture_start, flush_request, flush_done;

  merge_path dut (
    .clk, .rst_n,
    .header_write, .header_words, .data_count, .data_words, .watermark, .data_free, .header_free,
    .start_pulse, .stop_pulse, .truncate_words, .trace_limit_words, .build_id(BUILD_ID), .timebase,
    .dropped_packets_a, .dropped_packets_b,
    .capture_open, .window_start, .window_end_valid, .window_end,
    .capturing, .draining, .trace_ready, .trace_full, .trace_length,
    .row_write, .row_data, .row_ready, .capture_start, .flush_request, .flush_done,
    .sdram_ready(1'b1)
  );

  // Records offered per direction, words stored flat
  int unsigned      store [2][$];
  int               record_first [2][$];
  int               record_length [2][$];
  longint unsigned  record_stamp [2][$];
  longint           record_ready [2][$];
  int               committed [2][$];
  int               next_record [2];
  int               body_written [2];
  int               dropped [2];

  longint           cycle = 0;
  int               passes = 0;
  int               failures = 0;
  int               throttle = 0;
  int               row_ready_percent = 100;
  bit               bad_watermark = 1'b0;
  int unsigned      received [$];
  longint           first_emit = -1;
  longint           last_emit = -1;
  int               records_emitted = 0;
  int               ties = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
      $display("  pass  %s", what);
    end else begin
      failures++;
      $display("  FAIL  %s", what);
    end
  endtask

  // Add one record to a direction
  function automatic void add_record(int direction, int unsigned kind, int length, longint unsigned stamp,
                                     longint ready);
    int unsigned info;
    int unsigned aux;
    record_first[direction].push_back(store[direction].size());
    record_length[direction].push_back(length);
    record_stamp[direction].push_back(stamp);
    record_ready[direction].push_back(ready);
    info = $urandom_range(65535, 0);
    aux = $urandom_range(65535, 0);
    store[direction].push_back({kind[3:0], direction[0], length[10:0], info[15:0]});
    store[direction].push_back(stamp[31:0]);
    store[direction].push_back({aux[15:0], stamp[47:32]});
    for (int i = 3; i < length; i++) store[direction].push_back($urandom);
  endfunction

  function automatic void clear_records();
    for (int d = 0; d < 2; d++) begin
      store[d].delete();
      record_first[d].delete();
      record_length[d].delete();
      record_stamp[d].delete();
      record_ready[d].delete();
      committed[d].delete();
      next_record[d] = 0;
      body_written[d] = 0;
      dropped[d] = 0;
    end
  endfunction

  // Compressor stand-in: body words first, then the header commit, watermark with it
  always @(negedge clk) begin
    for (int d = 0; d < 2; d++) begin
      int budget;
      int used;
      int commits;
      int free_words;
      int index;
      int first;
      int body;
      int count;
      header_write[d] = 2'b00;
      header_words[d] = '0;
      data_count[d] = '0;
      data_words[d] = '0;
      budget = (throttle != 0 && $urandom_range(99, 0) < throttle) ? $urandom_range(16, 0) : 16;
      used = 0;
      commits = 0;
      free_words = int'(data_free[d]);

      // Drop records that the window no longer admits, counting those below T1
      while (next_record[d] < record_length[d].size() && cycle >= record_ready[d][next_record[d]] &&
             body_written[d] == 0 &&
             (!capture_open || (window_end_valid && record_stamp[d][next_record[d]] >= window_end))) begin
        if (!window_end_valid || record_stamp[d][next_record[d]] < window_end) dropped[d]++;
        next_record[d]++;
      end

      // A record closes no earlier than its first symbol time plus the stamp lag
      while (commits < 2 && next_record[d] < record_length[d].size() &&
             cycle >= record_ready[d][next_record[d]] && capture_open &&
             record_stamp[d][next_record[d]] + LAG <= timebase) begin
        index = next_record[d];
        first = record_first[d][index];
        body = record_length[d][index] - 3;
        count = body - body_written[d];
        if (count > budget - used) count = budget - used;
        if (count > free_words - used) count = free_words - used;
        if (count < 0) count = 0;
        for (int k = 0; k < count; k++) data_words[d][used + k] = store[d][first + 3 + body_written[d] + k];
        used += count;
        body_written[d] += count;
        if (body_written[d] < body || int'(header_free[d]) <= commits) break;
        header_words[d][commits] = {store[d][first + 2], store[d][first + 1], store[d][first]};
        header_write[d][commits] = 1'b1;
        committed[d].push_back(index);
        commits++;
        next_record[d]++;
        body_written[d] = 0;
      end
      data_count[d] = 5'(used);

      if (next_record[d] < record_length[d].size() && !(bad_watermark && d == 0))
        watermark[d] = (record_stamp[d][next_record[d]] < timebase - LAG) ? record_stamp[d][next_record[d]] : timebase - LAG;
      else
        watermark[d] = timebase - LAG;
    end
    dropped_packets_a = dropped[0];
    dropped_packets_b = dropped[1];
  end

  // Timebase, row sink and memory flush
  int flush_wait = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    timebase <= timebase + 48'd4;
    if (row_write) begin
      for (int w = 0; w < 16; w++) received.push_back(row_data[32*w +: 32]);
    end
    // Count record starts, leaving out the start and end records, which carry two header words in slot 1
    if (dut.slots_valid && !dut.slots_discard && dut.slot_valid[0] && dut.slot_header_count[0] == 2'd3 &&
        !(dut.slot_valid[1] && dut.slot_header_count[1] == 2'd2)) begin
      if (first_emit < 0) first_emit <= cycle;
      last_emit <= cycle;
      records_emitted <= records_emitted + 1 + int'(dut.slot_valid[1]);
    end
    flush_done <= 1'b0;
    if (flush_request && !flush_done) begin
      flush_wait <= flush_wait + 1;
      if (flush_wait == 6) begin
        flush_done <= 1'b1;
        flush_wait <= 0;
      end
    end
  end

  always @(negedge clk) row_ready = ($urandom_range(99, 0) < row_ready_percent);

  // Expected trace from the records actually committed
  function automatic void expected_trace(output int unsigned trace [$], input longint unsigned t0,
                                         input longint unsigned t1, input bit full);
    int a = 0;
    int b = 0;
    trace.delete();
    trace.push_back({4'hC, 1'b0, 11'd5, 16'd0});
    trace.push_back(t0[31:0]);
    trace.push_back({16'd0, t0[47:32]});
    trace.push_back({19'd0, truncate_words, 2'b00});
    trace.push_back(BUILD_ID);
    while (a < committed[0].size() || b < committed[1].size()) begin
      int direction;
      int index;
      if (b >= committed[1].size()) direction = 0;
      else if (a >= committed[0].size()) direction = 1;
      else begin
        direction = (record_stamp[0][committed[0][a]] <= record_stamp[1][committed[1][b]]) ? 0 : 1;
        if (record_stamp[0][committed[0][a]] == record_stamp[1][committed[1][b]]) ties++;
      end
      if (direction) begin
        index = committed[1][b];
        b++;
      end else begin
        index = committed[0][a];
        a++;
      end
      for (int i = 0; i < record_length[direction][index]; i++)
        trace.push_back(store[direction][record_first[direction][index] + i]);
    end
    trace.push_back({4'hD, 1'b0, 11'd5, 14'd0, !full, full});
    trace.push_back(t1[31:0]);
    trace.push_back({16'd0, t1[47:32]});
    trace.push_back(dropped_packets_a);
    trace.push_back(dropped_packets_b);
  endfunction

  // Start, wait for the records, stop and compare
  task automatic run_capture(input string name, input bit expect_full, input int stop_after);
    int unsigned expected [$];
    longint unsigned t0, t1;
    longint deadline;
    int mismatches = 0;
    int first_mismatch = -1;
    longint unsigned previous_stamp = 0;
    bit order_ok = 1'b1;
    bit lengths_ok = 1'b1;
    bit padding_ok = 1'b1;
    int position = 0;
    int records_seen = 0;
    int words;

    $display("capture %s: %0d + %0d records", name, record_length[0].size(), record_length[1].size());
    received.delete();
    first_emit = -1;
    records_emitted = 0;
    @(negedge clk);
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;
    t0 = window_start;

    // Stop once every record is committed or dropped, unless the space limit stops first
    deadline = cycle + 200000;
    while (cycle < deadline && capturing &&
           !(next_record[0] == record_length[0].size() && next_record[1] == record_length[1].size() &&
             cycle >= stop_after))
      @(negedge clk);
    if (capturing) begin
      stop_pulse = 1'b1;
      @(negedge clk);
      stop_pulse = 1'b0;
    end
    while (cycle < deadline && !trace_ready) @(negedge clk);
    check(trace_ready, $sformatf("%s: trace ready within the time limit", name));
    t1 = window_end;

    ties = 0;
    expected_trace(expected, t0, t1, expect_full);
    words = expected.size();
    $display("  %0d words expected, %0d rows received, trace length %0d, %0d dropped",
             words, received.size() / 16, trace_length, dropped[0] + dropped[1]);
    check(trace_length == 32'(words), $sformatf("%s: trace length equals the words written", name));
    check(received.size() == ((words + 15) / 16) * 16, $sformatf("%s: row count", name));
    check(trace_full == expect_full, $sformatf("%s: trace full flag", name));
    for (int i = 0; i < words; i++) begin
      if (i >= received.size() || received[i] != expected[i]) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = i;
      end
    end
    if (first_mismatch >= 0 && first_mismatch < received.size())
      $display("  first mismatch at word %0d: %08h, expected %08h", first_mismatch, received[first_mismatch],
               expected[first_mismatch]);
    check(mismatches == 0, $sformatf("%s: word stream equals the merged records (%0d mismatches)", name, mismatches));

    // Walk the received records
    while (position + 3 <= received.size() && received[position][31:28] != 4'h0) begin
      int length = int'(received[position][26:16]);
      longint unsigned stamp = {received[position + 2][15:0], received[position + 1]};
      if (length < 3) begin
        lengths_ok = 1'b0;
        break;
      end
      if (stamp < previous_stamp) begin
        if (order_ok) $display("  stamp %0d at word %0d follows %0d", stamp, position, previous_stamp);
        order_ok = 1'b0;
      end
      previous_stamp = stamp;
      position += length;
      records_seen++;
    end
    for (int i = position; i < received.size(); i++) if (received[i] != 0) padding_ok = 1'b0;
    check(order_ok, $sformatf("%s: stamps never decrease over %0d records", name, records_seen));
    check(lengths_ok && position == words, $sformatf("%s: records end where the trace ends", name));
    check(padding_ok, $sformatf("%s: padding after the end record is zero", name));
  endtask

  initial begin
    int unsigned seed;
    longint unsigned stamp;
    longint now;
    int pick;
    int length;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bad_watermark = $test$plusargs("bad_watermark");
    if (bad_watermark) $display("direction A publishes its watermark ahead of its records");

    header_write = '0;
    header_words = '0;
    data_count = '0;
    data_words = '0;
    watermark = '0;
    start_pulse = 1'b0;
    stop_pulse = 1'b0;
    truncate_words = 11'd64;
    trace_limit_words = 26'd33554432;
    timebase = 48'h0001_2345_0000;
    flush_done = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Ties, long records and throttled writes
    clear_records();
    now = cycle + 10;
    for (int d = 0; d < 2; d++) begin
      stamp = timebase + 64;
      for (int i = 0; i < 80; i++) begin
        pick = $urandom_range(99, 0);
        length = pick < 55 ? $urandom_range(8, 3) : pick < 80 ? $urandom_range(16, 9) :
                     pick < 95 ? $urandom_range(64, 17) : $urandom_range(300, 65);
        if (i == 40) length = 1031;
        stamp += $urandom_range(5, 0);
        add_record(d, $urandom_range(4, 1), length, stamp, now + 4 + i * $urandom_range(3, 0));
      end
    end
    throttle = 30;
    row_ready_percent = 70;
    run_capture("mixed", 1'b0, 0);
    check(ties > 0, $sformatf("mixed: %0d merge steps met equal stamps on both directions", ties));

    // A quiet direction closes an idle run while the other waits
    clear_records();
    now = cycle + 10;
    stamp = timebase + 100;
    add_record(0, 4, 3, stamp, now + 300);
    for (int i = 0; i < 60; i++) add_record(1, 2, 4 + (i % 3), stamp + 20 + i, now + 2 + i / 2);
    for (int i = 0; i < 10; i++) add_record(0, 1, 6, stamp + 30 + 7 * i, now + 300);
    throttle = 0;
    row_ready_percent = 100;
    run_capture("quiet", 1'b0, now + 320);

    // Back-to-back six-word records on both directions
    clear_records();
    now = cycle + 10;
    stamp = timebase + 100;
    for (int i = 0; i < 400; i++) begin
      add_record(0, 1, 6, stamp + 2 * i, now + 4);
      add_record(1, 1, 6, stamp + 2 * i + 1, now + 4);
    end
    run_capture("burst", 1'b0, 0);
    $display("  burst: %0d records merged in %0d cycles, %.2f records per cycle",
             records_emitted, last_emit - first_emit + 1, real'(records_emitted) / real'(last_emit - first_emit + 1));
    check(records_emitted == 800 && (last_emit - first_emit + 1) <= 410,
          "burst: two records per cycle, 125 M records/s at 62.5 MHz");

    // Space limit reached while records keep arriving
    clear_records();
    now = cycle + 10;
    for (int i = 0; i < 200; i++) begin
      add_record(0, 1, 6 + i % 5, timebase + 4 * (12 + 3 * i) - 16, now + 12 + 3 * i);
      add_record(1, 2, 4, timebase + 4 * (12 + 3 * i) - 12, now + 12 + 3 * i);
    end
    trace_limit_words = 26'(FINAL_RESERVE + 600);
    row_ready_percent = 50;
    run_capture("full", 1'b1, 0);
    trace_limit_words = 26'd33554432;

    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

  // Give up on a hang
  initial begin
    #100ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passes, failures + 1);
    $finish;
  end

endmodule
