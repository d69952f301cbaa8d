// Trace readback
module readback_engine (
  // USB side
  input  logic               usb_clk,
  input  logic               usb_rst_n,
  input  logic               read_request,
  input  logic [24:0]        read_first_word,
  input  logic [25:0]        read_word_count,
  output logic               read_accepted,
  output logic               read_data_valid,
  output logic [31:0]        read_data,
  input  logic               read_data_taken,
  input  logic               read_abort,
  output logic               read_abort_done,

  // SDRAM side
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sdram_ready,
  output logic [1:0]         channel_read_valid,
  output logic [23:0]        channel_read_address,
  input  logic [1:0]         channel_read_accept,
  input  logic [1:0]         channel_data_valid,
  input  logic [1:0][31:0]   channel_data,
  input  logic [1:0]         channel_read_idle
);

  // Request crossing, which resets as one unit from either side
  logic        accept_now;
  logic        request_ready;
  logic        request_valid;
  logic [50:0] request_data;

  handshake_sync #(.WIDTH(51)) request_crossing (
    .src_clk(usb_clk), .src_rst_n(usb_rst_n), .src_valid(accept_now),
    .src_data({read_first_word, read_word_count}), .src_ready(request_ready),
    .dst_clk(clk), .dst_rst_n(rst_n), .dst_valid(request_valid), .dst_data(request_data)
  );

  // Readback FIFO
  logic        fifo_reset;
  logic        fifo_write;
  logic [31:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_write_ready;
  logic        fifo_read;
  logic [31:0] fifo_read_data;
  logic        fifo_read_valid;
  logic        fifo_empty;
  logic        fifo_read_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  fifo_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(32), .ADDR_BITS(9), .WRITE_CLOCK_STOPS(1'b0)) readback_fifo (
    .reset_request(fifo_reset),
    .wr_clk(clk), .wr_en(fifo_write), .wr_data(fifo_write_data), .wr_full(fifo_full), .wr_ready(fifo_write_ready),
    .rd_clk(usb_clk), .rd_en(fifo_read), .rd_data(fifo_read_data), .rd_valid(fifo_read_valid),
    .rd_empty(fifo_empty), .rd_ready(fifo_read_ready), .rd_level(fifo_level)
  );

  // USB side state
  logic        abort_level;
  logic        abort_ack;
  logic        abort_ack_seen;
  logic        engine_ready;
  logic        engine_ready_seen;
  logic        busy;
  logic        lost;
  logic        fetch_pending;
  logic [25:0] words_left;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) abort_level <= 1'b1;
    else            abort_level <= read_abort;
  end

  sync_bits #(.WIDTH(2)) sync_to_usb (
    .clk(usb_clk), .rst_n(usb_rst_n), .in({abort_ack, engine_ready}), .out({abort_ack_seen, engine_ready_seen})
  );

  // Answer an accepted request from a register, so no path runs from the parser through this
  // decision and back in one cycle
  assign read_abort_done = read_abort && abort_level && abort_ack_seen;
  assign accept_now      = read_request && !busy && !read_accepted && !read_abort && !abort_level &&
                           !abort_ack_seen && engine_ready_seen && fifo_read_ready && request_ready;
  assign fifo_read       = busy && !lost && !read_data_valid && !fetch_pending && !fifo_empty;

  // Deliver the words of the accepted read, or zero words if the SDRAM side is reset under it
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      busy            <= 1'b0;
      lost            <= 1'b0;
      fetch_pending   <= 1'b0;
      words_left      <= '0;
      read_data_valid <= 1'b0;
      read_data       <= '0;
      read_accepted   <= 1'b0;
    end else if (abort_level) begin
      read_accepted   <= 1'b0;
      busy            <= 1'b0;
      lost            <= 1'b0;
      fetch_pending   <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_accepted <= accept_now;
      if (accept_now) begin
        busy       <= 1'b1;
        lost       <= 1'b0;
        words_left <= read_word_count;
      end

      if (busy && !engine_ready_seen) lost <= 1'b1;

      if (fifo_read) fetch_pending <= 1'b1;
      if (fifo_read_valid) begin
        fetch_pending   <= 1'b0;
        read_data_valid <= 1'b1;
        read_data       <= fifo_read_data;
      end

      if (busy && lost && !read_data_valid) begin
        read_data_valid <= 1'b1;
        read_data       <= '0;
      end

      if (read_data_valid && read_data_taken) begin
        read_data_valid <= 1'b0;
        words_left      <= words_left - 26'd1;
        if (words_left == 26'd1) busy <= 1'b0;
      end
    end
  end

  // SDRAM side engine
  typedef enum logic [2:0] {IDLE, ISSUE, DRAIN, ABORT_RESET, ABORT_RELEASE, ABORT_DONE} engine_state_t;

  engine_state_t state;
  logic        abort_seen;
  logic        request_waiting;
  logic [24:0] word;
  logic [25:0] remaining;
  logic [3:0]  block_length;
  logic [3:0]  issued;
  logic [3:0]  received;
  logic [3:0]  pushed;
  logic [31:0] buffer [8];
  logic [3:0]  block_room;
  logic        channel;

  sync_bits #(.WIDTH(1)) sync_abort (.clk(clk), .rst_n(rst_n), .in(abort_level), .out(abort_seen));

  assign channel    = word[3];
  assign block_room = 4'd8 - {1'b0, word[2:0]};

  always_comb begin
    channel_read_valid            = '0;
    channel_read_valid[channel]   = (state == ISSUE) && (issued != block_length);
    // A block never crosses eight words, so the add stays within the low three bits
    channel_read_address          = {word[24:4], word[2:0] + issued[2:0]};
  end

  // Keep the words still to push as a flag, so the FIFO write enable is one gate from the full flag
  logic drain_valid;
  logic abort_start;
  logic        data_arrived;
  logic [31:0] data_word;

  assign fifo_write      = drain_valid && !fifo_full;
  assign fifo_write_data = buffer[pushed[2:0]];

  // Answer the abort from its own register, enabled by the state alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                   abort_ack <= 1'b0;
    else if (state == ABORT_DONE) abort_ack <= abort_seen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ABORT_RESET;
      fifo_reset   <= 1'b1;
      engine_ready <= 1'b0;
      request_waiting <= 1'b0;
      drain_valid  <= 1'b0;
      abort_start  <= 1'b0;
      data_arrived <= 1'b0;
      data_word    <= '0;
      word         <= '0;
      remaining    <= '0;
      block_length <= '0;
      issued       <= '0;
      received     <= '0;
      pushed       <= '0;
    end else begin
      engine_ready <= sdram_ready;

      // Collect the words of the block in flight, through a register beside the buffer
      data_arrived <= |channel_data_valid;
      data_word    <= channel_data_valid[1] ? channel_data[1] : channel_data[0];
      if (data_arrived && received != block_length) begin
        buffer[received[2:0]] <= data_word;
        received              <= received + 4'd1;
      end

      case (state)
        IDLE: begin
          if (request_valid || request_waiting) begin
            request_waiting <= 1'b0;
            word      <= request_data[50:26];
            remaining <= request_data[25:0];
            state     <= ISSUE;
          end
        end

        ISSUE: begin
          if (issued == 4'd0 && received == 4'd0 && block_length == 4'd0)
            block_length <= (remaining < 26'(block_room)) ? remaining[3:0] : block_room;
          else if (channel_read_accept[channel]) issued <= issued + 4'd1;
          if (block_length != 4'd0 && received == block_length) begin
            state       <= DRAIN;
            drain_valid <= 1'b1;
          end
        end

        DRAIN: begin
          if (fifo_write) begin
            pushed <= pushed + 4'd1;
            if (pushed + 4'd1 == block_length) drain_valid <= 1'b0;
          end
          if (pushed == block_length) begin
            word         <= word + 25'(block_length);
            remaining    <= remaining - 26'(block_length);
            block_length <= '0;
            issued       <= '0;
            received     <= '0;
            pushed       <= '0;
            if (remaining == 26'(block_length)) state <= IDLE;
            else                                state <= ISSUE;
          end
        end

        // Hold the FIFO in reset at once, so the USB side takes no request while reads are still
        // in flight, and leave only when no read is left
        ABORT_RESET: begin
          fifo_reset <= 1'b1;
          if (&channel_read_idle && !fifo_write_ready && fifo_reset) state <= ABORT_RELEASE;
        end

        // The write-side reset is read back here as a status bit, well after it settles
        ABORT_RELEASE: begin
          fifo_reset <= 1'b0;
          /* verilator lint_off SYNCASYNCNET */
          if (fifo_write_ready && !fifo_reset) state <= ABORT_DONE;
          /* verilator lint_on SYNCASYNCNET */
        end

        ABORT_DONE: if (!abort_seen && !abort_ack) state <= IDLE;

        default: state <= ABORT_RESET;
      endcase

      // Keep a request that arrives while an abort after a USB reset finishes
      if (request_valid && state != IDLE) request_waiting <= 1'b1;

      // Start an abort a cycle after it is seen, from a register, to keep the state decode off
      // the many updates it overrides
      abort_start <= abort_seen && state != ABORT_RESET && state != ABORT_RELEASE && state != ABORT_DONE &&
                     !abort_start;
      if (abort_start) begin
        request_waiting <= 1'b0;
        drain_valid  <= 1'b0;
        state        <= ABORT_RESET;
        block_length <= '0;
        issued       <= '0;
        received     <= '0;
        pushed       <= '0;
      end
    end
  end

endmodule
