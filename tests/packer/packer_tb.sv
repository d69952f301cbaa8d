// Packer unit testbench
module packer_tb;

  localparam int MAX_LINES = 40000;
  localparam int MAX_ROWS  = 40000;
  localparam int CHECKS    = 7;
  localparam int QUEUE_WORDS = 8192;

  // Check names, in report order
  localparam int CHECK_ROWS     = 0;
  localparam int CHECK_ROW_READY = 1;
  localparam int CHECK_ACCOUNT  = 2;
  localparam int CHECK_FLUSHED  = 3;
  localparam int CHECK_RELEASE  = 4;
  localparam int CHECK_COMPLETE = 5;
  localparam int CHECK_RATE     = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Device under test
  logic              capture_start;
  logic              in_valid;
  logic              in_discard;
  logic [1:0]        in_slot_valid;
  logic [1:0]        in_direction;
  logic [3:0]        in_header_count;
  logic [21:0]       in_body_count;
  logic [95:0]       in_first_words;
  logic [95:0]       in_second_words;
  logic              ready;
  logic [1:0]        data_read;
  logic [1:0][12:0]  data_read_address;
  logic [1023:0]     data_read_words;
  logic [1:0][10:0]  data_release;
  logic              flush;
  logic              flushed;
  logic [31:0]       account;
  logic              row_write;
  logic [511:0]      row_data;
  logic              row_ready;

  packer packer (
    .clk, .rst_n, .capture_start,
    .in_valid, .in_discard, .in_slot_valid, .in_direction, .in_header_count, .in_body_count,
    .in_first_words, .in_second_words, .ready,
    .a_data_read(data_read[0]), .a_data_read_address(data_read_address[0]),
    .a_data_read_words(data_read_words[511:0]), .a_data_release(data_release[0]),
    .b_data_read(data_read[1]), .b_data_read_address(data_read_address[1]),
    .b_data_read_words(data_read_words[1023:512]), .b_data_release(data_release[1]),
    .flush, .flushed, .account,
    .row_write, .row_data, .row_ready
  );

  // Outputs and staging input as the clock edge takes them
  logic              seen_ready;
  logic              seen_flushed;
  logic [31:0]       seen_account;
  logic              seen_row_write;
  logic [511:0]      seen_row_data;
  logic              seen_row_ready;
  logic [1:0][10:0]  seen_release;

  always @(posedge clk) begin
    seen_ready <= ready;
    seen_flushed <= flushed;
    seen_account <= account;
    seen_row_write <= row_write;
    seen_row_data <= row_data;
    seen_row_ready <= row_ready;
    seen_release <= data_release;
  end

  // Record FIFO data queues, one after the other
  reg [31:0]  queue [0:2*QUEUE_WORDS-1];
  integer     release_position [0:1];

  // Stimulus
  string      command [0:MAX_LINES-1];
  integer     command_count;
  reg [511:0] expected_row [0:MAX_ROWS-1];
  integer     expected_rows;

  // Case options
  integer     seed;
  integer     row_stall;
  integer     input_gap;
  integer     hold_permille;
  integer     hold_length;
  integer     rate_minimum;

  // Check results
  integer     check_failures [0:CHECKS-1];
  string      check_message [0:CHECKS-1];
  string      check_name [0:CHECKS-1];

  // Testbench state
  integer     cycle;
  integer     next_command;
  integer     written [0:1];
  integer     presented_body [0:1];
  integer     released [0:1];
  integer     capture_words;
  integer     total_words;
  integer     rows_seen;
  integer     capture_rows;
  integer     account_before;
  integer     flush_cycles;
  integer     last_input_cycle;
  integer     start_cycle;
  integer     hold_left;
  reg [31:0]  random_state;
  integer     expected_words;
  integer     rate_first_words, rate_last_words;
  integer     rate_first_cycle, rate_last_cycle;

  function automatic void fail(input integer check, input string message);
    if (check_failures[check] == 0) check_message[check] = message;
    check_failures[check] = check_failures[check] + 1;
  endfunction

  function automatic [31:0] body_word(input integer direction, input integer position);
    body_word = (direction != 0 ? 32'hB000_0000 : 32'hA000_0000) | (position & 32'h0FFF_FFFF);
  endfunction

  function automatic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state;
  endfunction

  // Record FIFO data port: registered read, then released words are poisoned
  // so that a read after the release shows up as a wrong word
  always @(posedge clk) begin : data_model
    integer direction, k, address;
    for (direction = 0; direction < 2; direction++) begin
      if (data_read[direction]) begin
        for (k = 0; k < 16; k++) begin
          address = (data_read_address[direction] + k) % QUEUE_WORDS;
          data_read_words[512 * direction + 32 * (address % 16) +: 32]
            <= queue[QUEUE_WORDS * direction + address];
        end
      end
      for (k = 0; k < data_release[direction]; k++) begin
        queue[QUEUE_WORDS * direction + (release_position[direction] + k) % QUEUE_WORDS]
          = 32'hDEAD_0000 | k;
      end
      release_position[direction] = release_position[direction] + data_release[direction];
    end
  end

  // Read one case file
  task automatic load_case(input string path);
    integer file, fields, k;
    string line, token;
    reg [31:0] w [0:15];
    reg done;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL load: cannot open %0s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    command_count = 0;
    expected_rows = 0;
    seed = 1;
    row_stall = 0;
    input_gap = 0;
    hold_permille = 0;
    hold_length = 0;
    rate_minimum = 0;
    expected_words = 0;
    done = 0;
    while (!done && $fgets(line, file) != 0) begin
      token = "";
      fields = $sscanf(line, "%s", token);
      if (fields != 1 || token == "#") begin
        continue;
      end else if (token == "seed") begin
        fields = $sscanf(line, "%s %d", token, seed);
      end else if (token == "row_stall") begin
        fields = $sscanf(line, "%s %d", token, row_stall);
      end else if (token == "input_gap") begin
        fields = $sscanf(line, "%s %d", token, input_gap);
      end else if (token == "row_hold") begin
        fields = $sscanf(line, "%s %d %d", token, hold_permille, hold_length);
      end else if (token == "rate") begin
        fields = $sscanf(line, "%s %d", token, rate_minimum);
      end else if (token == "start" || token == "S" || token == "F") begin
        if (token == "F") begin
          fields = $sscanf(line, "%s %h", token, k);
          expected_words = expected_words + k;
        end
        command[command_count] = line;
        command_count = command_count + 1;
      end else if (token == "ROW") begin
        fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", token,
                         w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7],
                         w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15]);
        if (fields != 17) begin
          $display("FAIL load: short row line %0s", line);
          $display("0 passed, 1 failed");
          $finish;
        end
        for (k = 0; k < 16; k++) expected_row[expected_rows][32 * k +: 32] = w[k];
        expected_rows = expected_rows + 1;
      end else if (token == "done") begin
        done = 1;
      end else begin
        $display("FAIL load: unknown line %0s", line);
        $display("0 passed, 1 failed");
        $finish;
      end
    end
    $fclose(file);
    if (!done) begin
      $display("FAIL load: %0s has no done line", path);
      $display("0 passed, 1 failed");
      $finish;
    end
  endtask

  // Offer one cycle of slots if the queues have room for their bodies
  task automatic offer_slots(input string line);
    string token;
    integer fields, discard, slots, direction [0:1], headers [0:1], body [0:1], k, slot;
    reg [31:0] words [0:5];
    fields = $sscanf(line, "%s %d %d", token, discard, slots);
    if (slots == 1)
      fields = $sscanf(line, "%s %d %d %d %d %d %h %h %h", token, discard, slots,
                       direction[0], headers[0], body[0], words[0], words[1], words[2]);
    else
      fields = $sscanf(line, "%s %d %d %d %d %d %h %h %h %d %d %d %h %h %h", token, discard, slots,
                       direction[0], headers[0], body[0], words[0], words[1], words[2],
                       direction[1], headers[1], body[1], words[3], words[4], words[5]);
    if (fields != 3 + 6 * slots) begin
      $display("FAIL load: bad slot line %0s", line);
      $display("0 passed, 1 failed");
      $finish;
    end
    for (slot = 0; slot < slots; slot++) begin
      if (written[direction[slot]] + body[slot] - released[direction[slot]] > QUEUE_WORDS) return;
    end

    in_valid = 1'b1;
    in_discard = discard != 0;
    in_slot_valid = slots == 2 ? 2'b11 : 2'b01;
    in_first_words = {words[2], words[1], words[0]};
    in_second_words = slots == 2 ? {words[5], words[4], words[3]} : '0;
    for (slot = 0; slot < slots; slot++) begin
      in_direction[slot] = direction[slot][0];
      in_header_count[2 * slot +: 2] = headers[slot][1:0];
      in_body_count[11 * slot +: 11] = body[slot][10:0];

      // Put the body in the record FIFO model
      for (k = 0; k < body[slot]; k++) begin
        queue[QUEUE_WORDS * direction[slot] + (written[direction[slot]] + k) % QUEUE_WORDS]
          = body_word(direction[slot], written[direction[slot]] + k);
      end
      written[direction[slot]] = written[direction[slot]] + body[slot];
      presented_body[direction[slot]] = presented_body[direction[slot]] + body[slot];
      if (discard == 0) begin
        capture_words = capture_words + headers[slot] + body[slot];
        total_words = total_words + headers[slot] + body[slot];
      end
    end
    last_input_cycle = cycle;
    next_command = next_command + 1;
  endtask

  // Check the outputs of the last clock edge
  task automatic observe();
    integer direction, k;
    if (seen_row_write) begin
      if (!seen_row_ready)
        fail(CHECK_ROW_READY, $sformatf("cycle %0d: row written while row_ready is low", cycle));
      if (rows_seen >= expected_rows) begin
        fail(CHECK_ROWS, $sformatf("cycle %0d: row %0d beyond the %0d expected", cycle, rows_seen,
             expected_rows));
      end else if (seen_row_data !== expected_row[rows_seen]) begin
        for (k = 15; k >= 0; k--) begin
          if (seen_row_data[32 * k +: 32] !== expected_row[rows_seen][32 * k +: 32]) begin
            fail(CHECK_ROWS, $sformatf("cycle %0d: row %0d word %0d is %08h, expected %08h",
                 cycle, rows_seen, k, seen_row_data[32 * k +: 32], expected_row[rows_seen][32 * k +: 32]));
          end
        end
      end
      rows_seen = rows_seen + 1;
      capture_rows = capture_rows + 1;
    end

    // Account: never ahead of the input, never behind the rows, never backwards
    if (cycle > start_cycle + 2) begin
      if (seen_account > capture_words)
        fail(CHECK_ACCOUNT, $sformatf("cycle %0d: account %0d ahead of the %0d words offered",
             cycle, seen_account, capture_words));
      if (seen_account < account_before)
        fail(CHECK_ACCOUNT, $sformatf("cycle %0d: account falls from %0d to %0d", cycle,
             account_before, seen_account));
      if (seen_account < (capture_rows * 16 < capture_words ? capture_rows * 16 : capture_words))
        fail(CHECK_ACCOUNT, $sformatf("cycle %0d: account %0d behind %0d rows written", cycle,
             seen_account, capture_rows));
    end
    account_before = seen_account;

    // Flushed means every word offered is in a written row
    if (seen_flushed && cycle > last_input_cycle + 2 && capture_rows * 16 < capture_words)
      fail(CHECK_FLUSHED, $sformatf("cycle %0d: flushed with %0d words offered and %0d rows written",
           cycle, capture_words, capture_rows));

    for (direction = 0; direction < 2; direction++) begin
      released[direction] = released[direction] + seen_release[direction];
      if (released[direction] > presented_body[direction])
        fail(CHECK_RELEASE, $sformatf("cycle %0d: direction %0d released %0d of %0d body words",
             cycle, direction, released[direction], presented_body[direction]));
    end
  endtask

  // Run one case
  task automatic run_case(input string path);
    string line, token;
    integer k, fields, expected_account, quiet;
    reg finished;
    load_case(path);
    for (k = 0; k < CHECKS; k++) begin
      check_failures[k] = 0;
      check_message[k] = "";
    end
    random_state = 32'h2545_f491 ^ seed;
    for (k = 0; k < 2 * QUEUE_WORDS; k++) queue[k] = 32'hDEAD_FFFF;
    for (k = 0; k < 2; k++) begin
      written[k] = 0;
      presented_body[k] = 0;
      released[k] = 0;
      release_position[k] = 0;
    end
    capture_start = 1'b0;
    in_valid = 1'b0;
    in_discard = 1'b0;
    in_slot_valid = '0;
    in_direction = '0;
    in_header_count = '0;
    in_body_count = '0;
    in_first_words = '0;
    in_second_words = '0;
    flush = 1'b0;
    row_ready = 1'b0;
    next_command = 0;
    capture_words = 0;
    total_words = 0;
    rows_seen = 0;
    capture_rows = 0;
    account_before = 0;
    flush_cycles = 0;
    last_input_cycle = 0;
    start_cycle = 0;
    hold_left = 0;
    rate_first_words = 0;
    rate_last_words = 0;
    rate_first_cycle = -1;
    rate_last_cycle = -1;
    quiet = 0;
    finished = 0;

    // Reset
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (cycle = 0; cycle < 2000000 && !finished; cycle++) begin
      observe();
      capture_start = 1'b0;
      in_valid = 1'b0;
      in_slot_valid = '0;

      if (next_command < command_count) begin
        line = command[next_command];
        fields = $sscanf(line, "%s", token);
        if (token == "start") begin
          if (flush_cycles == 0) begin
            capture_start = 1'b1;
            capture_words = 0;
            capture_rows = 0;
            account_before = 0;
            start_cycle = cycle;
            next_command = next_command + 1;
          end
        end else if (token == "S") begin
          if (seen_ready && (next_random() % 100) >= input_gap) offer_slots(line);
        end else begin
          // Hold flush until the last row is out
          fields = $sscanf(line, "%s %h", token, expected_account);
          flush = 1'b1;
          flush_cycles = flush_cycles + 1;
          if (flush_cycles > 20000) begin
            fail(CHECK_COMPLETE, $sformatf("cycle %0d: flushed not seen in 20000 cycles", cycle));
            finished = 1;
          end else if (seen_flushed && flush_cycles > 2 && cycle > last_input_cycle + 2) begin
            flush = 1'b0;
            flush_cycles = 0;
            if (seen_account !== expected_account)
              fail(CHECK_ACCOUNT, $sformatf("cycle %0d: account %0d at the flush, expected %0d",
                   cycle, seen_account, expected_account));
            if (capture_rows * 16 != (capture_words + 15) / 16 * 16)
              fail(CHECK_FLUSHED, $sformatf("cycle %0d: %0d rows for %0d words at the flush", cycle,
                   capture_rows, capture_words));
            next_command = next_command + 1;
          end
        end
      end

      // Measure the words taken between a tenth and nine tenths of the stream
      if (in_valid && !in_discard) begin
        if (rate_first_cycle < 0 && total_words >= expected_words / 10) begin
          rate_first_cycle = cycle;
          rate_first_words = total_words;
        end
        if (rate_last_cycle < 0 && total_words >= expected_words * 9 / 10) begin
          rate_last_cycle = cycle;
          rate_last_words = total_words;
        end
      end

      // Staging side
      if (hold_left > 0) begin
        hold_left = hold_left - 1;
        row_ready = 1'b0;
      end else if (hold_permille > 0 && (next_random() % 1000) < hold_permille) begin
        hold_left = hold_length;
        row_ready = 1'b0;
      end else begin
        row_ready = (next_random() % 100) >= row_stall;
      end

      if (next_command >= command_count) begin
        quiet = quiet + 1;
        if (quiet > 200) finished = 1;
      end
      @(negedge clk);
    end

    // Summary of the case
    if (!finished)
      fail(CHECK_COMPLETE, $sformatf("time-out at command %0d of %0d", next_command, command_count));
    if (rows_seen != expected_rows)
      fail(CHECK_ROWS, $sformatf("%0d rows written, %0d expected", rows_seen, expected_rows));
    for (k = 0; k < 2; k++) begin
      if (released[k] != presented_body[k])
        fail(CHECK_RELEASE, $sformatf("direction %0d: %0d of %0d body words released", k,
             released[k], presented_body[k]));
    end
    if (rate_minimum > 0) begin
      if (rate_first_cycle < 0 || rate_last_cycle <= rate_first_cycle) begin
        fail(CHECK_RATE, "no rate window measured");
      end else begin
        k = (rate_last_words - rate_first_words) * 100 / (rate_last_cycle - rate_first_cycle);
        $display("  rate: %0d.%02d words per cycle", k / 100, k % 100);
        if (k < rate_minimum)
          fail(CHECK_RATE, $sformatf("%0d.%02d words per cycle, at least %0d.%02d required",
               k / 100, k % 100, rate_minimum / 100, rate_minimum % 100));
      end
    end
    for (k = 0; k < CHECKS; k++) begin
      if (k == CHECK_RATE && rate_minimum == 0) continue;
      if (check_failures[k] == 0)
        $display("PASS %0s", check_name[k]);
      else
        $display("FAIL %0s: %0d times, first: %0s", check_name[k], check_failures[k],
                 check_message[k]);
    end
    $display("  %0d rows, %0d words, %0d cycles", rows_seen, total_words, cycle);
  endtask

  initial begin
    string path;
    integer k, passed, failed;
    check_name[CHECK_ROWS]      = "rows";
    check_name[CHECK_ROW_READY] = "row_ready";
    check_name[CHECK_ACCOUNT]   = "account";
    check_name[CHECK_FLUSHED]   = "flushed";
    check_name[CHECK_RELEASE]   = "release";
    check_name[CHECK_COMPLETE]  = "complete";
    check_name[CHECK_RATE]      = "throughput";
    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL load: no +case= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    run_case(path);
    passed = 0;
    failed = 0;
    for (k = 0; k < CHECKS; k++) begin
      if (k == CHECK_RATE && rate_minimum == 0) continue;
      if (check_failures[k] == 0) passed = passed + 1;
      else failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
