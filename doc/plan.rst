Sadr-EQ plan
============

Sadr-EQ is the GMR-2 burst equalizer with single-antenna interference
cancellation of the handheld satellite phone baseband. It takes one burst of 640
samples (160 pi/4-QPSK symbols at four samples per symbol), estimates the
channel and a two-branch whitening filter from the 26-symbol midamble at eight
timing hypotheses, and runs two 8-state reduced-state sequence estimators
outward from the midamble. The 232 soft decisions of a burst leave on the east
stream exactly 1,600 core cycles after its last sample enters the core domain.

The block is one level, ``sadr_eq``, hardened flat in IHP SG13G2 at 117 MHz with
seven single-port SRAM macros. Ports, packets and registers are specified in the
interface document. This document gives the signal processing to the bit, the
burst schedule to the cycle, and the clocking, floorplan and budgets.

Burst format
------------

Symbol *k* (0 to 159) of a burst occupies samples 4\ *k* to 4\ *k* + 3. The
midamble is symbols 67 to 92 (midamble symbol *q* is burst symbol 67 + *q*).
The left half is symbols 66 down to 3 and the right half symbols 93 up to 156,
64 symbols each, indexed *j* = 0 to 63 outward from the midamble. In each half
symbols *j* = 0 to 57 carry data and *j* = 58 to 63 are tail symbols.

A symbol is a 2-bit value *d*, sent as *s(d)* = *a* + *jb* with *a* = 1 - 2\ *d*\[1]
and *b* = 1 - 2\ *d*\[0] (Gray mapping, amplitude one per axis). The transmitter
rotates symbol *k* by *k* pi/4. The subset bit of a symbol is
*d*\[1] XOR *d*\[0]; the two subsets are antipodal pairs.

Notation
--------

All arithmetic is on two's complement integers. ``x >>> n`` is the arithmetic
right shift (rounding toward minus infinity). ``sat_n(x)`` clamps to
[-2^(n-1), 2^(n-1) - 1]. ``bitlen(x)`` is the number of bits of a non-negative
integer (0 for 0). A complex value is a pair of integers, and each function of a
complex value acts on both parts.

Derotation
----------

Sample *n* of a burst (0 to 639) with in-phase part *I* and quadrature part *Q*
belongs to symbol *k* = *n* >> 2 and is rotated by -(*k* mod 8) pi/4.

- A quarter turn maps (*I*, *Q*) to (*Q*, ``sat_16``\(-*I*)).
- For an odd rotation *r*: *u* = *I* + *Q*, *v* = *Q* - *I*, then
  (*I*, *Q*) = (``sat_16(c(u))``, ``sat_16(c(v))``) with
  *c(x)* = (*x* >>> 1) + (*x* >>> 3) + (*x* >>> 4) + (*x* >>> 6) + (*x* >>> 8),
  which is 0.70703 *x* by shift and add. (*r* - 1) / 2 quarter turns follow.
- For an even rotation *r*: *r* / 2 quarter turns.

The derotated burst is stored two samples a word: sample bank word *w* (0 to 319)
holds sample 2\ *w* in bits 63:32 (I in 63:48, Q in 47:32) and sample 2\ *w* + 1
in bits 31:0.

Training
--------

Timing hypothesis *tau* (0 to 7) reads sample bank word 2\ *k* + *tau* for symbol
*k*. Its two samples are the two branches: branch 0 is the sample in bits 63:32
and branch 1 the one in bits 31:0. Hypotheses are half a symbol apart and
branches a quarter symbol apart.

The observations are symbols 71 to 88 (*n* = 0 to 17), which for every
hypothesis see only midamble symbols through a 5-symbol channel:
*y_b*\[*n*] is branch *b* of word 2(71 + *n*) + *tau*. The regressor is midamble
symbol *m*\[*n* + 4 - *i*] for tap *i* (0 to 4).

For training sequence code *t* the table holds the least-squares pseudo-inverse
*P* = (*M*\ :sup:`H` *M*)\ :sup:`-1` *M*\ :sup:`H` of the 18 x 5 regressor matrix,
scaled by 2^16 and rounded to 16-bit complex values, and the midamble:

========================  ======================================================
table word                contents
========================  ======================================================
64\ *t* + 3\ *n* + *e*    *n* = 0 to 17, *e* = 0 to 2: *P*\[2\ *e*]\[*n*] in bits 63:32,
                          *P*\[2\ *e* + 1]\[*n*] in bits 31:0 (zero for *e* = 2);
                          real part in the upper 16 bits of each half
