// ECP5 clock divider, simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL

module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";
    // Start phase 0 or 1, 2 for a draw on every reset (seed +clkdivf_seed),
    // -1 to read +clkdivf_phase (default 0)
    parameter SIM_START_PHASE = -1;
    input CLKI;
    input RST;
    input ALIGNWD;
    output CDIVX;

    integer start_phase;
    integer seed;
    integer skip;
    reg out;

    initial begin
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);
        start_phase = SIM_START_PHASE;
        if (start_phase < 0 && !$value$plusargs("clkdivf_phase=%d", start_phase))
            start_phase = 0;
        if (start_phase < 0 || start_phase > 2)
            $fatal(1, "CLKDIVF %m: start phase %0d is not 0, 1 or 2", start_phase);
        if (!$value$plusargs("clkdivf_seed=%d", seed))
            seed = 1;
        out = 1'b0;
        skip = (start_phase == 2) ? ($random(seed) & 1) : start_phase;
    end

    // Pin checks run once after time zero as well, because a pin tied to a
    // constant never produces a change event.
    reg settled = 1'b0;
    initial #0.001 settled = 1'b1;

    always @(ALIGNWD or settled)
        if (ALIGNWD === 1'b1)
            $fatal(1, "CLKDIVF %m: ALIGNWD is not modelled");

    // Divider
    // The first CLKI rising edge after reset release sets the output (phase 0)
    // or is skipped (phase 1), which is the choice the real divider makes at
    // random.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            out = 1'b0;
            skip = (start_phase == 2) ? ($random(seed) & 1) : start_phase;
        end else if (skip != 0) begin
            skip = 0;
        end else begin
            out = ~out;
        end
    end

    assign CDIVX = out;
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
