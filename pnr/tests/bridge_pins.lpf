# CLOCKS
FREQUENCY PORT "usb_clk" 100 MHZ;

# BRIDGE PINS
LOCATE COMP "usb_clk" SITE "D13";
LOCATE COMP "usb_data[0]" SITE "A2";
LOCATE COMP "usb_data[1]" SITE "A3";
LOCATE COMP "usb_be[0]" SITE "E13";
LOCATE COMP "usb_txe_n" SITE "C14";
LOCATE COMP "usb_rxf_n" SITE "B13";
LOCATE COMP "usb_wr_n" SITE "B14";
LOCATE COMP "usb_rd_n" SITE "A14";
LOCATE COMP "usb_oe_n" SITE "A15";
LOCATE COMP "busy" SITE "B16";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "busy" IO_TYPE=LVCMOS33 DRIVE=4;
