// Host side of the timing crossings: bank select, arm, host mute and status
module lfb_timing_control (
    input  logic                                            clk_control,
    input  logic                                            control_reset,
    input  logic                                            control_power_on_reset,
    input  logic [2:0]                                      swap_request_copies,
    input  logic [2:0]                                      arm_request_copies,
    input  logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] arm_count_copies,
    input  logic [2:0]                                      host_mute_request_copies,
    // towards clk_bunch
    output logic [2:0]                                      bank_select_copies,
    output logic [2:0]                                      arm_toggle_copies,
    output logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] arm_value_copies,
    output logic [2:0]                                      host_toggle_copies,
    // from clk_bunch, not yet synchronized
    input  logic [2:0]                                      bunch_reset_copies,
    input  logic [2:0]                                      ready_copies,
    input  logic [2:0]                                      acquired_copies,
    input  logic [2:0]                                      confirmed_bank_copies,
    input  logic [2:0]                                      mute_copies,
    input  logic [2:0][lfb_pkg::CAUSES-1:0]                 cause_copies,
    input  logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] count_gray_copies,
    // from the RF monitor and the reference switch
    input  logic [2:0]                                      rf_lost_copies,
    input  logic [2:0]                                      settled_copies,
    input  logic [2:0]                                      pll_locked_copies,
    input  logic [2:0]                                      on_lo_copies,
    output lfb_timing_pkg::timing_status_t [2:0]            status_copies,
    output logic [2:0][31:0]                                rf_loss_count_copies
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    localparam int LEVEL_BITS = 3 + CAUSES + MUTE_COUNT_BITS;

    // status synchronizers, one per copy
    logic [2:0][LEVEL_BITS-1:0] level_raw;
    logic [2:0][LEVEL_BITS-1:0] level_synced;
    logic [2:0][1:0]            alarm_raw;
    logic [2:0][1:0]            alarm_synced;

    for (genvar i = 0; i < 3; i++) begin : gather
        assign level_raw[i] = {ready_copies[i], acquired_copies[i], confirmed_bank_copies[i],
                               cause_copies[i], count_gray_copies[i]};
        assign alarm_raw[i] = {bunch_reset_copies[i], mute_copies[i]};
    end

    tmr_sync #(.WIDTH(LEVEL_BITS)) sync_levels (
        .clk(clk_control), .reset(control_reset), .d_copies(level_raw), .q_copies(level_synced)
    );
    tmr_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_alarms (
        .clk(clk_control), .reset(control_reset), .d_copies(alarm_raw), .q_copies(alarm_synced)
    );

    // host ports, voted loop
    port_state_t [2:0] state_copies;
    logic        [2:0] pending_copies;

    lfb_timing_control_copy copy_a (
        .clk_control, .control_reset, .control_power_on_reset,
        .swap_request(swap_request_copies[0]), .arm_request(arm_request_copies[0]),
        .arm_count(arm_count_copies[0]), .host_mute_request(host_mute_request_copies[0]),
        .bunch_in_reset(alarm_synced[0][1]), .confirmed_bank(level_synced[0][LEVEL_BITS-3]),
        .rf_lost(rf_lost_copies[0]), .settled(settled_copies[0]), .state_copies,
        .state(state_copies[0]),
        .swap_pending(pending_copies[0])
    );
    lfb_timing_control_copy copy_b (
        .clk_control, .control_reset, .control_power_on_reset,
        .swap_request(swap_request_copies[1]), .arm_request(arm_request_copies[1]),
        .arm_count(arm_count_copies[1]), .host_mute_request(host_mute_request_copies[1]),
        .bunch_in_reset(alarm_synced[1][1]), .confirmed_bank(level_synced[1][LEVEL_BITS-3]),
        .rf_lost(rf_lost_copies[1]), .settled(settled_copies[1]), .state_copies,
        .state(state_copies[1]),
        .swap_pending(pending_copies[1])
    );
    lfb_timing_control_copy copy_c (
        .clk_control, .control_reset, .control_power_on_reset,
        .swap_request(swap_request_copies[2]), .arm_request(arm_request_copies[2]),
        .arm_count(arm_count_copies[2]), .host_mute_request(host_mute_request_copies[2]),
        .bunch_in_reset(alarm_synced[2][1]), .confirmed_bank(level_synced[2][LEVEL_BITS-3]),
        .rf_lost(rf_lost_copies[2]), .settled(settled_copies[2]), .state_copies,
        .state(state_copies[2]),
        .swap_pending(pending_copies[2])
    );

    // status per copy
    function automatic logic [MUTE_COUNT_BITS-1:0] gray_to_binary(
        input logic [MUTE_COUNT_BITS-1:0] gray
    );
        logic [MUTE_COUNT_BITS-1:0] binary;
        binary[MUTE_COUNT_BITS-1] = gray[MUTE_COUNT_BITS-1];
        for (int bit_index = MUTE_COUNT_BITS - 2; bit_index >= 0; bit_index--)
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        return binary;
    endfunction

    for (genvar i = 0; i < 3; i++) begin : status
        assign bank_select_copies[i] = state_copies[i].bank_select;
        assign arm_toggle_copies[i]  = state_copies[i].arm_toggle;
        assign arm_value_copies[i]   = state_copies[i].arm_value;
        assign host_toggle_copies[i] = state_copies[i].host_toggle;
        assign rf_loss_count_copies[i] = state_copies[i].rf_loss_count;

        assign status_copies[i].ready           = level_synced[i][LEVEL_BITS-1];
        assign status_copies[i].acquired        = level_synced[i][LEVEL_BITS-2];
        assign status_copies[i].mute_cause      = level_synced[i][MUTE_COUNT_BITS +: CAUSES];
        assign status_copies[i].mute_count      =
            gray_to_binary(level_synced[i][MUTE_COUNT_BITS-1:0]);
        assign status_copies[i].muted           = alarm_synced[i][0];
        assign status_copies[i].armed           = ~alarm_synced[i][0];
        assign status_copies[i].bunch_in_reset  = alarm_synced[i][1];
        assign status_copies[i].rf_present      = ~rf_lost_copies[i];
        assign status_copies[i].rf_pll_locked   = pll_locked_copies[i];
        assign status_copies[i].reference_on_lo = on_lo_copies[i];
        assign status_copies[i].swap_pending    = pending_copies[i];
        assign status_copies[i].active_bank     = state_copies[i].bank_select;
    end

