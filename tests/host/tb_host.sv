// Host interface testbench
`timescale 1ns / 1ps

module tb_host;

  localparam logic [31:0] BUILD_ID = 32'h5A5A_0001;
  localparam logic [31:0] TRACE_LENGTH = 32'd20000;

  // Clocks
  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;

  always #20.0 ref_clk = ~ref_clk;

  // Run the core 120 ppm slow against the USB clock model
  always #8.00096 core_clk = ~core_clk;

  // Resets
  logic board_rst_n = 1'b0;
  logic pll_locked = 1'b0;
  logic force_usb_reset = 1'b0;
  logic core_reset_request;
  logic sdram_reset_request;
  logic usb_reset_request;
  logic core_rst_n;
  logic usb_rst_n;
  logic [2:0] domain_reset_toggle;

  reset_control resets (
    .ref_clk, .board_rst_n, .pll_locked, .domain_reset_toggle,
    .core_reset_request, .sdram_reset_request, .usb_reset_request
  );

  wire        usb_clk;
  wire  [7:0] usb_data;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;

  reset_sync core_reset (.clk(core_clk), .rst_in_n(!core_reset_request), .rst_out_n(core_rst_n));
  reset_sync usb_reset (.clk(usb_clk), .rst_in_n(!usb_reset_request && !force_usb_reset), .rst_out_n(usb_rst_n));

  // Bridge and host
  usb_host_model #(.PPM(0.0)) host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // USB side
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [7:0]  reg_status;
  logic        read_request;
  logic [24:0] read_first_word;
  logic [25:0] read_word_count;
  logic        read_accepted;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        read_data_taken;
  logic        read_abort;
  logic        read_abort_done;
  logic        ignore_abort = 1'b0;

  host_interface dut (
    .usb_clk, .usb_rst_n, .core_clk, .core_rst_n,
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .read_request, .read_first_word, .read_word_count, .read_accepted,
    .read_data_valid, .read_data, .read_data_taken, .read_abort, .read_abort_done
  );

  readback_stub memory (
    .usb_clk, .usb_rst_n, .read_request, .read_first_word, .read_word_count, .read_accepted,
    .read_data_valid, .read_data, .read_data_taken, .read_abort, .read_abort_done, .ignore_abort
  );

  // Core side
  logic             capture_start;
  logic             capture_stop;
  logic             counters_clear;
  logic [10:0]      truncate_words;
  logic [25:0]      trace_limit;
  logic             capturing = 1'b0;
  logic             draining = 1'b0;
  logic             trace_ready = 1'b1;
  logic             trace_full = 1'b0;
  logic             sdram_ready = 1'b1;
  logic             link_up_a = 1'b1;
  logic             link_up_b = 1'b1;
  logic             trace_invalid = 1'b0;
  logic [25:0]      trace_length = TRACE_LENGTH[25:0];
  logic [47:0]      timebase = 48'h0001_FFFF_FF00;
  logic [1:0][11:0][2:0] count_increments = '0;
  logic [1:0][15:0] dropped_packets_add = '0;
  logic [1:0][15:0] dropped_symbols_add = '0;
  logic [1:0]       fifo_overflow = '0;
  logic [1:0]       error_valid = '0;
  logic [1:0][7:0]  error_code = '0;
  logic [1:0][47:0] error_stamp = '0;
  logic [1:0][3:0]  error_count = '0;

  registers #(.BUILD_ID(BUILD_ID)) core_registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .capture_start, .capture_stop, .counters_clear, .truncate_words, .trace_limit, .domain_reset_toggle,
    .capturing, .draining, .trace_ready, .trace_full, .sdram_ready, .link_up_a, .link_up_b,
    .trace_invalid, .trace_length, .timebase,
    .count_increments, .dropped_packets_add, .dropped_symbols_add, .fifo_overflow,
    .error_valid, .error_code, .error_stamp, .error_count,
    .dropped_packets_a(), .dropped_packets_b()
  );

  always @(posedge core_clk) timebase <= timebase + 1'b1;

  // Statistics stimulus and expected counts
  logic        stats_enable = 1'b0;
  logic        expected_clear = 1'b0;
  logic [31:0] expected [2][12];
  logic [31:0] stats_random = 32'hC0FF_EE11;
  logic [71:0] increments_flat;

  assign increments_flat = count_increments;

  initial begin
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 12; i++) expected[d][i] = '0;
  end

  always @(posedge core_clk) begin
    if (expected_clear) begin
      for (int d = 0; d < 2; d++)
        for (int i = 0; i < 12; i++) expected[d][i] = '0;
    end else if (capturing) begin
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < 12; i++) begin
          if (i == 8)      expected[d][i] = expected[d][i] + 32'(dropped_packets_add[d]);
          else if (i == 9) expected[d][i] = expected[d][i] + 32'(dropped_symbols_add[d]) +
                                            (fifo_overflow[d] ? 32'd5 : 32'd0);
          else             expected[d][i] = expected[d][i] + {29'd0, increments_flat[3*(12*d + i) +: 3]};
        end
      end
    end

    stats_random = stats_random ^ (stats_random << 13);
    stats_random = stats_random ^ (stats_random >> 17);
    stats_random = stats_random ^ (stats_random << 5);
    if (stats_enable) begin
      for (int i = 0; i < 12; i++) begin
        count_increments[0][i] <= 3'(stats_random[(i + 3) % 32 +: 1] ? stats_random[i +: 3] : 3'd0);
        count_increments[1][i] <= 3'(stats_random[(i + 17) % 32 +: 1] ? stats_random[i + 12 +: 3] : 3'd0);
      end
      dropped_packets_add[0] <= {12'd0, stats_random[27:24]};
      dropped_packets_add[1] <= {12'd0, stats_random[31:28]};
      dropped_symbols_add[0] <= stats_random[15:0];
      dropped_symbols_add[1] <= stats_random[31:16];
      fifo_overflow          <= stats_random[5:4];
    end else begin
      count_increments    <= '0;
      dropped_packets_add <= '0;
      dropped_symbols_add <= '0;
      fifo_overflow       <= '0;
    end
  end

  // Monitors
  int start_pulses = 0;
  int stop_pulses = 0;
  int clear_pulses = 0;
  int core_resets = 0;
  int usb_resets = 0;
  int sdram_resets = 0;
  int request_width [3] = '{0, 0, 0};
  int shortest_request = 1000000;
  int core_cycles_since_reset = 0;
  int closest_access = 1000000;
  int usb_cycles_since_ready = 0;
  int closest_request = 1000000;
  time usb_reset_time = 0;

  always @(posedge core_clk) begin
    if (capture_start)  start_pulses = start_pulses + 1;
    if (capture_stop)   stop_pulses = stop_pulses + 1;
    if (counters_clear) clear_pulses = clear_pulses + 1;
    if (!core_rst_n) core_cycles_since_reset = 0;
    else core_cycles_since_reset = core_cycles_since_reset + 1;
    if (reg_valid && core_cycles_since_reset < closest_access) closest_access = core_cycles_since_reset;
  end

  always @(posedge usb_clk) begin
    if (!dut.core_ready) usb_cycles_since_ready = 0;
    else usb_cycles_since_ready = usb_cycles_since_ready + 1;
    if (dut.request_valid && dut.request_ready && usb_cycles_since_ready < closest_request)
      closest_request = usb_cycles_since_ready;
  end

  always @(negedge core_rst_n) if (board_rst_n) core_resets = core_resets + 1;
  always @(negedge usb_rst_n) begin
    if (board_rst_n) usb_resets = usb_resets + 1;
    usb_reset_time = $time;
  end
  always @(posedge sdram_reset_request) if (board_rst_n) sdram_resets = sdram_resets + 1;

  // Measure how long each reset request is held
  always @(posedge ref_clk) begin
    logic [2:0] active;
    active = {usb_reset_request, sdram_reset_request, core_reset_request};
    for (int i = 0; i < 3; i++) begin
      if (active[i]) begin
        request_width[i] = request_width[i] + 1;
      end else if (request_width[i] != 0) begin
        if (board_rst_n && pll_locked && request_width[i] < shortest_request)
          shortest_request = request_width[i];
        request_width[i] = 0;
      end
    end
  end

  `include "host_tally.svh"

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value,
                             input logic [7:0] status, input string name);
    logic [31:0] data;
    logic [7:0]  got;
    host.reg_read(address, data, got);
    if (got != status || data != value)
      $display("        read %02h: status %0d data %08h, expected status %0d data %08h",
               address, got, data, status, value);
    check(got == status && data == value, name);
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value,
                              input logic [7:0] status, input string name);
    logic [7:0] got;
    host.reg_write(address, value, got);
    if (got != status) $display("        write %02h: status %0d, expected %0d", address, got, status);
    check(got == status, name);
  endtask

  task automatic wait_ns(input int amount);
    #(amount * 1.0);
  endtask

  // Compare the words of the last trace read with the counting pattern
  task automatic check_trace(input logic [31:0] first, input int count, input string name);
    int wrong;
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      if (host.trace_words[i] != first + 32'(i)) begin
        if (wrong < 4) $display("        word %0d: %08h, expected %08h", i, host.trace_words[i], first + 32'(i));
        wrong = wrong + 1;
      end
    end
    check(wrong == 0, name);
  endtask

  task automatic push_error(input int direction, input logic [7:0] code, input logic [47:0] stamp,
                            input logic [3:0] count);
    @(posedge core_clk);
    error_valid[direction] <= 1'b1;
    error_code[direction]  <= code;
    error_stamp[direction] <= stamp;
    error_count[direction] <= count;
    @(posedge core_clk);
    error_valid[direction] <= 1'b0;
  endtask

  task automatic wait_core_up();
    while (!dut.core_ready) @(posedge usb_clk);
  endtask

  logic [31:0] data;
  logic [31:0] word;
  logic [7:0]  status;
  logic        ok;
  logic [47:0] time_before;
  logic [47:0] time_after;
  int          busy_seen;
  int          done_seen;
  int          sweep_bad;
  int          resets_before;
  time         reply_time;
  string       trace_file;

  initial begin
    if ($test$plusargs("ignore_abort")) ignore_abort = 1'b1;
    if (!$value$plusargs("trace_file=%s", trace_file)) trace_file = "";

    $display("host interface testbench");

    // Bring up
    #200 board_rst_n = 1'b1;
    #1000 pll_locked = 1'b1;
    wait (usb_rst_n && core_rst_n);
    wait_core_up();
    wait (!read_abort);
    $display("out of reset at %t", $realtime);

    $display("identity and status");
    expect_read(8'h00, BUILD_ID, 8'd0, "BUILD_ID reads the build identifier");
    @(posedge core_clk);
    {trace_invalid, link_up_b, link_up_a, sdram_ready, trace_full, trace_ready, draining, capturing} <= 8'hA4;
    expect_read(8'h02, 32'hA4, 8'd0, "STATUS reads 0xA4");
    @(posedge core_clk);
    {trace_invalid, link_up_b, link_up_a, sdram_ready, trace_full, trace_ready, draining, capturing} <= 8'h5A;
    expect_read(8'h02, 32'h5A, 8'd0, "STATUS reads 0x5A");
    @(posedge core_clk);
    {trace_invalid, link_up_b, link_up_a, sdram_ready, trace_full, trace_ready, draining, capturing} <= 8'h74;
    expect_read(8'h05, TRACE_LENGTH, 8'd0, "TRACE_LENGTH reads its input");
    expect_write(8'h00, 32'h1234_5678, 8'd0, "write to BUILD_ID is ignored");
    expect_read(8'h00, BUILD_ID, 8'd0, "BUILD_ID unchanged after write");

    $display("truncation length");
    expect_read(8'h03, 32'd256, 8'd0, "TRUNCATE resets to 256");
    expect_write(8'h03, 32'h67, 8'd0, "TRUNCATE write 0x67");
    expect_read(8'h03, 32'h64, 8'd0, "TRUNCATE drops bits 1..0");
    check(truncate_words == 11'd25, "truncate_words follows TRUNCATE");
    expect_write(8'h03, 32'd5000, 8'd0, "TRUNCATE write 5000");
    expect_read(8'h03, 32'd4096, 8'd0, "TRUNCATE clamps 5000 to 4096");
    expect_write(8'h03, 32'hFFFF_FFFF, 8'd0, "TRUNCATE write all ones");
    expect_read(8'h03, 32'd4096, 8'd0, "TRUNCATE clamps all ones to 4096");
    expect_write(8'h03, 32'd0, 8'd0, "TRUNCATE write 0");
    expect_read(8'h03, 32'd0, 8'd0, "TRUNCATE holds 0");
    @(posedge core_clk) capturing <= 1'b1;
    expect_write(8'h03, 32'd512, 8'd1, "TRUNCATE write while capturing is busy");
    expect_read(8'h03, 32'd0, 8'd0, "TRUNCATE unchanged by refused write");
    expect_write(8'h04, 32'd8192, 8'd1, "TRACE_LIMIT write while capturing is busy");
    @(posedge core_clk) capturing <= 1'b0;
    expect_write(8'h03, 32'd256, 8'd0, "TRUNCATE restored to 256");

    $display("trace limit");
    expect_read(8'h04, 32'd33554432, 8'd0, "TRACE_LIMIT resets to 33,554,432");
    expect_write(8'h04, 32'd50007, 8'd0, "TRACE_LIMIT write 50007");
    expect_read(8'h04, 32'd50000, 8'd0, "TRACE_LIMIT rounds down to a multiple of 16");
    check(trace_limit == 26'd50000, "trace_limit output follows TRACE_LIMIT");
    expect_write(8'h04, 32'd100, 8'd0, "TRACE_LIMIT write 100");
    expect_read(8'h04, 32'd32768, 8'd0, "TRACE_LIMIT clamps up to 32,768");
    expect_write(8'h04, 32'hFFFF_FFFF, 8'd0, "TRACE_LIMIT write all ones");
    expect_read(8'h04, 32'd33554432, 8'd0, "TRACE_LIMIT clamps down to 33,554,432");
    expect_write(8'h04, 32'd65551, 8'd0, "TRACE_LIMIT write 65,551");
    expect_read(8'h04, 32'd65536, 8'd0, "TRACE_LIMIT reads 65,536");

    $display("timebase");
    @(posedge core_clk) time_before = timebase;
    host.reg_read(8'h06, data, status);
    check(status == 8'd0, "TIME_LOW read status");
    host.reg_read(8'h07, word, status);
    check(status == 8'd0 && word[31:16] == 16'd0, "TIME_HIGH read status");
    @(posedge core_clk) time_after = timebase;
    check({word[15:0], data} > time_before && {word[15:0], data} < time_after,
          "TIME_HIGH:TIME_LOW lies between the samples taken around the reads");
    check(time_before[47:32] == 16'h0002 || time_after[47:32] == 16'h0002, "timebase has crossed bit 32");

    $display("control");
    expect_write(8'h01, 32'h1, 8'd0, "CONTROL start");
    expect_write(8'h01, 32'h2, 8'd0, "CONTROL stop");
    expect_write(8'h01, 32'h4, 8'd0, "CONTROL clear");
    check(start_pulses == 1 && stop_pulses == 1 && clear_pulses == 2, "one pulse per control bit, start also clears");
    expect_read(8'h01, 32'h0, 8'd0, "CONTROL reads zero");
    expect_read(8'h08, 32'h0, 8'd0, "DOMAIN_RESET reads zero");

    $display("unknown addresses");
    expect_read(8'h09, 32'h0, 8'd2, "read of 0x09 has no register");
    expect_read(8'h0F, 32'h0, 8'd2, "read of 0x0F has no register");
    expect_read(8'h1F, 32'h0, 8'd2, "read of 0x1F has no register");
    expect_read(8'h2F, 32'h0, 8'd2, "read of 0x2F has no register");
    expect_read(8'h30, 32'h0, 8'd2, "read of 0x30 has no register");
    expect_read(8'hFF, 32'h0, 8'd2, "read of 0xFF has no register");
    expect_write(8'h0A, 32'h1, 8'd2, "write of 0x0A has no register");
    expect_write(8'h80, 32'h1, 8'd2, "write of 0x80 has no register");

    $display("counters");
    @(posedge core_clk) begin
      capturing    <= 1'b1;
      stats_enable <= 1'b1;
    end
    repeat (3000) @(posedge core_clk);
    stats_enable <= 1'b0;
    repeat (2) @(posedge core_clk);
    capturing <= 1'b0;
    repeat (2) @(posedge core_clk);
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 12; i++)
        expect_read(8'h10 + 8'(16 * d + i), expected[d][i], 8'd0,
                    $sformatf("counter %s offset %0h", d == 0 ? "A" : "B", i));
    check(expected[0][9] > 32'd65536 && expected[0][4] > 32'd1000, "counters saw large and many increments");
    expect_write(8'h11, 32'h1, 8'd0, "write to a counter is ignored");
    expect_read(8'h11, expected[0][1], 8'd0, "counter unchanged by write");
    expect_write(8'h01, 32'h4, 8'd0, "CONTROL clear when idle");
    @(posedge core_clk) expected_clear <= 1'b1;
    @(posedge core_clk) expected_clear <= 1'b0;
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 12; i++)
        expect_read(8'h10 + 8'(16 * d + i), 32'h0, 8'd0,
                    $sformatf("counter %s offset %0h cleared", d == 0 ? "A" : "B", i));
    @(posedge core_clk) begin
      capturing    <= 1'b1;
      stats_enable <= 1'b1;
    end
    repeat (200) @(posedge core_clk);
    stats_enable <= 1'b0;
    repeat (2) @(posedge core_clk);
    expect_write(8'h01, 32'h4, 8'd0, "CONTROL clear while capturing");
    expect_read(8'h14, expected[0][4], 8'd0, "clear ignored while capturing");
    expect_write(8'h01, 32'h1, 8'd0, "CONTROL start while capturing");
    expect_read(8'h24, expected[1][4], 8'd0, "start ignored while capturing");
    @(posedge core_clk) capturing <= 1'b0;
    expect_write(8'h01, 32'h1, 8'd0, "CONTROL start when idle");
    expect_read(8'h24, 32'h0, 8'd0, "start clears the counters");
    @(posedge core_clk) expected_clear <= 1'b1;
    @(posedge core_clk) expected_clear <= 1'b0;

    $display("error logs");
    push_error(0, 8'd1, 48'h0000_1111_2222, 4'd1);
    @(posedge core_clk) capturing <= 1'b1;
    for (int i = 0; i < 20; i++) push_error(0, 8'(i % 6 + 1), 48'hABCD_0000_0000 + 48'(i), 4'(i % 15 + 1));
    for (int i = 0; i < 3; i++) push_error(1, 8'd5, 48'h0000_7000_0000 + 48'(i), 4'd15 - 4'(i));
    @(posedge core_clk) capturing <= 1'b0;
    expect_read(8'h1C, 32'd16, 8'd0, "log A holds 16 of 20 entries");
    expect_read(8'h2C, 32'd3, 8'd0, "log B holds 3 entries");
    for (int i = 0; i < 16; i++) begin
      expect_read(8'h1D, 32'(i), 8'd0, $sformatf("log A entry %0d stamp", i));
      expect_read(8'h1E, {4'd0, 4'(i % 15 + 1), 8'(i % 6 + 1), 16'hABCD}, 8'd0, $sformatf("log A entry %0d info", i));
      expect_write(8'h1C, 32'h0, 8'd0, $sformatf("log A remove %0d", i));
    end
    expect_read(8'h1C, 32'd0, 8'd0, "log A empty");
    expect_write(8'h1C, 32'h0, 8'd0, "remove from empty log");
    expect_read(8'h1C, 32'd0, 8'd0, "log A stays empty");
    expect_read(8'h2D, 32'h7000_0000, 8'd0, "log B oldest stamp");
    expect_read(8'h2E, 32'h0F05_0000, 8'd0, "log B oldest info, error count 15");
    expect_write(8'h01, 32'h4, 8'd0, "CONTROL clear empties the logs");
    expect_read(8'h2C, 32'd0, 8'd0, "log B empty after clear");

    $display("unknown commands");
    host.flush_received();
    host.send_byte(8'h00);
    host.receive_header(8'hFF, status);
    check(status == 8'd3, "command 00 answered FF 03");
    host.send_byte(8'h55);
    host.receive_header(8'hFF, status);
    check(status == 8'd3, "command 55 answered FF 03");
    host.send_byte(8'h81);
    host.send_byte(8'hFF);
    host.receive_header(8'hFF, status);
    check(status == 8'd3, "command 81 answered FF 03");
    host.receive_header(8'hFF, status);
    check(status == 8'd3, "command FF answered FF 03");
    expect_read(8'h00, BUILD_ID, 8'd0, "register read after unknown commands");

    $display("trace read status");
    @(posedge core_clk) trace_ready <= 1'b0;
    host.trace_read(32'd0, 32'd16, "", status);
    check(status == 8'd4, "trace not ready gives status 4");
    @(posedge core_clk) begin trace_ready <= 1'b1; capturing <= 1'b1; end
    host.trace_read(32'd0, 32'd16, "", status);
    check(status == 8'd4, "capture running gives status 4");
    @(posedge core_clk) begin capturing <= 1'b0; draining <= 1'b1; end
    host.trace_read(32'd0, 32'd16, "", status);
    check(status == 8'd4, "drain running gives status 4");
    @(posedge core_clk) begin draining <= 1'b0; trace_invalid <= 1'b1; end
    host.trace_read(32'd0, 32'd16, "", status);
    check(status == 8'd4, "invalid trace gives status 4");
    @(posedge core_clk) trace_invalid <= 1'b0;
    host.trace_read(32'd0, 32'd0, "", status);
    check(status == 8'd5, "word count 0 gives status 5");
    host.trace_read(TRACE_LENGTH - 10, 32'd11, "", status);
    check(status == 8'd5, "range one word past the length gives status 5");
    host.trace_read(32'hFFFF_FFFF, 32'd2, "", status);
    check(status == 8'd5, "first word wrapping 32 bits gives status 5");
    @(posedge core_clk) trace_length <= 26'd33554432;
    host.trace_read(32'd0, 32'd33554433, "", status);
    check(status == 8'd5, "word count over 2^25 gives status 5");
    @(posedge core_clk) trace_length <= TRACE_LENGTH[25:0];

    $display("trace read");
    host.trace_read(TRACE_LENGTH - 10, 32'd10, "", status);
    check(status == 8'd0, "last ten words readable");
    check_trace(TRACE_LENGTH - 10, 10, "last ten words match");
    host.trace_read(32'd37, 32'd1000, trace_file, status);
    check(status == 8'd0, "1,000 words without stalls");
    check_trace(32'd37, 1000, "1,000 words match the counting pattern");
    host.stall_percent = 4;
    host.trace_read(32'd1000, 32'd6000, "", status);
    check(status == 8'd0, "6,000 words with host stalls");
    check_trace(32'd1000, 6000, "6,000 words match under stalls");
    $display("        %0d stall cycles so far", host.stall_cycles);
    check(host.stall_cycles > 1000, "host stalled the transfer");
    expect_read(8'h00, BUILD_ID, 8'd0, "register read after trace reads");

    $display("USB reset in the middle of a trace read");
    resets_before = usb_resets;
    host.flush_received();
    host.send_byte(8'h03);
    host.send_word(32'd0);
    host.send_word(32'd15000);
    while (host.received_count() < 8000) @(posedge usb_clk);
    @(posedge ref_clk) force_usb_reset <= 1'b1;
    repeat (4) @(posedge usb_clk);
    host.flush_received();

    // Queue the next command so it is waiting when the reset ends
    host.send_byte(8'h03);
    host.send_word(32'd5000);
    host.send_word(32'd500);
    repeat (40) @(posedge ref_clk);
    check(host.received_count() == 0, "nothing sent while the USB domain is in reset");
    force_usb_reset <= 1'b0;
    host.receive_header(8'h83, status);
    check(status == 8'd0, "trace read after the reset answered 83 00");
    for (int i = 0; i < 500; i++) begin
      host.receive_word(word, ok);
      host.trace_words[i] = word;
    end
    check_trace(32'd5000, 500, "no stale words after the reset");
    check(usb_resets == resets_before + 1, "one USB reset seen");
    check(memory.aborts >= 1, "readback abort raised");
    expect_read(8'h03, 32'd256, 8'd0, "registers kept across a USB reset");
    host.stall_percent = 0;

    $display("DOMAIN_RESET of the SDRAM domain");
    resets_before = sdram_resets;
    expect_write(8'h08, 32'h2, 8'd0, "DOMAIN_RESET SDRAM answered");
    repeat (200) @(posedge ref_clk);
    check(sdram_resets == resets_before + 1, "SDRAM reset requested once");
    expect_read(8'h03, 32'd256, 8'd0, "core untouched by the SDRAM reset");

    $display("DOMAIN_RESET of the core domain");
    expect_write(8'h03, 32'd100, 8'd0, "TRUNCATE set to 100");
    resets_before = core_resets;
    expect_write(8'h08, 32'h1, 8'd0, "DOMAIN_RESET core answered before the reset");
    busy_seen = 0;
    done_seen = 0;
    for (int i = 0; i < 60 && done_seen == 0; i++) begin
      host.reg_read(8'h03, data, status);
      if (status == 8'd1) busy_seen = busy_seen + 1;
      else if (busy_seen != 0 && status == 8'd0) done_seen = 1;
      check(status == 8'd1 ? data == 32'h0 : status == 8'd0, $sformatf("poll %0d: busy or served", i));
    end
    check(busy_seen > 0, "register reads answered busy during the core reset");
    check(core_resets == resets_before + 1, "one core reset seen");
    check(data == 32'd256, "TRUNCATE back to its reset value after the core reset");

    $display("core held in reset by the PLL");
    @(posedge ref_clk) pll_locked <= 1'b0;
    repeat (10) @(posedge ref_clk);
    expect_read(8'h00, 32'h0, 8'd1, "read during core reset is busy");
    expect_write(8'h03, 32'd8, 8'd1, "write during core reset is busy");
    host.trace_read(32'd0, 32'd4, "", status);
    check(status == 8'd1, "trace read during core reset is busy");
    @(posedge ref_clk) pll_locked <= 1'b1;
    wait_core_up();
    expect_read(8'h03, 32'd256, 8'd0, "busy write left TRUNCATE alone");

    $display("accesses swept across the end of a core reset");
    sweep_bad = 0;
    busy_seen = 0;
    done_seen = 0;
    closest_access = 1000000;
    closest_request = 1000000;
    for (int k = 0; k < 64; k++) begin
      @(posedge ref_clk) pll_locked <= 1'b0;
      repeat (30) @(posedge ref_clk);
      pll_locked <= 1'b1;
      wait_ns(450 + 3 * k);
      host.reg_read(8'h00, data, status);
      if (status == 8'd1 && data == 32'h0) busy_seen = busy_seen + 1;
      else if (status == 8'd0 && data == BUILD_ID) done_seen = done_seen + 1;
      else sweep_bad = sweep_bad + 1;
      wait_core_up();
    end
    $display("        %0d busy, %0d served, closest request %0d USB cycles after the core was seen ready",
             busy_seen, done_seen, closest_request);
    $display("        closest access %0d core cycles after the core reset ended", closest_access);
    check(sweep_bad == 0, "every swept access busy or served correctly");
    check(busy_seen > 0 && done_seen > 0, "sweep covers both sides of the release");
    check(closest_request == 2, "a request left at the earliest edge after the core was seen ready");

    $display("DOMAIN_RESET of the USB domain");
    resets_before = usb_resets;
    host.reg_write(8'h08, 32'h4, status);
    reply_time = $time;
    check(status == 8'd0, "DOMAIN_RESET USB answered");
    expect_read(8'h00, BUILD_ID, 8'd0, "command sent after the reply served after the reset");
    check(usb_resets == resets_before + 1 && usb_reset_time > reply_time,
          "USB reset followed the reply");

    $display("DOMAIN_RESET of the USB domain with the next command sent ahead of the reply");
    resets_before = usb_resets;
    host.flush_received();
    host.send_byte(8'h01);
    host.send_byte(8'h08);
    host.send_word(32'h4);
    host.send_byte(8'h02);
    host.send_byte(8'h00);
    host.send_byte(8'h02);
    host.send_byte(8'h03);
    host.receive_header(8'h81, status);
    reply_time = $time;
    check(status == 8'd0, "DOMAIN_RESET USB answered with two reads queued behind it");
    host.receive_header(8'h82, status);
    host.receive_word(data, ok);
    check(status == 8'd0 && data == BUILD_ID && ok, "first queued read served after the reset");
    host.receive_header(8'h82, status);
    host.receive_word(data, ok);
    check(status == 8'd0 && data == 32'd256 && ok, "second queued read served after the reset");
    check(usb_resets == resets_before + 1 && usb_reset_time > reply_time,
          "USB reset came between the reply and the queued reads");

    $display("reset request widths");
    $display("        shortest request %0d reference cycles", shortest_request);
    check(shortest_request >= 16, "every reset request held at least 16 reference cycles");

    $display("pins and side channels");
    check(host.protocol_errors == 0, "bridge protocol followed");
    check(host.timeouts == 0, "every command answered");
    check(memory.errors == 0, "readback port protocol followed");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host interface testbench failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20_000_000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "host interface testbench timed out");
  end

endmodule
