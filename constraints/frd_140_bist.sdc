# Memory BIST mode of the 140 MHz grade: the core clock at 140 MHz, the register
# clock divided from it by two, the framer and test clocks as in the
# specification.
# The mode's constraints are shared by both grades and follow these
# periods (frd_bist_body.sdc).
set period(clk_core) 7.1429
set period(clk_reg)  14.2857
set period(axi_aclk) 14.2857
set period(clk_fr)   10.0
set period(jtag_tck) 40.0

source [file join [file dirname [info script]] frd_bist_body.sdc]
