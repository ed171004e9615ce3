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
