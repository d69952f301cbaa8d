// Domain reset control
module reset_control #(
  parameter int HOLD_CYCLES = 16,
  parameter int CORE_DELAY  = 64,
  parameter int USB_DELAY   = 4096
) (
  input  logic       ref_clk,
  input  logic       board_rst_n,
  input  logic       pll_locked,
  input  logic [2:0] domain_reset_toggle,

  output logic       core_reset_request,
  output logic       sdram_reset_request,
  output logic       usb_reset_request
);

  localparam int CORE = 0;
  localparam int SDRAM = 1;
  localparam int USB = 2;

  logic ref_rst_n;

  reset_sync board_reset (.clk(ref_clk), .rst_in_n(board_rst_n), .rst_out_n(ref_rst_n));

  // Synchronize lock and request toggles
  logic       locked;
  logic [2:0] toggle_seen;
  logic [2:0] toggle_last;

  sync_bits #(.WIDTH(1)) sync_lock (.clk(ref_clk), .rst_n(ref_rst_n), .in(pll_locked), .out(locked));
  sync_bits #(.WIDTH(3)) sync_toggle (.clk(ref_clk), .rst_n(ref_rst_n), .in(domain_reset_toggle), .out(toggle_seen));

  // Ignore toggle changes while the core is held or just released.
  // The toggle flops are cleared by the core reset itself, which would otherwise read as a new request.
  logic [2:0] requested;
  logic       core_quiet;

  assign requested = (toggle_seen ^ toggle_last) & {3{core_quiet}};

  // Delay each request so that the reply to the DOMAIN_RESET write leaves first
  logic [$clog2(USB_DELAY+1)-1:0] delay_count [3];
  logic [2:0]                      delay_active;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold_count [3];
  logic [2:0]                      cause;

  assign cause[CORE]  = !locked || (delay_active[CORE] && delay_count[CORE] == '0);
  assign cause[SDRAM] = !locked || (delay_active[SDRAM] && delay_count[SDRAM] == '0);
  assign cause[USB]   = delay_active[USB] && delay_count[USB] == '0;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      toggle_last  <= '0;
      core_quiet   <= 1'b0;
      delay_active <= '0;
      for (int i = 0; i < 3; i++) begin
        delay_count[i] <= '0;
        hold_count[i]  <= '0;
      end
      core_reset_request  <= 1'b1;
      sdram_reset_request <= 1'b1;
      usb_reset_request   <= 1'b1;
    end else begin
      toggle_last <= toggle_seen;
      core_quiet  <= !core_reset_request && (hold_count[CORE] == '0);

      for (int i = 0; i < 3; i++) begin
        if (requested[i] && !delay_active[i]) begin
          delay_active[i] <= 1'b1;
          delay_count[i]  <= (i == USB) ? ($clog2(USB_DELAY+1))'(USB_DELAY - 1)
                                        : ($clog2(USB_DELAY+1))'(CORE_DELAY - 1);
        end else if (delay_active[i]) begin
          if (delay_count[i] == '0) delay_active[i] <= 1'b0;
          else                      delay_count[i] <= delay_count[i] - 1'b1;
        end

        if (cause[i])                hold_count[i] <= ($clog2(HOLD_CYCLES+1))'(HOLD_CYCLES - 1);
        else if (hold_count[i] != '0) hold_count[i] <= hold_count[i] - 1'b1;
      end

      core_reset_request  <= cause[CORE]  || hold_count[CORE]  != '0;
      sdram_reset_request <= cause[SDRAM] || hold_count[SDRAM] != '0;
      usb_reset_request   <= cause[USB]   || hold_count[USB]   != '0;
    end
  end

endmodule
