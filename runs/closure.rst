Closure round
=============

This round took the RTL to two multipliers a slice, rebuilt both levels and replaced the ECO stage's full reroute
with an ECO in place. The slice runs are ``make slice-gds`` and ``make slice-views`` on commit 8333230 (THREADS=6),
and its sign-off run is ``signoff run signoff/scu_slice.toml -j 4 --record`` on the same layout.

Slice
-----

Synthesis gave 29,726 cells (35,710 with three multipliers), and the floorplan derived a 119.232 x 171.192 um die
(20,412 um2, aspect 1:1.44) from them. Placement met setup by 23.6 ps and the clock tree left 10.0 ps of setup and
3.8 ps of hold. Each SRAM pair now has a BUFx4 leaf of its own below the register tree, so no register shares a leaf
with an SRAM clock pin. Global routing read the layout much worse than placement did, and its two repair rounds
stopped short::

    global_route: before repair, setup -59.9 ps, hold -29.4 ps
    global_route: after repair round 2, setup -16.2 ps, hold -3.7 ps

Detailed routing took 21 minutes and ended with no violation. Extraction then read the routed layout another 30 ps
worse than global routing had, with 42 slew misses::

    eco: route, setup -46.9 ps, hold -5.5 ps, 42 slew and 0 capacitance misses

The worst paths run from the operand select registers (u_eval.select) through the operand multiplexers into the
first pipeline registers of a multiplier. Each operand bit fans out to 31 partial products, so the path ends in a
long, heavily loaded net that repair can split but not shorten.

ECO in place
~~~~~~~~~~~~

The ECO stage (``scripts/eco.sh``) now works in rounds. Each round extracts the last database in a session of its
own, because extraction rewrites the wires in memory, then repairs on those parasitics, legalizes only the new and
resized cells and reroutes only the nets whose pins changed or moved. On the previous three-multiplier slice one
round took setup from -17.5 to +5.3 ps and hold from -5.1 to +2.0 ps with 17 cells and 42 nets rerouted.

Three versions ran on the new slice.

.. list-table::
   :header-rows: 1

   * - Version
     - Round 1
     - Round 2
     - Round 3
   * - slew repair with no cell list
     - setup -113.6 ps, hold +2.5 ps, 12 slew misses
     - stopped
     -
   * - repair with synthesis's cell list
     - setup -24.8 ps, hold +2.5 ps, 0 slew misses
     - 1 cell added, stopped
     -
   * - launch flops one level earlier as well
     - setup -11.3 ps, hold +0.8 ps
     - setup +3.7 ps, hold -0.8 ps
     - setup +3.7 ps, hold +3.0 ps

In the first version repair_design strung hold buffers (HB1xp67, 190 ps each) along long wires, since OpenROAD had
no dont-use list. Repair now keeps to the cells that synthesis maps to, and hold repair alone may use the delay
buffers. With that list repair stopped at -24.8 ps, because every remaining path ran through the same operand nets.
Each round now also moves the launch flops of the failing paths, when their own inputs have 60 ps to spare, from
their leaf net to the net above it. Round 1 moved u_eval.select[10], u_eval.source_b[1] and folded[105], and round
2 moved u_eval.select[10] once more. Each round rerouted 2 to 204 nets, and every round's detailed routing ended
with no violation.

Sign-off
~~~~~~~~

Sign-off's own extraction gave the same slack as the ECO's last round: setup +3.7 ps at SS and hold +3.0 ps at FF,
in both modes. Every check passed except clocks, where one register clock pin has 108.3 ps of slew at TT against
60 ps::

    fail slew/func/TT: 108.25 ps (at most 60), u_fold.g_multiplier[0].u_difference.a[19]$_DFF_P_/CLK; 1 of 3959 pins over

The tree's clustering, with a 40 um diameter, left that register 45 um from its leaf buffer. The top's clock stage
now moves every register more than 25 um from its leaf buffer to a nearer leaf below the same root. The slice's
clock stage was not changed in this round, because the top is built on this slice's views and a new slice would
have meant building the top again.

.. list-table::
   :header-rows: 1

   * - Slice figure
     - Before (three multipliers)
     - After
   * - Cells at synthesis
     - 35,710
     - 29,726
   * - Die
     - 130.0 x 171.2 um (22,260 um2)
     - 119.2 x 171.2 um (20,412 um2)
   * - Cell area at sign-off
     - 5,474 um2
     - 4,606 um2
   * - Setup, SS
     - -15.8 ps (10 endpoints)
     - +3.7 ps
   * - Hold, FF
     - -4.7 ps (16 endpoints)
     - +3.0 ps
   * - Clock-pin slew, TT
     - 159.1 ps at 7 pins
     - 108.3 ps at 1 pin
   * - Power, TT, workload
     - 48.98 mW
     - 50.29 mW
   * - Wire length
     - 310,140 um
     - 326,610 um
   * - Utilization beside the SRAMs, taps counted
     - 52.5%
     - 53.6% (limit 52%)

The outline allowed 8% of growth from synthesis, and the cells grew 8.6% (4,242 to 4,606 um2 after the scan swap)
through the tree, the repairs and the ECO, so the routed slice fills 53.6% of the area beside the SRAMs with taps
counted (``make check-outline-slice``). A 12% allowance would give a 121 um wide die, still inside the 21,000 um2
ceiling.

Slice model against flat timing
-------------------------------

On the previous layouts flat timing missed hold by 13.5 ps at FF on the slices' partials into the top, where the
top, timed against the slice's views, met it with 3.7 ps. One path (u_slice3 pt_data[122] into u_final.odd[243],
FF, func), taken apart in sta on both sides, placed the whole 17.3 ps difference in the slice's clock-to-output arc.

.. list-table::
   :header-rows: 1

   * - Element
     - Top against the views (ps)
     - Flat (ps)
   * - Launch clock to the slice's tap buffer
     - 105.5
     - 103.6
   * - Tap to pt_data[122]
     - 253.8 (model arc 251.8)
     - 237.1
   * - Data arrival
     - 388.7
     - 371.5
   * - Hold slack
     - +3.7
     - -13.6

