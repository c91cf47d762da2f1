Design review
=============

The plan was read against the requirements for faults that a concrete case can
show: ordinary operation, limits, errors and mode changes, and budgets. Each row
gives the failing case, its severity, the fix now in the specification and the
test or run that covers it. Rows 1 to 9 come from the first reading of the plan,
rows 10 and 11 from a second one, and rows 12 and 13 from a reading of the SRAM
clock chains added to the tree stage (plan, Timing budget).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``bist_mode`` rises during a burst. ``A_BIST_EN`` changes in a cycle with a
       table read or a bank write, which the SRAM datasheet forbids, and the
       march overwrites a locked table.
     - high
     - ``A_BIST_EN`` from a core-clock register; ``A_MEN`` and ``A_BIST_MEN`` low one
       cycle either side of a change; ``A_CLK`` and ``A_BIST_CLK`` on one net; west
       stream dropped and ``out_valid`` low in BIST; core reset and table load
       after every run.
     - bench run ``test=bist`` (entry and exit in mid-burst); the one-cycle pin rule in the bench's model of every macro (``tb/models/sadr_sram_models.sv``), which ``make bench`` and the sign-off's bench, gate-level and mutant runs use; ``bist`` mode timing at the slow, typical and fast corners in the whole sign-off run of run 13
   * - 2
     - A sample reset during the soft-decision packet of an earlier burst cuts the
       packet if ``out_valid`` follows either reset.
     - medium
     - ``out_valid`` follows the core reset alone; a sample reset discards only the
       arriving burst.
     - bench run ``test=sample_reset`` (13 reset phases across a packet)
   * - 3
     - A table write held during training, then a lock write: the held write
       either changes a locked table or is lost unflagged.
     - medium
     - A lock write that arrives while a write is held takes effect after it.
     - bench run ``test=training`` (held write and lock in one training window, read-back and flags)
   * - 4
     - ``scan_en`` held by case analysis in every mode, so the shift-to-capture
       change is never timed and shift paths get no hold repair.
     - medium
     - ``scan_en`` is free in ``shift`` with its 50% input delay and free in the
       flow's constraints.
     - ``shift`` mode timing at both corners in the whole sign-off run of run 04, and the scan shift
       simulation through all eight chains (``make scan-sim``) on the stitched and final databases
   * - 5
     - Status reads every sample cycle while a 45-word packet holds the east
       stream: about 11 answers queue up.
     - low
     - Answers are captured when the read arrives and wait in a queue of 16.
     - bench run ``test=status_flood``
   * - 6
     - The packet needs 32 bits a cycle, but each 256 x 16 buffer gives 16 bits a
       cycle; in burst order word 11 needs more left-half bits than can have been
       read.
     - high
     - Word *k* carries bits 16\ *k* to 16\ *k* + 15 of both halves; the packer reads
       one address of both buffers every cycle.
     - bit-exact check of every packet against the model in every bench run
   * - 7
     - A 32-bit configuration write against a 64-bit table word with masks tied
       high corrupts the other half.
     - medium
     - The low half is staged and the high-half write makes one 64-bit write; a high
       half without a staged low half is dropped and flagged.
     - bench runs ``test=table`` (full load, read-back, halves out of order) and ``test=registers``
   * - 8
     - The core clock pin at the middle of the south edge lands on
       ``u_white_right``, since only a short stretch of the south edge is free of
       macros.
     - low
     - ``core_clk`` and ``core_rst_n`` sit in the free gap west of ``u_white_right``.
     - the floorplan check in CI
   * - 9
     - The unit budgets added up to 32,500, not the 32,000 on which area and
       ``LANES`` rest.
     - low
     - Wrappers cut to 1,000 cells.
     - cell count per unit at the first synthesis, in the run record
   * - 10
     - A sample reset alone while the core waits for the data word of a lock write:
       if the cleared write pointer reaches the core before the reset, the core
       reads a stale FIFO entry as the data word and locks the table.
     - high
     - The write pointer passes through two more core stages than the sample
       reset, so the core blocks reads and clears its parser first.
     - bench run ``test=stale_fifo`` (reset phase and pointer position swept)
   * - 11
     - A configuration read of the table during training has no defined answer:
       the single-port table is busy, and a delayed answer could block the status
       queue for over 1,000 cycles.
     - medium
     - A table read during training is answered at once with data 0 and sets
       ``BUSY``.
     - bench run ``test=training``: table reads in every cycle across the end of
       training, judged against the plan's last cycle of training for the bench's
       ``LANES`` (``make bench-lanes`` at 6 and 12); ``make bench-negative`` runs it
       on RTL whose training stays active one cycle longer, which must fail
   * - 12
     - SRAM clocked 0.5 ns ahead of its launching registers (late against late):
       at the slow corner the hold check takes the launch 5% early and the SRAM
       5% late with almost no common path, and A_DIN holds for up to 1.06 ns, so
       a register-to-pin path still misses by about 0.35 ns (run 18 read
       -0.325 ns before repair); a tap on the clock port's own net was also
       predicted without the port's delay.
     - medium
     - The chain lands 0.9 ns ahead, and a driverless tap takes the arrival at
       its first load.
     - tree stage on run 18's stitched database: -0.260 ns and -0.208 ns of hold
       before repair, 566 hold buffers against 640; the sign-off slack check in
       every mode
   * - 13
     - In scan shift, ``bist_en``, ``bist_hold`` and the wrappers' enable registers
       are scan flops that ``scan_mode`` does not hold, so a shifted pattern can
       change ``A_BIST_EN`` while ``A_MEN`` is high at an SRAM clock edge. The
       Liberty views have no timing arc for ``A_BIST_EN``, so timing cannot show
       it.
     - low
     - ECO 1 (release 1.1): ``A_BIST_EN`` of every macro is ``bist_en & ~scan_mode``,
       one gate behind the ``bist_en`` register. Release 1.0 keeps the finding.
     - the scan shift simulation with capture cycles and the macros' pin rule,
       which fails on release 1.0's final database and passes on the ECO's; the
       bench's memory test in ``scan_mode`` (``+then=bist_scan_mode`` after the
       ``scan_reset`` run), which fails on release 1.0's RTL

