# Constraint-check case: interlock_n[0] given LVCMOS33 in the 2.5 V bank 2. Derived from constraints/lfb.lpf.
# expect: interlock_n[0] is LVCMOS33, pin table says LVCMOS25

# Bunch and edge clocks, RF PLL
FREQUENCY NET "clk_edge" 220 MHZ;
FREQUENCY NET "clk_bunch" 110 MHZ;

# LO PLL clocks
FREQUENCY NET "clk_sdram" 100 MHZ;
FREQUENCY NET "clk_control" 50 MHZ;
FREQUENCY NET "clk_eth_tx" 125 MHZ;

# LO oscillator, bank 0
FREQUENCY PORT "lo_clk" 25 MHZ;
LOCATE COMP "lo_clk" SITE "A2";
IOBUF PORT "lo_clk" IO_TYPE=LVCMOS33;

# RF reference and fiducial, bank 6
FREQUENCY PORT "rf_ref" 100 MHZ;
LOCATE COMP "rf_ref" SITE "H3";
LOCATE COMP "fiducial" SITE "P6";
IOBUF PORT "rf_ref" IO_TYPE=LVDS;
IOBUF PORT "fiducial" IO_TYPE=LVDS;

# ADC, bank 6
FREQUENCY PORT "adc_clk" 100 MHZ;
LOCATE COMP "adc_clk" SITE "H2";
LOCATE COMP "adc_data[0]" SITE "K2";
LOCATE COMP "adc_data[1]" SITE "K3";
LOCATE COMP "adc_data[2]" SITE "L2";
LOCATE COMP "adc_data[3]" SITE "K1";
LOCATE COMP "adc_data[4]" SITE "N3";
LOCATE COMP "adc_data[5]" SITE "P4";
IOBUF PORT "adc_clk" IO_TYPE=LVDS;
IOBUF PORT "adc_data[0]" IO_TYPE=LVDS;
IOBUF PORT "adc_data[1]" IO_TYPE=LVDS;
IOBUF PORT "adc_data[2]" IO_TYPE=LVDS;
IOBUF PORT "adc_data[3]" IO_TYPE=LVDS;
IOBUF PORT "adc_data[4]" IO_TYPE=LVDS;
IOBUF PORT "adc_data[5]" IO_TYPE=LVDS;

# DAC, banks 3 and 2
LOCATE COMP "dac_data[10]" SITE "H24";
LOCATE COMP "dac_data[9]" SITE "K25";
LOCATE COMP "dac_data[8]" SITE "L25";
LOCATE COMP "dac_data[7]" SITE "N26";
LOCATE COMP "dac_clk" SITE "P23";
LOCATE COMP "dac_data[6]" SITE "R23";
LOCATE COMP "dac_data[5]" SITE "V23";
LOCATE COMP "dac_data[4]" SITE "W23";
LOCATE COMP "dac_data[3]" SITE "T24";
LOCATE COMP "dac_data[2]" SITE "P25";
LOCATE COMP "dac_data[1]" SITE "V26";
LOCATE COMP "dac_data[0]" SITE "V24";
LOCATE COMP "dac_data[11]" SITE "K22";
LOCATE COMP "dac_data[12]" SITE "J21";
LOCATE COMP "dac_data[13]" SITE "F22";
IOBUF PORT "dac_data[10]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[9]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[8]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[7]" IO_TYPE=LVDS;
IOBUF PORT "dac_clk" IO_TYPE=LVDS;
IOBUF PORT "dac_data[6]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[5]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[4]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[3]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[2]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[1]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[0]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[11]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[12]" IO_TYPE=LVDS;
IOBUF PORT "dac_data[13]" IO_TYPE=LVDS;

# Interlocks and amplifier enable, bank 2
LOCATE COMP "interlock_n[0]" SITE "M21";
LOCATE COMP "interlock_n[1]" SITE "M23";
LOCATE COMP "amp_enable" SITE "H23";
IOBUF PORT "interlock_n[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "interlock_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "amp_enable" IO_TYPE=LVCMOS25;

