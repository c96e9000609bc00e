Worst paths of the signed-off layout
====================================

The five worst setup endpoints of each mode at the slow corner and the five
worst hold endpoints at the fast corner at 140 MHz, from the sign-off run of
``frd_140`` in the record run of release 2.2's layout (``make signoff
SIGNOFF_ARGS=--record``, working checkout at f8d82ac). The table was written
by ``scripts/worst_paths.py`` from that run's timing reports and is not
edited. Shift mode has no setup row among them, since its shift paths run at
the scan clock. At 130 MHz every setup slack of the same layout is 0.533 ns
larger, and the hold rows are the same.

The worst setup paths run inside lane 3's datapath, from the second
harmonic's angle register ``angle_h2_q[0]`` to the base and step registers
of its sine lookup, +0.161 ns in func and in bist. Release 2.1's worst path,
from the register block's load target to lane 0's load read data (+0.107
ns there), is not among the five of this layout. The worst hold paths end
at lane 2's reference memory bit mask pin and at the result memories'
address pins (+0.092 ns).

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
     - ``gen_lane[3].u_lane/u_datapath/angle_h2_q[0]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/u_sin_h2/base_q[1]$_DFF_P_/D``
     - 0.1612
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/angle_h2_q[0]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/u_sin_h2/step_q[6]$_DFF_P_/D``
     - 0.1849
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/angle_h2_q[0]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/u_sin_h2/step_q[1]$_DFF_P_/D``
     - 0.1981
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[0].u_lane/u_datapath/angle_h2_q[1]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/u_sin_h2/step_q[2]$_DFF_P_/D``
     - 0.2840
   * - func
     - slow_1p08V_125C
     - setup
     - clk_reg
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[10]$_DFFE_PP0P_/D``
     - 0.2864
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/ref_mask_q[1]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_ref_ram/u_macro/A_BM[1]``
     - 0.0919
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[1].u_lane/result_read_address_q[2]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_result_ram/u_macro/B_ADDR[2]``
     - 0.0975
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[1].u_lane/result_read_address_q[5]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_result_ram/u_macro/B_ADDR[5]``
     - 0.0981
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[2].u_lane/result_read_address_q[0]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_result_ram/u_macro/B_ADDR[0]``
     - 0.0986
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[2].u_lane/result_read_address_q[8]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_result_ram/u_macro/B_ADDR[8]``
     - 0.0989
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/jtag_tdo$_DFF_NP0_``
     - ``jtag_tdo``
     - 7.5916
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/state[1]$_DFF_PP0_``
     - ``u_tap/jtag_tdo$_DFF_NP0_/D``
     - 16.3591
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[10]$_DFFE_PP0P_/D``
     - 22.9291
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[13]$_DFFE_PP0P_/D``
     - 23.1192
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[4]$_DFFE_PP0P_/D``
     - 23.1365
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/ref_mask_q[1]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_ref_ram/u_macro/A_BM[1]``
     - 0.0919
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[1].u_lane/result_read_address_q[2]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_result_ram/u_macro/B_ADDR[2]``
     - 0.0976
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[1].u_lane/result_read_address_q[5]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_result_ram/u_macro/B_ADDR[5]``
     - 0.0981
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[2].u_lane/result_read_address_q[0]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_result_ram/u_macro/B_ADDR[0]``
     - 0.0986
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fr
     - ``gen_lane[2].u_lane/result_read_address_q[8]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_result_ram/u_macro/B_ADDR[8]``
     - 0.0989
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/angle_h2_q[0]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/u_sin_h2/base_q[1]$_DFF_P_/D``
     - 0.1612
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/angle_h2_q[0]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/u_sin_h2/step_q[6]$_DFF_P_/D``
     - 0.1849
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[3].u_lane/u_datapath/angle_h2_q[0]$_DFF_P_``
     - ``gen_lane[3].u_lane/u_datapath/u_sin_h2/step_q[1]$_DFF_P_/D``
     - 0.1981
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/u_result_ram/u_macro``
     - ``gen_lane[5].u_lane/fr_rd_data[0]$_DFF_P_/D``
     - 0.2268
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/u_result_ram/u_macro``
     - ``gen_lane[5].u_lane/fr_rd_data[3]$_DFF_P_/D``
     - 0.2407
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/ref_mask_q[1]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_ref_ram/u_macro/A_BM[1]``
     - 0.0919
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/result_read_address_q[2]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_result_ram/u_macro/B_ADDR[2]``
     - 0.0975
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[1].u_lane/result_read_address_q[5]$_DFF_P_``
     - ``gen_lane[1].u_lane/u_result_ram/u_macro/B_ADDR[5]``
     - 0.0981
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/result_read_address_q[0]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_result_ram/u_macro/B_ADDR[0]``
     - 0.0986
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[2].u_lane/result_read_address_q[8]$_DFF_P_``
     - ``gen_lane[2].u_lane/u_result_ram/u_macro/B_ADDR[8]``
     - 0.0989
