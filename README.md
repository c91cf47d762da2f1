# Sadr-EQ

Sadr-EQ is the GMR-2 burst equalizer with single-antenna interference
cancellation of a handheld satellite phone baseband. It takes bursts of 640
samples from the decimator at 26 MHz, estimates the channel and a two-branch
whitening filter from the midamble at eight timing hypotheses, runs two 8-state
reduced-state sequence estimators outward from the midamble, and sends 232 soft
decisions per burst exactly 1,600 core cycles after the burst's last sample
enters the 117 MHz core domain. It is one flat block, `sadr_eq`, in IHP SG13G2
with seven single-port SRAM macros of the current SRAM release.

![routed layout](doc/images/run26_9_eco.png)

The routed layout of run 26 (`runs/26_reset_mends.rst`), the current source,
after the ECO stage, as the flow draws it (`flow/backend.tcl`). Release 1.0's
and 1.1's layout (run 19, `doc/images/run19_9_eco.png`) has the same
floorplan. Sample banks and coefficient table on the west edge, whitening
buffers and survivor memories on the north and south edges to the east, logic
in the middle band, TopMetal1 supply straps north-south.

## Status

**Release 1.1 is commit 958e1a7 (tag `v1.1`), signed off.** It is release
1.0 with ECO 1, which holds `A_BIST_EN` of every macro low while
`scan_mode` is high (design review, row 13 and section "ECO 1"). Run 25
(`runs/25_release_1_1_signoff.rst`) is `make signoff NUM_CORES=12` from a
clean checkout of 34a8b42, whose flow, ECO, test and sign-off files equal
958e1a7's, with an empty build folder. It ended `SIGNOFF PASS` (32 passed,
the kit's extra DRC rules among them; levels and faults not applicable) with
`signoff/pending` empty and every own check passing with its negative case
failing, in 2 h 42 min 30 s against the 5 h 30 min that release 1.1's build
is to fit. Its databases have the MD5 sums of run 24's, on whose build
folder `signoff run signoff/sadr_eq_eco1.toml --release` also ended `SIGNOFF
PASS` (`runs/24_release_1_1.rst`). Release 1.1 still has the faults of the
design review's rows R1 to R3, which the source at this commit mends (below). At 958e1a7, `make
signoff` builds release 1.0's database from release 1.0's RTL, runs the ECO
stage on it (`eco/eco1.tcl`, `eco/eco1_route.tcl`, `eco/eco1_final.tcl`,
which route the three nets that it touches with every other net held) and
signs off with `signoff/sadr_eq_eco1.toml`; `make signoff-1.0` there signs
off release 1.0 alone. ECO 1's figures against the plan (section "ECO 1"):

| ECO figure | planned | measured (run 24; run 22 the same) |
| --- | --- | --- |
| cells added | 1 | 1 (`sg13g2_and2_2`), sign-off `goals` in the release run |
| start cells moved or removed | 0 | 0; ports, pins, pin order, outline, clock tree and placement unchanged (`frozen`, 6 of 6) |
| nets rerouted | 3 | 3 (`bist_en`, `u_core_rst_sync/_0_`, the gate's output), sign-off `goals` in the release run; run 21, whose stage routed the whole design again: 236 |
| setup slack, slow corner | >= 0 | +0.0596 ns before (run 20 sign-off) and after (run 24 release run) |
| setup slack, fast corner | >= 0 | +3.1478 ns before and after |
| hold slack, slow corner | >= 0 | +0.1760 ns before and after |
| hold slack, fast corner | >= 0 | +0.0562 ns before and after |
| scan shift simulation with captures and the macros' pin rule | passes on the ECO, fails on release 1.0 | passes on `10_eco1.odb`; fails on release 1.0's `9_eco.odb` on the datasheet rule at `u_survivor_right`, macro clock edge 70 to 71 (run 24) |
| stage time of the ECO (edit, routing, last session, GDS) | not planned | 694 s (run 24) |

**The source at this commit mends faults of release 1.1 and is signed
off.** Run 28 (`runs/28_exact_training_end.rst`) is `make signoff
NUM_CORES=12` from a clean checkout of dc2a7a4 with an empty build folder and
nothing else on the machine: it ended `SIGNOFF PASS` (31 passed, the kit's
extra DRC rules among them, `record` 20 of 20 against `runs/signoff.csv`;
frozen, levels and faults not applicable) with status 0 in 1 h 56 min 36 s,
`signoff/pending` empty and every own check passing with its negative case
failing. Its final database has the MD5 sum of runs 26 and 27 and its views
equal the committed ones. dc2a7a4 changes only the bench, its make targets
and CI after def3013, which run 27 (`runs/27_current_source_signoff.rst`)
signed off the same way in 2 h 41 min 3 s: the bench now holds the end of
training to the plan's cycle for its `LANES`. The commits after dc2a7a4
change documents and run records only. The `--release` run was made on run
26's build folder, not on run 27's or 28's, and this source has no tag. The design review's rows R1 to R4 give the faults: a core
reset in mid-cycle could write a partly cleared word into the coefficient
table, a sample reset could write one into the crossing FIFO over a word
that the core still reads, the answer queue could take more than 16 answers
and send stale ones, and the shift-mode crossing exceptions gave a reason
that does not hold in a capture. The table's and the FIFO's write ports are
now registers without asynchronous reset, the queue's full flag counts the
answer in flight, and the integration notes set the order of the clocks in a
capture. ECO 1's gate is now part of the RTL, and `make signoff` builds
every level from the RTL and signs off with `signoff/sadr_eq.toml`. Run 26
(`runs/26_reset_mends.rst`) built the stages and views of commit 3dc7976 at
12 threads beside run 25, and the sign-off command, started by hand on that
build folder with `--record` (which wrote `runs/signoff.csv`), passed 30
checks with `signoff/pending` empty, the kit's extra DRC rules among them;
every own check passed with its negative case failing. `signoff run
signoff/sadr_eq.toml --release` on the same build folder then passed 31
checks (`release: true`, `record` 20 of 20 against the written figures, the
kit's main DRC rules). Setup slack is
+0.080 ns and hold slack +0.025 ns (fast corner), against +0.060 ns and
+0.056 ns in release 1.0. The new tests fail on release 1.1's RTL: the
macro models' check that no input of the coefficient table moves between
clock edges while a write is enabled (`table` run, which now ends with core
resets in mid-cycle around a table write) and the input stage's unit bench
(`make unit`).

**Release 1.0 is commit ea37bc8 (tag `v1.0`), signed off.** Run 20 (`runs/20_release.rst`)
is `make signoff NUM_CORES=12` from a clean checkout of ea37bc8 with an empty
build folder: every stage to GDS (2 h 41 min of stage time), the hand-off
views, and the sign-off command with the project's own checks beside it, in
4 h 59 min 42 s. The sign-off command ended `SIGNOFF PASS` (31 passed; frozen,
levels and faults not applicable) with `signoff/pending` empty, and every own
check passed with its negative case failing. On that build folder, `signoff
run signoff/sadr_eq.toml --release` also ended `SIGNOFF PASS` (41 min; as the
tool does for a release of over 10,000 cells, its DRC ran the kit's main
rules only, while `make signoff`'s own run passed the extra rules too).

Every database of run 20, from synthesis to the final stage, has the MD5 sum
of run 19's, and the eight text views it built equal the committed ones byte
for byte. The time is 18 s under the 5 hours that the build is to fit, with a
release run sharing the machine for the last 42 minutes (run 19: 4 h 37
min), so the margin is small.

Known weaknesses of releases 1.0 and 1.1, none of them a failed check: the
faults of the design review's rows R1 to R3 above; the core clock's skew at
the port registers is 0.422 ns (slow) against the sign-off bar of 0.5 ns
(run 26: 0.273 ns); the timing model check's largest early clock-to-output
difference is +0.160 ns against its derived tolerance of 0.161 ns (run 26:
+0.155 ns against 0.155 ns, and the early clock insertion +0.065 ns against
0.065 ns); one level-6 clock net runs round
sample bank 1's east end, since the tree builder does not see the macros
between a buffer and its sinks; four control mutants (20, 103, 107, 109)
survive with an argument, not a proof; the design review's finding that
`A_BIST_EN` may change during scan shift while `A_MEN` is high stands in
release 1.0 and is mended by ECO 1 above; and none of the 50 inputs carries
an antenna diode inside the block, which the integration notes leave to the
chip. The current source keeps the survivors and the missing input diodes,
and its hold slack at the fast corner (+0.025 ns) is half of release 1.0's.
No bench run places a read at the first cycle of training: a copy of the RTL
whose training starts one cycle late passed the `training`, `workload`,
`registers` and `table` runs (run 28's record).

Global routing repairs slew and capacitance with 45% and 40% in hand, taken
from how far run 18's extraction strayed from its estimate, and the ECO stage
buffers by rule any pin still within 3% of a limit (10% at an SRAM pin)
before it repairs setup and hold. On the finishing stage's extraction one pin
was over a limit at the slow corner (an SRAM output of sample bank 0, 110%)
and none at the fast one (run 18: 26 and 3), and four SRAM inputs were within
10% of theirs; the ECO stage's five buffers mended them, and the final
extraction has none.

The planned size is now that of the first synthesis at LANES = 6 (113,000
cells), since SG13G2 has no adder cell and the fixed schedule gives the
whitening filter one symbol a cycle, so every unit that computes came out 3 to
10 times its first estimate (plan, Units). Nothing was cut or added for size.
Against that plan, the sign-off size check passes (113,192 logic cells
against 1.5 times 113,000 in release 1.0, run 20's sign-off, and 1.1308e+05
in the current source, run 26's), and `signoff/pending` is empty. The table
gives each target of the requirements against release 1.0's measured figure
and the run behind it, and the current source's where run 26 measured it. For release 1.1, run 24's release run passed the same checks, and its
figures line equals run 20's to the digits printed but for synthesis, wire
length and power, whose recorded values (`runs/signoff.csv`, rows
`sadr_eq_eco1`, which the release run's record check matched) are 119,132 cells against 119,138 (the
patched RTL), 5.52957 against 5.52929 million um and 42.688 against 42.689
mW; its own checks gave the same scan, reset, utilization and abstract
results, with the scan shift simulation patched as above
(`runs/24_release_1_1.rst`).

| target (requirements) | limit | release 1.0 (1.1 the same) | run | current source (runs 26 to 28) |
| --- | --- | --- | --- | --- |
| latency, every burst | exactly 1,600 core cycles | 1,600 min and max, 18 bursts and every reset run, RTL and both netlists | bench, gatesim and goals, run 20 sign-off | 1,600 min and max, RTL and both netlists (bench, gatesim, goals) |
| burst period, back to back | at most 25,000 ns | 24,654 ns | sign-off goals check, run 20 | 24,654 ns |
| sample read | one cycle, bank select inside | one cycle from the macro clock to the data register | RTL | unchanged |
| core clock, slow corner with OCV | 8.547 ns | met: +0.060 ns, sign-off slack check passed (60 of 60 items) | run 20 sign-off | met: +0.080 ns, 60 of 60 slack items |
| hold, every corner | >= 0 | met: +0.056 ns at the fast corner, sign-off slack check passed | run 20 sign-off | met: +0.025 ns at the fast corner |
| scan shift, 25 MHz, 8 chains | every chain shifts | 9,072 flops, 0 shift errors (`make scan-sim` on `9_eco.odb`) | run 20 | 9,077 flops, 0 shift errors |
| no control output unknown after reset | four-state simulation | none unknown (`make reset-sim` on the RTL and on `9_eco.v`) | run 20 | none unknown (RTL and `9_eco.v`) |
| starting utilization | 52%, 51% to 53% from the frozen outline | 52.0% at the floorplan (the stage stops outside 51% to 53%); 53.9% of the core outside the macros after the ECO stage, without fill | run 20, `make measure-layout` | 52.0% at the floorplan; 53.8% after the ECO stage, without fill |
| outline | 2:1, long side east-west | 2,773.92 x 1,387.26 um core, fixed at RTL freeze | run 04 | unchanged |
| skew at port registers | sign-off window | core clock 0.612 ns (slow), 0.254 ns (fast) against 0.855 ns (`make measure-layout`); sign-off clocks check 0.422 ns (slow), 0.182 ns (fast) against 0.5 ns | run 20 | 0.445 ns (slow), 0.175 ns (fast) against 0.855 ns (`make measure-layout`); sign-off 0.273 ns (slow), 0.118 ns (fast) against 0.5 ns |
| clock edges, fanout, slew, capacitance, port buffers | sign-off clocks and electrical checks | all passed (clock pin slew 93 ps at typical against 150 ps) | run 20 sign-off | all passed (clock pin slew 101 ps at typical) |
| cells | 113,000 planned (first synthesis at LANES = 6: input 3,500, sample buffer 1,000, training 31,100, whitening 27,100, estimators 21,150 each, packer 4,300, register map 2,100, sequencer 200, BIST 300, wrappers 1,400); sign-off size bar 1.5 times that | 113,192 logic cells at LANES = 6, size check passed | run 20 sign-off | 1.1308e+05 logic cells, size check passed |
| SRAM shapes | only the new release | 3 shapes, none withdrawn (`make check-release`, and the final database) | CI, run 20 | 3 shapes, none withdrawn |
| coverage | 90% of lines and branches | 100% and 100% | CI, run 20 sign-off | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; 15 caught by the stuck data bits and 106 by the SRAM pin rule of the macro models, both in the `bist` run; 32 proved equivalent (`make formal`); 20, 103, 107 and 109 answered by an argument; 113 caught by the fourth quiet burst of the `table` run | runs 12, 14, 15 and 16; run 20 sign-off | 29 of 30, 17 of 20; the same survivors 20, 103, 107, 109 |
| routing, antennas | clean | 0 router violations; sign-off routing and antenna checks passed | run 20 sign-off | passed |
| static IR drop | 3% per rail | 0.053% VDD (0.63 mV), 0.067% VSS (0.80 mV), fed over every TopMetal1 strap (block pins) | run 20 sign-off | 0.058% VDD (0.70 mV), 0.062% VSS (0.74 mV) |
| LVS | clean | 12 of 12 items passed | run 20 sign-off | 12 of 12 items passed |
| DRC | clean, no waiver | passed, 3 of 3 items, 862 rules, 0 violations (density not checked by the deck) | run 20 sign-off | passed, 3 of 3 items, 862 rules, 0 violations |

## Documents

- `doc/plan.rst`: the specification: signal processing to the bit, burst
  schedule, units, clocks, modes, test, timing budget, floorplan.
- `doc/interface.rst`: ports, packets, registers, resets, latency and memory
  test, as seen from outside.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the chip team needs to place the block: outline,
  pins, supplies, clocks, port budgets, reset, memory test, scan and views.
- `views/`: the committed text views of run 26's layout (abstract, timing
  models, constraints, pin order), each naming the command that generated it.
- `views/eco1/`: the same views of ECO 1's layout (release 1.1).
- `eco/`: ECO 1 of release 1.1, its patches to release 1.0's RTL, bench and
  scan shift simulation, its stage scripts (edit, routing with every other net
  held, last session), its make targets and the design file of its sign-off
  configuration `signoff/sadr_eq_eco1.toml`. The source now contains the
  change itself, so these files are outside the build and CI and run at commit
  958e1a7 (tag `v1.1`).
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 runs the model and the
release set-up with the standard library alone.

## Test command

    make ci

`.ci/run` calls it. It runs the lock check, the model's case check, the unit
benches (DSP units and input stage), the release check and its negative case, `signoff run --only
lock,design,bench,coverage,mutants`, the latency check at `LANES` 6 and 12, the
bench's negative cases, the flow through placement, `signoff run --early` on the placed database, the
four-state reset simulation with its negative case, and the floorplan and scan
check with its negative case. The last line counts the steps that passed and
failed.

## Build

| target | result |
| --- | --- |
| `make signoff` | every stage from a clean checkout to the final database and its views, then the sign-off command on `signoff/sadr_eq.toml` and, beside it, the project's own checks on the final layout (shape list, reset simulation, scan shift simulation with captures and the macros' pin rules, layout measurements, abstract and timing models), each with its negative case |
| `make release` | memory list of the new SRAM release (`flow/release_setup.py`) |
| `make synth` | ORFS synthesis, cells per unit |
| `make floorplan scan pdn place` | the project's own OpenROAD stages, a database each |
| `make stitch cts route finish` | back-end stages (`flow/backend.mk`), a database each, to `build/flow/results/8_final.gds`. Stitching buffers every switching port; the tree stage splits gated roots over the fanout limit, repeats long clock wires and hangs each SRAM ahead of its launching registers; global routing repairs slew and capacitance with 40% and 45% in hand (run 19), puts diodes on the SRAM pin nets and routes SRAM pin nets near a limit at twice the spacing |
| `make eco` | one ECO round on the routed database (`flow/eco.tcl`): a buffer by rule at every pin still over 97% of a slew or capacitance limit (90% at an SRAM pin) on the finishing stage's extraction (five in run 19), setup and hold repair on those parasitics, diodes for SRAM pin nets that repair split, one reroute of the touched nets, fill, extraction and GDS (`build/flow/results/9_eco.gds`, the final stage) |
| `make views` | from the final database: GDS, DEF and database copy, abstract, netlists with and without supplies, parasitics per corner, a timing model per corner (each in a session of its own, without the constraints' driving cell and load), each mode's constraints as sign-off reads them, and the pin order of every edge (`build/flow/views`) |
| `make copy-views`, `make commit-views` | copy the text views (abstract, timing models, constraints, pin order) into `views/`, and commit them; the sign-off command's `rebuilt` check holds the committed views equal to the built ones |
| `make check-abstract`, `make check-model` | the abstract and pin order against the final database, and each corner's timing model against the routed database with that corner's parasitics at every port, with their negative cases (run 17; tolerance derived in `doc/integration.rst`) |
| `make measure-port-clocks` | clock insertion delay at the port registers per corner and mode, for the integration notes |
| `make measure-layout` | utilization, clock insertion delay and skew at port registers on the final layout |
| `make bench`, `make bench-lanes` | the top-level bench, and the latency and training runs at `LANES` 6 and 12; the bench's `LANES` parameter (6, the block's default, unless `make bench-lanes` sets it with the block's) gives the plan's end of training, which the bench holds to the cycle |
| `make bench-negative` | two runs that must fail: the `bist` run with a stuck bit in macro 4 while the bench expects macro 5, and the `training` run on a copy of the RTL whose training stays active in the cycle at which it ends |
| `make formal` | the proof that mutant 32 changes no signal, and its negative task |
| `make unit` | bit-exact benches of the DSP units against the model, and the input stage's bench (crossing FIFO write port and FIFO words across resets in mid-cycle) |
| `make reset-sim scan-sim` | four-state reset simulation and scan shift simulation, with their negative runs |
| `make cases` | regenerates `tests/cases` from the model |

Every stage saves its database under `build/` and is redone when the content of
its inputs changes. The stages run at `NUM_CORES=12` unless told otherwise,
since results repeat only at a fixed thread count. The clock tree stage takes
its SRAMs in order of instance name and no longer runs `optimize_mirroring`,
whose order among nets of equal wirelength follows heap addresses. Every layout
of runs 04 to 08 and 13 was built at 8 threads, with the two ECO rounds of
that flow (`10_eco2`); run 09's trials used 4 or 3. Runs 18 to 20 were built
at 12 threads with one ECO round (`9_eco`).
