# file rtl/timing/lfb_timing_control.sv
# every cycle of a loss counted
s/if (rf_lost \&\& !voted.rf_lost_last) next.rf_loss_count/if (rf_lost) next.rf_loss_count/
