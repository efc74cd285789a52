// Transient recorder: bunch-side writer, recorder FIFO, SDRAM controller, the
// control-domain host port and the stream of long block reads, with the SDRAM
// pin registers.
module lfb_recorder
    import lfb_pkg::*;
    import lfb_eth_pkg::*;
    import lfb_recorder_pkg::*;
(
    input  logic                  clk_bunch,
    input  logic                  bunch_reset,
    input  logic [2:0]            bunch_reset_copies,
    input  label_t                record_label,
    input  logic                  record_valid,
    input  logic [15:0]           record_value,
    input  logic [2:0]            mute_copies,

    input  logic                  clk_sdram,
    input  logic                  sdram_reset,
    input  logic [2:0]            sdram_reset_copies,
    input  logic                  sdram_power_on_reset,

    input  logic                  clk_control,
    input  logic                  control_reset,
    input  logic [2:0]            control_reset_copies,
    input  logic [2:0]            control_power_on_reset_copies,
    input  logic [2:0]            request_copies,
    input  recorder_request_t     request,
    output logic                  request_busy,
    output logic                  response_done,
    output recorder_response_t    response,

    input  logic [2:0]                          stream_chunk_request_copies,
    input  stream_chunk_t [2:0]                 stream_chunk_copies,
    output logic                                stream_chunk_busy,
    output logic                                stream_ready,
    input  logic [2:0][STREAM_POINTER_BITS-1:0] stream_read_copies,
    output logic [2:0][STREAM_POINTER_BITS-1:0] stream_filled_copies,
    output stream_word_t                        stream_head,
    output logic [2:0]                          stream_corrected_copies,
    output logic [2:0]                          stream_ded_copies,

    output logic                  sec,
    output logic [2:0]            ded_copies,
    output logic                  sdram_repair,

    output logic                  sdram_clk,
    output logic                  sdram_cke,
    output logic                  sdram_cs_n,
    output logic                  sdram_ras_n,
    output logic                  sdram_cas_n,
    output logic                  sdram_we_n,
    output logic [1:0]            sdram_ba,
    output logic [12:0]           sdram_addr,
    output logic [3:0]            sdram_dqm,
    inout  wire  [31:0]           sdram_dq
);

    // Writer
    logic [2:0]                 record_enable_copies;
    logic [2:0]                 host_trigger_copies;
    logic [2:0][SLOT_BITS-1:0]  post_turns_copies;
    logic [2:0]                 record_enable_bunch_copies;
    logic [2:0]                 host_trigger_bunch_copies;
    logic [2:0][SLOT_BITS-1:0]  post_turns_bunch_copies;
    logic [2:0]                 write_ready_copies;
    logic [2:0]                 overflow_copies;
    logic [2:0]                 push_copies;
    logic [2:0]                 write_quiet_copies;
    logic [2:0][31:0]           push_data_copies;
    logic [2:0]                 writer_active_copies;
    logic [2:0]                 writer_busy_copies;

    tmr_sync #(.WIDTH(2 + SLOT_BITS)) sdram_to_bunch (
        .clk(clk_bunch), .reset(bunch_reset),
        .d_copies({{record_enable_copies[2], host_trigger_copies[2], post_turns_copies[2]},
                   {record_enable_copies[1], host_trigger_copies[1], post_turns_copies[1]},
                   {record_enable_copies[0], host_trigger_copies[0], post_turns_copies[0]}}),
        .q_copies({{record_enable_bunch_copies[2], host_trigger_bunch_copies[2], post_turns_bunch_copies[2]},
                   {record_enable_bunch_copies[1], host_trigger_bunch_copies[1], post_turns_bunch_copies[1]},
                   {record_enable_bunch_copies[0], host_trigger_bunch_copies[0], post_turns_bunch_copies[0]}})
    );

    lfb_recorder_writer writer (
        .clk_bunch, .reset_copies(bunch_reset_copies), .record_label, .record_valid, .record_value,
        .mute_copies, .record_enable_copies(record_enable_bunch_copies),
        .host_trigger_copies(host_trigger_bunch_copies), .post_turns_copies(post_turns_bunch_copies),
        .write_ready_copies, .overflow_copies, .push_copies, .quiet_copies(write_quiet_copies),
        .push_data_copies, .active_copies(writer_active_copies), .busy_copies(writer_busy_copies)
    );

    // FIFO
    logic [2:0]  pop_copies;
    logic [2:0]  quiet_copies;
    logic [2:0]  available_copies;
    logic [2:0]  burst_ready_copies;
    logic [2:0]  fifo_ready_copies;
    logic [31:0] write_data;

    lfb_recorder_fifo fifo (
        .write_clk(clk_bunch), .write_reset(bunch_reset), .push_copies, .write_quiet_copies,
        .push_data_copies,
        .overflow_copies, .write_ready_copies,
        .read_clk(clk_sdram), .read_reset(sdram_reset), .pop_copies, .quiet_copies, .available_copies,
        .burst_ready_copies, .read_ready_copies(fifo_ready_copies), .read_data(write_data),
        .sec, .ded_copies
    );

    // The writer's levels pass eight stages, three more than a FIFO pointer
    // needs to show a word to the controller, so the last word is visible
    // before the writer shows that it has stopped.
    logic [2:0] writer_active_sdram_copies;
    logic [2:0] writer_busy_sdram_copies;

    tmr_sync #(.WIDTH(2), .STAGES(8)) bunch_to_sdram (
        .clk(clk_sdram), .reset(sdram_reset),
        .d_copies({{writer_active_copies[2], writer_busy_copies[2]},
                   {writer_active_copies[1], writer_busy_copies[1]},
                   {writer_active_copies[0], writer_busy_copies[0]}}),
        .q_copies({{writer_active_sdram_copies[2], writer_busy_sdram_copies[2]},
                   {writer_active_sdram_copies[1], writer_busy_sdram_copies[1]},
                   {writer_active_sdram_copies[0], writer_busy_sdram_copies[0]}})
    );

    // Host port
    logic [2:0]         forward_copies;
    sdram_request_t     forward;
    logic               forward_ready;
    logic               forward_done;
    recorder_response_t forward_response;
    logic [2:0]         running_copies;
    logic [2:0]         running_control_copies;
    logic               sdram_request_strobe;
    sdram_request_t     sdram_request;
    logic [2:0]         sdram_response_copies;
    recorder_response_t sdram_response;

    tmr_sync #(.WIDTH(1)) sdram_to_control (
        .clk(clk_control), .reset(control_reset), .d_copies(running_copies),
        .q_copies(running_control_copies)
    );

    lfb_recorder_control control (
        .clk(clk_control), .reset_copies(control_reset_copies),
        .power_on_reset_copies(control_power_on_reset_copies), .request_copies, .request,
        .request_busy, .response_done, .response, .running_copies(running_control_copies),
        .forward_copies, .forward, .forward_ready, .forward_done, .forward_response
    );

    tmr_request_crossing #(
        .REQUEST_BITS($bits(sdram_request_t)), .RESPONSE_BITS($bits(recorder_response_t))
    ) crossing (
        .source_clk(clk_control), .source_reset(control_reset), .request_copies(forward_copies),
        .request_payload(forward), .source_ready(forward_ready), .source_busy(),
        .response_strobe(forward_done), .response_payload(forward_response),
        .destination_clk(clk_sdram), .destination_reset(sdram_reset), .destination_ready(),
        .request_strobe(sdram_request_strobe), .request_payload_out(sdram_request),
        .response_copies(sdram_response_copies), .response_payload_in(sdram_response)
    );

    // Stream of long block reads
    logic            chunk_strobe;
    stream_request_t chunk;
    logic            chunk_ready;
    logic [2:0]      chunk_done_copies;
    logic [2:0]      stream_write_copies;
    logic [2:0]      stream_refused_copies;
    logic [31:0]     read_word;

    lfb_recorder_stream stream (
        .clk_control, .control_reset, .chunk_request_copies(stream_chunk_request_copies),
        .chunk_copies(stream_chunk_copies), .window(forward.window), .chunk_busy(stream_chunk_busy),
        .stream_ready, .read_pointer_copies(stream_read_copies), .filled_copies(stream_filled_copies),
        .head(stream_head), .corrected_copies(stream_corrected_copies), .ded_copies(stream_ded_copies),
        .clk_sdram, .sdram_reset, .sdram_power_on_reset, .chunk_strobe, .chunk, .chunk_ready,
        .chunk_done_copies, .write_copies(stream_write_copies), .refused_copies(stream_refused_copies),
        .read_word
    );

    // Controller
    sdram_pins_t pins;

    lfb_sdram controller (
        .clk_sdram, .reset(sdram_reset), .reset_copies(sdram_reset_copies), .available_copies,
        .burst_ready_copies, .fifo_ready_copies, .pop_copies, .quiet_copies,
        .writer_active_copies(writer_active_sdram_copies),
        .writer_busy_copies(writer_busy_sdram_copies), .record_enable_copies, .host_trigger_copies,
        .post_turns_copies, .request_strobe(sdram_request_strobe), .request(sdram_request),
        .response_copies(sdram_response_copies), .response(sdram_response), .running_copies,
        .stream_strobe(chunk_strobe), .stream_request(chunk), .stream_ready(chunk_ready),
        .stream_done_copies(chunk_done_copies), .stream_write_copies, .stream_refused_copies,
        .pins, .read_word, .repair(sdram_repair)
    );

    // Pin registers, one per pin so that each can sit in its I/O cell. The
    // attribute on each block keeps synthesis from merging the four DQM
    // registers, whose inputs are equal, because nextpnr packs a register
    // into an I/O cell only when it drives that one pin.
    (* syn_useioff *) logic        cke_out;
    (* syn_useioff *) logic        cs_n_out;
    (* syn_useioff *) logic        ras_n_out;
    (* syn_useioff *) logic        cas_n_out;
    (* syn_useioff *) logic        we_n_out;
    (* syn_useioff *) logic [1:0]  ba_out;
    (* syn_useioff *) logic [12:0] addr_out;
    (* syn_useioff *) logic [31:0] dq_out;
    (* syn_useioff *) logic [31:0] dq_in;

    (* keep *)
    always_ff @(posedge clk_sdram or posedge sdram_reset) begin
        if (sdram_reset) begin
            cke_out   <= 1'b0;
            cs_n_out  <= 1'b1;
            ras_n_out <= 1'b1;
            cas_n_out <= 1'b1;
            we_n_out  <= 1'b1;
            ba_out    <= '0;
            addr_out  <= '0;
        end else begin
            cke_out   <= pins.cke;
            {cs_n_out, ras_n_out, cas_n_out, we_n_out} <= pins.command;
            ba_out    <= pins.bank;
            addr_out  <= pins.address;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : dqm_pins
        (* syn_useioff *) logic mask;

        (* keep *)
        always_ff @(posedge clk_sdram or posedge sdram_reset) begin
            if (sdram_reset) mask <= 1'b1;
            else             mask <= pins.mask;
        end

        assign sdram_dqm[i] = mask;
    end

    // The data registers take the domain reset like every other pin
    // register, because the registers of one I/O cell share their reset.
    (* keep *)
    always_ff @(posedge clk_sdram or posedge sdram_reset) begin
        if (sdram_reset) begin
            dq_out <= '0;
            dq_in  <= '0;
        end else begin
            dq_out <= write_data;
            dq_in  <= sdram_dq;
        end
    end

    // The output enable stays in the fabric. nextpnr inverts a tristate
    // enable in a LUT of its own, so no register can reach the I/O cell's
    // tristate input without a BB instance, which has no simulation model.
    logic dq_drive;

    always_ff @(posedge clk_sdram or posedge sdram_reset) begin
        if (sdram_reset) dq_drive <= 1'b0;
        else             dq_drive <= pins.drive;
    end

    for (genvar i = 0; i < 32; i++) begin : dq_pins
        assign sdram_dq[i] = dq_drive ? dq_out[i] : 1'bz;
    end

    assign read_word   = dq_in;
    assign sdram_cke   = cke_out;
    assign sdram_cs_n  = cs_n_out;
    assign sdram_ras_n = ras_n_out;
    assign sdram_cas_n = cas_n_out;
    assign sdram_we_n  = we_n_out;
    assign sdram_ba    = ba_out;
    assign sdram_addr  = addr_out;

    // Inverted forwarded clock, so the SDRAM samples in mid-cycle
    ODDRX1F clock_out (.SCLK(clk_sdram), .RST(sdram_reset), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

endmodule
