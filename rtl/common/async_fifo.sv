// Asynchronous FIFO with joint reset
module async_fifo #(
  parameter int WIDTH = 228,
  parameter int ADDR_BITS = 9,
  // Set where the write clock can stop while reset is requested
  parameter bit WRITE_CLOCK_STOPS = 1'b1
) (
  // Either side may request reset; both sides enter it together
  input  logic             reset_request,

  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_empty,
  output logic             rd_ready,
  output logic [ADDR_BITS:0] rd_level
);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [ADDR_BITS:0] wr_ptr, wr_gray, rd_ptr, rd_gray;
  logic [ADDR_BITS:0] wr_gray_seen, rd_gray_seen;
  logic [ADDR_BITS:0] wr_ptr_seen;

  // Read side clear
  // The read clock keeps running in reset, so the request is caught by a reset synchronizer and
  // then passed through two plain flops. The read side clears on its own edges, and its outputs
  // never change between them.
  logic rd_rst_n;
  logic rd_clear;
  /* verilator lint_off PROCASSINIT */
  logic rd_cleared_n = 1'b0;
  (* async_reg = "true" *) logic [1:0] rd_up = 2'b00;
  /* verilator lint_on PROCASSINIT */

  reset_sync rd_reset (.clk(rd_clk), .rst_in_n(~reset_request), .rst_out_n(rd_rst_n));

  always_ff @(posedge rd_clk) rd_up <= {rd_up[0], rd_rst_n};

  assign rd_clear = !rd_up[1];
  assign rd_ready = rd_up[1];

  // Tell the write side once the read side is clear, and again once it is out
  always_ff @(posedge rd_clk) rd_cleared_n <= !rd_clear;

  // Write side clear
  // Where the write clock can stop, clear the write side at once on a request and release it only
  // after the read side is out. The read side then takes the cleared pointer through three flops
  // against two for its own clear, so it is already clear when the pointer jumps.
  // Where the write clock runs, clear the write side on its own edges, and only once the read side
  // is clear, so the read side never sees the pointer jump.
  logic wr_rst_n;
  logic wr_async_rst_n;
  logic wr_clear;
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] wr_up = 2'b00;
  /* verilator lint_on PROCASSINIT */

  reset_sync wr_reset (
    .clk(wr_clk), .rst_in_n(WRITE_CLOCK_STOPS ? ~reset_request & rd_cleared_n : rd_cleared_n), .rst_out_n(wr_rst_n)
  );

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge wr_clk) wr_up <= {wr_up[0], wr_rst_n};
  /* verilator lint_on SYNCASYNCNET */

  assign wr_async_rst_n = WRITE_CLOCK_STOPS ? wr_rst_n : 1'b1;
  assign wr_clear       = WRITE_CLOCK_STOPS ? 1'b0 : !wr_up[1];
  assign wr_ready       = WRITE_CLOCK_STOPS ? wr_rst_n : wr_up[1];

  // Write side
  // Compare Gray codes directly to keep the decode off the flag paths
  logic wr_step;

  assign wr_full = !wr_ready ||
                   (wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]});
  assign wr_step = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_async_rst_n) begin
    if (!wr_async_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_step) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  sync_bits #(.WIDTH(ADDR_BITS+1)) sync_rd_gray (.clk(wr_clk), .rst_n(wr_async_rst_n), .in(rd_gray), .out(rd_gray_seen));

  // Read side
  logic rd_step;

  sync_bits #(.WIDTH(ADDR_BITS+1), .STAGES(WRITE_CLOCK_STOPS ? 3 : 2)) sync_wr_gray (
    .clk(rd_clk), .rst_n(1'b1), .in(wr_gray), .out(wr_gray_seen)
  );

  assign wr_ptr_seen = from_gray(wr_gray_seen);
  assign rd_level    = wr_ptr_seen - rd_ptr;
  assign rd_empty    = rd_clear || (wr_gray_seen == rd_gray);
  assign rd_step     = rd_en && !rd_empty;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_step;
      if (rd_step) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(1 << ADDR_BITS)) storage (
    .wr_clk(wr_clk), .wr_en(wr_step), .wr_addr(wr_ptr[ADDR_BITS-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(rd_step), .rd_addr(rd_ptr[ADDR_BITS-1:0]), .rd_data(rd_data)
  );

endmodule
