BLOCK RESETPATHS;
BLOCK ASYNCPATHS;
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON MCCLK_FREQ=38.8;

# CLOCKS
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY PORT "sen_a_clk" 200 MHZ;
FREQUENCY PORT "sen_b_clk" 200 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY NET "usb_pll_clk" 100 MHZ;
FREQUENCY NET "rx_a_clk" 100 MHZ;
FREQUENCY NET "rx_b_clk" 100 MHZ;
FREQUENCY NET "hr_clk" 100 MHZ;
FREQUENCY NET "hr_clk90" 100 MHZ;
FREQUENCY NET "eng_clk" 75 MHZ;

# BOARD OSCILLATOR, BANK 6
LOCATE COMP "osc_25m" SITE "W2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS18;

# SENSOR A, BANK 7
LOCATE COMP "sen_a_clk" SITE "N6";
LOCATE COMP "sen_a_data[0]" SITE "F5";
LOCATE COMP "sen_a_data[1]" SITE "J6";
LOCATE COMP "sen_a_data[2]" SITE "K5";
LOCATE COMP "sen_a_data[3]" SITE "K4";
LOCATE COMP "sen_a_enable" SITE "H4";
IOBUF PORT "sen_a_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_a_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_a_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_a_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_a_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_a_enable" IO_TYPE=LVCMOS25;

# SENSOR B, BANK 2
LOCATE COMP "sen_b_clk" SITE "N21";
LOCATE COMP "sen_b_data[0]" SITE "F22";
LOCATE COMP "sen_b_data[1]" SITE "J21";
LOCATE COMP "sen_b_data[2]" SITE "K22";
LOCATE COMP "sen_b_data[3]" SITE "K23";
LOCATE COMP "sen_b_enable" SITE "H23";
IOBUF PORT "sen_b_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_b_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_b_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_b_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_b_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "sen_b_enable" IO_TYPE=LVCMOS25;

# HYPERRAM A, BANK 6 DQS GROUP 77
LOCATE COMP "hra_rwds" SITE "V4";
LOCATE COMP "hra_dq[0]" SITE "P4";
LOCATE COMP "hra_dq[1]" SITE "P5";
LOCATE COMP "hra_dq[2]" SITE "P6";
LOCATE COMP "hra_dq[3]" SITE "N4";
LOCATE COMP "hra_dq[4]" SITE "R4";
LOCATE COMP "hra_dq[5]" SITE "T5";
LOCATE COMP "hra_dq[6]" SITE "R6";
LOCATE COMP "hra_dq[7]" SITE "T4";
LOCATE COMP "hra_ck_p" SITE "U6";
LOCATE COMP "hra_ck_n" SITE "U4";
LOCATE COMP "hra_cs_n" SITE "W4";
LOCATE COMP "hra_reset_n" SITE "V6";
IOBUF PORT "hra_rwds" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_ck_p" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_ck_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hra_cs_n" IO_TYPE=LVCMOS18;
IOBUF PORT "hra_reset_n" IO_TYPE=LVCMOS18;

# HYPERRAM B, BANK 3 DQS GROUP 77
LOCATE COMP "hrb_rwds" SITE "V23";
LOCATE COMP "hrb_dq[0]" SITE "P23";
LOCATE COMP "hrb_dq[1]" SITE "P22";
LOCATE COMP "hrb_dq[2]" SITE "P21";
LOCATE COMP "hrb_dq[3]" SITE "N23";
LOCATE COMP "hrb_dq[4]" SITE "R23";
LOCATE COMP "hrb_dq[5]" SITE "T22";
LOCATE COMP "hrb_dq[6]" SITE "R21";
LOCATE COMP "hrb_dq[7]" SITE "T23";
LOCATE COMP "hrb_ck_p" SITE "U21";
LOCATE COMP "hrb_ck_n" SITE "U23";
LOCATE COMP "hrb_cs_n" SITE "W23";
LOCATE COMP "hrb_reset_n" SITE "V21";
IOBUF PORT "hrb_rwds" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_ck_p" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_ck_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "hrb_cs_n" IO_TYPE=LVCMOS18;
IOBUF PORT "hrb_reset_n" IO_TYPE=LVCMOS18;

# USB FIFO BRIDGE, BANKS 0 AND 1
LOCATE COMP "usb_clk" SITE "D13";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "A2";
LOCATE COMP "usb_data[1]" SITE "A3";
LOCATE COMP "usb_data[2]" SITE "B4";
LOCATE COMP "usb_data[3]" SITE "A4";
LOCATE COMP "usb_data[4]" SITE "D5";
LOCATE COMP "usb_data[5]" SITE "C5";
LOCATE COMP "usb_data[6]" SITE "E6";
LOCATE COMP "usb_data[7]" SITE "D6";
LOCATE COMP "usb_data[8]" SITE "C6";
LOCATE COMP "usb_data[9]" SITE "B6";
LOCATE COMP "usb_data[10]" SITE "A5";
LOCATE COMP "usb_data[11]" SITE "A6";
LOCATE COMP "usb_data[12]" SITE "A8";
LOCATE COMP "usb_data[13]" SITE "A9";
LOCATE COMP "usb_data[14]" SITE "B8";
LOCATE COMP "usb_data[15]" SITE "C8";
LOCATE COMP "usb_data[16]" SITE "E8";
LOCATE COMP "usb_data[17]" SITE "D8";
LOCATE COMP "usb_data[18]" SITE "D9";
LOCATE COMP "usb_data[19]" SITE "C9";
LOCATE COMP "usb_data[20]" SITE "E10";
LOCATE COMP "usb_data[21]" SITE "D10";
LOCATE COMP "usb_data[22]" SITE "C10";
LOCATE COMP "usb_data[23]" SITE "B10";
LOCATE COMP "usb_data[24]" SITE "A10";
LOCATE COMP "usb_data[25]" SITE "A11";
LOCATE COMP "usb_data[26]" SITE "C11";
LOCATE COMP "usb_data[27]" SITE "B11";
LOCATE COMP "usb_data[28]" SITE "E11";
LOCATE COMP "usb_data[29]" SITE "D11";
LOCATE COMP "usb_data[30]" SITE "A12";
LOCATE COMP "usb_data[31]" SITE "A13";
LOCATE COMP "usb_be[0]" SITE "E13";
LOCATE COMP "usb_be[1]" SITE "E14";
LOCATE COMP "usb_be[2]" SITE "D14";
LOCATE COMP "usb_be[3]" SITE "C13";
LOCATE COMP "usb_txe_n" SITE "C14";
LOCATE COMP "usb_rxf_n" SITE "B13";
LOCATE COMP "usb_wr_n" SITE "B14";
LOCATE COMP "usb_rd_n" SITE "A14";
LOCATE COMP "usb_oe_n" SITE "A15";
LOCATE COMP "usb_siwu_n" SITE "D16";
LOCATE COMP "usb_reset_n" SITE "E16";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 DRIVE=8;

# STATUS AND REBOOT, BANK 1
LOCATE COMP "led[0]" SITE "B16";
LOCATE COMP "led[1]" SITE "C16";
LOCATE COMP "led[2]" SITE "A16";
LOCATE COMP "led[3]" SITE "A17";
LOCATE COMP "programn_n" SITE "B17";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "programn_n" IO_TYPE=LVCMOS33 DRIVE=4;

# CONFIGURATION FLASH, BANK 8
LOCATE COMP "flash_cs_n" SITE "AB2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
LOCATE COMP "flash_wp_n" SITE "AF2";
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33;
