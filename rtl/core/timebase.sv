// Timebase
module timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_now,        // 4 ns units
  output logic [45:0] timebase_gray    // Gray code of time_now[47:2], one cycle behind
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now      <= '0;
      timebase_gray <= '0;
    end else begin
      time_now      <= time_now + 48'd4;
      timebase_gray <= time_now[47:2] ^ (time_now[47:2] >> 1);
    end
  end

endmodule
