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

The layout of release 2.0 (revision 4, layout commit 5316799), with Metal1
to Metal3 alone: reference and loop-state A memories in the west column,
loop-state B in the middle and the result memories in the east, six lane
slices from south to north, and the lanes' buses running west to east
between them. runs/final.png shows every layer.

**Release 2.0 (revision 4) is commit cec78a5.** It is release 1.3's
RTL (a0ee28c), with its function, register map and `ID` exactly, laid out
anew against a 140 MHz core clock and signed off at the specification's
130 MHz. The clock tree is shallower (1.82 to 1.98 ns at the slow corner,
8 to 10 buffers, against 2.42 to 2.75 ns in release 1.3's trials) and the
same from one placement to the next, and each result memory's port B clock
leads its read registers by 0.38 ns for the BIST read at the core rate.
Outline, pin shapes and supply taps are release 1.1.1's, so release 2.0 is a
drop-in for releases 1.1.1 to 1.3 (doc/integration.rst, section Revision).
The job's record is runs/release_2_0.rst, the trial that found what fails
at 140 MHz runs/trial_140.rst.

**The 140 MHz grade is not signed off.** The layout meets setup and hold
at 140 MHz, but three runs of the locked testbench overrun the framer at
that clock on any RTL and layout with these pins: the framer port moves one
word per cycle of its 100 MHz clock, and a 2,100-cycle frame at 140 MHz
leaves time for 1,500 of the 1,536 words that the lanes hand over. Those
runs and the checks that repeat them stand in signoff/pending for
`frd_140`. At 130 MHz the chip should integrate release 2.0 (or 1.3); at
140 MHz no release is signed off (doc/integration.rst, section Clock
grades).

Sign-off of release 2.0 with the installed tools at 8 threads:

- `make signoff SIGNOFF_ARGS=--release` from a clean checkout: the flow
  was built in a clone of 5316799 (its final DEF byte for byte that of trial
  t5), and the run was started in it at 5427f12 (the record), with every
  stage up to date by content. While the sign-off command ran, the checkout
  was moved to cec78a5, whose only change is the worst-path script's parser
  (the script runs after the command; run by hand on this run's 140 MHz
  reports before its step came, the committed one stopped on a timer
  warning there). 45 min 32 s at 8 threads: **"SIGNOFF PASS frd: 29
  passed"**, record 19 of 19, the kit's extra DRC rules included; "SIGNOFF PARTIAL
  frd_140: 12 passed; open: bench, coverage, mutants, gatesim, power, ir,
  goals", every open item listed in signoff/pending; "signoff scripts: 0
  failed". Release 2.0 is signed off at 130 MHz.
- The figures in runs/signoff.csv come from `signoff run --record` on trial
  t5's layout (the same final DEF): "SIGNOFF PASS frd: 28 passed", and the
  140 MHz grade's timing, size and bench figures.

Each release is rebuilt and signed off from its own commit with the
installed tools by one command, the earlier ones in a worktree under
`build/releases` or in a checkout of their commit:

| release | revision | commit | rebuild | record |
|---|---|---|---|---|
| 2.0 | 4 (laid out for 140 MHz, signed off at 130 MHz) | cec78a5 | `make signoff` | runs/release_2_0.rst |
| 1.3 | 3 (clock gates, input buffers at pins) | a0ee28c | `make signoff` in a checkout of a0ee28c | runs/release_1_3.rst |
| 1.2.1 | 3 (second layout) | 279a6f2 | `make signoff` in a checkout of 279a6f2 | runs/release_1_2_1.rst |
| 1.2 | 3 (first layout) | 6aae755 | `make signoff` in a checkout of 6aae755 | runs/recovery_revision3.rst |
| 1.1.1 | 2 (metal-only ECO of 1.0) | 7b5f5ec | `make release-1.1.1` | runs/release_1_1_1.rst |
| 1.0 | 1 | 466bc14 | `make release-1.0` | runs/release.rst |

The RTL was frozen for revision 3 at b6f6d00 and changed once after it, for
the clock gates of release 1.3 (runs/rtl_freeze.rst). Revision 4 changes no
RTL (same record, section Revision 4).

## Targets and results

Revision 4's targets (signoff/frd.toml and signoff/frd_140.toml, sections
REVISION 4 TARGETS) on the one layout of release 2.0, against release 1.3.
The 130 MHz figures are sign-off's from the release run of `frd` (cec78a5),
the 140 MHz ones from the run of `frd_140` in the same release run
(runs/signoff.csv). Power by class and the estimate at 140 MHz are in
runs/release_2_0.rst.

