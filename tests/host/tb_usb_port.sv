// USB FIFO port testbench
`timescale 1ns / 1ps

module tb_usb_port;

  localparam int BYTES = 6000;

  logic usb_clk = 1'b0;
  logic usb_rst_n = 1'b0;

  always #8.333 usb_clk = ~usb_clk;

  wire  [7:0] usb_data;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;

  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_ready = 1'b0;
  logic [3:0] rx_wanted = '0;
  logic       tx_valid = 1'b0;
  logic [7:0] tx_data = '0;
  logic       tx_ready;

  usb_fifo_port dut (
    .usb_clk, .usb_rst_n,
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rx_valid, .rx_data, .rx_ready, .rx_wanted,
    .tx_valid, .tx_data, .tx_ready
  );

  // Bridge: TXE# and RXF# follow the pattern chosen by the test, and change only after an edge
  int          pattern = 0;
  int          edge_count = 0;
  logic [31:0] random_state = 32'h2468_ACE1;
  logic [7:0]  bridge_byte = 8'h00;
  int          host_sent = 0;
  int          host_limit = 0;
  int          bridge_taken = 0;
  int          wrong_bytes = 0;
  int          protocol_errors = 0;
  logic        oe_was_low = 1'b0;
  logic        drive_was_on = 1'b0;
  int          late_enables = 0;

  assign usb_data = usb_oe_n ? 8'bz : bridge_byte;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  // Refusal patterns: 0 never refuses, 1 refuses one edge in four, 2 refuses one edge and takes the
  // next in turn, 3 refuses at random, 4 refuses in bursts of random length
  function automatic logic refuse(input int kind, input int count, input logic [31:0] value);
    case (kind)
      1:       return (count % 4) == 1;
      2:       return (count % 2) == 1;
      3:       return value[0];
      4:       return value[4:2] < 3'd3;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge usb_clk) begin
    oe_was_low   <= !usb_oe_n;
    drive_was_on <= dut.drive_pin;
    if (usb_rst_n) begin
      if (!usb_wr_n && !drive_was_on) begin
        late_enables = late_enables + 1;
        if (late_enables < 4) $display("  [bridge] %t: WR# low without the bus driven at the edge before", $realtime);
      end
      if (!usb_rd_n && !oe_was_low) begin
        protocol_errors = protocol_errors + 1;
        $display("  [bridge] %t: RD# low without OE# low at the edge before", $realtime);
      end
      if (!usb_wr_n && !usb_oe_n) begin
        protocol_errors = protocol_errors + 1;
        $display("  [bridge] %t: WR# low while OE# low", $realtime);
      end
    end

    // Take a byte for the host
    if (!usb_wr_n && !usb_txe_n) begin
      if (usb_data !== 8'(bridge_taken)) begin
        if (wrong_bytes < 4) $display("  [bridge] byte %0d is %02h, expected %02h", bridge_taken, usb_data,
                                      8'(bridge_taken));
        wrong_bytes = wrong_bytes + 1;
      end
      bridge_taken = bridge_taken + 1;
    end

    // Hand a byte from the host
    if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) host_sent = host_sent + 1;

    edge_count = edge_count + 1;
    random_state = next_random(random_state);
    usb_txe_n   <= refuse(pattern, edge_count, random_state);
    usb_rxf_n   <= (host_sent >= host_limit) || refuse(pattern, edge_count + 1, {random_state[30:0], 1'b0});
    bridge_byte <= 8'(host_sent + 8'h40);
  end

  // Parser stand-in for bytes to the host
  int tx_pushed = 0;

  always @(posedge usb_clk) begin
    if (tx_valid && tx_ready) tx_pushed = tx_pushed + 1;
    tx_valid <= usb_rst_n && tx_pushed < BYTES;
    tx_data  <= 8'(tx_pushed);
  end

  // Parser stand-in for bytes from the host: commands of 1 to 9 bytes with pauses in between
  int received = 0;
  int wrong_received = 0;
  int command_left = 0;
  int pause = 0;
  int overdraw = 0;
  logic [31:0] parser_random = 32'h1357_9BDF;

  always @(posedge usb_clk) begin
    parser_random = next_random(parser_random);
    if (rx_valid && rx_ready) begin
      if (rx_data !== 8'(received + 8'h40)) wrong_received = wrong_received + 1;
      received = received + 1;
      command_left = command_left - 1;
    end
    if (command_left == 0) begin
      if (pause > 0) pause = pause - 1;
      else begin
        command_left = 1 + int'(parser_random[11:8]) % 9;
        pause = int'(parser_random[15:12]);
      end
    end

    // The port may hold or take no byte beyond the command being parsed
    if (host_sent > received + command_left) overdraw = overdraw + 1;
    rx_wanted <= 4'(command_left);
    rx_ready  <= command_left > 0 && parser_random[20:19] != 2'b00;
  end

  `include "host_tally.svh"

  task automatic run_pattern(input int kind, input string name);
    usb_rst_n    = 1'b0;
    pattern      = kind;
    repeat (3) @(posedge usb_clk);
    tx_pushed       = 0;
    bridge_taken    = 0;
    wrong_bytes     = 0;
    host_sent       = 0;
    host_limit      = 2000;
    received        = 0;
    wrong_received  = 0;
    command_left    = 0;
    pause           = 0;
    overdraw        = 0;
    protocol_errors = 0;
    late_enables    = 0;
    @(negedge usb_clk) usb_rst_n = 1'b1;
    for (int i = 0; i < 200000 && (bridge_taken < BYTES || received < host_limit); i++) @(posedge usb_clk);
    repeat (20) @(posedge usb_clk);
    $display("%s: %0d bytes to the host, %0d from the host", name, bridge_taken, received);
    check(bridge_taken == BYTES && wrong_bytes == 0, {name, ": every byte to the host once and in order"});
    check(received == host_limit && wrong_received == 0, {name, ": every byte from the host once and in order"});
    check(overdraw == 0, {name, ": no byte taken beyond the command being parsed"});
    check(protocol_errors == 0, {name, ": bus turnaround rules followed"});
    check(late_enables == 0, {name, ": bus driven from the edge before WR# falls"});
  endtask

  initial begin
    $display("USB FIFO port testbench");
    run_pattern(0, "TXE# and RXF# always low");
    run_pattern(1, "one refused edge in four");
    run_pattern(2, "TXE# low again one edge after a refusal");
    run_pattern(3, "random refusals");
    run_pattern(4, "refusals in bursts");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "USB FIFO port testbench failed");
    $finish;
  end

endmodule