64\ *t* + 60              midamble symbol *q* in bits 2\ *q* + 1 : 2\ *q*, *q* = 0 to 25
other words               not read
========================  ======================================================

For each hypothesis *tau*, branch *b* and tap *i*:

- channel tap *h* = ``sat_16``\((sum over *n* of *P*\[*i*]\[*n*] *y_b*\[*n*]) >>> 16),
  the complex products taken as four real products;
- correlation *c* = ``sat_16``\((sum over *n* of conj(*s*\(*m*\[*n* + 4 - *i*])) *y_b*\[*n*]) >>> 6),
  by additions only;
- *Q_b* = sum over *i* of (Re *c* Re *h* + Im *c* Im *h*).

For each hypothesis and branch, *S_b* = sum over *n* of \|*y_b*\[*n*]\|^2, and for
each hypothesis *X* = sum over *n* of *y_0*\[*n*] conj(*y_1*\[*n*]).
The residual energy of the hypothesis is
*E* = sum over *b* of (*S_b* - (*Q_b* << 6)), which equals the least-squares
residual up to the scaling of *P*. The hypothesis with the least *E* is kept
(*tau**), the lower one on a tie.

For *tau** the branch-1 residual power and the residual cross-correlation are

- *R11* = *S_1* - (*Q_1* << 6),
- *R01* = *X* - ((sum over *i* of conj(*c_1*\[*i*]) *h_0*\[*i*]) << 6),

and the whitening weights are *w11* = *R11* >>> *sh* and *w01* = *R01* >>> *sh*,
with *sh* = max(0, ``bitlen``\(\|*R11*\| OR \|Re *R01*\| OR \|Im *R01*\|) - 11), so
that each weight fits 12 bits.

Work and lanes
~~~~~~~~~~~~~~

The work of one hypothesis is 12 jobs of 18 observations and 4 real products per
observation: ten tap jobs (*h* and *c* of one branch and tap) and two energy jobs
(*S_0* and *S_1* in one, *X* in the other). The 96 jobs of a burst, 6,912
multiply-accumulates, are dealt in hypothesis order to ``LANES`` real MAC lanes,
one job a lane per round of 72 cycles. A reduction unit with two multipliers
forms *Q* and *E* from each round's results while the next round runs, keeps
the taps of the best hypothesis, and forms the weights after the last round.

The training stage lasts 72 ceil(96 / ``LANES``) + 64 cycles: window preload,
rounds, the last round's reduction, *R01* and the weight shift.

=========  ======  ==========  ========  ===============
``LANES``  rounds  stage       ends at   slack to 1,232
=========  ======  ==========  ========  ===============
6          16      1,216       1,224     8
8          12      928         936       296
12         8       640         648       584
=========  ======  ==========  ========  ===============

``LANES`` below 6 would end after the whitening filter starts.

Whitening filter
----------------

The whitening filter combines the two branches of *tau**:
*z_k* = ``sat_12``\((*w11* *y_0,k* - *w01* *y_1,k*) >>> *A*), where *y_b,k* is branch
*b* of sample bank word 2\ *k* + *tau** (zero beyond word 319). The combined
channel is *g_full,i* = *w11* *h_0*\[*i*] - *w01* *h_1*\[*i*] with *h* of *tau**, and
*A* = max(0, ``bitlen``\(OR of \|Re *g_full,i*\| and \|Im *g_full,i*\| over *i*) - 9), so
that *g_i* = *g_full,i* >>> *A* fits 10 bits.

A matched filter and the channel autocorrelation follow, on one scale:

- *mf_k* = sum over *i* = 0..4 of conj(*g_i*) *z*\ :sub:`k+i`,
- *rho_full,l* = sum over *i* = 0..4-*l* of conj(*g_i*) *g*\ :sub:`i+l`, *l* = 0 to 4,
- *B* = max(0, ``bitlen``\(Re *rho_full,0*) - 6),
- *x_k* = ``sat_8``\(*mf_k* >>> *B*) and *rho_l* = ``sat_8``\(*rho_full,l* >>> *B*), *l* = 1 to 4.