| figure | release 1.3 | target at 130 MHz (`frd`) | target at 140 MHz (`frd_140`) | release 2.0 at 130 MHz | release 2.0 at 140 MHz | met |
|---|---|---|---|---|---|---|
| setup slack, slow corner, every mode | +0.388 ns (-0.145 at 140 MHz) | at least +0.30 ns | at least +0.10 ns | +0.691 ns | +0.158 ns | both |
| hold slack, every corner | +0.089 ns | at least +0.05 ns | at least +0.05 ns | +0.074 ns | +0.074 ns | both |
| power at the workload's activity (estimate) | 153.47 mW | at most 156.7 mW | at most 167.5 mW | 153.76 mW | not measured: the workload run overruns; 165.6 mW scaled from 130 MHz | 130 MHz only |
| throughput | 780 | at least 768 | at least 839 | 780 | not measured: the workload run overruns (it printed 840.0) | 130 MHz only |
| placed cells, without decap and fill | 124,667 | at most 128,000 | at most 128,000 | 123,800 | 123,800 | yes |
| tie cells | 702 | at most 1,000 | at most 1,000 | 702 | 702 | yes |
| cell area | 2,025,246 um2 | at most 2,070,000 um2 | at most 2,070,000 um2 | 2,026,634 um2 | 2,026,634 um2 | yes |
| outline, pins, supply taps | release 1.1.1's | the same | the same | the same: 510 pins, 576 shapes, 10 taps | the same | yes |

The requirements' targets, at the specification's 130 MHz, from the release
run of cec78a5 (placed cells, decap and spares from its layout figures):

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup met in every mode | +0.691 ns worst setup slack (+0.158 ns at 140 MHz) | sign-off slack |
| hold, slow, typical and fast | met in every mode | +0.074 ns worst hold slack | sign-off slack |
| slew, capacitance, fanout; clock tree and port skew | met | met (28 of 28 electrical items, 39 of 39 clock items; port skew 0.219 ns at most) | sign-off electrical and clocks |
| throughput | at least 768 M channel-samples/s | 780 | bench `test=workload` |
| latency | at most 20 cycles, the same for every sample | 18 in every run, spread 0 | every bench run |
| cells | about 105,000 as placed | 102,500 synthesized (sign-off's count, buffers and ties aside); 123,800 placed | sign-off size and layout figures |
| outline | 1.3:1, fixed at RTL freeze | 3,144.96 x 2,419.20 um, release 1.1.1's; 63.8% routed | sign-off goals, flow figures |
| static IR drop | 1.6% at the workload's power | VDD 0.66%, VSS 0.74% at 153.8 mW (estimate) | sign-off ir |
| antenna | none | none | sign-off antenna |
| router DRC, opens, shorts | none | none | sign-off routing |
| DRC of the filled GDS | clean, no waiver | clean, with the kit's extra rules | sign-off drc |
| density | within rule on every layer | Activ 37.0%, GatPoly 19.9%, Metal1 to Metal5 39.7 to 50.5%, TopMetal1 36.1%; TopMetal2 is the chip's | own density check |
| LVS of the filled GDS | clean | clean | sign-off lvs |
| final netlist against the RTL | equal | own proof: equal, every compare point decided; sign-off: proved, but for 1,284 of 54,143 compare points covered by random runs | own equivalence and sign-off rtl |
| final netlist against the synthesized netlist | equal | equal | sign-off equiv |
| gate-level simulation | every bench run on the netlist | 18 of 18 | sign-off gatesim |
| decap | at least 4% of cell area | 4.52% | flow figures |
| spare cells | 2% of cell area, within 250 um | 2.03%, farthest point 246 um | own physical check |
| TopMetal2 | nothing drawn; TM2.bR | nothing drawn | own check |
| scan, reset, BIST and TAP on the final netlist | chains shift, outputs known, faults found | pass: scan shift through all 16 chains, every control output known after reset, BIST and the TAP | own checks |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 97.8%; 28 of 30 and 17 of 20 | sign-off function checks |

Figures that rest on the SRAMs' typical Liberty (power, and with it the
drop) are estimates.

## Open items and known weaknesses

- The 140 MHz grade is not signed off: the testbench's workload, lanes and
  reset_fr runs overrun the framer's bandwidth at 140 MHz (signoff/pending,
  rows `frd_140:`), and with them its gate-level runs, mutants, coverage,
  power, drop, and the power and throughput goals. Its timing is met. Power
  at 140 MHz is only the 130 MHz figure scaled (165.6 mW, an estimate).
  The framer's limit is shown by arithmetic and by a scratch copy of the
  testbench with a 107.7 MHz framer clock, in which every run passed at
  140 MHz; that copy is no check of the project.
- The shallower clock tree leaves no taps near the macros at the arrival
  that their lead asks for, so 1,145 hold buffers stand in release 2.0
  against 461 in release 1.3, 849 of them (in trial t4) on macro inputs
  (runs/release_2_0.rst). They cost 8,932 um2 and about 0.06 mW.
