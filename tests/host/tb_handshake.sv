// Handshake crossing reset testbench
`timescale 1ns / 1ps

module tb_handshake;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst_n = 1'b0;
  logic dst_rst_n = 1'b0;

  // USB-like source and core-like destination
  always #8.333 src_clk = ~src_clk;
  always #8.001 dst_clk = ~dst_clk;

  logic        src_valid = 1'b0;
  logic [15:0] src_data = '0;
  logic        src_ready;
  logic        dst_valid;
  logic [15:0] dst_data;

  handshake_sync #(.WIDTH(16)) dut (
    .src_clk, .src_rst_n, .src_valid, .src_data, .src_ready,
    .dst_clk, .dst_rst_n, .dst_valid, .dst_data
  );

  // Source: numbered requests from 1, so a delivered 0 is always a reset value
  logic [15:0] next_number = 16'd1;
  logic        sending = 1'b1;
  int          accepted = 0;

  always @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      accepted = accepted + 1;
      next_number = next_number + 16'd1;
    end
    src_valid <= sending && src_rst_n;
    src_data  <= next_number;
  end

  // Destination: every delivery must be newer than the last one
  logic [15:0] last_delivered = '0;
  int          delivered = 0;
  int          replays = 0;

  always @(posedge dst_clk) begin
    if (dst_valid) begin
      if (dst_data <= last_delivered) begin
        replays = replays + 1;
        $display("  [crossing] %t: delivered %0d after %0d", $realtime, dst_data, last_delivered);
      end
      if (dst_data > last_delivered) last_delivered = dst_data;
      delivered = delivered + 1;
    end
  end

  `include "host_tally.svh"

  // Wait for a request that the source has handed over and the destination has not delivered
  task automatic wait_in_flight(input int skip);
    int seen;
    seen = accepted + skip;
    while (accepted < seen) @(posedge src_clk);
    @(posedge src_clk);
    while (!(src_ready == 1'b0 && dut.request_toggle != dut.ack_toggle)) @(posedge src_clk);
  endtask

  task automatic traffic(input int amount, input string name);
    int start_count;
    start_count = delivered;
    repeat (amount) @(posedge src_clk);
    check(delivered > start_count + amount / 20, {name, ": requests flow"});
  endtask

  int          replays_before;

  initial begin
    $display("handshake crossing testbench");
    repeat (4) @(posedge src_clk);
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    traffic(400, "both sides out of reset");

    // Reset the source alone with a request in flight, for several lengths
    for (int k = 0; k < 6; k++) begin
      replays_before = replays;
      wait_in_flight(k);
      #(3.0 * k);
      src_rst_n = 1'b0;
      repeat (2 + 3 * k) @(posedge src_clk);
      src_rst_n = 1'b1;
      repeat (40) @(posedge src_clk);
      check(replays == replays_before, $sformatf("source reset %0d: no request delivered twice or as a reset value", k));
      traffic(200, $sformatf("source reset %0d", k));
    end

    // Reset the destination alone with a request in flight
    for (int k = 0; k < 6; k++) begin
      replays_before = replays;
      wait_in_flight(k);
      #(2.0 * k);
      dst_rst_n = 1'b0;
      repeat (2 + 3 * k) @(posedge dst_clk);
      dst_rst_n = 1'b1;
      repeat (40) @(posedge src_clk);
      check(replays == replays_before, $sformatf("destination reset %0d: no request delivered twice or as a reset value", k));
      traffic(200, $sformatf("destination reset %0d", k));
    end

    // Reset each side alone while the crossing is idle, with the toggles at 1 and at 0
    for (int k = 0; k < 4; k++) begin
      int start_count;
      replays_before = replays;
      sending = 1'b0;
      repeat (20) @(posedge src_clk);
      if (dut.request_toggle != 1'(k % 2 == 0)) begin
        start_count = accepted;
        sending = 1'b1;
        while (accepted == start_count) @(posedge src_clk);
        sending = 1'b0;
      end
      repeat (20) @(posedge src_clk);
      if (k < 2) dst_rst_n = 1'b0;
      else       src_rst_n = 1'b0;
      repeat (3) @(posedge dst_clk);
      dst_rst_n = 1'b1;
      src_rst_n = 1'b1;
      repeat (40) @(posedge src_clk);
      check(replays == replays_before, $sformatf("%0s reset while idle, case %0d: nothing delivered",
                                                 k < 2 ? "destination" : "source", k));
      sending = 1'b1;
      traffic(200, $sformatf("idle reset %0d", k));
    end

    // Take nothing from the source while its half is held in reset by the other side
    dst_rst_n = 1'b0;
    repeat (3) @(posedge src_clk);
    check(src_ready == 1'b0, "no request taken while the destination is in reset");
    dst_rst_n = 1'b1;
    traffic(200, "after the destination reset");

    $display("%0d requests delivered, %0d taken", delivered, accepted);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "handshake crossing testbench failed");
    $finish;
  end

endmodule
