Second draw of the sampled checks
=================================

Sign-off's DRC runs on a sample of each die's windows, and its mutants check draws its mutants, both from a default
seed. To see what the default draw left out, both were run once more with another seed on the release 1.1 layouts
and RTL, in the project's build folder, whose final layouts are those of the clean checkout of release 1.1 byte for
byte (*Release 1.1*):

::

    signoff run signoff/scu_slice.toml --only drc,mutants --seed 2027 -j 3 --out build/review/scu_slice
    signoff run signoff/scu_top.toml --only drc,mutants --seed 2027 -j 4 --out build/review/scu_top

The two ran side by side with the clean checkout of release 1.2 building its layouts, in 789 s and 3,666 s.

DRC
---

.. list-table::
   :header-rows: 1

   * - Level
     - Windows judged
     - Result
   * - scu_slice
     - 47 of 234
     - PASS, 3 of 3 items; 13,920 markers in the 15 rules that stock blocks break too, which are not judged
   * - scu_top
     - 224 of 1,116
     - PASS, 3 of 3 items; 328,577 markers in the 18 rules that stock blocks break too, which are not judged

The deck found no marker that sign-off judges in the new windows at either level, so the flow is unchanged.

Mutants
-------

::

    scu_slice: PASS  mutants      2 of 2 items passed, 786 s
    scu_top:   FAIL  mutants      1 of 2 items passed, 1984 s
               fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught, release 1.1 benches
     - Caught, release 1.2 benches
     - Bar
   * - scu_slice
     - all
     - 29 of 30 (with the top testbench alone 29 of 30)
     - 30 of 30 (29 of 30)
     - 26 of 30
   * - scu_slice
     - control
     - 16 of 20 (15 of 20)
     - 16 of 20 (15 of 20)
     - 14 of 20
   * - scu_top
     - all
     - 23 of 30
     - 23 of 30
     - 26 of 30 (85%)
   * - scu_top
     - control
     - 17 of 20
     - 17 of 20
     - 14 of 20 (70%)

The survivors of this draw, their verdicts and the tests added for them are in the verification plan (*Caserta-SCU
verification plan*, Mutants, Second draw). The release 1.2 figures come from ``signoff run signoff/NAME.toml --only
bench,mutants --seed 2027 -j 3`` with the release 1.2 testbenches; the same benches left the default draw's figures
as they were (``--only bench,coverage,mutants``).

At the slice, the one new survivor over all modules (3) now fails the slice testbench, which checks pt_data and
pt_final in every cycle. Of the control survivors, 101, 107 and 111 are equivalent and 108 is a weakness that no
testbench can show with the project's SRAM models, which hold their output between reads. The top testbench alone,
which counts at a release, still catches 29 of 30 and 15 of 20, above the bars.

At the top no test was found for any of the ten survivors, so the draw over all modules stays at 23 of 30, under its
bar of 26: ``signoff run signoff/scu_top.toml --only bench,mutants --seed 2027 -j 3`` on the release 1.2 testbenches
read ``FAIL mutants 1 of 2 items passed`` with ``fail all: 76.667 % (at least 85), 23 of 30 caught``. Eight survivors
are equivalent (5, 11, 12, 16, 25, 26, 94 and 108 of this draw). Two (14 and 105) are weaknesses: they change only
how soon CLEAR is accepted after an abort or a core reset, which the specification leaves open, and the hazard that
their counters guard against needs the skew between two synchronizers, which zero-delay simulation does not have.
Sign-off's own proofs decided none of the ten, and the equivalence verdicts rest on reading the RTL and on a lock-step
simulation of the original and the mutant (every output port compared at every edge of net_clk and reg_clk in the
twelve bench runs and twelve more), which supports them but is not a proof. The default draw, which sign-off and a
release use, passes at both levels with the same benches: 27 of 30 and 19 of 20 at the top, 28 of 30 and 15 of 20 at
the slice, with coverage unchanged.

Release 1.3
-----------

The top's draw was run again on release 1.3's RTL and layout (commit 803083d), in its clean checkout:

::

    signoff run signoff/scu_top.toml --only drc,mutants --seed 2027 -j 4 --out build/second-draw/scu_top

    FAIL  mutants      1 of 2 items passed, 1414 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2487 s
          note: the deck ran on 224 of the die's 1116 windows; --seed draws others
          note: 321625 markers lie in 18 rules that stock blocks break too, and are not judged

The deck found no marker that sign-off judges in the new layout's windows.

The draw over all modules caught 23 of 30, as on release 1.2, under its bar of 26, and the draw in control logic 17
of 20, as before. The RTL changes move the mutants' numbers, but the ten survivors are the mutants of the release 1.2
draw, at the same lines: all 6, 12, 13, 16, 18, 27 and 28 are 5, 11, 12, 14, 16, 25 and 26 of that draw, and control
94, 105 and 108 keep their numbers. No survivor is new, so no test was added, and the verdicts of the verification
plan (Mutants, Second draw) stand: eight are equivalent and two (all 16 and control 105) change only how soon CLEAR
is accepted after an abort or a core reset. The lines of the eight equivalent ones and their reasons are unchanged by
this release. For all 18 (``poly_ready`` stuck at 1 in u_sum's push) the reason still holds with the two-entry round
polynomial FIFO, since a round's polynomial is pushed only after the previous round's challenge has been taken, so the
FIFO is never full when the sum unit pushes.

The same draw on the first layout of this release (commit d7d538e, whose FIFOs read their words as an AND-OR of
decoded entries) read ``25 of 30 caught (2 others proved equivalent)``: sign-off proved all 13 and 27 equivalent
there, and left them undecided on the release RTL. Its DRC passed on 224 of 1,116 windows with no judged marker.