*x_k* of the left half is written to address *j* of ``u_white_left`` and of the
right half to address *j* of ``u_white_right``, real part in bits 15:8 and
imaginary part in bits 7:0. The filter first runs the tap pairs through the
combining datapath to find *A* and *g*, then *g* through the matched filter to
give *rho*, then symbols 3 to 70 and 93 to 160.

Sequence estimators
-------------------

Both estimators use the Ungerboeck branch metric, which needs only additions
once *x* and *rho* are known:

    *BM* = Re(conj(*s*\(*d_j*)) (*x_j* - sum over *l* = 1..4 of *rho_l* *s*\(*d*\ :sub:`j-l`)))

where *j* counts in processing order. The right estimator runs forward in time
with *rho_l*; the left one runs backward in time, for which the same metric holds
with conj(*rho_l*). The path metric is maximized.

State. State *p* = 4\ *e* + *d* holds the newest symbol *d* and the subset bit *e*
of the symbol before it, 8 states. Its predecessors are the 4 states whose
symbol has subset bit *e*, taken in order of that symbol, then of their own
subset bit (candidate 0 to 3). The symbols further back come from each state's
survivor: every state keeps the two symbols before its newest one.

Per-survivor metrics. In each step, for every state *P* and each of its four
predecessors *Q*, the estimator forms
*W* = *x*\ :sub:`j+1` - *rho_1* *s*\(*d_P*) - *rho_2* *s*\(*d_Q*) - *rho_3* *s*\(*Q* older 1) - *rho_4* *s*\(*Q* older 2),
and *U* = Re *W* + Im *W*, *V* = Re *W* - Im *W*. When the step selects *Q* for *P*,
it keeps that *U* and *V*, so that the next step's branch metrics out of *P* are
+U, +V, -V and -U for symbols 0 to 3, with no arithmetic left but the add.
This is the per-survivor tail term of the estimator: taps 2 to 4 act through
the survivor, selected with the state.

Add-compare-select. Path metrics are 16 bits and wrap. Candidate *c* of state *N*
is *PM_P* + *BM_P*\(*d_N*). Candidates 0 and 1 and candidates 2 and 3 are
compared, then the two winners; a candidate wins only if its wrapped difference
is positive, so the lower candidate wins a tie. The reliability is
min(31, *D* >>> 3), where *D* is the winner's path metric minus the loser's in
the final compare, wrapped to 16 bits.
The survivor memory word *j* holds, for state *p*, the predecessor state in bits
8\ *p* + 7 : 8\ *p* + 5 and the reliability in bits 8\ *p* + 4 : 8\ *p*.

Start. The four symbols before *j* = 0 in processing order are midamble symbols:
*m*\[0], *m*\[1], *m*\[2], *m*\[3] for the left half and *m*\[25], *m*\[24],
*m*\[23], *m*\[22] for the right half, newest first. The state they give has path
metric 0 and every other state -4096. Every state starts with the two older
known symbols as its survivor, and *W* for *j* = 0 is formed from each state's own
symbol and the three known older symbols.

Traceback. After symbol 63 the state with the greatest path metric (wrapped
compares, in pairs 0-1, 2-3, 4-5, 6-7, then winners, lower on a tie) is traced
back through the survivor memory. Data symbol *j* (0 to 57) on that path, with
symbol *d* and reliability *r*, gives soft decisions 2\ *j* (bit *d*\[1]) and
2\ *j* + 1 (bit *d*\[0]), each +*r* for a 0 bit and -*r* for a 1 bit. Each half's
string of 704 bits is written to addresses 128 to 171 of its 256 x 16 buffer,
word *k* holding string bits 16\ *k* + 15 to 16\ *k*.

Burst schedule
--------------

Cycle *c* is the core clock edge *R* + *c*, where *R* reads the burst's last sample
from the crossing FIFO. The sequencer starts every stage at a fixed cycle, so
the output time does not depend on ``LANES``.

==========================================  ======  ==================  =============
stage                                       start   length              end
==========================================  ======  ==================  =============
derotate, store last word, swap banks       0       8                   8
training, 8 hypotheses, weights             8       72 ceil(96/L) + 64  1,224 at L=6
whitening filter, both halves               1,232   168                 1,400
estimators, 64 symbols each                 1,400   72                  1,472
traceback, soft decisions into buffers      1,472   72                  1,544
output packet (header and 44 words)         1,556   45                  1,600
==========================================  ======  ==================  =============

