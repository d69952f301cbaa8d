// Receive placement probe

module probe_receive (
    input  logic        clk_p,
    input  logic [15:0] data_p,
    output logic        word_parity,
    output logic        locked
);

    logic edge_source;
    logic edge_clock;
    logic word_clock;
    logic lock_raw;

    // Multiply the forwarded clock by 3.5 to 300 MHz
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (2),
        .CLKFB_DIV        (7),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (2),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0)
    ) word_pll (
        .CLKI         (clk_p),
        .CLKFB        (edge_source),
        .CLKOP        (edge_source),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .CLKINTFB     (),
        .LOCK         (lock_raw),
        .INTLOCK      (),
        .REFCLK       (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    assign locked = lock_raw;

    // Hold the divider in reset until the PLL locks
    logic [1:0] lock_sync;
    always_ff @(posedge edge_source or negedge lock_raw) begin
        if (!lock_raw) lock_sync <= 2'b00;
        else           lock_sync <= {lock_sync[0], 1'b1};
    end

    ECLKSYNCB edge_sync (
        .ECLKI (edge_source),
        .STOP  (1'b0),
        .ECLKO (edge_clock)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("3.5")
    ) word_divider (
        .CLKI    (edge_clock),
        .RST     (~lock_sync[1]),
        .ALIGNWD (1'b0),
        .CDIVX   (word_clock)
    );

    // Deserialize each pair 7:1
    logic [6:0] slice [16];
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        IDDR71B deserializer (
            .D       (data_p[lane]),
            .ECLK    (edge_clock),
            .SCLK    (word_clock),
            .RST     (~lock_sync[1]),
            .ALIGNWD (1'b0),
            .Q0      (slice[lane][0]),
            .Q1      (slice[lane][1]),
            .Q2      (slice[lane][2]),
            .Q3      (slice[lane][3]),
            .Q4      (slice[lane][4]),
            .Q5      (slice[lane][5]),
            .Q6      (slice[lane][6])
        );
    end

    // Fold the word so every bit is kept
    logic [111:0] word;
    always_ff @(posedge word_clock) begin
        for (int lane = 0; lane < 16; lane++)
            word[7 * lane +: 7] <= slice[lane];
        word_parity <= ^word;
    end

endmodule

module probe_sdram_oddr (
    input  logic        clock,
    input  logic        clock_shifted,
    input  logic [31:0] write_data,
    input  logic        drive,
    output logic [31:0] read_data,
    output logic        sd_clk,
    inout  wire  [31:0] sd_dq
);

    // Forward the shifted clock through an output DDR register
    ODDRX1F clock_out (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clock_shifted),
        .RST  (1'b0),
        .Q    (sd_clk)
    );

    // Register data in both directions with X1 DDR cells
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
        logic pad_out;
        logic rise;
        logic fall;

        ODDRX1F data_out (
            .D0   (write_data[bit_index]),
            .D1   (write_data[bit_index]),
            .SCLK (clock),
            .RST  (1'b0),
            .Q    (pad_out)
        );

        assign sd_dq[bit_index] = drive ? pad_out : 1'bz;

        IDDRX1F data_in (
            .D    (sd_dq[bit_index]),
            .SCLK (clock),
            .RST  (1'b0),
            .Q0   (rise),
            .Q1   (fall)
        );

        assign read_data[bit_index] = rise ^ fall;
    end

endmodule

module probe_sdram_ioff (
    input  logic        clock,
    input  logic        clock_shifted,
    input  logic [31:0] write_data,
    input  logic        drive,
    output logic [31:0] read_data,
    output logic        sd_clk,
    inout  wire  [31:0] sd_dq
);

    ODDRX1F clock_out (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clock_shifted),
        .RST  (1'b0),
        .Q    (sd_clk)
    );

    // Ask for I/O flip-flops on data, enable included
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
        (* syn_useioff *) logic data_out;
        logic enable_out;
        (* syn_useioff *) logic data_in;

        always_ff @(posedge clock) begin
            data_out   <= write_data[bit_index];
            enable_out <= drive;
            data_in    <= sd_dq[bit_index];
        end

        assign sd_dq[bit_index]     = enable_out ? data_out : 1'bz;
        assign read_data[bit_index] = data_in;
    end

endmodule

module rx_place_probe (
    input  logic        ref_clk_25,
    input  logic        rst_n,
    output logic [3:0]  status_led,

    input  logic        a_clk_p,
    input  logic [15:0] a_data_p,
    input  logic        b_clk_p,
    input  logic [15:0] b_data_p,

    output logic        sd0_clk,
    output logic        sd0_cke,
    output logic        sd0_cs_n,
    output logic        sd0_ras_n,
    output logic        sd0_cas_n,
    output logic        sd0_we_n,
    output logic [1:0]  sd0_ba,
    output logic [12:0] sd0_addr,
    output logic [3:0]  sd0_dqm,
    inout  wire  [31:0] sd0_dq,

    output logic        sd1_clk,
    output logic        sd1_cke,
    output logic        sd1_cs_n,
    output logic        sd1_ras_n,
    output logic        sd1_cas_n,
    output logic        sd1_we_n,
    output logic [1:0]  sd1_ba,
    output logic [12:0] sd1_addr,
    output logic [3:0]  sd1_dqm,
    inout  wire  [31:0] sd1_dq,

    input  logic        usb_clk,
    inout  wire  [7:0]  usb_data,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n
);

    logic sdram_clock;
    logic core_clock;
    logic sdram_clock_shifted;
    logic core_locked;

    // Derive the core and SDRAM clocks from the reference
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (8),
        .CLKOS_CPHASE     (7),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (4),
        .CLKOS2_CPHASE    (4),
        .CLKOS2_FPHASE    (0)
    ) core_pll (
        .CLKI         (ref_clk_25),
        .CLKFB        (sdram_clock),
        .CLKOP        (sdram_clock),
        .CLKOS        (core_clock),
        .CLKOS2       (sdram_clock_shifted),
        .CLKOS3       (),
        .CLKINTFB     (),
        .LOCK         (core_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // Receive both directions
    logic a_parity, a_locked;
    logic b_parity, b_locked;

    probe_receive receive_a (.clk_p(a_clk_p), .data_p(a_data_p), .word_parity(a_parity), .locked(a_locked));
    probe_receive receive_b (.clk_p(b_clk_p), .data_p(b_data_p), .word_parity(b_parity), .locked(b_locked));

    // Count in the core domain
    logic [31:0] core_count;
    always_ff @(posedge core_clock or negedge rst_n) begin
        if (!rst_n) core_count <= '0;
        else        core_count <= core_count + 32'd1;
    end

    assign status_led = {a_parity ^ b_parity, b_locked, a_locked, core_count[31] & core_locked};

    // Drive both SDRAM channels from a shift register
    logic [63:0] sdram_count;
    logic [31:0] read_0, read_1;
    always_ff @(posedge sdram_clock) begin
        sdram_count <= {sdram_count[62:0] ^ {read_0, read_1[31:1]}, sdram_count[63] ^ sdram_count[62]};
    end

    probe_sdram_oddr channel_0 (
        .clock(sdram_clock), .clock_shifted(sdram_clock_shifted),
        .write_data(sdram_count[63:32]), .drive(sdram_count[3]),
        .read_data(read_0), .sd_clk(sd0_clk), .sd_dq(sd0_dq)
    );

    probe_sdram_ioff channel_1 (
        .clock(sdram_clock), .clock_shifted(sdram_clock_shifted),
        .write_data(sdram_count[62:31]), .drive(sdram_count[4]),
        .read_data(read_1), .sd_clk(sd1_clk), .sd_dq(sd1_dq)
    );

    always_ff @(posedge sdram_clock) begin
        {sd0_cke, sd0_cs_n, sd0_ras_n, sd0_cas_n, sd0_we_n, sd0_ba, sd0_addr, sd0_dqm} <= sdram_count[24:0];
        {sd1_cke, sd1_cs_n, sd1_ras_n, sd1_cas_n, sd1_we_n, sd1_ba, sd1_addr, sd1_dqm} <= ~sdram_count[49:25];
    end

    // Loop the USB bus through I/O registers
    logic [7:0] usb_in;
    logic [7:0] usb_count;
    always_ff @(posedge usb_clk) begin
        usb_count <= usb_count + usb_in;
        {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} <= {usb_rxf_n, ~usb_txe_n, ~usb_count[7:6]};
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_usb
        (* syn_useioff *) logic data_in;
        (* syn_useioff *) logic data_out;
        logic drive_bus;

        always_ff @(posedge usb_clk) begin
            data_in     <= usb_data[bit_index];
            data_out    <= usb_count[bit_index];
            drive_bus   <= ~usb_txe_n;
        end

        assign usb_data[bit_index] = drive_bus ? data_out : 1'bz;
        assign usb_in[bit_index]   = data_in;
    end

endmodule
