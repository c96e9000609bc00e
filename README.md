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

The layout of release 2.3 (revision 7, flow scripts of fed75be), with Metal1 to
Metal3 alone: reference and loop-state A memories in the west column,
loop-state B in the middle and the result memories in the east, six lane
slices from south to north, and the lanes' buses running west to east
between them. runs/final.png shows every layer.

**Release 2.3 (revision 7) is commit fed75be.** It is release 2.2's RTL
with one repair in the BIST sequencer (4e217fc): the start acknowledge now
falls with the TAP's request during a core reset, so an MBIST_START asked
for during a core reset that follows a run with `jtag_tck` stopped runs
once the reset ends, also with `jtag_tck` stopped again after it. It is laid
out anew with release 2.2's flow and two changes (the scan chains' ends,
63d520b, and load limits after the routed hold padding, fed75be) against a
140 MHz core clock. Outline, pin shapes and supply taps are release
1.1.1's, so release 2.3 is a drop-in for releases 1.1.1 to 2.2
(doc/integration.rst, section Revision). The job's record is
runs/release_2_3.rst.

Sign-off of release 2.3 with the installed tools at 8 threads: `make
signoff SIGNOFF_ARGS=--record` in the working checkout at fed75be (140 min,
on the layout that a clean clone of fed75be rebuilt to the same final DEF,
byte for byte) gave **"SIGNOFF PASS frd: 29 passed"** (the record not
compared, since the run renews runs/signoff.csv), "SIGNOFF PARTIAL frd_140:
12 passed" with every open item listed in signoff/pending, and "signoff
scripts: 0 failed". Release 2.3 is signed off at 130 MHz by that run. Not
made for release 2.3: the `--release` run in a clean clone (started beside
the record run and stopped unfinished for lack of time). `make views` in
the working checkout stamped every view 00f4719 (the LEF view "fed75be-dirty",
written by the record run's drop-in step while runs/signoff.csv was being
renewed); `make dropin-check` passed (510 pins, 576 shapes and 10 taps as in
release 1.1.1) and `make view-check` fails on `axi_` alone. A CI dry run of
63d520b, whose layout failed sign-off's electrical check on two load limits
that fed75be mends, passed 23 of 23 steps in 62 min 12 s.

Release 2.3's figures from that run, against release 2.2's (power and drop
are estimates):

| figure | release 2.2 | release 2.3 |
|---|---|---|
| setup, slow corner, 130 MHz | +0.694 ns | +0.788 ns |
| setup, slow corner, 140 MHz | +0.161 ns | +0.256 ns |
| hold, every corner | +0.092 ns | +0.093 ns |
| power at the workload (estimate) | 155.24 mW | 154.76 mW |
| worst static drop (estimate) | 0.69% | 0.76% |
| placed cells, hold buffers, clock tree cells | 124,057, 617, 3,434 | 123,454, 534, 3,365 |
| cell area | 2,032,857 um2 | 2,025,288 um2 |
| clock skew, port skew | 0.696, 0.431 ns | 0.559, 0.210 ns |
| coverage, mutants | 99.7/97.9%, 28/30 and 17/20 | 99.7/97.9%, 28/30 and 17/20 |
| gate-level runs | 24 of 24 | 24 of 24 |

**The 140 MHz grade is not signed off.** The layout meets setup (+0.256 ns
against the +0.10 ns target) and hold (+0.093 ns) at 140 MHz, but three runs of the testbench
overrun the framer at that clock on any RTL and layout with these pins: the
framer port moves one word per cycle of its 100 MHz clock, and a 2,100-cycle
frame at 140 MHz leaves time for 1,500 of the 1,536 words that the lanes hand
over. Those runs and the checks that repeat them stand in signoff/pending for
`frd_140`. At 130 MHz the chip should integrate release 2.3; at 140 MHz no
release is signed off (doc/integration.rst, section Clock grades).

Sign-off of release 2.2 (876a50e), for comparison, with the installed tools at 8 threads, on the
layout that the flow built from 3bde9f9's RTL in the working checkout and a
CI run of f8d82ac rebuilt in a clean clone to the same final DEF, byte for
byte:

