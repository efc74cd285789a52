# Clock-structure test, pads taken from the full pin plan

# Bunch and edge clocks
FREQUENCY NET "clk_pll_op" 220 MHZ;
FREQUENCY NET "clk_bunch" 110 MHZ;
FREQUENCY NET "replica.clk_replica" 110 MHZ;

# LO PLL clocks
FREQUENCY NET "clk_sdram" 100 MHZ;
FREQUENCY NET "clk_control" 50 MHZ;
FREQUENCY NET "clk_eth_tx" 125 MHZ;

# LO oscillator
FREQUENCY PORT "lo_clk" 25 MHZ;
LOCATE COMP "lo_clk" SITE "A2";
IOBUF PORT "lo_clk" IO_TYPE=LVCMOS33;

# ADC and timing, bank 6
FREQUENCY PORT "adc_clk" 100 MHZ;
FREQUENCY PORT "rf_ref" 100 MHZ;
LOCATE COMP "adc_clk" SITE "H2";
LOCATE COMP "rf_ref" SITE "H3";
LOCATE COMP "adc_data[0]" SITE "K2";
LOCATE COMP "adc_data[1]" SITE "K3";
LOCATE COMP "fiducial" SITE "P6";
IOBUF PORT "adc_clk" IO_TYPE=LVDS;
IOBUF PORT "rf_ref" IO_TYPE=LVDS;
IOBUF PORT "adc_data[0]" IO_TYPE=LVDS;
IOBUF PORT "adc_data[1]" IO_TYPE=LVDS;
IOBUF PORT "fiducial" IO_TYPE=LVDS;

# DAC, banks 3 and 2
LOCATE COMP "dac_clk" SITE "P23";
LOCATE COMP "dac_data[0]" SITE "V24";
LOCATE COMP "dac_data[1]" SITE "H24";
LOCATE COMP "dac_data[2]" SITE "K22";
IOBUF PORT "dac_clk" IO_TYPE=LVDS;
IOBUF PORT "dac_data[0]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[1]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[2]" IO_TYPE=LVDS;

# Interlocks and amplifier enable, bank 2
LOCATE COMP "interlock_n[0]" SITE "M21";
LOCATE COMP "interlock_n[1]" SITE "M23";
LOCATE COMP "amp_enable" SITE "H23";
IOBUF PORT "interlock_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "interlock_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "amp_enable" IO_TYPE=LVCMOS25;

# LO-derived outputs
LOCATE COMP "sdram_clk" SITE "B4";
LOCATE COMP "rgmii_txc" SITE "AA22";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33;