- Sign-off's clock skew figure is 0.627 ns, against 0.318 in release 1.3,
  since the port B registers of the result memories are clocked 0.33 ns
  late on purpose; port skew stays at 0.219 ns.
- The Liberty views' check (`make view-check`) fails on the AXI4-Lite group
  alone, 52 to 126 ps pessimistic against flat timing at the three corners
  (the clock reconvergence credit between `axi_aclk` and the register clock
  that a timing model cannot carry; runs/view_check.rst). Every other group
  agrees within 3 ps.
- Scan capture cannot test the logic of the clock gates' enables, since
  every gate opens while `test_mode` is 1 (doc/design_review.rst, row G5);
  the block has no ATPG run.
- The proof of release 1.3's gated RTL against the frozen RTL of revision 3
  compares the two RTLs in a gate form that synthesis lowers from each; the
  gated side's lowering left 212 datapath compare points open in 3,600 s.
  The final netlist is proved against the RTL itself.
- Mutant 22 of the draw (the early counter's enable without its event)
  survives the locked bench, whose early returns are all on one lane; the
  side-by-side testbench kills it. Survivors 34, 91, 96 and 102 are those
  of earlier releases (runs/recovery_revision3.rst, section Proofs and
  checks).
- Sign-off's rtl check leaves 1,280 of 54,143 compare points (next states
  of the lanes' datapath registers) to random runs, as in earlier releases.
  The project's own equivalence proof decides every point.
- The bench still accepts either response to a `LOAD_DATA` access or a
  `RUN` write inside the BIST window and at the edge where a lane reports
  paused, where the interface only bounds the crossing; it judges the
  effect. The result memories are seen only through the framer port.
- Power and drop rest on the SRAMs' typical views and are estimates.
- The flow reads the slow corner at 1.07 times its own extraction; on
  release 2.0 sign-off read setup at 140 MHz 9 ps over the flow, and hold
  27 ps under it, which the flow's hold margin of 0.10 ns covers.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | vectors generated by the model |
| `tests/netlist/` | testbenches of the netlist runs |
| `tests/equivalence/` | the equivalence proofs' fault cases: a wrong connection, a wrong clock gate enable |
| `tests/gates/` | the side-by-side testbench of the frozen and gated lane and framer |
| `tests/dropin/` | release 1.1.1's pins and supply taps, and the drop-in check's fault case: a moved pin |
| `constraints/` | one SDC per mode (func, shift, bist) and grade (130 and 140 MHz), with a shared body for func and bist |
| `flow/` | the flow's Tcl scripts, stage by stage, and the GDS merge and fill |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configurations `frd` (130 MHz) and `frd_140` (140 MHz), their shared settings, the locked limits and the pending list |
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
(`make signoff SIGNOFF_ARGS=--record` also rewrites runs/signoff.csv). The
sign-off command runs twice on the one layout, side by side: every check of
`signoff/frd.toml` at the specification's 130 MHz, and those of
`signoff/frd_140.toml` that depend on the clocks (testbench, gate-level runs,
coverage, mutants, power, drop, timing, goals, record) at 140 MHz, without
`--release` while signoff/pending lists that grade. The flow builds the
layout against the 140 MHz constraints.

`make views` writes the hand-off views into `build/views/` from the final
layout: the filled GDS, the LEF abstract, Liberty at the slow, typical and
fast corners, the netlist with scan, SPEF at each of the three corners, the
integrator's SDC for each grade (`frd.sdc` at 130 MHz, `frd_140.sdc` at
140 MHz), the scan description `frd_scan.txt` and the BIST
description `frd_bist.rst`. `make view-check` holds the Liberty views to the
flat timing of the routed block. doc/integration.rst tells the chip team how
to use them.

The test command, which CI runs, is

    make ci

It runs the lock comparison, the model's tests, sign-off's function checks
(design, bench, coverage, mutants) at 130 MHz, the testbench at 140 MHz
(whose three overrunning runs are listed as open), the side-by-side testbench of the frozen
and gated RTL and the proof of one against the other, each with its fault
case, the flow at full size to the filled GDS,
a check of the flow's last stage, the floorplan check, the early sign-off of
the placed design, the equivalence proof of the final netlist and the same
proof on a copy with a wrong connection, which must fail, the scan
shift through every chain, the known-outputs check after reset, BIST and the
TAP on the final netlist, the TopMetal2, decap and spare checks, and the
drop-in check of the LEF view's pins and the supply taps against release
1.1.1's. It
leaves to `make signoff` the sign-off command on the layout and the density
check. A
step that fails while `signoff/pending` lists it is reported as open. A dry
run of commit 57bd3dd (a clone, `env -i` and an empty HOME, the machine
otherwise idle) passed 20 of 20 steps in 35 min 37 s, 19 min of it the flow
at 8 threads; one of 2ae3189 beside a sign-off run took 39 min 34 s.
