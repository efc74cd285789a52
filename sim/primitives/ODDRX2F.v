// ECP5 4:1 output DDR gearbox, simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off SYNCASYNCNET
// verilator lint_off UNUSEDPARAM

module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
    parameter GSR = "ENABLED";
    input SCLK;
    input ECLK;
    input RST;
    input D3;
    input D2;
    input D1;
    input D0;
    output Q;

    // A two-phase counter on ECLK is the gearbox phase. Every phase-0 rising
    // edge starts the word taken on the last SCLK rising edge before that
    // time step, one bit per ECLK half period in the order D0, D1, D2, D3.
    // When the phase-0 edges fall on SCLK rising edges, the word taken on
    // SCLK edge n leaves from edge n+1.
    reg [3:0] taken = 4'b0000;
    reg [3:0] taken_previous = 4'b0000;
    reg [3:0] sending = 4'b0000;
    reg       phase = 1'b0;
    reg       out = 1'b0;

    // One process sees every pin, and each event keeps the time step it came
    // in. Two events of one time step then give the same result in either
    // order, and Verilator has no loop between processes to cut.
    realtime  taken_time = -1.0;
    realtime  rise_time = -1.0;
    realtime  release_time = -1.0;
    reg       sclk_seen = 1'b0;
    reg       eclk_seen = 1'b0;
    reg       reset_seen = 1'b0;

    always @(SCLK or ECLK or RST) begin
        // Reset
        if (RST !== reset_seen) begin
            reset_seen = RST;
            if (RST !== 1'b0) begin
                taken = 4'b0000;
                taken_previous = 4'b0000;
                sending = 4'b0000;
                phase = 1'b0;
                out = 1'b0;
            end else begin
                // Edges of the release step already handled still belong
                // to the reset.
                release_time = $realtime;
                if (taken_time == $realtime) begin
                    taken = 4'b0000;
                    taken_previous = 4'b0000;
                end
                if (rise_time == $realtime) begin
                    sending = 4'b0000;
                    phase = 1'b0;
                    out = 1'b0;
                end
            end
        end

        // Words
        if (SCLK !== sclk_seen) begin
            sclk_seen = SCLK;
            if (SCLK === 1'b1) begin
                if (RST !== 1'b0 || release_time == $realtime) begin
                    taken = 4'b0000;
                    taken_previous = 4'b0000;
                end else begin
                    if (taken_time != $realtime)
                        taken_previous = taken;
                    taken = {D3, D2, D1, D0};
                end
                taken_time = $realtime;
            end
        end

        // Gearbox phase and slots
        if (ECLK !== eclk_seen) begin
            eclk_seen = ECLK;
            if (ECLK === 1'b1) begin
                rise_time = $realtime;
                if (RST !== 1'b0 || release_time == $realtime) begin
                    phase = 1'b0;
                end else if (phase == 1'b0) begin
                    sending = (taken_time == $realtime) ? taken_previous : taken;
                    out = sending[0];
                    phase = 1'b1;
                end else begin
                    out = sending[2];
                    phase = 1'b0;
                end
            end else if (ECLK === 1'b0 && RST === 1'b0) begin
                out = phase ? sending[1] : sending[3];
            end
        end
    end

    assign Q = out;
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on PROCASSINIT
// verilator lint_on SYNCASYNCNET
// verilator lint_on UNUSEDPARAM
