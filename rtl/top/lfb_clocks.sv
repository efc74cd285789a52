// Clock generation, the reference switch and every domain reset.
// The LO PLL gives the sdram, control and eth_tx clocks from the 25 MHz
// oscillator. The RF PLL takes the RF reference, or the LO's 100 MHz while
// the RF is absent, through a DCSC in plain multiplexer mode and is fed back
// from the bunch clock, so the divided bunch clock is locked to the RF at a
// fixed phase. Each domain reset is asserted at once and released on its own
// clock, and the power-on reset is a counter that only configuration clears.
module lfb_clocks (
    input  logic lo_clk,
    input  logic rf_ref,
    input  logic adc_clk,
    input  logic rgmii_rxc,

    input  logic reference_on_lo,
    input  logic bunch_hold,
    input  logic edge_stop,
    input  logic gearbox_reset,

    output logic clk_sdram,
    output logic clk_control,
    output logic clk_eth_tx,
    output logic clk_edge_gearbox,
    output logic clk_bunch,
    output logic clk_replica,
    output logic clk_release,

    output logic lo_pll_lock,
    output logic rf_pll_lock,

    output logic control_power_on_reset,
    output logic [2:0] control_power_on_reset_copies,
    output logic bunch_power_on_reset,
    output logic sdram_power_on_reset,
    output logic eth_tx_power_on_reset,
    output logic eth_rx_power_on_reset,
    output logic adc_power_on_reset,
    output logic control_reset,
    output logic [2:0] control_reset_copies,
    output logic sdram_reset,
    output logic [2:0] sdram_reset_copies,
    output logic eth_tx_reset,
    output logic bunch_reset,
    output logic [2:0] bunch_reset_copies,
    output logic [2:0] bunch_power_on_reset_copies,
    output logic adc_reset,
    output logic eth_rx_reset
);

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
        .LOCK(lo_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Reference switch. The glitchless modes of the DCSC never leave a
    // stopped clock, so the plain multiplexer mode is used.
    logic clk_reference;

    DCSC #(.DCSMODE("POS")) reference_switch (
        .CLK0(rf_ref), .CLK1(clk_sdram), .SEL0(reference_on_lo), .SEL1(1'b0), .MODESEL(1'b1),
        .DCSOUT(clk_reference)
    );

    // RF PLL, 100 MHz in, fed back from the bunch clock. CLKOP at 200 MHz is
    // the edge clock. CLKOS, at the same frequency and phase setting, clocks
    // the fabric flip-flops that release the gearbox edge clock, so every
    // release they make reaches the buffer at one phase of its edge clock.
    logic clk_edge;

    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "200",
       FREQUENCY_PIN_CLKOS = "200" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("USERCLOCK"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
    ) rf_pll (
        .CLKI(clk_reference), .CLKFB(clk_bunch),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_edge), .CLKOS(clk_release), .CLKOS2(), .CLKOS3(),
        .LOCK(rf_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Gearbox edge clock, stopped during a resynchronization. One buffer
    // drives the edge clocks of both right banks, one of them through the
    // neighbour connection, so the two banks always restart on the same edge.
    // nextpnr picks the buffer's bank from its loads and overrides a BEL.
    ECLKSYNCB edge_sync_gearbox (.ECLKI(clk_edge), .STOP(edge_stop), .ECLKO(clk_edge_gearbox));

    // A right-side CLKDIVF can only take an ECLKSYNCB output, so the bunch
    // divider gets its own buffer that is never stopped. The divider is never
    // reset because it is the RF PLL's feedback.
    logic clk_divider_in;

    (* BEL = "X126/Y47/ECLKSYNC1_BK3" *)
    ECLKSYNCB edge_sync_divider (.ECLKI(clk_edge), .STOP(1'b0), .ECLKO(clk_divider_in));

    (* BEL = "X126/Y46/CLKDIV1" *)
    CLKDIVF #(.DIV("2.0")) bunch_divider (
        .CLKI(clk_divider_in), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_bunch)
    );

    // Replica of the gearboxes' divide-by-two phase. It is reset with the
    // ODDRX2F while the gearbox edge clock is stopped, so it starts on the same
    // edge as they do, and the DAC end compares it with the bunch clock.
    logic clk_replica_divided;

    (* BEL = "X126/Y46/CLKDIV0" *)
    CLKDIVF #(.DIV("2.0")) replica_divider (
        .CLKI(clk_edge_gearbox), .RST(gearbox_reset), .ALIGNWD(1'b0), .CDIVX(clk_replica_divided)
    );

    DCCA replica_buffer (.CLKI(clk_replica_divided), .CE(1'b1), .CLKO(clk_replica));

    // Power-on reset, counted in the control domain from configuration
    logic power_on_reset;

    lfb_power_on power_on (.clk(clk_control), .power_on_reset);

    // Clock presence seen from the control domain. A missing ADC clock holds
    // the adc reset, which the ADC FIFO reports to the timing unit as a flow
    // fault, and a missing PHY clock holds the eth_rx reset, so neither flag
    // needs a path of its own.
    logic adc_clock_present;
    logic rx_clock_present;

    lfb_clock_presence adc_presence (
        .clk_watched(adc_clk), .clk(clk_control), .reset(power_on_reset),
        .present(adc_clock_present)
    );
    lfb_clock_presence rx_presence (
        .clk_watched(rgmii_rxc), .clk(clk_control), .reset(power_on_reset),
        .present(rx_clock_present)
    );

    // nextpnr puts the DCSC output on a global only when it has clock-pin
    // loads besides the PLL, so this monitor must stay although nothing reads
    // its flag. The RF monitor in the timing unit decides RF loss.
    (* keep *) logic reference_present;

    lfb_clock_presence reference_presence (
        .clk_watched(clk_reference), .clk(clk_control), .reset(power_on_reset),
        .present(reference_present)
    );

    // Domain resets
    logic lo_down;
    assign lo_down = ~lo_pll_lock | power_on_reset;

    reset_sync control_reset_sync (
        .clk(clk_control), .reset_in(lo_down), .reset(control_reset),
        .reset_copies(control_reset_copies)
    );
    reset_sync sdram_reset_sync (
        .clk(clk_sdram), .reset_in(lo_down), .reset(sdram_reset), .reset_copies(sdram_reset_copies)
    );
    reset_sync eth_tx_reset_sync (
        .clk(clk_eth_tx), .reset_in(lo_down), .reset(eth_tx_reset), .reset_copies()
    );
    reset_sync bunch_reset_sync (
        .clk(clk_bunch), .reset_in(~rf_pll_lock | bunch_hold | power_on_reset),
        .reset(bunch_reset), .reset_copies(bunch_reset_copies)
    );
    reset_sync adc_reset_sync (
        .clk(adc_clk), .reset_in(~adc_clock_present | power_on_reset), .reset(adc_reset),
        .reset_copies()
    );
    reset_sync eth_rx_reset_sync (
        .clk(rgmii_rxc), .reset_in(~rx_clock_present | power_on_reset), .reset(eth_rx_reset),
        .reset_copies()
    );

    // Power-on reset as seen in the domains that keep counts
    reset_sync control_power_on_sync (
        .clk(clk_control), .reset_in(power_on_reset), .reset(control_power_on_reset),
        .reset_copies(control_power_on_reset_copies)
    );
    reset_sync bunch_power_on_sync (
        .clk(clk_bunch), .reset_in(power_on_reset), .reset(bunch_power_on_reset),
        .reset_copies(bunch_power_on_reset_copies)
    );
    reset_sync sdram_power_on_sync (
        .clk(clk_sdram), .reset_in(power_on_reset), .reset(sdram_power_on_reset), .reset_copies()
    );
    reset_sync eth_tx_power_on_sync (
        .clk(clk_eth_tx), .reset_in(power_on_reset), .reset(eth_tx_power_on_reset),
        .reset_copies()
    );
    reset_sync eth_rx_power_on_sync (
        .clk(rgmii_rxc), .reset_in(power_on_reset), .reset(eth_rx_power_on_reset),
        .reset_copies()
    );
    reset_sync adc_power_on_sync (
        .clk(adc_clk), .reset_in(power_on_reset), .reset(adc_power_on_reset), .reset_copies()
    );

endmodule

// Power-on reset from three counters that start at zero on configuration
module lfb_power_on #(
    parameter int COUNT_BITS = 12
) (
    input  logic clk,
    output logic power_on_reset
);

    logic [2:0] done_copies;

    lfb_power_on_copy #(.COUNT_BITS(COUNT_BITS)) copy_a (.clk, .done(done_copies[0]));
    lfb_power_on_copy #(.COUNT_BITS(COUNT_BITS)) copy_b (.clk, .done(done_copies[1]));
    lfb_power_on_copy #(.COUNT_BITS(COUNT_BITS)) copy_c (.clk, .done(done_copies[2]));

    assign power_on_reset = ~((done_copies[0] & done_copies[1]) | (done_copies[0] & done_copies[2]) |
                              (done_copies[1] & done_copies[2]));

endmodule

(* keep_hierarchy *)
module lfb_power_on_copy #(
    parameter int COUNT_BITS = 12
) (
    input  logic clk,
    output logic done
);

    logic [COUNT_BITS-1:0] count = '0;

    assign done = &count;

    always_ff @(posedge clk) if (!done) count <= count + 1'b1;

endmodule

// Activity of a clock, decided in three copies in the watching domain
module lfb_clock_presence #(
    parameter int TIMEOUT_BITS = 5
) (
    input  logic clk_watched,
    input  logic clk,
    input  logic reset,
    output logic present
);

    logic [2:0] present_copies;

    lfb_clock_presence_copy #(.TIMEOUT_BITS(TIMEOUT_BITS)) copy_a (
        .clk_watched, .clk, .reset, .present(present_copies[0])
    );
    lfb_clock_presence_copy #(.TIMEOUT_BITS(TIMEOUT_BITS)) copy_b (
        .clk_watched, .clk, .reset, .present(present_copies[1])
    );
    lfb_clock_presence_copy #(.TIMEOUT_BITS(TIMEOUT_BITS)) copy_c (
        .clk_watched, .clk, .reset, .present(present_copies[2])
    );

    vote3 #(.WIDTH(1)) vote_present (
        .a(present_copies[0]), .b(present_copies[1]), .c(present_copies[2]), .y(present)
    );

endmodule

(* keep_hierarchy *)
module lfb_clock_presence_copy #(
    parameter int TIMEOUT_BITS = 5
) (
    input  logic clk_watched,
    input  logic clk,
    input  logic reset,
    output logic present
);

    // Divider on the watched clock, free running from configuration. Its
    // third bit is slow enough to be sampled at 50 MHz without aliasing.
    logic [2:0] divider = '0;

    always_ff @(posedge clk_watched) divider <= divider + 1'b1;

    logic [2:0]              toggle_seen;
    logic [TIMEOUT_BITS-1:0] quiet;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            toggle_seen <= '0;
            quiet       <= '1;
            present     <= 1'b0;
        end else begin
            toggle_seen <= {toggle_seen[1:0], divider[2]};
            if (toggle_seen[2] != toggle_seen[1]) quiet <= '0;
            else if (!(&quiet))                   quiet <= quiet + 1'b1;
            present <= !(&quiet);
        end
    end

endmodule
