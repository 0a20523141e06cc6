FREQUENCY NET "links.nominal.rx_clk" 59.6 MHZ;
FREQUENCY NET "links.redundant.rx_clk" 59.6 MHZ;

LOCATE COMP "spw_nom_din" SITE "F25";
IOBUF PORT "spw_nom_din" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "spw_nom_sin" SITE "E23";
IOBUF PORT "spw_nom_sin" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "spw_red_din" SITE "V23";
IOBUF PORT "spw_red_din" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "spw_red_sin" SITE "U21";
IOBUF PORT "spw_red_sin" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "ext_reset_n" SITE "AA22";
IOBUF PORT "ext_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "status[0]" SITE "D16";
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[1]" SITE "E16";
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[2]" SITE "B16";
IOBUF PORT "status[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[3]" SITE "C16";
IOBUF PORT "status[3]" IO_TYPE=LVCMOS33;