The whitening filter takes 24 cycles more than a plain pass over the 136
symbols, because it computes the combined channel and its autocorrelation in its
own datapath before the samples. The header leaves at 1,556 and word *k* at
1,557 + *k*.

Units
-----

======================  ==========================  ========  =======  ==========================================
unit                    module                      first     planned  contents
                                                    estimate  cells
======================  ==========================  ========  =======  ==========================================
input stage             ``sadr_input``              1,400     3,500    input registers, 8-word crossing FIFO with
                                                                       Gray pointers, packet split, derotation
sample buffer           ``sadr_sample_buffer``      500       1,000    two 512 x 64 banks, ping-pong, bank-select
                                                                       mux and data register
training array          ``sadr_training``           9,000     31,100   ``LANES`` MAC lanes (6), reduction, weights
whitening filter        ``sadr_whitening``          2,600     27,100   combining datapath, matched filter
estimator (two copies)  ``sadr_rsse``               6,500     21,150   per-survivor metrics, ACS, traceback
                                                    each      each
output packer           ``sadr_packer``             1,400     4,300    fixed schedule, status queue of 16
register map            ``sadr_regmap``             1,200     2,100    registers, flags, lock, table access
burst sequencer         ``sadr_sequencer``          300       200      cycle counter, stage start strobes
memory BIST             ``sadr_mbist``              1,600     300      March C- controller
wrappers                ``sadr_sram_*``,            1,000     1,400    macros, local BIST stages, clock gates,
                        ``sadr_clock_gate``,                           synchronizers
                        ``sadr_sync``
total                   ``sadr_eq``                 32,000    113,000
======================  ==========================  ========  =======  ==========================================

The first estimates assumed 8 training lanes and adder cells in the library.
SG13G2 has no adder cell, so every sum is built from XOR, AND-OR and majority
gates, and the fixed schedule gives the whitening filter one symbol a cycle, so
all 20 of its products are computed in parallel. Every unit that computes came
out 3 to 10 times its first estimate. The planned cells are therefore those of
the first synthesis at ``LANES`` = 6 (113,243 cells, run 02 in the run record),
rounded to hundreds, and nothing was cut or added for size. The sign-off size
check counts 113,192 of them as logic cells in run 13 and holds them to 1.5
times the planned 113,000.

Clocks, resets and modes
------------------------

============  ============  ============================================  =======================
clock         port          period                                        domain
============  ============  ============================================  =======================
core clock    ``core_clk``  8.547 ns (117 MHz, 9 x the 13 MHz reference)  all but the FIFO write side
sample clock  ``smp_clk``   38.462 ns (26 MHz)                            input registers, FIFO
                                                                          write side
============  ============  ============================================  =======================

The clocks are asynchronous. Three signals cross: the FIFO write pointer (Gray
coded, into the core domain through four stages), the FIFO read pointer (Gray,
into the sample domain through two stages) and each reset (two stages into the
other domain). The FIFO words themselves are read only once the synchronized
write pointer shows them.

An asynchronous reset changes storage that must outlive it only at a clock
edge. The FIFO slots are written from a stage of registers without reset
(write enable, slot index and word), loaded at each ``smp_clk`` edge from the
pointers' next state, because the core still reads FIFO words for two core
cycles after ``smp_rst_n`` falls. The room for an arriving word is worked out
one edge ahead from the same pointers. Likewise the register map's table port
registers have no asynchronous reset: the enables clear at the first
``core_clk`` edge with the core reset low, and the address and data are held,
so a table write in flight is made whole or not at all.

The write pointer takes two stages more than the sample reset so that, when
``smp_rst_n`` clears the write pointer, the core has blocked its reads and
cleared its packet parser before the cleared pointer arrives. Without this a
cleared pointer could arrive first and the core would read stale words.

=======  =======================================  ====================================================
mode     clocks                                   case analysis
=======  =======================================  ====================================================
func     both at their periods                    ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
shift    both clock ports at 40 ns (25 MHz)       ``scan_mode`` 1, ``bist_mode`` 0, ``scan_en`` free
bist     core 8.547 ns, sample 38.462 ns          ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
=======  =======================================  ====================================================

Clock uncertainty is 0.26 ns for setup and 0.05 ns for hold in every mode. Setup
is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% derates early and late.

Test
----

