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

The layout of commit 661d7b7, with Metal1 to Metal3 alone: reference and
loop-state A memories in the west column, loop-state B in the middle and the
result memories in the east, six lane slices from south to north, and the
lanes' buses running west to east between them. runs/final.png shows every
layer.

**Release 1.0 is commit 466bc14, signed off.** From a clean checkout of it,
`make signoff SIGNOFF_ARGS=--release` ended `SIGNOFF PASS frd: 30 passed`
with nothing open and every own script passing, and `make views` wrote the
hand-off views (runs/release.rst). The layout is the one that `make signoff`
signed off at 661d7b7 (`SIGNOFF PASS frd: 29 passed`, runs/closure.rst).
`signoff/pending` is empty. The RTL is frozen at 89be2db
(runs/rtl_freeze.rst).

## Targets and results

Figures from the whole run of 661d7b7, recorded in runs/signoff.csv, unless
the row says otherwise. The release run of 466bc14 matched that record in
all 19 of its figures.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup met in every mode | +0.455 ns worst setup slack (BIST mode), +0.512 ns in func | sign-off slack, 661d7b7 |
| hold, slow, typical and fast | met in every mode | +0.085 ns worst hold slack, at the fast corner | sign-off slack, 661d7b7 |
| slew, capacitance, fanout; clock tree and port skew | met | met; clock skew 0.246 ns, port skew 0.149 ns | sign-off electrical and clocks, 661d7b7 |
| throughput | at least 768 M channel-samples/s | 780 | bench `test=workload`, 661d7b7 |
| latency | at most 20 cycles, the same for every sample | 18 in every run, spread 0 | every bench run, 661d7b7 |
| cells | about 105,000 as placed | 104,383 synthesized; 131,531 placed: 102,629 logic and scan registers, 3,584 ties, 3,735 clock tree, 562 hold buffers, 15,793 repair buffers, 481 port buffers, 4,704 spares, 43 diodes | sign-off size, layout figures, 661d7b7 |
| outline | 1.3:1, 62% at the start, fixed at RTL freeze | 3,144.96 x 2,419.20 um, 61.7% at the floorplan, 64.7% routed | sign-off goals and placement, 661d7b7 |
| static IR drop | 1.6% at the workload's power | VDD 0.64%, VSS 0.69% at 161.5 mW (estimate) | sign-off ir, 661d7b7 |
| antenna | none | none | sign-off antenna, 661d7b7 |
| router DRC, opens, shorts | none | none | sign-off routing, 661d7b7 |
| DRC of the filled GDS | clean, no waiver | clean | sign-off drc, 661d7b7 |
| density | within rule on every layer | Activ 37.1%, GatPoly 19.6%, Metal1 to Metal5 38.3 to 50.9%, TopMetal1 36.6%; TopMetal2 is the chip's | own density check, 661d7b7 |
| LVS of the filled GDS | clean | clean | sign-off lvs, 661d7b7 |
| final netlist against the RTL | equal | proved, but for 1,286 of 54,143 compare points covered by 64 random runs of 20,000 cycles; own proof EQUIVALENT | sign-off rtl and equiv, own equivalence, 661d7b7 |
| gate-level simulation | every run on both netlists | 18 of 18 | sign-off gatesim, 661d7b7 |
| decap | at least 4% of cell area | 4.50% | flow run of 661d7b7 |
| spare cells | 2% of cell area, within 250 um | 2.91%, farthest point 246 um | flow run of 661d7b7 |
| TopMetal2 | nothing drawn; TM2.bR | nothing drawn | own check, 661d7b7 |
| scan, reset, BIST on the final netlist | chains shift, outputs known, faults found | pass | own checks, 661d7b7 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.6% and 97.7%; 30 of 30 and 17 of 20 | sign-off function checks, 661d7b7 |

Figures that rest on the SRAMs' typical Liberty (power, and with it the
drop) are estimates. The flow's own timing comes within 2 ps of sign-off's
on this layout (+0.457 ns setup, +0.083 ns hold); runs/closure.rst gives how,
the hold buffers by class and the worst paths.

## Open items and known weaknesses

- The Liberty views' check (`make view-check`) fails on the AXI4-Lite
  group: the views are 77 to 196 ps pessimistic there against the flat
  timing, the clock reconvergence credit between `axi_aclk` and the register
  clock that a timing model cannot carry. The other five groups agree within
  6 ps (runs/view_check.rst).
- Three mutants survive the bench (91, 100 and 104). None shows at the
  ports under a stimulus that the bench may apply; runs/bench_and_mutants.rst
  gives the reason for each.
- Sign-off's rtl check covers 1,286 of 54,143 compare points (register next
  states of the lanes' datapaths) by random runs alone. The project's own equivalence proof (`make
  equivalence`, in CI) proves the final netlist of 661d7b7 equal to the RTL
  with scan held off, registers matched freely and an unknown RTL value
  taken as any value.
- Synthesis warns of 20 reads that can pass an array's end. Each index is
  bounded by the logic around it (runs/rtl_freeze.rst), so the RTL keeps
  them; the equivalence proof takes the unknown value of such a read as any
  value.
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
| `constraints/` | one SDC per mode (func, shift, bist) |
| `flow/` | the flow's Tcl scripts, stage by stage, and the GDS merge and fill |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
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
(`make signoff SIGNOFF_ARGS=--record` also rewrites runs/signoff.csv). A
whole run takes about 75 minutes and up to about 30 GB, so it is best run
alone.

`make views` writes the hand-off views into `build/views/`: the filled GDS,
the LEF abstract, Liberty at the slow, typical and fast corners, the netlist
with scan, SPEF at each of the three corners, the integrator's SDC, the scan
description `frd_scan.txt` and the BIST description `frd_bist.rst`.
`make view-check` holds the Liberty views to the flat timing of the routed
block. doc/integration.rst tells the chip team how to use them.

The test command, which CI runs, is

    make ci

It runs the lock comparison, the model's tests, sign-off's function checks
(design, bench, coverage, mutants), the flow at full size to the filled GDS,
a check of the flow's last stage, the floorplan check, the early sign-off of
the placed design, the equivalence proof of the final netlist, the scan
shift through every chain, the known-outputs check after reset, BIST and the
TAP on the final netlist, and the TopMetal2, decap and spare checks. A step
that fails while `signoff/pending` lists it is reported as open.
