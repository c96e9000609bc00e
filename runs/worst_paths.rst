Worst paths of the signed-off layout
====================================

The five worst setup endpoints of each mode at the slow corner and the five
worst hold endpoints at the fast corner, from the whole sign-off run of
commit 661d7b7 (``make signoff``, SIGNOFF PASS). The table was written by
``scripts/worst_paths.py`` from that run's timing reports and is not edited.

The worst setup path of all is in the BIST mode: a result memory's read data
into its port-B read register (``fr_rd_data``), +0.455 ns. In BIST the
result memory's port B runs on ``clk_core`` behind the clock mux, and the
SRAM's clock-to-output at the slow corner takes most of the cycle, so its
read access limits the path. The worst functional path runs from a lane's
magnitude register into ``slope_shifted_q``, +0.512 ns. The worst hold
path is a shift between two scan registers of lane 2 (+0.085 ns), with the
result memory's port-B enable and the first stage of the sample pipeline
next, all at the margin that the repair on extracted wires keeps.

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
     - ``gen_lane[3].u_lane/u_datapath/magnitudes_d[3][17]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/slope_shifted_q[16]$_DFF_P_/D``
     - 0.5116
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/state_b_read_q[1]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/error_wide_q[16]$_DFF_P_/D``
     - 0.5155
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/magnitudes_d[3][17]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/slope_shifted_q[14]$_DFF_P_/D``
     - 0.5241
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/magnitudes_d[3][17]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/slope_shifted_q[17]$_DFF_P_/D``
     - 0.5438
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[2].u_lane/state_b_read_q[1]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_datapath/error_wide_q[16]$_DFF_P_/D``
     - 0.5494
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/u_bist/fail[1]$_DFF_PN0_``
     - ``gen_lane[2].u_lane/u_datapath/phase_d[2][15]$_DFF_P_/SCD``
     - 0.0846
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[3].u_lane/result_read_enable_q$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_MEN``
     - 0.0877
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/in_sample_q[14]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_datapath/sample_d[0][14]$_DFF_P_/D``
     - 0.0901
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/in_sample_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/sample_d[0][6]$_DFF_P_/D``
     - 0.0907
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/in_sample_q[8]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/sample_d[0][8]$_DFF_P_/D``
     - 0.0910
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/jtag_tdo$_DFF_NP0_``
     - ``jtag_tdo``
     - 8.0681
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/state[2]$_DFF_PP0_``
     - ``u_tap/jtag_tdo$_DFF_NP0_/D``
     - 15.3435
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[1]$_DFFE_PP0P_/D``
     - 22.7048
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[3]$_DFFE_PP0P_/D``
     - 22.9900
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[0]``
     - ``u_regs/axi_rdata[9]$_DFFE_PP0P_/D``
     - 22.9900
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/u_bist/fail[1]$_DFF_PN0_``
     - ``gen_lane[2].u_lane/u_datapath/phase_d[2][15]$_DFF_P_/SCD``
     - 0.0846
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[3].u_lane/result_read_enable_q$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_MEN``
     - 0.0877
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/in_sample_q[14]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_datapath/sample_d[0][14]$_DFF_P_/D``
     - 0.0901
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/in_sample_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/sample_d[0][6]$_DFF_P_/D``
     - 0.0907
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/in_sample_q[8]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/sample_d[0][8]$_DFF_P_/D``
     - 0.0910
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[2].u_lane/u_result_ram/u_macro``
     - ``gen_lane[2].u_lane/fr_rd_data[16]$_DFF_P_/D``
     - 0.4552
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[1].u_lane/u_result_ram/u_macro``
     - ``gen_lane[1].u_lane/fr_rd_data[0]$_DFF_P_/D``
     - 0.4590
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[2].u_lane/u_result_ram/u_macro``
     - ``gen_lane[2].u_lane/fr_rd_data[17]$_DFF_P_/D``
     - 0.4630
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[4].u_lane/u_result_ram/u_macro``
     - ``gen_lane[4].u_lane/fr_rd_data[0]$_DFF_P_/D``
     - 0.4647
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[1].u_lane/u_result_ram/u_macro``
     - ``gen_lane[1].u_lane/fr_rd_data[2]$_DFF_P_/D``
     - 0.4696
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/u_bist/fail[1]$_DFF_PN0_``
     - ``gen_lane[2].u_lane/u_datapath/phase_d[2][15]$_DFF_P_/SCD``
     - 0.0846
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[3].u_lane/result_read_enable_q$_DFF_P_``
     - ``gen_lane[3].u_lane/u_result_ram/u_macro/B_MEN``
     - 0.0877
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/in_sample_q[14]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_datapath/sample_d[0][14]$_DFF_P_/D``
     - 0.0901
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/in_sample_q[6]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/sample_d[0][6]$_DFF_P_/D``
     - 0.0907
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/in_sample_q[8]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_datapath/sample_d[0][8]$_DFF_P_/D``
     - 0.0910
