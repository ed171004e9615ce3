Release 1.0
===========

Release 1.0 is commit f2d9ad5 on main. This record is of one ``make signoff`` from a clean checkout of that commit:
``git clone`` of the repository into a new folder, with no ``build/`` (make created it), started at 15:40:55 UTC
and ended at 18:40:56 UTC, **10,801 s (3 h 0 min) of wall time**. Thread counts were the Makefile's: six for the
slice's stages (``THREADS``), nine for the top's (``TOP_THREADS``), ``signoff run -j 4`` at each level, and flat
timing in two sessions side by side on one thread each. Another build of the project ran on the same 15 cores for
most of that time (the third build in ``runs/closure.rst``), so the wall times are longer than on an idle machine.

Verdict: **not signed off**. ``make signoff`` ended with exit status 2, because the project checks failed. Both
levels' sign-off runs ran to the end, and each reads SIGNOFF OPEN: everything that failed stood in
``signoff/pending``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - scu_slice
     - scu_top
   * - synthesis
     - 31 s, 29,726 cells
     - 39 s, 44,556 cells
   * - placement
     - setup +11.1 ps
     - setup +15.1 ps
   * - clock tree
     - setup +7.5 ps, hold -0.3 ps
     - setup +6.8 ps, hold +4.1 ps
   * - global routing (781 s and 835 s)
     - setup -26.0 ps, hold +3.9 ps
     - setup -6.1 ps, hold +2.5 ps
   * - detailed routing (735 s and 1,142 s)
     - no violation
     - no violation
   * - ECO (536 s and 697 s)
     - route -33.2 / 0.0 ps; eco_1 +2.7 / +2.1 ps
     - route +8.5 / -3.1 ps; eco_1 +10.2 / +2.2 ps

The stages added up to 5,625 s; the slice's views, the GDS and the hand-off PLL views took the rest of the build.
The layouts came out close to, but not the same as, those of the build recorded before the release (the slice's ECO
read +2.1 ps there after a threshold swap, the top's +7.6 ps); sign-off's record check passed at both levels, so the
figures lie within its bounds.

Sign-off
--------

``signoff run signoff/scu_slice.toml -j 4``::

    OPEN  slack        35 of 36 items passed, 293 s
            fail setup/func/SS: -0.005903 ns (at least 0), rst_n to u_ctrl.read_address[0][6]$_SDFFCE_PN0P_/D; 5 of 9023 endpoints miss, by 0.01276 ns in all
    PASS  drc          3 of 3 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN scu_slice (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice misses setup at SS by 5.9 ps at five endpoints, again on paths from input ports. The row
``scu_slice:slack`` names the two endpoints of the build before, rc_op[1] and rst_n; the cause is the same (the
flow's port budgets count from another reference register than sign-off's).

``signoff run signoff/scu_top.toml -j 4``::

    OPEN  ir           1 of 3 items passed, 950 s
            fail drop/VDD: 2.273 % (at most 2), 15.9 mV at u_slice0 (62.964, 270.375)
            fail drop/VSS: 2.2281 % (at most 2), 15.6 mV at u_slice2 (62.964, 86.913)
    PASS  drc          3 of 3 items passed, 3060 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail scu_slice: build/signoff/scu_slice/report.json says OPEN
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN scu_top (not signed off): 28 passed; open: ir, levels; not applicable: lock, frozen, antenna, faults

The top's setup slack was +10.2 ps and hold +1.8 ps (its record's figures), DRC and LVS passed, and 225.5 mW was
its power. Lock reads not applicable in a checkout outside the project's home, where the locked files are not at
hand; in the project's home it passes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout``
     - **failed** on the slice's utilization: 53.2% of the area beside the SRAMs (limit 52%). Passed: the PLL's
       halo, routing and VDDPLL rules, its views and the timing of its pins in both modes, the VDDPLL drop (0.400%),
       SLVT (slice 10.3%, top 10.9%), the slice's aspect, macros and pins, the top's outline, channels (10.97 um)
       and spine
   * - ``check-bump-sources``
     - passed
   * - ``flat-timing`` (323 s)
     - **failed**: func SS setup +3.6 ps, hold +19.3 ps; func FF hold -8.0 ps at 46 endpoints; shift SS passed;
       shift FF hold -8.0 ps. Both bad cases failed as they should
   * - ``scan-shift-slice``
     - passed: 2 chains, 3,959 flops, 19 s; its bad cases failed as they should
   * - ``scan-shift-top``
     - passed: 12 chains, 22,570 flops, 175 s; its bad case failed as it should
   * - ``four-state``
     - passed; the RTL without the acknowledge reset failed as it should

``signoff run --release`` was not run: neither level passes sign-off.

Hand-off views
--------------

``make handoff`` in the same checkout after the run wrote every view of both levels into ``build/handoff/`` in 149 s
(GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode), and the PLL's views were
rebuilt in ``build/handoff/pll`` during the sign-off run. ``make handoff-compare`` (82 s) timed ports of each
interface in the top's model and flat, without outside delays and with 10 fF on outputs. The model's input arcs
equal flat timing without derate to the 0.1 ps printed, at both corners. At the outputs the model reads setup 22 to
27 ps worse at SS and 11 to 12 ps worse at FF, and hold 33 to 51 ps better at SS and 17 to 20 ps better at FF
(largest difference 50.8 ps at SS on tr_poly_valid, 25.2 ps at FF): the model keeps the latest clock-to-output, so
integration must not take hold at the cluster's outputs from it.

Open at release 1.0
-------------------

Every open item stood in ``signoff/pending`` at f2d9ad5: the slice's setup at its input ports, the top's IR drop
from the bumps, the top's levels check, the cell counts against the requirements' estimates, flat timing and the
slice's utilization. The build after the release (``runs/closure.rst``, Third build) closes the first three.