Every flip-flop is a scan flip-flop. Eight chains shift at 25 MHz, chains 0 to 6
on the core clock and chain 7 on the sample clock, so no chain changes clock.
Chains are stitched by placement, and none ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind ``sadr_clock_gate``, with the test
enable on ``scan_en``. The training lanes, the whitening filter, each estimator
and the BIST controller are gated when idle.

The memory BIST controller in ``sadr_mbist`` runs March C- (ten operations a
word) on every macro through its BIST pins at the core clock, all seven macros at
once, each wrapper ignoring addresses beyond its depth. A local stage in each
wrapper expands the data bit to the whole word and compares the read data one
cycle later. ``A_BIST_EN`` comes from a core-clock register, and every ``A_MEN``
and ``A_BIST_MEN`` is low for one cycle before and after it changes. ``A_CLK``
and ``A_BIST_CLK`` are on one clock net. The march is 5,120 operations, and
with two cycles to detect ``bist_start``, one to start and seven to drain the
last read into the fail bits the test takes 5,130 cycles, counted as in the
interface document (section "Memory test").

Timing budget
-------------

The period is 8.547 ns. With 0.26 ns of uncertainty and the 5% late derate, a
register-to-register path has about 7.6 ns for clock-to-output, logic and setup.

- Sample read: address register, 512 x 64 access (6.42 ns at the slow corner,
  6.74 ns derated), bank-select mux and data register. About 0.8 ns is left for
  wire and clock skew, so the two banks face each other across an 80 um channel
  and the mux and data register sit between their pins.
- Coefficient read: the data register sits at the table's pins, and a second
  stage, one register for every two lanes, drives the lanes. The sample word is
  broadcast the same way, so no register drives more than two lanes.
- Add-compare-select: path metric register, add of the registered branch
  metric, two levels of compare, select, and back. All branch metric candidates
  are formed one step ahead. Path metrics wrap, so the loop has no
  normalization.