write_timing_model keeps only the latest arrival at each output. On the slice alone the earliest path to
pt_data[122] arrives at 239.8 ps and the latest at 272.5 ps, and the model's table gives the late one, so the top
used it for hold too. Derates set in the view session do not change the tables. The top's SDC now derates the
slices' arcs to 93% for early analysis (237 against 254 ps on that path); a small case in sta showed the derate
applied to the model's arcs.

Flat timing also missed setup by 88.4 ps at SS from scan_in[1] into a slice, where the top met it by 53.4 ps. The
top delivered 369 ps of slew at the slice's pin, over the kit's 320 ps limit, and the model's scalar setup value
was computed with an ideal edge: inside the slice a hold buffer took 229.6 ps at that slew against 110.2 ps at a
sharp one. The slice's models carry no transition limit on their pins, so neither the top's repair nor its slew
check saw it. The top's SDC now sets the kit's 320 ps limit on the whole design, and each scan chain now starts and
ends at the flops nearest its ports.

Slice, second build
-------------------

The slice was built again from synthesis on commit 07371f9 with three changes: 13% of growth in the outline, the
clock stage's move of far registers to a nearer leaf, which the top already had, and a new global-routing setting.
The outline came to 121.824 x 171.192 um (20,855 um2, aspect 1:1.41). Placement met setup by 11.1 ps, and the
clock stage moved 16 registers and left 7.5 ps of setup and -0.3 ps of hold.

Global routing first ran as before and read the layout far worse than placement had::

    global_route: before repair, setup -132.7 ps, hold -51.0 ps
    global_route: after repair round 2, setup -67.4 ps, hold -0.8 ps

Every worst path ran from u_eval.select[12] through an operand multiplexer into multiplier 0. The multiplexer sits
at y = 132 um beside its select registers, and its output net (g_multiplier[0].u_modmul/net4201) runs 115 um south
to the multiplier's partial products at y = 6 to 20 um. The router had laid it on M2 and M3, whose resistance gave a
slew of 299 ps and 99 ps of wire delay at SS at the buffer it feeds. Repair could size and split the net's loads but
did not move it to another layer. Global routing now routes the most critical tenth of the nets first and keeps them
on low-resistance layers (``-critical_nets_percentage 10 -resistance_aware``), and repair buffers any wire over 60 um.
On the same clock-stage database:

.. list-table::
   :header-rows: 1

   * - Global routing
     - Before repair
     - After round 1
     - After round 2
   * - as before
     - setup -132.7 ps, hold -51.0 ps
     - setup -119.5 ps, hold -26.2 ps
     - setup -67.4 ps (TNS -2,601 ps), hold -0.8 ps
   * - critical nets first, on low-resistance layers
     - setup -30.4 ps, hold -14.7 ps
     - setup -3.7 ps, hold -2.1 ps
     - setup -5.5 ps (TNS -22.6 ps), hold +1.7 ps

Both routed with no overflow. The first version was routed in detail as well, and its ECO stopped in round 1 when
the detailed router found two scan-enable pins that the round had not touched without an access point::

    [ERROR DRT-1231] Pin u_fold.base\[0\]\[0\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin folded\[213\]$_DFFE_PP_/SE does not have access point

An ECO round that stops this way now runs once more with those pins' nets unrouted as well, up to three times.

With the new global routing the slice routed in detail in 15.5 minutes with no violation, and extraction read it at
setup -22.8 ps and hold +1.4 ps, with no slew or capacitance miss. Its ECO rounds went as follows.

.. list-table::
   :header-rows: 1

   * - ECO version
     - Round 1
     - Round 2
     - Round 3
   * - launch-early move on setup slack at the flop's inputs only
     - 7 flops moved, setup -148.0 ps, hold -4.0 ps, 11 slew misses
     - 3 flops moved, stopped
     -
   * - and 60 ps of hold slack at its outputs
     - no flop moved, 8 cells, setup -10.8 ps, hold +4.0 ps
     - 13 nets rerouted, setup -2.0 ps
     - 2 nets rerouted, setup -0.9 ps, hold +4.0 ps

In the first version round 1 moved the port register ld_valid_q one level earlier. That left 57 hold misses, and
hold repair put a delay buffer (HB4xp67) in front of 21 loads of the register's output net, whose routed wire made it
take 272 ps on the path into u_bank_eq_0's write data. The move now needs 60 ps of hold slack at the flop's outputs
too. With that guard no flop qualified, and repair alone left one endpoint at -0.9 ps: multiplier 0's operand path
from u_eval.select[10], whose outputs have 50.6 ps of hold slack at FF.

The ECO now ends with a threshold swap when a setup miss is left after three rounds (``flow/eco_vt.tcl``). A cell
and its SLVT twin share footprint and pins, so the swap moves no wire and needs no routing. On the slice the swap
took the 13 data-path cells of that one path from LVT or RVT to SLVT and left setup +2.1 ps and hold +4.0 ps after
extraction::

    eco: eco_3, setup -0.9 ps, hold 4.0 ps, 0 slew and 0 capacitance misses
    eco_vt: pass 1, 13 cells to SLVT, setup 2.1 ps, hold 4.0 ps
    eco: eco_vt, setup 2.1 ps, hold 4.0 ps, 0 slew and 0 capacitance misses

A third version of the launch-early move, with a 40 ps hold guard in every round, moved u_eval.select[10] in round
1 (setup +0.6 ps, hold -3.0 ps) and then stopped in round 2 inside repair_timing with RSZ-0074 (no tree from the
global routes of a net); with the 40 ps guard in round 3 only, the move met setup (+1.1 ps) but left hold misses of
-3.4 to -0.9 ps at four endpoints elsewhere, because rerouting the leaf's parent net shifted its other branches.
Neither was kept.

The swap changed a few of the slice's boundary arcs by up to 0.5 ps, so its timing models differ from those of the
third round, and the top is built again on them.

Top
---

The top was first built on the slice's third-round views (setup -0.9 ps), from synthesis (44,556 cells) on a
308.016 x 357.696 um die (110,176 um2). Placement met setup by 15.9 ps, and the clock stage moved 83 registers to a
nearer leaf and left setup +7.2 ps and hold -0.4 ps. Global routing with the critical nets first read setup +11.2 ps
and hold -3.4 ps, and -1.9 ps and +3.2 ps after repair. Detailed routing ended with 6 markers::

    violation type: Rect Only
        srcs: net:pll_fbdiv\[0\]
        bbox = (144.5920, 51.6800) - (144.6240, 51.7440) on Layer M6

Each PLL signal pin has an upright 64 nm stub on M6, whose preferred direction is horizontal, beside its 3 um on M7.
A wire that joins a stub on M6 forms an L, which M6's rectangle-only rule forbids. The top's global routing now
blocks M6 for 0.5 um on either side of each of the 10 stubs (``flow/top_global_route.tcl``), so the router reaches
the pins on M7. Detailed routing then ended with no violation in 20 minutes, and the ECO's first round closed the rest::

    eco: route, setup -5.8 ps, hold 3.6 ps, 14 slew and 0 capacitance misses
    eco: eco_1, setup 4.5 ps, hold 3.6 ps, 0 slew and 0 capacitance misses

Slice sign-off
~~~~~~~~~~~~~~

``signoff run signoff/scu_slice.toml -j 3 --record`` on this slice passed every check but slack, among them clocks,
whose worst clock-pin slew is now 27.4 ps at TT (108.3 ps before the far registers moved)::

    fail setup/func/SS: -0.006315 ns (at least 0), rc_op[1] to rc_op_q[1]$_DFFE_PP_/D; 2 of 9023 endpoints miss, by 0.01233 ns in all

Both failing endpoints start at input ports (rc_op[1] into rc_op_q[1] at -6.3 ps, rst_n into token_odd[4] at
-6.0 ps). The ECO's own timing read the first at +2.9 ps. The port budgets count from a reference register that
``at_mean_arrival`` picks as the one nearest the mean clock arrival. The flow's session picked folded[222] (294.8
ps) and sign-off's picked g_multiplier[0].u_modmul/full_q[51] (304.0 ps), so sign-off's input arrivals are 9.2 ps
later. A single-corner session of the flow picked folded[222] as well, so the corners loaded are not the cause. The
path also carries two hold buffers (HB4xp67, 110 and 106 ps at SS), which hold repair at FF put there. The fix
that follows is to repair the port paths with a margin of about 10 ps in the ECO, which needs the slice, and then
the top, built again.

