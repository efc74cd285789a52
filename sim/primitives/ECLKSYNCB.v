// ECP5 edge clock synchronizer, simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off MULTIDRIVEN
// verilator lint_off PROCASSINIT
// verilator lint_off REALCVT
// verilator lint_off SYNCASYNCNET
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WAITCONST
// verilator lint_off ZERODLY

module ECLKSYNCB (ECLKI, STOP, ECLKO);
    input ECLKI;
    input STOP;
    output ECLKO;

    // Arrival of STOP at the sampling register (ns). A testbench sets these
    // by hierarchical reference, and zero for both gives the plain sampler.
    realtime stop_delay = 0.0;
    realtime stop_window = 0.0;

    // The seed is public because an optimized seed variable is ignored by
    // $random under Verilator 5.046, and every run then draws the same.
    integer seed /* verilator public_flat_rw */;
    initial
        if (!$value$plusargs("eclksyncb_seed=%d", seed))
            seed = 1;

    // STOP is sampled while the clock is low, so the gate only ever changes
    // in a low phase and no shortened pulse can leave the buffer.
    reg enable = 1'b1;
    always @(negedge ECLKI)
        if (stop_delay == 0.0 && stop_window == 0.0)
            enable <= (STOP !== 1'b1);
        else if (stop_delay < 0.0 || stop_window < 0.0)
            $fatal(1, "ECLKSYNCB %m: stop_delay and stop_window must not be negative");
        else if (stop_window == 0.0)
            enable <= (arrived_before_now(1'b0) !== 1'b1);

    assign ECLKO = ECLKI & enable;

    // Transport delay
    // An intra-assignment delay is lost under Verilator, so the changes wait
    // in a queue and one process releases them in order.
    localparam DEPTH = 16;
    reg      queued_value [0:DEPTH-1];
    realtime queued_due [0:DEPTH-1];
    integer  queue_head = 0;
    integer  queue_tail = 0;

    always @(STOP) begin
        if (stop_delay < 0.0 || stop_window < 0.0)
            $fatal(1, "ECLKSYNCB %m: stop_delay and stop_window must not be negative");
        if (queue_tail - queue_head >= DEPTH)
            $fatal(1, "ECLKSYNCB %m: more than %0d STOP changes within stop_delay", DEPTH);
        queued_value[queue_tail % DEPTH] = STOP;
        queued_due[queue_tail % DEPTH] = $realtime + stop_delay;
        queue_tail = queue_tail + 1;
    end

    // Times are compared in whole picoseconds, so a change placed exactly on
    // a window boundary falls on the same side in every simulator.
    function signed [63:0] picoseconds;
        input real value;
        picoseconds = value * 1000.0;
    endfunction

    // STOP as the sampling register sees it, with the step of its last
    // change and the value before that step. Changes within one time step
    // count as one.
    reg                 arrived = 1'b0;
    reg                 arrived_previous = 1'b0;
    reg signed [63:0]   arrived_time = -1;

    always begin : release_changes
        wait (queue_head != queue_tail);
        if (queued_due[queue_head % DEPTH] > $realtime)
            #(queued_due[queue_head % DEPTH] - $realtime);
        if (arrived_time != picoseconds($realtime)) begin
            if (stop_window > 0.0 && queued_value[queue_head % DEPTH] !== arrived
                    && arrived !== arrived_previous
                    && picoseconds($realtime) - arrived_time <= picoseconds(stop_window))
                $fatal(1, "ECLKSYNCB %m: STOP changed twice within stop_window (%0.3f ns)",
                       stop_window);
            arrived_previous = arrived;
            arrived_time = picoseconds($realtime);
        end
        arrived = queued_value[queue_head % DEPTH];
        queue_head = queue_head + 1;
    end

    // Value before the current time step, or the value before the last
    // change when the window draw delays that change
    function arrived_before_now;
        input take_previous;
        begin
            if (arrived_time == picoseconds($realtime) || take_previous)
                arrived_before_now = arrived_previous;
            else
                arrived_before_now = arrived;
        end
    endfunction

    // Sampling window
    // The decision waits until the window has closed, which is still in the
    // low phase, so the enable changes before the next rising edge. The
    // window's start mirrors its end about the edge, whatever rounding the
    // simulator gave the delay.
    reg signed [63:0] edge_time;
    reg signed [63:0] previous_edge_time = -1;
    reg signed [63:0] window_start;
    reg               late;

    always begin : windowed_sampling
        wait (stop_window > 0.0);
        @(negedge ECLKI);
        if (stop_window > 0.0) begin
            edge_time = picoseconds($realtime);
            if (previous_edge_time >= 0 && picoseconds(stop_window) >= edge_time - previous_edge_time)
                $fatal(1, "ECLKSYNCB %m: stop_window (%0.3f ns) must be shorter than the ECLKI period",
                       stop_window);
            previous_edge_time = edge_time;
            #(stop_window / 2.0);
            if (ECLKI !== 1'b0)
                $fatal(1, "ECLKSYNCB %m: stop_window (%0.3f ns) must be shorter than the ECLKI period",
                       stop_window);
            window_start = 2 * edge_time - picoseconds($realtime);
            late = 1'b0;
            if (arrived !== arrived_previous && arrived_time >= window_start
                    && arrived_time < picoseconds($realtime))
                late = ($random(seed) & 1) == 0;
            enable <= (arrived_before_now(late) !== 1'b1);
        end
    end
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on MULTIDRIVEN
// verilator lint_on PROCASSINIT
// verilator lint_on REALCVT
// verilator lint_on SYNCASYNCNET
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on WAITCONST
// verilator lint_on ZERODLY
