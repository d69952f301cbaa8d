// Staging, trace writer and SDRAM channels
module memory_subsystem #(
  parameter int ROWS             = 3072,
  parameter int POWER_UP_CYCLES  = 25000,
  parameter int REFRESH_SOFT     = 420,
  parameter int REFRESH_HARD     = 930
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sdram_clk,
  input  logic         sdram_rst_n,
  input  logic         sdram_reset_request,
  input  logic         sdram_clk_shifted,
  input  logic         row_write,
  input  logic [511:0] row_data,
  output logic         row_ready,
  input  logic         flush_request,
  output logic         flush_done,
  output logic [21:0]  flush_rows,
  output logic         sdram_ready,
  output logic         trace_invalid,
  input  logic         capture_start,

  // Readback, USB domain
  input  logic         usb_clk,
  input  logic         usb_rst_n,
  input  logic         read_request,
  input  logic [24:0]  read_first_word,
  input  logic [25:0]  read_word_count,
  output logic         read_accepted,
  output logic         read_data_valid,
  output logic [31:0]  read_data,
  input  logic         read_data_taken,
  input  logic         read_abort,
  output logic         read_abort_done,

  // SDRAM channel 0
  output logic         sd0_clk,
  output logic         sd0_cke,
  output logic         sd0_cs_n,
  output logic         sd0_ras_n,
  output logic         sd0_cas_n,
  output logic         sd0_we_n,
  output logic [1:0]   sd0_ba,
  output logic [12:0]  sd0_addr,
  output logic [3:0]   sd0_dqm,
  inout  wire  [31:0]  sd0_dq,

  // SDRAM channel 1
  output logic         sd1_clk,
  output logic         sd1_cke,
  output logic         sd1_cs_n,
  output logic         sd1_ras_n,
  output logic         sd1_cas_n,
  output logic         sd1_we_n,
  output logic [1:0]   sd1_ba,
  output logic [12:0]  sd1_addr,
  output logic [3:0]   sd1_dqm,
  inout  wire  [31:0]  sd1_dq
);

  // Start, flush and resynchronization crossing
  logic        command_valid;
  logic [13:0] command_data;
  logic        command_ready;
  logic        command_arrived;
  logic [13:0] command_arrived_data;
  logic        reply_valid;
  logic [21:0] reply_rows;
  logic        reply_open;
  logic        reply_ready;
  logic        reply_arrived;
  logic [21:0] reply_arrived_rows;

  handshake_sync #(.WIDTH(14)) command_crossing (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_valid(command_valid), .src_data(command_data),
    .src_ready(command_ready),
    .dst_clk(sdram_clk), .dst_rst_n(sdram_rst_n), .dst_valid(command_arrived), .dst_data(command_arrived_data)
  );

  handshake_sync #(.WIDTH(22)) reply_crossing (
    .src_clk(sdram_clk), .src_rst_n(sdram_rst_n), .src_valid(reply_valid), .src_data(reply_rows),
    .src_ready(reply_open),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_valid(reply_arrived), .dst_data(reply_arrived_rows)
  );

  // Register the reply ready to keep its gate off the trace writer's repoint path. The writer
  // replies only to a command, and the core sends none before the last reply, so the ready that
  // lags a take by a cycle never offers a second one.
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) reply_ready <= 1'b0;
    else              reply_ready <= reply_open;
  end

  // Status into the core
  logic channels_ready;
  logic sdram_side_ready;
  logic sdram_ready_seen;
  logic trace_invalid_flag;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) sdram_side_ready <= 1'b0;
    else              sdram_side_ready <= channels_ready;
  end

  // Bring ready into the core as a plain two-flop level, cleared by the core reset only. The
  // SDRAM reset clears its source without a clock, and staging, the packer and capture control
  // must all take its fall at the same core edge, so ready drops two or three core cycles late.
  sync_bits #(.WIDTH(1)) ready_to_core (
    .clk(core_clk), .rst_n(core_rst_n), .in(sdram_side_ready), .out(sdram_ready_seen)
  );

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_invalid (
    .clk(core_clk), .rst_n(core_rst_n), .in(trace_invalid_flag), .out(trace_invalid)
  );

  assign sdram_ready = sdram_ready_seen;

  // Staging
  logic                core_alive;
  logic                core_alive_seen;
  logic [11:0]         released_row;
  logic [11:0]         written_row;
  logic [1:0][11:0]    staging_row;
  logic [1:0][2:0]     staging_word;
  logic [1:0][31:0]    staging_data;

  staging #(.ROWS(ROWS)) row_staging (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .row_write(row_write), .row_data(row_data), .row_ready(row_ready),
    .capture_start(capture_start), .flush_request(flush_request), .flush_done(flush_done), .flush_rows(flush_rows),
    .sdram_ready_seen(sdram_ready_seen), .core_alive(core_alive),
    .command_valid(command_valid), .command_data(command_data), .command_ready(command_ready),
    .reply_valid(reply_arrived), .reply_rows(reply_arrived_rows),
    .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
    .released_row(released_row), .written_row(written_row),
    .read_row(staging_row), .read_word(staging_word), .read_data(staging_data)
  );

  // Register core alive once more after its synchronizer, which the longer row pointer path allows:
  // the pointer still arrives two cycles after it
  logic core_alive_synced;

  sync_bits #(.WIDTH(1)) sync_core_alive (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .in(core_alive), .out(core_alive_synced)
  );

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) core_alive_seen <= 1'b0;
    else              core_alive_seen <= core_alive_synced;
  end

  // Trace writer
  logic [1:0]       write_push;
  logic [1:0][23:0] write_address;
  logic [1:0]       write_taken;
  logic [1:0]       write_idle;

  trace_writer #(.ROWS(ROWS)) writer (
    .clk(sdram_clk), .rst_n(sdram_rst_n),
    .core_alive_seen(core_alive_seen), .written_row(written_row), .released_row(released_row),
    .trace_invalid(trace_invalid_flag),
    .command_valid(command_arrived && channels_ready), .command_data(command_arrived_data),
    .reply_valid(reply_valid), .reply_rows(reply_rows), .reply_ready(reply_ready),
    .read_row(staging_row), .read_word(staging_word),
    .write_push(write_push), .write_address(write_address), .write_taken(write_taken), .write_idle(write_idle)
  );

  // Readback
  logic [1:0]       channel_read_valid;
  logic [23:0]      channel_read_address;
  logic [1:0]       channel_read_accept;
  logic [1:0]       channel_data_valid;
  logic [1:0][31:0] channel_data;
  logic [1:0]       channel_read_idle;

  readback_engine readback (
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n),
    .read_request(read_request), .read_first_word(read_first_word), .read_word_count(read_word_count),
    .read_accepted(read_accepted), .read_data_valid(read_data_valid), .read_data(read_data),
    .read_data_taken(read_data_taken), .read_abort(read_abort), .read_abort_done(read_abort_done),
    .clk(sdram_clk), .rst_n(sdram_rst_n), .sdram_ready(channels_ready),
    .channel_read_valid(channel_read_valid), .channel_read_address(channel_read_address),
    .channel_read_accept(channel_read_accept), .channel_data_valid(channel_data_valid),
    .channel_data(channel_data), .channel_read_idle(channel_read_idle)
  );

  // SDRAM channels, with their joint ready flag registered once for its many loads. Each channel
  // synchronizes the reset request itself, because one synchronizer for both had to reach across
  // the device within a cycle.
  logic [1:0] channel_ready;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) channels_ready <= 1'b0;
    else              channels_ready <= &channel_ready;
  end

  sdram_controller #(
    .POWER_UP_CYCLES(POWER_UP_CYCLES), .REFRESH_SOFT(REFRESH_SOFT), .REFRESH_HARD(REFRESH_HARD)
  ) channel0 (
    .clk(sdram_clk), .clk_shifted(sdram_clk_shifted), .reset_request(sdram_reset_request), .ready(channel_ready[0]),
    .write_push(write_push[0]), .write_address(write_address[0]), .write_taken(write_taken[0]),
    .write_data(staging_data[0]), .write_idle(write_idle[0]),
    .read_valid(channel_read_valid[0]), .read_address(channel_read_address), .read_accept(channel_read_accept[0]),
    .read_data_valid(channel_data_valid[0]), .read_data(channel_data[0]), .read_idle(channel_read_idle[0]),
    .sd_clk(sd0_clk), .sd_cke(sd0_cke), .sd_cs_n(sd0_cs_n), .sd_ras_n(sd0_ras_n), .sd_cas_n(sd0_cas_n),
    .sd_we_n(sd0_we_n), .sd_ba(sd0_ba), .sd_addr(sd0_addr), .sd_dqm(sd0_dqm), .sd_dq(sd0_dq)
  );

  sdram_controller #(
    .POWER_UP_CYCLES(POWER_UP_CYCLES), .REFRESH_SOFT(REFRESH_SOFT), .REFRESH_HARD(REFRESH_HARD)
  ) channel1 (
    .clk(sdram_clk), .clk_shifted(sdram_clk_shifted), .reset_request(sdram_reset_request), .ready(channel_ready[1]),
    .write_push(write_push[1]), .write_address(write_address[1]), .write_taken(write_taken[1]),
    .write_data(staging_data[1]), .write_idle(write_idle[1]),
    .read_valid(channel_read_valid[1]), .read_address(channel_read_address), .read_accept(channel_read_accept[1]),
    .read_data_valid(channel_data_valid[1]), .read_data(channel_data[1]), .read_idle(channel_read_idle[1]),
    .sd_clk(sd1_clk), .sd_cke(sd1_cke), .sd_cs_n(sd1_cs_n), .sd_ras_n(sd1_ras_n), .sd_cas_n(sd1_cas_n),
    .sd_we_n(sd1_we_n), .sd_ba(sd1_ba), .sd_addr(sd1_addr), .sd_dqm(sd1_dqm), .sd_dq(sd1_dq)
  );

endmodule