- SRAM clocks: an SRAM holds its inputs 0.91 to 1.06 ns past its clock at the
  slow corner, more than a register's clock-to-output (0.35 ns), so each SRAM
  is clocked through a repeater chain of its own about 0.9 ns ahead of the
  registers that launch its inputs (late arrival against late arrival; the
  hold check's derates take about 0.25 ns of it back). Its read data leave
  correspondingly earlier, so the sample read gains the lead less the clock
  pessimism no longer removed, and its inputs' setup keeps about 6 ns.
- West inputs have 45% of the sample period (17.3 ns) outside and are
  registered at the pin, leaving 21 ns inside. East outputs have 3.4 ns outside
  and 5.1 ns inside, from registers beside the east pins.

Floorplan
---------

=====================  ===========  ===============  ==========
macro                  kit shape    size (um)        count
=====================  ===========  ===============  ==========
sample banks, table    512 x 64     784.48 x 191.34  3
whitening buffers      256 x 16     236.80 x 118.78  2
survivor memories      64 x 64      784.48 x 64.36   2
=====================  ===========  ===============  ==========

The macros cover 0.608 mm2. The outline follows from the synthesized area at 52%
starting utilization (cells and macros of the netlist over the core), at 2:1
with the long side east-west. It is fixed at RTL freeze:

========================================  ==========================
synthesized cells (with scan flops)       1.392 mm2
macros                                    0.608 mm2
core at 52%                               2,773.92 x 1,387.26 um
die (10.08 um and 11.34 um margins)       2,794.08 x 1,409.94 um
========================================  ==========================

The figures are those of the floorplan stage at ``LANES`` = 6 (run 04 in the run
record), on the RTL frozen for the first full pass. The floorplan stage now
takes this core and die as fixed figures, prints the starting utilization that
the netlist gives them, and stops when it lies outside 51% to 53%. The die area
is 3,939,484 um2.

======================================  ====================================================  ===========
block                                   place                                                 orientation
======================================  ====================================================  ===========
``u_sample_bank0``                      north-west corner, against the north edge             pins south
``u_sample_bank1``                      below bank 0, 80 um channel between the pin edges     pins north
``u_coef_table``                        south-west corner, against the south edge             pins north
input, register map                     west band between bank 1 and the table
training array                          west band and the middle, east of the banks
``u_white_left``                        north edge, against the halo of ``u_survivor_left``
``u_white_right``                       south edge, against the halo of ``u_survivor_right``
whitening filter                        middle, between the two 256 x 16 buffers
``u_survivor_left``                     north-east corner
``u_survivor_right`` south-east corner
estimators                              below and above their survivor memories
output packer                           east middle, beside the east pins
======================================  ====================================================  ===========

Data flows west to east through the middle band, and no signal has to cross a
512 x 64 strip, since the sample read leaves the bank channel at its east end and
the table faces the lanes. Macro halos are 20 um. West pins lie between bank 1
and the table, east pins in the middle of the east edge, and south pins (clock,
reset, scan and BIST) in the gap between the halos of ``u_coef_table`` and
``u_white_right``. The north edge has no pins.

Signals route on Metal1 to Metal5. The grid uses Metal1 rails joined directly
to TopMetal1 straps north-south (4 um wide at a 75.6 um pitch), which are the
block's supply pins, and Metal5 straps east-west (2 um at a 20 um pitch) over
each SRAM, which cross its supply pins on Metal4 and join the TopMetal1 straps.
Metal5 straps over the standard cells would run parallel to the Metal1 rails and
join nothing there, so the grid has none. TopMetal2 is left to the chip. The
static IR drop is at most 3% per rail.

The synthesized design matches the planned cells of the unit table: 113,243
cells at ``LANES`` = 6 (run 02 in the run record), 2,221,000 um2 of cells after
placement, and a core of 2,773.9 x 1,387.3 um at 52% starting utilization.
Synthesis keeps every module as a level of hierarchy. Dissolving the modules
inside the units saves up to 19,000 cells, but it lets synthesis share the
estimator's parallel subtracts and fold the multipliers' carry-select adders,
and the clock is then missed by about 0.55 ns at global route (run 09).

ECO 1
-----

Release 1.1 changes release 1.0 in one place. ``A_BIST_EN`` of every macro is
``bist_en & ~scan_mode``, so it is low and cannot change while ``scan_mode`` is
high, in shift and in capture. ``A_MEN``, ``A_BIST_MEN`` and their timing are
untouched, so with ``scan_mode`` high and ``scan_en`` low the block still works
as in functional mode, and shift still writes the macros at random.
``A_BIST_EN`` has no timing arc and ``scan_mode`` is held by case analysis in
every mode, so the change adds no timed path.

Release 1.0's RTL, bench and flow scripts are kept, and ``make`` still rebuilds
its final database. The RTL and test changes are patches in ``eco/``, applied
by ``make eco1-src`` to a copy in the build folder. The ECO stage
(``eco/eco1.tcl``) works on release 1.0's ``9_eco.odb``. It finds the
``A_BIST_EN`` pins and the register behind them by query and puts one
``sg13g2_and2_2`` behind the register, ahead of the buffers that lead to the
macros. Its second input is the inverse of ``scan_mode`` that the core reset
synchronizer's bypass already makes, from the nearest inverter on the
``scan_mode`` port buffer's net, whose fanout then rises from 1 to 2. An
and-not gate (``sg13g2_nor2b_2``) on the ``scan_mode`` net would need no inverse,
but its pull-up is too weak for the tree that the register drove (0.16 pF),
and it gave 1.44 ns of slew at the coefficient table's pin against its 1 ns
limit in a first trial. The new net takes the coefficient table's pin and
its diode, so no new diode is needed. The gate goes into the free site
nearest the register over which no other net has Metal1 or Metal2, no start
cell moves, and only the three touched nets (``bist_en``, the inverse's net
and the gate's output) are routed again.

The detailed router works over the whole design and, left to itself, also
rewires neighbours of the nets that it routes: 233 other nets in run 21. So
the three nets are routed in a session of their own
(``eco/eco1_route.tcl``), read from the edited DEF, in which every other
signal net is special and its wires are special wires: the routers route
around them and change none. Only the three nets' wiring leaves that session;
``eco/eco1_final.tcl`` copies it into the edited database (a database read
back from the DEF would lose the netlist's hierarchy), checks each net's wire
length against the routed one, and fills, extracts and reports.

=====================  ==========
ECO figure             planned
=====================  ==========
cells added            1
nets rerouted          3
start cells moved      0
=====================  ==========

The ECO has its own sign-off configuration with the block's limits, a
synthesis of the patched RTL as the reference for equivalence, and
``[frozen]`` on ports, pins, pin order, outline, clock tree and placement
against release 1.0's database.
