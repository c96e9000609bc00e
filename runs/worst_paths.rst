Worst paths of the signed-off layout
====================================

The five worst setup endpoints of each mode at the slow corner and the five
worst hold endpoints at the fast corner at 140 MHz, from the sign-off run of
``frd_140`` in the release run of release 2.0 (``make signoff
SIGNOFF_ARGS=--release``, checkout of cec78a5, layout of 5316799). The table
was written by ``scripts/worst_paths.py`` from that run's timing reports and
is not edited. Shift mode has no setup row among them, since its shift paths
run at the scan clock. At 130 MHz every setup slack of the same layout is
0.533 ns larger, and the hold rows are the same.

The worst setup path still runs from a lane's reference read register into
the phase register ``theta_q[15]``, +0.158 ns in func and in bist alike,
with the lane's ramp position from the register block's ramp step next
(+0.161 ns). The BIST read of the result memories, the one class that the
repair could not close in the first trial at 140 MHz, is at +0.211 ns and
not among the five. The worst hold paths run from lane 0's channelizer input
registers into the datapath's first sample register (+0.074 ns), at the
margin that the repair on extracted wires keeps.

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
     - ``gen_lane[5].u_lane/ref_read_q[7]$_DFF_P_``
     - ``gen_lane[5].u_lane/u_datapath/theta_q[15]$_DFF_P_/D``
     - 0.1579
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``u_regs/ramp_step[4][0]$_DFFE_PP0P_``
     - ``gen_lane[4].u_lane/ramp_q[15]$_DFF_PN0_/D``
     - 0.1610
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/ref_read_q[7]$_DFF_P_``
     - ``gen_lane[5].u_lane/u_datapath/theta_q[14]$_DFF_P_/D``
     - 0.1676
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[4].u_lane/u_datapath/magnitudes_d[3][16]$_DFF_P_``
     - ``gen_lane[4].u_lane/u_datapath/shape_shifted_q[16]$_DFF_P_/D``
     - 0.1774
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[4].u_lane/u_datapath/magnitudes_d[3][16]$_DFF_P_``
     - ``gen_lane[4].u_lane/u_datapath/shape_shifted_q[15]$_DFF_P_/D``
     - 0.1784
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[14]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][14]$_DFF_P_/D``
     - 0.0739
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[13]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][13]$_DFF_P_/D``
     - 0.0750
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[10]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][10]$_DFF_P_/D``
     - 0.0782
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[7]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][7]$_DFF_P_/D``
     - 0.0820
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/state_a_read_q[1]$_DFF_P_``
     - ``gen_lane[0].u_lane/ref_mask_q[4]$_DFF_P_/SCD``
     - 0.0839
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/jtag_tdo$_DFF_NP0_``
     - ``jtag_tdo``
     - 7.5777
   * - shift
     - slow_1p08V_125C
     - setup
     - jtag_tck
     - ``u_tap/state[2]$_DFF_PP0_``
     - ``u_tap/jtag_tdo$_DFF_NP0_/D``
     - 16.2192
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[4]``
     - ``u_regs/axi_rdata[5]$_DFFE_PP0P_/D``
     - 23.4960
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[4]``
     - ``u_regs/axi_rdata[15]$_DFFE_PP0P_/D``
     - 23.5036
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``axi_araddr[6]``
     - ``u_regs/axi_rdata[12]$_DFFE_PP0P_/D``
     - 23.6013
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[14]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][14]$_DFF_P_/D``
     - 0.0739
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[13]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][13]$_DFF_P_/D``
     - 0.0750
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[10]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][10]$_DFF_P_/D``
     - 0.0782
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[7]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][7]$_DFF_P_/D``
     - 0.0820
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/state_a_read_q[1]$_DFF_P_``
     - ``gen_lane[0].u_lane/ref_mask_q[4]$_DFF_P_/SCD``
     - 0.0839
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/ref_read_q[7]$_DFF_P_``
     - ``gen_lane[5].u_lane/u_datapath/theta_q[15]$_DFF_P_/D``
     - 0.1579
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``u_regs/ramp_step[4][0]$_DFFE_PP0P_``
     - ``gen_lane[4].u_lane/ramp_q[15]$_DFF_PN0_/D``
     - 0.1610
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[5].u_lane/ref_read_q[7]$_DFF_P_``
     - ``gen_lane[5].u_lane/u_datapath/theta_q[14]$_DFF_P_/D``
     - 0.1676
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[4].u_lane/u_datapath/magnitudes_d[3][16]$_DFF_P_``
     - ``gen_lane[4].u_lane/u_datapath/shape_shifted_q[16]$_DFF_P_/D``
     - 0.1774
   * - bist
     - slow_1p08V_125C
     - setup
     - clk_core
     - ``gen_lane[4].u_lane/u_datapath/magnitudes_d[3][16]$_DFF_P_``
     - ``gen_lane[4].u_lane/u_datapath/shape_shifted_q[15]$_DFF_P_/D``
     - 0.1784
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[14]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][14]$_DFF_P_/D``
     - 0.0739
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[13]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][13]$_DFF_P_/D``
     - 0.0750
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[10]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][10]$_DFF_P_/D``
     - 0.0782
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/in_sample_q[7]$_DFF_P_``
     - ``gen_lane[0].u_lane/u_datapath/sample_d[0][7]$_DFF_P_/D``
     - 0.0820
   * - bist
     - fast_1p32V_m40C
     - hold
     - clk_core
     - ``gen_lane[0].u_lane/state_a_read_q[1]$_DFF_P_``
     - ``gen_lane[0].u_lane/ref_mask_q[4]$_DFF_P_/SCD``
     - 0.0839
