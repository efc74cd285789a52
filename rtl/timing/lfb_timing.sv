// Bunch timing: reference switching, fiducial alignment, labels and mute.
// The control domain watches the RF, switches the PLL reference to the LO and
// back, and carries the host's swap, arm and mute requests across. The bunch
// domain aligns the ADC FIFO to the fiducial, runs the three label counters,
// and latches the mute with its causes and event count. Every piece of state
// is held in three copies, and each copy repairs itself from the others.
module lfb_timing (
    // clocks and resets
    input  logic                                            clk_bunch,
    input  logic [2:0]                                      bunch_reset_copies,
    input  logic                                            bunch_power_on_reset,
    input  logic                                            clk_control,
    input  logic                                            control_reset,
    input  logic                                            control_power_on_reset,

    // reference and RF PLL
    input  logic                                            rf_ref,
    input  logic                                            rf_pll_lock,
    output logic                                            reference_on_lo,
    output logic                                            bunch_hold,
    output logic [2:0]                                      coefficient_stop_copies,
    output logic [2:0]                                      coefficient_hold_copies,

    // fiducial and ADC FIFO
    input  logic                                            fiducial,
    input  logic [2:0]                                      marker_copies,
    input  logic [2:0]                                      fifo_flow_copies,
    input  logic [2:0]                                      fifo_step_copies,
    output logic [2:0]                                      fifo_read_enable_copies,
    output logic [2:0]                                      fifo_clear_copies,

    // labels
    output lfb_pkg::label_t                                 fe_label_a,
    output lfb_pkg::label_t                                 fe_label_b,
    output lfb_pkg::label_t                                 fe_label_c,
    output lfb_pkg::label_t                                 write_label_a,
    output lfb_pkg::label_t                                 write_label_b,
    output lfb_pkg::label_t                                 write_label_c,
    output lfb_pkg::label_t                                 read_label_a,
    output lfb_pkg::label_t                                 read_label_b,
    output lfb_pkg::label_t                                 read_label_c,

    // DAC end
    input  logic                                            dac_bank,
    input  logic [2:0]                                      interlock_copies,
    input  logic [2:0]                                      gearbox_busy_copies,
    output logic [2:0]                                      gearbox_resync_copies,
    output logic                                            mute_a,
    output logic                                            mute_b,
    output logic                                            mute_c,

    // RAM double errors, all in clk_bunch
    input  logic [2:0]                                      ram_double_error_copies,
    input  logic [2:0]                                      foreign_double_error_copies,

    // register bank, clk_control
    input  lfb_pkg::timing_config_t [2:0]                   config_copies,
    input  logic [2:0]                                      swap_request_copies,
    input  logic [2:0]                                      arm_request_copies,
    input  logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] arm_count_copies,
    input  logic [2:0]                                      host_mute_request_copies,
    output lfb_timing_pkg::timing_status_t [2:0]            status_copies,
    output logic [2:0][31:0]                                rf_loss_count_copies,

    // a bunch-domain copy is being repaired, clk_bunch
    output logic                                            repair
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    // RF monitor and reference switch
    logic [2:0] rf_lost_copies;
    logic [2:0] on_lo_copies;
    logic [2:0] rf_fault_copies;
    logic [2:0] off_rf_copies;
    logic [2:0] pll_fault_copies;
    logic [2:0] pll_locked_copies;
    logic [2:0] settled_copies;

    lfb_rf_monitor rf_monitor (
        .rf_ref, .clk_control, .control_reset, .rf_lost_copies
    );

    lfb_reference_switch reference_switch (
        .clk_control, .control_reset, .control_power_on_reset, .rf_lost_copies, .rf_pll_lock,
        .on_lo_copies, .rf_fault_copies, .off_rf_copies, .pll_fault_copies, .pll_locked_copies,
        .settled_copies, .reference_on_lo, .bunch_hold, .coefficient_stop_copies, .coefficient_hold_copies
    );

    // host ports and status
    logic [2:0]                       bank_select_copies;
    logic [2:0]                       arm_toggle_copies;
    logic [2:0][MUTE_COUNT_BITS-1:0]  arm_value_copies;
    logic [2:0]                       host_toggle_copies;
    acquire_state_t [2:0]             acquire_copies;
    mute_state_t [2:0]                mute_copies;
    logic [2:0][MUTE_COUNT_BITS-1:0]  count_gray_copies;
    logic [2:0]                       ready_copies;
    logic [2:0]                       acquired_copies;
    logic [2:0]                       confirmed_bank_copies;
    logic [2:0]                       muted_copies;
    logic [2:0][CAUSES-1:0]           latched_copies;

    lfb_timing_control control (
        .clk_control, .control_reset, .control_power_on_reset, .swap_request_copies,
        .arm_request_copies, .arm_count_copies, .host_mute_request_copies, .bank_select_copies,
        .arm_toggle_copies, .arm_value_copies, .host_toggle_copies, .bunch_reset_copies,
        .ready_copies, .acquired_copies, .confirmed_bank_copies, .mute_copies(muted_copies),
        .cause_copies(latched_copies), .count_gray_copies, .rf_lost_copies, .settled_copies,
        .pll_locked_copies, .on_lo_copies, .status_copies, .rf_loss_count_copies
    );

    // crossings into clk_bunch
    localparam int LEVEL_BITS = 4 + $bits(timing_config_t) + MUTE_COUNT_BITS;

    logic [2:0][LEVEL_BITS-1:0] level_raw;
    logic [2:0][LEVEL_BITS-1:0] level_synced;
    logic [2:0][1:0]            toggle_raw;
    logic [2:0][1:0]            toggle_synced;
    logic [2:0]                 rf_fault_synced;
    logic [2:0]                 off_rf_synced;
    logic [2:0]                 pll_fault_synced;
    logic [2:0]                 bank_select_synced;
    timing_config_t [2:0]       config_synced;
    logic [2:0][MUTE_COUNT_BITS-1:0] arm_value_synced;
    logic [2:0]                 bunch_reset_synced;
    logic [2:0][BUCKET_BITS-1:0] fiducial_bucket_copies;
    logic [2:0][BUCKET_BITS-1:0] trim_copies;

    for (genvar i = 0; i < 3; i++) begin : to_bunch
        assign level_raw[i]  = {rf_fault_copies[i], off_rf_copies[i], pll_fault_copies[i],
                                bank_select_copies[i],
                                config_copies[i], arm_value_copies[i]};
        assign toggle_raw[i] = {arm_toggle_copies[i], host_toggle_copies[i]};
        assign {rf_fault_synced[i], off_rf_synced[i], pll_fault_synced[i], bank_select_synced[i],
                config_synced[i], arm_value_synced[i]} = level_synced[i];
        assign fiducial_bucket_copies[i] = config_synced[i].fiducial_bucket;
        assign trim_copies[i]            = config_synced[i].coarse_trim;
    end

    // The faults read as clear during a bunch reset, which is a cause of its
    // own, so the reset does not latch a false RF loss or unlock.
    lfb_timing_sync #(.WIDTH(LEVEL_BITS)) sync_levels (
        .clk(clk_bunch), .reset_copies(bunch_reset_copies), .d_copies(level_raw),
        .q_copies(level_synced)
    );

    // Toggles take one stage more than the arm value, so the value has
    // settled when its toggle is seen.
    lfb_timing_sync #(.WIDTH(2), .STAGES(3)) sync_toggles (
        .clk(clk_bunch), .reset_copies(bunch_reset_copies), .d_copies(toggle_raw),
        .q_copies(toggle_synced)
    );

    tmr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_bunch_reset (
        .clk(clk_bunch), .reset(bunch_power_on_reset), .d_copies(bunch_reset_copies),
        .q_copies(bunch_reset_synced)
    );

    // fe label and acquisition
    logic acquire_repair, write_label_repair, read_label_repair, mute_repair;

    lfb_acquire acquire (
        .clk_bunch, .bunch_reset_copies, .fiducial, .marker_copies, .fifo_flow_copies,
        .fifo_step_copies, .off_rf_copies(off_rf_synced), .bank_select_copies(bank_select_synced),
        .fiducial_bucket_copies(fiducial_bucket_copies), .dac_bank, .state_copies(acquire_copies),
        .repair(acquire_repair)
    );

    // write and read labels
    label_t [2:0]                  fe_label_copies;
    label_t [2:0]                  write_label_copies;
    label_t [2:0]                  read_label_copies;

    for (genvar i = 0; i < 3; i++) begin : labels
        assign fe_label_copies[i] = acquire_copies[i].label;
    end

    lfb_label_follower write_labels (
        .clk_bunch, .bunch_reset_copies, .upstream_copies(fe_label_copies),
        .lag_copies({3{BUCKET_BITS'(FE_LATENCY)}}), .label_copies(write_label_copies),
        .repair(write_label_repair)
    );

    lfb_label_follower read_labels (
        .clk_bunch, .bunch_reset_copies, .upstream_copies(write_label_copies),
        .lag_copies(trim_copies), .label_copies(read_label_copies), .repair(read_label_repair)
    );

    // mute
    logic [2:0][CAUSES-1:0] cause_copies;
    logic [2:0]             toggle_synced_arm;
    logic [2:0]             toggle_synced_host;

    for (genvar i = 0; i < 3; i++) begin : causes
        assign cause_copies[i][CAUSE_RF_LOSS]      = rf_fault_synced[i];
        assign cause_copies[i][CAUSE_PLL_UNLOCK]   = pll_fault_synced[i];
        assign cause_copies[i][CAUSE_FIDUCIAL]     = acquire_copies[i].fiducial_fault;
        assign cause_copies[i][CAUSE_FIFO_LATENCY] = acquire_copies[i].latency_fault;
        assign cause_copies[i][CAUSE_FIFO_FLOW]    = fifo_flow_copies[i]
                                                     & acquire_copies[i].phase[ACQUIRE_TRACK];
        assign cause_copies[i][CAUSE_RAM_DOUBLE]   = ram_double_error_copies[i]
                                                     | foreign_double_error_copies[i];
        assign cause_copies[i][CAUSE_INTERLOCK]    = interlock_copies[i];
        assign cause_copies[i][CAUSE_HOST]         = 1'b0;
        assign cause_copies[i][CAUSE_BUNCH_RESET]  = bunch_reset_synced[i];
    end

    lfb_mute mute (
        .clk_bunch, .bunch_reset_copies, .bunch_power_on_reset, .cause_copies,
        .host_toggle_copies(toggle_synced_host), .arm_toggle_copies(toggle_synced_arm),
        .arm_value_copies(arm_value_synced), .ready_copies, .state_copies(mute_copies),
        .count_gray_copies, .repair(mute_repair)
    );

    // repairs of the bunch-domain copies, registered once for the error counters
    always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
        if (bunch_power_on_reset) repair <= 1'b0;
        else                      repair <= acquire_repair | write_label_repair | read_label_repair
                                            | mute_repair;
    end

    // outputs per copy
    for (genvar i = 0; i < 3; i++) begin : outputs
        assign toggle_synced_arm[i]  = toggle_synced[i][1];
        assign toggle_synced_host[i] = toggle_synced[i][0];

        assign ready_copies[i]          = acquire_copies[i].ready & ~gearbox_busy_copies[i];
        assign acquired_copies[i]       = acquire_copies[i].phase[ACQUIRE_TRACK];
        assign confirmed_bank_copies[i] = acquire_copies[i].confirmed_bank;
        assign muted_copies[i]          = mute_copies[i].mute;
        assign latched_copies[i]        = mute_copies[i].latched;

        assign fifo_clear_copies[i]       = acquire_copies[i].phase[ACQUIRE_CLEAR];
        assign fifo_read_enable_copies[i] = ~acquire_copies[i].phase[ACQUIRE_CLEAR]
                                            & ~acquire_copies[i].phase[ACQUIRE_HOLD];
        assign gearbox_resync_copies[i]   = (acquire_copies[i].startup == 6'(GEARBOX_CYCLE));
    end

    assign {fe_label_c, fe_label_b, fe_label_a}          = fe_label_copies;
    assign {write_label_c, write_label_b, write_label_a} = write_label_copies;
    assign {read_label_c, read_label_b, read_label_a}    = read_label_copies;
    assign {mute_c, mute_b, mute_a}                      = muted_copies;

endmodule

// One synchronizer per copy, each cleared by its own copy's bunch reset
module lfb_timing_sync #(
    parameter int               WIDTH       = 1,
    parameter int               STAGES      = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic                  clk,
    input  logic [2:0]            reset_copies,
    input  logic [2:0][WIDTH-1:0] d_copies,
    output logic [2:0][WIDTH-1:0] q_copies
);

    tmr_sync_copy #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) copy_a (
        .clk, .reset(reset_copies[0]), .d(d_copies[0]), .q(q_copies[0])
    );
    tmr_sync_copy #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) copy_b (
        .clk, .reset(reset_copies[1]), .d(d_copies[1]), .q(q_copies[1])
    );
    tmr_sync_copy #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) copy_c (
        .clk, .reset(reset_copies[2]), .d(d_copies[2]), .q(q_copies[2])
    );

endmodule
