// Receive direction testbench
`timescale 1ns / 1fs

module tb_rx;

  real core_ppm;
  int  expect_down;
  int  expect_cause;
  int  min_slips;
  int  min_recovery_slips;
  int  recovery_slips_a;
  int  recovery_slips_b;
  int  check_content;
  int  mask_lock;
  real timeout_us;

  initial begin
    core_ppm      = 0.0;
    expect_down   = 0;
    expect_cause  = -1;
    min_slips     = 0;
    min_recovery_slips = 0;
    recovery_slips_a   = -1;
    recovery_slips_b   = -1;
    check_content = 0;
    mask_lock     = 0;
    timeout_us    = 300.0;
    void'($value$plusargs("core_ppm=%f", core_ppm));
    void'($value$plusargs("expect_down=%d", expect_down));
    void'($value$plusargs("expect_cause=%h", expect_cause));
    void'($value$plusargs("min_slips=%d", min_slips));
    void'($value$plusargs("min_recovery_slips=%d", min_recovery_slips));
    void'($value$plusargs("recovery_slips_a=%d", recovery_slips_a));
    void'($value$plusargs("recovery_slips_b=%d", recovery_slips_b));
    void'($value$plusargs("check_content=%d", check_content));
    void'($value$plusargs("mask_lock=%d", mask_lock));
    void'($value$plusargs("timeout_us=%f", timeout_us));
  end

  logic core_clk;
  logic core_rst_n;

  // Core clock and reset
  initial begin
    core_clk = 1'b0;
    #1;
    forever #(8.0 / (1.0 + core_ppm * 1.0e-6)) core_clk = ~core_clk;
  end

  // Release the reset on a falling edge, clear of the flops' sampling edge
  initial begin
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  logic [47:0] timebase;
  logic [45:0] timebase_gray;

  timebase time_counter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .time_now      (timebase),
    .timebase_gray (timebase_gray)
  );

  int passed;
  int failed;
  int finished_count;

  initial begin
    passed = 0;
    failed = 0;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  logic [1:0] frontend_done;

  for (genvar direction = 0; direction < 2; direction++) begin : g_direction
    localparam NAME = direction ? "B" : "A";
    localparam TAG  = direction ? "b" : "a";

    logic         clk_p;
    logic [15:0]  data_p;
    logic         word_reset_request;
    logic         block_read;
    logic         block_valid;
    logic [227:0] block_data;
    logic         block_available;
    logic         pll_locked, clock_active, pattern_mismatch, frontend_lock, aligned, fifo_overflow;
    logic [47:0]  lagged_timebase;
    logic         parser_flush, link_up, event_valid, event_is_up, event_done;
    logic [4:0]   event_cause;
    logic [47:0]  event_stamp;

    frontend_model #(.NAME(TAG)) frontend (
      .clk_p    (clk_p),
      .data_p   (data_p),
      .finished (frontend_done[direction])
    );

    rx_direction receive (
      .clk_p              (clk_p),
      .data_p             (data_p),
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .timebase_gray      (timebase_gray),
      .word_reset_request (word_reset_request),
      .block_read         (block_read),
      .block_valid        (block_valid),
      .block_data         (block_data),
      .block_available    (block_available),
      .pll_locked         (pll_locked),
      .clock_active       (clock_active),
      .pattern_mismatch   (pattern_mismatch),
      .frontend_lock      (frontend_lock),
      .aligned            (aligned),
      .fifo_overflow      (fifo_overflow)
    );

    link_sequencer sequencer (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .clock_pin          (clk_p),
      .pll_locked         (pll_locked),
      .clock_active       (clock_active),
      .pattern_mismatch   (pattern_mismatch),
      .frontend_lock      (frontend_lock || mask_lock != 0),
      .aligned            (aligned),
      .block_available    (block_available),
      .timebase           (timebase),
      .lagged_timebase    (lagged_timebase),
      .word_reset_request (word_reset_request),
      .parser_flush       (parser_flush),
      .link_up            (link_up),
      .event_valid        (event_valid),
      .event_is_up        (event_is_up),
      .event_cause        (event_cause),
      .event_stamp        (event_stamp),
      .event_done         (event_done)
    );

    // Hold blocks back while a link-up record is pending
    assign block_read = block_available && !(event_valid && event_is_up);

    int          handle;
    int          slips;
    int          first_slips;
    int          down_slips;
    int          recovery_slips;
    int          full_com;
    int          checked_blocks;
    int          blocks;
    int          downs;
    int          ups;
    logic [47:0] last_stamp;
    logic        have_last;
    logic [47:0] worst_lag;

    string block_file;

    initial begin
      block_file = {"blocks_", TAG, ".txt"};
      void'($value$plusargs({"blocks_", TAG, "=%s"}, block_file));
      handle = $fopen(block_file, "w");
      if (handle == 0) begin
        $display("tb_rx: cannot write %s", block_file);
        $fatal(1);
      end
      blocks     = 0;
      slips      = 0;
      first_slips    = -1;
      down_slips     = 0;
      recovery_slips = -1;
      full_com       = 0;
      checked_blocks = 0;
      downs      = 0;
      ups        = 0;
      have_last  = 1'b0;
      last_stamp = '0;
      worst_lag  = '0;
    end

    // Count bit slips of the word divider
    always @(posedge receive.align_word) slips++;

    // Skip the stamp and drain checks between a slip of the front end's word
    // boundary and the link-down, because misaligned valid bits keep coming. A
    // slip made while the clock is stopped garbles nothing, so the skip starts
    // only with the first clock edge after the slip.
    logic clock_after_slip;
    logic garbled;

    initial clock_after_slip = 1'b0;

    always @(posedge clk_p) if (frontend.slip_done) clock_after_slip <= 1'b1;

    assign garbled = clock_after_slip && downs == 0;

    // Check that COM comes on every lane or none, and that every K symbol is known
    task automatic check_symbols(input logic [227:0] block);
      logic [8:0] symbol;
      int         coms;
      for (int k = 0; k < 5; k++) begin
        coms = 0;
        for (int l = 0; l < 4; l++) begin
          symbol = block[48 + 36*k + 9*l +: 9];
          if (symbol == 9'h1BC) coms++;
          check(!symbol[8] || symbol == 9'h1BC || symbol == 9'h11C || symbol == 9'h1FB ||
                symbol == 9'h15C || symbol == 9'h1FD || symbol == 9'h17C || symbol == 9'h1F7,
                $sformatf("%s K symbol %03h known", NAME, symbol));
        end
        check(coms == 0 || coms == 4, $sformatf("%s COM on %0d lanes of a symbol time", NAME, coms));
        if (coms == 4) full_com++;
      end
    endtask

    // Log blocks and events, check stamps on the way
    always @(posedge core_clk) begin
      event_done <= 1'b0;
      if (core_rst_n && event_valid && !event_done) begin
        event_done <= 1'b1;
        if (event_is_up) begin
          ups++;
          if (first_slips < 0) first_slips = slips;
          if (downs != 0) recovery_slips = slips - down_slips;
          $fdisplay(handle, "U %012h", event_stamp);
          $display("tb_rx: %s link up at %0t, stamp %0d, %0d bit slips so far", NAME, $time, event_stamp, slips);
        end else begin
          downs++;
          down_slips = slips;
          $fdisplay(handle, "D %012h %02h", event_stamp, event_cause);
          $display("tb_rx: %s link down at %0t, stamp %0d, cause %05b", NAME, $time, event_stamp, event_cause);
          check(event_cause != 0, {NAME, " link-down cause"});
          if (expect_cause >= 0)
            check(event_cause == 5'(expect_cause), $sformatf("%s link-down cause %05b, expected %05b",
                                                             NAME, event_cause, 5'(expect_cause)));
        end
        have_last = 1'b0;
      end
      if (core_rst_n && parser_flush && !garbled) check(!block_available, {NAME, " input FIFO drained before flush"});
      if (core_rst_n && fifo_overflow) check(1'b0, {NAME, " input FIFO overflow"});
      if (core_rst_n && block_valid) begin
        blocks++;
        $fdisplay(handle, "B %012h %09h %09h %09h %09h %09h", block_data[47:0],
                  block_data[48 +: 36], block_data[84 +: 36], block_data[120 +: 36],
                  block_data[156 +: 36], block_data[192 +: 36]);
        if (check_content != 0 && (!clock_after_slip || (downs != 0 && ups > downs))) begin
          check_symbols(block_data);
          checked_blocks++;
        end
        if (have_last && !garbled) begin
          check(block_data[47:0] >= last_stamp + 48'd3 && block_data[47:0] <= last_stamp + 48'd7,
                $sformatf("%s block stamp step %0d", NAME, block_data[47:0] - last_stamp));
        end
        if (!garbled)
          check(block_data[47:0] >= lagged_timebase,
                $sformatf("%s block stamp %0d behind lagged timebase %0d", NAME, block_data[47:0], lagged_timebase));
        if (timebase - block_data[47:0] > worst_lag && timebase > block_data[47:0])
          worst_lag = timebase - block_data[47:0];
        last_stamp = block_data[47:0];
        have_last  = 1'b1;
        if (blocks % 200 == 0) $display("tb_rx: %s %0d blocks at %0t", NAME, blocks, $time);
      end
    end
  end

  // Finish once both streams are out and the pipelines have drained
  initial begin
    wait (frontend_done == 2'b11);
    #2000;
    check(g_direction[0].ups == expect_down + 1, $sformatf("A link-up count %0d", g_direction[0].ups));
    check(g_direction[1].ups == expect_down + 1, $sformatf("B link-up count %0d", g_direction[1].ups));
    check(g_direction[0].downs == expect_down, $sformatf("A link-down count %0d", g_direction[0].downs));
    check(g_direction[1].downs == expect_down, $sformatf("B link-down count %0d", g_direction[1].downs));
    check(g_direction[0].blocks > 100, $sformatf("A block count %0d", g_direction[0].blocks));
    check(g_direction[1].blocks > 100, $sformatf("B block count %0d", g_direction[1].blocks));
    check(g_direction[0].first_slips >= min_slips, $sformatf("A bit slips before the first link-up %0d", g_direction[0].first_slips));
    check(g_direction[1].first_slips >= min_slips, $sformatf("B bit slips before the first link-up %0d", g_direction[1].first_slips));
    if (expect_down != 0) begin
      check(g_direction[0].recovery_slips >= min_recovery_slips,
            $sformatf("A bit slips after the last link-down %0d", g_direction[0].recovery_slips));
      check(g_direction[1].recovery_slips >= min_recovery_slips,
            $sformatf("B bit slips after the last link-down %0d", g_direction[1].recovery_slips));

      // Check the exact slips where the case gives them, which depend on the divider's restart
      if (recovery_slips_a >= 0)
        check(g_direction[0].recovery_slips == recovery_slips_a,
              $sformatf("A bit slips after the last link-down %0d, expected %0d",
                        g_direction[0].recovery_slips, recovery_slips_a));
      if (recovery_slips_b >= 0)
        check(g_direction[1].recovery_slips == recovery_slips_b,
              $sformatf("B bit slips after the last link-down %0d, expected %0d",
                        g_direction[1].recovery_slips, recovery_slips_b));
      $display("tb_rx: bit slips after the last link-down, A %0d, B %0d",
               g_direction[0].recovery_slips, g_direction[1].recovery_slips);
    end
    if (check_content != 0) begin
      $display("tb_rx: A %0d blocks checked, %0d COM symbol times, B %0d blocks checked, %0d COM symbol times",
               g_direction[0].checked_blocks, g_direction[0].full_com,
               g_direction[1].checked_blocks, g_direction[1].full_com);
      check(g_direction[0].full_com > 20, "A COM symbol times in checked blocks");
      check(g_direction[1].full_com > 20, "B COM symbol times in checked blocks");
    end
    $display("tb_rx: A %0d blocks, B %0d blocks, largest timebase lead over a stamp at read %0d and %0d units",
             g_direction[0].blocks, g_direction[1].blocks, g_direction[0].worst_lag, g_direction[1].worst_lag);
    $fclose(g_direction[0].handle);
    $fclose(g_direction[1].handle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_rx: failures");
    $finish;
  end

  initial begin
    #1;
    #(timeout_us * 1000.0);
    $display("tb_rx: time-out at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_rx: time-out");
  end

endmodule
