Sadr-EQ interface
=================

Sadr-EQ takes GMR-2 bursts and configuration packets on the west stream, in the
26 MHz sample clock domain, and returns one soft-decision packet per burst and
one status packet per configuration read on the east stream, in the 117 MHz core
clock domain. This document gives everything that can be seen at the ports and
registers. The bit-exact arithmetic between a burst and its soft decisions is in
the plan (section "Signal processing") and in the reference model.

Ports
-----

=================  =====  =====  =========  ==========================================
port               dir    width  clock      function
=================  =====  =====  =========  ==========================================
``smp_clk``        in     1      --         sample clock, 38.462 ns
``smp_rst_n``      in     1      async      sample-domain reset, active low
``in_valid``       in     1      smp_clk    word on ``in_data`` is valid
``in_sop``         in     1      smp_clk    word is a packet header
``in_data``        in     32     smp_clk    header or payload word
``core_clk``       in     1      --         core clock, 8.547 ns
``core_rst_n``     in     1      async      core-domain reset, active low
``out_valid``      out    1      core_clk   word on ``out_data`` is valid
``out_sop``        out    1      core_clk   word is a packet header
``out_data``       out    32     core_clk   header or payload word
``out_irq``        out    1      core_clk   an enabled error flag is set
``scan_en``        in     1      scan       scan shift enable, clock gate test enable
``scan_mode``      in     1      static     scan test mode, bypasses reset synchronizers
``scan_in``        in     8      scan       scan chain inputs
``scan_out``       out    8      scan       scan chain outputs (low until scan is stitched)
``bist_mode``      in     1      core_clk   memory test mode
``bist_start``     in     1      core_clk   starts the march test on a rising level
``bist_done``      out    1      core_clk   march test finished
``bist_fail``      out    7      core_clk   one sticky fail bit per macro
=================  =====  =====  =========  ==========================================

Every input except the clocks, the resets and ``scan_mode`` is registered at the
clock edge that receives it, and every output comes from a register. Both
streams are valid-only and have no back-pressure.

West stream
-----------

A word is taken at a rising edge of ``smp_clk`` at which ``in_valid`` is high. A
packet starts with a header word, marked by ``in_sop``. Payload words have
``in_sop`` low.

Header word:

=======  =========================================================
bits     field
=======  =========================================================
31:28    kind: 1 burst, 2 configuration write, 3 configuration read
27:24    zero
23:16    tag, returned in the answer's header
15:8     zero
7:0      burst: training sequence code in bits 2:0, bits 7:3 ignored;
         configuration: register address
=======  =========================================================

A burst packet is a header and exactly 640 sample words. A sample word holds the
in-phase part in bits 31:16 and the quadrature part in bits 15:0, both signed,
at four samples per symbol. A configuration write is a header and one data
word. A configuration read is a header alone.

Malformed traffic:

- A header that arrives before a burst has its 640 words discards the partial
  burst and sets ``LENGTH``. The new header is taken.
- Payload words after the 640th sample, after the data word of a write, or after
  a read header are dropped and set ``LENGTH``, one flag for the run of words.
- A header that arrives in place of a write's data word drops the write and sets
  ``LENGTH``. The new header is taken.
- A header of another kind is dropped with its payload and sets ``REQUEST``.
- Payload words with no header since reset are dropped silently.

East stream
-----------

A packet starts with a header word marked by ``out_sop``. Words of one packet
are sent in consecutive cycles. ``out_valid`` may stay high from one packet into
the next.

Soft-decision packet: a header and 44 data words.

=======  ====================================================
bits     header field
=======  ====================================================
31:28    kind 1
23:16    tag of the burst
10:8     chosen timing hypothesis
2:0      training sequence code of the burst
other    zero
=======  ====================================================

