// Clock-structure test. The planned clock tree carries a little logic on
// every clock, so nextpnr-ecp5 has to place and route each primitive and
// each dedicated path. DIVIDER_SOURCE picks the edge clock that feeds the
// bunch divider (0 bank 3 ECLKSYNCB, 1 RF PLL CLKOP directly, 2 a spare
// ECLKSYNCB that is never stopped). REFERENCE_LOAD picks what else the
// DCSC output drives (0 only the PLL, 1 no DCSC at all, 2 a reference
// monitor counter as well). GEARBOX_BUFFERS picks one gearbox ECLKSYNCB for
// both banks with a replica divider on it (1), or one buffer per bank (2).
module clocktest_top #(
    parameter int DIVIDER_SOURCE = 2,
    parameter int REFERENCE_LOAD = 2,
    parameter int GEARBOX_BUFFERS = 1
) (
    input  logic        lo_clk,
    input  logic        adc_clk,
    input  logic [1:0]  adc_data,
    input  logic        rf_ref,
    input  logic        fiducial,
    output logic        dac_clk,
    output logic [2:0]  dac_data,
    input  logic [1:0]  interlock_n,
    output logic        amp_enable,
    output logic        sdram_clk,
    output logic        rgmii_txc
);

    logic clk_sdram, clk_control, clk_eth_tx, lo_lock;
    logic clk_reference, clk_pll_op, clk_edge_b3, clk_edge_b2, clk_divider_in;
    logic clk_bunch, rf_lock;
    logic reference_probe;
    logic [9:0] bucket;

    // LO PLL, 25 MHz in, VCO at 500 MHz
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

    // Control domain, reference select
    logic [2:0] interlock_sync;
    logic       use_lo_reference;
    logic       resync_stop;
    logic [7:0] control_count;

    always_ff @(posedge clk_control) begin
        interlock_sync   <= {interlock_sync[1:0], interlock_n[0]};
        use_lo_reference <= ~interlock_sync[2];
        control_count    <= control_count + 8'd1;
        resync_stop      <= interlock_n[1] & (control_count == 8'hff);
    end

    // Reference switch, plain multiplexer mode
    logic clk_switched;
    DCSC #(.DCSMODE("POS")) reference_switch (
        .CLK0(rf_ref), .CLK1(clk_sdram),
        .SEL0(use_lo_reference), .SEL1(1'b0), .MODESEL(1'b1),
        .DCSOUT(clk_switched)
    );

    generate
        if (REFERENCE_LOAD == 0) begin : reference_from_switch
            assign clk_reference = clk_switched;
            assign reference_probe = 1'b0;
        end else if (REFERENCE_LOAD == 1) begin : reference_direct
            assign clk_reference = rf_ref;
            assign reference_probe = 1'b0;
        end else begin : reference_from_switch_with_load
            // A DCSC output with no clock-pin load is never marked global by
            // nextpnr, and its only arc (to the PLL CLKI) then fails to route.
            logic [7:0] switched_count;
            always_ff @(posedge clk_switched) switched_count <= switched_count + 8'd1;
            assign clk_reference = clk_switched;
            assign reference_probe = ^switched_count;
        end
    endgenerate

    // RF PLL, fed back from the bunch clock
    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "200" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("USERCLOCK"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) rf_pll (
        .CLKI(clk_reference), .CLKFB(clk_bunch),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_pll_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(rf_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Edge clocks of banks 3 and 2. With one gearbox buffer the bank 3
    // buffer has no load and synthesis drops it.
    logic clk_edge_own_b3;

    (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
    ECLKSYNCB edge_sync_bank3 (.ECLKI(clk_pll_op), .STOP(resync_stop), .ECLKO(clk_edge_own_b3));
    (* BEL = "X126/Y46/ECLKSYNC0_BK2" *)
    ECLKSYNCB edge_sync_bank2 (.ECLKI(clk_pll_op), .STOP(resync_stop), .ECLKO(clk_edge_b2));

    assign clk_edge_b3 = GEARBOX_BUFFERS == 1 ? clk_edge_b2 : clk_edge_own_b3;

    // Replica divider on the gearbox edge clock, on a primary clock
    logic replica_probe;

    generate
        if (GEARBOX_BUFFERS == 1) begin : replica
            logic clk_replica_divided, clk_replica, replica_sample, replica_back;

            (* BEL = "X126/Y46/CLKDIV0" *)
            CLKDIVF #(.DIV("2.0")) replica_divider (
                .CLKI(clk_edge_b2), .RST(resync_stop), .ALIGNWD(1'b0), .CDIVX(clk_replica_divided)
            );
            DCCA replica_buffer (.CLKI(clk_replica_divided), .CE(1'b1), .CLKO(clk_replica));

            always_ff @(posedge clk_replica) replica_sample <= bucket[0];
            always_ff @(posedge clk_bunch) replica_back <= replica_sample;
            assign replica_probe = replica_back;
        end else begin : no_replica
            assign replica_probe = 1'b0;
        end
    endgenerate

    // Bunch clock divider input
    generate
        if (DIVIDER_SOURCE == 0) begin : divider_from_bank3
            assign clk_divider_in = clk_edge_b3;
        end else if (DIVIDER_SOURCE == 1) begin : divider_from_pll
            assign clk_divider_in = clk_pll_op;
        end else begin : divider_from_free_sync
            (* BEL = "X126/Y47/ECLKSYNC1_BK3" *)
            ECLKSYNCB edge_sync_free (.ECLKI(clk_pll_op), .STOP(1'b0), .ECLKO(clk_divider_in));
        end
    endgenerate

    logic divider_reset;
    CLKDIVF #(.DIV("2.0")) bunch_divider (
        .CLKI(clk_divider_in), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_bunch)
    );

    // ADC capture on the ADC's own clock
    logic [1:0] adc_rise, adc_fall;
    logic [3:0] adc_word;
    logic       fiducial_adc;
    for (genvar i = 0; i < 2; i++) begin : adc_pair
        IDDRX1F adc_iddr (.D(adc_data[i]), .SCLK(adc_clk), .RST(1'b0),
                          .Q0(adc_rise[i]), .Q1(adc_fall[i]));
    end
    always_ff @(posedge adc_clk) begin
        adc_word     <= {adc_rise, adc_fall};
        fiducial_adc <= fiducial;
    end

    // Bunch domain
    logic [2:0] lock_sync;
    logic [3:0] adc_bunch;
    logic [3:0] dac_word [3];

    always_ff @(posedge clk_bunch) begin
        lock_sync     <= {lock_sync[1:0], rf_lock};
        divider_reset <= 1'b0;
        adc_bunch     <= adc_word;
        bucket        <= (bucket == 10'd999 || fiducial_adc) ? 10'd0 : bucket + 10'd1;
        for (int k = 0; k < 3; k++)
            dac_word[k] <= lock_sync[2] ? (adc_bunch ^ bucket[3:0] ^ 4'(k)) : 4'd0;
    end

    // DAC outputs
    ODDRX2F dac_clk_oddr (.SCLK(clk_bunch), .ECLK(clk_edge_b3), .RST(1'b0),
                          .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_clk));
    ODDRX2F dac_oddr_b3_0 (.SCLK(clk_bunch), .ECLK(clk_edge_b3), .RST(1'b0),
                           .D0(dac_word[0][0]), .D1(dac_word[0][1]), .D2(dac_word[0][2]),
                           .D3(dac_word[0][3]), .Q(dac_data[0]));
    ODDRX2F dac_oddr_b3_1 (.SCLK(clk_bunch), .ECLK(clk_edge_b3), .RST(1'b0),
                           .D0(dac_word[1][0]), .D1(dac_word[1][1]), .D2(dac_word[1][2]),
                           .D3(dac_word[1][3]), .Q(dac_data[1]));
    ODDRX2F dac_oddr_b2_0 (.SCLK(clk_bunch), .ECLK(clk_edge_b2), .RST(1'b0),
                           .D0(dac_word[2][0]), .D1(dac_word[2][1]), .D2(dac_word[2][2]),
                           .D3(dac_word[2][3]), .Q(dac_data[2]));

    always_ff @(posedge clk_bunch) amp_enable <= lock_sync[2] & interlock_n[1] & ~reference_probe & ~replica_probe;

    // LO-derived outputs
    logic sdram_toggle, eth_toggle;
    always_ff @(posedge clk_sdram)  sdram_toggle <= ~sdram_toggle;
    always_ff @(posedge clk_eth_tx) eth_toggle   <= ~eth_toggle & lo_lock;
    assign sdram_clk = sdram_toggle;
    assign rgmii_txc = eth_toggle;

endmodule
