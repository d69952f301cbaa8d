// Merge unit testbench
module merge_tb;

  localparam int MAX_EVENTS   = 8192;
  localparam int MAX_EXPECTED = 8192;
  localparam int CHECKS       = 11;
  localparam logic [47:0] NO_MARK = '1;

  // Check names, in report order
  localparam int CHECK_ORDER     = 0;
  localparam int CHECK_STAMPS    = 1;
  localparam int CHECK_TIES      = 2;
  localparam int CHECK_DIRECTION = 3;
  localparam int CHECK_WATERMARK = 4;
  localparam int CHECK_SLOTS     = 5;
  localparam int CHECK_BODY      = 6;
  localparam int CHECK_STALL     = 7;
  localparam int CHECK_CONTROL   = 8;
  localparam int CHECK_COMPLETE  = 9;
  localparam int CHECK_RATE      = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Record FIFO write side, one element per direction
  // Flat vectors where two variable indices are needed, because Icarus cannot
  // select them from a packed array of arrays
  logic [3:0]             header_write;
  logic [383:0]           header_words;
  logic [1:0][4:0]        data_count;
  logic [1023:0]          data_words;
  logic [1:0][47:0]       watermark;
  logic [1:0][13:0]       data_free;
  logic [1:0][10:0]       header_free;

  // Record FIFO read side
  logic [1:0]             head_valid;
  logic [1:0][95:0]       head_words;
  logic [1:0][10:0]       head_length;
  logic [1:0]             next_valid;
  logic [1:0][95:0]       next_words;
  logic [1:0]             bound0_valid;
  logic [1:0][47:0]       bound0;
  logic [1:0]             bound1_valid;
  logic [1:0][47:0]       bound1;
  logic [1:0]             pop;
  logic [1:0]             data_read;
  logic [1:0][12:0]       data_read_address;
  logic [1023:0]          data_read_words;
  logic [1:0][10:0]       data_release;

  // Merge control and output
  logic                   active;
  logic                   packer_ready;
  logic                   control_valid;
  logic [4:0][31:0]       control_words;
  logic                   control_taken;
  logic                   busy;
  logic                   out_valid;
  logic                   out_discard;
  logic [1:0]             out_slot_valid;
  logic [1:0]             out_direction;
  logic [1:0][1:0]        out_header_count;
  logic [1:0][10:0]       out_body_count;
  logic [2:0][31:0]       out_first_words;
  logic [2:0][31:0]       out_second_words;

  // Devices under test
  genvar g;
  generate
    for (g = 0; g < 2; g++) begin : fifo
      record_fifo record_fifo (
        .clk, .rst_n,
        .header_write(header_write[2*g +: 2]), .header_words(header_words[192*g +: 192]),
        .data_count(data_count[g]), .data_words(data_words[512*g +: 512]), .watermark(watermark[g]),
        .data_free(data_free[g]), .header_free(header_free[g]),
        .head_valid(head_valid[g]), .head_words(head_words[g]), .head_length(head_length[g]),
        .next_valid(next_valid[g]), .next_words(next_words[g]),
        .bound0_valid(bound0_valid[g]), .bound0(bound0[g]),
        .bound1_valid(bound1_valid[g]), .bound1(bound1[g]), .pop(pop[g]),
        .data_read(data_read[g]), .data_read_address(data_read_address[g]),
        .data_read_words(data_read_words[512*g +: 512]), .data_release(data_release[g])
      );
    end
  endgenerate

  merge merge (
    .clk, .rst_n, .active, .packer_ready,
    .a_head_valid(head_valid[0]), .a_head_words(head_words[0]), .a_head_length(head_length[0]),
    .a_bound0_valid(bound0_valid[0]), .a_bound0(bound0[0]),
    .a_bound1_valid(bound1_valid[0]), .a_bound1(bound1[0]), .a_pop(pop[0]),
    .b_head_valid(head_valid[1]), .b_head_words(head_words[1]), .b_head_length(head_length[1]),
    .b_bound0_valid(bound0_valid[1]), .b_bound0(bound0[1]),
    .b_bound1_valid(bound1_valid[1]), .b_bound1(bound1[1]), .b_pop(pop[1]),
    .control_valid, .control_words, .control_taken, .busy,
    .out_valid, .out_discard, .out_slot_valid, .out_direction, .out_header_count,
    .out_body_count, .out_first_words, .out_second_words
  );

  // A control record taken in the cycle before the last clock edge
  logic                   control_seen_taken;

  always @(posedge clk) control_seen_taken <= control_valid && control_taken;

  // Stimulus, per direction
  reg [7:0]   event_kind  [0:1][0:MAX_EVENTS-1];
  integer     event_cycle [0:1][0:MAX_EVENTS-1];
  reg [95:0]  event_words [0:1][0:MAX_EVENTS-1];
  reg [47:0]  event_mark  [0:1][0:MAX_EVENTS-1];
  integer     event_record[0:1][0:MAX_EVENTS-1];
  integer     event_count [0:1];
  reg [95:0]  record_words[0:1][0:MAX_EVENTS-1];
  integer     record_count[0:1];

  // Expected order and discards
  integer     expected_direction [0:MAX_EXPECTED-1];
  integer     expected_index     [0:MAX_EXPECTED-1];
  integer     expected_count;
  integer     discard_count [0:1];

  // Case options
  integer     seed;
  integer     stall_percent;
  integer     rate_minimum;
  integer     active_from;
  integer     cycle_limit;
  reg         start_wanted, end_wanted;
  reg [159:0] start_words, end_words;

  // Check results
  integer     check_failures [0:CHECKS-1];
  string          check_message [0:CHECKS-1];
  reg [8*16-1:0]  check_name [0:CHECKS-1];

  // Driver state
  integer     cycle;
  integer     event_next [0:1];
  reg         body_started [0:1];
  integer     body_written [0:1];
  reg [47:0]  mark_now [0:1];
  integer     committed [0:1];
  reg [31:0]  random_state;

  // Receiver state
  integer     position;
  integer     emitted [0:1];
  integer     discarded [0:1];
  integer     body_left [0:1];
  integer     body_record [0:1];
  integer     body_offset [0:1];
  integer     read_pointer [0:1];
  reg         read_pending [0:1];
  integer     read_address [0:1];
  integer     read_count [0:1];
  integer     read_record [0:1];
  integer     read_offset [0:1];
  integer     release_pending [0:1];
  integer     long_direction;
  reg [47:0]  last_stamp;
  integer     last_direction;
  reg         any_emitted;
  reg         control_pending;
  integer     control_seen;
  integer     start_seen, end_seen;
  reg         end_requested;
  integer     rate_first_cycle, rate_last_cycle;
  integer     total_expected;

  function automatic void fail(input integer check, input string message);
    if (check_failures[check] == 0) check_message[check] = message;
    check_failures[check] = check_failures[check] + 1;
  endfunction

  function automatic [31:0] body_word(input integer direction, input integer index,
                                      input integer offset);
    body_word = {direction[0], index[14:0], offset[15:0]};
  endfunction

  function automatic [47:0] stamp_of(input [95:0] words);
    stamp_of = {words[79:64], words[63:32]};
  endfunction

  function automatic integer length_of(input [95:0] words);
    length_of = words[26:16];
  endfunction

  function automatic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state;
  endfunction

  // Read one case file
  task automatic load_case(input string path);
    integer file, fields, direction, index, value;
    string line, token;
    reg [31:0] w0, w1, w2, w3, w4;
    reg [47:0] mark;
    reg done;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL load: cannot open %0s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    event_count[0] = 0;
    event_count[1] = 0;
    record_count[0] = 0;
    record_count[1] = 0;
    discard_count[0] = 0;
    discard_count[1] = 0;
    expected_count = 0;
    seed = 1;
    stall_percent = 0;
    rate_minimum = 0;
    active_from = 0;
    cycle_limit = 400000;
    start_wanted = 0;
    end_wanted = 0;
    done = 0;
    while (!done && $fgets(line, file) != 0) begin
      token = "";
      fields = $sscanf(line, "%s", token);
      if (fields != 1 || token == "#") begin
        continue;
      end else if (token == "seed") begin
        fields = $sscanf(line, "%s %d", token, seed);
      end else if (token == "stall") begin
        fields = $sscanf(line, "%s %d", token, stall_percent);
      end else if (token == "throughput") begin
        fields = $sscanf(line, "%s %d", token, rate_minimum);
      end else if (token == "active_from") begin
        fields = $sscanf(line, "%s %d", token, active_from);
      end else if (token == "start" || token == "end") begin
        fields = $sscanf(line, "%s %h %h %h %h %h", token, w0, w1, w2, w3, w4);
        if (token == "start") begin
          start_wanted = 1;
          start_words = {w4, w3, w2, w1, w0};
        end else begin
          end_wanted = 1;
          end_words = {w4, w3, w2, w1, w0};
        end
      end else if (token == "R") begin
        fields = $sscanf(line, "%s %d %d %h %h %h %h", token, direction, value, w0, w1, w2, mark);
        index = event_count[direction];
        event_kind[direction][index] = "R";
        event_cycle[direction][index] = value;
        event_words[direction][index] = {w2, w1, w0};
        event_mark[direction][index] = mark;
        event_record[direction][index] = record_count[direction];
        record_words[direction][record_count[direction]] = {w2, w1, w0};
        record_count[direction] = record_count[direction] + 1;
        event_count[direction] = index + 1;
      end else if (token == "W") begin
        fields = $sscanf(line, "%s %d %d %h", token, direction, value, mark);
        index = event_count[direction];
        event_kind[direction][index] = "W";
        event_cycle[direction][index] = value;
        event_mark[direction][index] = mark;
        event_count[direction] = index + 1;
      end else if (token == "D") begin
        fields = $sscanf(line, "%s %d %d", token, direction, index);
        discard_count[direction] = discard_count[direction] + 1;
      end else if (token == "E") begin
        fields = $sscanf(line, "%s %d %d", token, direction, index);
        expected_direction[expected_count] = direction;
        expected_index[expected_count] = index;
        expected_count = expected_count + 1;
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

  // Commit records and watermarks of one direction, as the compressor would
  task automatic drive_direction(input integer direction);
    integer headers, words, index, record, body, room, headroom;
    headers = 0;
    words = 0;
    header_write[2 * direction +: 2] = '0;
    data_count[direction] = '0;
    while (event_next[direction] < event_count[direction] && headers < 2
           && cycle >= event_cycle[direction][event_next[direction]]) begin
      index = event_next[direction];
      if (event_kind[direction][index] == "W") begin
        mark_now[direction] = event_mark[direction][index];
        event_next[direction] = index + 1;
        continue;
      end
      record = event_record[direction][index];
      body = length_of(event_words[direction][index]) - 3;

      // Admit a record only when its whole body fits
      if (!body_started[direction]) begin
        room = data_free[direction];
        headroom = header_free[direction];
        if (room - words < body || headroom - headers < 1) break;
        body_started[direction] = 1;
        body_written[direction] = 0;
      end

      while (body_written[direction] < body && words < 16) begin
        data_words[512 * direction + 32 * words +: 32] = body_word(direction, record, body_written[direction]);
        words = words + 1;
        body_written[direction] = body_written[direction] + 1;
      end
      if (body_written[direction] < body) break;

      // Commit the header with the watermark that follows it
      header_words[192 * direction + 96 * headers +: 96] = event_words[direction][index];
      header_write[2 * direction + headers] = 1'b1;
      headers = headers + 1;
      mark_now[direction] = event_mark[direction][index];
      body_started[direction] = 0;
      event_next[direction] = index + 1;
    end
    data_count[direction] = words[4:0];
    watermark[direction] = mark_now[direction];
    committed[direction] = committed[direction] + headers;
  endtask

  // Compare the body words read in the last cycle and give them back
  task automatic finish_reads();
    integer direction, k, address;
    reg [31:0] word;
    for (direction = 0; direction < 2; direction++) begin
      data_read[direction] = 1'b0;
      data_release[direction] = release_pending[direction][10:0];
      release_pending[direction] = 0;
      if (read_pending[direction]) begin
        for (k = 0; k < read_count[direction]; k++) begin
          address = (read_address[direction] + k) % 8192;
          word = data_read_words[512 * direction + 32 * (address % 16) +: 32];
          if (word !== body_word(direction, read_record[direction], read_offset[direction] + k))
            fail(CHECK_BODY, $sformatf("cycle %0d: direction %0d record %0d body word %0d is %08h, expected %08h",
                 cycle, direction, read_record[direction], read_offset[direction] + k, word,
                 body_word(direction, read_record[direction], read_offset[direction] + k)));
        end
        read_pending[direction] = 0;
      end
    end
  endtask

  // Take the body words of one slot from its record FIFO
  task automatic take_body(input integer direction, input integer count, input integer record,
                           input integer offset, input reg check_words);
    if (count > 0 && check_words) begin
      data_read[direction] = 1'b1;
      data_read_address[direction] = read_pointer[direction][12:0];
      read_pending[direction] = 1;
      read_address[direction] = read_pointer[direction];
      read_count[direction] = count > 16 ? 16 : count;
      read_record[direction] = record;
      read_offset[direction] = offset;
    end
    read_pointer[direction] = (read_pointer[direction] + count) % 8192;
    release_pending[direction] = release_pending[direction] + count;
  endtask

  // Check one new record against the reference order and the watermark rule
  task automatic new_record(input integer direction, input [95:0] words);
    integer other, record, waiting;
    reg [47:0] stamp;
    other = 1 - direction;
    stamp = stamp_of(words);
    record = emitted[direction];

    if (words[27] !== direction[0])
      fail(CHECK_SLOTS, $sformatf("cycle %0d: slot direction %0d but record direction bit %0d",
           cycle, direction, words[27]));
    if (record >= record_count[direction] || words !== record_words[direction][record])
      fail(CHECK_DIRECTION, $sformatf("cycle %0d: direction %0d record %0d is %024h, expected %024h",
           cycle, direction, record, words, record_words[direction][record]));

    if (position >= expected_count)
      fail(CHECK_ORDER, $sformatf("cycle %0d: record %0d of direction %0d beyond the %0d expected",
           cycle, record, direction, expected_count));
    else if (expected_direction[position] != direction || expected_index[position] != record)
      fail(CHECK_ORDER, $sformatf("cycle %0d: position %0d holds direction %0d record %0d stamp %0h, expected direction %0d record %0d",
           cycle, position, direction, record, stamp, expected_direction[position],
           expected_index[position]));

    if (any_emitted && stamp < last_stamp)
      fail(CHECK_STAMPS, $sformatf("cycle %0d: stamp %0h after %0h", cycle, stamp, last_stamp));
    if (any_emitted && stamp == last_stamp && direction == 0 && last_direction == 1)
      fail(CHECK_TIES, $sformatf("cycle %0d: A after B at equal stamp %0h", cycle, stamp));

    // Nothing committed on the other side, so its watermark must cover the stamp
    waiting = committed[other] - emitted[other];
    if (waiting == 0 && (direction == 0 ? mark_now[other] < stamp : mark_now[other] <= stamp))
      fail(CHECK_WATERMARK, $sformatf("cycle %0d: direction %0d stamp %0h emitted while the other side is empty at watermark %0h",
           cycle, direction, stamp, mark_now[other]));

    if (rate_minimum > 0) begin
      if (position == total_expected / 10) rate_first_cycle = cycle;
      if (position == total_expected * 9 / 10) rate_last_cycle = cycle;
    end

    last_stamp = stamp;
    last_direction = direction;
    any_emitted = 1;
    emitted[direction] = record + 1;
    position = position + 1;
  endtask

  // Check and consume one output cycle of the merge
  task automatic receive();
    integer slot, direction, headers, body, length, total, record;
    reg [95:0] words;
    reg control_cycle;
    if (!out_valid) return;
    if (!packer_ready)
      fail(CHECK_STALL, $sformatf("cycle %0d: output after a cycle without packer_ready", cycle));
    if (out_slot_valid == 2'b10 && !out_discard)
      fail(CHECK_SLOTS, $sformatf("cycle %0d: slot 1 without slot 0", cycle));

    // Control record in both slots
    control_cycle = out_slot_valid == 2'b11 && out_header_count[1] == 2;
    if (control_cycle) begin
      words = {out_first_words[2], out_first_words[1], out_first_words[0]};
      if (!control_pending)
        fail(CHECK_CONTROL, $sformatf("cycle %0d: control record without a request", cycle));
      else if ({out_second_words[1], out_second_words[0], words} !== control_words
               || out_direction !== 2'b10 || out_header_count[0] != 3
               || out_body_count[0] != 0 || out_body_count[1] != 0 || out_discard)
        fail(CHECK_CONTROL, $sformatf("cycle %0d: control record %08h %08h %08h %08h %08h direction %b",
             cycle, out_first_words[0], out_first_words[1], out_first_words[2],
             out_second_words[0], out_second_words[1], out_direction));
      if (long_direction >= 0)
        fail(CHECK_CONTROL, $sformatf("cycle %0d: control record inside a long record", cycle));
      if (start_wanted && control_seen == 0 && any_emitted)
        fail(CHECK_CONTROL, $sformatf("cycle %0d: start record after %0d records", cycle, position));
      if (end_requested && position != total_expected)
        fail(CHECK_CONTROL, $sformatf("cycle %0d: end record with %0d records missing", cycle,
             total_expected - position));
      control_seen = control_seen + 1;
      control_pending = 0;
      return;
    end

    total = 0;
    for (slot = 0; slot < 2; slot++) begin
      if (!out_slot_valid[slot]) continue;
      direction = out_direction[slot];
      headers = out_header_count[slot];
      body = out_body_count[slot];
      total = total + headers + body;
      words = slot == 0 ? {out_first_words[2], out_first_words[1], out_first_words[0]}
                        : {out_second_words[2], out_second_words[1], out_second_words[0]};

      if (slot == 1 && out_direction[0] == out_direction[1])
        fail(CHECK_SLOTS, $sformatf("cycle %0d: two slots of direction %0d", cycle, direction));

      // Records passed on while inactive
      if (out_discard) begin
        if (headers == 3) begin
          record = discarded[direction];
          if (record >= discard_count[direction] || words !== record_words[direction][record])
            fail(CHECK_DIRECTION, $sformatf("cycle %0d: discarded direction %0d record %0d is %024h",
                 cycle, direction, record, words));
          discarded[direction] = record + 1;
          body_record[direction] = record;
          body_offset[direction] = 0;
          body_left[direction] = length_of(words) - 3;
        end
        if (body > body_left[direction])
          fail(CHECK_SLOTS, $sformatf("cycle %0d: discarded slot of %0d body words, %0d left",
               cycle, body, body_left[direction]));
        take_body(direction, body, body_record[direction], body_offset[direction], 0);
        body_left[direction] = body_left[direction] - body;
        body_offset[direction] = body_offset[direction] + body;
        continue;
      end

      if (headers == 3) begin
        if (long_direction >= 0)
          fail(CHECK_SLOTS, $sformatf("cycle %0d: new record while a long record of direction %0d is open",
               cycle, long_direction));
        if (body_left[direction] > 0)
          fail(CHECK_SLOTS, $sformatf("cycle %0d: direction %0d starts a record with %0d body words missing",
               cycle, direction, body_left[direction]));
        record = emitted[direction];
        new_record(direction, words);
        length = length_of(words);
        body_record[direction] = record;
        body_offset[direction] = 0;
        body_left[direction] = length - 3;
        if (length > 16) begin
          if (body != 13 || out_slot_valid != 2'b01)
            fail(CHECK_SLOTS, $sformatf("cycle %0d: record of %0d words starts with %0d body words in slot %0d of %b",
                 cycle, length, body, slot, out_slot_valid));
          long_direction = direction;
        end else if (body != length - 3) begin
          fail(CHECK_SLOTS, $sformatf("cycle %0d: record of %0d words passed with %0d body words",
               cycle, length, body));
        end
      end else if (headers == 0) begin
        if (long_direction != direction || slot != 0 || out_slot_valid != 2'b01)
          fail(CHECK_SLOTS, $sformatf("cycle %0d: continuation of direction %0d in slot %0d outside a long record",
               cycle, direction, slot));
        if (body != (body_left[direction] > 16 ? 16 : body_left[direction]))
          fail(CHECK_SLOTS, $sformatf("cycle %0d: long record continues with %0d body words, %0d left",
               cycle, body, body_left[direction]));
      end else begin
        fail(CHECK_SLOTS, $sformatf("cycle %0d: header count %0d in slot %0d", cycle, headers, slot));
      end

      if (body > body_left[direction]) begin
        fail(CHECK_SLOTS, $sformatf("cycle %0d: %0d body words but %0d left", cycle, body,
             body_left[direction]));
        body = body_left[direction];
      end
      take_body(direction, body, body_record[direction], body_offset[direction], 1);
      body_left[direction] = body_left[direction] - body;
      body_offset[direction] = body_offset[direction] + body;

      // A long record still open must show as busy
      if (long_direction == direction && body_left[direction] > 0 && !busy)
        fail(CHECK_SLOTS, $sformatf("cycle %0d: busy low with %0d body words of a long record left",
             cycle, body_left[direction]));
      if (long_direction == direction && body_left[direction] == 0) long_direction = -1;
    end
    if (!out_discard && total > 16)
      fail(CHECK_SLOTS, $sformatf("cycle %0d: %0d words in one cycle", cycle, total));
  endtask

  // Run one case
  task automatic run_case(input string path);
    integer direction, k, quiet;
    reg finished;
    load_case(path);
    for (k = 0; k < CHECKS; k++) begin
      check_failures[k] = 0;
      check_message[k] = "";
    end
    random_state = 32'h9e37_79b9 ^ seed;
    total_expected = expected_count;
    for (direction = 0; direction < 2; direction++) begin
      event_next[direction] = 0;
      body_started[direction] = 0;
      body_written[direction] = 0;
      mark_now[direction] = '0;
      committed[direction] = 0;
      emitted[direction] = discard_count[direction];
      discarded[direction] = 0;
      body_left[direction] = 0;
      read_pointer[direction] = 0;
      read_pending[direction] = 0;
      release_pending[direction] = 0;
    end
    header_write = '0;
    data_count = '0;
    data_words = '0;
    header_words = '0;
    watermark = '0;
    data_read = '0;
    data_read_address = '0;
    data_release = '0;
    active = active_from == 0;
    packer_ready = 1'b0;
    control_valid = 1'b0;
    control_words = '0;
    position = 0;
    long_direction = -1;
    any_emitted = 0;
    last_stamp = '0;
    last_direction = 0;
    control_pending = 0;
    control_seen = 0;
    end_requested = 0;
    rate_first_cycle = -1;
    rate_last_cycle = -1;
    quiet = 0;
    finished = 0;

    // Reset
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (cycle = 0; cycle < cycle_limit && !finished; cycle++) begin
      // Outputs of the last clock edge
      finish_reads();
      receive();

      // Control records
      if (control_seen_taken) control_valid = 1'b0;
      if (start_wanted && cycle == 0) begin
        control_valid = 1'b1;
        control_words = start_words;
        control_pending = 1;
      end
      if (end_wanted && !end_requested && position == total_expected && long_direction < 0) begin
        end_requested = 1;
        control_valid = 1'b1;
        control_words = end_words;
        control_pending = 1;
      end

      // Inputs for the next clock edge
      active = cycle >= active_from;
      packer_ready = (next_random() % 100) >= stall_percent;
      drive_direction(0);
      drive_direction(1);

      // Stop once everything is out and the merge stays quiet
      if (position == total_expected && discarded[0] == discard_count[0]
          && discarded[1] == discard_count[1] && !control_pending
          && event_next[0] == event_count[0] && event_next[1] == event_count[1]) begin
        quiet = quiet + 1;
        if (quiet > 300) finished = 1;
      end
      @(negedge clk);
    end

    // Summary of the case
    if (!finished) begin
      fail(CHECK_COMPLETE, $sformatf("time-out after %0d cycles: %0d of %0d records out, events left %0d and %0d",
           cycle, position, total_expected, event_count[0] - event_next[0],
           event_count[1] - event_next[1]));
    end
    if (start_wanted + end_wanted != control_seen)
      fail(CHECK_CONTROL, $sformatf("%0d control records out, %0d requested", control_seen,
           start_wanted + end_wanted));
    if (rate_minimum > 0) begin
      if (rate_first_cycle < 0 || rate_last_cycle <= rate_first_cycle)
        fail(CHECK_RATE, "no rate window measured");
      else begin
        k = (total_expected * 9 / 10 - total_expected / 10) * 100 / (rate_last_cycle - rate_first_cycle);
        $display("  rate: %0d records in %0d cycles, %0d.%02d records per cycle",
                 total_expected * 9 / 10 - total_expected / 10, rate_last_cycle - rate_first_cycle,
                 k / 100, k % 100);
        if (k < rate_minimum)
          fail(CHECK_RATE, $sformatf("%0d.%02d records per cycle, at least %0d.%02d required",
               k / 100, k % 100, rate_minimum / 100, rate_minimum % 100));
      end
    end
    for (k = 0; k < CHECKS; k++) begin
      if (k == CHECK_RATE && rate_minimum == 0) continue;
      if (k == CHECK_CONTROL && !start_wanted && !end_wanted) continue;
      if (check_failures[k] == 0)
        $display("PASS %0s", check_name[k]);
      else
        $display("FAIL %0s: %0d times, first: %0s", check_name[k], check_failures[k],
                 check_message[k]);
    end
    $display("  %0d records merged, %0d discarded, %0d cycles", position,
             discarded[0] + discarded[1], cycle);
  endtask

  initial begin
    string path;
    integer k, passed, failed;
    check_name[CHECK_ORDER]     = "order";
    check_name[CHECK_STAMPS]    = "stamps";
    check_name[CHECK_TIES]      = "ties";
    check_name[CHECK_DIRECTION] = "direction_order";
    check_name[CHECK_WATERMARK] = "watermark_rule";
    check_name[CHECK_SLOTS]     = "slots";
    check_name[CHECK_BODY]      = "body_words";
    check_name[CHECK_STALL]     = "stall";
    check_name[CHECK_CONTROL]   = "control";
    check_name[CHECK_COMPLETE]  = "complete";
    check_name[CHECK_RATE]      = "throughput";
    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL load: no +case= given");
      $finish;
    end
    run_case(path);
    passed = 0;
    failed = 0;
    for (k = 0; k < CHECKS; k++) begin
      if (k == CHECK_RATE && rate_minimum == 0) continue;
      if (k == CHECK_CONTROL && !start_wanted && !end_wanted) continue;
      if (check_failures[k] == 0) passed = passed + 1;
      else failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
