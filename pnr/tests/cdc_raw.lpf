BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# CLOCKS
FREQUENCY PORT "clk_a" 75 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;

LOCATE COMP "clk_a" SITE "A12";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_clk" SITE "D13";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;

# OUTPUTS, BANK 0
LOCATE COMP "count_out[0]" SITE "A2";
LOCATE COMP "count_out[1]" SITE "A3";
LOCATE COMP "count_out[2]" SITE "B4";
LOCATE COMP "count_out[3]" SITE "A4";
LOCATE COMP "count_out[4]" SITE "D5";
LOCATE COMP "count_out[5]" SITE "C5";
LOCATE COMP "count_out[6]" SITE "E6";
LOCATE COMP "count_out[7]" SITE "D6";
IOBUF PORT "count_out[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[4]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[5]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[6]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "count_out[7]" IO_TYPE=LVCMOS33 DRIVE=8;
