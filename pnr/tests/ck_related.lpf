BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# CLOCKS
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY NET "hr_clk" 100 MHZ;
FREQUENCY NET "hr_clk90" 100 MHZ;

LOCATE COMP "osc_25m" SITE "W2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS18;

# PINS, BANK 0
LOCATE COMP "start[0]" SITE "A2";
LOCATE COMP "start[1]" SITE "A3";
LOCATE COMP "ck[0]" SITE "B4";
LOCATE COMP "ck[1]" SITE "A4";
LOCATE COMP "locked" SITE "D5";
IOBUF PORT "start[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "start[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "ck[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "ck[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "locked" IO_TYPE=LVCMOS33 DRIVE=8;
