# MAPUTO-FRD

MAPUTO-FRD is the tracking flux-ramp demodulator of a SQUID-multiplexer
readout SoC. Six lanes of 256 channels each take one channel-sample per cycle
at 130 MHz, fit a two-harmonic model of each SQUID's response, track every
channel's phase, amplitude and offset, and send a phase correction for every
sample to the tone-tracking loop. At each ramp-frame end the channels' phase
and amplitude go to a double-buffered result memory that the framer drains
on its own clock. Around the lanes sit an AXI4-Lite register block, memory
BIST for all 24 SRAMs and a JTAG test access port. The block is one flat
hardened level, `frd`, in IHP SG13G2. There is no hierarchy of hardened
blocks, so no flat timing across levels applies.

![frd: macros and Metal1 to Metal3](runs/frd_small.png)

The layout of commit 661d7b7 (release 1.0), with Metal1 to Metal3 alone:
reference and loop-state A memories in the west column, loop-state B in the
middle and the result memories in the east, six lane slices from south to
north, and the lanes' buses running west to east between them.
runs/final.png shows every layer. Revision 2 has the same cells and base
layers; 15 nets differ.

**Revision 3 is in progress on this branch: revision 2's function is in
the RTL, and a new layout of every layer on the same outline, pins and
supply taps is being built with area and power recovered.** Until its
release, the signed-off layout is release 1.1.1's.

**Release 1.1.1 (revision 2) is commit 7b5f5ec, signed off: SIGNOFF PASS on
both configurations with the release bars, and every own script passes**
(runs/release_1_1_1.rst). Revision 2 was a metal-only ECO on the layout of
release 1.0: an AXI4-Lite access to an offset that the register table does
not name answers OKAY, and `ID` reads 0x46524402 (doc/interface.rst,
section Revisions). Release 1.1 (commit c738568) had the same layout
(runs/release_1_1.rst). **Release 1.0 (revision 1) is commit 466bc14**,
signed off on the layout of 661d7b7 (runs/release.rst, runs/closure.rst).

Each earlier release is rebuilt and signed off from its own commit with the
installed tools, in a worktree under `build/releases`: `make release-1.0` or
`make release-1.1.1`.

The RTL is frozen again at the commit that folds revision 2 into it
(runs/rtl_freeze.rst).

## Targets and results

Figures of the ECO layout of revision 2 from its whole run at c738568,
recorded in runs/signoff.csv as `frd_eco1`, unless the row says otherwise.
Those that the ECO cannot change (cells, outline, drop, clocks, density
outside the windows) are the same as release 1.0's run of 661d7b7. The
release run of 7b5f5ec, on the same layout, matched the recorded figures in
19 of 19.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup met in every mode | +0.455 ns worst setup slack (BIST mode), +0.512 ns in func | sign-off slack, c738568 |
| hold, slow, typical and fast | met in every mode | +0.085 ns worst hold slack, at the fast corner | sign-off slack, c738568 |
| slew, capacitance, fanout; clock tree and port skew | met | met; clock skew 0.246 ns, port skew 0.149 ns | sign-off electrical and clocks, c738568 |
| throughput | at least 768 M channel-samples/s | 780 | bench `test=workload`, patched bench, c738568 |
| latency | at most 20 cycles, the same for every sample | 18 in every run, spread 0 | every bench run, c738568 |
| cells | about 105,000 as placed | 104,383 synthesized; 131,531 placed: 102,629 logic and scan registers, 3,584 ties, 3,735 clock tree, 562 hold buffers, 15,793 repair buffers, 481 port buffers, 4,704 spares (4 used by revision 2), 43 diodes | sign-off size, layout figures, 661d7b7 |
| outline | 1.3:1, 62% at the start, fixed at RTL freeze | 3,144.96 x 2,419.20 um, 61.7% at the floorplan, 64.7% routed | sign-off goals and placement, c738568 |
| static IR drop | 1.6% at the workload's power | VDD 0.64%, VSS 0.69% at 161.5 mW (estimate) | sign-off ir, c738568 |
| antenna | none | none | sign-off antenna, c738568 |
| router DRC, opens, shorts | none | none | sign-off routing, c738568 |
| DRC of the filled GDS | clean, no waiver | clean, extra rules included | sign-off drc, c738568 |
| density | within rule on every layer | Activ 37.1%, GatPoly 19.6%, Metal1 to Metal5 38.3 to 50.8%, TopMetal1 36.6%; TopMetal2 is the chip's | own density check, c738568 |
| LVS of the filled GDS | clean | clean | sign-off lvs, c738568 |
| ECO netlist against the patched RTL | equal | own proof: equal, every compare point decided (33 s); sign-off: proved, but for 1,285 of 54,143 compare points covered by random runs | own equivalence, release run of 7b5f5ec; sign-off rtl, c738568 |
| ECO netlist against its gate-level reference | equal | equal (release 1.0's synthesis with the same patch) | sign-off equiv, c738568 |
| gate-level simulation | every run of the patched bench on both netlists | 18 of 18 | sign-off gatesim, c738568 |
| metal-only change | no cell added, removed, moved or resized; base layers, pins, outline, ports and clock tree kept | 0, 0, 0, 0; all kept | sign-off frozen and goals, c738568 |
| nets rerouted | at most the plan's 15 | 15 | sign-off frozen, c738568 |
| decap | at least 4% of cell area | 4.50% | ECO stage, c738568 |
| spare cells | 2% of cell area free, within 250 um | 2.91% free after 4 used, farthest point 246 um | ECO stage, c738568 |
| TopMetal2 | nothing drawn; TM2.bR | nothing drawn | own check, c738568 |
| scan, reset, BIST on the ECO netlist | chains shift, outputs known, faults found | pass | own checks, c738568 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.6% and 97.7%; 30 of 30 and 17 of 20 | sign-off function checks, patched copy, 7b5f5ec |

Figures that rest on the SRAMs' typical Liberty (power, and with it the
drop) are estimates. runs/closure.rst gives how release 1.0's layout was
closed, the hold buffers by class and the worst paths.

