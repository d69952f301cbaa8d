// USB bridge and host model
`timescale 1ns / 1ps

module usb_host_model #(
  parameter real PPM            = 0.0,
  parameter int  STALL_MAX      = 24,
  parameter int  TIMEOUT_CYCLES = 400000,
  parameter int  TRACE_WORDS    = 65536
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  localparam int QUEUE_SIZE = 1 << 18;

  // Host to device and device to host byte queues
  logic [7:0] to_device [QUEUE_SIZE];
  logic [7:0] from_device [QUEUE_SIZE];
  int         to_head = 0;
  int         to_tail = 0;
  int         from_head = 0;
  int         from_tail = 0;

  // Results the testbench reads
  logic [31:0] trace_words [TRACE_WORDS];
  int          protocol_errors = 0;
  int          timeouts = 0;
  int          bytes_to_device = 0;
  int          bytes_from_device = 0;
  int          stall_cycles = 0;

  // Chance in percent per cycle that the host stops taking bytes
  int          stall_percent = 0;
  int          stall_left = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Generate the bridge clock
  real half_period;

  initial begin
    half_period = 1000.0 / 60.0 / 2.0 / (1.0 + PPM * 1.0e-6);
    usb_clk = 1'b0;
    forever #(half_period) usb_clk = ~usb_clk;
  end

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Drive the bus while the FPGA holds OE low
  logic [7:0] bus_byte = 8'h00;

  assign usb_data = usb_oe_n ? 8'bz : bus_byte;

  logic oe_was_low = 1'b0;
  int   queued;
  int   edges = 0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // Bridge side of each edge
  always @(posedge usb_clk) begin
    oe_was_low <= !usb_oe_n;

    // Skip the pin checks for the first edges, before a two-state simulator has applied resets
    if (edges < 4) begin
      edges = edges + 1;
    end else begin
      if (!usb_rd_n && !oe_was_low) begin
        protocol_errors = protocol_errors + 1;
        $display("[usb model] %t: RD low without OE low the cycle before", $realtime);
      end
      if (!usb_wr_n && !usb_oe_n) begin
        protocol_errors = protocol_errors + 1;
        $display("[usb model] %t: WR low while OE low", $realtime);
      end
      if (usb_siwu_n !== 1'b1) begin
        protocol_errors = protocol_errors + 1;
        $display("[usb model] %t: SIWU not held high", $realtime);
      end
    end

    // Hand a byte to the FPGA
    if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) begin
      to_head = (to_head + 1) % QUEUE_SIZE;
      bytes_to_device = bytes_to_device + 1;
    end

    // Take a byte from the FPGA
    if (!usb_wr_n && !usb_txe_n) begin
      if ((^usb_data) === 1'bx) begin
        protocol_errors = protocol_errors + 1;
        $display("[usb model] %t: unknown data written", $realtime);
      end
      from_device[from_tail] = usb_data;
      from_tail = (from_tail + 1) % QUEUE_SIZE;
      bytes_from_device = bytes_from_device + 1;
    end

    // Stalls last at least two cycles, the shortest refusal the port is built for
    random_state = next_random(random_state);
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
    end else if (stall_percent > 0 && (random_state % 100) < stall_percent) begin
      random_state = next_random(random_state);
      stall_left = 2 + int'(random_state % (STALL_MAX - 1));
    end
    if (stall_left > 0) stall_cycles = stall_cycles + 1;

    queued = (to_tail - to_head + QUEUE_SIZE) % QUEUE_SIZE;
    usb_rxf_n <= (queued == 0);
    bus_byte  <= to_device[to_head];
    usb_txe_n <= (stall_left > 0) || ((from_tail + 1) % QUEUE_SIZE == from_head);
  end

  // Host side
  task automatic send_byte(input logic [7:0] value);
    to_device[to_tail] = value;
    to_tail = (to_tail + 1) % QUEUE_SIZE;
  endtask

  // Assign the results by name, because Icarus refuses a return in a function called from a fork
  function automatic int queued_count();
    queued_count = (to_tail - to_head + QUEUE_SIZE) % QUEUE_SIZE;
  endfunction

  function automatic int received_count();
    received_count = (from_tail - from_head + QUEUE_SIZE) % QUEUE_SIZE;
  endfunction

  task automatic flush_received();
    from_head = from_tail;
  endtask

  task automatic receive_byte(output logic [7:0] value, output logic ok);
    int waited;
    waited = 0;
    while (received_count() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge usb_clk);
      waited = waited + 1;
    end
    if (received_count() == 0) begin
      value = 8'h00;
      ok = 1'b0;
      timeouts = timeouts + 1;
      $display("[usb model] %t: no reply byte", $realtime);
    end else begin
      value = from_device[from_head];
      from_head = (from_head + 1) % QUEUE_SIZE;
      ok = 1'b1;
    end
  endtask

  task automatic send_word(input logic [31:0] value);
    for (int i = 0; i < 4; i++) send_byte(value[8*i +: 8]);
  endtask

  task automatic receive_word(output logic [31:0] value, output logic ok);
    logic [7:0] part;
    logic       part_ok;
    ok = 1'b1;
    for (int i = 0; i < 4; i++) begin
      receive_byte(part, part_ok);
      value[8*i +: 8] = part;
      ok = ok && part_ok;
    end
  endtask

  // Read a reply header; status EE marks a missing or wrong reply
  task automatic receive_header(input logic [7:0] expected, output logic [7:0] status);
    logic [7:0] code;
    logic       ok_code;
    logic       ok_status;
    receive_byte(code, ok_code);
    receive_byte(status, ok_status);
    if (!ok_code || !ok_status) begin
      status = 8'hEE;
    end else if (code != expected) begin
      protocol_errors = protocol_errors + 1;
      $display("[usb model] %t: reply %02h, expected %02h", $realtime, code, expected);
      status = 8'hEE;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    send_byte(8'h01);
    send_byte(address);
    send_word(data);
    receive_header(8'h81, status);
  endtask

  // Queue two register writes back to back, then take both replies
  task automatic reg_write_pair(input logic [7:0] address, input logic [31:0] first_data,
                                input logic [31:0] second_data, output logic [7:0] first_status,
                                output logic [7:0] second_status);
    send_byte(8'h01);
    send_byte(address);
    send_word(first_data);
    send_byte(8'h01);
    send_byte(address);
    send_word(second_data);
    receive_header(8'h81, first_status);
    receive_header(8'h81, second_status);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    logic ok;
    send_byte(8'h02);
    send_byte(address);
    receive_header(8'h82, status);
    receive_word(data, ok);
    if (!ok) status = 8'hEE;
  endtask

  // Words go to trace_words and, if a name is given, to a file one per line
  task automatic trace_read(input logic [31:0] first, input logic [31:0] count,
                            input string file_name, output logic [7:0] status);
    logic [31:0] word;
    logic        ok;
    int          file;
    send_byte(8'h03);
    send_word(first);
    send_word(count);
    receive_header(8'h83, status);
    if (status == 8'h00) begin
      file = 0;
      if (file_name != "") file = $fopen(file_name, "w");
      for (int i = 0; i < int'(count); i++) begin
        receive_word(word, ok);
        if (!ok) begin
          status = 8'hEE;
          break;
        end
        if (i < TRACE_WORDS) trace_words[i] = word;
        if (file != 0) $fdisplay(file, "%08h", word);
      end
      if (file != 0) $fclose(file);
    end
  endtask

endmodule
