// Merge path
module merge_path (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0][1:0]        header_write,
  input  logic [1:0][1:0][95:0]  header_words,
  input  logic [1:0][4:0]        data_count,
  input  logic [1:0][15:0][31:0] data_words,
  input  logic [1:0][47:0]       watermark,
  output logic [1:0][13:0]       data_free,
  output logic [1:0][10:0]       header_free,

  input  logic                   start_pulse,
  input  logic                   stop_pulse,
  input  logic [10:0]            truncate_words,
  input  logic [25:0]            trace_limit_words,
  input  logic [31:0]            build_id,
  input  logic [47:0]            timebase,
  input  logic [31:0]            dropped_packets_a,
  input  logic [31:0]            dropped_packets_b,

  output logic                   capture_open,
  output logic [47:0]            window_start,
  output logic                   window_end_valid,
  output logic [47:0]            window_end,

  output logic                   capturing,
  output logic                   draining,
  output logic                   trace_ready,
  output logic                   trace_full,
  output logic [31:0]            trace_length,

  output logic                   row_write,
  output logic [511:0]           row_data,
  input  logic                   row_ready,
  output logic                   capture_start,
  output logic                   flush_request,
  input  logic                   flush_done,
  input  logic                   sdram_ready
);

  logic [1:0]            head_valid;
  logic [1:0][95:0]      head_words;
  logic [1:0][10:0]      head_length;
  logic [1:0]            bound0_valid, bound1_valid;
  logic [1:0][47:0]      bound0, bound1;
  logic [1:0]            pop;
  logic [1:0]            data_read;
  logic [1:0][12:0]      data_read_address;
  logic [1:0][15:0][31:0] data_read_words;
  logic [1:0][10:0]      data_release;

  // Record FIFOs, A then B
  for (genvar d = 0; d < 2; d++) begin : direction
    /* verilator lint_off PINCONNECTEMPTY */
    record_fifo fifo (
      .clk, .rst_n,
      .header_write(header_write[d]), .header_words(header_words[d]),
      .data_count(data_count[d]), .data_words(data_words[d]),
      .watermark(watermark[d]), .data_free(data_free[d]), .header_free(header_free[d]),
      .head_valid(head_valid[d]), .head_words(head_words[d]), .head_length(head_length[d]),
      .next_valid(), .next_words(),
      .bound0_valid(bound0_valid[d]), .bound0(bound0[d]),
      .bound1_valid(bound1_valid[d]), .bound1(bound1[d]),
      .pop(pop[d]),
      .data_read(data_read[d]), .data_read_address(data_read_address[d]),
      .data_read_words(data_read_words[d]), .data_release(data_release[d])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Merge
  logic              merge_active, merge_busy, packer_ready;
  logic              control_valid, control_taken;
  logic [4:0][31:0]  control_words;
  logic              slots_valid, slots_discard;
  logic [1:0]        slot_valid, slot_direction;
  logic [1:0][1:0]   slot_header_count;
  logic [1:0][10:0]  slot_body_count;
  logic [2:0][31:0]  first_words;
  logic [2:0][31:0]  second_words;

  merge order (
    .clk, .rst_n,
    .active(merge_active), .packer_ready,
    .a_head_valid(head_valid[0]), .a_head_words(head_words[0]), .a_head_length(head_length[0]),
    .a_bound0_valid(bound0_valid[0]), .a_bound0(bound0[0]),
    .a_bound1_valid(bound1_valid[0]), .a_bound1(bound1[0]), .a_pop(pop[0]),
    .b_head_valid(head_valid[1]), .b_head_words(head_words[1]), .b_head_length(head_length[1]),
    .b_bound0_valid(bound0_valid[1]), .b_bound0(bound0[1]),
    .b_bound1_valid(bound1_valid[1]), .b_bound1(bound1[1]), .b_pop(pop[1]),
    .control_valid, .control_words, .control_taken, .busy(merge_busy),
    .out_valid(slots_valid), .out_discard(slots_discard), .out_slot_valid(slot_valid),
    .out_direction(slot_direction), .out_header_count(slot_header_count),
    .out_body_count(slot_body_count), .out_first_words(first_words), .out_second_words(second_words)
  );

  // Packer
  logic        packer_flush, packer_flushed;
  logic [31:0] account;

  packer pack (
    .clk, .rst_n, .capture_start,
    .in_valid(slots_valid), .in_discard(slots_discard), .in_slot_valid(slot_valid),
    .in_direction(slot_direction), .in_header_count(slot_header_count),
    .in_body_count(slot_body_count), .in_first_words(first_words), .in_second_words(second_words),
    .ready(packer_ready),
    .a_data_read(data_read[0]), .a_data_read_address(data_read_address[0]),
    .a_data_read_words(data_read_words[0]), .a_data_release(data_release[0]),
    .b_data_read(data_read[1]), .b_data_read_address(data_read_address[1]),
    .b_data_read_words(data_read_words[1]), .b_data_release(data_release[1]),
    .flush(packer_flush), .flushed(packer_flushed), .account,
    .row_write, .row_data, .row_ready
  );

  // Capture control
  capture_control control (
    .clk, .rst_n,
    .start_pulse, .stop_pulse, .truncate_words, .trace_limit_words, .build_id, .timebase,
    .sdram_ready, .dropped_packets_a, .dropped_packets_b,
    .capture_open, .window_start, .window_end_valid, .window_end,
    .a_bound0_valid(bound0_valid[0]), .a_bound0(bound0[0]),
    .b_bound0_valid(bound0_valid[1]), .b_bound0(bound0[1]),
    .merge_busy, .merge_active, .control_valid, .control_words, .control_taken,
    .packer_flush, .packer_flushed, .account,
    .capture_start, .flush_request, .flush_done,
    .capturing, .draining, .trace_ready, .trace_full, .trace_length
  );

endmodule
