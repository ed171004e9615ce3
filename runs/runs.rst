Runs
====

Each row is a run of the flow at full size that decided something. Timing is at SS with 5% OCV and the 25 ps setup
uncertainty, with scan flops and clock gates. Rows before the clock tree have ideal clocks and no hold figure; from
the tree on, hold is at FF and clocks are propagated.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis
     - scu_slice
     - synthesis
     -
     -
     -
     -
     -
     - 4,790 (35,718 cells)
   * - trial synthesis
     - scu_top
     - synthesis
     -
     -
     -
     -
     -
     - 6,450 (50,424 cells)
   * - earlier slice placement
     - scu_slice
     - placement
     - -7.6
     - -71.2
     - not run
     - not run
     - not run
     - 5,370
   * - slice placement
     - scu_slice
     - placement
     - +13.1
     - 0
     - not run
     - not run
     - not run
     - 5,370 at 50.3% beside the SRAMs
   * - first top placement
     - scu_top
     - placement
     - -2,697.5 (flow mode)
     - -16,358,081
     - not run
     - not run
     - not run
     - 85% of the die with the slices
   * - top placement
     - scu_top
     - placement
     - -22.9 func, -234.8 flow mode
     - -2,025 func
     - not run
     - not run
     - not run
     - 29.9% of the spine, channels and margins
   * - top placement, polynomial output register loads only while empty
     - scu_top
     - placement
     - -57.5 func, -132.6 flow mode
     - -1,186 func
     - not run
     - not run
     - not run
     - 85% of the die with the slices
   * - top placement, load ready kept off the beat count's decrement
     - scu_top
     - placement
     - -39.1 func, -242.1 flow mode
     - -2,243 func
     - not run
     - not run
     - not run
     - 29.9% of the spine, channels and margins
   * - slice through the tree and global routing, clock rule on M4 to M7
     - scu_slice
     - detailed routing, stopped
     - -42.1 (global route)
     - -464.5
     - -59.3
     - 0
     - 244 rectangle-only markers after 13 iterations
     - 77% of the rows beside the SRAMs
   * - routed slice
     - scu_slice
     - sign-off
     - -15.8
     - -69.8
     - -4.7 (16 endpoints)
     - 0
     - 0
     - 5,474 (51.3% beside the SRAMs)
   * - trial top tree, stock, slice views from their tree
     - scu_top
     - clock tree, stopped
     - -930.1 (start of repair)
     - -2,277,645
     - not run
     - not run
     - not run
     -
   * - trial top tree, early slice tap and delay chain
     - scu_top
     - global routing
     - +8.8
     - 0
     - +4.7
     - 0
     - not run
     -
   * - routed top
     - scu_top
     - sign-off
     - +8.2
     - 0
     - -0.8 (1 endpoint)
     - 0
     - 0 (2 PLL pin shorts at routing)
     - 7,229 (51,144 cells, fill and taps aside)
   * - closure slice (two multipliers, 8% growth), ECO in place, three rounds
     - scu_slice
     - sign-off
     - +3.7
     - 0
     - +3.0
     - 0
     - 0
     - 4,606 (53.6% beside the SRAMs with taps)
   * - slice at 13% growth, stock global routing
     - scu_slice
     - ECO round 1, stopped (DRT-1231)
     - -67.4 (global route), -22.8 (routed)
     - -2,601 (global route)
     - +1.4 (routed)
     - 0
     - 0 after detailed routing
     -
   * - slice at 13% growth, critical nets on low-resistance layers, ECO with threshold swap
     - scu_slice
     - sign-off
     - -5.5 (global route), -0.9 (ECO round 3), +2.1 (threshold swap), -6.3 (sign-off, 2 input-port endpoints)
     - -22.6 (global route), -12.3 (sign-off)
     - +4.0
     - 0
     - 0
     - 4,805 (53.1% beside the SRAMs with taps)
   * - top on the slice's third-round views, stock PLL pin access
     - scu_top
     - ECO round 1
     - -1.9 (global route), +4.5 (ECO)
     - -5.0 (global route)
     - +3.6
     - 0
     - 6 rectangle-only markers at the PLL pins; 0 after M6 was blocked beside the stubs
     -
   * - top on the final slice views
     - scu_top
     - sign-off
     - -1.8 (global route), +7.6 (sign-off)
     - 0
     - +2.7 func, +0.5 shift
     - 0
     - 0 at routing
     - 6,594 (47,531 cells, fill and taps aside)
   * - release 1.0, clean checkout of f2d9ad5 (runs/release-1.0.rst)
     - scu_slice
     - sign-off
     - -26.0 (global route), +2.7 (ECO), -5.9 (sign-off, 5 input-port endpoints)
     - -176.7 (global route)
     - +2.1
     - 0
     - 0
     - 4,810 (53.2% beside the SRAMs with taps)
   * - release 1.0, clean checkout of f2d9ad5 (runs/release-1.0.rst)
     - scu_top
     - sign-off
     - -6.1 (global route), +10.2 (sign-off)
     - -6.1 (global route)
     - +1.8
     - 0
     - 0
     - 6,595
   * - third build: 10 ps port margin in the flow, second global-routing try after GRT-0183
     - scu_slice
     - sign-off (PASS)
     - -9.9 (global route), +4.0 (ECO and sign-off)
     - -64.1 (global route)
     - +2.4
     - 0
     - 0
     - 4,738 (52.4% beside the SRAMs with taps)
   * - third build: M7 straps 1.088 um, bump pads tiled, 12 ps hold margin before routing
     - scu_top
     - sign-off (FAIL: DRC M7.W.2)
     - +0.9 (global route), +3.1 (ECO), +7.9 (sign-off)
     - 0
     - +8.3
     - 0
     - 73 M7.W.2 markers at sign-off (M7 wider than 0.64 um)
     - 6,655
   * - third build, top with 0.544 um M7 pairs 2.7 um apart
     - scu_top
     - sign-off (PASS)
     - -1.3 (global route), +2.4 (ECO and sign-off)
     - -2.7 (global route)
     - +8.9
     - 0
     - 0
     - 6,656
   * - fourth build: 15% growth in the outline (runs/closure.rst, Fourth build)
     - scu_slice
     - sign-off (PASS)
     - -1.0 (global route), +2.0 (ECO and sign-off)
     - -1.5 (global route)
     - +3.6
     - 0
     - 0
     - 4,830 (52.6% beside the SRAMs with taps)
   * - fourth build, top on the slice's new fast view (runs/closure.rst, Fourth build)
     - scu_top
     - ECO (sign-off stopped)
     - -5.5 (global route), +3.2 (ECO)
     - -76.1 (global route)
     - +3.4
     - 0
     - 0
     -
   * - fifth build: wires over 100 um buffered (runs/closure.rst, Fifth build)
     - scu_slice
     - sign-off (PASS)
     - -1.1 (global route), +2.2 (ECO and sign-off)
     - -1.1 (global route)
     - +2.1
     - 0
     - 0
     - 4,697 (51.2% beside the SRAMs with taps)
   * - fifth build: 25 ps of hold on the core scan inputs in the flow (runs/closure.rst, Fifth build)
     - scu_top
     - sign-off (FAIL: setup at tr_chal_valid)
     - -8.8 (global route), +2.3 (ECO), -8.8 (sign-off, 49 input-port endpoints)
     - -16.8 (global route), -194.7 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 6,681
   * - sixth build: 15 ps of setup at the top's ports in the flow (runs/closure.rst, Sixth build)
     - scu_top
     - sign-off (PASS)
     - -6.4 (global route), +3.3 (ECO), +3.3 (sign-off)
     - -7.0 (global route)
     - +8.0 (ECO), +9.1 (sign-off)
     - 0
     - 0
     - 6,682
   * - seventh build: the slice's views time inputs against slew with derates; 15 ps on the core scan inputs (runs/closure.rst, Seventh build)
     - scu_top
     - sign-off (PASS); flat timing passes
     - -4.4 (global route), +5.0 (ECO), +9.7 (sign-off)
     - -4.4 (global route)
     - +3.5 (ECO), +7.9 (sign-off)
     - 0
     - 0
     - 6,679
   * - release 1.1, clean checkout of 9886e1f (runs/release-1.1.rst)
     - scu_slice
     - sign-off (PASS), --release (PASS)
     - -1.1 (global route), +2.2 (ECO and sign-off)
     - -1.1 (global route)
     - +2.1
     - 0
     - 0
     - 4,697 (51.2% beside the SRAMs with taps)
   * - release 1.1, clean checkout of 9886e1f (runs/release-1.1.rst)
     - scu_top
     - sign-off (PASS), --release (PASS); project checks pass
     - -4.4 (global route), +5.0 (ECO), +9.7 (sign-off)
     - -4.4 (global route)
     - +7.9
     - 0
     - 0
     - 6,679
   * - second draw of the sampled checks, ``--seed 2027``, on release 1.1's layouts (runs/second-draw.rst)
     - both
     - DRC and mutants only
     -
     -
     -
     -
     - 0 in 47 and 224 new windows
     -
   * - release 1.2, clean checkout of b5184b2 (runs/release-1.2.rst)
     - scu_slice
     - sign-off (PASS), --release (PASS); the same files as release 1.1
     - -1.1 (global route), +2.2 (ECO and sign-off)
     - -1.1 (global route)
     - +2.1
     - 0
     - 0
     - 4,697
   * - release 1.2, clean checkout of b5184b2 (runs/release-1.2.rst); the clock tree mirrored two cells otherwise
     - scu_top
     - sign-off (PASS), --release (PASS); project checks pass
     - +1.5 (global route), +8.7 (ECO and sign-off)
     - 0.0 (global route)
     - +7.3 (ECO), +7.6 (sign-off)
     - 0
     - 0
     - 6,679
   * - release 1.3 area recovery with 73 inferred clock gates, commit a652585 (runs/release-1.3.rst); stopped
     - scu_top
     - global routing (stopped before its repair)
     - +7.3 (placement), -104.6 (clock tree), -114.4 (global route before repair)
     - -1,383.7 (clock tree)
     - +9.7 (clock tree, after 3,940 hold buffers)
     -
     -
     - 3,663 at synthesis (25,209 cells)
   * - release 1.3, clean checkout, top built at d7d538e (runs/release-1.3.rst)
     - scu_top
     - sign-off FAIL (rtl: the widened load FIFO's names); built twice with the same final DEF, netlist and SPEF
     - +10.7 (placement), +3.8 (clock tree), -14.2 (global route), -5.1 (detailed route), +6.6 (ECO)
     - -17.0 (global route)
     - +7.6 (ECO)
     - 0
     - 0
     - 4,477 at synthesis (33,599 cells)
   * - release 1.3, clean checkout, top built at 803083d (runs/release-1.3.rst)
     - scu_top
     - sign-off (PASS), --release (PASS); project checks pass; built twice with the same final DEF, netlist and SPEF
     - +17.8 (placement), -6.6 (clock tree), -10.6 (global route), -5.3 (detailed route), +3.8 (ECO and sign-off)
     - -20.4 (global route)
     - +9.7 (ECO and sign-off)
     - 0
     - 0
     - 5,338.9 (34,259 cells at synthesis)
   * - release 1.3, clean checkout (runs/release-1.3.rst)
     - scu_slice
     - sign-off (PASS), --release (PASS); the layout of release 1.2's inputs
     - -1.1 (global route), +2.2 (ECO and sign-off)
     - -1.1 (global route)
     - +2.1
     - 0
     - 0
     - 4,697
   * - release 1.4 base, development build (runs/release-1.4.rst)
     - scu_slice
     - sign-off (PASS); spare groups placed after global placement
     - +17.0 (placement), +8.3 (clock tree), -5.2 (global route), +3.3 (ECO), +4.3 (sign-off)
     - -9.0 (global route)
     - +2.1
     - 0
     - 0
     - 4,734.5 (392 spare cells)
   * - release 1.4 base, development build (runs/release-1.4.rst)
     - scu_top
     - sign-off --record (PASS); project checks pass; make handoff and handoff-compare pass
     - +28.4 (placement), -5.2 (clock tree), -4.8 (global route), +2.4 (ECO), +10.1 (sign-off)
     - -6.8 (global route)
     - +8.9
     - 0
     - 0
     - 5,438.3 (34,340 cells at synthesis, 602 spare cells)
   * - revision B, development build (runs/release-1.4.rst)
     - scu_top
     - metal-only ECO of the base: router 0 violations, compare pass; sign-off FAIL (rtl, goals cells_added 2, record), 29 checks pass, frozen and DRC among them
     - +2.4 (extraction)
     - 0
     - +8.9
     - 0
     - 0 (router), 4 corner spacing misses in two sign-off runs, kept clear after
     - 5,438.3 (no cell added, removed, moved or resized)
   * - release 1.4, clean checkout of 2e5550f (runs/release-1.4.rst)
     - scu_slice
     - make signoff (PASS, 28 checks), --release (PASS), whole --record (PASS); final DEF as the development build's
     - +4.3 (sign-off)
     -
     - +2.1
     - 0
     - 0
     - 4,734.5 (392 spare cells)
   * - release 1.4, clean checkout of 2e5550f (runs/release-1.4.rst)
     - scu_top
     - make signoff (PASS, 30 checks), project checks pass, --release (PASS), whole --record (PASS); make handoff and handoff-compare pass
     - +10.1 (sign-off)
     -
     - +8.9
     - 0
     - 0
     - 5,438.3 (602 spare cells)
   * - revision B, clean checkout of 2e5550f (runs/release-1.4.rst)
     - scu_top
     - make signoff (OPEN: rtl and goals on 'tool:' rows, record), revb-checks pass, --release (FAIL: rtl, goals, record), whole --record (FAIL only on the stale record row, row written)
     - +10.1 (sign-off)
     -
     - +8.9
     - 0
     - 0
     - 5,438.3 (no cell added, removed, moved or resized)
   * - revision B, release 1.4.1 attempts on the first machine (runs/release-1.4.1.rst)
     - scu_top
     - four ECO forms: sign-off FAIL on equiv, electrical, routing and drc (M3 corners) in turn; the last (abae82e) passed routing alone before the machine was replaced
     - +10.1 (sign-off)
     -
     - +8.9
     - 0
     - 0 (router); 4 corner spacing misses found by sign-off, kept clear after
     - 5,438.3 (no cell added, removed, moved or resized)
   * - release 1.4.1, clean checkout on the second machine (runs/release-1.4.1.rst)
     - scu_slice
     - SIGNOFF PASS (28 checks), --release PASS
     - +4.3 (sign-off)
     -
     - +2.1
     - 0
     - 0
     - 4,734.5 (392 spare cells)
   * - release 1.4.1, clean checkout on the second machine (runs/release-1.4.1.rst)
     - scu_top
     - SIGNOFF PASS (30 checks), --release PASS; project checks pass
     - +10.1 (sign-off)
     -
     - +8.9
     - 0
     - 0
     - 5,438.3 (602 spare cells)
   * - revision B, release 1.4.1, clean checkout on the second machine (runs/release-1.4.1.rst)
     - scu_top
     - ECO rule check 0 new markers, compare pass; SIGNOFF PASS (31 checks), --release PASS; revb-checks and the tests on bad inputs pass; handoff-compare pass; whole --record PASS (row renewed)
     - +10.1 (sign-off)
     -
     - +8.9
     - 0
     - 0
     - 5,438.3 (no cell added, removed, moved or resized)
   * - release 1.5, development build, first top (runs/release-1.5.rst)
     - scu_top
     - reach groups for placed logic only: 143 cells beyond 30 um of a spare; sign-off failed record (wire length) only
     - +20.5 (sign-off)
     -
     - +3.8
     - 0
     - 0
     - 5,422.1
   * - release 1.5, development build (runs/release-1.5.rst)
     - scu_slice
     - SIGNOFF PASS (29 checks); spare reach 23.2 um, 0 cells beyond 30 um; 39 spare groups
     - +4.0 (sign-off)
     - 0
     - +2.2
     - 0
     - 0
     - 4,756.9 (546 spare cells)
   * - release 1.5, development build (runs/release-1.5.rst)
     - scu_top
     - SIGNOFF PASS (30 checks, --record); spare reach 24.7 um, 0 cells beyond 30 um; 59 spare groups; project checks pass but for eco-checks, whose test ECO leaves an M2 short on this base (see the record)
     - +18.0 (sign-off)
     - 0
     - +8.3
     - 0
     - 0
     - 5,441.3 (826 spare cells)
   * - release 1.5, development build, test ECO at 0x05 (runs/release-1.5.rst)
     - scu_top
     - make eco-checks passes: rule check 0 new markers, compare pass, proof 2 of 2; each check fails on its bad inputs
     - +4.9 (ECO, route_rc)
     -
     - +8.3
     - 0
     - 0 new in the ECO's window
     - 5,441.3 (one spare inverter used)
   * - release 1.5, clean checkout of c7059bc (runs/release-1.5.rst)
     - scu_slice
     - make signoff (PASS, 28 checks), --release (PASS); final DEF and GDS as the development build's
     - +4.0 (sign-off)
     -
     - +2.2
     - 0
     - 0
     - 4,756.9 (546 spare cells)
   * - release 1.5, clean checkout of c7059bc (runs/release-1.5.rst)
     - scu_top
     - make signoff (PASS, 30 checks), every project check passes, --release (PASS); make handoff, handoff-compare, test-handoff and handoff-shift pass
     - +18.0 (sign-off)
     -
     - +8.3
     - 0
     - 0
     - 5,441.3 (826 spare cells)
   * - release 1.6, development build, first gated top (runs/release-1.6.rst)
     - scu_top
     - tree stage: every tree target passes; signoff (FAIL on levels and record only); flat timing hold -0.07 ps at FF
     - +3.2 (sign-off)
     -
     - +0.7
     - 0
     - 0
     - 5,057.9
   * - release 1.6, development build, final stage with 6 ps of hold in hand (runs/release-1.6.rst)
     - scu_top
     - signoff --record (PASS, 30 checks) after the slice's (PASS, 28 checks); flat timing passes; test ECO at 0x04 with a spare flip-flop routes with 0 new markers, its proof leaves 4 of 6 points undecided (eco-checks FAIL)
     - +3.4 (sign-off)
     -
     - +5.9
     - 0
     - 0
     - 5,059.5 (826 spare cells)
   * - repair build, first top layout, constraints of commit 4c83190 (runs/repair-build.rst)
     - scu_top
     - signoff --record (FAIL on sdc, LOCK's input delay, and on rtl)
     - +7.7 (final stage)
     -
     - +4.0
     - 0
     - 0
     -
   * - repair build, third top layout, RTL of commit 4f55915 (runs/repair-build.rst)
     - scu_top
     - signoff --record first FAIL on levels only (stale slice report), then PASS (30 checks) after the slice's new
       sign-off, and --release PASS; flat timing, scan shift, four-state, spare reach, layout checks and hand-off
       targets pass; test ECO routes with 0 new markers, its proof leaves 4 of 6 points undecided (eco-checks FAIL)
     - +8.8 (sign-off)
     -
     - +6.9
     - 0
     - 0
     - 5,061.5

The records are trial_synthesis.rst, placement.rst, clock_tree.rst, routing.rst and closure.rst. The pictures scu_slice_place.png and scu_top_place.png are
generated from the placed databases by ``openroad -python -exit scripts/layout_picture.py DATABASE PNG WIDTH`` (standard
cells shaded by density, macros green, routing blockages hatched, signal pins red), and the report excerpts are the
.txt files beside them.

scu_slice_routed.png and scu_top_routed.png are generated from release 1.5's final GDS by ``klayout -zz -rd gds=GDS
-rd png=PNG -rd width=1000 -r scripts/gds_picture.py`` (routing layers M2 to M9), and scu_cluster.png from release
1.5's clean checkout by ``scripts/cluster_picture.py`` from the top's GDS, DEF and the macros' LEFs (its usage line
gives the command); repair-build_cluster.png is drawn the same way from the repair build's third top layout.
scu_slice_place.png and scu_top_place.png are of earlier placed databases (the slice's committed
with 2a32995, the top's of release 1.3). The excerpts of
release 1.5 are release-1.5_clean_checkout.txt (the clean checkout's logs) and release-1.5_route_markers.txt (make
route-markers); the final GDS files were compared with the development build's by ``scripts/gds_digest.py``.