.. list-table::
   :header-rows: 1

   * - Slice figure
     - Closure round (8% growth)
     - Second build (13% growth)
   * - Die
     - 119.232 x 171.192 um (20,412 um2)
     - 121.824 x 171.192 um (20,855 um2)
   * - Setup, SS
     - +3.7 ps
     - -6.3 ps (2 input-port endpoints)
   * - Hold, FF
     - +3.0 ps
     - +4.0 ps
   * - Clock-pin slew, TT
     - 108.3 ps at 1 pin
     - 27.4 ps
   * - Cell area at sign-off
     - 4,606 um2
     - 4,805 um2
   * - Utilization beside the SRAMs, taps counted
     - 53.6%
     - 53.1%
   * - SLVT share
     - 12.6%
     - 10.4%
   * - Static IR drop
     -
     - 0.67% (limit 1%)
   * - Power, TT, workload
     - 50.29 mW
     - 50.46 mW
   * - Wire length
     - 326,610 um
     - 318,307 um

The cells grew 16% from synthesis with the taps counted, against the 13% that the outline allowed, so the slice
still fills more than 52% of the area beside its SRAMs. An outline that allowed 16% would be about 123 x 171 um
(21,040 um2), over the 21,000 um2 die ceiling, so the two limits hold together only if the growth stays under about
14%.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on the final layouts of this build (four sessions, about 2 minutes each) gave:

.. list-table::
   :header-rows: 1

   * - Session
     - Before (three-multiplier layouts)
     - This build
   * - func SS
     - setup -88.4 ps (scan_in[1] into a slice), hold -21.4 ps
     - setup -1.0 ps (scan_in[0] into u_slice0/ld_addr_q[1]), hold +17.1 ps
   * - func FF
     - hold -13.5 ps (129 endpoints)
     - hold -5.7 ps (42 endpoints, TNS -103.7 ps), all on the slices' partials into u_final
   * - shift SS
     - hold -21.4 ps
     - setup and hold met (hold +16.8 ps)
   * - shift FF
     - hold -13.5 ps
     - hold -6.3 ps, from scan_in[9] into u_final.u_multiplier/g_level[4].rows_in[357]

The top's SDC now derates the slices' model arcs to 93% for early analysis and limits slew into them to 320 ps, and
the chains end at the flops nearest their ports. That took the flat misses from 88 and 21 ps to 6 ps and under. The
partials' hold still reads 5 to 6 ps worse flat than at the top against the slices' models, which is the margin that
the hold repair at the top would need on those endpoints. The shift FF miss from scan_in[9] has not been diagnosed.

Top on the final slice views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built once more from synthesis on the slice's final views (``make top-gds``, 58 minutes). Placement met
setup by 14.7 ps, the clock stage left +5.0 ps and +3.3 ps, and global routing -1.8 ps and +3.7 ps after repair.
Detailed routing ended with no violation, and one ECO round closed the extracted layout::

    eco: route, setup -12.5 ps, hold 0.9 ps, 14 slew and 0 capacitance misses
    eco: eco_1, setup 7.6 ps, hold 2.7 ps, 0 slew and 0 capacitance misses