endmodule

(* keep_hierarchy *)
module lfb_timing_control_copy (
    input  logic                                       clk_control,
    input  logic                                       control_reset,
    input  logic                                       control_power_on_reset,
    input  logic                                       swap_request,
    input  logic                                       arm_request,
    input  logic [lfb_timing_pkg::MUTE_COUNT_BITS-1:0] arm_count,
    input  logic                                       host_mute_request,
    input  logic                                       bunch_in_reset,
    input  logic                                       confirmed_bank,
    input  logic                                       rf_lost,
    input  logic                                       settled,
    input  lfb_timing_pkg::port_state_t [2:0]          state_copies,
    output lfb_timing_pkg::port_state_t                state,
    output logic                                       swap_pending
);

    import lfb_timing_pkg::*;

    port_state_t voted;
    port_state_t next;
    logic        accept;

    vote3 #(.WIDTH($bits(port_state_t))) vote (
        .a(state_copies[0]), .b(state_copies[1]), .c(state_copies[2]), .y(voted)
    );

    // Requests are refused while either side is in reset. The bunch side
    // ignores toggles for a few cycles after its own reset, so nothing that
    // changed meanwhile is replayed. The register bank decides on the status of
    // the cycle before its strobe, so the checks here use that same cycle's
    // view, and a request that the bank answered as done is never dropped.
    logic bunch_in_reset_last;
    logic confirmed_bank_last;

    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset) begin
            bunch_in_reset_last <= 1'b1;
            confirmed_bank_last <= 1'b0;
        end else begin
            bunch_in_reset_last <= bunch_in_reset;
            confirmed_bank_last <= confirmed_bank;
        end
    end

    assign accept = ~control_reset & ~bunch_in_reset_last;

    always_comb begin
        next = voted;

        if (swap_request && accept && voted.bank_select == confirmed_bank_last)
            next.bank_select = ~voted.bank_select;

        if (voted.arm_busy != '0) begin
            next.arm_busy = voted.arm_busy - 1'b1;
        end else if (arm_request && accept) begin
            next.arm_toggle = ~voted.arm_toggle;
            next.arm_value  = arm_count;
            next.arm_busy   = 3'(ARM_BUSY_CYCLES - 1);
        end

        if (host_mute_request && accept)
            next.host_toggle = ~voted.host_toggle;

        // RF losses, never cleared. The monitor restarts as present after a
        // control reset, so its first cycles are not compared.
        if (!control_reset && settled) begin
            next.rf_lost_last = rf_lost;
            if (rf_lost && !voted.rf_lost_last) next.rf_loss_count = voted.rf_loss_count + 1'b1;
        end
    end

    // configuration-like state, cleared by the power-on reset only
    always_ff @(posedge clk_control or posedge control_power_on_reset) begin
        if (control_power_on_reset) state <= '0;
        else                        state <= next;
    end

    assign swap_pending = (state.bank_select != confirmed_bank) | bunch_in_reset;

endmodule
