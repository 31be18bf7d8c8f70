# Pins of the hold check test design
FREQUENCY PORT "clk_core" 125 MHZ;
LOCATE COMP "clk_core" SITE "H2";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS33;

LOCATE COMP "d_in[0]" SITE "C5";
LOCATE COMP "d_in[1]" SITE "D6";
LOCATE COMP "rx_pin" SITE "A3";
LOCATE COMP "sample_pin" SITE "B4";
IOBUF PORT "d_in[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "d_in[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rx_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "sample_pin" IO_TYPE=LVCMOS25;

LOCATE COMP "tx_pin" SITE "A4";
LOCATE COMP "drive_pin" SITE "D5";
LOCATE COMP "lut_out" SITE "C6";
LOCATE COMP "ram_out" SITE "B6";
IOBUF PORT "tx_pin" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "drive_pin" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "lut_out" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "ram_out" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