``signoff run signoff/scu_top.toml -j 4 --record`` passed slack (setup +7.6 ps at SS, hold +2.7 ps in func and
+0.5 ps in shift at FF), clocks (the port-register skew and clock-pin slew that failed before), electrical,
routing, LVS, RTL, structure and crossings, which were all open after the previous top's run. The bump sources are
new in this run: sign-off now feeds each supply at the 16 um bumps on the M9 straps instead of over every strap, and
VDD and VSS miss the top's 2% share::

    fail drop/VDD: 2.2727 % (at most 2), 15.9 mV at u_slice0 (62.964, 270.375)
    fail drop/VSS: 2.226 % (at most 2), 15.6 mV at u_slice2 (62.964, 86.913)

The worst points lie inside the slices' outlines, between the bumps, where the M8 and M9 straps (1.6 um at a 12 um
pitch for the pair) carry the slices' 50 mW each. The slice's own drop (0.67%) keeps the sum under the 3% in all.
Wider M8 and M9 straps are the next step, which means building the top again from its power grid.

The run's verdict was ``SIGNOFF FAIL scu_top (not signed off): 28 passed; failed: ir; open: levels``. DRC passed
(3,356 s into the run, which took 56 minutes). The ir row was added to ``signoff/pending`` while the run went on, so ir reads as
failed here; with the present list it stands open. The run was not repeated for that.

Third build: port margin, M7 straps, bump pads and hold margin at the top
--------------------------------------------------------------------------

After release 1.0, both levels were built once more in the project's build folder (``make slice-gds slice-views``,
then ``make top-gds``, six and nine threads) with four changes, each from a reading of the last build:

* The slice's SDC keeps 10 ps on the functional ports' setup budgets in the flow's own mode. With both corners
  loaded, ``at_mean_arrival`` takes the register nearest the mean at both corners; sign-off, with the slow corner
  alone, took one whose clock arrives 9.2 ps later, and so read the two input-port paths 9 ps worse than the ECO did.