Data word *k* (0 to 43) carries bits 16\ *k* to 16\ *k* + 15 of the left half's
soft-decision string in bits 31:16 and the same bits of the right half's string
in bits 15:0. Each half's string holds 116 soft decisions of 6 bits, soft
decision *q* in string bits 6\ *q* + 5 to 6\ *q* (two's complement, -31 to +31,
positive for a 0 bit). String bits 696 to 703 are zero. Soft decisions 2\ *j*
and 2\ *j* + 1 are the first and second bit of data symbol *j* of the half,
counted outward from the midamble.

Status packet: a header and one data word.

=======  ====================================================
bits     header field
=======  ====================================================
31:28    kind 3
23:16    tag of the read
7:0      register address
other    zero
=======  ====================================================

The data word is the register's value after the core edge at which the read
was taken from the crossing FIFO, before any change made at the next edge. A
read header that ends a partial packet therefore answers ``ERROR`` without the
``LENGTH`` flag that it sets.

Scheduling. Soft-decision packets go out at fixed times (see Latency). Status
packets wait in a queue of 16 answers, in the order of their reads, and one is
sent whenever the stream is free for two cycles before the next soft-decision
packet. On a free stream the header is loaded into the output register 3 core
edges after the edge at which its read was taken from the crossing FIFO (5 for
a ``TABLE_LO`` or ``TABLE_HI`` read outside training, one more when a held table
write is made first), and waiting answers leave back to back. A read that finds
the queue full is not answered and sets ``STATUS``.

Latency
-------

Let *W* be the rising edge of ``smp_clk`` at which the last sample word of a
burst is taken, and *R* the fifth rising edge of ``core_clk`` after the next
``smp_clk`` rising edge. *R* is the edge at which the last sample is read from
the crossing FIFO, cycle 0 of the burst's schedule. The soft-decision header is
sent from the output register loaded at edge *R* + 1556 and data word *k* from
the register loaded at *R* + 1557 + *k*, so that the last soft decision leaves at
*R* + 1600 for every burst, every training sequence and every ``LANES`` setting.

Every west word is read from the crossing FIFO at the edge so defined from its
own *W*. A register write or a flag that the word sets takes effect at the next
core edge, and ``out_irq`` follows one edge later (see Registers). ``FIFO`` is
set at the edge so defined for the dropped word itself, and ``STATUS`` for a
table read outside training when the table answers.

The edges of the two clocks must never coincide for this count to be exact. A
burst needs at least 641 sample cycles (2,884 core cycles) to arrive, and is
processed while the next burst is written, so back-to-back bursts at the full
input rate give one soft-decision packet every 641 sample cycles.

Registers
---------

Registers are 32 bits wide and addressed by word (header bits 7:0). Unlisted
addresses read as zero, ignore writes and set ``REQUEST``. Writes to read-only
registers are ignored and set no flag. Unused bits read as zero.

=======  ==============  ======  ==========================================================
address  name            access  function
=======  ==============  ======  ==========================================================
0x00     ``ID``          RO      0x5AD2_0001
0x01     ``STATUS``      RO      bit 0 lock, bit 1 table write held, bit 2 training active,
                                 bits 10:8 last chosen timing hypothesis (loaded one core
                                 edge after bit 2 falls at the end of training), bits 31:16
                                 bursts sent since reset
0x02     ``ERROR``       W1C     error flags, below
0x03     ``IRQ_ENABLE``  RW      bits 7:0, enable of each error flag onto ``out_irq``
0x04     ``LOCK``        W1S     bit 0: writing 1 freezes the coefficient table until a
                                 core reset; writing 0 has no effect; reads the lock
0x05     ``TABLE_ADDR``  RW      bits 8:0, table word address
0x06     ``TABLE_LO``    RW      write: stages bits 31:0 of a table word;
                                 read: bits 31:0 of the table word at ``TABLE_ADDR``
0x07     ``TABLE_HI``    RW      write: writes {data, staged low half} to the table word at
                                 ``TABLE_ADDR`` and increments ``TABLE_ADDR``;
                                 read: bits 63:32 of the table word at ``TABLE_ADDR``
