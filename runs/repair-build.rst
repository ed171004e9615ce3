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
build, before the FIFO decode changed. The slice's design lists the top's FIFO file for its testbench, so that
change made its report stale.

``signoff run signoff/scu_top.toml --record -j 6`` on the third top layout, after ``make handoff-pll``, passed 29
checks and failed one::

    PASS  slack        42 of 42 items passed, 486 s
    PASS  rtl          7 of 7 items passed, 1708 s
    PASS  sdc          22 of 22 items passed, 1076 s
    PASS  constrained  19 of 19 items passed, 1076 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail scu_slice: build/signoff/scu_slice/report.json says PASS, but changed since: rtl/top/scu_async_fifo.sv
    SIGNOFF FAIL scu_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

Its figures: setup +8.8 ps, hold +6.9 ps, 220.45 mW, wire 302,020 um, bench 5,537 cycles, lines 99.0%, branches
98.8%, mutants 27 of 30 with the same three survivors. The run wrote the top's rows of ``runs/signoff.csv``.

Project checks
--------------

On the third top layout, ``make check-layout`` had passed its PLL and layout checks when this record was written.
The test ECO (``make eco-fixture``) routed with 0 new markers and its compare passed once the avoid list named one
more place, beside version bit 2's tie-low pin: the first attempt on this base put a via pad there that widened the M1
mask, which the compare forbids. tests/pll_divider_setup_test.sh and the CI script passed (``bash .ci/run`` on a
clone: 17 steps passed, 20 min 11 s while the top's final stage ran beside it).

Not run or not met
------------------

* The slice's sign-off again after the FIFO decode change, and so the top's levels check, were not finished.
* ``signoff run --release`` at the top was not run on this layout.
* ``make flat-timing`` passed on the third layout (func SS setup +4.0 ps, hold +22.7 ps; FF hold +2.2 ps in func
  and in shift; shift SS setup +84.1 ps, now with scan_en timed). The slice's second sign-off had passed 26 checks,
  rtl, gatesim and coverage among them, when it was stopped before mutants for the end of the session.
* scan-shift-slice, scan-shift-top, four-state and spare-reach, ``make handoff``, ``handoff-compare``,
  ``test-handoff``, ``handoff-shift``, ``test-layout-checks`` and the ECO's proof and tests were not run on the
  third layout. The ECO proof is known to fail on release 1.6's base, since it reads no clock gate's enable.
