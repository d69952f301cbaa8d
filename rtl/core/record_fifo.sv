// Record FIFO
module record_fifo (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        header_write,
  input  logic [1:0][95:0]  header_words,
  input  logic [4:0]        data_count,
  input  logic [15:0][31:0] data_words,
  input  logic [47:0]       watermark,
  output logic [13:0]       data_free,
  output logic [10:0]       header_free,

  output logic              head_valid,
  output logic [95:0]       head_words,
  output logic [10:0]       head_length,
  output logic              next_valid,
  output logic [95:0]       next_words,
  output logic              bound0_valid,
  output logic [47:0]       bound0,
  output logic              bound1_valid,
  output logic [47:0]       bound1,
  input  logic              pop,

  input  logic              data_read,
  input  logic [12:0]       data_read_address,
  output logic [15:0][31:0] data_read_words,
  input  logic [10:0]       data_release
);

  localparam int DATA_BITS   = $clog2(analyzer_pkg::RECORD_DATA_WORDS);
  localparam int ROW_BITS    = DATA_BITS - 4;
  localparam int HEADER_BITS = $clog2(analyzer_pkg::RECORD_HEADERS);

  logic [DATA_BITS:0]   data_head, data_tail;
  logic [HEADER_BITS:0] header_head, header_tail, header_issue;

  // Rotate written words onto their banks in four steps
  logic [4:0][15:0][31:0] write_stage;

  assign write_stage[0] = data_words;

  for (genvar k = 0; k < 4; k++) begin : rotate
    for (genvar b = 0; b < 16; b++) begin : bank
      assign write_stage[k+1][b] = data_head[k] ? write_stage[k][(b + 16 - (1 << k)) % 16] : write_stage[k][b];
    end
  end

  // Data queue banks
  for (genvar b = 0; b < 16; b++) begin : data_bank
    logic [3:0]          index;
    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] read_row;

    assign index = 4'(b) - data_head[3:0];

    // Banks below the start column take the following row
    if (b == 15) begin : last_column
      assign write_row = data_head[DATA_BITS-1:4];
      assign read_row  = data_read_address[DATA_BITS-1:4];
    end else begin : other_column
      assign write_row = data_head[DATA_BITS-1:4] + ROW_BITS'(4'(b) < data_head[3:0]);
      assign read_row  = data_read_address[DATA_BITS-1:4] + ROW_BITS'(4'(b) < data_read_address[3:0]);
    end

    sdp_ram #(.WIDTH(32), .DEPTH(analyzer_pkg::RECORD_DATA_WORDS / 16)) bank (
      .wr_clk(clk), .wr_en({1'b0, index} < data_count), .wr_addr(write_row), .wr_data(write_stage[4][b]),
      .rd_clk(clk), .rd_en(data_read), .rd_addr(read_row), .rd_data(data_read_words[b])
    );
  end

  // Data pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_head <= '0;
      data_tail <= '0;
    end else begin
      data_head <= data_head + (DATA_BITS+1)'(data_count);
      data_tail <= data_tail + (DATA_BITS+1)'(data_release);
    end
  end

  assign data_free = 14'(analyzer_pkg::RECORD_DATA_WORDS) - 14'(data_head - data_tail);

  // Header banks, even and odd entries
  logic [1:0]             commit_count;
  logic [95:0]            first_header, second_header;
  logic [HEADER_BITS-2:0] header_after;
  logic [1:0]             bank_write;
  logic [1:0][HEADER_BITS-2:0] bank_write_address;
  logic [1:0][95:0]       bank_write_words;
  logic [1:0]             bank_read;
  logic [1:0][95:0]       bank_read_words;

  assign commit_count  = {1'b0, header_write[0]} + {1'b0, header_write[1]};
  assign first_header  = header_write[0] ? header_words[0] : header_words[1];
  assign second_header = header_words[1];
  assign header_after  = header_head[HEADER_BITS-1:1] + 1'b1;

  // Odd start puts the first header in the odd bank
  logic odd_start;

  assign odd_start = header_head[0];
  assign bank_write[0] = odd_start ? (commit_count == 2'd2) : (commit_count != 2'd0);
  assign bank_write[1] = odd_start ? (commit_count != 2'd0) : (commit_count == 2'd2);
  assign bank_write_address[0] = odd_start ? header_after : header_head[HEADER_BITS-1:1];
  assign bank_write_address[1] = header_head[HEADER_BITS-1:1];
  assign bank_write_words[0] = odd_start ? second_header : first_header;
  assign bank_write_words[1] = odd_start ? first_header : second_header;

  for (genvar b = 0; b < 2; b++) begin : header_bank
    sdp_ram #(.WIDTH(96), .DEPTH(analyzer_pkg::RECORD_HEADERS / 2)) bank (
      .wr_clk(clk), .wr_en(bank_write[b]), .wr_addr(bank_write_address[b]), .wr_data(bank_write_words[b]),
      .rd_clk(clk), .rd_en(bank_read[b]), .rd_addr(header_issue[HEADER_BITS-1:1]), .rd_data(bank_read_words[b])
    );
  end

  // Commit and watermark on the same edge
  logic [47:0] watermark_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_head <= '0;
      watermark_held <= '0;
    end else begin
      header_head <= header_head + (HEADER_BITS+1)'(commit_count);
      watermark_held <= watermark;
    end
  end

  // Read-ahead ring
  // The pop only moves two-bit read indices. Stamps and lengths are kept in flops
  // behind a four-way select, and the header words in distributed RAM, which the
  // merge reads only into its output register. This keeps block RAM, distributed
  // RAM and any wide enable out of the merge loop.
  localparam int AHEAD = 4;

  logic [95:0]          ring [AHEAD];
  (* ram_style = "logic" *) logic [47:0] stamp_ring [AHEAD];
  (* ram_style = "logic" *) logic [10:0] length_ring [AHEAD];
  logic [95:0]          arrival;
  logic [1:0]           ring_read, ring_after, ring_write;
  logic [2:0]           queue_count;
  logic                 in_flight;
  logic                 in_flight_bank;
  logic                 issue;
  logic                 take;
  logic                 taken;
  logic                 drained;

  assign take  = pop && (queue_count != 3'd0);
  assign issue = (header_issue != header_head) && ({1'b0, queue_count} + {3'b0, in_flight} < 4'(AHEAD));
  assign bank_read = {issue && header_issue[0], issue && !header_issue[0]};
  assign arrival = bank_read_words[in_flight_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_issue <= '0;
      header_tail <= '0;
      in_flight <= 1'b0;
      in_flight_bank <= 1'b0;
      ring_read <= '0;
      ring_after <= 2'd1;
      ring_write <= '0;
      queue_count <= '0;
      taken <= 1'b0;
    end else begin
      header_issue <= header_issue + (HEADER_BITS+1)'(issue);
      in_flight <= issue;
      in_flight_bank <= header_issue[0];
      ring_read <= ring_read + 2'(take);
      ring_after <= ring_after + 2'(take);
      ring_write <= ring_write + 2'(in_flight);
      queue_count <= queue_count - {2'b0, take} + {2'b0, in_flight};

      // Free the header entry a cycle late, which only understates the room
      taken <= take;
      header_tail <= header_tail + (HEADER_BITS+1)'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      ring[ring_write] <= arrival;
      stamp_ring[ring_write] <= {arrival[79:64], arrival[63:32]};
      length_ring[ring_write] <= arrival[26:16];
    end
  end

  assign header_free = 11'(analyzer_pkg::RECORD_HEADERS) - 11'(header_head - header_tail);

  // Merge bounds
  assign drained      = !in_flight && (header_issue == header_head);
  assign head_valid   = (queue_count != 3'd0);
  assign head_words   = ring[ring_read];
  assign head_length  = length_ring[ring_read];
  assign next_valid   = (queue_count >= 3'd2);
  assign next_words   = ring[ring_after];
  assign bound0_valid = head_valid || drained;
  assign bound0       = head_valid ? stamp_ring[ring_read] : watermark_held;
  assign bound1_valid = next_valid || (queue_count == 3'd1 && drained);
  assign bound1       = next_valid ? stamp_ring[ring_after] : watermark_held;

endmodule
