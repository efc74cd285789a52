`timescale 1ns / 1ps
// Per-bunch tables: a single error found by the sweep just before a bank swap

// RAM inputs as the block sees them
`ifndef PORT_A_ENABLE
`define PORT_A_ENABLE   dut.ram.read_port_enable
`endif
`define PORT_A_ADDRESS  dut.ram.read_address
`define PORT_B_ENABLE   dut.ram.access_port_enable
`define PORT_B_WRITE    dut.ram.access_write
`define PORT_B_ADDRESS  dut.ram.access_address

module table_swap_bench
    import lfb_pkg::*;
#(
    parameter int        DATA_BITS = 16,
    parameter table_id_t TABLE_ID  = TABLE_GAIN,
    parameter string     NAME      = "gain"
) (
    input  logic clk,
    output bit   done,
    output int   checks_out,
    output int   errors_out
);
    `include "check.svh"
    `include "secded_reference.svh"

    localparam int CODE_BITS    = DATA_BITS + secded_check_bits(DATA_BITS);
    localparam int ADDRESS_BITS = BUCKET_BITS + 1;

    assign checks_out = checks;
    assign errors_out = errors;

    logic                   reset = 1'b1;
    logic                   read_bank = 1'b0;
    logic [BUCKET_BITS-1:0] read_bucket = '0;
    logic [DATA_BITS-1:0]   read_data;
    logic                   request_strobe = 1'b0;
    table_request_t         request = '0;
    logic                   response_done;
    table_response_t        response;
    logic                   sec;
    logic                   ded_a, ded_b, ded_c;

    lfb_table #(.DATA_BITS(DATA_BITS), .TABLE_ID(TABLE_ID)) dut (.*);

    function automatic logic [DATA_BITS-1:0] pattern(input int bank, input int bucket);
        return DATA_BITS'(bucket * 40503 + bank * 7919 + 3 + (bucket << 17));
    endfunction

    function automatic logic [CODE_BITS-1:0] code_of(input int bank, input int bucket);
        return CODE_BITS'(reference(32'(pattern(bank, bucket)), DATA_BITS));
    endfunction

    function automatic int distance(input int from, input int to);
        return (to - from + 2 * BUCKETS) % BUCKETS;
    endfunction

    // host read, used only to move the sweep against the datapath
    task automatic host_read(input int bank, input int bucket);
        int waited;
        @(negedge clk);
        request_strobe   = 1'b1;
        request.write    = 1'b0;
        request.table_id = TABLE_ID;
        request.bank     = bank[0];
        request.address  = BUCKET_BITS'(bucket);
        request.data     = '0;
        @(negedge clk);
        request_strobe = 1'b0;
        waited = 0;
        while (!response_done && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        `CHECK(waited < 20, "host read answered")
    endtask

    // datapath: one bucket per cycle, the bank flips at bucket 0 when a swap is due
    bit  swap_due = 1'b0;
    int  bucket_sent [SECDED_READ_LATENCY];
    int  bank_sent [SECDED_READ_LATENCY];
    bit  check_sent [SECDED_READ_LATENCY];
    bit  datapath_on = 1'b0;

    always @(negedge clk) begin
        if (check_sent[SECDED_READ_LATENCY-1])
            `CHECK(read_data == pattern(bank_sent[SECDED_READ_LATENCY-1], bucket_sent[SECDED_READ_LATENCY-1]),
                   $sformatf("%s: datapath read of bank %0d bucket %0d", NAME,
                             bank_sent[SECDED_READ_LATENCY-1], bucket_sent[SECDED_READ_LATENCY-1]))
        for (int i = SECDED_READ_LATENCY - 1; i > 0; i--) begin
            bucket_sent[i] = bucket_sent[i - 1];
            bank_sent[i]   = bank_sent[i - 1];
            check_sent[i]  = check_sent[i - 1];
        end
        read_bucket = (read_bucket == BUCKET_BITS'(BUCKETS - 1)) ? '0 : read_bucket + 1'b1;
        if (read_bucket == 0 && swap_due) begin
            read_bank = ~read_bank;
            swap_due  = 1'b0;
        end
        bucket_sent[0] = int'(read_bucket);
        bank_sent[0]   = int'(read_bank);
        check_sent[0]  = datapath_on;
    end

    // RAM ports, sampled at every edge
    longint edge_count = 0;
    int     offset = -1;
    logic [ADDRESS_BITS-1:0] planted = '1;
    bit     watching = 1'b0;
    longint swap_edge = -1;
    bit     swept_before_swap;
    int     reads_after_swap;
    longint first_read_edge;
    int     early_writes;
    longint sweep_edge;
    longint write_edge;
    int     meetings = 0;
    int     double_errors = 0;

    always @(posedge clk) begin
        edge_count++;
        if (`PORT_B_ENABLE && !`PORT_B_WRITE && `PORT_B_ADDRESS[BUCKET_BITS] != read_bank)
            offset = distance(int'(`PORT_A_ADDRESS[BUCKET_BITS-1:0]),
                              int'(`PORT_B_ADDRESS[BUCKET_BITS-1:0]));
        if (`PORT_A_ENABLE && `PORT_B_ENABLE && `PORT_B_WRITE && `PORT_A_ADDRESS == `PORT_B_ADDRESS) begin
            meetings++;
            `CHECK(1'b0, $sformatf("%s: port B write meets a datapath read of word %h", NAME,
                                   `PORT_A_ADDRESS))
        end
        if (ded_a || ded_b || ded_c) double_errors++;

        if (watching) begin
            if (`PORT_A_ADDRESS[BUCKET_BITS] == planted[BUCKET_BITS] && swap_edge < 0) swap_edge = edge_count;
            if (swap_edge < 0 && `PORT_B_ENABLE && !`PORT_B_WRITE && `PORT_B_ADDRESS == planted) begin
                swept_before_swap = 1'b1;
                sweep_edge = edge_count;
            end
            if (`PORT_B_ENABLE && `PORT_B_WRITE && `PORT_B_ADDRESS == planted && write_edge < 0)
                write_edge = edge_count;
            if (`PORT_A_ENABLE && `PORT_A_ADDRESS == planted) begin
                reads_after_swap++;
                if (reads_after_swap == 1) first_read_edge = edge_count;
            end
            if (`PORT_B_ENABLE && `PORT_B_WRITE && `PORT_B_ADDRESS == planted && swap_edge >= 0
                && reads_after_swap < 2)
                early_writes++;
        end
    end

    // One case: the sweep (or a host read) reaches the planted word about
    // `lead` cycles before the swap, and that word is `word` of the bank that
    // becomes active
    task automatic swap_case(input int lead, input int word, input int bit_index, input bit by_host);
        int    target;
        int    inactive;
        int    steps;
        string what;
        string reader;
        target   = (word + lead) % BUCKETS;
        inactive = int'(!read_bank);
        reader   = "sweep";
        if (by_host) reader = "host";
        what     = $sformatf("%s: word %0d read by the %s %0d cycles before the swap", NAME, word,
                             reader, lead);

        // move the sweep against the datapath one cycle per host read
        if (!by_host) begin
            steps = 0;
            offset = -1;
            repeat (4) @(negedge clk);
            while (offset != target && steps < 2 * BUCKETS) begin
                host_read(int'(read_bank), steps % BUCKETS);
                offset = -1;
                repeat (3) @(negedge clk);
                steps++;
            end
            `CHECK(offset == target, $sformatf("%s: sweep offset not reached", what))
        end

        // plant the error shortly before the read
        while (int'(read_bucket) != BUCKETS - lead - (by_host ? 8 : 24)) @(negedge clk);
        swap_due = 1'b1;
        planted  = {1'(inactive), BUCKET_BITS'(word)};
        dut.ram.memory[planted] ^= CODE_BITS'(1) << bit_index;
        swept_before_swap = 1'b0;
        reads_after_swap  = 0;
        early_writes      = 0;
        swap_edge         = -1;
        sweep_edge        = -1;
        write_edge        = -1;
        watching          = 1'b1;
        if (by_host) begin
            while (int'(read_bucket) != BUCKETS - lead - 3) @(negedge clk);
            host_read(inactive, word);
        end

        // the third datapath read comes a turn after the active-bank write-back
        while (reads_after_swap < 3) @(negedge clk);
        watching = 1'b0;
        if (write_edge < 0)
            $display("%s: read %0d, first datapath read %0d cycles after the swap, never written",
                     what, sweep_edge - swap_edge, first_read_edge - swap_edge);
        else
            $display("%s: read %0d, first written %0d, first datapath read %0d cycles after the swap",
                     what, sweep_edge - swap_edge, write_edge - swap_edge, first_read_edge - swap_edge);
        `CHECK(swept_before_swap, $sformatf("%s: not read before the swap", what))
        `CHECK(early_writes == 0, $sformatf("%s: write-back across the swap", what))
        `CHECK(dut.ram.memory[planted] == code_of(inactive, word),
               $sformatf("%s: not corrected after the second datapath read", what))
    endtask

    // The RAM clears its own array at time zero, so the load waits a step.
    initial begin
        #1;
        for (int bank = 0; bank < 2; bank++)
            for (int b = 0; b < BUCKETS; b++) dut.ram.memory[{1'(bank), BUCKET_BITS'(b)}] = code_of(bank, b);
        repeat (3) @(posedge clk);
        @(negedge clk) reset = 1'b0;
        datapath_on = 1'b1;
        repeat (2 * BUCKETS) @(negedge clk);

        // leads over the whole read-to-write-back pipeline, words at and next to bucket 0
        for (int lead = 1; lead <= 7; lead++)
            for (int word = 0; word < 3; word++)
                swap_case(lead, word, (lead * 5 + word * 3) % CODE_BITS, 1'b0);
        swap_case(1, 500, 7, 1'b0);
        for (int lead = 1; lead <= 6; lead++) swap_case(lead, 2, lead + 9, 1'b1);

        // every word corrected once the sweep has passed both banks
        swap_due = 1'b1;
        repeat (4 * BUCKETS + 400) @(negedge clk);
        for (int bank = 0; bank < 2; bank++)
            for (int b = 0; b < BUCKETS; b++)
                `CHECK(dut.ram.memory[{1'(bank), BUCKET_BITS'(b)}] == code_of(bank, b),
                       $sformatf("%s: bank %0d word %0d not corrected", NAME, bank, b))
        `CHECK(double_errors == 0, $sformatf("%s: %0d double-error cycles", NAME, double_errors))
        $display("%s: %0d meetings of port B writes with datapath reads", NAME, meetings);
        datapath_on = 1'b0;
        done = 1'b1;
    end
endmodule

module tb_table_swap;
    import lfb_pkg::*;
    `include "check.svh"

    logic clk = 1'b0;
    always #5 clk = ~clk;

    bit done [3];
    int table_checks [3];
    int table_errors [3];

    table_swap_bench #(.DATA_BITS(32), .TABLE_ID(TABLE_FRONT_END), .NAME("front-end")) front_end (
        .clk, .done(done[0]), .checks_out(table_checks[0]), .errors_out(table_errors[0])
    );
    table_swap_bench #(.DATA_BITS(16), .TABLE_ID(TABLE_GAIN), .NAME("gain")) gain (
        .clk, .done(done[1]), .checks_out(table_checks[1]), .errors_out(table_errors[1])
    );
    table_swap_bench #(.DATA_BITS(32), .TABLE_ID(TABLE_PHASOR), .NAME("phasor")) phasor (
        .clk, .done(done[2]), .checks_out(table_checks[2]), .errors_out(table_errors[2])
    );

    initial begin
        wait (done[0] && done[1] && done[2]);
        #1;
        checks = table_checks[0] + table_checks[1] + table_checks[2];
        errors = table_errors[0] + table_errors[1] + table_errors[2];
        report("table_swap");
    end

    initial begin
        #50_000_000;
        $display("FAIL table_swap (time-out)");
        $finish;
    end
endmodule