- `make signoff SIGNOFF_ARGS=--release` in that clone, moved to 876a50e
  (every stage up to date by content). 65 min 13 s at 8 threads:
  **"SIGNOFF PASS frd: 29 passed"**, record 19 of 19 (lock not applicable
  in a clone outside the working folder; it passed in the record run).
  Sign-off left the kit's extra DRC rules out of this release run ("a
  release of over 10,000 cells"); they passed in the record run on the
  working checkout's GDS, which KLayout's strmcmp finds equal to the
  clone's. "SIGNOFF PARTIAL frd_140: 12 passed; open: bench, coverage,
  mutants, gatesim, power, ir, goals", every open item listed in
  signoff/pending, record 15 of 15; "signoff scripts: 0 failed". Release
  2.2 is signed off at 130 MHz. In the same clone `make views` stamped
  every view 876a50e and `make dropin-check` passed.
- The figures in runs/signoff.csv come from `make signoff
  SIGNOFF_ARGS=--record` in the working checkout at f8d82ac (148 min, beside
  the CI run): "SIGNOFF FAIL frd: 28 passed; failed: crossings", on one
  name of the crossing list that matched nothing (fdd9e73 removes it, and
  crossings alone then passed 13 of 13 on the same layout); "SIGNOFF
  PARTIAL frd_140: 12 passed", open items all listed; the project's
  scripts all passed but for the sign-off command's verdict.

Each release is rebuilt and signed off from its own commit with the
installed tools by one command, the earlier ones in a worktree under
`build/releases` or in a checkout of their commit:

| release | revision | commit | rebuild | record |
|---|---|---|---|---|
| 2.3 | 7 (BIST start acknowledge, new layout) | fed75be | `make signoff` | runs/release_2_3.rst |
| 2.2 | 6 (three BIST repairs, new layout) | 876a50e | `make signoff` in a checkout of 876a50e | runs/release_2_2.rst |
| 2.1 | 5 (four RTL repairs, new layout) | 66d3514 | `make signoff` in a checkout of 66d3514 | runs/release_2_1.rst |
| 2.0 | 4 (laid out for 140 MHz, signed off at 130 MHz) | cec78a5 | `make signoff` in a checkout of cec78a5 | runs/release_2_0.rst |
| 1.3 | 3 (clock gates, input buffers at pins) | a0ee28c | `make signoff` in a checkout of a0ee28c | runs/release_1_3.rst |
| 1.2.1 | 3 (second layout) | 279a6f2 | `make signoff` in a checkout of 279a6f2 | runs/release_1_2_1.rst |
| 1.2 | 3 (first layout) | 6aae755 | `make signoff` in a checkout of 6aae755 | runs/recovery_revision3.rst |
| 1.1.1 | 2 (metal-only ECO of 1.0) | 7b5f5ec | `make release-1.1.1` | runs/release_1_1_1.rst |
| 1.0 | 1 | 466bc14 | `make release-1.0` | runs/release.rst |

The RTL was frozen for revision 3 at b6f6d00 and changed three times after
it: for the clock gates of release 1.3, for revision 5's four repairs, for
revision 6's three and for revision 7's one (runs/rtl_freeze.rst, sections
Revision 4 to Revision 7). The proof of the
clock gates and the side-by-side testbench take b6f6d00 with the repairs
applied as their reference.

Release 2.3 needs no ECO. The metal-only ECO of revision 2 runs at its own
commit, 7b5f5ec (`make release-1.1.1`). `flow/eco.tcl`, an ECO round on a
routed database, is used by no release, no make target and no CI step.

## Targets and results

Revision 4's targets (signoff/frd.toml and signoff/frd_140.toml, sections
REVISION 4 TARGETS), which revisions 5 to 7 keep, on the one layout of
release 2.2, against release 2.1. The figures in the two tables below are
sign-off's from the record run of release 2.2's layout (f8d82ac); release
2.3's are in the table above and in runs/signoff.csv, and meet the same
targets.

