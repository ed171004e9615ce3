Repair build
============

This build lays out both levels again after four repairs: two faults of the top's RTL and two constraints that
claimed more than they checked. The slice's RTL is unchanged and its flow input changed only in the shift mode's
constraints, which the flow does not read. The runs were made in a development build (``build/`` under
``/var/cache``) from an empty build folder, with ``make slice-gds slice-views`` on commit 4c83190. The top was laid
out three times with ``make top-gds``:

.. list-table::
   :header-rows: 1

   * - Top layout
     - Inputs
     - Outcome
   * - first
     - RTL and constraints of commit 4c83190
     - routed and signed off: FAIL on sdc (LOCK's input delay) and rtl (below)
   * - second
     - constraints of commit b8f1cc7
     - stopped in the final stage once the rtl failure was traced to the RTL; stages up to routing gave the
       first layout's databases again
   * - third
     - RTL of commit 4f55915 (the FIFO's write-pointer decode as a chain of XORs)
     - the layout of this record

``repair-build_cluster.png`` draws the third top layout (``scripts/cluster_picture.py``, as in ``runs.rst``).

Causes and fixes
----------------

STATUS at the fall of CORE_DOWN. scu_reg_if decided in REG_IDLE that the core was down and sent the access straight
to REG_FINISH, but composed the read data there from core_down a cycle later. An access decided in the last cycle of
CORE_DOWN returned the held core status with CORE_DOWN clear (0x010201 after a core reset of a waiting job). The
register unit now keeps the decision of each access (``access_down``) and composes bit 17 and bits 15:0 from it.
``scu_reg_if_tb +test=down_edge`` failed on the old RTL with 97 errors and passes now.

Results lost to an ABORT. The result channel dropped every entry behind the offered beat while the abort flag was
set, so a finished job's second beat was lost. It now keeps a beat with rs_last, or a first beat with its second
behind it, and drops only a first beat that is still last once the flag has settled. The locked testbench's
+test=conflicts failed on the old RTL with one error a seed and passes now, as do ``scu_top_fifo_tb +test=abort``
(13 errors on the old RTL) and ``scu_link_tb +test=abort``.

PLL exceptions. The view has no arc or check at LOCK, FBDIV and EN, and OpenSTA warns that the bounds on them name
no valid startpoint or endpoint (STA-1554 and STA-1551). The first top layout of this build set a zero input delay on
LOCK and a zero output delay on FBDIV and EN against reg_clk, to make them a startpoint and endpoints. Its sign-off
failed one item::

    fail no_help/func: u_pll/LOCK: set_input_delay on an inner pin replaces the paths that reach it

Without any constraint on LOCK, an early sign-off failed the constrained check on the synchronizer's first stage
(``u_reg_if.u_lock_sync.first_stage$_DFF_P_/D``). With the set_max_delay from LOCK alone, OpenSTA keeps the bound
in spite of its warning and starts a path-delay path at the pin (``check_pll``: LOCK to the synchronizer, 3,985.5 ps
of slack on the previous routed top), and the early sign-off passes constrained, exceptions and sdc. The later top
layouts use that SDC, with the output delays on FBDIV and EN kept. ``check_pll`` now fails a pin that is named in an
exception with no path left under it, seen on a case that cuts LOCK and EN from their nets. The false hold paths to
FBDIV and EN, now inside reg_clk, rest on the register testbench's check that FBDIV never changes while EN is high
and settles 20 ns before EN rises (tests/pll_divider_setup_test.sh).

The rtl check. The first layout's sign-off also failed rtl, with 1,030 of 5,833 registers' next states and
reg_rdata[22], [24], [25], [28] and [30] reported as differing from the RTL. Release 1.4's revision B showed the same
figures when the check's first reading of the RTL found no pairing. Single rtl runs on floorplan databases, which
hold the synthesized netlist, failed the same way and placed the trigger in the result link repair: the check passed
with the link files as they were before it, with the new settle count bypassed, and with the read side's new decode
of the write pointer written as a chain of XORs in place of a reduction XOR of shifted words
(``runs/repair-build_rtl_diagnostics.txt``). The cause inside the check was not found. The decode now has the chain
form, which is the same function.

scan_en. Both levels held it at 1 by case analysis in the shift mode, so no report timed its switch before capture.
The shift mode now times it as a data input with its 40% budget (4 ns of the 10 ns period).

Synthesis, placement and tree
-----------------------------

The third top layout maps to 26,471 cells at synthesis (26,424 before the repairs, 26,351 in the first layout). Its
stage lines::

    place: worst enable path 23.4 ps, worst path into a gated register 89.5 ps
    cts: setup -32.2 ps, hold 9.7 ps, setup TNS -33.3 ps
    [INFO RSZ-0032] Inserted 3165 hold buffers.
    tree-judge: PASS spread core_clk SS: 41.9 ps (at most 60)
    tree-judge: PASS offset core_clk SS: 37.9 ps against the reference 28.0, +9.9 ps (at most 20)
    tree-judge: PASS offset core_clk FF: 23.1 ps against the reference 21.2, +1.9 ps (at most 20)
    global_route: setup 0.2 ps, hold 11.3 ps, setup TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    eco: route, setup -22.8 ps, hold 9.5 ps, 133 slew and 0 capacitance misses
    eco: eco_1, setup 5.7 ps, hold 6.9 ps, 0 slew and 0 capacitance misses

The tree stage's hold repair inserted 3,165 buffers (3,082 in the first layout, 1,584 in release 1.5), so the hold
buffer target stays missed. The slice's final stage ended at +4.0 ps of setup and +2.2 ps of hold, release 1.5's
figures.

Sign-off
--------

The slice read SIGNOFF PASS with ``--record`` (28 checks) and with ``--release`` (29 checks) on its layout of this
build before the FIFO decode changed; the slice's design lists the top's FIFO file for its testbench, so that change
made its report stale, and the slice was signed off again on the same layout:

* ``signoff run signoff/scu_slice.toml --record -j 8``: SIGNOFF PASS, 28 checks (setup +4.0 ps, hold +2.2 ps,
  50.72 mW, wire 316,785 um, bench 5,537 cycles, lines 100.0% and branches 98.9% by the slice's own bench). Its
  figures equal the slice's rows of ``runs/signoff.csv``, which it left unchanged.
* ``signoff run signoff/scu_slice.toml --release -j 6 --out build/release/scu_slice``: SIGNOFF PASS, 29 checks, the
  record check among them (17 of 17 figures).

The first ``signoff run signoff/scu_top.toml --record -j 6`` on the third top layout, after ``make handoff-pll``,
passed 29 checks and failed one, on the stale slice report::

    FAIL  levels       0 of 1 items passed, 0 s
            fail scu_slice: build/signoff/scu_slice/report.json says PASS, but changed since: rtl/top/scu_async_fifo.sv

After the slice's new sign-off:

* ``signoff run signoff/scu_top.toml --record -j 6``: SIGNOFF PASS, 30 checks, levels among them. Setup +8.8 ps
  (u_final's multiplier to u_final.odd[60], func SS), hold +6.9 ps (u_slice1/pt_data[39] to u_final.odd[38], FF),
  shift SS setup +84.1 ps (scan_en to a scan enable), 220.45 mW, wire 302,022 um, IR drop VDD 1.75%, VSS 1.65%,
  VDDPLL 0.40%, 2,212 crossings, bench 5,537 cycles, lines 99.0%, branches 98.8%, mutants 27 of 30 with the first
  run's three survivors (scu_engine.sv:127, scu_link_transcript.sv:54, scu_clock_mux.sv:12). Its figures equal the top's
  rows of ``runs/signoff.csv`` written by the first run on this layout, which it left unchanged.
* ``signoff run signoff/scu_top.toml --release -j 6 --out build/release/scu_top``: SIGNOFF PASS, 31 checks, levels
  and the record check (18 of 18 figures) among them.

The verdict lines are in ``runs/repair-build_signoff.txt``.

Project checks
--------------

All on the third top layout and the slice's layout of this build:

* ``make check-layout`` (floorplan, scan, spares, supplies, PLL halo, VDDPLL, PLL timing in both modes, bumps) and
  ``make check-bump-sources`` passed.
* ``make flat-timing`` passed: func SS setup +4.0 ps, hold +22.7 ps; func FF hold +2.2 ps; shift SS setup +84.1 ps,
  now with scan_en timed, hold +22.7 ps; shift FF hold +2.2 ps. Its test cases failed as they must.
* ``make scan-shift-slice`` (2 chains, 3,959 flops) and ``make scan-shift-top`` (12 chains, 21,495 flops) passed, and
  their broken copies failed. ``make four-state`` passed and its copy without the acknowledge reset failed.
* ``make spare-reach``: every logic cell within 30 um of a free spare of each kind (largest 23.2 um in the slice,
  24.4 um at the top).
* ``make test-layout-checks`` passed: every bad case failed its check, among them the new ``pll_no_paths``, whose
  log reads ``u_pll/LOCK: FAILED, named at set_false_path at scu_top.sdc:201, set_max_delay at scu_top.sdc:199, but
  no path is left under it`` and the same for ``u_pll/EN``.
* ``make eco-checks`` failed, as on release 1.6's base: the test ECO routed with 0 new markers in its window, its
  compare passed (M1 108, V1 87, M2 548, V2 246, M3 452, V3 21, M4 32 changed shapes), and its proof decided 2 of 6
  points and left reg_rdata[0], [1], [2] and [16], which sit behind a clock gate, undecided. ``make test-eco``, run
  on its own: the route check and the compare failed on each bad input as they must; the proof's test stopped
  because the good ECO's proof failed.
* ``make handoff HANDOFF_JOBS=2`` wrote every view (1,067 s); ``make handoff-compare`` passed at SS and FF for both
  levels (778 s); ``make test-handoff`` saw the missing view, the empty view and the bad model fail;
  ``make handoff-shift`` passed (SS setup +88.3 ps, hold +22.7 ps; FF hold +2.2 ps).

* ``make route-markers``: at both levels every marker of the router's checker lies at a tile edge and vanishes when
  the tiles move (PASS for scu_slice and scu_top).

CI
--

``bash .ci/run`` on a fresh clone of commit 290ba13 with the reordered CI script of commit ea41821, with an empty HOME,
passed 17 of 17 in 892 s while the top's sign-off ran beside it. Before the reordering the CI host took 1,234 s, over
the 20-minute limit.

Not run or not met
------------------

* The clean checkout's ``make signoff`` (both layouts from an empty build folder, sign-off and the project checks)
  was not run, so release 1.6 is not released.
* ``make eco-checks`` fails: the test ECO's proof leaves 4 of 6 points undecided behind a clock gate, and the proof's
  test on bad inputs stops at that failure (Project checks).
* The top's tree stage inserted 3,165 hold buffers, over the target of 10% more than release 1.5's 1,584.
