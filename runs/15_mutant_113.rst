Run 15: a burst for mutant 113
==============================

Mutant 113 was the last control survivor that no argument answered. It is now
caught by a fourth quiet burst in the ``table`` run, added in commit ca41b42.

The mutant
----------

In the sign-off's mutated netlist the ``acs_on`` operand of ``acs_on && count !=
STEP_LAST`` is held at 1 in the left estimator, so the enable becomes ``start ||
count != STEP_LAST``. The ACS clock then misses only the edge at count 68 and
runs again from count 69. Run 14 took the change as an enable held at 1, which
steps on without the gap, and built its copy of the RTL that way.

The buffer macro holds its output after the last read, so every extra step
takes the U and V terms of symbol 63's sample again. Survivor words are written
only while ``stepping``, and the traceback reads the 64 correct words. Only the
end state changes, because the ranking makes one compare a cycle while the
metrics move on:

=====  =============================  ====================
count  compare                        steps past symbol 63
=====  =============================  ====================
68     states 0 and 1                 0
69     states 2 and 3                 0
70     states 4 and 5                 1
71     states 6 and 7                 2
72     pair winners of states 0 to 3  3
73     pair winners of states 4 to 7  4
74     the two remaining states       5
=====  =============================  ====================

A soft value changes only if the survivors of the two end states still differ
at data symbol 57 or below.

Model against RTL
-----------------

A copy of the model's estimator with the extra steps and this ranking, kept out
of the repository, was compared with a copy of the RTL that has the change in
the left estimator only. A probe bound into that copy printed the chosen end
state. The end states agreed for the 18 bursts of the ``workload`` run and the
six of the ``table`` run. With the model's packets in place of the expected
ones, the copy passed the ``table`` run, so its soft words matched the mutant
model exactly. The held enable of run 14 was checked in the same way.

On the 18 bursts of ``bursts.hex`` the mutant picks another end state in bursts
6, 8 and 14, and no soft value changes, because strong samples merge the
survivors within the six tail symbols.

The burst
---------

Zero samples keep the survivors apart. With a zero input the branch metrics
come from the channel terms alone. The best paths then rotate through the four
symbols, and copies in other phases score alike, so the survivors of different
end states run side by side for many symbols. The first N samples of
each of the 18 bursts were set to zero, for N from 4 to 268 in steps of 4. The
mutant changed soft values in 383 of these 1,206 variants, from 14 of the 18
bursts.

The quiet bursts keep every shift at zero, and at that level only burst 6
scaled down gave a catching variant, from N = 144. N = 176 was taken because it
also catches the held enable. The left half's input is then zero
from symbol 29 on. The correct end state is 2 and the mutant's is 0, and 36 of
the left half's 116 soft values differ, from symbol 35 down.

``tests/cases/gen_quiet.py`` writes the burst after the other three, which are
unchanged, and the bench reads four quiet bursts. No run was added.

Results
-------

``make bench`` on a clone with the RTL, bench and cases of commit ca41b42 and
the mutation in the left estimator::

    test=table                     1.42 s  BENCH FAIL: 1 errors
        ERROR 335965.476 ns core cycle 39308: case 21 tag 05 word 27: out_valid 1 out_sop 0 out_data f3c0000f, expected 0be0000f

The other eleven runs passed there. On the unchanged RTL all twelve pass, and
``make bench-lanes`` passes at 6 and 12 lanes. The ``table`` run simulates
336 us instead of 312 us. Run twice, alternating with commit 1d3f34e, the twelve
runs took 16.5 s and 18.9 s against 17.5 s and 17.6 s before, and the ``table``
run 1.4 s and 1.9 s against 1.2 s and 1.8 s. The spread between repeats is
larger than the change.

::

    signoff run signoff/sadr_eq.toml --only design,bench,coverage,mutants --out build/signoff/m113 -j 4
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 310 s
    PASS  coverage     5 of 5 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 808 s
      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
      control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent, 2 set aside)
      lines: 100 % (at least 90), 1584 of 1584 covered
      branches: 100 % (at least 90), 638 of 638 covered

Mutant 113 is caught by ``test=table``. The survivors are 15, 20 and 32 of the
30, and 103, 106, 107 and 109 of the 20, as in run 14, and the draw did not
change.

On run 13's build folder at commit 54fa0a2, ``signoff run signoff/sadr_eq.toml
--only design,bench,gatesim,coverage,goals,record`` ran the new burst on both
netlists as well::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  gatesim      24 of 24 items passed, 381 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       6 of 6 items passed, 0 s

The bench's recorded figures did not move, since the ``workload`` run gives
them.
