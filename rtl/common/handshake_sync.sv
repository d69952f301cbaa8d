// Request and acknowledge crossing with held data
module handshake_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // Clear both halves while either side is in reset.
  // A reset of one half alone would leave the toggles unequal and replay the last request.
  logic joint_rst_n;
  logic src_side_rst_n;
  logic dst_side_rst_n;

  assign joint_rst_n = src_rst_n & dst_rst_n;

  reset_sync src_reset (.clk(src_clk), .rst_in_n(joint_rst_n), .rst_out_n(src_side_rst_n));
  reset_sync dst_reset (.clk(dst_clk), .rst_in_n(joint_rst_n), .rst_out_n(dst_side_rst_n));

  // Turn each half's reset into a synchronous clear through two plain flops.
  // The clear then reaches a half through as many flops as the other half's toggle does, and
  // that toggle changes only after its own clear, so the clear always arrives first and wins.
  // Each half is released only after the other's cleared toggle has passed its synchronizer,
  // which relies on a domain reset being held for many cycles of both clocks (16 reference cycles).
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] src_up = 2'b00;
  (* async_reg = "true" *) logic [1:0] dst_up = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic src_clear;
  logic dst_clear;

  always_ff @(posedge src_clk) src_up <= {src_up[0], src_side_rst_n};
  always_ff @(posedge dst_clk) dst_up <= {dst_up[0], dst_side_rst_n};

  assign src_clear = !src_up[1];
  assign dst_clear = !dst_up[1];

  logic             request_toggle;
  logic             ack_toggle;
  logic             ack_seen;
  logic             request_seen;
  logic             request_last;
  logic [WIDTH-1:0] held;

  // Source side: take nothing while clear, hold data until the toggle comes back
  assign src_ready = !src_clear && (request_toggle == ack_seen);

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request_toggle <= 1'b0;
    end else if (src_valid && src_ready) begin
      request_toggle <= ~request_toggle;
      held           <= src_data;
    end
  end

  sync_bits #(.WIDTH(1)) sync_ack (.clk(src_clk), .rst_n(1'b1), .in(ack_toggle), .out(ack_seen));

  // Destination side: sample held data one cycle after the toggle settles
  sync_bits #(.WIDTH(1)) sync_request (.clk(dst_clk), .rst_n(1'b1), .in(request_toggle), .out(request_seen));

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      request_last <= 1'b0;
      ack_toggle   <= 1'b0;
      dst_valid    <= 1'b0;
      dst_data     <= '0;
    end else begin
      request_last <= request_seen;
      dst_valid    <= 1'b0;
      if (request_seen != request_last) begin
        dst_data   <= held;
        dst_valid  <= 1'b1;
        ack_toggle <= request_seen;
      end
    end
  end

endmodule
