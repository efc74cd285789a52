# file rtl/top/lfb_clocks.sv
# RF PLL fed back from CLKOP instead of the divider
s/.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("USERCLOCK"),/.CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),/
