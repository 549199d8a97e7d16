BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# CLOCKS
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY NET "eng_clk" 75 MHZ;

LOCATE COMP "osc_25m" SITE "W2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS18;
LOCATE COMP "usb_clk" SITE "D13";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;

# INPUTS, BANK 0
LOCATE COMP "usb_rst" SITE "A2";
LOCATE COMP "level_in" SITE "A3";
LOCATE COMP "data_valid" SITE "B4";
LOCATE COMP "data_in[0]" SITE "A4";
LOCATE COMP "data_in[1]" SITE "D5";
LOCATE COMP "data_in[2]" SITE "C5";
LOCATE COMP "data_in[3]" SITE "E6";
LOCATE COMP "data_in[4]" SITE "D6";
LOCATE COMP "data_in[5]" SITE "C6";
LOCATE COMP "data_in[6]" SITE "B6";
LOCATE COMP "data_in[7]" SITE "A5";
IOBUF PORT "usb_rst" IO_TYPE=LVCMOS33;
IOBUF PORT "level_in" IO_TYPE=LVCMOS33;
IOBUF PORT "data_valid" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[7]" IO_TYPE=LVCMOS33;

# OUTPUTS, BANKS 0 AND 1
LOCATE COMP "data_out_valid" SITE "B10";
LOCATE COMP "level_out" SITE "A10";
LOCATE COMP "locked" SITE "A11";
LOCATE COMP "data_out[0]" SITE "C11";
LOCATE COMP "data_out[1]" SITE "B11";
LOCATE COMP "data_out[2]" SITE "E11";
LOCATE COMP "data_out[3]" SITE "D11";
LOCATE COMP "data_out[4]" SITE "E13";
LOCATE COMP "data_out[5]" SITE "E14";
LOCATE COMP "data_out[6]" SITE "C13";
LOCATE COMP "data_out[7]" SITE "C14";
LOCATE COMP "count_out[0]" SITE "B13";
LOCATE COMP "count_out[1]" SITE "B14";
LOCATE COMP "count_out[2]" SITE "A14";
LOCATE COMP "count_out[3]" SITE "A15";
LOCATE COMP "count_out[4]" SITE "D16";
LOCATE COMP "count_out[5]" SITE "E16";
LOCATE COMP "count_out[6]" SITE "B16";
LOCATE COMP "count_out[7]" SITE "C16";
IOBUF PORT "data_out_valid" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "level_out" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "locked" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[4]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[5]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[6]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "data_out[7]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[4]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[5]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[6]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[7]" IO_TYPE=LVCMOS33 DRIVE=8;
