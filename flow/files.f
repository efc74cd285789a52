rtl/lib/lfb_pkg.sv
rtl/lib/vote3.sv
rtl/lib/tmr_disagree.sv
rtl/lib/reset_sync.sv
rtl/lib/tmr_sync.sv
rtl/lib/tmr_counter.sv
rtl/lib/tmr_flag.sv
rtl/lib/tmr_gray_count.sv
rtl/lib/tmr_event_toggle.sv
rtl/lib/secded_encode.sv
rtl/lib/secded_decode.sv
rtl/lib/secded_ram.sv
rtl/lib/lfb_table.sv
rtl/lib/async_fifo_tmr.sv
rtl/lib/tmr_request_crossing.sv
rtl/lib/lfb_wide_mux.sv
rtl/lib/lfb_coeff_bank.sv
rtl/lib/lfb_multiply.sv
rtl/timing/lfb_timing_pkg.sv
rtl/record/lfb_recorder_pkg.sv
rtl/timing/lfb_rf_monitor.sv
rtl/timing/lfb_reference_switch.sv
rtl/timing/lfb_timing_control.sv
rtl/timing/lfb_acquire.sv
rtl/timing/lfb_labels.sv
rtl/timing/lfb_mute.sv
rtl/timing/lfb_timing.sv
rtl/eth/lfb_engine_pkg.sv
rtl/eth/lfb_eth_pkg.sv
rtl/regs/lfb_regs_pkg.sv
rtl/eth/lfb_buffer_port.sv
rtl/eth/lfb_frame_buffer.sv
rtl/eth/lfb_transmit_buffer.sv
rtl/eth/lfb_gray_pointer.sv
rtl/eth/lfb_mac_rx.sv
rtl/eth/lfb_mac_tx.sv
rtl/eth/lfb_register_engine.sv
rtl/eth/lfb_register_path.sv
rtl/eth/lfb_frozen_reader.sv
rtl/eth/lfb_rgmii_rx.sv
rtl/eth/lfb_rgmii_tx.sv
rtl/regs/lfb_error_counters.sv
rtl/regs/lfb_register_bank.sv
rtl/equalizer/lfb_equalizer.sv
rtl/filter/lfb_adder_tree.sv
rtl/filter/lfb_filter_bank.sv
rtl/frontend/lfb_adc_capture.sv
rtl/frontend/lfb_front_end.sv
rtl/frontend/lfb_round_saturate.sv
rtl/synth/lfb_synthesizer.sv
rtl/dac/lfb_dac.sv
rtl/record/lfb_post_mortem.sv
rtl/record/lfb_recorder_fifo.sv
rtl/record/lfb_recorder_writer.sv
rtl/record/lfb_sdram_pkg.sv
rtl/record/lfb_sdram.sv
rtl/record/lfb_recorder_stream.sv
rtl/record/lfb_recorder_control.sv
rtl/record/lfb_recorder.sv
rtl/top/lfb_clocks.sv
rtl/top/lfb_top.sv