ECO 1
-----

The ECO (plan, section "ECO 1 after release 1.0") was read once more against
the requirements and the released design for faults in operation, mode changes
and budgets. Its rows are E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Holding ``A_MEN`` and ``A_BIST_MEN`` low in ``scan_mode``, the first idea,
       breaks functional operation with ``scan_mode`` high and ``scan_en`` low: a
       table write, a core reset and a read-back return stale data, a burst is
       not stored, and the bench's ``scan_reset`` run fails.
     - high
     - Only ``A_BIST_EN`` is gated, which is all the datasheet rule needs. The
       tester changes ``scan_mode`` only with both clocks stopped and both resets
       low, and memory test needs ``scan_mode`` low.
     - bench run ``test=scan_reset`` on the ECO's RTL and both netlists, followed
       by the memory test in ``scan_mode``
   * - E2
     - A scan shift simulation with the kit's macro models, the bench's pin rule
       unarmed and ``scan_en`` high throughout cannot fail on release 1.0.
     - medium
     - The simulation uses the bench's macro models with the rule armed from
       time 0 and a capture cycle after each load, and must fail on release
       1.0's database, naming a macro.
     - the scan shift simulation in ``make signoff``, on both databases
   * - E3
     - With ``scan_mode`` held at 0 in equivalence and release 1.0's synthesis as
       the reference, the patched logic equals 1.0, so a gate wired to the wrong
       port would pass.
     - medium
     - The ECO's sign-off holds only ``scan_en`` and compares against a synthesis
       of the patched RTL.
     - sign-off ``equiv`` and ``rtl`` on the ECO's configuration
   * - E4
     - ``make signoff`` at 4 h 59 min gains a route, a GDS stream and a second
       synthesis in series and overruns 5 hours.
     - medium
     - The patched synthesis runs beside the back end, the ECO routes only the
       nets that it touches, and the budget is 5 h 30 min with the kit's extra
       DRC rules kept.
     - stage times in release 1.1's run record
   * - E5
     - A gate put in front of an SRAM pin leaves the routed diode on the old net,
       and the static ``scan_mode`` net gets no slew repair or report, since it
       is constant in every mode.
     - low
     - Every new net into an SRAM pin has a diode, and every net that the ECO
       adds or loads keeps a fanout of at most 8. The stage reports the slew of
       the ``scan_mode`` nets with their case analysis removed and stops on any
       pin over a slew or capacitance limit.
     - the ECO stage's class counts and slew report in its log

