// Asynchronous FIFO with joint reset
module async_fifo #(
  parameter int WIDTH = 228,
  parameter int ADDR_BITS = 9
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

  logic rd_rst_n;
  logic wr_rst_n;
  logic rd_out_of_reset;

  // Release the read side first and the write side only once the read side is out
  reset_sync rd_reset (.clk(rd_clk), .rst_in_n(~reset_request), .rst_out_n(rd_rst_n));
  reset_sync wr_reset (.clk(wr_clk), .rst_in_n(~reset_request & rd_out_of_reset), .rst_out_n(wr_rst_n));

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rd_clk or posedge reset_request) begin
    if (reset_request) rd_out_of_reset <= 1'b0;
    else               rd_out_of_reset <= rd_rst_n;
  end

  /* verilator lint_on SYNCASYNCNET */

  assign wr_ready = wr_rst_n;
  assign rd_ready = rd_rst_n;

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

  // Write side
  // Compare Gray codes directly to keep the decode off the flag paths
  assign wr_full = !wr_rst_n ||
                   (wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  sync_bits #(.WIDTH(ADDR_BITS+1)) sync_rd_gray (.clk(wr_clk), .rst_n(wr_rst_n), .in(rd_gray), .out(rd_gray_seen));

  // Read side
  sync_bits #(.WIDTH(ADDR_BITS+1)) sync_wr_gray (.clk(rd_clk), .rst_n(rd_rst_n), .in(wr_gray), .out(wr_gray_seen));
  assign wr_ptr_seen = from_gray(wr_gray_seen);
  assign rd_level = wr_ptr_seen - rd_ptr;
  assign rd_empty = !rd_rst_n || (wr_gray_seen == rd_gray);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_en && !rd_empty;
      if (rd_en && !rd_empty) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(1 << ADDR_BITS)) storage (
    .wr_clk(wr_clk), .wr_en(wr_en && !wr_full), .wr_addr(wr_ptr[ADDR_BITS-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(rd_en && !rd_empty), .rd_addr(rd_ptr[ADDR_BITS-1:0]), .rd_data(rd_data)
  );

endmodule
