// Phase recovery of the SDRAM controller's next-state function, for sat -prove
module phase_check
    import lfb_recorder_pkg::*;
    import lfb_sdram_pkg::*;
#(
    parameter int STEPS = 16
) (
    input  controller_state_t               voted,
    input  controller_state_t               other,
    input  controller_inputs_t              seen,
    input  controller_inputs_t [STEPS-1:0]  inputs,
    output logic                            legal_kept,
    output logic                            every_vote_legal,
    output logic                            recovery_entered,
    output logic                            recovery_keeps_inputs,
    output logic                            recovery_sequence
);

    // A legal phase stays one-hot under every input
    controller_state_t legal_next;

    assign legal_next = advance(voted, seen);
    assign legal_kept = !phase_legal(voted) || phase_legal(legal_next);

    // Both steps of a copy, from any voted state, and the recovery entry
    controller_state_t next;
    controller_state_t entry;

    assign entry            = recovered(voted, seen);

    assign next             = step(voted, seen, inputs[0]);
    assign every_vote_legal = phase_legal(next);

    // An illegal vote enters the recovery, or the power-up wait before it has
    // ended, and a running recorder goes on with its turn marked
    assign recovery_entered = phase_legal(voted)
        || (voted.powered ? next.at == (CONTROLLER_PHASES'(1) << CONTROLLER_RECOVER) && !next.free
                          : next.at[CONTROLLER_POWER_WAIT] || next.at[CONTROLLER_INIT_PRECHARGE])
           && (!voted.running || (entry.lost && (entry.running || !seen.fifo_ready)));

    // The cycle of an illegal vote keeps its block read, chunk, trigger and
    // turn wrap
    assign recovery_keeps_inputs = phase_legal(voted)
        || ((!(seen.block_request && voted.stopped && !voted.running && voted.ready && !voted.read_pending)
             || entry.read_pending)
            && (!seen.stream_strobe || entry.stream_pending)
            && (!(seen.trigger_request && voted.running) || entry.host_trigger)
            && (!seen.wraps || entry.wrapped || starts(voted, seen)));

    // From an illegal vote with the SDRAM ready, cycle k after the vote, the
    // sequence is the same for every input and for any state of the other
    // chain (other, the copies' own state in the cycle of the vote): PRECHARGE
    // ALL at 7, AUTO REFRESH at 9, idle and free at 16. One copy stands for
    // all three, so each vote is the state that it holds.
    controller_state_t [STEPS:0] chain;
    controller_state_t [STEPS:0] vote;
    controller_inputs_t [STEPS:0] registered;
    logic [STEPS:0]              step_ok;

    assign chain[0]      = other;
    assign vote[0]       = voted;
    assign registered[0] = seen;

    for (genvar k = 0; k < STEPS; k++) begin : steps
        assign chain[k + 1]      = step(vote[k], registered[k], inputs[k]);
        assign vote[k + 1]       = held(vote[k], registered[k], chain[k]);
        assign registered[k + 1] = inputs[k];
    end

    for (genvar k = 0; k <= STEPS; k++) begin : expected
        if (k == 0) begin : vote_cycle
            assign step_ok[k] = 1'b1;
        end else if (k < RECOVERY_WAIT) begin : waiting
            assign step_ok[k] = chain[k].at == (CONTROLLER_PHASES'(1) << CONTROLLER_RECOVER) && !chain[k].free;
        end else if (k == RECOVERY_WAIT) begin : precharge
            assign step_ok[k] = chain[k].at == (CONTROLLER_PHASES'(1) << CONTROLLER_RECOVER) && chain[k].free;
        end else if (k < RECOVERY_WAIT + T_RP) begin : precharge_wait
            assign step_ok[k] = chain[k].at == (CONTROLLER_PHASES'(1) << CONTROLLER_RECOVER_REFRESH)
                                && !chain[k].free;
        end else if (k == RECOVERY_WAIT + T_RP) begin : refresh
            assign step_ok[k] = chain[k].at == (CONTROLLER_PHASES'(1) << CONTROLLER_RECOVER_REFRESH)
                                && chain[k].free;
        end else if (k < RECOVERY_WAIT + T_RP + T_RFC) begin : refresh_wait
            assign step_ok[k] = chain[k].at == (CONTROLLER_PHASES'(1) << CONTROLLER_IDLE) && !chain[k].free;
        end else begin : idle
            assign step_ok[k] = chain[k].at == (CONTROLLER_PHASES'(1) << CONTROLLER_IDLE) && chain[k].free;
        end
    end

    assign recovery_sequence = phase_legal(voted) || !voted.powered || !voted.ready || &step_ok;

endmodule
