// Top-level testbench
`timescale 1ns / 1fs

module tb_top #(
  parameter int  POWER_UP_CYCLES = 1250,
  parameter real SDRAM_POWER_UP_NS = 9000.0,
  parameter int  STAGING_ROWS = 3072,
  parameter real TRAFFIC_START_NS = 30000.0
);

  localparam logic [31:0] BUILD_ID = 32'h7e57_0001;

  localparam logic [7:0] ADDRESS_BUILD_ID     = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h02;
  localparam logic [7:0] ADDRESS_TRUNCATE     = 8'h03;
  localparam logic [7:0] ADDRESS_TRACE_LIMIT  = 8'h04;
  localparam logic [7:0] ADDRESS_TRACE_LENGTH = 8'h05;

  localparam int STATUS_TRACE_READY = 2;
  localparam int STATUS_TRACE_FULL  = 3;
  localparam int STATUS_SDRAM_READY = 4;

  // Case settings
  string case_name;
  string blocks_file [2];
  string trace_file;
  string records_file;
  real   ref_ppm;
  real   timeout_us;
  int    truncate_bytes;
  int    trace_limit;
  int    stall_percent;
  int    stop_margin;
  int    expect_staging_first;

  initial begin
    case_name      = "top";
    blocks_file[0] = "blocks_a.txt";
    blocks_file[1] = "blocks_b.txt";
    trace_file     = "trace_words.txt";
    records_file   = "trace.txt";
    ref_ppm        = 0.0;
    timeout_us     = 4000.0;
    truncate_bytes = 256;
    trace_limit    = 0;
    stall_percent  = 0;
    stop_margin    = 1300;
    expect_staging_first = 0;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("blocks_a=%s", blocks_file[0]));
    void'($value$plusargs("blocks_b=%s", blocks_file[1]));
    void'($value$plusargs("trace_words=%s", trace_file));
    void'($value$plusargs("records=%s", records_file));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("truncate=%d", truncate_bytes));
    void'($value$plusargs("trace_limit=%d", trace_limit));
    void'($value$plusargs("usb_stall=%d", stall_percent));
    void'($value$plusargs("stop_margin=%d", stop_margin));
    void'($value$plusargs("expect_staging_first=%d", expect_staging_first));
  end

  // Tally
  int    passed = 0;
  int    failed = 0;
  string phase = "power-up";

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[%s] pass: %s", case_name, what);
    end else begin
      failed++;
      $display("[%s] FAIL: %s", case_name, what);
    end
  endfunction

  // Reference clock and board reset
  logic ref_clk_25;
  logic rst_n;

  initial begin
    ref_clk_25 = 1'b0;
    #3;
    forever #(20.0 / (1.0 + ref_ppm * 1.0e-6)) ref_clk_25 = ~ref_clk_25;
  end

  initial begin
    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
  end

  // Front ends
  logic        a_clk_p, b_clk_p;
  logic [15:0] a_data_p, b_data_p;
  logic [1:0]  frontend_done;

  frontend_model #(.NAME("a"), .START_NS(TRAFFIC_START_NS)) frontend_a (
    .clk_p(a_clk_p), .data_p(a_data_p), .finished(frontend_done[0])
  );

  frontend_model #(.NAME("b"), .START_NS(TRAFFIC_START_NS + 3.3)) frontend_b (
    .clk_p(b_clk_p), .data_p(b_data_p), .finished(frontend_done[1])
  );

  // SDRAM channels
  logic        sd0_clk, sd0_cke, sd0_cs_n, sd0_ras_n, sd0_cas_n, sd0_we_n;
  logic [1:0]  sd0_ba;
  logic [12:0] sd0_addr;
  logic [3:0]  sd0_dqm;
  wire  [31:0] sd0_dq;
  logic        sd1_clk, sd1_cke, sd1_cs_n, sd1_ras_n, sd1_cas_n, sd1_we_n;
  logic [1:0]  sd1_ba;
  logic [12:0] sd1_addr;
  logic [3:0]  sd1_dqm;
  wire  [31:0] sd1_dq;

  sdram_model #(.NAME("sdram0"), .POWER_UP_NS(SDRAM_POWER_UP_NS)) sdram0 (
    .clk(sd0_clk), .cke(sd0_cke), .cs_n(sd0_cs_n), .ras_n(sd0_ras_n), .cas_n(sd0_cas_n),
    .we_n(sd0_we_n), .ba(sd0_ba), .addr(sd0_addr), .dqm(sd0_dqm), .dq(sd0_dq)
  );

  sdram_model #(.NAME("sdram1"), .POWER_UP_NS(SDRAM_POWER_UP_NS)) sdram1 (
    .clk(sd1_clk), .cke(sd1_cke), .cs_n(sd1_cs_n), .ras_n(sd1_ras_n), .cas_n(sd1_cas_n),
    .we_n(sd1_we_n), .ba(sd1_ba), .addr(sd1_addr), .dqm(sd1_dqm), .dq(sd1_dq)
  );

  // USB bridge and host
  logic       usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0] usb_data;

  usb_host_model #(.TRACE_WORDS(1 << 17), .TIMEOUT_CYCLES(2000000)) host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // Design
  logic [3:0] status_led;

  analyzer_top #(
    .BUILD_ID        (BUILD_ID),
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .STAGING_ROWS    (STAGING_ROWS)
  ) dut (
    .ref_clk_25(ref_clk_25), .rst_n(rst_n), .status_led(status_led),
    .a_clk_p(a_clk_p), .a_data_p(a_data_p), .b_clk_p(b_clk_p), .b_data_p(b_data_p),
    .sd0_clk(sd0_clk), .sd0_cke(sd0_cke), .sd0_cs_n(sd0_cs_n), .sd0_ras_n(sd0_ras_n),
    .sd0_cas_n(sd0_cas_n), .sd0_we_n(sd0_we_n), .sd0_ba(sd0_ba), .sd0_addr(sd0_addr),
    .sd0_dqm(sd0_dqm), .sd0_dq(sd0_dq),
    .sd1_clk(sd1_clk), .sd1_cke(sd1_cke), .sd1_cs_n(sd1_cs_n), .sd1_ras_n(sd1_ras_n),
    .sd1_cas_n(sd1_cas_n), .sd1_we_n(sd1_we_n), .sd1_ba(sd1_ba), .sd1_addr(sd1_addr),
    .sd1_dqm(sd1_dqm), .sd1_dq(sd1_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // Monitor state
  int          block_handle [2];
  int          blocks [2] = '{0, 0};
  int          link_downs [2] = '{0, 0};
  int          link_ups [2] = '{0, 0};
  int          records [2] = '{0, 0};
  int          gaps [2] = '{0, 0};
  int          overflows [2] = '{0, 0};
  int          rows_written = 0;
  int          rows_refused = 0;
  realtime     staging_full_time = -1.0;
  realtime     first_gap_time = -1.0;
  realtime     first_record_time = -1.0;
  int          records_before_gap = -1;
  logic        capture_seen = 1'b0;

  initial begin
    for (int d = 0; d < 2; d++) begin
      block_handle[d] = $fopen(blocks_file[d], "w");
      if (block_handle[d] == 0) $fatal(1, "tb_top: cannot write %s", blocks_file[d]);
    end
  end

  // Log blocks and link events as the parser receives them
  task automatic log_direction(input int d, input logic event_valid, input logic event_done,
                               input logic event_is_up, input logic [4:0] cause,
                               input logic [47:0] stamp, input logic block_valid,
                               input logic [227:0] block, input logic overflow);
    if (event_valid && event_done && event_is_up) begin
      link_ups[d]++;
      $fdisplay(block_handle[d], "U %012h", stamp);
      $display("[%s] %0.3f us: %s link up, stamp %012h", case_name, $realtime / 1000.0, d ? "B" : "A", stamp);
    end
    if (block_valid) begin
      blocks[d]++;
      $fdisplay(block_handle[d], "B %012h %09h %09h %09h %09h %09h", block[47:0],
                block[48 +: 36], block[84 +: 36], block[120 +: 36], block[156 +: 36], block[192 +: 36]);
    end
    if (event_valid && event_done && !event_is_up) begin
      link_downs[d]++;
      $fdisplay(block_handle[d], "D %012h %02h", stamp, cause);
      $display("[%s] %0.3f us: %s link down, stamp %012h, cause %05b", case_name, $realtime / 1000.0,
               d ? "B" : "A", stamp, cause);
    end
    if (overflow) begin
      overflows[d]++;
      $display("[%s] %0.3f us: %s input FIFO overflow", case_name, $realtime / 1000.0, d ? "B" : "A");
    end
  endtask

  always @(posedge dut.core_clk) begin
    if (dut.core_rst_n) begin
      log_direction(0, dut.path[0].event_valid, dut.path[0].event_done, dut.path[0].event_is_up,
                    dut.path[0].event_cause, dut.path[0].event_stamp, dut.path[0].block_valid,
                    dut.path[0].block_data, dut.fifo_overflow[0]);
      log_direction(1, dut.path[1].event_valid, dut.path[1].event_done, dut.path[1].event_is_up,
                    dut.path[1].event_cause, dut.path[1].event_stamp, dut.path[1].block_valid,
                    dut.path[1].block_data, dut.fifo_overflow[1]);
    end
  end

  // Count committed records and watch for the first gap
  always @(posedge dut.core_clk) begin
    if (dut.core_rst_n) begin
      if (dut.capturing) capture_seen <= 1'b1;
      for (int d = 0; d < 2; d++) begin
        for (int k = 0; k < 2; k++) begin
          if (dut.header_write[d][k]) begin
            records[d]++;
            if (first_record_time < 0.0) first_record_time = $realtime;
            if (dut.header_words[d][k][31:28] == 4'd8) begin
              gaps[d]++;
              if (first_gap_time < 0.0) begin
                first_gap_time     = $realtime;
                records_before_gap = records[0] + records[1] - 1;
                $display("[%s] %0.3f us: first gap record on %s", case_name, $realtime / 1000.0, d ? "B" : "A");
              end
            end
          end
        end
      end
    end
  end

  // Watch staging for its first full moment
  always @(posedge dut.core_clk) begin
    if (dut.core_rst_n && capture_seen) begin
      if (dut.row_write) rows_written++;
      // Pointer reset at the start and the final flush drop row_ready too, so look only between them
      if (!dut.row_ready && rows_written > 0 && dut.capturing) begin
        rows_refused++;
        if (staging_full_time < 0.0) begin
          staging_full_time = $realtime;
          $display("[%s] %0.3f us: staging full after %0d rows", case_name, $realtime / 1000.0, rows_written);
        end
      end
    end
  end

  // Report progress
  initial begin
    forever begin
      #10000;
      $display("[%s] %0.1f us, %s: blocks A %0d B %0d, records A %0d B %0d, gaps %0d, rows %0d, trace words %0d, bytes to host %0d",
               case_name, $realtime / 1000.0, phase, blocks[0], blocks[1], records[0], records[1],
               gaps[0] + gaps[1], rows_written, dut.trace_length, host.bytes_from_device);
    end
  end

  // Give up after the time limit
  initial begin
    #1;
    #(timeout_us * 1000.0);
    $display("[%s] FAIL: time-out after %0.0f us in phase %s", case_name, timeout_us, phase);
    $display("[%s] at the time-out: window end %012h, bounds A %0d %012h B %0d %012h, watermarks A %012h B %012h, merge busy %0d, STATUS capturing %0d draining %0d",
             case_name, dut.window_end, dut.merge.bound0_valid[0], dut.merge.bound0[0], dut.merge.bound0_valid[1],
             dut.merge.bound0[1], dut.watermark[0], dut.watermark[1], dut.merge.merge_busy, dut.capturing, dut.draining);
    $display("[%s] at the time-out: compressor A record open %0d, drop pending %0d, B record open %0d, drop pending %0d",
             case_name, dut.path[0].compress.rec_open, dut.path[0].compress.drop_pending,
             dut.path[1].compress.rec_open, dut.path[1].compress.drop_pending);
    report_figures();
    finish(1);
  end

  // Host register access with a status check
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string what);
    logic [7:0] status;
    host.reg_write(address, data, status);
    check(status == 8'h00, $sformatf("%s written, status %02h", what, status));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input string what);
    logic [7:0] status;
    host.reg_read(address, data, status);
    if (status != 8'h00) check(1'b0, $sformatf("%s read, status %02h", what, status));
  endtask

  // Split the read words into records by their length field
  function automatic int write_records(input int length, output int end_index, output int bad);
    int handle;
    int index;
    int count;
    logic [31:0] head;
    int size;
    handle    = $fopen(records_file, "w");
    end_index = -1;
    bad       = 0;
    count     = 0;
    index     = 0;
    if (handle == 0) begin
      bad = 1;
      return 0;
    end
    while (index < length) begin
      head = host.trace_words[index];
      size = int'(head[26:16]);
      if (end_index >= 0 || head == 32'd0) begin
        $fdisplay(handle, "%08h", head);
        if (end_index < 0 || head != 32'd0) bad++;
        index++;
        continue;
      end
      if (size < 3 || index + size > length) begin
        $display("[%s] word %0d: record length %0d does not fit", case_name, index, size);
        bad++;
        size = length - index;
      end
      for (int i = 0; i < size; i++) $fwrite(handle, "%s%08h", i ? " " : "", host.trace_words[index + i]);
      $fwrite(handle, "\n");
      if (head[31:28] == 4'd13) end_index = index + size;
      count++;
      index += size;
    end
    $fclose(handle);
    return count;
  endfunction

  // Print the figures, also after a time-out
  task automatic report_figures();
    $display("[%s] figures: blocks %0d %0d, records %0d %0d, gap records %0d %0d, link downs %0d %0d, link ups %0d %0d",
             case_name, blocks[0], blocks[1], records[0], records[1], gaps[0], gaps[1],
             link_downs[0], link_downs[1], link_ups[0], link_ups[1]);
    $display("[%s] figures: SDRAM refreshes %0d %0d, writes %0d %0d, reads %0d %0d, host stall cycles %0d",
             case_name, sdram0.refresh_count, sdram1.refresh_count, sdram0.write_count, sdram1.write_count,
             sdram0.read_count, sdram1.read_count, host.stall_cycles);
    $display("[%s] figures: %0d rows written, staging full %s, first gap %s, first record at %0.3f us", case_name,
             rows_written, staging_full_time < 0.0 ? "never" : $sformatf("at %0.3f us", staging_full_time / 1000.0),
             first_gap_time < 0.0 ? "none" : $sformatf("at %0.3f us after %0d records", first_gap_time / 1000.0,
                                                       records_before_gap),
             first_record_time / 1000.0);
    if (expect_staging_first != 0) begin
      check(first_gap_time >= 0.0, "a gap record was written");
      check(staging_full_time >= 0.0 && staging_full_time < first_gap_time,
            $sformatf("staging full at %0.3f us, before the first gap at %0.3f us",
                      staging_full_time / 1000.0, first_gap_time / 1000.0));
      $display("[%s] figures: burst absorbed before the first gap: %0d records in %0.3f us",
               case_name, records_before_gap, (first_gap_time - first_record_time) / 1000.0);
    end
  endtask

  task automatic finish(input int forced_failure);
    for (int d = 0; d < 2; d++) $fclose(block_handle[d]);
    $display("[%s] %0d passed, %0d failed", case_name, passed, failed + forced_failure);
    $display("%0d passed, %0d failed", passed, failed + forced_failure);
    if (failed + forced_failure != 0) $fatal(1, "tb_top: failures");
    $finish;
  endtask

  // Host sequence
  logic [31:0] value;
  logic [31:0] trace_length;
  logic [31:0] status_word;
  logic [7:0]  read_status;
  realtime     start_time;
  realtime     stop_time;
  int          record_count;
  int          end_index;
  int          bad_words;

  initial begin
    #1;
    wait (rst_n);

    // Wait for the SDRAM
    phase = "wait for SDRAM ready";
    do begin
      #2000;
      read_register(ADDRESS_STATUS, status_word, "STATUS");
    end while (!status_word[STATUS_SDRAM_READY]);
    $display("[%s] %0.3f us: SDRAM ready", case_name, $realtime / 1000.0);

    // Set up the capture
    phase = "set up";
    read_register(ADDRESS_BUILD_ID, value, "BUILD_ID");
    check(value == BUILD_ID, $sformatf("BUILD_ID reads %08h", value));
    write_register(ADDRESS_TRUNCATE, 32'(truncate_bytes), "TRUNCATE");
    read_register(ADDRESS_TRUNCATE, value, "TRUNCATE");
    check(value == 32'(truncate_bytes), $sformatf("TRUNCATE reads back %0d", value));
    if (trace_limit != 0) begin
      write_register(ADDRESS_TRACE_LIMIT, 32'(trace_limit), "TRACE_LIMIT");
      read_register(ADDRESS_TRACE_LIMIT, value, "TRACE_LIMIT");
      check(value == 32'(trace_limit), $sformatf("TRACE_LIMIT reads back %0d", value));
    end
    host.stall_percent = stall_percent;

    // Start before the traffic
    phase = "capture";
    write_register(ADDRESS_CONTROL, 32'h1, "CONTROL start");
    start_time = $realtime;
    check(start_time < TRAFFIC_START_NS, $sformatf("capture started at %0.3f us, before the traffic", start_time / 1000.0));

    // Stop while both streams still have traffic left
    wait (frontend_a.line_count > 0 && frontend_b.line_count > 0);
    wait (frontend_a.line >= frontend_a.line_count - stop_margin ||
          frontend_b.line >= frontend_b.line_count - stop_margin);
    phase = "stop";
    write_register(ADDRESS_CONTROL, 32'h2, "CONTROL stop");
    stop_time = $realtime;
    $display("[%s] %0.3f us: stop written, A at line %0d of %0d, B at line %0d of %0d", case_name,
             stop_time / 1000.0, frontend_a.line, frontend_a.line_count, frontend_b.line, frontend_b.line_count);

    // Poll until the trace is ready
    phase = "drain";
    do begin
      #1000;
      read_register(ADDRESS_STATUS, status_word, "STATUS");
    end while (!status_word[STATUS_TRACE_READY]);
    $display("[%s] %0.3f us: trace ready, STATUS %08h", case_name, $realtime / 1000.0, status_word);
    read_register(ADDRESS_TRACE_LENGTH, trace_length, "TRACE_LENGTH");
    $display("[%s] TRACE_LENGTH %0d words, trace full %0d", case_name, trace_length, status_word[STATUS_TRACE_FULL]);
    check(trace_length > 0 && trace_length <= (1 << 17), $sformatf("TRACE_LENGTH %0d in range", trace_length));
    if (trace_limit != 0) check(trace_length <= 32'(trace_limit), "TRACE_LENGTH within TRACE_LIMIT");

    // Read the trace back
    phase = "trace read";
    if (trace_length > 0 && trace_length <= (1 << 17)) begin
      host.trace_read(32'd0, trace_length, trace_file, read_status);
      check(read_status == 8'h00, $sformatf("trace read of %0d words, status %02h", trace_length, read_status));
      record_count = write_records(int'(trace_length), end_index, bad_words);
      $display("[%s] %0d records, end record ends at word %0d of %0d", case_name, record_count, end_index, trace_length);
      check(bad_words == 0, $sformatf("trace splits into records, %0d bad words", bad_words));
      check(end_index > 0, "capture end record present");
      check(end_index == int'(trace_length) || int'(trace_length) - end_index < 16,
            $sformatf("TRACE_LENGTH %0d against end of the end record at word %0d", trace_length, end_index));
    end

    // Wrap up
    phase = "wrap-up";
    #2000;
    for (int d = 0; d < 2; d++)
      check(overflows[d] == 0, $sformatf("%s input FIFO overflows %0d", d ? "B" : "A", overflows[d]));
    check(sdram0.errors == 0 && sdram1.errors == 0,
          $sformatf("SDRAM timing errors %0d and %0d", sdram0.errors, sdram1.errors));
    check(host.protocol_errors == 0 && host.timeouts == 0,
          $sformatf("USB protocol errors %0d, time-outs %0d", host.protocol_errors, host.timeouts));
    report_figures();
    $display("[%s] figures: capture from %0.3f to %0.3f us", case_name,
             start_time / 1000.0, stop_time / 1000.0);
    finish(0);
  end

endmodule
