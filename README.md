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

The layout of release 1.2.1 (revision 3, commit 279a6f2), with Metal1 to
Metal3 alone: reference and loop-state A memories in the west column,
loop-state B in the middle and the result memories in the east, six lane
slices from south to north, and the lanes' buses running west to east
between them. runs/final.png shows every layer.

**Release 1.2.1 (revision 3, second layout) is commit 279a6f2; its records
and documents follow in later commits.** Revision 3 has revision 2's
function and register map exactly, in the RTL itself, on a new layout of
every layer with the same outline, pin shapes and supply taps as release
1.1.1, so that it is a drop-in for the chip (doc/integration.rst, section
Revision). Release 1.2.1 replaces release 1.2 (6aae755), the first layout of
revision 3, which missed four of the revision's own targets. Its flow reads
the slow corner's wires as sign-off does, keeps the rounds of its repair on
extracted wires, leaves out hold padding that only its two-mode session saw,
takes synthesis' fanout buffers out before placement, puts the output
buffers at their pins and trims the spares (runs/release_1_2_1.rst; the
recovery of release 1.2 is runs/recovery_revision3.rst).

The clean-checkout sign-off of 279a6f2 (`make signoff SIGNOFF_ARGS=--record`)
ends SIGNOFF OPEN frd: 27 checks passed, and the one open item is revision
3's power goal (158.99 against 156.7 mW), which signoff/pending lists with
its four attempts. Placed cells, cell area, tie cells, setup and hold meet
revision 3's targets, the locked limits all hold, and every own script
passes (equivalence, scan, known outputs, BIST, density, TopMetal2, decap
and spares, drop-in pins and taps). The release bars (`--release`) fail on
any open item, so that run was not made for release 1.2.1.

Each release is rebuilt and signed off from its own commit with the
installed tools by one command, the earlier ones in a worktree under
`build/releases`:

| release | revision | commit | rebuild | record |
|---|---|---|---|---|
| 1.2.1 | 3 (second layout) | 279a6f2 | `make signoff` in a checkout of 279a6f2 | runs/release_1_2_1.rst |
| 1.2 | 3 (first layout) | 6aae755 | `make signoff` in a checkout of 6aae755 | runs/recovery_revision3.rst |
| 1.1.1 | 2 (metal-only ECO of 1.0) | 7b5f5ec | `make release-1.1.1` | runs/release_1_1_1.rst |
| 1.0 | 1 | 466bc14 | `make release-1.0` | runs/release.rst |

The RTL is frozen at the commit that folds revision 2 into it, b6f6d00
(runs/rtl_freeze.rst, section Revision 3).

## Targets and results

Revision 3's own targets, against release 1.1.1's figures of the same run
kind (signoff/frd.toml, section REVISION 3 TARGETS). Figures are from the
clean-checkout sign-off runs with `--record` of 6aae755 (release 1.2) and
279a6f2 (release 1.2.1; runs/signoff.csv) unless the row says otherwise.

| figure | release 1.1.1 | target | release 1.2 | release 1.2.1 | met by 1.2.1 | run |
|---|---|---|---|---|---|---|
| placed cells, without decap and fill | 131,531 | at most 125,000 | 125,048 | 123,365 | yes | sign-off `placed_cells` and `scripts/placed_cells.py` |
| tie cells | 3,584 | at most 1,000 | 702 | 704 | yes | `scripts/placed_cells.py --most-ties 1000` |
| cell area | 2,088,580 um2 | at most 2,030,000 um2 | 2,031,854 um2 | 2,014,403 um2 | yes | sign-off `cell_area_um2` |
| power at the workload's activity (estimate) | 161.5 mW | at most 156.7 mW | 162.24 mW | 158.99 mW | no | sign-off `power_mw` |
| setup slack, slow corner, every mode | +0.455 ns | at least +0.30 ns | +0.247 ns | +0.378 ns | yes | sign-off slack |
| hold slack, every corner | +0.085 ns | at least +0.05 ns | +0.088 ns | +0.086 ns | yes | sign-off slack |
| outline, pins, supply taps | release 1.1.1's | the same | the same | the same: 510 pins, 576 shapes, 10 taps | yes | `make dropin-check` (and `dropin-fault` fails) |