* The top's M7 straps were made 1.088 um wide instead of 0.544 um, which the deck turned out to refuse (Top, below);
  the grid now has 0.544 um pairs 2.7 um apart instead of 5.4 um. Sign-off's IR drop feeds each slice's 50 mW at one
  point of its M6 pins, and the worst drop was there, in the vias and straps next to that point. Analyses of the
  power-grid database alone (``analyze_power_grid`` with sign-off's layer resistances and the slices' and the mask
  SRAM's power) compared the choices: 2.26% on VDD as built; 2.04% with M7 1.088 um wide; 1.88% with M7 at 1.6 um; M8 and
  M9 wider than 2 um are refused by pdngen (PDN-0107), and 2.0 um left channels it could not repair (PDN-0179). The top
  routes 8% of M7, and no M7 pin lies within 80 nm of the wider straps.
* The bump source points tile each 16 um pad's overlap with the M9 straps under it (ten 1.6 um squares a strap)
  instead of three points 6 um apart, since the pad touches the strap along its whole width. With both changes the
  analysis read 1.80% on VDD and 1.45% on VSS.
* The top repairs hold before routing with 12 ps in hand instead of 5. The flat check's shift miss from scan_in[9]
  was read to its cause: the input's hold budget counts from the register nearest the mean clock arrival, and in the
  flat netlist, whose mean includes the slices' registers, that register is
  u_link.u_transcript.u_poly_fifo.memory[0][21] (clock at 370.6 ps), not the top's own reference, and the path read
  6.8 ps worse flat (-6.3 ps) than at the top (+0.5 ps). The chain's first flop sits behind the final-round clock
  gate, clocked 71 ps after the reference, so its hold rests on buffers. The slices' partials read 8 ps worse flat
  than at the top against the slices' models.

Slice
~~~~~

Global routing stopped in the first design repair with ``[ERROR GRT-0183] Net net8621: heap underflow during 3D maze
routing``. The net joined a buffer that wire-length repair had put in the 9 um channel between u_bank_c_0 and
u_bank_c_1 to a NAND gate 35 um east. A session that catches the error and routes again aborts in the router
(an assertion in ``mazeRouteMSMDOrder3D``), so the stage runs once more from the clock tree's database
(``scripts/global_route.sh``), with design repair on placement parasitics, legalized and routed before timing repair::

    global_route: before repair, setup -19.3 ps, hold -8.2 ps
    global_route: after repair round 1, setup -19.9 ps, hold 2.2 ps
    global_route: after repair round 2, setup -9.9 ps, hold 4.1 ps

Detailed routing ended with no violation in 774 s, and one ECO round closed the rest::

    eco: route, setup -29.7 ps, hold -9.4 ps, 12 slew and 0 capacitance misses
    eco: round 1 added 40 cells, 213 nets to route again
    eco: eco_1, setup 4.0 ps, hold 2.4 ps, 0 slew and 0 capacitance misses

``signoff run signoff/scu_slice.toml -j 4 --record`` gave ``SIGNOFF PASS scu_slice: 28 passed`` (setup +4.0 ps at
SS, hold +2.4 ps at FF, cell area 4,738 um2, 50.44 mW; ``runs/signoff_scu_slice.txt``). The port paths that failed
before now meet. ``make check-outline-slice`` reads 52.4% beside the SRAMs (53.1% before), still over 52%;
SLVT is 10.5% of the cells.

Top
~~~

The top was built from its floorplan on the new slice views (50 minutes). Placement met setup by 13.6 ps, the
clock stage left +9.3 ps and +7.9 ps, and global routing ended at +0.9 ps and +10.5 ps after repair, with no
overflow. Detailed routing ended with no violation in 1,079 s, and one ECO round::

    eco: route, setup -10.9 ps, hold 8.3 ps, 14 slew and 0 capacitance misses
    eco: eco_1, setup 3.1 ps, hold 8.3 ps, 0 slew and 0 capacitance misses

``make check-bump-sources`` passed on the new power grid (41 VDD bumps with 550 points, 36 VSS bumps with 480, 2
VDDPLL bumps with 40).

``signoff run signoff/scu_top.toml -j 4 --record`` on this top (2,966 s) passed 29 checks, slack (setup +7.9 ps,
hold +8.3 ps), IR drop (worst 1.80%, 12.6 mV), levels (the slice now passes) and LVS among them, and failed DRC::

    fail rule/M7.W.2: 73 of 'Max. horizontal width of M7 : 640nm' at (158.68, 209.49) in scu_top, (164.08, 209.49) in scu_top, (160.31, 210.28) in scu_top and 70 more; stock blocks have none
    SIGNOFF FAIL scu_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, faults, record

The deck allows M7 no wider than 0.64 um, which the power-grid analyses had not judged. The same analyses compared
straps the deck allows: 0.544 um pairs 2.7 um apart read 1.79% on VDD and 1.57% on VSS; 0.64 um pairs 5.4 um apart,
1.95%; 0.544 um pairs 3.6 um apart, 1.77% on VSS; 0.64 um pairs 2.7 um apart, 1.73%. The top's grid now has 0.544 um
M7 pairs 2.7 um apart (the geometry that passed DRC before, twice as dense), and no M7 pin lies within 80 nm of them.
The top was built again from its power grid; its figures follow under Top, second power grid. The record of the
run above was not kept, since its layout was replaced.

Top, second power grid
~~~~~~~~~~~~~~~~~~~~~~

The top was built again from its power grid (``make top-gds``, 3,002 s) with 0.544 um M7 pairs 2.7 um apart.
Placement and the clock stage read as before (+13.6 ps; +9.3 ps and +7.9 ps), global routing ended at -1.3 ps
(TNS -2.7 ps) and +10.4 ps after repair with no overflow, detailed routing with no violation in 1,000 s, and one ECO
round::

    eco: route, setup -16.2 ps, hold 8.9 ps, 14 slew and 0 capacitance misses
    eco: round 1 added 10 cells, 130 nets to route again
    eco: eco_1, setup 2.4 ps, hold 8.9 ps, 0 slew and 0 capacitance misses

``signoff run signoff/scu_top.toml -j 4 --record`` (2,961 s) gave ``SIGNOFF PASS scu_top: 30 passed`` (setup +2.4 ps
at SS, hold +8.9 ps at FF in func and in shift, IR drop 1.79% on VDD and 1.58% on VSS at u_slice2 and 0.41% on
VDDPLL, DRC, LVS, levels and mutants among them; 225.3 mW, cell area 6,656 um2; ``runs/signoff_scu_top.txt``).
With the slice's pass, both levels sign off on this build. It was made in the project's build folder, not from a
clean checkout.

``make project-checks`` on the slice and this top: ``check-layout`` failed only on the slice's utilization (52.4%);
the PLL's rules and the timing of its pins in both modes, the VDDPLL drop (0.400%), SLVT (slice 10.5%, top 10.8%),
the top's outline and channels passed. ``check-bump-sources``, ``scan-shift-slice`` (2 chains, 3,959 flops, 18 s),
``scan-shift-top`` (12 chains, 22,570 flops, 162 s) and ``four-state`` passed, each with its bad cases failing as they
should, and ``flat-timing`` (325 s) failed on hold at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Second power grid
   * - func SS
     - setup +2.4 ps, hold +18.3 ps
   * - func FF
     - hold -2.8 ps at 9 endpoints (u_slice0 5, u_slice1 1, u_slice2 1, u_slice3 2), worst u_slice2/pt_data[121] into
       u_final.even[242]
   * - shift SS
     - setup +5,416 ps, hold +18.3 ps
   * - shift FF
     - hold -2.8 ps, the same endpoints

Flat timing on the first power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` (341 s, both bad cases failing as they should):

.. list-table::
   :header-rows: 1

   * - Session
     - Top on the final slice views (above)
     - This build
   * - func SS
     - setup -1.0 ps, hold +17.1 ps
     - setup +7.9 ps, hold +18.3 ps
   * - func FF
     - hold -5.7 ps (42 endpoints)
     - hold -1.6 ps (2 endpoints, TNS -2.1 ps): u_slice1/pt_data[0] into u_final.odd[0], and pt_data[72] into odd[70]
   * - shift SS
     - met
     - setup +5,414 ps, hold +18.3 ps
   * - shift FF
     - hold -6.3 ps (scan_in[9])
     - hold -1.6 ps, the same two paths

The two remaining misses are on the partials of u_slice1. The top, timed against the slice's model, read hold on
them at +8.3 ps or more, so flat timing read them about 10 ps worse. An experiment repeated the top's ECO from the
same routed database with 12 ps of hold in hand (``repair_timing -hold -hold_margin 12`` in ``flow/eco.tcl``, on a
copy outside the build folder, four threads): the top read +3.1 ps setup and +12.0 ps hold with 74 cells added, and
flat timing at FF then read -0.7 ps at one endpoint (u_slice1/pt_data[72] into u_final.odd[70]). So the gap is over
12 ps on that path. The slice's model keeps only the latest clock-to-output of each output, which makes hold at the
top optimistic by the spread between the earliest and the latest arc (``make handoff-compare`` shows the same on the
top's own model: 17 to 20 ps at FF). Repair at the top cannot see that spread; a hold budget on the slice's
partial outputs (``set_output_delay -min``), repaired inside the slice against its own earliest arcs, can. That
means building the slice and then the top again, and it was not done in this round. The experiment's change was not
kept.

Fourth build: the slice's fast view and outline
-----------------------------------------------

Fast view
~~~~~~~~~

The flat check's last miss (hold at FF, -2.8 ps on the slices' partials into ``u_final``) was read to its cause on
the third build's layouts. In a session on the routed slice at FF with its view constraints, the earliest path to
pt_data[121] arrives at 221.6 ps at 10 fF (5% early derate) and the latest at 252.4 ps (5% late derate), and the
slice's FF model gave 252.6 ps there. The model's tables stayed the same, to the digit, with the derates removed or
with the late derate set to 0.95: ``write_timing_model`` keeps the latest path of each arc and leaves derates out.
The top's SDC derated the slices' arcs to 93% for early analysis (Closure round), which still read these paths about
13 ps later than flat timing. ``flow/timing_model.tcl`` now moves each output's clock-to-output tables in the slice's
fast view so that at 10 fF they give the earliest arrival (sign-off's 5% early derate included) divided by 0.95, the
early derate that the top applies to the model again; the tables keep their slope against load. The top's 93%
derate on the slices was removed. On the third build's top, read with the new view in a session of its own at FF
(func), the worst hold on the partials was -2.66 ps at u_final.even[242], where flat timing read -2.82 ps; the next
four endpoints read -1.42, -0.77, -0.57 and -0.48 ps, the same order as flat timing's.

Slice
~~~~~

The slice was built from its floorplan (``make slice-gds slice-views``, six threads) with 15% of growth in the
outline instead of 13%, and 0.432 um instead of 0.54 um at its west and east edges: core 121.392 x 170.1 um, die
122.256 x 171.192 um (20,930 um2 against the 21,000 um2 ceiling). Global routing ended at -1.0 ps (TNS -1.5 ps) and
+3.7 ps after repair, detailed routing with no violation in 755 s, and one ECO round left +2.0 ps and +3.6 ps.
``signoff run signoff/scu_slice.toml -j 4 --record`` gave ``SIGNOFF PASS scu_slice: 28 passed`` (setup +2.0 ps,
hold +3.6 ps, cell area 4,830 um2, 50.53 mW), and ``make check-outline-slice`` read 52.6% beside the SRAMs, over 52%
as before (52.4%).

The cells grew 14% from the scan netlist (4,242 to 4,830 um2), all of it in buffers: logic cells, inverters and
flops kept their area. By instance name on the routed slice (``make slice-script`` with a counting script, not kept):

.. list-table::
   :header-rows: 1

   * - Buffers
     - Release 1.0's slice
     - This slice
   * - wire-length repair (``wire*``)
     - 1,648, 197.4 um2
     - 1,696, 205.0 um2
   * - design repair at placement (``place*``)
     - 1,929, 166.1 um2
     - 1,960, 168.2 um2
   * - hold repair (``hold*``)
     - 1,417, 143.0 um2
     - 1,190, 120.4 um2
   * - inside the multipliers' hierarchy (``g_*``)
     - 516, 50.8 um2
     - 857, 85.5 um2

A larger outline therefore does not bring utilization down by itself: at the die ceiling, the area beside the SRAMs
is at most about 9,480 um2, which these cells and their taps (4,949 um2) would fill to 52.2%. Global routing's repair
buffers every wire over 60 um, which the Closure round set when a 115 um operand net ran on M2 and M3; global routing
now also keeps the most critical tenth of the nets on the low-resistance layers. Global routing was repeated from
this slice's clock-tree database, outside the build folder on four threads, with other limits:

.. list-table::
   :header-rows: 1

   * - Wire-length limit
     - Setup after repair
     - Hold after repair
     - Buffers (area)
   * - 60 um (this build)
     - -1.0 ps (TNS -1.5 ps)
     - +3.7 ps
     - 5,296 (536.5 um2)
   * - 100 um
     - -1.1 ps (TNS -1.1 ps)
     - +1.1 ps
     - 3,962 (396.3 um2)
   * - none
     - -13.5 ps (TNS -22.8 ps)
     - +3.6 ps
     - 3,465 (314.5 um2)

Without a limit the worst path ran from ``u_ctrl.g_word_select[0].g_lane[0].select_q`` through its buffer tree into
``folded[30]``, with 130 and 149 ps in two gates on long, unbuffered nets. The slice now buffers wires over 100 um
(the top keeps 60 um), which gives the same setup with 140 um2 less, 1.5% of the area beside the SRAMs.

Top on the new view
~~~~~~~~~~~~~~~~~~~

The top was built from its floorplan on this slice's views (``make top-gds``, nine threads): die 308.880 x 357.696 um
(110,485 um2). Global routing ended at -5.5 ps (TNS -76.1 ps) and +10.0 ps after repair, detailed routing with no
violation in 1,066 s, and one ECO round left +3.2 ps and +3.4 ps (12 cells added, 39 nets routed again). Its sign-off
run was stopped nine minutes in, together with ``make project-checks``, when that target's bump-source check began
to build the slice again after ``flow/global_route.tcl`` had changed; it was not repeated, since the top is built
again on the next slice. ``make flat-timing`` on this slice and top (343 s; outside the build folder):

.. list-table::
   :header-rows: 1

   * - Session
     - Fourth build
   * - func SS
     - setup +2.0 ps, hold +17.2 ps
   * - func FF
     - hold +3.7 ps; the slices' partials into ``u_final`` +3.7 to +12.7 ps (they were -2.8 ps)
   * - shift SS
     - setup +5,421.7 ps, hold +9.9 ps
   * - shift FF
     - hold -7.6 ps at scan_in[8] and -1.2 ps at scan_in[9], into the first scan flops in ``u_final``

The shift miss is the top's own path. In the flow's mode the same path read +11.9 ps at FF, in shift -7.6 ps: in
shift the clock comes through the PLL bypass gate (an AND2 with a 52 ps slew), and the port budget counts from
another register (``u_sum.g_point[2].u_first.b[5]``, clocked at 368.7 ps, against the capture flop's 440.0 ps
behind the final-round clock gate). The flow's SDC now asks 25 ps of hold on the core chains' inputs, over the
19.5 ps measured.

Fifth build: the slice's 100 um wire limit, the top's scan-input hold
---------------------------------------------------------------------

Slice
~~~~~

The slice was built again from global routing (``make slice-gds slice-views``, six threads) with the 100 um wire
limit. Global routing ended at -1.1 ps (TNS -1.1 ps) and +1.1 ps after repair, as in the four-thread trial, with no
overflow; detailed routing with no violation in 768 s; and one ECO round::

    eco: route, setup -32.8 ps, hold -4.4 ps, 15 slew and 0 capacitance misses
    eco: round 1 added 46 cells, 143 nets to route again
    eco: eco_1, setup 2.2 ps, hold 2.1 ps, 0 slew and 0 capacitance misses

``signoff run signoff/scu_slice.toml -j 4 --record`` gave ``SIGNOFF PASS scu_slice: 28 passed`` (setup +2.2 ps at
SS, hold +2.1 ps at FF, cell area 4,697 um2, 50.40 mW; ``runs/signoff_scu_slice.txt``), and ``make
check-outline-slice`` read 51.2% beside the SRAMs, within 52%, at an aspect of 1.40.

Top
~~~

The top was built from its floorplan on this slice's views with 25 ps of hold in hand on the core chains' scan
inputs in the flow (``make top-gds``, nine threads). Placement met setup by 16.6 ps, the clock stage left +8.6 ps
and +10.0 ps, global routing ended at -8.8 ps (TNS -16.8 ps) and +11.6 ps after repair with no overflow, detailed
routing with no violation in 1,315 s, and one ECO round::

    eco: route, setup -9.1 ps, hold 8.8 ps, 14 slew and 0 capacitance misses
    eco: round 1 added 15 cells, 32 nets to route again
    eco: eco_1, setup 2.3 ps, hold 8.6 ps, 0 slew and 0 capacitance misses

``signoff run signoff/scu_top.toml -j 4 --record`` on this top (3,447 s) failed on slack alone; 29 checks passed, DRC, LVS,
IR drop and levels among them::

    fail setup/func/SS: -0.008779 ns (at least 0), tr_chal_valid to u_link.u_transcript.u_chal_fifo.memory[0][21]$_DFFE_PP_/D; 49 of 14299 endpoints miss, by 0.1947 ns in all

The input's budget counts from ``u_link.u_load.stage_data[44]``, the register that sign-off, at SS alone, takes as
nearest net_clk's mean arrival (clocked at 197.8 ps, 10 ps after the capture flop); the flow, with both corners
loaded, takes another, and its ECO read every path at +2.3 ps or more. This is the slice's trap of the third build
at the top. The top's flow now keeps 15 ps on its functional ports' setup budgets (11.1 ps measured), as the slice
keeps 10 ps.

``make project-checks`` on this slice and top: ``check-layout`` passed in full, the slice's utilization (51.2%)
included, and so did ``check-bump-sources``, ``scan-shift-slice`` (16 s), ``scan-shift-top`` (12 chains, 22,570
flops, 199 s) and ``four-state``, each with its bad cases failing as they should. ``flat-timing`` failed on one
session:

.. list-table::
   :header-rows: 1

   * - Session
     - Fifth build
   * - func SS
     - setup -9.3 ps, hold +24.0 ps; across the slice boundary 2 endpoints (TNS -18.4 ps), and the top's own
       tr_chal_valid paths as in sign-off (-8.8 ps)
   * - func FF
     - hold +2.2 ps
   * - shift SS
     - setup +5,409.3 ps, hold +24.0 ps
   * - shift FF
     - hold +2.2 ps (the scan-input miss of the fourth build is closed)

The boundary misses run from the top's scan_in[1] and scan_in[0] into u_slice0's first scan flops (ld_data_q[126]
at -9.3 ps and ld_data_q[38] at -9.1 ps). On the worst, the path takes 165 ps of the top's wire buffers to the
slice's pin and a 139 ps delay cell (HB4xp67 at a 71 ps input slew) that the slice's hold repair put on its
scan_in[1]. The top's own timing against the slice's SS view read
the same path at +29.5 ps. Two causes were measured on this build, in sessions outside the flow:

* The view's setup and hold constraints carry no derate either, and the top applies none to them. Timed from an
  ideal edge at the pin with no uncertainty, the slice's setup slack at scan_in[1] gives the model's own -87.517 ps
  with the derates off, and -70.28 ps with them. A trial of ``flow/timing_model.tcl`` that writes every input's
  constraints so (181 inputs at each corner) made the top read the path at +10.8 ps.
* The constraints are timed with a sharp edge at the slice's pin, where flat timing has 71 ps of slew, which slows
  the delay cell. That leaves about 20 ps between the top and flat timing on this path.

The slice's delay cell itself comes from its flow's zero hold budget on the scan inputs, although the top's path
into them is long. The next steps are derated constraints in the views, timed at a realistic input slew, and a hold
budget on the slice's scan inputs that the top's path into them meets. The trial was not kept in the flow, since
the layouts recorded here were built without it.

Sixth build: 15 ps at the top's ports
-------------------------------------

The top was built again from its floorplan on the same slice views (``make top-gds``, nine threads) with 15 ps of
setup in hand on its functional ports in the flow. Placement met setup by 11.5 ps, the clock stage left +1.1 ps
and +5.5 ps, global routing ended at -6.4 ps (TNS -7.0 ps) and +11.0 ps after repair with no overflow, and detailed
routing with no violation in 1,296 s. The ECO's first round stopped when the detailed router found
u_final.odd[154]'s scan-enable pin without an access point (DRT-1231), and its retry stopped too: the database keeps
the instance's name with escaped brackets, which ``scripts/eco.sh`` strips from the router's message. The retry now
tries both names (``flow/eco.tcl``). Since that change is an input of the slice's ECO stage as well, the top's stage
was run with ``make -o slice-final top-gds``, which leaves the slice as built; the slice's ECO had not needed the
retry. The round then read::

    eco: route, setup -0.9 ps, hold 8.0 ps, 14 slew and 0 capacitance misses
    eco: round 1 added 14 cells, 33 nets to route again
    eco: eco_1, setup 3.3 ps, hold 8.0 ps, 0 slew and 0 capacitance misses

The project's checks were run one by one on this slice and top as ``make -o slice-final CHECK`` (``make
project-checks`` passes no ``-o`` to the make runs inside it, and its bump-source check would have built the slice's
ECO stage again): ``check-layout`` passed in full (slice 51.2% beside the SRAMs, SLVT 11.1% and 10.7%, VDDPLL drop
0.389%), and so did ``check-bump-sources``. ``flat-timing``:

.. list-table::
   :header-rows: 1

   * - Session
     - Sixth build
   * - func SS
     - setup -11.0 ps at 1 endpoint (scan_in[1] into u_slice0's ld_data_q[126]), hold +23.3 ps; the top's
       tr_chal_valid paths now meet
   * - func FF
     - hold +2.2 ps
   * - shift SS
     - setup +5,408.7 ps, hold +23.3 ps
   * - shift FF
     - hold +2.2 ps

``scan-shift-slice`` (2 chains, 3,959 flops, 17 s), ``scan-shift-top`` (12 chains, 22,570 flops, 179 s) and ``four-state`` passed, each with its bad
cases failing as they should.

``signoff run signoff/scu_top.toml -j 4 --record`` on this top gave ``SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, faults, record`` (setup +3.3 ps at SS, hold +9.1 ps at FF, IR drop 1.74% on VDD, 1.64% on VSS and 0.40% on VDDPLL, 225.2 mW, cell area 6,682 um2; ``runs/signoff_scu_top.txt``).

Seventh build: the slice's input constraints against slew, with derates
-----------------------------------------------------------------------

Flat timing of the sixth build missed setup in func at SS by 11.0 ps at one endpoint: the top's scan_in[1] into
u_slice0's ld_data_q[126], through the 139 ps delay cell (HB4xp67) that the slice's hold repair had put behind its
scan_in[1]. The path's top part ended in a BUFx3 driving 25.5 fF, and the slew at the delay cell's input was
161.7 ps; the cell took 174.3 ps there. The slice's views gave that pin write_timing_model's scalar constraints,
-87.5 ps rising and -64.9 ps falling, timed from a sharp edge at the pin and without the derates, so the top had read
the path 20 ps or more better than flat timing.

``flow/timing_model.tcl`` now writes each input's setup and hold constraints as tables against the slew at the pin
(5, 20, 40, 80, 160 and 320 ps), from the slice's own derated timing in the view's session: at each slew, setup is
the period less the pin's setup slack and hold its hold slack negated, with no input delay, no uncertainty, and the
clock's slew from the top at the clock port (30, 25 and 21 ps at SS, TT and FF; flat timing of the sixth build gave
30.4 to 31.3 ps at SS and 21.3 to 21.8 ps at FF there). The FF view's outputs are moved as before. At SS scan_in[1]
now reads::

    setup rise: -75.3  -69.9  -62.5  -46.2  -14.9  +29.3 ps
    setup fall: -51.9  -47.7  -41.6  -27.2   +4.2  +54.4 ps

Timed against these views in func at SS (one session, ``CORNER=SS``), the sixth build's top read
``u_slice0/scan_in[1]`` at -6.2 ps where flat timing read -11.0 ps, and the same pin of the other three slices
8.4, 4.8 and 4.8 ps better than flat timing read each slice's worst input. Since a few ps remain on the optimistic
side, the top's flow SDC gives the core chains' scan inputs the functional ports' 15 ps of setup in hand as well
(``constraints/scu_top.sdc``; sign-off's modes keep none). The slice's layout did not change: only its views were
written again (30 s a corner).

The top was built again from its floorplan on these views (``make -o slice-final top-gds``, nine threads):
placement met setup by 12.0 ps, the clock stage left +7.7 ps and +9.6 ps, global routing ended at -4.4 ps (TNS
-4.4 ps) and +11.4 ps after repair in 934 s, and detailed routing left no violation in 1,482 s. The ECO, in 959 s::

    eco: route, setup 5.3 ps, hold 3.5 ps, 14 slew and 0 capacitance misses
    eco: round 1 added 13 cells, 22 nets to route again
    eco: eco_1, setup 5.0 ps, hold 3.5 ps, 0 slew and 0 capacitance misses

``make -o slice-final flat-timing`` on this top and the fifth build's slice (483 s) passed in every session:

.. list-table::
   :header-rows: 1

   * - Session
     - Sixth build
     - Seventh build
   * - func SS
     - setup -11.0 ps at 1 endpoint, hold +23.3 ps
     - setup +2.2 ps (inside a slice, as the slice's own sign-off), hold +21.3 ps
   * - func FF
     - hold +2.2 ps
     - hold +2.2 ps
   * - shift SS
     - setup +5,408.7 ps, hold +23.3 ps
     - setup +5,441.4 ps, hold +21.3 ps
   * - shift FF
     - hold +2.2 ps
     - hold +2.2 ps

Across the slices' boundaries, flat timing's worst setup into a slice is now +36.8 ps (u_slice2) and out of one
+85.1 ps; the top alone, against the views, read the slices' scan_in[1] pins at +41.6 ps (u_slice2) to +77.0 ps, and
its own worst setup at +9.7 ps at SS and worst hold at +7.9 ps at FF in func.

``signoff run signoff/scu_top.toml -j 4 --record`` on this top gave ``SIGNOFF PASS scu_top: 30 passed; not
applicable: frozen, antenna, faults, record`` (setup +9.7 ps at SS, hold +7.9 ps at FF in func and shift, IR drop
1.74% on VDD, 1.64% on VSS and 0.40% on VDDPLL, 225.1 mW, cell area 6,679 um2, DRC in 4,404 s alongside other runs;
``runs/signoff_scu_top.txt``). ``make -o slice-final check-layout`` passed in full (SLVT 11.1% in the slice and
10.7% at the top, VDDPLL drop 0.389%, channels 10.97 um). The routed pictures ``scu_top_routed.png`` and
``scu_cluster.png`` are of this build.