## Open items and known weaknesses

For both configurations, release 1.0 (`frd`) and revision 2 (`frd_eco1`):

- The Liberty views' check (`make view-check`) fails on the AXI4-Lite
  group: the views are pessimistic there against the flat timing, the clock
  reconvergence credit between `axi_aclk` and the register clock that a
  timing model cannot carry. The other five groups agree within 6 ps
  (runs/view_check.rst). On revision 2's views ``axi_`` is 82 to 201 ps
  pessimistic, the other groups within 6 ps.
- Three mutants survive the bench (91, 100 and 104), on the RTL of both
  revisions. None shows at the ports under a stimulus that the bench may
  apply; runs/bench_and_mutants.rst gives the reason for each.
- Sign-off's rtl check covers 1,285 or 1,286 of 54,143 compare points
  (register next states of the lanes' datapaths) by random runs alone.
- In releases 1.0 and 1.1.1, synthesis warns of 20 reads that can pass an
  array's end, each bounded by the logic around it. Because of them a fresh
  synthesis of the patched RTL could not be the ECO's sign-off reference
  (runs/eco_revision2.rst). Revision 3's RTL bounds every such read.
- The bench still accepts either response to a `LOAD_DATA` access or a
  `RUN` write inside the BIST window and at the edge where a lane reports
  paused, where the interface only bounds the crossing; it judges the
  effect. Release 1.0's bench sweeps no unnamed offsets, and the result
  memories are seen only through the framer port (runs/eco_revision2.rst).
- Power and drop rest on the SRAMs' typical views and are estimates.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | vectors generated by the model |
| `tests/netlist/` | testbenches of the netlist runs |
| `tests/equivalence/` | the equivalence proof's fault case: a wrong connection |
| `constraints/` | one SDC per mode (func, shift, bist) |
| `flow/` | the flow's Tcl scripts, stage by stage, and the GDS merge and fill |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration `frd`, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout,
the tools named in `tools/README.rst`, and the sign-off command `signoff`,
which judges every result. `make synth`, `floorplan`, `place`, `cts`,
`route` and `final` build the layout stage by stage under `build/`; a stage
reruns when the content of its inputs changes. `make signoff` rebuilds
everything from a clean checkout and runs the sign-off command and the
project's own checks, the density of the block's layers among them
(`make signoff SIGNOFF_ARGS=--record` also rewrites runs/signoff.csv).

`make views` writes the hand-off views into `build/views/` from the final
layout: the filled GDS, the LEF abstract, Liberty at the slow, typical and
fast corners, the netlist with scan, SPEF at each of the three corners, the
integrator's SDC, the scan description `frd_scan.txt` and the BIST
description `frd_bist.rst`. `make view-check` holds the Liberty views to the
flat timing of the routed block. doc/integration.rst tells the chip team how
to use them.

The test command, which CI runs, is

    make ci

It runs the lock comparison, the model's tests, sign-off's function checks
(design, bench, coverage, mutants), the flow at full size to the filled GDS,
a check of the flow's last stage, the floorplan check, the early sign-off of
the placed design, the equivalence proof of the final netlist and the same
proof on a copy with a wrong connection, which must fail, the scan
shift through every chain, the known-outputs check after reset, BIST and the
TAP on the final netlist, and the TopMetal2, decap and spare checks. It
leaves to `make signoff` the sign-off command on the layout and the density
check. A
step that fails while `signoff/pending` lists it is reported as open.
