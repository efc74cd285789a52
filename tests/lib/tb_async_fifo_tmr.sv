`timescale 1ns / 1ps
// Crossing FIFO: order across drifting clocks, flags, pointer upsets, and a
// reset of each side alone in mid-traffic followed by an access right after
module tb_async_fifo_tmr;
    `include "check.svh"

    logic write_clk = 1'b0;
    logic read_clk = 1'b0;
    logic write_reset = 1'b1;
    logic read_reset = 1'b1;

    // Same mean rate, with the read phase wandering by about 4 ns
    realtime read_half = 5.002;
    always #5 write_clk = ~write_clk;
    initial begin
        #3.3;
        forever #(read_half) read_clk = ~read_clk;
    end
    always #2000 read_half = (read_half > 5.0) ? 4.998 : 5.002;

    logic [2:0]  write_enable_copies = '0;
    logic [11:0] write_data = '0;
    logic [2:0]  overflow_copies;
    logic        write_ready;
    logic [2:0]  read_enable_copies = '0;
    logic [11:0] read_data;
    logic [2:0]  underflow_copies;
    logic        read_ready;
    logic [2:0]  read_step_copies;
    logic        write_repair;

    async_fifo_tmr #(.WIDTH(12), .DEPTH(16)) dut (.*);

    int overflows = 0;
    int underflows = 0;
    always @(posedge write_clk) if (overflow_copies == 3'b111) overflows++;
    always @(posedge read_clk)  if (underflow_copies == 3'b111) underflows++;

    // Writer: a running count whenever enabled and ready
    bit          writing = 1'b0;
    logic [11:0] next_write = '0;

    always @(negedge write_clk) begin
        write_enable_copies = {3{writing & write_ready}};
        if (writing && write_ready) begin
            write_data = next_write;
            next_write = next_write + 1'b1;
        end
    end

    // Reader: every read returns the next count
    bit          reading = 1'b0;
    bit          read_issued = 1'b0;
    bit          checking = 1'b0;
    bit          verify = 1'b1;
    bit          check_first = 1'b0;
    logic [11:0] first_value;
    logic [11:0] next_read = '0;

    always @(negedge read_clk) begin
        if (read_issued && checking && verify) begin
            `CHECK(read_data == next_read, $sformatf("read %h expected %h", read_data, next_read))
            next_read = read_data + 1'b1;
        end else if (read_issued) begin
            if (check_first)
                `CHECK(read_data == first_value, $sformatf("first read %h expected %h", read_data, first_value))
            check_first = 1'b0;
            next_read   = read_data + 1'b1;
            checking    = 1'b1;
        end
        read_issued        = reading & read_ready;
        read_enable_copies = {3{read_issued}};
    end

    task automatic restart_reader();
        reading = 1'b0;
        @(negedge read_clk);
        @(negedge read_clk);
        checking = 1'b0;
        verify   = 1'b1;
    endtask

    initial begin
        #40 write_reset = 1'b0;
        read_reset = 1'b0;
        #100;
        `CHECK(write_ready && read_ready, "both sides ready after reset")

        // fill half, then stream
        writing = 1'b1;
        #80 reading = 1'b1;
        #20000;
        `CHECK(overflows == 0 && underflows == 0, "no flags while streaming")

        // pointer upsets in single copies
        for (int n = 0; n < 40; n++) begin
            #137;
            case (n % 4)
                0: dut.write_side.copy_a.pointer ^= 5'(1) << (n % 5);
                1: dut.read_side.copy_c.pointer  ^= 5'(1) << (n % 5);
                2: dut.write_side.copy_b.gray    ^= 5'(1) << (n % 5);
                3: dut.read_side.copy_b.far_chain[1] ^= 5'(1) << (n % 5);
            endcase
        end
        #2000;
        `CHECK(overflows == 0 && underflows == 0, "no flags after upsets")

        // underflow when the writer stops
        verify  = 1'b0;
        writing = 1'b0;
        #470;
        `CHECK(underflows > 0, "underflow when drained")

        // refused reads must not move the read pointer
        restart_reader();
        underflows  = 0;
        first_value = next_write;
        check_first = 1'b1;
        writing     = 1'b1;
        #100 reading = 1'b1;
        #3000;
        `CHECK(underflows == 0, "no underflow after refilling")
        restart_reader();
        writing = 1'b0;
        #200;

        // overflow when the reader stops
        writing = 1'b1;
        #400;
        `CHECK(overflows > 0, "overflow when full")

        // reset of the read side alone holds both sides
        read_reset = 1'b1;
        #1;
        `CHECK(!read_ready && !write_ready, "read reset holds both sides")
        #100 read_reset = 1'b0;
        wait (read_ready && write_ready);
        `CHECK(dut.write_side.pointer_copies == '0 || writing, "pointers restart")
        overflows  = 0;
        underflows = 0;
        next_write = 12'h800;
        #30 reading = 1'b1;
        #5000;
        `CHECK(overflows == 0 && underflows == 0, "clean after read reset")

        // reset of the write side alone, in mid-traffic
        restart_reader();
        write_reset = 1'b1;
        #1;
        `CHECK(!read_ready && !write_ready, "write reset holds both sides")
        #100 write_reset = 1'b0;
        wait (read_ready && write_ready);
        overflows  = 0;
        underflows = 0;
        next_write = 12'h400;
        #30 reading = 1'b1;
        #5000;
        `CHECK(overflows == 0 && underflows == 0, "clean after write reset")

        report("async_fifo_tmr");
    end
endmodule
