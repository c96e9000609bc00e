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

![routed and filled layout](runs/final.png)

The routed and filled layout of commit f5ec3e9 (runs/full_signoff.rst):
reference and loop-state A memories in the west column, loop-state B in the
middle and the result memories in the east, six lane slices from south to
north.

**Status: SIGNOFF OPEN, not signed off.** The sign-off command's whole run
on the layout of f5ec3e9 (`make signoff` at 369f233) passed 29 checks and
left one item open: TM2.c, the kit's 25% minimum density of TopMetal2. The
block draws nothing on TopMetal2, which belongs to the chip, so this locked
check cannot pass at the block's level and stays open in `signoff/pending`.
The RTL is frozen at 89be2db (runs/rtl_freeze.rst).

## Targets and results

Figures from the whole sign-off run on the layout of f5ec3e9
(`build/signoff/frd`, recorded in runs/signoff.csv) unless the row says
otherwise.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup met in every mode | +0.454 ns worst setup slack | sign-off slack, f5ec3e9 |
| hold, slow, typical and fast | met in every mode | +0.069 ns worst hold slack | sign-off slack, f5ec3e9 |
| slew, capacitance, fanout; clock tree and port skew | met | met | sign-off electrical and clocks, f5ec3e9 |
| throughput | at least 768 M channel-samples/s | 780 | bench `test=workload`, f5ec3e9 |
| latency | at most 20 cycles, the same for every sample | 18 in every run, spread 0 | every bench run, f5ec3e9 |
| cells | about 105,000 | 104,383 synthesized (sign-off's count), 133,366 placed with spares, decap, tree and repair | sign-off size and placement, f5ec3e9 |
| outline | 1.3:1, 62% at the start | 3,144.96 x 2,419.20 um, 61.7% at the floorplan, 65.0% routed | floorplan check and sign-off placement, f5ec3e9 |
| static IR drop | 1.6% at the workload's power | VDD 0.65%, VSS 0.71% at 162.3 mW (estimate) | sign-off ir, f5ec3e9 |
| antenna | none | none | sign-off antenna, f5ec3e9 |
| router DRC, opens, shorts | none | none | sign-off routing, f5ec3e9 |
| DRC of the filled GDS | clean | main and extra rules clean; TM2.c open (TopMetal2 0% against 25%, which the chip fills) | sign-off drc, f5ec3e9 |
| density | within rule on every layer | Activ 37.1%, Metal1 to Metal5 41.6 to 51.0%, TopMetal1 36.8%, GatPoly from the cells alone | sign-off drc and the flow's report, f5ec3e9 |
| LVS of the filled GDS | clean | clean | sign-off lvs, f5ec3e9 |
| final netlist against the RTL | equal | proved, but for 1,285 register next states covered by 64 random runs of 20,000 cycles | sign-off rtl and equiv, f5ec3e9 |
| gate-level simulation | every run on both netlists | 18 of 18 | sign-off gatesim, f5ec3e9 |
| decap | at least 4% of cell area | 4.50% | flow run of f5ec3e9 |
| spare cells | 2% of cell area, within 250 um | 2.88%, farthest point 246 um | flow run of f5ec3e9 |
| TopMetal2 | nothing drawn; TM2.bR | nothing drawn | own check, f5ec3e9 |
| scan, reset, BIST on the final netlist | chains shift, outputs known, faults found | pass | own checks, f5ec3e9 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.6% and 97.7%; 30 of 30 and 17 of 20 | sign-off function checks, f5ec3e9 |

Figures that rest on the SRAMs' typical Liberty (power, and with it the
drop) are estimates.

## Open items and known weaknesses

- TM2.c stays open, as above. It is the only row in `signoff/pending`.
- Three mutants survive the bench (91, 100 and 104). None shows at the
  ports under a stimulus that the bench may apply; runs/bench_and_mutants.rst
  gives the reason for each.
- Sign-off's rtl check covers 1,285 register next states by random runs
  alone. The project's own equivalence proof (`make equivalence`, in CI)
  proves the same final netlist equal to the RTL with scan held off,
  registers matched freely and an unknown RTL value taken as any value
  (run of 369f233 in a clean checkout).
- Synthesis warns of 20 reads that can pass an array's end. Each index is
  bounded by the logic around it (runs/rtl_freeze.rst), so the RTL keeps
  them.
- The worst hold slack is 69 ps, at the fast corner.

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
reruns when the content of its inputs changes. `make views` writes the
hand-off views, and `make signoff` rebuilds everything from a clean checkout
and runs the sign-off command and the project's own checks
(`make signoff SIGNOFF_ARGS=--record` also rewrites runs/signoff.csv). A
whole run takes about an hour and up to about 30 GB, so it is best run
alone.

The test command, which CI runs, is

    make ci

It runs the lock comparison, the model's tests, sign-off's function checks
(design, bench, coverage, mutants), the flow at full size to the filled GDS,
a check of the flow's last stage, the floorplan check, the early sign-off of
the placed design, the equivalence proof of the final netlist, the scan
shift through every chain, the known-outputs check after reset, BIST and the
TAP on the final netlist, and the TopMetal2, decap and spare checks. A step
that fails while `signoff/pending` lists it is reported as open.
