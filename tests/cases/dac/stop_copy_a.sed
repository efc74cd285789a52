# file rtl/dac/lfb_dac.sv
# gearbox stop taken from copy A alone
s/.a(stop_copies\[0\]), .b(stop_copies\[1\]), .c(stop_copies\[2\]), .y(edge_stop)/.a(stop_copies[0]), .b(stop_copies[0]), .c(stop_copies[0]), .y(edge_stop)/
