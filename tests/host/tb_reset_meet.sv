// USB and core domain resets that meet
`timescale 1ns / 1ps

module tb_reset_meet;

  localparam logic [31:0] BUILD_ID = 32'h5A5A_0001;

  // USB write delays after the core reply
  localparam int START_NS = 1800;
  localparam int STEP_NS  = 50;
  localparam int TRIES    = 30;

  // Stop sending reads this long after the reply, or this long after a USB reset
  localparam int READ_SPAN_NS   = 200_000;
  localparam int AFTER_RESET_NS = 10_000;

  // Wait for a reply byte longer than the hold fallback of 131,072 bridge cycles
  localparam int REPLY_WAIT_CYCLES = 140_000;

  // Clocks
  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;

  always #20.0 ref_clk = ~ref_clk;
  always #8.00096 core_clk = ~core_clk;

  // Resets as the image builds them
  logic board_rst_n = 1'b0;
  logic pll_locked = 1'b0;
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
  reset_sync usb_reset (.clk(usb_clk), .rst_in_n(!usb_reset_request), .rst_out_n(usb_rst_n));

  // Bridge and host
  usb_host_model #(.PPM(0.0), .TIMEOUT_CYCLES(REPLY_WAIT_CYCLES)) host (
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

  host_interface dut (
    .usb_clk, .usb_rst_n, .core_clk, .core_rst_n,
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .read_request, .read_first_word, .read_word_count, .read_accepted,
    .read_data_valid, .read_data, .read_data_taken, .read_abort, .read_abort_done
  );

  readback_stub memory (
    .usb_clk, .usb_rst_n, .read_request, .read_first_word, .read_word_count, .read_accepted,
    .read_data_valid, .read_data, .read_data_taken, .read_abort, .read_abort_done,
    .ignore_abort(1'b0)
  );

  // Core side, idle
  logic [47:0] timebase = '0;

  always @(posedge core_clk) timebase <= timebase + 1'b1;

  registers #(.BUILD_ID(BUILD_ID)) core_registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .capture_start(), .capture_stop(), .counters_clear(), .truncate_words(), .trace_limit(),
    .domain_reset_toggle,
    .capturing(1'b0), .draining(1'b0), .trace_ready(1'b0), .trace_full(1'b0), .sdram_ready(1'b1),
    .link_up_a(1'b1), .link_up_b(1'b1), .trace_invalid(1'b1), .trace_length(26'd0), .timebase,
    .count_increments('0), .dropped_packets_add('0), .dropped_symbols_add('0), .fifo_overflow('0),
    .error_valid('0), .error_code('0), .error_stamp('0), .error_count('0),
    .dropped_packets_a(), .dropped_packets_b()
  );

  // Monitors
  int  core_resets = 0;
  int  usb_resets = 0;
  time core_reset_time = 0;
  time usb_reset_time = 0;
  int  bytes_out_at_usb_reset = 0;
  time usb_toggle_time = 0;
  time usb_delay_time = 0;

  always @(negedge core_rst_n) begin
    if (board_rst_n) core_resets = core_resets + 1;
    core_reset_time = $time;
  end

  always @(negedge usb_rst_n) begin
    if (board_rst_n) usb_resets = usb_resets + 1;
    usb_reset_time = $time;
    bytes_out_at_usb_reset = host.bytes_from_device;
  end

  // Note when a USB write reaches the register file, and when reset control starts its delay.
  // The core reset clears the toggle, so only changes outside a core reset count.
  always @(domain_reset_toggle[2]) if (core_rst_n) usb_toggle_time = $time;
  always @(posedge resets.delay_active[2]) usb_delay_time = $time;

  `include "host_tally.svh"

  // Results of one stream of reads
  int  reads_sent;
  int  reads_served;
  int  reads_busy;
  int  unknown_replies;
  int  other_replies;
  int  missing_replies;
  int  bytes_before_reset;
  logic reset_followed;

  // Send reads of BUILD_ID back to back, keeping one read waiting in the bridge, and take every
  // reply in order. A read may be answered busy only at the head of the stream, while the core
  // is still coming out of the reset that met the write.
  task automatic read_stream(input time reply_time, input int bytes_at_reply);
    logic       sending;
    logic [7:0] code;
    logic [7:0] status;
    logic [31:0] data;
    int         replies;
    time        usb_reset_before;

    reads_sent = 0;
    reads_served = 0;
    reads_busy = 0;
    unknown_replies = 0;
    other_replies = 0;
    missing_replies = 0;
    replies = 0;
    sending = 1'b1;
    usb_reset_before = usb_reset_time;

    fork
      // Send
      begin
        while (sending) begin
          if (host.queued_count() < 2) begin
            host.send_byte(8'h02);
            host.send_byte(8'h00);
            reads_sent = reads_sent + 1;
          end
          @(posedge usb_clk);
          if (usb_reset_time != usb_reset_before) begin
            if ($time >= usb_reset_time + AFTER_RESET_NS) sending = 1'b0;
          end else if ($time >= reply_time + READ_SPAN_NS) begin
            sending = 1'b0;
          end
        end
      end

      // Take replies
      begin
        logic ok;
        while ((sending || replies < reads_sent) && missing_replies == 0) begin
          while (sending && host.received_count() == 0) @(posedge usb_clk);
          host.receive_byte(code, ok);
          if (ok) host.receive_byte(status, ok);
          if (!ok) begin
            missing_replies = reads_sent - replies;
          end else if (code == 8'h82) begin
            replies = replies + 1;
            host.receive_word(data, ok);
            if (!ok) missing_replies = reads_sent - replies + 1;
            else if (status == 8'd0 && data == BUILD_ID) reads_served = reads_served + 1;
            else if (status == 8'd1 && data == 32'h0 && reads_served == 0) reads_busy = reads_busy + 1;
            else begin
              other_replies = other_replies + 1;
              if (other_replies <= 4)
                $display("        %t: reply %0d is 82 %02h with data %08h", $realtime, replies, status, data);
            end
          end else begin
            replies = replies + 1;
            if (code == 8'hFF && status == 8'd3) unknown_replies = unknown_replies + 1;
            else other_replies = other_replies + 1;
            if (unknown_replies + other_replies <= 4)
              $display("        %t: reply %0d is %02h %02h, expected 82", $realtime, replies, code, status);
          end
        end
      end
    join

    reset_followed = usb_reset_time != usb_reset_before;
    bytes_before_reset = reset_followed ? bytes_out_at_usb_reset - bytes_at_reply : 0;
    $display("        %0d reads sent, %0d served, %0d busy, %0d FF 03, %0d other, %0d missing",
             reads_sent, reads_served, reads_busy, unknown_replies, other_replies, missing_replies);
    if (reset_followed)
      $display("        USB reset %0t after the reply, %0d reply bytes ahead of it",
               usb_reset_time - reply_time, bytes_before_reset);
    else
      $display("        no USB reset followed the reply");
  endtask

  int   delay_ns;
  int   accepted_tries;
  int   accepted_bad;
  logic refused_found;
  logic refused_reached_reset_control;
  logic [7:0] status;
  logic [31:0] data;
  time  reply_time;
  time  usb_write_time;
  int   bytes_at_reply;
  int   core_resets_before;

  initial begin
    $display("reset meet testbench");

    // Bring up
    #200 board_rst_n = 1'b1;
    #1000 pll_locked = 1'b1;
    wait (usb_rst_n && core_rst_n);
    while (!dut.core_ready) @(posedge usb_clk);
    wait (!read_abort);
    host.reg_read(8'h00, data, status);
    check(status == 8'd0 && data == BUILD_ID, "BUILD_ID read after power-up");

    // Step the USB write towards the core reset until the reset drops its reply
    $display("USB DOMAIN_RESET write stepped towards a core DOMAIN_RESET");
    refused_found = 1'b0;
    refused_reached_reset_control = 1'b0;
    accepted_tries = 0;
    accepted_bad = 0;
    for (int k = 0; k < TRIES && !refused_found; k++) begin
      delay_ns = START_NS + STEP_NS * k;

      // Reset the core
      core_resets_before = core_resets;
      host.reg_write(8'h08, 32'h1, status);
      if (status != 8'd0) begin
        $display("        try %0d: core DOMAIN_RESET answered status %0d", k, status);
        accepted_bad = accepted_bad + 1;
        break;
      end

      // Reset the USB domain after the step
      #(delay_ns * 1.0);
      usb_write_time = $time;
      host.reg_write(8'h08, 32'h4, status);
      reply_time = $time;
      bytes_at_reply = host.bytes_from_device;
      $display("        try %0d: USB write %0d ns after the core reply, answered 81 %02h", k, delay_ns, status);
      if (status == 8'd1) begin
        refused_found = 1'b1;
        refused_reached_reset_control = usb_delay_time > usb_write_time;
      end else if (status != 8'd0) begin
        accepted_bad = accepted_bad + 1;
        break;
      end

      // Read from 0.6 us after the reply
      #600;
      read_stream(reply_time, bytes_at_reply);
      if (core_resets != core_resets_before + 1) begin
        $display("        try %0d: %0d core resets", k, core_resets - core_resets_before);
        accepted_bad = accepted_bad + 1;
        break;
      end
      if (usb_toggle_time > usb_write_time)
        $display("        USB write reached the register file %0t before the core reset",
                 core_reset_time - usb_toggle_time);
      if (status == 8'd0) begin
        accepted_tries = accepted_tries + 1;
        if (!(reset_followed && bytes_before_reset == 0 && reads_served == reads_sent &&
              missing_replies == 0 && unknown_replies == 0 && other_replies == 0 && reads_busy == 0))
          accepted_bad = accepted_bad + 1;
      end
    end

    // Accepted writes
    check(accepted_tries > 0 && accepted_bad == 0,
          "reads behind every USB write answered 81 00 wait for its USB reset and are served in order");

    // The write that met the core reset
    check(refused_found, "a USB write stepped by 50 ns is answered 81 01");
    check(refused_reached_reset_control, "the write answered 81 01 reached reset control");
    check(refused_found && missing_replies == 0 && unknown_replies == 0 && other_replies == 0 &&
          reads_served + reads_busy == reads_sent && reads_served > 0,
          "every read behind the write answered 81 01 is served in order");
    check(refused_found && bytes_before_reset == 0,
          "no read behind the write answered 81 01 is answered ahead of the USB reset it started");

    $display("pins");
    check(host.protocol_errors == 0, "bridge protocol followed");
    check(memory.errors == 0, "readback port protocol followed");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset meet testbench failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20_000_000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "reset meet testbench timed out");
  end

endmodule
