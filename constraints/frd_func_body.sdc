# CLOCKS
# The periods come from the grade's file, which sources this one.
create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
create_clock -name clk_fr -period $period(clk_fr) [get_ports clk_fr]
create_clock -name jtag_tck -period $period(jtag_tck) [get_ports jtag_tck]

# The register clock is the core clock gated open every second cycle, so it
# keeps the core's rising edges 1 and 5 and falls with edge 2.
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clkrst/u_reg_gate/u_icg/GCLK]

# Forwarded register clock; AXI4-Lite budgets count from this pin.
create_generated_clock -name axi_aclk -source [get_pins u_clkrst/u_reg_gate/u_icg/GCLK] \
  -master_clock clk_reg -divide_by 1 [get_ports axi_aclk]

# CASE ANALYSIS
# Functional mode: test logic idle, macros on their functional ports and the
# result memories' port B on the framer clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_mbist/bist_en_q*/Q}]
set_case_analysis 0 [get_pins {u_mbist/bist_clk_sel_q*/Q}]

# CLOCK DOMAINS
set domain(core) {clk_core clk_reg}
set domain(fr)   {clk_fr}
set domain(tck)  {jtag_tck}

# PORT BUDGETS
set budget(channelizer) 3.1
set budget(correction)  3.8
set budget(framer)      4.5
set budget(register)    7.7
set budget(jtag)        [expr {0.25 * $period(jtag_tck)}]
set budget(scan_core)   [expr {0.25 * $period(clk_core)}]
set budget(scan_fr)     [expr {0.25 * $period(clk_fr)}]

source [file join [file dirname [info script]] frd_common.sdc]
