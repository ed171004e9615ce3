Release 1.2
===========

Release 1.2 is commit b5184b2 on main. Its RTL and flow are those of release 1.1. It adds the flat timing check's
shift timing through the clock gates, the hand-off timing models as late and early libraries with their comparison
against flat timing, and a per-cycle check of the slice's outputs in the slice testbench.

This record is of one clean checkout: ``git clone`` of the repository into a new folder with no ``build/``, started on
commit d1e1482 (release 1.1's flow) with ``make top-gds slice-views`` at 11:18 UTC, which built both levels in 7,665 s
alongside other runs. The checkout was then moved to b5184b2 with ``git pull``, which changes no input of a layout
stage, and ``make signoff`` ran from 13:27:35 UTC: every layout stage was skipped as unchanged, sign-off ran at both
levels and the project checks followed. ``make handoff``, ``make handoff-compare``, ``make test-handoff`` and ``make
handoff-shift`` followed in the same checkout, and ``signoff run --release`` ran at both levels beside ``make
signoff``. Thread counts were the Makefile's.

Verdict: **signed off**. ``make signoff`` ended with exit status 0 after 6,421 s: both levels read SIGNOFF PASS and
every project check passed. ``signoff run --release`` read SIGNOFF PASS at both levels in the same checkout (the top's
on a second try, see below). The two parts took 7,665 s and 6,421 s of wall time, about 3 h 55 min, with other runs on
the same cores.

Layouts
-------

The slice repeated release 1.1: its final DEF, netlist and SPEF are the same files, byte for byte apart from the
SPEF's date line. The top did not. Its clock tree stage ended with two cells of the placement mirrored the other way,
and every stage after it differs from release 1.1:

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Release 1.1 (build folder, and its clean checkout)
     - Release 1.2 (clean checkout)
   * - placement
     - setup +12.0 ps
     - setup +12.0 ps, the same place.odb
   * - clock tree
     - setup +7.7 ps, hold +9.6 ps; optimize_mirroring's HPWL after 340,322.0 um
     - setup +7.7 ps, hold +9.6 ps; HPWL after 340,322.2 um
   * - global routing
     - before repair +3.4 / +0.9 ps; round 1 -4.7 / +6.0 ps; round 2 -4.4 / +11.4 ps
     - before repair +3.4 / +0.9 ps; round 1 -4.7 / +5.8 ps; round 2 +1.5 / +10.9 ps
   * - ECO
     - +5.0 / +3.5 ps
     - +8.7 / +7.3 ps
   * - sign-off
     - setup +9.7 ps, hold +7.9 ps
     - setup +8.7 ps, hold +7.6 ps

The databases written by the clock tree stage differ in two instances only (``write_def`` of both): ``_60304_``
(OA211x2_ASAP7_75t_R) at (130.410, 192.240) um is FN instead of N, and ``_60305_`` (INVx1_ASAP7_75t_R) beside it is FS
instead of S. The stage's last step, ``optimize_mirroring``, mirrored 19,823 instances in both runs but left the HPWL
0.2 um apart. The stage's inputs were the same files and its thread count the same, so optimize_mirroring does not
repeat from run to run: the build folder and the clean checkout of release 1.1 got one result, this checkout the
other. Global routing does repeat from a given clock tree database. It was run again on release 1.1's database with
glibc's AVX, AVX2 and FMA code paths turned off (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F,-AVX``) and gave
release 1.1's figures in both rounds.

A clean checkout of d1e1482 on another machine of the same kind read placement +12.0 ps, the clock tree +7.7 / +9.6 ps
and then global routing's round 1 at -4.7 / +5.8 ps and round 2 at +1.5 / +10.9 ps, an ECO of +8.7 / +7.3 ps and
sign-off at +8.7 / +7.6 ps: the figures of this checkout, on this machine. The first step whose result differs is
therefore the clock tree stage's optimize_mirroring, whose summary line does not show it; the difference depends on
the run, not on the machine. The slice's stages repeated in all four builds.

Sign-off
--------

``signoff run signoff/scu_slice.toml -j 4``::

    PASS  slack        36 of 36 items passed, 425 s
    PASS  power        3 of 3 items passed, 493 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  mutants      2 of 2 items passed, 1328 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +2.2 ps at SS, hold +2.1 ps at FF, IR drop 0.567% on VDD, 50.40 mW, cell area 4,697 um2, as in release 1.1.
Its mutants check now has the slice testbench's check of every cycle and catches 28 of 30 and 15 of 20 with the top
testbench alone, as before.

``signoff run signoff/scu_top.toml -j 4``::

    PASS  slack        42 of 42 items passed, 359 s
    PASS  power        5 of 5 items passed, 1015 s
    PASS  ir           3 of 3 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 3054 s
    PASS  drc          3 of 3 items passed, 3839 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults

Setup +8.7 ps at SS, hold +7.6 ps at FF (func and shift), IR drop 1.74% on VDD, 1.64% on VSS and 0.40% on VDDPLL,
225.1 mW with the four slices, cell area 6,679 um2. The record check compares with runs/signoff.csv, which held
release 1.1's figures, within its 2%. Lock reads not applicable in a checkout outside the project's home. After the
release, ``signoff run signoff/scu_top.toml -j 4 --record`` in the same checkout (``SIGNOFF PASS scu_top: 29 passed``,
record not applicable in a recording run) wrote release 1.2's figures of the top into ``runs/signoff.csv``, and
``runs/signoff_scu_top.txt`` is its excerpt. The slice's figures there are unchanged.

``signoff run signoff/scu_slice.toml --release -j 4 --out build/release/scu_slice`` and the same for ``scu_top.toml``
(``--out build/release/scu_top``) were started together with ``make signoff``. The slice's read ``SIGNOFF PASS
scu_slice: 28 passed``. The top's first run read ``SIGNOFF FAIL scu_top``, failing levels (``scu_slice: no run of its
own has judged this GDS``) and, through it, record (``power_mw: 23.538, recorded as 225.14``, the top without its
four slices' power). The levels check runs first, and at that moment ``make signoff`` had just started the slice's
run, which empties ``build/signoff/scu_slice``. Run again at 14:42, after the slice's run had passed, the top's release
run read ``SIGNOFF PASS scu_top: 30 passed`` in 3,222 s, with levels and record passing and ``release: true`` and
nothing left unrun in its report. Start a level's release run only once its blocks' own runs have finished.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout``
     - passed: the PLL's halo, routing and VDDPLL rules, its views and the timing of its pins in both modes, the
       VDDPLL drop (0.389%), SLVT (slice 11.1%, top 10.7%), the slice's utilization (51.2% beside the SRAMs, limit
       52%), aspect, macros and pins, the top's outline, channels (10.97 um) and spine
   * - ``check-bump-sources``
     - passed
   * - ``flat-timing`` (377 s)
     - passed: func SS setup +2.2 ps, hold +23.8 ps; func FF hold +2.2 ps; shift SS setup +5,442.5 ps, hold
       +23.8 ps; shift FF hold +2.2 ps. In every session the 4 unconstrained endpoints are the listed ones, each of the
       six clock gates' ENA is timed and the 16,260 registers behind them are timed. The three bad cases failed and
       the clock gate case passed as they should (the kit's gate arcs: 24,463 unlisted endpoints and 15,813 untimed
       registers)
   * - ``scan-shift-slice``
     - passed: 2 chains, 3,959 flops, 18 s; its bad cases failed as they should
   * - ``scan-shift-top``
     - passed: 12 chains, 22,570 flops, 166 s; its bad case failed as it should
   * - ``four-state``
     - passed; the RTL without the acknowledge reset failed as it should