=======  ==============  ======  ==========================================================

Error flags (``ERROR`` bits, each set by its event and cleared by writing 1):

===  ============  ==========================================================
bit  name          set when
===  ============  ==========================================================
0    ``FIFO``      a west word found the crossing FIFO full and was dropped
1    ``LENGTH``    a packet had the wrong length (see West stream)
2    ``HELD``      a table write arrived while another was held; it is dropped
3    ``LOCKED``    a table write arrived after the lock bit was set; it is dropped
4    ``STATUS``    a read found the status queue full; it is not answered
5    ``BUSY``      a table read arrived during training; it is answered with 0
6    ``ORDER``     a ``TABLE_HI`` write had no staged low half; it is dropped
7    ``REQUEST``   a header of an unknown kind, or an unlisted address
===  ============  ==========================================================

``out_irq`` is high while ``ERROR & IRQ_ENABLE`` is not zero, one cycle after the
registers change. A flag set in the same cycle as a write of 1 to it stays set.

Coefficient table
-----------------

The table is a 512 x 64 memory with 64 words for each training sequence code
*t*, at addresses 64\ *t* to 64\ *t* + 63. Its layout is given in the plan
(section "Training"). A table word is written as a ``TABLE_LO`` write, which
stages the low half and sets the staged flag, then a ``TABLE_HI`` write, which
makes one 64-bit write and clears the flag. A ``TABLE_HI`` write without a
staged low half is dropped and sets ``ORDER``. A dropped ``TABLE_HI`` write
leaves the staged half and ``TABLE_ADDR`` as they were and sets one flag, the
first that applies of ``LOCKED``, ``ORDER`` and ``HELD``. ``TABLE_ADDR`` increments on
every accepted ``TABLE_HI`` write, wrapping from 511 to 0.

Requests that meet on the table:

- Training reads the table from cycle 8 of a burst's schedule until its end (the
  training stage in the plan). A table write that is accepted in that time is
  held in one register and written in the cycle after training ends. A second
  table write while one is held is dropped and sets ``HELD``.
- A table read (``TABLE_LO`` or ``TABLE_HI``) in that time is answered at once
  with data 0 and sets ``BUSY``. A read outside training returns the table word
  as it is after every earlier accepted write, a held write included.
- A ``LOCK`` write while a table write is held takes effect after the held write
  has been made, so that the held write is not lost. ``STATUS`` bit 0 reads 1
  from the ``LOCK`` write on.
- A table write after the lock bit is set is dropped and sets ``LOCKED``, also
  while an earlier held write is still waiting.
- ``TABLE_LO`` stages and ``TABLE_ADDR`` writes are taken at any time, training or
  not, and are not blocked by the lock.

Resets
------

``core_rst_n`` and ``smp_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each reset must stay low
for at least 4 cycles of ``smp_clk``, the slower clock. In ``scan_mode`` both
synchronizers are bypassed by the reset ports. A reset clears its domain
without a clock edge, so a tester may hold a clock while its reset is low.

============================  ==========================================================
event                         effect
============================  ==========================================================
``core_rst_n`` low            every core register is cleared: processing, registers,
                              error flags, lock, status queue. ``out_valid`` is low.
                              The sample domain sees the reset at once and drops west
                              words until it sees the release. The coefficient table
                              keeps its contents. A table write in flight when the
                              port falls is made whole or not at all.
