// Readback port stub
`timescale 1ns / 1ps

module readback_stub (
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        read_request,
  input  logic [24:0] read_first_word,
  input  logic [25:0] read_word_count,
  output logic        read_accepted,
  output logic        read_data_valid,
  output logic [31:0] read_data,
  input  logic        read_data_taken,
  input  logic        read_abort,
  output logic        read_abort_done,
  input  logic        ignore_abort
);

  localparam int DEPTH = 16;

  // Readback FIFO, filled by an engine that a USB reset does not stop
  logic [31:0] fifo [DEPTH];
  int          fifo_head = 0;
  int          fifo_count = 0;
  logic        engine_active = 1'b0;
  logic [31:0] engine_word = '0;
  int          engine_left = 0;
  int          abort_wait = 0;
  logic        accept_ready = 1'b0;
  logic [31:0] random_state = 32'h0BAD_5EED;

  int          errors = 0;
  int          aborts = 0;
  int          requests = 0;

  logic accept_open = 1'b0;
  logic word_ready = 1'b0;

  initial begin
    read_abort_done = 1'b0;
    read_data = '0;
  end

  // Outputs change only through nonblocking updates at the end of each edge
  assign read_accepted   = read_request && accept_open && !read_abort && usb_rst_n;
  assign read_data_valid = usb_rst_n && word_ready;

  always @(posedge usb_clk) begin
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);

    if (read_data_taken && !read_data_valid) begin
      errors = errors + 1;
      $display("[readback stub] %t: word taken while none valid", $realtime);
    end
    if (read_request && read_abort && usb_rst_n) begin
      errors = errors + 1;
      $display("[readback stub] %t: request during abort", $realtime);
    end

    // Take a word
    if (read_data_taken && read_data_valid) begin
      fifo_head = (fifo_head + 1) % DEPTH;
      fifo_count = fifo_count - 1;
    end

    // Start a transfer
    if (read_accepted) begin
      requests = requests + 1;
      engine_active = 1'b1;
      engine_word = 32'(read_first_word);
      engine_left = int'(read_word_count);
    end
    accept_ready = (random_state[3:0] < 4'd6);

    // Fill with the counting pattern at about three words in four cycles
    if (engine_active && fifo_count < DEPTH && random_state[9:8] != 2'd0) begin
      fifo[(fifo_head + fifo_count) % DEPTH] = engine_word;
      fifo_count = fifo_count + 1;
      engine_word = engine_word + 1;
      engine_left = engine_left - 1;
      if (engine_left == 0) engine_active = 1'b0;
    end

    // Abort: stop the engine and empty the FIFO before answering
    if (read_abort) begin
      if (abort_wait == 0) aborts = aborts + 1;
      abort_wait = abort_wait + 1;
      if (!ignore_abort) begin
        engine_active = 1'b0;
        fifo_count = 0;
      end
      read_abort_done <= ignore_abort || (abort_wait > 5);
    end else begin
      abort_wait = 0;
      read_abort_done <= 1'b0;
    end

    // Model the fault of a missing abort by accepting over stale words
    accept_open <= accept_ready && (ignore_abort || (!engine_active && fifo_count == 0));
    word_ready  <= (fifo_count != 0);
    read_data   <= fifo[fifo_head];
  end

endmodule
