// ECP5 clock divider, simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off MULTIDRIVEN
// verilator lint_off PROCASSINIT
// verilator lint_off SYNCASYNCNET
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
    // The seed is public because an optimized seed variable is ignored by
    // $random under Verilator 5.046, and every run then draws the same.
    integer seed /* verilator public_flat_rw */;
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

    // Rising edges of CLKI, the latest and the one before it
    realtime rise_latest = -1.0;
    realtime rise_previous = -1.0;

    always @(posedge CLKI)
        if (rise_latest != $realtime) begin
            rise_previous = rise_latest;
            rise_latest = $realtime;
        end

    // Divider
    // The first CLKI rising edge after reset release sets the output (phase 0)
    // or is skipped (phase 1), which is the choice the real divider makes at
    // random. A reset that saw no CLKI rising edge, because the clock was
    // stopped through it, always starts on the first edge.
    reg      in_reset = 1'b0;
    realtime reset_time = -1.0;

    // A reset held from time zero gives no edge event.
    always @(settled)
        if (settled && RST === 1'b1 && !in_reset) begin
            in_reset = 1'b1;
            reset_time = 0.0;
        end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            out = 1'b0;
            skip = (start_phase == 2) ? ($random(seed) & 1) : start_phase;
            if (!in_reset) begin
                in_reset = 1'b1;
                reset_time = $realtime;
            end
        end else begin
            if (in_reset) begin
                in_reset = 1'b0;
                if (((rise_latest == $realtime) ? rise_previous : rise_latest) < reset_time)
                    skip = 0;
            end
            if (skip != 0)
                skip = 0;
            else
                out = ~out;
        end
    end

    assign CDIVX = out;
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on MULTIDRIVEN
// verilator lint_on PROCASSINIT
// verilator lint_on SYNCASYNCNET
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
