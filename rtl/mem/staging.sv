// Banked row staging
module staging #(
  parameter int ROWS = 3072
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                row_write,
  input  logic [511:0]        row_data,
  output logic                row_ready,
  input  logic                capture_start,
  input  logic                flush_request,
  output logic                flush_done,
  output logic [21:0]         flush_rows,
  input  logic                sdram_ready_seen,
  output logic                core_alive,

  // Control crossing, core side
  output logic                command_valid,
  output logic [13:0]         command_data,
  input  logic                command_ready,
  input  logic                reply_valid,
  input  logic [21:0]         reply_rows,

  // SDRAM side
  input  logic                sdram_clk,
  input  logic                sdram_rst_n,
  input  logic [11:0]         released_row,
  output logic [11:0]         written_row,
  input  logic [1:0][11:0]    read_row,
  input  logic [1:0][2:0]     read_word,
  output logic [1:0][31:0]    read_data
);

  localparam logic [1:0] KIND_RESYNC = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_FLUSH  = 2'd2;

  localparam logic [11:0] OFFSET    = 12'((4096 - ROWS) / 2);
  localparam logic [11:0] ZERO_CODE = OFFSET ^ (OFFSET >> 1);
  localparam logic [11:0] LAST_ROW  = 12'(ROWS - 1);

  typedef enum logic [1:0] {SYNC, WAIT_REPLY, SETTLE, RUN} link_state_t;

  link_state_t state;
  logic        pending_start;
  logic        pending_flush;
  logic        waiting_flush;
  logic [1:0]  settle_count;
  logic [11:0] write_row;
  logic [11:0] next_write_row;
  logic [11:0] write_code;
  logic [11:0] next_write_code;
  logic [11:0] released_code;
  logic [11:0] released_code_seen;
  logic [11:0] released_decoded;
  logic [11:0] released_seen;
  logic        room_ready;
  logic [11:0] used_rows;
  logic        row_accepted;

  // Write pointer
  assign next_write_row = (write_row == LAST_ROW) ? 12'd0 : write_row + 12'd1;

  staging_row_encode #(.ROWS(ROWS)) encode_write (.row(next_write_row), .code(next_write_code));

  assign row_accepted = row_write && row_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_row  <= '0;
      write_code <= ZERO_CODE;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (row_accepted) begin
        write_row  <= next_write_row;
        write_code <= next_write_code;
      end
    end
  end

  // Free rows, one row kept empty to tell full from empty
  sync_bits #(.WIDTH(12), .RESET_VALUE(ZERO_CODE)) sync_released (
    .clk(core_clk), .rst_n(core_rst_n), .in(released_code), .out(released_code_seen)
  );

  staging_row_decode #(.ROWS(ROWS)) decode_released (.code(released_code_seen), .row(released_decoded));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) released_seen <= '0;
    else             released_seen <= released_decoded;
  end

  always_comb begin
    if (write_row >= released_seen) used_rows = write_row - released_seen;
    else                            used_rows = write_row + 12'(ROWS) - released_seen;
  end

  // Register the ready flag away from the 96 write enables. It counts the row taken in this
  // cycle and waits a cycle after SETTLE.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) room_ready <= 1'b0;
    else             room_ready <= (state == RUN) && !pending_start && !pending_flush && !capture_start &&
                                   !flush_request && (row_accepted ? used_rows != LAST_ROW - 12'd1
                                                                   : used_rows != LAST_ROW);
  end

  assign row_ready = room_ready && sdram_ready_seen;

  // Start, flush and resynchronization sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= SYNC;
      pending_start <= 1'b0;
      pending_flush <= 1'b0;
      waiting_flush <= 1'b0;
      settle_count  <= '0;
      command_valid <= 1'b0;
      command_data  <= '0;
      flush_done    <= 1'b0;
      flush_rows    <= '0;
    end else begin
      command_valid <= 1'b0;
      flush_done    <= 1'b0;
      if (capture_start) pending_start <= 1'b1;
      if (flush_request) pending_flush <= 1'b1;

      case (state)
        SYNC: begin
          if (sdram_ready_seen && command_ready && !command_valid) begin
            command_valid <= 1'b1;
            command_data  <= {pending_start ? KIND_START : KIND_RESYNC, write_row};
            if (!capture_start) pending_start <= 1'b0;
            state         <= WAIT_REPLY;
          end
        end

        RUN: begin
          if (!sdram_ready_seen) begin
            state <= SYNC;
          end else if (pending_start && command_ready) begin
            command_valid <= 1'b1;
            command_data  <= {KIND_START, write_row};
            if (!capture_start) pending_start <= 1'b0;
            state         <= WAIT_REPLY;
          end else if (pending_flush && command_ready) begin
            command_valid <= 1'b1;
            command_data  <= {KIND_FLUSH, write_row};
            if (!flush_request) pending_flush <= 1'b0;
            waiting_flush <= 1'b1;
            state         <= WAIT_REPLY;
          end
        end

        // Answer a flush even when the SDRAM side is lost, so the core never waits on a
        // reset domain. The trace is flagged invalid in that case.
        WAIT_REPLY: begin
          if (reply_valid) begin
            if (waiting_flush) begin
              flush_done <= 1'b1;
              flush_rows <= reply_rows;
            end
            waiting_flush <= 1'b0;
            settle_count  <= 2'd3;
            state         <= SETTLE;
          end else if (!sdram_ready_seen) begin
            if (waiting_flush) begin
              flush_done <= 1'b1;
              flush_rows <= '0;
            end
            waiting_flush <= 1'b0;
            state         <= SYNC;
          end
        end

        // The released pointer may jump at a start, so let its synchronizer settle
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0) state <= RUN;
        end

        default: state <= SYNC;
      endcase
    end
  end

  // SDRAM side pointers
  logic [11:0] released_code_next;
  logic [11:0] written_code_seen;
  logic [11:0] written_code_late;
  logic [11:0] written_decoded;

  // Copy the released row beside its encoder, so the trace writer's row logic and the add and
  // Gray steps fall in different cycles. The pointer only arrives later, which keeps it safe.
  logic [11:0] released_row_near;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) released_row_near <= '0;
    else              released_row_near <= released_row;
  end

  staging_row_encode #(.ROWS(ROWS)) encode_released (.row(released_row_near), .code(released_code_next));

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) released_code <= ZERO_CODE;
    else              released_code <= released_code_next;
  end

  sync_bits #(.WIDTH(12), .RESET_VALUE(ZERO_CODE)) sync_written (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .in(write_code), .out(written_code_seen)
  );

  // Hold the pointer one cycle longer than the core-alive synchronizer, so a core reset
  // is seen no later than the pointer jump it causes.
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) written_code_late <= ZERO_CODE;
    else              written_code_late <= written_code_seen;
  end

  // Decode the written row in two registered steps, the Gray step and then the offset
  logic [11:0] written_shifted;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) written_shifted <= OFFSET;
    else for (int i = 0; i < 12; i++) written_shifted[i] <= ^(written_code_late >> i);
  end

  assign written_decoded = written_shifted - OFFSET;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) written_row <= '0;
    else              written_row <= written_decoded;
  end

  // Row banks, split into segments of at most 1,024 rows so every block RAM has its own output
  // register. Every block RAM reads on every cycle, to keep the read enable off the long routes.
  localparam int SEGMENT_ROWS = (ROWS > 1024) ? 1024 : ROWS;
  localparam int SEGMENTS     = (ROWS + SEGMENT_ROWS - 1) / SEGMENT_ROWS;
  localparam int OFFSET_BITS  = $clog2(SEGMENT_ROWS);

  logic [1:0][2:0]            word_requested;
  logic [1:0][3:0]            segment_requested;
  logic [SEGMENTS-1:0]        segment_select [2];
  logic [7:0]                 word_decoded [2];
  logic [7:0]                 word_select [2];
  logic [31:0]                bank_held [16];
  logic [31:0]                segment_data [16 * SEGMENTS];
  logic [31:0]                selected [2];

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [31:0] segment_chosen;

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic [31:0] ram_data;

      // Register the output in the block RAM
      staging_ram #(.DEPTH(SEGMENT_ROWS)) storage (
        .wr_clk(core_clk), .wr_en(row_accepted && 32'(write_row) / SEGMENT_ROWS == segment),
        .wr_addr(OFFSET_BITS'(32'(write_row) % SEGMENT_ROWS)),
        .wr_data(row_data[32*bank +: 32]),
        .rd_clk(sdram_clk),
        .rd_addr(OFFSET_BITS'(32'(read_row[bank / 8]) % SEGMENT_ROWS)),
        .rd_data(ram_data)
      );

      always_comb segment_data[bank * SEGMENTS + segment] = ram_data;
    end

    // Choose the bank's segment into a register near the word select
    always_comb begin
      segment_chosen = '0;
      for (int part = 0; part < SEGMENTS; part++)
        segment_chosen = segment_chosen | (segment_data[bank * SEGMENTS + part] &
                                           {32{segment_select[bank / 8][part]}});
    end

    always_ff @(posedge sdram_clk) bank_held[bank] <= segment_chosen;
  end

  // Decode the segment and the word a cycle ahead of their use, the word three cycles after the read
  always_ff @(posedge sdram_clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      word_requested[channel]    <= read_word[channel];
      segment_requested[channel] <= 4'(32'(read_row[channel]) / SEGMENT_ROWS);
      for (int part = 0; part < SEGMENTS; part++)
        segment_select[channel][part] <= segment_requested[channel] == 4'(part);
      for (int word = 0; word < 8; word++)
        word_decoded[channel][word] <= word_requested[channel] == 3'(word);
      word_select[channel] <= word_decoded[channel];

      read_data[channel] <= selected[channel];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      selected[channel] = '0;
      for (int word = 0; word < 8; word++)
        selected[channel] = selected[channel] |
                            (bank_held[8 * channel + word] & {32{word_select[channel][word]}});
    end
  end

endmodule
