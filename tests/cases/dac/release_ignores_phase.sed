# file rtl/dac/lfb_dac.sv
# release on the first release-clock edge after the request, whatever the target phase
s/stop_early <= request_seen | (stop_early \& (phase != target));/stop_early <= request_seen;/