| figure | release 2.1 | target at 130 MHz (`frd`) | target at 140 MHz (`frd_140`) | release 2.2 at 130 MHz | release 2.2 at 140 MHz | met |
|---|---|---|---|---|---|---|
| setup slack, slow corner, every mode | +0.640 ns (+0.107 at 140 MHz) | at least +0.30 ns | at least +0.10 ns | +0.694 ns | +0.161 ns | both |
| hold slack, every corner | +0.079 ns | at least +0.05 ns | at least +0.05 ns | +0.092 ns | +0.092 ns | both |
| power at the workload's activity (estimate) | 154.84 mW | at most 156.7 mW | at most 167.5 mW | 155.24 mW | not measured: the workload run overruns | 130 MHz only |
| throughput | 780 | at least 768 | at least 839 | 780 | not measured: the workload run overruns | 130 MHz only |
| placed cells, without decap and fill | 124,359 | at most 128,000 | at most 128,000 | 124,057 | 124,057 | yes |
| tie cells | 704 | at most 1,000 | at most 1,000 | 704 | 704 | yes |
| cell area | 2,037,586 um2 | at most 2,070,000 um2 | at most 2,070,000 um2 | 2,032,857 um2 | 2,032,857 um2 | yes |
| outline, pins, supply taps | release 1.1.1's | the same | the same | the same: 510 pins, 576 shapes, 10 taps | the same | yes |

The requirements' targets, at the specification's 130 MHz, from the record
run of release 2.2's layout (placed cells, decap and spares from its layout
figures):

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup met in every mode | +0.694 ns worst setup slack (+0.161 ns at 140 MHz) | sign-off slack |
| hold, slow, typical and fast | met in every mode | +0.092 ns worst hold slack | sign-off slack |
| slew, capacitance, fanout; clock tree and port skew | met | met (28 of 28 electrical items, 39 of 39 clock items; port skew 0.431 ns at most, against 0.5) | sign-off electrical and clocks |
| throughput | at least 768 M channel-samples/s | 780 | bench `test=workload` |
| latency | at most 20 cycles, the same for every sample | 18 in every run, spread 0 | every bench run |
| cells | about 105,000 as placed | 102,032 synthesized (sign-off's count, buffers and ties aside); 124,057 placed | sign-off size and layout figures |
| outline | 1.3:1, fixed at RTL freeze | 3,144.96 x 2,419.20 um, release 1.1.1's; 64.0% utilized | sign-off goals, flow figures |
| static IR drop | 1.6% at the workload's power | VDD 0.64%, VSS 0.69% at 155.2 mW (estimate) | sign-off ir |
| antenna | none | none | sign-off antenna |
| router DRC, opens, shorts | none | none | sign-off routing |
| DRC of the filled GDS | clean, no waiver | clean, with the kit's extra rules | sign-off drc |
| density | within rule on every layer | Activ 37.0%, GatPoly 19.9%, Metal1 to Metal5 39.9 to 50.9%, TopMetal1 36.5%; TopMetal2 is the chip's | own density check |
| LVS of the filled GDS | clean | clean | sign-off lvs |
| final netlist against the RTL | equal | own proof: equal, every compare point decided; sign-off: proved, but for the next states of 1,284 of 15,560 registers, covered by random runs | own equivalence and sign-off rtl |
| final netlist against the synthesized netlist | equal | equal | sign-off equiv |
| gate-level simulation | every bench run on the netlist | 24 of 24 | sign-off gatesim |
| decap | at least 4% of cell area | 4.51% | flow figures |
| spare cells | 2% of cell area, within 250 um | 2.10%, no point of the core farther than 248.0 um (a bound at most 0.5 um above the distance) | own physical check |
| TopMetal2 | nothing drawn; TM2.bR | nothing drawn | own check |
| scan, reset, BIST and TAP on the final netlist | chains shift, outputs known, faults found | pass: scan shift through all 16 chains, every control output known after reset, BIST and the TAP | own checks |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 97.9%; 28 of 30 and 17 of 20 | sign-off function checks |

Figures that rest on the SRAMs' typical Liberty (power, and with it the
drop) are estimates.

## Open items and known weaknesses