# SDRAM, banks 0 and 1
LOCATE COMP "sdram_clk" SITE "B4";
LOCATE COMP "sdram_cke" SITE "A4";
LOCATE COMP "sdram_cs_n" SITE "D5";
LOCATE COMP "sdram_ras_n" SITE "C5";
LOCATE COMP "sdram_cas_n" SITE "E6";
LOCATE COMP "sdram_we_n" SITE "D6";
LOCATE COMP "sdram_ba[0]" SITE "C6";
LOCATE COMP "sdram_ba[1]" SITE "B6";
LOCATE COMP "sdram_addr[0]" SITE "A5";
LOCATE COMP "sdram_addr[1]" SITE "A6";
LOCATE COMP "sdram_addr[2]" SITE "A8";
LOCATE COMP "sdram_addr[3]" SITE "A9";
LOCATE COMP "sdram_addr[4]" SITE "B8";
LOCATE COMP "sdram_addr[5]" SITE "C8";
LOCATE COMP "sdram_addr[6]" SITE "E8";
LOCATE COMP "sdram_addr[7]" SITE "D8";
LOCATE COMP "sdram_addr[8]" SITE "D9";
LOCATE COMP "sdram_addr[9]" SITE "C9";
LOCATE COMP "sdram_addr[10]" SITE "E10";
LOCATE COMP "sdram_addr[11]" SITE "D10";
LOCATE COMP "sdram_addr[12]" SITE "C10";
LOCATE COMP "sdram_dqm[0]" SITE "B10";
LOCATE COMP "sdram_dq[0]" SITE "A10";
LOCATE COMP "sdram_dq[1]" SITE "A11";
LOCATE COMP "sdram_dq[2]" SITE "C11";
LOCATE COMP "sdram_dq[3]" SITE "B11";
LOCATE COMP "sdram_dq[4]" SITE "C13";
LOCATE COMP "sdram_dq[5]" SITE "C14";
LOCATE COMP "sdram_dq[6]" SITE "B13";
LOCATE COMP "sdram_dq[7]" SITE "B14";
LOCATE COMP "sdram_dqm[1]" SITE "A14";
LOCATE COMP "sdram_dq[8]" SITE "A15";
LOCATE COMP "sdram_dq[9]" SITE "D16";
LOCATE COMP "sdram_dq[10]" SITE "E16";
LOCATE COMP "sdram_dq[11]" SITE "B16";
LOCATE COMP "sdram_dq[12]" SITE "C16";
LOCATE COMP "sdram_dq[13]" SITE "A16";
LOCATE COMP "sdram_dq[14]" SITE "A17";
LOCATE COMP "sdram_dq[15]" SITE "B17";
LOCATE COMP "sdram_dqm[2]" SITE "C17";
LOCATE COMP "sdram_dq[16]" SITE "D17";
LOCATE COMP "sdram_dq[17]" SITE "E17";
LOCATE COMP "sdram_dq[18]" SITE "C18";
LOCATE COMP "sdram_dq[19]" SITE "D18";
LOCATE COMP "sdram_dq[20]" SITE "E19";
LOCATE COMP "sdram_dq[21]" SITE "D19";
LOCATE COMP "sdram_dq[22]" SITE "C19";
LOCATE COMP "sdram_dq[23]" SITE "B19";
LOCATE COMP "sdram_dqm[3]" SITE "A18";
LOCATE COMP "sdram_dq[24]" SITE "A19";
LOCATE COMP "sdram_dq[25]" SITE "A21";
LOCATE COMP "sdram_dq[26]" SITE "A22";
LOCATE COMP "sdram_dq[27]" SITE "B21";
LOCATE COMP "sdram_dq[28]" SITE "C21";
LOCATE COMP "sdram_dq[29]" SITE "D21";
LOCATE COMP "sdram_dq[30]" SITE "E21";
LOCATE COMP "sdram_dq[31]" SITE "C22";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;

# RGMII and MDIO, bank 4
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_txc" SITE "AA22";
LOCATE COMP "rgmii_tx_ctl" SITE "AA23";
LOCATE COMP "rgmii_txd[0]" SITE "AB24";
LOCATE COMP "rgmii_txd[1]" SITE "AA24";
LOCATE COMP "rgmii_txd[2]" SITE "AB25";
LOCATE COMP "rgmii_txd[3]" SITE "AA25";
LOCATE COMP "rgmii_rxc" SITE "AE25";
LOCATE COMP "rgmii_rx_ctl" SITE "AD25";
LOCATE COMP "rgmii_rxd[0]" SITE "AF25";
LOCATE COMP "rgmii_rxd[1]" SITE "AE26";
LOCATE COMP "rgmii_rxd[2]" SITE "AD26";
LOCATE COMP "rgmii_rxd[3]" SITE "AC26";
LOCATE COMP "mdc" SITE "AB26";
LOCATE COMP "mdio" SITE "AA26";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "mdc" IO_TYPE=LVCMOS33;
IOBUF PORT "mdio" IO_TYPE=LVCMOS33;
