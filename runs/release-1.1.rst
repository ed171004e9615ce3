Release 1.1
===========

Release 1.1 is commit 9886e1f on main. This record is of one ``make signoff`` from a clean checkout of that commit:
``git clone`` of the repository into a new folder, with no ``build/`` (make created it), started at 03:45:57 UTC
and ended at 07:44:49 UTC, **14,332 s (3 h 59 min) of wall time**. Thread counts were the Makefile's: six for the
slice's stages (``THREADS``), nine for the top's (``TOP_THREADS``), ``signoff run -j 4`` at each level, and flat
timing in two sessions side by side on one thread each. For most of that time the project's build folder built and
signed off the same top (the seventh build in ``runs/closure.rst``), and the two ``--release`` runs below ran in the
same checkout, so the wall times are longer than on an idle machine.

Verdict: **signed off**. ``make signoff`` ended with exit status 0: both levels read SIGNOFF PASS and every project
check passed. ``signoff run --release`` then read SIGNOFF PASS at both levels in the same checkout.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - scu_slice
     - scu_top
   * - synthesis
     - 37 s, 29,726 cells
     - 61 s, 44,556 cells
   * - placement
     - setup +17.3 ps
     - setup +12.0 ps
   * - clock tree
     - setup +8.6 ps, hold +3.7 ps
     - setup +7.7 ps, hold +9.6 ps
   * - global routing (710 s and 914 s)
     - setup -1.1 ps, hold +1.1 ps
     - setup -4.4 ps, hold +11.4 ps
   * - detailed routing (1,007 s and 1,578 s)
     - no violation
     - no violation
   * - ECO (716 s and 1,030 s)
     - route -32.8 / -4.4 ps; eco_1 +2.2 / +2.1 ps
     - route +5.3 / +3.5 ps; eco_1 +5.0 / +3.5 ps

The slice's views took 29 to 38 s a corner. The final DEF, netlist, SPEF and timing views of both levels are the same
files, byte for byte apart from the SPEF's date line, as those of the build folder's fifth-build slice and seventh-build
top (compared with md5sum): the flow repeated exactly on the same inputs and thread counts. The build folder's slice
had been built before the ECO retry's fix in ``flow/eco.tcl``; its ECO had not needed the retry.

Sign-off
--------

``signoff run signoff/scu_slice.toml -j 4``::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  power        3 of 3 items passed, 604 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +2.2 ps at SS, hold +2.1 ps at FF (func and shift), IR drop 0.567% on VDD and 0.466% on VSS, 50.40 mW, cell area
4,697 um2.

``signoff run signoff/scu_top.toml -j 4``::

    PASS  slack        42 of 42 items passed, 392 s
    PASS  power        5 of 5 items passed, 1048 s
    PASS  ir           3 of 3 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 3446 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults

Setup +9.7 ps at SS, hold +7.9 ps at FF (func and shift), IR drop 1.74% on VDD, 1.64% on VSS and 0.40% on VDDPLL,
225.1 mW with the four slices, cell area 6,679 um2. Lock reads not applicable in a checkout outside the project's
home, where the locked files are not at hand; in the project's home it passes (``runs/signoff_scu_top.txt``).

``signoff run signoff/scu_slice.toml --release -j 4 --out build/release/scu_slice`` and the same for
``scu_top.toml`` (``--out build/release/scu_top``), run in the same checkout once each level's GDS was written, read
``SIGNOFF PASS scu_slice: 28 passed`` and ``SIGNOFF PASS scu_top: 30 passed``, each report with ``release: true`` and
nothing left unrun.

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
   * - ``flat-timing`` (406 s)
     - passed: func SS setup +2.2 ps, hold +21.3 ps; func FF hold +2.2 ps; shift SS setup +5,441.4 ps, hold
       +21.3 ps; shift FF hold +2.2 ps. Both bad cases failed as they should
   * - ``scan-shift-slice``
     - passed: 2 chains, 3,959 flops, 25 s; its bad cases failed as they should
   * - ``scan-shift-top``
     - passed: 12 chains, 22,570 flops, 243 s; its bad case failed as it should
   * - ``four-state``
     - passed; the RTL without the acknowledge reset failed as it should

Hand-off views
--------------

``make handoff`` in the same checkout after the run wrote every view of both levels into ``build/handoff/`` in 240 s
(GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode). ``make handoff-compare``
(112 s) timed ports of each interface in the top's model and flat, without outside delays and with 10 fF on
outputs. The model's input arcs equal flat timing without derate to the 0.1 ps printed, at both corners. At the
outputs the model reads setup 22.2 to 27.2 ps worse at SS and 11.6 to 12.2 ps worse at FF, and hold 32.2 to 51.8 ps
better at SS and 17.0 to 25.7 ps better at FF: the top's model keeps the latest clock-to-output, so integration must
not take hold at the cluster's outputs from it (``doc/integration.rst``, Hand-off views).

Open at release 1.1
-------------------

Sign-off has no open item at either level. The project's own rows in ``signoff/pending`` stand: the cell counts
against the requirements' estimates (29,726 a slice against 27,000; 44,556 at the top against 18,000) and the locked
planned sizes, which are twice those estimates. In shift the flat check sets the clock gates' test enables to
don't-care, so paths into them are timed at each level by sign-off but not flat (README, Open items).