Hand-off views
--------------

``make handoff`` wrote every view of both levels into ``build/handoff/`` in 641 s, two sessions at a time: GDS,
abstract LEF, a late and an early Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode. Each timing model
of the top took about 7.5 min, 2.7 min of it in the session that times the resets' arcs, and each of the slice about
1 min.

``make handoff-compare`` (430 s) passed at every port of every interface, setup and hold, at both points::

    compare scu_top SS:   466 ports and 5 reset arcs, 1724 comparisons with a path, model less flat -0.60 to -1.37 ps
    compare scu_top FF:   466 ports and 5 reset arcs, 1724 comparisons with a path, model less flat -0.74 to -1.25 ps
    compare scu_slice SS: 308 ports, 1216 comparisons with a path, model less flat -0.64 to -1.33 ps
    compare scu_slice FF: 308 ports, 1216 comparisons with a path, model less flat -0.78 to -1.19 ps

``make test-handoff`` failed the listing on a missing and an empty view and the comparison on the slice's SS pair
with three faults, at each fault, as it should. ``make handoff-shift`` timed shift flat from the delivered files
(213 s): setup +5,442.6 ps and hold +23.8 ps at SS, hold +2.2 ps at FF, every clock gate's ENA and the 16,260
registers behind the gates timed, and only the four listed endpoints unconstrained.

The 2 ps bound of the comparison rests on a run before the release, on release 1.1's layouts in the project's build
folder with the scripts of this release: ``COMPARE_POINTS="{20.0 50.0 11.52} {30.0 50.0 11.52} {20.0 50.0 10.0}
{10.0 10.0 3.0} {30.0 50.0 10.0} {60.0 130.0 25.0} {120.0 250.0 60.0}" make handoff-compare-scu_slice-SS``. The
slice's SS model read 0.97 to 1.03 ps below flat timing at the tables' own points and 0.64 to 1.33 ps below it at
every other point, so the interpolation between points moved no figure by more than 0.36 ps.
