// Stand-in top level with the real ports, clock tree and one triplicated counter
module lfb_top (
    input  logic        lo_clk,
    input  logic        adc_clk,
    input  logic [5:0]  adc_data,
    input  logic        rf_ref,
    input  logic        fiducial,
    output logic        dac_clk,
    output logic [13:0] dac_data,
    input  logic [1:0]  interlock_n,
    output logic        amp_enable,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        mdc,
    inout  wire         mdio
);

    logic clk_sdram, clk_control, clk_eth_tx, lo_lock;
    logic clk_switched, clk_edge, clk_edge_bank3, clk_edge_bank2, clk_divider;
    logic clk_bunch, rf_lock;

    // LO PLL
    (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100",
       FREQUENCY_PIN_CLKOS = "50", FREQUENCY_PIN_CLKOS2 = "125" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(0)
    ) lo_pll (
        .CLKI(lo_clk), .CLKFB(clk_sdram),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_sdram), .CLKOS(clk_control), .CLKOS2(clk_eth_tx), .CLKOS3(),
        .LOCK(lo_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Reference switch and its monitor
    logic use_lo_reference;
    logic [7:0] reference_count;
    DCSC #(.DCSMODE("POS")) reference_switch (
        .CLK0(rf_ref), .CLK1(clk_sdram), .SEL0(use_lo_reference), .SEL1(1'b0),
        .MODESEL(1'b1), .DCSOUT(clk_switched)
    );
    always_ff @(posedge clk_switched) reference_count <= reference_count + 8'd1;

    // RF PLL
    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "200" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("USERCLOCK"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) rf_pll (
        .CLKI(clk_switched), .CLKFB(clk_bunch),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_edge), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(rf_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Edge clocks and bunch divider
    logic resync_stop;
    (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
    ECLKSYNCB edge_sync_bank3 (.ECLKI(clk_edge), .STOP(resync_stop), .ECLKO(clk_edge_bank3));
    (* BEL = "X126/Y46/ECLKSYNC0_BK2" *)
    ECLKSYNCB edge_sync_bank2 (.ECLKI(clk_edge), .STOP(resync_stop), .ECLKO(clk_edge_bank2));
    (* BEL = "X126/Y47/ECLKSYNC1_BK3" *)
    ECLKSYNCB edge_sync_divider (.ECLKI(clk_edge), .STOP(1'b0), .ECLKO(clk_divider));
    CLKDIVF #(.DIV("2.0")) bunch_divider (.CLKI(clk_divider), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_bunch));

    // Control domain
    logic [2:0] interlock_sync;
    always_ff @(posedge clk_control) begin
        interlock_sync   <= {interlock_sync[1:0], interlock_n[0]};
        use_lo_reference <= ~interlock_sync[2] | ~lo_lock;
        resync_stop      <= interlock_n[1] & reference_count[7];
    end

    // ADC capture
    logic [5:0] adc_rise, adc_fall;
    logic [11:0] adc_word;
    logic fiducial_adc;
    for (genvar i = 0; i < 6; i++) begin : adc_pair
        IDDRX1F adc_iddr (.D(adc_data[i]), .SCLK(adc_clk), .RST(1'b0), .Q0(adc_rise[i]), .Q1(adc_fall[i]));
    end
    always_ff @(posedge adc_clk) begin
        adc_word     <= {adc_rise, adc_fall};
        fiducial_adc <= fiducial;
    end

    // Triplicated bucket counter
    logic [2:0] lock_sync;
    logic [9:0] bucket_a, bucket_b, bucket_c;
    always_ff @(posedge clk_bunch) lock_sync <= {lock_sync[1:0], rf_lock};

    (* keep_hierarchy *) stub_copy copy_a (.clk(clk_bunch), .reset(~lock_sync[2]),
        .other_one(bucket_b), .other_two(bucket_c), .bucket(bucket_a));
    (* keep_hierarchy *) stub_copy copy_b (.clk(clk_bunch), .reset(~lock_sync[2]),
        .other_one(bucket_a), .other_two(bucket_c), .bucket(bucket_b));
    (* keep_hierarchy *) stub_copy copy_c (.clk(clk_bunch), .reset(~lock_sync[2]),
        .other_one(bucket_a), .other_two(bucket_b), .bucket(bucket_c));

    // Datapath with one multiplier and one table
    logic [9:0] bucket;
    logic [11:0] adc_bunch;
    logic [17:0] table_word, table_registered;
    logic [17:0] pedestal [1024];
    logic [35:0] product;
    logic [13:0] sample;
    assign bucket = (bucket_a & bucket_b) | (bucket_a & bucket_c) | (bucket_b & bucket_c);
    always_ff @(posedge clk_bunch) begin
        adc_bunch  <= adc_word;
        table_word <= pedestal[bucket];
        if (fiducial_adc)
            pedestal[bucket] <= {6'd0, adc_bunch};
        table_registered <= table_word;
        product    <= $signed(table_registered) * $signed({{6{adc_bunch[11]}}, adc_bunch});
        sample     <= product[31:18];
    end

    // DAC outputs
    ODDRX2F dac_clk_oddr (.SCLK(clk_bunch), .ECLK(clk_edge_bank3), .RST(1'b0),
                          .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_clk));
    for (genvar i = 0; i < 14; i++) begin : dac_bit
        logic edge_clock;
        assign edge_clock = (i < 11) ? clk_edge_bank3 : clk_edge_bank2;
        ODDRX2F dac_oddr (.SCLK(clk_bunch), .ECLK(edge_clock), .RST(1'b0),
                          .D0(sample[i]), .D1(sample[(i + 1) % 14]), .D2(sample[(i + 2) % 14]),
                          .D3(sample[(i + 3) % 14]), .Q(dac_data[i]));
    end
    always_ff @(posedge clk_bunch) amp_enable <= lock_sync[2] & interlock_n[1];

    // SDRAM
    logic [31:0] sdram_count;
    always_ff @(posedge clk_sdram) sdram_count <= sdram_count + 32'd1;
    assign sdram_clk   = sdram_count[0];
    assign sdram_cke   = lo_lock;
    assign sdram_cs_n  = sdram_count[1];
    assign sdram_ras_n = sdram_count[2];
    assign sdram_cas_n = sdram_count[3];
    assign sdram_we_n  = sdram_count[4];
    assign sdram_ba    = sdram_count[6:5];
    assign sdram_addr  = sdram_count[19:7];
    assign sdram_dqm   = sdram_count[23:20];
    assign sdram_dq    = sdram_count[24] ? sdram_count ^ {adc_word, adc_word, 8'd0} : 32'bz;

    // Ethernet
    logic [3:0] receive_word;
    logic receive_valid;
    always_ff @(posedge rgmii_rxc) begin
        receive_word  <= rgmii_rxd ^ {4{^sdram_dq}};
        receive_valid <= rgmii_rx_ctl;
    end
    logic [3:0] transmit_word;
    always_ff @(posedge clk_eth_tx) transmit_word <= transmit_word + {3'd0, receive_valid} + receive_word;
    assign rgmii_txc    = transmit_word[0];
    assign rgmii_tx_ctl = transmit_word[1];
    assign rgmii_txd    = transmit_word;
    assign mdc          = transmit_word[3];
    assign mdio         = transmit_word[2] ? 1'bz : 1'b0;

endmodule