``smp_rst_n`` low             west words are dropped. Words that the core reads from
                              the crossing FIFO at the first two core edges after the
                              port falls (three when the fall meets the setup window of
                              the core's synchronizer) are still acted on, and a packet
                              then incomplete is discarded whole, with no flag. A burst
                              that has reached cycle 0 of its schedule is processed and
                              sent on time. Registers, flags, the lock and the status
                              queue are kept. ``out_valid`` is unaffected.
either reset released         west words at the first two ``smp_clk`` edges after the
                              later of the two ports rises are dropped, since the
                              release passes a two-stage synchronizer. The word at
                              the third edge is taken, and the next packet must
                              start with a header.
============================  ==========================================================

The count holds when the release meets the synchronizers' recovery time before
the first edge; a release inside that window can be seen one edge later.

With ``scan_mode`` high and ``scan_en`` low the block works as in functional
mode, except that each reset port clears and releases its own domain directly.
A release with the clock running must then meet the recovery time of every
register of its domain before the next edge of that clock. A release of
``smp_rst_n`` alone, with ``core_rst_n`` high for at least 4 ``smp_clk`` cycles
before it, then drops no west word: the word at the first ``smp_clk`` edge
after the port rises is taken, and must be a header. The release of
``core_rst_n`` still reaches the sample domain through its synchronizer, so
the first two words after it are dropped as in functional mode.

Either reset clears both pointers of the crossing FIFO. The core side sees the
sample-domain reset two core cycles before the cleared write pointer, so no
stale FIFO word is ever read as new data.

Scan test
---------

``scan_mode`` is static. The tester changes it only while both clocks are
stopped and both resets are low. With ``scan_mode`` high the BIST port of every
macro is disabled (``A_BIST_EN`` held low), so no shifted or captured pattern
can switch a macro between its ports beside an access. Shift still writes the
macros at random through their functional port, so a core reset and a table
load must follow scan test. Release 1.0 lacks the ``A_BIST_EN`` hold, and
release 1.1 adds it.

Memory test
-----------

While ``bist_mode`` is high, west words are dropped, ``out_valid`` stays low, and
no functional access reaches a macro. Raising ``bist_mode`` cuts any packet in
progress on the east stream, and a burst whose schedule is running is lost. A
core reset and a table load must follow every rise of ``bist_mode``, with or
without a test.

A rising level on ``bist_start`` with ``bist_mode`` high runs a march test
(March C-, all-zero and all-one data) on all seven macros at the core clock. A
``bist_start`` level that is high, with ``bist_mode`` high, when the core reset
is released counts as a rising level. A second rising level before
``bist_mode`` falls is ignored. Counting the first ``core_clk`` edge that
samples ``bist_start`` high as edge 1, ``bist_done`` is high after edge 5,130. A
``bist_start`` that rises less than 10 cycles after ``bist_mode`` waits for the
controller, and ``bist_done`` is then high after the 5,140th edge counted from
the first that samples ``bist_mode`` high. Both counts hold when ``bist_mode``
was low for at least 11 core cycles before it rose. After ``core_rst_n`` rises,
``bist_mode`` and ``bist_start`` are first sampled at the third ``core_clk``
edge (the first in ``scan_mode``).

``bist_done`` stays high until ``bist_mode`` falls. ``bist_fail`` bit *i* is set
if macro *i* returned a wrong word, and is kept until ``bist_mode`` falls.
Counting the first ``core_clk`` edge that samples ``bist_mode`` low as edge 1,
``bist_done`` is low after edge 2 and ``bist_fail`` is clear after edge 13.

===  ===================
bit  macro
===  ===================
0    ``u_sample_bank0``
1    ``u_sample_bank1``
2    ``u_coef_table``
3    ``u_white_left``
4    ``u_white_right``
5    ``u_survivor_left``
6    ``u_survivor_right``
===  ===================

The test overwrites every macro, the coefficient table included. A core reset
and a table load must follow every test.

Memory test needs ``scan_mode`` low. Started with ``scan_mode`` high, the
controller runs its march to ``bist_done``, but the BIST port of every macro is
disabled and no macro is written. Each wrapper then compares the word that its
macro last read and still holds with both the all-zero and the all-one reads
of the march, so every bit of ``bist_fail`` is set by ``bist_done``, whatever
the macros hold, and the result says nothing about the macros.
