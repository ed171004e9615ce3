Routing, ECO and sign-off
=========================

These are the first routed layouts of both levels (``make slice-views`` and ``make top-gds`` on commit 65ee17b and
later, THREADS=6 for the slice and TOP_THREADS=9 for the top). The figures come from the flow's logs and from
``signoff run`` on each level.

Slice
-----

Detailed routing took 12 minutes on six threads and ended with no violation, 312,706 um of wire and 398,128 vias. The
ECO stage then extracted the routed layout and found it short at both corners::

    eco: routed, setup -17.5 ps, hold -5.1 ps, 4 slew and 0 capacitance misses

Its repair resized two cells, added one buffer and 16 hold buffers. Rerouting only the 75 touched nets failed: the
router had guides only for those nets, and its connectivity check broke on 3,882 others. The stage now removes
every signal wire and routes the level again from fresh guides (10 minutes). That route is a new one, so the
repair no longer fits it exactly::

    eco: final, setup -15.8 ps, hold -4.7 ps, 0 slew and 0 capacitance misses

Sign-off read the same figures: setup -15.8 ps at SS in func (10 of 10,203 endpoints, 70 ps in all, led by
read_bank to folded[10]) and hold -4.7 ps at FF in func and shift (16 endpoints, 31 ps in all, the scan inputs of the
accumulators). A second ECO round on the rerouted layout was not run, because the top had already started from the
slice's views. The way forward is an ECO that keeps the routed wires, which needs the global router's guides of the
untouched nets in the ECO session.

Sign-off's clocks check also found seven register clock pins at 159.1 ps of slew at TT, against 60 ps. They share
leaf nets with the SRAM clock pins (25 fF each) that the clock stage hangs on the register tree; each SRAM pair
needs a leaf buffer of its own.

.. list-table::
   :header-rows: 1

   * - Slice figure
     - Value
     - Source
   * - Die
     - 130.0 x 171.2 um (22,260 um2)
     - signoff placement
   * - Cell area
     - 5,474 um2, 77% of the rows beside the SRAMs after the tree, repair and fill
     - signoff placement, final.log
   * - Detailed routing
     - 0 violations, 312,706 um, 398,128 vias
     - route.log
   * - Setup, SS
     - -15.8 ps, 10 endpoints
     - signoff slack
   * - Hold, FF
     - -4.7 ps, 16 endpoints
     - signoff slack
   * - Power, TT, workload
     - 48.98 mW
     - signoff power
   * - Static drop
     - VDD 0.81%, VSS 0.86% (limit 1%)
     - signoff ir
   * - DRC, LVS, routing, equivalence, gate-level simulation
     - pass
     - signoff

Top
---

The first detailed routing of the top stopped at pin access::

    [ERROR DRT-0073] No access point for u_pll/REFCLK (scu_pll).

The PLL's signal pins were 0.064 x 1 um on M6 and M7, with M1 to M5 blocked below them. ``pin_access`` on the routed
top found access once the M7 shape reached 3 um down the PLL's north edge, and the view was changed so. That length
now crosses the ends of two of the PLL grid's M7 VSS straps (sign-off's routing and LVS checks, below); the straps
must stop short of the pin row.

After the tree and two rounds of repair on global-route parasitics the top met setup by 9.0 ps and hold by 5.0 ps,
with no overflow (19.7% of the routing resources used). Detailed routing took 20 minutes on nine threads, and the ECO
stage found the extracted layout short at both corners, then rerouted the whole level (15 minutes)::

    eco: routed, setup -11.2 ps, hold -4.7 ps, 10 slew and 0 capacitance misses
    eco: final, setup 8.2 ps, hold -1.5 ps, 1 slew and 0 capacitance misses

Sign-off (``signoff run signoff/scu_top.toml -j 6``, from the slice's views, 41 minutes) gave SIGNOFF FAIL only
because the pending rows of checks that now passed had not yet been removed. A second whole run with ``--record``
wrote the top's figures to ``runs/signoff.csv``; it passed 19 checks and failed only on the pending row of the record
check itself, which is now removed. ``runs/signoff_scu_top.txt`` holds its verdict lines.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met in both modes at both corners; hold -0.8 ps at FF at one endpoint
   * - clocks
     - port-register skew 46.3 ps on core_clk (limit 44.4 ps) and 50.7 ps on net_clk (limit 50 ps); clock-pin slew
       87.6 ps at TT at 2 pins (limit 60 ps)
   * - electrical
     - one slew of 344.7 ps at an output buffer (limit 320 ps)
   * - routing, lvs
     - 2 shorts between PLL grid VSS straps and the PLL pins FBDIV[5] and LOCK; at LVS also the slices' four
       constant pt_data bits, which share one tie cell in each slice
   * - ir
     - VDD and VDDPLL pass; VSS 5.26% at the PLL (limit 2%), whose VSS joins the core grid only through the PLL's own
       grid
   * - crossings
     - the [[crossing]] entries pass; reg_rst_n into the reset controller through the PLL enable gate is unlisted
   * - structure
     - 17 constant register read bits and 23 unread register write bits not yet listed under [[allow]]
   * - rtl
     - 8 outputs, 999 registers and 117 slice inputs differ from the RTL, with 68 RTL and 39 netlist registers
       unmatched; not diagnosed, while gatesim and equiv pass
   * - DRC, equiv, gatesim, bench, coverage, mutants, placement, macros, grid, power (222.4 mW at TT, slices
       included), corners, parasitics, sdc, constrained, exceptions
     - pass
   * - levels
     - open: the slice's own run is OPEN

Flat timing (``make flat-timing``, the top's and the four slice copies' netlists and SPEF in sta) shows what the
slice's timing model hides: in func at SS, setup -88.4 ps from scan_in[1] through a slice's scan input hold buffer,
and hold -21.4 ps at SS and -13.5 ps at FF on the slices' partials into the top's final-round registers (129
endpoints at FF). The views are written without a driving cell, so the gap is in the model itself, and the slice
needs hold margin at its outputs for the top.

Project checks
--------------

``make project-checks`` on the final layouts: the PLL rules, the VDDPLL drop (0.19%), SLVT (slice 12.6%, top 7.8% of
the cells), the top's outline and channels, the scan shift through all 12 chains of the final netlists (25,982 flops,
313 s) and the four-state reset check pass. The slice's outline check fails on utilization (52.5% with taps against
52%), and flat timing fails as given above. In that run the shift SS session did not finish its boundary report in 39
minutes and was stopped; with the boundary search changed to the worst paths of each endpoint, all four sessions
finish in 7 minutes 21 seconds, and shift SS reads setup +5,394.6 ps and hold -21.4 ps (27 boundary endpoints). Each check's bad inputs failed as they must (``test-flat-timing``, ``test-scan-shift``,
``test-four-state``). ``test-layout-checks`` passed on the earlier placed databases when it was written and was not
repeated on this build.
