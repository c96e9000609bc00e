# CLOCKS
# Every clock shifts at 25 MHz. The register clock gate is held open by
# test_mode, so its registers shift on clk_core itself and clk_reg is not
# defined here.
set period(clk_core) 40.0
set period(axi_aclk) 40.0
set period(clk_fr)   40.0
set period(jtag_tck) 40.0

create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
create_clock -name clk_fr -period $period(clk_fr) [get_ports clk_fr]
create_clock -name jtag_tck -period $period(jtag_tck) [get_ports jtag_tck]

create_generated_clock -name axi_aclk -source [get_pins u_clkrst/u_reg_gate/u_icg/GCLK] \
  -master_clock clk_core -divide_by 1 [get_ports axi_aclk]

# CASE ANALYSIS
# Scan shift: clock gates open, reset synchronizers bypassed, every scan
# flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK DOMAINS
set domain(core) {clk_core}
set domain(fr)   {clk_fr}
set domain(tck)  {jtag_tck}

# PORT BUDGETS
set budget(channelizer) [expr {0.25 * $period(clk_core)}]
set budget(correction)  [expr {0.25 * $period(clk_core)}]
set budget(framer)      [expr {0.25 * $period(clk_fr)}]
set budget(register)    [expr {0.25 * $period(axi_aclk)}]
set budget(jtag)        [expr {0.25 * $period(jtag_tck)}]
set budget(scan_core)   [expr {0.25 * $period(clk_core)}]
set budget(scan_fr)     [expr {0.25 * $period(clk_fr)}]

source [file join [file dirname [info script]] frd_common.sdc]
