// Receive PHY primitives
module rx_phy #(
  parameter int CLKI_DIV      = 2,
  parameter int CLKFB_DIV     = 7,
  parameter int CLKOP_DIV     = 2,
  parameter int EDGE_DIV      = 2,
  parameter int EDGE_CPHASE   = 1,
  parameter int EDGE_FPHASE   = 4
) (
  input  logic         clk_p,
  input  logic [15:0]  data_p,
  input  logic         divider_reset,  // async, also resets the deserializers
  input  logic         edge_stop,
  input  logic         align_word,     // word clock domain pulse
  output logic         pll_lock,
  output logic         word_clk,
  output logic [111:0] word            // bit 7*p + t is bit t of pair p
);

  logic feedback;
  logic edge_source;
  logic edge_clk;

  // Multiply the forwarded clock by 3.5, sampling clock a quarter period late
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (CLKI_DIV),
    .CLKFB_DIV       (CLKFB_DIV),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (CLKOP_DIV),
    .CLKOP_CPHASE    (CLKOP_DIV - 1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (EDGE_DIV),
    .CLKOS_CPHASE    (EDGE_CPHASE),
    .CLKOS_FPHASE    (EDGE_FPHASE)
  ) word_pll (
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKI         (clk_p),
    .CLKFB        (feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback),
    .CLKOS        (edge_source),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ECLKSYNCB edge_sync (
    .ECLKI (edge_source),
    .STOP  (edge_stop),
    .ECLKO (edge_clk)
  );

  CLKDIVF #(
    .GSR ("DISABLED"),
    .DIV ("3.5")
  ) word_divider (
    .CLKI    (edge_clk),
    .RST     (divider_reset),
    .ALIGNWD (align_word),
    .CDIVX   (word_clk)
  );

  // Deserialize the data pairs. The clock pad must feed the PLL alone, because
  // nextpnr packs an IDDR71B only when its pad net has no other load.
  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    IDDR71B #(.GSR("DISABLED")) deserializer (
      .D       (data_p[pair]),
      .SCLK    (word_clk),
      .ECLK    (edge_clk),
      .RST     (divider_reset),
      .ALIGNWD (align_word),
      .Q0      (word[7*pair + 0]),
      .Q1      (word[7*pair + 1]),
      .Q2      (word[7*pair + 2]),
      .Q3      (word[7*pair + 3]),
      .Q4      (word[7*pair + 4]),
      .Q5      (word[7*pair + 5]),
      .Q6      (word[7*pair + 6])
    );
  end

endmodule
