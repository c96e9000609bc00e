Worst paths of the signed-off layout
====================================

The five worst setup endpoints of each mode at the slow corner and the five
worst hold endpoints at the fast corner at 140 MHz, from the sign-off run of
``frd_140`` in the record run of release 2.1's layout (``make signoff
SIGNOFF_ARGS=--record``, checkout of 0df3c40). The table was written by
``scripts/worst_paths.py`` from that run's timing reports and is not edited.
Shift mode has no setup row among them, since its shift paths run at the
scan clock. At 130 MHz every setup slack of the same layout is 0.533 ns
larger, and the hold rows are the same.

The worst setup path runs from the register block's load target register to
lane 0's load read data register, across the block from the register block
at the north edge to lane 0 at the south, +0.107 ns in func and in bist.
Three buffers carry the select over the distance and two small inverters and
an ``a22oi_1`` drive 117 to 140 fF at the lane, the last with a 1.52 ns
slew. The phase register ``theta_q[15]``, release 2.0's worst endpoint, is
at +0.210 ns. The worst hold paths end at the result memory's data and
address pins (+0.079 ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Path group
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``u_regs/load_target[0]$_DFFE_PP0P_``
     - ``gen_lane[0].u_lane/ld_rdata[16]$_DFF_P_/D``
     - 0.1067
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[0].u_lane/u_datapath/magnitudes_d[3][14]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/slope_shifted_q[16]$_DFF_P_/D``
     - 0.1651
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/ref_read_q[2]$_DFF_P_``
     - ``gen_lane[5].u_lane/u_datapath/theta_q[15]$_DFF_P_/D``
     - 0.2100
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[1].u_lane/u_datapath/gradient_projection_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/integrator_q[13]$_DFF_P_/D``
     - 0.2110
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[1].u_lane/u_datapath/gradient_projection_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/phase_partial_q[15]$_DFF_P_/D``
     - 0.2121
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/result_write_data_q[17]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_result_ram/u_macro/A_DIN[17]``
     - 0.0789
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[3].u_lane/result_read_address_q[3]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_ADDR[3]``
     - 0.0850
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/result_write_data_q[26]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_result_ram/u_macro/A_DIN[26]``
     - 0.0851
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[3].u_lane/result_read_address_q[4]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_ADDR[4]``
     - 0.0852
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/state_a_read_address_q[4]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_state_a_ram/u_macro/B_ADDR[4]``
     - 0.0856
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/jtag_tdo$_DFF_NP0_``
     - ``jtag_tdo``
     - 8.1696
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/state[2]$_DFF_PP0_``
     - ``u_tap/jtag_tdo$_DFF_NP0_/D``
     - 14.9475
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_wstrb[0]``
     - ``u_regs/ramp_step[0][2]$_DFFE_PP0P_/D``
     - 23.4757
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_wstrb[0]``
     - ``u_regs/gain_p[3][2]$_DFFE_PP0P_/D``
     - 23.4771
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_wstrb[0]``
     - ``u_regs/gain_p[2][2]$_DFFE_PP0P_/D``
     - 23.4959
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/result_write_data_q[17]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_result_ram/u_macro/A_DIN[17]``
     - 0.0789
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[3].u_lane/result_read_address_q[3]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_ADDR[3]``
     - 0.0850
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/result_write_data_q[26]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_result_ram/u_macro/A_DIN[26]``
     - 0.0851
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[3].u_lane/result_read_address_q[4]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_ADDR[4]``
     - 0.0852
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/state_a_read_address_q[4]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_state_a_ram/u_macro/B_ADDR[4]``
     - 0.0856
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``u_regs/load_target[0]$_DFFE_PP0P_``
     - ``gen_lane[0].u_lane/ld_rdata[16]$_DFF_P_/D``
     - 0.1067
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[0].u_lane/u_datapath/magnitudes_d[3][14]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/slope_shifted_q[16]$_DFF_P_/D``
     - 0.1651
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/ref_read_q[2]$_DFF_P_``
     - ``gen_lane[5].u_lane/u_datapath/theta_q[15]$_DFF_P_/D``
     - 0.2100
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[1].u_lane/u_datapath/gradient_projection_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/integrator_q[13]$_DFF_P_/D``
     - 0.2110
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[1].u_lane/u_datapath/gradient_projection_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/phase_partial_q[15]$_DFF_P_/D``
     - 0.2121
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/result_write_data_q[17]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_result_ram/u_macro/A_DIN[17]``
     - 0.0789
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[3].u_lane/result_read_address_q[3]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_ADDR[3]``
     - 0.0850
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/result_write_data_q[26]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_result_ram/u_macro/A_DIN[26]``
     - 0.0851
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[3].u_lane/result_read_address_q[4]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_ADDR[4]``
     - 0.0852
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[4].u_lane/state_a_read_address_q[4]$_SDFF_PP0_``
     - ``gen_lane[4].u_lane/u_state_a_ram/u_macro/B_ADDR[4]``
     - 0.0856
