rtl/lib/lfb_pkg.sv
rtl/lib/vote3.sv
rtl/lib/tmr_disagree.sv
rtl/lib/reset_sync.sv
rtl/lib/tmr_sync.sv
rtl/lib/tmr_counter.sv
rtl/lib/secded_encode.sv
rtl/lib/secded_decode.sv
rtl/lib/tmr_request_crossing.sv
rtl/eth/lfb_eth_pkg.sv
rtl/record/lfb_recorder_pkg.sv
rtl/record/lfb_recorder_fifo.sv
rtl/record/lfb_recorder_writer.sv
rtl/record/lfb_sdram_pkg.sv
rtl/record/lfb_sdram.sv
rtl/record/lfb_recorder_stream.sv
rtl/record/lfb_recorder_control.sv
rtl/record/lfb_recorder.sv
