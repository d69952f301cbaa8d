// Reset path test design
module reset_paths_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_in_n,
  input  logic       start,
  input  logic [3:0] data_in,
  output logic [1:0] state_out,
  output logic [3:0] data_out,
  output logic       link_out
);

  logic main_rst_n;
  logic link_rst_n;

  // Synchronize the main reset and the link reset, which also asserts with the main one
`ifdef NO_RESET_SYNC
  assign main_rst_n = rst_n;
  assign link_rst_n = rst_n & link_in_n;
`else
  reset_sync main_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(main_rst_n));
  reset_sync link_reset (.clk(clk), .rst_in_n(rst_n & link_in_n), .rst_out_n(link_rst_n));
`endif

  // Take the link reset into the main domain through a plain synchronizer
  (* async_reg = "true" *) logic [1:0] link_seen;

  always_ff @(posedge clk) link_seen <= {link_seen[0], link_rst_n};

  // Link side flag, cleared by the link reset
  logic link_up;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) link_up <= 1'b0;
    else             link_up <= link_up | start;
  end

  // Main state, cleared by the main reset only
  logic [1:0] state;
  logic       accept;

`ifdef PLANT_RESET_DATA
  assign accept = start && link_rst_n;
`elsif PLANT_THROUGH_FLOP
  assign accept = start && link_up;
`else
  assign accept = start && link_seen[1];
`endif

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n)  state <= 2'd0;
    else if (accept)  state <= state + 2'd1;
  end

  // Link count, cleared by the link reset and fed by the main state
  logic [1:0] link_count;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) link_count <= 2'd0;
    else             link_count <= link_count + {1'b0, state[0] & link_up};
  end

  // Hold data without a reset
  logic [3:0] data_held;

  always_ff @(posedge clk) data_held <= data_in ^ {state, link_count};

`ifdef PLANT_GATED_CLEAR
  // Clear a flag by the link reset only while start is low
  logic gated_rst_n;
  logic gated_flag;

  assign gated_rst_n = link_rst_n | start;

  always_ff @(posedge clk or negedge gated_rst_n) begin
    if (!gated_rst_n) gated_flag <= 1'b0;
    else              gated_flag <= 1'b1;
  end

  assign link_out = gated_flag;
`else
  assign link_out = link_up;
`endif

  assign state_out = state;
  assign data_out  = data_held;

endmodule