Resets and storage
------------------

The register map, the input stage, the packer, the memory wrappers and the
BIST controller were read for storage that must outlive a reset, or that
another clock domain reads, and for the registers that write it. The other
units were not read for this. Its rows are R1 to R4.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ``TABLE_HI`` write to 0x1C5 is at the coefficient table's pins when
       ``core_rst_n`` falls about 1 ns after the macro's clock edge. The
       register map's port registers are cleared at once, and at the slow
       corner ``A_MEN`` and ``A_WEN`` have met their hold (0.37 to 0.91 ns)
       while ``A_ADDR`` (0.85 to 1.38 ns) and ``A_DIN`` (up to 1.22 ns) have
       not, so a partly cleared word can land at 0x0C5 or 0x045, words loaded
       earlier. No flag is set and the interface says that the table is kept.
     - high
     - The port registers have no asynchronous reset. The enables clear at the
       first ``core_clk`` edge with the reset low, and the address and data
       are held, so the table's pins change only at a clock edge and the word
       in flight is written whole or not at all.
     - the macro models' check that no input of the table changes between
       ``A_CLK`` edges while a write is enabled, with the end of the bench's
       ``table`` run, which resets the core in mid-cycle at 24 delays after a
       ``TABLE_HI`` write and reads back the 31 words at the subset addresses
       of 0x1C5. It fails on release 1.1's RTL
   * - R2
     - ``smp_rst_n`` falls at an ``smp_clk`` edge that writes a FIFO word with
       an odd write pointer. The pointer and the word are cleared at once, and
       a partly cleared word can be written into the slot below, whose word
       the core reads in the two core cycles before it sees the reset, as a
       register write's data or a sample.
     - high
     - The slots are written from a stage of registers without reset (write
       enable, slot index and word), loaded at each ``smp_clk`` edge from the
       pointers' next state, with the room for the arriving word worked out an
       edge ahead.
     - the unit bench of ``sadr_input``: the write port may change only at an
       ``smp_clk`` edge, and with sample and core resets in mid-cycle at 48
       phases every FIFO word that the core reads must be one that was sent,
       whole and in order. The first check fails on release 1.1's RTL
   * - R3
     - The answer queue's full flag was a register set by a push at 15
       waiting answers. The register map decides on an answer one cycle
       before it lands, so two answers in consecutive cycles at 15 waiting
       both enter, the count passes 16, the flag stays low and stale answers
       are sent. It shows in the bench's ``overrun`` run once R2's fix moves
       the words that the overrun drops (count 22, stale headers).
     - medium
     - The flag is the queue count plus the answer being pushed against 16
       plus a pop, so the answer in flight counts against the room.
     - bench run ``test=overrun``, which fails with R2's fix and the old flag.
       A case at the specified clock rates was not built
   * - R4
     - The shift-mode constraints create both clocks with one waveform and
       keep the crossing hold exceptions, whose reason (a Gray pointer changes
       one bit at a time) does not hold in a capture, where the pointers hold
       scanned values. With the insertion delays of the integration notes a
       sample flop launches 1 to 2.2 ns before the core flop that captures it,
       so hold fails if both clocks rise together.
     - medium
     - The integration notes set the capture order (``smp_clk`` a quarter
       period after ``core_clk``), and the exceptions give that order as
       their reason.
     - the scan shift simulation, which runs that order. No check times hold
       between the clocks in shift mode

``bist_hold`` and the register behind ``A_BIST_EN`` are still cleared at once
by a core reset. They gate only the table's enables, and with the address and
data held a reset can at most make or drop the word in flight. The working
memories (sample banks, whitening buffers and survivor memories) are still
written from registers that a core reset clears at once, so a write that the
reset cuts short can garble a word of theirs. Each is written again before it
is read after a core reset, so the macro models do not judge them.
