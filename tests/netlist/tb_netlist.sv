// Netlist smoke testbench
`timescale 1ns / 1fs

module tb_netlist #(
  parameter real SDRAM_POWER_UP_NS = 190000.0,
  parameter real TRAFFIC_START_NS = 215000.0
);

  // The image keeps its release parameters, so the 200 us power-up wait is simulated in full
  localparam logic [31:0] BUILD_ID = 32'h0000_0001;

  localparam logic [7:0] ADDRESS_BUILD_ID     = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h02;
  localparam logic [7:0] ADDRESS_TRUNCATE     = 8'h03;
  localparam logic [7:0] ADDRESS_TRACE_LENGTH = 8'h05;

  localparam int STATUS_TRACE_READY = 2;
  localparam int STATUS_SDRAM_READY = 4;

  localparam int HEAD_WORDS = 256;
  localparam int TAIL_WORDS = 32;

  string name;
  real   timeout_us;
  int    stop_margin;

  initial begin
    name        = "smoke";
    timeout_us  = 700.0;
    stop_margin = 300;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("stop_margin=%d", stop_margin));
  end

  // Tally
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[%s] pass: %s", name, what);
    end else begin
      failed++;
      $display("[%s] FAIL: %s", name, what);
    end
  endfunction

  // Reference clock and board reset
  logic ref_clk_25;
  logic rst_n;

  initial begin
    ref_clk_25 = 1'b0;
    #3;
    forever #20.0 ref_clk_25 = ~ref_clk_25;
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

  usb_host_model #(.TRACE_WORDS(HEAD_WORDS), .TIMEOUT_CYCLES(200000)) host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // Design, RTL or netlist
  logic [3:0] status_led;

  analyzer_top dut (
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

  task automatic finish(input int forced_failure);
    $display("[%s] %0d passed, %0d failed", name, passed, failed + forced_failure);
    $display("%0d passed, %0d failed", passed, failed + forced_failure);
    if (failed + forced_failure != 0) $fatal(1, "tb_netlist: failures");
    $finish;
  endtask

  string phase = "power-up";

  // Report progress
  initial begin
    forever begin
      #5000;
      $display("[%s] %0.1f us, %s, LEDs %b, bytes to host %0d", name, $realtime / 1000.0, phase,
               status_led, host.bytes_from_device);
    end
  end

  // Give up after the time limit
  initial begin
    #1;
    #(timeout_us * 1000.0);
    $display("[%s] FAIL: time-out after %0.0f us in phase %s", name, timeout_us, phase);
    finish(1);
  end

  // Host sequence
  logic [31:0] value;
  logic [31:0] status_word;
  logic [31:0] trace_length;
  logic [7:0]  read_status;
  logic [31:0] head;
  int          index;
  int          records;
  int          head_count;
  int          tail_first;

  initial begin
    #1;
    wait (rst_n);

    // Wait for the SDRAM
    phase = "wait for SDRAM ready";
    do begin
      #2000;
      read_register(ADDRESS_STATUS, status_word, "STATUS");
    end while (!status_word[STATUS_SDRAM_READY]);
    $display("[%s] %0.3f us: SDRAM ready", name, $realtime / 1000.0);

    // Set up and start before the traffic
    phase = "set up";
    read_register(ADDRESS_BUILD_ID, value, "BUILD_ID");
    check(value == BUILD_ID, $sformatf("BUILD_ID reads %08h", value));
    write_register(ADDRESS_TRUNCATE, 32'd64, "TRUNCATE");
    read_register(ADDRESS_TRUNCATE, value, "TRUNCATE");
    check(value == 32'd64, $sformatf("TRUNCATE reads back %0d", value));
    phase = "capture";
    write_register(ADDRESS_CONTROL, 32'h1, "CONTROL start");
    check($realtime < TRAFFIC_START_NS, $sformatf("capture started at %0.3f us, before the traffic",
                                                 $realtime / 1000.0));

    // Stop while both streams still have traffic left
    wait (frontend_a.line_count > 0 && frontend_b.line_count > 0);
    wait (frontend_a.line >= frontend_a.line_count - stop_margin ||
          frontend_b.line >= frontend_b.line_count - stop_margin);
    phase = "stop";
    write_register(ADDRESS_CONTROL, 32'h2, "CONTROL stop");
    $display("[%s] %0.3f us: stop written, LEDs %b", name, $realtime / 1000.0, status_led);
    check(status_led[2:1] == 2'b11, $sformatf("both links up at the stop, LEDs %b", status_led));

    // Poll until the trace is ready
    phase = "drain";
    value = 32'hffff_ffff;
    do begin
      #1000;
      read_register(ADDRESS_STATUS, status_word, "STATUS");
      if (status_word != value) $display("[%s] %0.3f us: STATUS %08h", name, $realtime / 1000.0, status_word);
      value = status_word;
    end while (!status_word[STATUS_TRACE_READY]);
    read_register(ADDRESS_TRACE_LENGTH, trace_length, "TRACE_LENGTH");
    $display("[%s] %0.3f us: trace ready, STATUS %08h, TRACE_LENGTH %0d words", name, $realtime / 1000.0,
             status_word, trace_length);
    check(trace_length > 0 && trace_length <= (1 << 17), $sformatf("TRACE_LENGTH %0d in range", trace_length));

    // Read the tail, then the head, which stays in the host model for the walk below
    phase = "trace read";
    tail_first = (int'(trace_length) > TAIL_WORDS) ? int'(trace_length) - TAIL_WORDS : 0;
    host.trace_read(32'(tail_first), trace_length - 32'(tail_first), "trace_tail.txt", read_status);
    check(read_status == 8'h00, $sformatf("trace read of words %0d to %0d, status %02h", tail_first,
                                          trace_length - 1, read_status));
    head_count = (int'(trace_length) < HEAD_WORDS) ? int'(trace_length) : HEAD_WORDS;
    host.trace_read(32'd0, 32'(head_count), "trace_head.txt", read_status);
    check(read_status == 8'h00, $sformatf("trace read of the first %0d words, status %02h", head_count, read_status));

    // Walk the head by the length fields
    index   = 0;
    records = 0;
    while (index < head_count) begin
      head = host.trace_words[index];
      if (head[26:16] < 11'd3) break;
      records++;
      index += int'(head[26:16]);
    end
    check(records > 0 && host.trace_words[0][31:28] == 4'd12,
          $sformatf("trace starts with the capture start record, %0d records in the head", records));
    check(index >= head_count, $sformatf("head splits into records up to word %0d of %0d", index, head_count));

    // Wrap up
    phase = "wrap-up";
    #2000;
    check(sdram0.errors == 0 && sdram1.errors == 0,
          $sformatf("SDRAM timing errors %0d and %0d", sdram0.errors, sdram1.errors));
    check(host.protocol_errors == 0 && host.timeouts == 0,
          $sformatf("USB protocol errors %0d, time-outs %0d", host.protocol_errors, host.timeouts));
    $display("[%s] LEDs at the end %b", name, status_led);
    finish(0);
  end

endmodule
