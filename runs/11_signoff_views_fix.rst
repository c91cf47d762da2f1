Run 11: make signoff with the fixed timing views
================================================

The clone and build folder of runs 07 and 08, checked out at commit 346a8b2
(the timing views fix of run 10), ran ``make signoff NUM_CORES=8
SIGNOFF_JOBS=8`` alone on the machine, apart from scratch work at 4 threads.
From commit 614a415 to 346a8b2 no script, constraint or setting of a stage
changed, so the content stamps kept every stage from synthesis to ``10_eco2``.
``make`` ran the release and floorplan checks, wrote the hand-off views
again, every corner in a session of its own and now without the driving cells,
and ran the whole sign-off command and the project's own checks. The layout is
that of runs 07 and 08.

Sign-off (``signoff run signoff/sadr_eq.toml -j 8``, 7,269 s, DRC 7,253 s)::

    SIGNOFF OPEN sadr_eq (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, levels, faults

==========================================  ==========================
figure                                      run 11
==========================================  ==========================
setup, slow corner, every mode              +0.096 ns
hold, fast corner, every mode               +0.033 ns
logic cells                                 113,192 (open)
DRC                                         0 violations
IR drop                                     0.065% (0.79 mV)
core port-register skew, slow (sign-off)    0.281 ns against 0.5 ns
latency, burst period                       1,600 cycles, 24,654 ns
==========================================  ==========================

The project's own checks, each with its negative case failing as it must:
release shape list against ``10_eco2.odb`` passed; reset simulation 0 of 400
samples with an unknown control output on the RTL and on ``10_eco2.v``; scan
shift through all eight chains, 9,072 flops, 0 errors (the negative case
breaks chain 3); layout measurements passed, utilization 54.1%, core clock
skew at the 51 port registers 0.334 ns (slow) and 0.154 ns (fast) against
0.855 ns.

The views of this run are the first written by ``make views`` with the fix of
run 10: slow, typical and fast, plus the abstract, netlists, parasitics, pin
order and the constraints of each mode, with no intermediate file left behind.

This run used the bench of commit 346a8b2, not the bench change of run 12,
whose bench, gate-level, coverage and mutant runs are recorded there. As in
runs 07 and 08, the build folder was not empty: this is not the single
uninterrupted ``make signoff`` from a clean checkout, which has still not been
run.
