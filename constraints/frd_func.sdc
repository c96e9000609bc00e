# Functional mode at the specification's clocks: the core clock at 130 MHz and the
# register clock divided from it by two.
# The mode's constraints are shared by both grades and follow these
# periods (frd_func_body.sdc).
set period(clk_core) 7.6923
set period(clk_reg)  15.3846
set period(axi_aclk) 15.3846
set period(clk_fr)   10.0
set period(jtag_tck) 40.0

source [file join [file dirname [info script]] frd_func_body.sdc]
