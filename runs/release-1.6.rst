Release 1.6
===========

Release 1.6 gates the clocks of the top's registers. About 5,100 of the top's 5,700 registers load behind an enable,
and in release 1.5 each held its value through a multiplexer. Synthesis now gives each group of 16 or more registers
on one clock and one enable a clock gate, and the tree stage balances the gated branches against the ungated
registers, so that the top stays level with the slices' registers. The slice's RTL, layout and views are release
1.5's. Function, ID 0x5343_5503, throughput, ports, outline, clocks, modes and limits do not change.

The runs below were made in a development build (``build/`` under ``/var/cache``) on the commits named, with the
slice's stages skipped as unchanged.

Synthesis
---------

The final and mask units' own gates (u_final_clock_gate, u_mask_clock_gate) are gone. Each unit's registers, the
final unit's multiplier among them, now hold on the unit's enable, so every inferred gate's enable includes the
unit's and no register has two gates in series. ``make top-synth`` on commit 4dfa087 inferred 66 gates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates
     - Registers behind them
   * - core_clk
     - 56 (one in the final unit's multiplier)
     - 3,797
   * - net_clk
     - 9 (the load FIFO's eight entries of 128, and tr_poly_data)
     - 1,117
   * - reg_clk
     - 1 (reg_rdata)
     - 19

Registers whose enable comes from an input port keep their multiplexer (``scripts/clock_gates.py`` finds them by the
ports in the enable's logic): 141 in the load unit (ld_valid, net_rst_n), 129 result port registers (rs_ready), the
challenge FIFO's 67 (tr_chal_valid) and one transcript flag, 338 in all. The register port's write data has no enable
and is not gated. The list of gated groups is ``build/scu_top/clock_gates.txt``.

The top maps to 26,424 cells, under the project's 27,000 (release 1.5: 34,368). ``make top-units``, which keeps each
unit as a module, gives 28,586 over the units (release 1.5: 37,378). In that run the port test sees only the top's
own ports, so the units' 338 port-enabled registers are gated there too and its total is a little low:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.5
     - Cells 1.6
     - Registers
     - Gates 1.6
   * - u_final
     - 12,779
     - 11,250
     - 1,563
     - 25
   * - u_link
     - 10,027
     - 5,454
     - 2,203
     - 19
   * - u_mask
     - 6,776
     - 5,506
     - 951
     - 17
   * - u_engine
     - 3,509
     - 2,832
     - 420
     - 3
   * - u_sum
     - 3,386
     - 2,850
     - 379
     - 4
   * - u_reg_if
     - 539
     - 467
     - 129
     - 3
   * - scu_top and u_reset_ctrl
     - 362
     - 227
     - 93
     - 1
   * - Total
     - 37,378
     - 28,586
     - 5,738
     - 72

What remains over the estimate of 18,000 is mostly arithmetic (8,982 cells in the final, mask, engine and sum units'
adders and the final unit's multiplier) and the FIFOs' read multiplexers (3,998 in the link), which the estimate did
not foresee at this width.

``signoff run signoff/scu_top.toml --only design,bench,coverage,mutants,size,equiv,structure,crossings -j 6`` on the
gated RTL and netlist passed every check: bench throughput 5,537 cycles, mutants 27 of 30 in the default draw, as in
release 1.5, and equiv with the gates proved as enables. Its rtl check compares the RTL with the final netlist, so it
was judged on the new layout (Sign-off).

Placement
---------

After global placement, ``flow/clock_gates.tcl`` splits each gate whose registers span more than 40 um or number more
than 64 into copies of 8 to 64 registers, along the longer side at the median, and places every gate at the centre of
its registers. The first split had no lower bound and left copies of one or two registers, which have no tree below
them and were clocked 50 ps early. The build added 47 copies, 113 gate branches in all, and none lies in the PLL's
halo (``make check-pll``).

Enable paths were timed with each gate's clock pin at -70 ps and its output pin at 0, in the placement script only.
The placement report gives the worst enable path and the worst path into a gated register::

    place: worst enable path 34.0 ps, worst path into a gated register 75.2 ps
    place: worst slack 10.1 ps, total negative slack 0.0 ps

The worst enable path runs from u_final.phase[0] to the gate u_final.clock_gate_1.

Clock tree
----------

The tree builder built each gate's branch and a root tree over the gates and the ungated registers. Its first result
(commit 4dfa087 with the delay chain made a setting) balanced the gates among themselves but left the ungated
registers 45 ps early and the reg_clk port registers 47 ps early::

    tree-judge: FAIL port_registers core_clk SS: u_reg_if.status_held[2]$_DFFE_PP_/CLK at -48.7 ps from the mean (at most 40), 4 of 4 over
    tree-judge: FAIL port_registers reg_clk SS: u_reg_if.wdata_q[4]$_DFF_P_/CLK at -47.2 ps from the mean (at most 40), 17 of 37 over
    tree-judge: FAIL spread core_clk SS: 129.3 ps (at most 60)
    tree-judge: PASS offset core_clk SS: 24.2 ps against the reference 28.0, -3.8 ps (at most 20)

The tree stage now measures every leaf at SS and puts one BUFx4 between each leaf that is still more than 10 ps early
and its registers, round by round, aiming at the mean of its clock's gated registers. A first version put whole
chains ahead of each leaf's driver in one round, and where a gate shared that driver's net the gate moved too; the
aim then rose in each round and the ungated registers ended 60 ps late. The version kept (commit 15e5bc2) took five
rounds and 93 buffers::

    cts: balance round 1, core_clk aimed at 483.4 ps at SS, 22 leaves early by up to 82.5 ps
    cts: balance round 1, reg_clk aimed at 152.7 ps at SS, 5 leaves early by up to 74.2 ps
    cts: balance round 5, core_clk aimed at 483.4 ps at SS, 0 leaves early by up to 10.0 ps

The ten-buffer delay chain ahead of the top's tree was kept. The first gated tree already put the top's registers
24.2 ps (SS) and 15.5 ps (FF) after the slices', against release 1.5's 28.0 and 21.2 ps, since the root tree over 113
gates and the ungated registers is shallower than release 1.5's over 5,700 registers; one buffer less (about 21 ps)
would have moved the offset about 20 ps from release 1.5's.

``make tree-report`` at the tree stage, which the flow now runs after the tree (``build/scu_top/tree``), against the
same report on release 1.5's tree stage (ps; the port column is the worst port register's distance from its clock's
mean):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean 1.5
     - Spread 1.5
     - Port 1.5
     - Mean 1.6
     - Spread 1.6
     - Port 1.6
   * - core_clk SS
     - 494.1
     - 66.2
     - 14.6
     - 496.3
     - 39.2
     - 6.8
   * - core_clk TT
     - 377.9
     - 54.7
     - 9.9
     - 377.5
     - 35.7
     - 8.7
   * - core_clk FF
     - 314.1
     - 48.7
     - 7.1
     - 312.0
     - 34.3
     - 9.9
   * - net_clk SS
     - 206.0
     - 51.9
     - 38.4
     - 261.0
     - 28.9
     - 14.0
   * - net_clk TT
     - 156.5
     - 50.2
     - 37.8
     - 196.4
     - 22.9
     - -11.2
   * - net_clk FF
     - 130.6
     - 50.1
     - 37.9
     - 162.7
     - 20.9
     - -11.3
   * - reg_clk SS
     - 58.1
     - 1.6
     - -0.9
     - 151.4
     - 19.1
     - 10.1
   * - reg_clk TT
     - 43.9
     - 1.4
     - -0.8
     - 112.0
     - 17.9
     - -9.3
   * - reg_clk FF
     - 36.2
     - 1.3
     - -0.8
     - 90.4
     - 17.4
     - -9.6

The top's mean core_clk latency lies 28.7 ps (SS), 23.5 ps (TT) and 18.0 ps (FF) after the slices' registers, against
release 1.5's 28.0, 25.1 and 21.2 ps. Every tree target holds::

    tree-judge: PASS spread core_clk SS: 39.2 ps (at most 60)
    tree-judge: PASS offset core_clk SS: 28.7 ps against the reference 28.0, +0.7 ps (at most 20)
    tree-judge: PASS offset core_clk FF: 18.0 ps against the reference 21.2, -3.2 ps (at most 20)
    tree-judge: PASSED

Hold repair at the tree stage inserted 2,806 buffers, against release 1.5's 1,584, so the target of at most 10% more
(1,742) is missed (review row G5). The extra buffers sit ahead of gated registers whose multiplexer had padded a short
path from another register: the load FIFO words take 791 (release 1.5: 163), the final unit's odd, even and delta
registers 431 (148), the result FIFO 177 (50), the poly FIFO 141 (19) and u_sum.g_point 116 (8). No fix was tried in
this release.

Layout
------

The top was built with ``make top-gds`` on commit 15e5bc2. Global routing ended at -1.3 ps of setup and +10.5 ps of
hold, and detailed routing with no violation. The final stage then read the routed layout at -11.5 ps and
+9.9 ps and ended after one round at +3.4 ps and +5.9 ps (commit 76ab8dc, below). ``make top-cell-figures`` on the
databases, with release 1.5's (spares, taps, fill and decap aside):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Cells at synthesis
     - 34,368
     - 26,424
   * - Clock gates (registers behind them)
     - 2 in the RTL (final and mask units)
     - 66 inferred, 113 with their copies (4,933): core_clk 56 (3,797), net_clk 9 (1,117), reg_clk 1 (19)
   * - Placed cells after placement
     - 34,287
     - 27,262
   * - Placed cells at the tree stage
     - 36,278
     - 31,427
   * - Placed cells, final
     - 37,568
     - 32,703
   * - Clock tree cells (gates, buffers, inverters, dummy loads, delay chain, taps)
     - 412
     - 1,472
   * - Hold buffers at the tree stage, final
     - 1,584, 1,684
     - 2,806, 2,974

The tree stage's clock tree grew from 412 to 1,472 cells: each of the 113 gate copies has its own small tree, the
tree builder added 457 dummy loads where release 1.5 had 50, and the leaf balancing added 93 buffers.
``runs/scu_top_clock_gates.png`` shows each gate as a black square over the registers below it, drawn in a colour a
gate, from the final top:

.. image:: scu_top_clock_gates.png

Sign-off
--------

The first ``signoff run signoff/scu_top.toml -j 9`` on the gated top passed 28 checks and failed two, both expected:
levels, since the slice's report predated the top's new RTL files, and record, since cell area, cells at synthesis and
wire length moved beyond the tolerance of release 1.5's rows. ``make project-checks`` on the same top then failed flat
timing by 0.07 ps of hold at FF, in func and in shift::

    func_FF: flat check hold: FAILED (worst -0.1 ps over 3 path groups)

The path runs from u_slice1's pt_data[44] into u_final.odd[43], a gated register whose hold multiplexer is gone, and
the top's final stage had ended at +0.7 ps against the slices' views, which read such paths a little better than
flat timing. The final stage of the top now keeps 6 ps of hold in hand (``FINAL_HOLD_MARGIN``, commit 76ab8dc; the
slice keeps 2 ps and its final stage is unchanged, so its stamp was renewed by hand and not run). The final stage
was run again, with the earlier stages unchanged, and gave +3.4 ps of setup and +5.9 ps of hold.

On that top, from the project's checkout, ``signoff run signoff/scu_slice.toml -j 5 --record`` and then
``signoff run signoff/scu_top.toml -j 9 --record`` renewed both levels' rows of ``runs/signoff.csv`` (the slice's
rows did not change)::

    SIGNOFF PASS scu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (scu_top, sign-off)
     - Release 1.5
     - Release 1.6
   * - Setup, hold (ps)
     - +18.0, +8.3
     - +3.4, +5.9
   * - Clock skew, port register skew (ps)
     - 70.5, 27.0
     - 33.1, 18.6
   * - Top's own power at TT on the workload (mW)
     - 9.32
     - 5.45
   * - of which the clock network (mW)
     - 3.37 (36%)
     - 2.49 (46%)
   * - Power with the four slices (mW)
     - 224.29
     - 220.40
   * - Wire (um)
     - 339,752
     - 306,511
   * - Cell area (um2)
     - 5,441.3
     - 5,059.5
   * - Lines, branches, mutants
     - 99.0%, 98.6%, 27 of 30
     - 99.0%, 98.8%, 27 of 30

The top's own power is sign-off's power less the macros' (the slices, the SRAM and the PLL). It falls by 42%: the
registers' own power from 4.42 to 1.65 mW, the clock network's from 3.37 to 2.49 mW.

Setup fell from +18.0 to +3.4 ps. The worst setup path is now an enable path, from u_final.phase[2] to the gate
u_sum.g_point.clock_gate_3_clone_1, whose clock pin is early by its own tree's delay. Hold fell from +8.3 to
+5.9 ps; the worst hold path runs from u_slice1 into u_final.odd[22], a gated register between the top and a slice.

Project checks on the final top (commit 76ab8dc and later):

- ``make flat-timing``: func SS setup +3.4 ps, hold +22.7 ps; func FF hold +2.2 ps; shift SS setup +5,448.1 ps;
  shift FF hold +2.2 ps. Every one of the 117 clock gates' enables (the top's 113 and the slices' 4) and all
  18,521 registers behind them are timed. Its test with the kit's clock gate arcs expected the six gates of release
  1.5 by number; it now takes any number, and passed.
- ``make check-layout``: no cell in the PLL's halo, no M1 to M5 shape over it, SLVT 15.9% at the top; all passed.
- ``make scan-shift-slice``, ``scan-shift-top``, ``four-state``, ``spare-reach`` and ``check-bump-sources`` passed
  in the first run of ``make project-checks``; spares are 2.46% of the top's placed cells.
- ``make eco-checks``: failed, see Metal-only ECO.

Metal-only ECO
--------------

The test ECO sets the version to 0x04 and adds lock_steady on a spare flip-flop. On the new base its connect script
first stopped, since STATUS.LOCK's read pin is no longer a load of lock_seen's inverse: without the hold multiplexer
reg_rdata[16] reads lock_seen through an inverter. The script now takes the read pin on the inverse or behind one
inverter, in its polarity, and finds the register clock's flip-flops by the port that their tree reaches rather than
by net name. Its first route left two corner-spacing markers against held wiring, at (129.520, 62.190) on M2 and
(147.474, 64.109) on M3, which ``tests/cases/eco_version_avoid.txt`` now names; a box of 0.03 um at the first place
blocked the spare's own branch, and one of 0.01 um routed. The route then read::

    eco_route: detailed_route: 0 violations after 4 iterations
    eco_route: check_drc in (125822 60131 157399 95209): 0 markers in the input, 0 in the output, 0 new

Version bit 0 moved to its tie-low cell with no marker, so the cause of review row C9 holds as fixed on this base.

The ECO's extraction and final files followed (setup +3.4 ps, hold +3.4 ps, no timing miss), and ``eco-compare``
passed. ``eco-proof`` then proved lock_steady on its spare flip-flop and u_reset_ctrl.down_cycles[2], whose scan
input the ECO moved, but could not decide the other four points::

    eco-proof: ERROR reg_rdata[16]$_DFFE_PP_: 1 check warnings, the first: Warning: Wire gate.\proof_point_1_C is used but has no driver.
    eco-proof: 6 points, 2 proved, 0 differ, 4 not decided

reg_rdata[0], [1], [2] and [16] are now behind the gate reg_rdata.clock_gate, and the proof's netlist cone leaves a
gated register's clock pin undriven where it should read the gate's enable as the register's enable. The proof
does not yet model clock gates, so ``make eco-checks`` fails on this base and its tests on bad inputs were not run.
This stays open (README, Open items).