- The 140 MHz grade is not signed off: the testbench's workload, lanes and
  reset_fr runs overrun the framer's bandwidth at 140 MHz (signoff/pending,
  rows `frd_140:`), and with them its gate-level runs, mutants, coverage,
  power, drop, and the power and throughput goals. Its timing is met
  (+0.256 ns of setup against the +0.10 ns target on release 2.3's layout;
  runs/worst_paths.rst gives release 2.2's worst paths). The framer's limit is shown by arithmetic
  and by a scratch copy of the testbench with a 107.7 MHz framer clock run
  on release 2.0, in which every run passed at 140 MHz; that copy is no
  check of the project.
- The status capture bench (`make bist-status`) cannot reach the cycles
  just after a BIST start, since the instruction scan back to MBIST_STATUS
  takes about 12 `jtag_tck` edges, so a mixed pair there, and the fail bits
  in that window, are checked by no bench. The bench is the project's own,
  since it holds a synchronizer late by a force inside the design, which
  the sign-off testbench may not do.
- The status bench cannot reach the change of the started level at the
  first start after a core reset either (its count of late outputs read is
  0), for the same reason.
- The testbench's twelve runs take 52 s together in release 2.3's record
  run, beside other runs (42 s alone; the `bist_tck_stop` run grew from
  about 469 to 605 us of simulated time with revision 7's step), over the
  40 s that sign-off asks for; sign-off notes it.
- The new `bist_tck_stop` step returns at its first failure, so on the RTL
  before 4e217fc its second case (the core reset after the run's end) is not
  reached; that case was seen to fail on the old RTL only in a scratch copy
  of the testbench outside the project.
- The flow's line "load limit: N drivers over their limit after sizing"
  counts the SRAM outputs, which the rule does not size (384 of them on
  release 2.3's layout, no standard cell).
- The shallow clock tree leaves no taps near the macros at the arrival that
  their lead asks for, so 534 hold buffers stand in release 2.3 (617 in
  release 2.2, 1,112 in release 2.1, 461 in release 1.3), most of them on
  macro inputs (runs/release_2_0.rst).
- Sign-off's clock skew figure is 0.559 ns on release 2.3 (0.696 ns on
  release 2.2), since the port B registers of the result memories are
  clocked late on purpose; port skew is 0.210 ns at most (0.431 ns on
  release 2.2, against a limit of 0.5 ns).
- The Liberty views' check (`make view-check`) fails on the AXI4-Lite group,
  on release 2.3's views at all three corners, 115, 95 and 62 ps
  pessimistic against flat timing (100 and 63 ps at the slow and typical
  corners on release 2.2's; the clock reconvergence credit between
  `axi_aclk` and the register clock that a timing model cannot carry;
  runs/view_check.rst). Every other group agrees within 6 ps.
- Scan capture cannot test the logic of the clock gates' enables, since
  every gate opens while `test_mode` is 1 (doc/design_review.rst, row G5);
  the block has no ATPG run.
- The proof of the gated RTL against the frozen RTL of revision 3 (with
  the repairs of revisions 5 to 7 applied to both) compares the two RTLs in a gate
  form that synthesis lowers from each; the gated side's lowering left 212
  datapath compare points open in 3,600 s in release 1.3 and was not run
  again. The final netlist is proved against the RTL itself.
- Mutant 22 of the draw (the early counter's enable without its event)
  survives the testbench, whose early returns are all on one lane; the
  side-by-side testbench kills it. Survivors 34, 91, 96 and 102 are those
  of earlier releases (runs/recovery_revision3.rst, section Proofs and
  checks).
- Sign-off's rtl check leaves the next states of 1,284 of 15,553 registers
  (the lanes' datapath) to random runs, as in earlier releases. The
  project's own equivalence proof decides every point.
- The bench still accepts either response to a `LOAD_DATA` access or a
  `RUN` write that sets a run bit inside the BIST window and at the edge
  where a lane reports paused, where the interface only bounds the
  crossing; it judges the effect. The result memories are seen only
  through the framer port.
- Power and drop rest on the SRAMs' typical views and are estimates.
- The flow reads the slow corner at 1.07 times its own extraction; on
  release 2.3 sign-off read setup at 140 MHz 48 ps over the flow (+0.256
  against +0.208 ns), on release 2.2 43 ps under it (+0.161 against
  +0.204 ns).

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
| `tests/bist_status/` | the testbench of MBIST_STATUS captures with the TAP's status synchronizers held late |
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
case, the MBIST_STATUS capture testbench and its runs on the RTL before each
of the two status repairs, which must fail, the flow at full size to the filled GDS,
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
run of commit 63d520b (a clone, `env -i` and an empty HOME, beside the
working checkout's flow and a sign-off run) passed 23 of 23 steps in 62 min
12 s, over the 30 min aimed at; one of f8d82ac took 47 min 57 s and one of
0f23795 on an otherwise idle machine 42 min 48 s. Each built a final DEF
byte for byte that of its working checkout.
