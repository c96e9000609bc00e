# UNCERTAINTY AND DERATES
foreach clock [array names period] {
  set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers, once the
# tree is built.
source /opt/signoff/sdc.tcl

# CHANNELIZER PORT
set core_reference [at_mean_arrival clk_core]
set channelizer [get_ports {ch_valid* ch_channel* ch_sample* ch_frame_start*}]
set_input_delay {*}$core_reference -max $budget(channelizer) $channelizer
set_input_delay {*}$core_reference -min 0.0 $channelizer

# TONE-CORRECTION PORT
set correction [get_ports {tc_valid* tc_channel* tc_phase*}]
set_output_delay {*}$core_reference -max $budget(correction) $correction
set_output_delay {*}$core_reference -min 0.0 $correction

# FRAMER PORT
set framer_reference [at_mean_arrival clk_fr]
set framer_in [get_ports fr_ready]
set framer_out [get_ports {fr_valid fr_data* fr_lane* fr_channel* fr_last}]
set_input_delay {*}$framer_reference -max $budget(framer) $framer_in
set_input_delay {*}$framer_reference -min 0.0 $framer_in
set_output_delay {*}$framer_reference -max $budget(framer) $framer_out
set_output_delay {*}$framer_reference -min 0.0 $framer_out

# AXI4-LITE PORT
set register_reference [at_mean_arrival axi_aclk]
set register_in [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb*
  axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set register_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
  axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$register_reference -max $budget(register) $register_in
set_input_delay {*}$register_reference -min 0.0 $register_in
set_output_delay {*}$register_reference -max $budget(register) $register_out
set_output_delay {*}$register_reference -min 0.0 $register_out

# TEST ACCESS PORT
# jtag_tdo is launched on the falling edge of jtag_tck and taken by the host
# on the rising edge, so its budget counts against the rising edge.
set tap_reference [at_mean_arrival jtag_tck]
set tap_in [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_reference -max $budget(jtag) $tap_in
set_input_delay {*}$tap_reference -min 0.0 $tap_in
set_output_delay {*}$tap_reference -max $budget(jtag) [get_ports jtag_tdo]
set_output_delay {*}$tap_reference -min 0.0 [get_ports jtag_tdo]

# SCAN PORTS
# Chains 0 to 14 shift on the core clock and chain 15 on the framer clock.
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports [lsearch -all -inline $core_scan scan_in*]]
set core_scan_out [get_ports [lsearch -all -inline $core_scan scan_out*]]
set_input_delay {*}$core_reference -max $budget(scan_core) $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set_output_delay {*}$core_reference -max $budget(scan_core) $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out
set_input_delay {*}$framer_reference -max $budget(scan_fr) [get_ports {scan_in[15]}]
set_input_delay {*}$framer_reference -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$framer_reference -max $budget(scan_fr) [get_ports {scan_out[15]}]
set_output_delay {*}$framer_reference -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# Each reset asserts asynchronously and is released by its own synchronizer,
# so its port is bounded by one period of its domain in place of a budget, and
# hold is not checked on it.
set_max_delay -ignore_clock_latency $period(clk_core) -from [get_ports rst_core_n] ;# released by the core synchronizers
set_false_path -hold -from [get_ports rst_core_n] ;# asynchronous assertion, synchronized release
set_max_delay -ignore_clock_latency $period(clk_fr) -from [get_ports rst_fr_n] ;# released by the framer synchronizers
set_false_path -hold -from [get_ports rst_fr_n] ;# asynchronous assertion, synchronized release
set_max_delay -ignore_clock_latency $period(jtag_tck) -from [get_ports jtag_trst_n] ;# released by the TAP synchronizer
set_false_path -hold -from [get_ports jtag_trst_n] ;# asynchronous assertion, synchronized release

# CROSSINGS
# The core, framer and TAP clocks are asynchronous. Only two-flop
# synchronizers, and data held stable under a synchronized qualifier, cross
# between them. Each crossing is bounded by the faster clock's period, so a
# change reaches its synchronizer within one of its cycles, and its hold is
# not checked because a synchronizer takes either value.
set core_clocks [get_clocks $domain(core)]
set framer_clocks [get_clocks $domain(fr)]
set tap_clocks [get_clocks $domain(tck)]
set core_framer_bound [expr {min($period(clk_core), $period(clk_fr))}]
set core_tap_bound [expr {min($period(clk_core), $period(jtag_tck))}]

set_max_delay -ignore_clock_latency $core_framer_bound -from $core_clocks -to $framer_clocks ;# bank requests, park request
set_false_path -hold -from $core_clocks -to $framer_clocks ;# synchronized, either value is taken
set_max_delay -ignore_clock_latency $core_framer_bound -from $framer_clocks -to $core_clocks ;# acknowledges, busy, park, status
set_false_path -hold -from $framer_clocks -to $core_clocks ;# synchronized, either value is taken
set_max_delay -ignore_clock_latency $core_tap_bound -from $tap_clocks -to $core_clocks ;# BIST start request, TAP reset
set_false_path -hold -from $tap_clocks -to $core_clocks ;# synchronized, either value is taken
set_max_delay -ignore_clock_latency $core_tap_bound -from $core_clocks -to $tap_clocks ;# BIST status, fail bits under the synchronized done
set_false_path -hold -from $core_clocks -to $tap_clocks ;# synchronized or qualified, either value is taken
