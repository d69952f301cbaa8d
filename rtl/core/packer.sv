// Record packer
module packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              capture_start,

  input  logic              in_valid,
  input  logic              in_discard,
  input  logic [1:0]        in_slot_valid,
  input  logic [1:0]        in_direction,
  input  logic [1:0][1:0]   in_header_count,
  input  logic [1:0][10:0]  in_body_count,
  input  logic [2:0][31:0]  in_first_words,
  input  logic [2:0][31:0]  in_second_words,
  output logic              ready,

  output logic              a_data_read,
  output logic [12:0]       a_data_read_address,
  input  logic [15:0][31:0] a_data_read_words,
  output logic [10:0]       a_data_release,

  output logic              b_data_read,
  output logic [12:0]       b_data_read_address,
  input  logic [15:0][31:0] b_data_read_words,
  output logic [10:0]       b_data_release,

  input  logic              flush,
  output logic              flushed,
  output logic [31:0]       account,

  output logic              row_write,
  output logic [511:0]      row_data,
  input  logic              row_ready
);

  localparam int QUEUE_ROWS = 16;

  // Issue stage registers
  logic              issue_valid;
  logic              issue_discard;
  logic [1:0]        issue_slot_valid;
  logic [1:0]        issue_direction;
  logic [1:0][1:0]   issue_header_count;
  logic [1:0][10:0]  issue_body_count;
  logic [1:0][2:0][31:0] issue_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_discard <= 1'b0;
      issue_slot_valid <= '0;
    end else begin
      issue_valid <= in_valid;
      issue_discard <= in_discard;
      issue_slot_valid <= in_valid ? in_slot_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    issue_direction <= in_direction;
    issue_header_count <= in_header_count;
    issue_body_count <= in_body_count;
    issue_words[0] <= in_first_words;
    issue_words[1] <= in_second_words;
  end

  // Slot sizes and positions
  logic [4:0]       position;
  logic [1:0]       slot_counts;
  logic [1:0][5:0]  slot_size;
  logic [1:0][4:0]  slot_start;
  logic [5:0]       total_words;

  assign slot_counts = (issue_valid && !issue_discard) ? issue_slot_valid : 2'b00;

  for (genvar s = 0; s < 2; s++) begin : slot_size_of
    assign slot_size[s] = slot_counts[s] ? 6'(issue_header_count[s]) + 6'(issue_body_count[s]) : 6'd0;
  end

  assign total_words   = slot_size[0] + slot_size[1];
  assign slot_start[0] = position;
  assign slot_start[1] = position + slot_size[0][4:0];

  // Body reads and header words per direction
  logic [1:0][12:0]      read_pointer;
  logic [1:0]            direction_used;
  logic [1:0][10:0]      direction_body;
  logic [1:0][3:0]       direction_offset;
  logic [1:0][3:0]       direction_header_bank;
  logic [1:0][1:0]       direction_header_count;
  logic [1:0][2:0][31:0] direction_header;

  for (genvar d = 0; d < 2; d++) begin : direction
    logic [1:0] match;
    logic       second;
    logic [3:0] header_count;

    assign match[0] = issue_valid && issue_slot_valid[0] && (issue_direction[0] == 1'(d));
    assign match[1] = issue_valid && issue_slot_valid[1] && (issue_direction[1] == 1'(d));
    assign second   = !match[0];
    assign header_count = second ? 4'(issue_header_count[1]) : 4'(issue_header_count[0]);

    assign direction_used[d]   = |match;
    assign direction_body[d]   = match[0] ? issue_body_count[0] : match[1] ? issue_body_count[1] : 11'd0;
    assign direction_header_count[d] = (|match) ? header_count[1:0] : 2'd0;
    assign direction_header[d] = second ? issue_words[1] : issue_words[0];

    // Header words take the banks just below the body, which this read never needs
    assign direction_header_bank[d] = read_pointer[d][3:0] - header_count;
    assign direction_offset[d] = direction_header_bank[d] - (second ? slot_start[1][3:0] : slot_start[0][3:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) read_pointer[d] <= '0;
      else        read_pointer[d] <= read_pointer[d] + 13'(direction_body[d]);
    end
  end

  assign a_data_read = direction_used[0] && !issue_discard && direction_body[0] != 11'd0;
  assign b_data_read = direction_used[1] && !issue_discard && direction_body[1] != 11'd0;
  assign a_data_read_address = read_pointer[0];
  assign b_data_read_address = read_pointer[1];
  assign a_data_release = direction_body[0];
  assign b_data_release = direction_body[1];

  // Trace space account and stream position
  logic row_completes;
  logic flush_now;
  logic pipeline_empty;

  assign row_completes = ({2'b0, position[3:0]} + total_words) >= 6'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      account <= '0;
    end else if (capture_start) begin
      position <= '0;
      account <= '0;
    end else if (flush_now) begin
      position <= {~position[4], 4'd0};
    end else begin
      position <= position + total_words[4:0];
      account <= account + 32'(slot_size[0]) + 32'(slot_size[1]);
    end
  end

  // Placement stage registers
  logic                  place_valid;
  logic [1:0]            place_slot_valid;
  logic [1:0]            place_direction;
  logic [1:0][4:0]       place_start;
  logic [1:0][5:0]       place_size;
  logic [1:0][3:0]       place_offset;
  logic [1:0][3:0]       place_header_bank;
  logic [1:0][1:0]       place_header_count;
  logic [1:0][2:0][31:0] place_header;
  logic                  place_completes;
  logic                  place_row;
  logic [15:0]           place_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_slot_valid <= '0;
      place_completes <= 1'b0;
    end else begin
      place_valid <= issue_valid && !issue_discard;
      place_slot_valid <= slot_counts;
      place_completes <= (issue_valid && !issue_discard && row_completes) || flush_now;
    end
  end

  always_ff @(posedge clk) begin
    place_direction <= issue_direction;
    place_start <= slot_start;
    place_size <= slot_size;
    place_offset <= direction_offset;
    place_header_bank <= direction_header_bank;
    place_header_count <= direction_header_count;
    place_header <= direction_header;
    place_row <= position[4];
    place_keep <= flush_now ? (16'd1 << position[3:0]) - 16'd1 : 16'hffff;
  end

  // Alignment stage registers
  logic              align_valid;
  logic [1:0]        align_slot_valid;
  logic [1:0]        align_direction;
  logic [1:0][4:0]   align_start;
  logic [1:0][5:0]   align_size;
  logic [1:0][3:0]   align_offset;
  logic              align_completes;
  logic              align_row;
  logic [15:0]       align_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_slot_valid <= '0;
      align_completes <= 1'b0;
    end else begin
      align_valid <= place_valid;
      align_slot_valid <= place_slot_valid;
      align_completes <= place_completes;
    end
  end

  always_ff @(posedge clk) begin
    align_direction <= place_direction;
    align_start <= place_start;
    align_size <= place_size;
    align_offset <= place_offset;
    align_row <= place_row;
    align_keep <= place_keep;
  end

  // Put header words into their banks, register, then rotate banks onto columns
  // The register keeps synthesis from folding the header select into the
  // rotation, which tripled its LUT count. The rotation is written out in four
  // steps of 1, 2, 4 and 8 columns, one LUT per bit and step.
  logic [1:0][15:0][31:0] bank_words;
  logic [1:0][4:0][15:0][31:0] stage;

  for (genvar d = 0; d < 2; d++) begin : align
    for (genvar b = 0; b < 16; b++) begin : bank
      logic [3:0]  index;
      logic [31:0] read_word;

      assign index = 4'(b) - place_header_bank[d];
      assign read_word = (d == 0) ? a_data_read_words[b] : b_data_read_words[b];
      always_ff @(posedge clk) begin
        bank_words[d][b] <= (index < 4'(place_header_count[d])) ? place_header[d][index[1:0]] : read_word;
      end
    end

    assign stage[d][0] = bank_words[d];

    for (genvar k = 0; k < 4; k++) begin : rotate
      for (genvar c = 0; c < 16; c++) begin : column
        assign stage[d][k+1][c] = align_offset[d][k] ? stage[d][k][(c + (1 << k)) % 16] : stage[d][k][c];
      end
    end
  end

  // Write each column into the row its stream position falls in
  logic [1:0][15:0][31:0] window;
  logic [15:0][31:0]      pushed_row;
  logic                   push;
  logic                   push_row;
  logic [15:0]            push_keep;

  for (genvar c = 0; c < 16; c++) begin : column
    logic [3:0]  index_first, index_second;
    logic [1:0]  covered;
    logic        second;
    logic        row;
    logic [31:0] word;

    assign index_first  = 4'(c) - align_start[0][3:0];
    assign index_second = 4'(c) - align_start[1][3:0];
    assign covered[0] = align_valid && align_slot_valid[0] && ({2'b0, index_first} < align_size[0]);
    assign covered[1] = align_valid && align_slot_valid[1] && ({2'b0, index_second} < align_size[1]);
    assign second = !covered[0];
    assign word = align_direction[second] ? stage[1][4][c] : stage[0][4][c];

    // Columns left of a slot's start fall in the following row
    if (c == 15) begin : last_column
      assign row = second ? align_start[1][4] : align_start[0][4];
    end else begin : other_column
      assign row = second ? align_start[1][4] ^ (4'(c) < align_start[1][3:0])
                          : align_start[0][4] ^ (4'(c) < align_start[0][3:0]);
    end

    for (genvar r = 0; r < 2; r++) begin : line
      always_ff @(posedge clk) begin
        if ((|covered) && row == 1'(r)) window[r][c] <= word;
      end
    end

    // Zero the columns beyond the fill of a padded row
    assign pushed_row[c] = !push_keep[c] ? 32'd0 : push_row ? window[1][c] : window[0][c];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_row <= 1'b0;
      push_keep <= '0;
    end else begin
      push <= align_completes;
      push_row <= align_row;
      push_keep <= align_keep;
    end
  end

  // Row queue
  logic [511:0] rows [QUEUE_ROWS];
  logic [3:0]   queue_write, queue_read;
  logic [4:0]   queue_count;

  always_ff @(posedge clk) begin
    if (push) rows[queue_write] <= pushed_row;
  end

  assign row_write = (queue_count != 5'd0) && row_ready;
  assign row_data  = rows[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 4'(push);
      queue_read <= queue_read + 4'(row_write);
      queue_count <= queue_count + 5'(push) - 5'(row_write);
    end
  end

  // Leave room for a row from every stage behind the queue
  assign ready = (queue_count <= 5'(QUEUE_ROWS - 6));

  // Pad the last row
  assign pipeline_empty = !in_valid && !issue_valid && !place_valid && !place_completes && !align_valid && !align_completes && !push;
  assign flush_now = flush && pipeline_empty && (position[3:0] != 4'd0) && (queue_count < 5'(QUEUE_ROWS));
  assign flushed = pipeline_empty && (position[3:0] == 4'd0) && (queue_count == 5'd0);

endmodule