The requirements' targets:

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup met in every mode | +0.378 ns worst setup slack | sign-off slack, 279a6f2 |
| hold, slow, typical and fast | met in every mode | +0.086 ns worst hold slack | sign-off slack, 279a6f2 |
| slew, capacitance, fanout; clock tree and port skew | met | met (28 of 28 electrical items, 39 of 39 clock items) | sign-off electrical and clocks, 279a6f2 |
| throughput | at least 768 M channel-samples/s | 780 | bench `test=workload`, 279a6f2 |
| latency | at most 20 cycles, the same for every sample | 18 in every run, spread 0 | every bench run, 279a6f2 |
| cells | about 105,000 as placed | 101,477 synthesized (sign-off's count, buffers and ties aside); 123,365 placed | sign-off size and layout figures, 279a6f2 |
| outline | 1.3:1, fixed at RTL freeze | 3,144.96 x 2,419.20 um, release 1.1.1's; 61.4% at the floorplan, 63.7% routed | sign-off goals, flow figures, 279a6f2 |
| static IR drop | 1.6% at the workload's power | VDD 0.69%, VSS 0.70% at 159.0 mW (estimate) | sign-off ir, 279a6f2 |
| antenna | none | none | sign-off antenna, 279a6f2 |
| router DRC, opens, shorts | none | none | sign-off routing, 279a6f2 |
| DRC of the filled GDS | clean, no waiver | clean | sign-off drc, 279a6f2 |
| density | within rule on every layer | Activ 36.9%, GatPoly 19.9%, Metal1 to Metal5 40.1 to 51.1%, TopMetal1 36.5%; TopMetal2 is the chip's | own density check, 279a6f2 |
| LVS of the filled GDS | clean | clean | sign-off lvs, 279a6f2 |
| final netlist against the RTL | equal | own proof: equal, every compare point decided; sign-off: proved, but for 1,284 of 54,143 compare points covered by random runs | own equivalence and sign-off rtl, 279a6f2 |
| final netlist against the synthesized netlist | equal | equal | sign-off equiv, 279a6f2 |
| gate-level simulation | every bench run on the netlist | 18 of 18 | sign-off gatesim, 279a6f2 |
| decap | at least 4% of cell area | 4.52% | flow figures, 279a6f2 |
| spare cells | 2% of cell area, within 250 um | 2.04%, farthest point 246 um | own physical check, 279a6f2 |
| TopMetal2 | nothing drawn; TM2.bR | nothing drawn | own check, 279a6f2 |
| scan, reset, BIST and TAP on the final netlist | chains shift, outputs known, faults found | pass: scan shift through all 16 chains, every control output known after reset, BIST and the TAP | own checks, 279a6f2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.6% and 97.8%; 29 of 30 and 16 of 20 | sign-off function checks, 279a6f2 |

Figures that rest on the SRAMs' typical Liberty (power, and with it the
drop) are estimates.

## Open items and known weaknesses

- Revision 3's power goal stays open in signoff/pending: 158.99 mW against
  156.7 mW in release 1.2.1; the earlier layouts of revision 3 read 161.14
  to 163.23 mW. Registers (their clock pins), the SRAMs and the clock
  tree are four fifths of it and follow the frozen RTL and its register count
  (runs/release_1_2_1.rst, section Open). Clock gating of the lanes' registers
  in the RTL, with its own design review, was not tried.
- The release bars (`signoff run --release`) fail on any open item, so no
  release run was made for 1.2 or 1.2.1 while the power goal is open.
- The Liberty views' check (`make view-check`) fails on the AXI4-Lite group
  alone, 80 to 215 ps pessimistic against flat timing at the three corners
  (the clock reconvergence credit between `axi_aclk` and the register clock
  that a timing model cannot carry; runs/view_check.rst). The `tc_` outputs,
  95 ps optimistic in release 1.2's slow view, agree within 1 ps now that the
  output buffers stand at their pins.
- Input port buffers still stand by the logic that they feed, up to 2.3 mm
  from their pins, so the chip drives that wire from the pin; the budgets and
  the views include it.
- Five mutants survive the locked bench (34, 91, 96, 101 and 105 of the
  draw on revision 3's RTL); none shows at the ports under a stimulus that
  the bench applies, and the bench may not change in this revision
  (runs/recovery_revision3.rst, section Proofs and checks).
- Sign-off's rtl check leaves 1,284 of 54,143 compare points (next states
  of the lanes' datapath registers, the sine and cosine tables' outputs
  among them) to random runs, as in release 1.2. The project's own
  equivalence proof decides every point.
- The bench still accepts either response to a `LOAD_DATA` access or a
  `RUN` write inside the BIST window and at the edge where a lane reports
  paused, where the interface only bounds the crossing; it judges the
  effect. The result memories are seen only through the framer port.
- Power and drop rest on the SRAMs' typical views and are estimates.
- The flow reads the slow corner at 1.07 times its own extraction, fitted on
  release 1.2's layout; on release 1.2.1 it read setup 34 ps under sign-off.
  A net whose capacitance the two extractions read further apart can still
  differ by more.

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
| `tests/dropin/` | release 1.1.1's pins and supply taps, and the drop-in check's fault case: a moved pin |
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
TAP on the final netlist, the TopMetal2, decap and spare checks, and the
drop-in check of the LEF view's pins and the supply taps against release
1.1.1's. It
leaves to `make signoff` the sign-off command on the layout and the density
check. A
step that fails while `signoff/pending` lists it is reported as open.
