# Sadr-EQ

Sadr-EQ is the GMR-2 burst equalizer with single-antenna interference
cancellation of a handheld satellite phone baseband. It takes bursts of 640
samples from the decimator at 26 MHz, estimates the channel and a two-branch
whitening filter from the midamble at eight timing hypotheses, runs two 8-state
reduced-state sequence estimators outward from the midamble, and sends 232 soft
decisions per burst exactly 1,600 core cycles after the burst's last sample
enters the 117 MHz core domain. It is one flat block, `sadr_eq`, in IHP SG13G2
with seven single-port SRAM macros of the current SRAM release.

![routed layout](doc/images/layout.png)

The routed layout of run 05 (`runs/05_eco.rst`), the ECO stage on run 04's
routed database: sample banks and coefficient table on the west edge,
whitening buffers and survivor memories on the north and south edges to the
east, logic in the middle band, TopMetal1 supply straps north-south.

## Status

The design is **not signed off**. Run 04 took the frozen RTL from a clean
build folder to a routed GDS; run 05 is the ECO stage (`make eco`) on that
routed database, and one whole `signoff run` was made on its GDS in every mode
(commit b0b5145's ECO stage): `SIGNOFF OPEN`, 26 checks passed, DRC and LVS
among them, and three open. Their misses stand in `signoff/pending` with their
figures: the cell count over the size bar, one setup endpoint at -0.025 ns,
and electrical (one SRAM output at 72.8 fF against 64 fF, seven input pins a
few picoseconds over their slew limits, and 14 ports that meet logic with no
buffer). `make signoff` has not been run end to end from a clean checkout:
every stage was run through its make target, but run 04's stages were kept
when the SDC changed (see the run record). The table gives each target of the
requirements against the latest measured figure and the run behind it.

| target (requirements) | limit | measured | run |
| --- | --- | --- | --- |
| latency, every burst | exactly 1,600 core cycles | 1,600 min and max, 18 bursts and every reset run, RTL and both netlists | bench and gatesim, run 05 sign-off |
| burst period, back to back | at most 25,000 ns | 24,654 ns | bench workload, run 04 |
| sample read | one cycle, bank select inside | one cycle from the macro clock to the data register | RTL |
| core clock, slow corner with OCV | 8.547 ns | setup WNS -0.025 ns, 1 endpoint (sign-off, extracted) | run 05, open |
| hold, every corner | >= 0 | met; fast-corner WNS +0.034 ns | run 05 sign-off |
| scan shift, 25 MHz, 8 chains | every chain shifts | 9,072 flops, 0 shift errors (`make scan-sim` on `9_eco.odb`) | run 05 |
| no control output unknown after reset | four-state simulation | 0 of 400 samples (`make reset-sim` on `9_eco.v`) | run 05 |
| starting utilization | 52% | 52% at the floorplan; 54.1% of the core outside the macros after the ECO, without fill | run 05, `make measure-layout` |
| outline | 2:1, long side east-west | 2,773.92 x 1,387.26 um core, fixed at RTL freeze | run 04 |
| skew at port registers | sign-off window | core clock 0.334 ns (slow), 0.157 ns (fast) against 0.855 ns | run 05, `make measure-layout` |
| clock edges, fanout | sign-off clocks and electrical checks | clocks passed; no fanout miss | run 05 sign-off |
| cells | about 32,000 planned; sign-off size bar 96,000 logic cells | 113,190 logic cells at LANES = 6 | run 04, open |
| SRAM shapes | only the new release | 3 shapes, none withdrawn (`make check-release`, and the final database) | CI, run 05 |
| coverage | 90% of lines and branches | 100% and 100% | CI, run 05 sign-off |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | CI, run 05 sign-off |
| routing, antennas | clean | 0 router violations, 0 antenna violations | run 05 |
| static IR drop | 3% per rail | 0.06% VDD, 0.05% VSS, fed over every TopMetal1 strap (block pins) | run 05 sign-off |
| LVS | clean | 12 of 12 items passed | run 05 sign-off |
| DRC | clean, no waiver | passed, 3 of 3 items (density not checked by the deck) | run 05 sign-off; run 04 GDS passed too |

## Documents

- `doc/plan.rst`: the specification: signal processing to the bit, burst
  schedule, units, clocks, modes, test, timing budget, floorplan.
- `doc/interface.rst`: ports, packets, registers, resets, latency and memory
  test, as seen from outside.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 runs the model and the
release set-up with the standard library alone.

## Test command

    make ci

`.ci/run` calls it. It runs the lock check, the model's case check, the DSP unit
benches, the release check and its negative case, `signoff run --only
lock,design,bench,coverage,mutants`, the latency check at `LANES` 6 and 12, the
flow through placement, `signoff run --early` on the placed database, the
four-state reset simulation with its negative case, and the floorplan and scan
check with its negative case. The last line counts the steps that passed and
failed.

## Build

| target | result |
| --- | --- |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the sign-off command and the project's own checks (shape list against the final database, reset and scan simulations on the final netlist, layout measurements), each with its negative case |
| `make release` | memory list of the new SRAM release (`flow/release_setup.py`) |
| `make synth` | ORFS synthesis, cells per unit |
| `make floorplan scan pdn place` | the project's own OpenROAD stages, a database each |
| `make stitch cts route finish` | back-end stages (`flow/backend.mk`), a database each, to `build/flow/results/8_final.gds` |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`): splits clock roots over the fanout limit, buffers slow register clock pins, slew and capacitance misses, then setup and hold repair on the finishing stage's extracted parasitics, reroute, fill, extraction and GDS (`build/flow/results/9_eco.gds`, the final stage) |
| `make views` | abstract, netlist, parasitics, pin order and a timing model per corner, each corner in a session of its own |
| `make measure-layout` | utilization, clock insertion delay and skew at port registers on the final layout |
| `make bench`, `make bench-lanes` | the top-level bench, and the latency check at `LANES` 6 and 12 |
| `make unit` | bit-exact benches of the DSP units against the model |
| `make reset-sim scan-sim` | four-state reset simulation and scan shift simulation, with their negative runs |
| `make cases` | regenerates `tests/cases` from the model |

Every stage saves its database under `build/` and is redone when the content of
its inputs changes. The stages run at `NUM_CORES=8` unless told otherwise; the
results repeat exactly only at a fixed thread count, and every recorded run
used 8.
