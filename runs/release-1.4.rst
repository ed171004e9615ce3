Release 1.4
===========

Release 1.4 puts spare cells into both levels and sets the top's version field (ID bits 7 to 0) in the metal layers,
and on that base it makes revision B of the top as a metal-only ECO. The figures below come from the development
build of commits 2cbe28d to 7862244, made in steps in one build folder as the flow changed: the slice from global placement
on, the top from synthesis. Release 1.4 has not been built from a clean checkout yet, and ``signoff run --release``
has not been run on it, so it is not cut. Both are the next steps.

Base
----

The spare groups are placed in the global placement stage, after the chains are stitched, on a 13 um grid in the
slice and a 20 um grid at the top whose first row is the core's second row::

    spares: 28 groups of 16 cells at a 13.0 um pitch, 448 cells          (slice)
    spares: 43 groups of 16 cells at a 20.0 um pitch, 688 cells          (top)
    spares: 8 revision bits with their tie cells side by side            (top)

On the final databases the floorplan check counts them (``make slice-check`` style runs of
``scripts/check_floorplan.tcl``)::

    check spares: ok (392 spare cells in 28 groups, 1.16% of 33795 placed cells, limit 1%, 392 unused, 0 resized, 0 groups short of 14)
    check spares: ok (602 spare cells in 43 groups, 1.57% of 38361 placed cells, limit 1%, 602 unused, 0 resized, 0 groups short of 14)

No spare was removed, resized or given a clock by repair, the clock tree or the ECO rounds at either level. The
version field costs 81 cells at synthesis (``make top-synth`` 34,340 against 34,259).

The first grid started half a pitch inside the core. At the top its first three rows fell in the PLL's halo, and the
nearest groups lay 65 to 70 um from the register port's address and read data registers, which sit in the rows south
of the halo (review finding S5). The grid now starts at the core's second row, which puts three groups beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - scu_slice 1.3
     - scu_slice 1.4
     - scu_top 1.3
     - scu_top 1.4
   * - Cells at synthesis
     - 29,726
     - 29,726
     - 34,259
     - 34,340
   * - Placed cells in the final layout, taps and fill aside
     - 33,502
     - 33,403 and 392 spares
     - 37,664
     - 37,759 and 602 spares
   * - Spare ties
     - 
     - 56
     - 
     - 86, and the 16 revision cells
   * - Utilization (project's measure)
     - 51.2% beside the SRAMs
     - 51.6%
     - 22.9% of the spine and channels
     - 23.3%
   * - Cell area (sign-off)
     - 4,697.4 um2
     - 4,734.5 um2
     - 5,338.9 um2
     - 5,438.3 um2
   * - Setup at SS (sign-off)
     - +2.2 ps
     - +4.3 ps
     - +3.8 ps
     - +10.1 ps
   * - Hold at FF (sign-off)
     - +2.1 ps
     - +2.1 ps
     - +9.7 ps
     - +8.9 ps
   * - Power at TT on the workload (sign-off)
     - 50.76 mW
     - 50.72 mW
     - 224.4 mW with the slices
     - 224.3 mW with the slices
   * - Wire length (sign-off)
     - 320,636 um
     - 318,350 um
     - 339,117 um
     - 347,390 um

The slice's sign-off run gave SIGNOFF PASS with 29 checks. The top's first run failed only rebuilt, because
``make handoff-pll`` had not been run in the build, and record, because the wire length moved 2.4% with the spares
(347,390 against 339,117 um, 2% allowed). After ``make handoff-pll``, ``signoff run signoff/scu_top.toml --record -j 4``
read SIGNOFF PASS with 30 checks (record not applicable in a recording run) and wrote the top's figures into
``runs/signoff.csv``. The slice's record check passed in its own run, so its rows are unchanged.

Sign-off's structure, equivalence, RTL comparison, LVS and gate-level simulation all passed with the spares in both
netlists. Two of the project's own checks needed the spares set apart. Flat timing listed the 310 spare flip-flops'
clock pins as unclocked, and its annotation count read the eight open revision ties as loaded drivers, because their
escaped names did not compare with the timer's; the scan shift test counted the spare flip-flops as scan flops. Both
now set a spare flip-flop apart only while its clock pin is on its own group's tie net, and compare drivers by object.
Then::

    flat func SS: setup 6.0 ps, hold 22.9 ps, unannotated 0, passed
    flat func FF: setup 219.2 ps, hold 2.1 ps, unannotated 0, passed
    flat shift SS: setup 5445.8 ps, hold 22.9 ps, unannotated 0, passed
    flat shift FF: setup 5674.3 ps, hold 2.1 ps, unannotated 0, passed
    scan-shift slice: PASS, 2 chains, 3959 flops
    scan-shift top: PASS, 12 chains, 21489 flops

The layout checks (PLL halo, routing, VDDPLL and pin timing, IR drop of VDDPLL, SLVT share and outlines), the bump
sources and the four-state simulation passed.

Revision B
----------

``make revb-synth`` applies ``eco/revb.patch`` to a copy and synthesizes it (34,368 cells). ``make revb-route``
connects the spares on the base's final database and routes only the nets whose connections changed, in a scratch
session that holds every other net::

    eco: lock_seen_q is spare_04_07_flop1, clocked with u_reg_if.cmd_acknowledge_seen$_DFF_P_ on clknet_3_7_0_reg_clk
    eco: lock_lost is spare_04_07_flop0, clocked with u_reg_if.cmd_acknowledge_seen$_DFF_P_ on clknet_3_7_0_reg_clk
    eco: rdata is spare_00_07_flop1, clocked with reg_rdata\[6\]$_SDFFCE_PP0P_ on clknet_3_0_0_reg_clk
    eco: _55568_ no longer drives reg_rdata[20], and its output goes to spare_00_07_buf1
    eco: 65 nets change connections
    eco_route: detailed_route: 0 violations after 6 iterations
    eco_compare: changed shapes by layer: M1 340 V1 300 M2 1779 V2 785 M3 1488 V3 135 M4 209
    eco_route: PASS in 154 s

The ECO takes 30 spares (29 for the logic, one buffer for the freed tie), so 572 of the top's 602 remain. The two
reg_clk leaf nets and the ``reg_rdata[20]`` port net keep their wiring on V4 to M7 and gain branches on M2 to M4.
The 340 M1 shapes are the landing pads of VIA12s. Each lies inside its pin's metal, so the M1 mask is unchanged, and
the compare holds that. Sign-off's frozen check counts such a pad as a change of its net on M1 (62 nets in the first
run), so M1 is held by the compare and not listed in the [frozen] layers. That is the one layer where "unchanged"
means the mask and not every shape.

Four runs before the last each found one fault:

* Extraction stopped (tmg_conn, in OpenROAD's and in sign-off's parasitics) on the one-pin net that kept the freed
  tie's old VIA12 pad. The tie now drives a spare buffer's input, which moves from one constant 0 to another.
* The NAND2 that carried the read data's finish term across the PLL's halo left 326 ps of slew (320 ps allowed) at
  the AOI22 of ``reg_rdata[20]``, over about 125 um of M2 and M3 that ran round the halo through the spine's middle. A
  spare buffer now drives the crossing, and the gates at both ends are taken beside the west channel.
* Sign-off's routing check found two corner spacing misses between new and held wiring (M2 at 155.358, 1.449 um and
  M3 at 146.943, 70.878 um), which the scratch session's router does not check against held wiring, and after they
  were kept clear two more on M3 (150.291, 1.321 um and 151.659, 1.709 um). All four places are in
  ``eco/revb_avoid.txt``, and ``signoff run --only routing`` then passed (6 of 6), as did the whole run's routing
  check.

Revision B's timing from its own extraction::

    eco: route_rc, setup 2.4 ps, hold 8.9 ps, 0 slew and 0 capacitance misses

and its project checks (``make revb-checks``)::

    flat func SS: setup 6.0 ps, hold 22.9 ps, unannotated 0, passed
    flat func FF: setup 219.2 ps, hold 2.1 ps, unannotated 0, passed
    flat shift SS: setup 5445.8 ps, hold 22.9 ps, unannotated 0, passed
    flat shift FF: setup 5674.3 ps, hold 2.1 ps, unannotated 0, passed
    scan-shift top: PASS, 12 chains, 21492 flops
    four-state revb: PASS

with the PLL checks passing. Chain 11 holds 101 flip-flops against the base's 98.

``signoff run signoff/scu_top_revb.toml -j 4`` on this layout read SIGNOFF FAIL, with 29 checks passed: frozen
(base_layers, placement, ports, pins, pin order, outline and V4 to M9 unchanged), equiv with revision B's synthesis,
structure, LVS, DRC, routing, parasitics, slack, clocks, crossings, bench, coverage, mutants, gatesim, power and IR
drop among them. Three failed and stand in ``signoff/pending``::

    FAIL  rtl          3 of 6 items passed, 1240 s
            fail outputs: 5 of 262 outputs differ from the RTL: reg_rdata[22], reg_rdata[24], reg_rdata[25], reg_rdata[28], reg_rdata[30]
            fail registers: 1030 of 5828 registers' next states differ from the RTL: core_aborted, core_rs_last, u_engine.busy, u_engine.done, u_engine.err_config and 1025 more
            note: 131 registers of the RTL have no partner: u_link.u_result.u_fifo.read_gray[1], slice_rc_valid[2], slice_rc_valid[1], slice_rc_op[2], slice_rc_op[4] and 126 more
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_added: 2 (at most 0)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for scu_top_revb: run once with --record, and commit it

The rtl failure repeated in two runs. Diagnostic runs of single checks (``signoff run ... --only rtl`` and
``--only frozen,goals``, each with its own ``--out``, on scratch configurations that differ from
``signoff/scu_top_revb.toml`` only in ``files.odb`` or in one added setting, and on scratch copies of the databases
that no make target writes) then found both causes:

* **rtl.** Revision B implements three RTL registers in spare flip-flops that keep the spares' names:
  u_reg_if.lock_seen_q in spare_04_07_flop1, u_reg_if.lock_lost in spare_04_07_flop0 and reg_rdata[20] in
  spare_00_07_flop1. The check's first reading of the RTL failed within a minute, and the failure that it reports
  comes from its second, optimised reading (its folder holds a ``read_slang-optimised`` reading that the base's run
  does not). With the three flip-flops renamed after their RTL registers in a copy of revision B's final database,
  the check passed (7 of 7 items, 112 s) with the base's proof: 5 of 18,625 points on random cycles. It also passed
  with only reg_rdata[20]'s flip-flop renamed (124 s), and with only the other two renamed (125 s). With none renamed
  it failed as before in 107 s (so not a time-out: ``patience = 3`` changed nothing), and a ``[[retimed]]`` entry
  naming the three RTL registers did not help. Sign-off's help says that renamed registers need no setting; here it
  pairs two renamed registers but not the third, which is a fault of the tool. Renaming is no fix, since the frozen
  check then counts the three cells as removed and added. The row scu_top_revb:rtl now starts with 'tool:', and
  ``make revb-proof`` stands in for it (below).
* **cells_added.** Revision B gives a net to the tie-high cells of spare groups 00_06 and 04_07, which had no
  connection in the base. A copy of the base's final database with only the version bits moved read cells_added 0;
  with only the three flip-flops given their clocks, 0; with only spare_00_06_high given a net and no load, 1. The
  check thus counts a cell as added when it had no connection at the start, though it stands unchanged at its place
  (placement and base_layers: 0 changes). ``frozen.except`` cannot name these cells, since no item of the check fails
  (an except naming them was rejected as matching no change). The row scu_top_revb:goals:cells_added now starts with
  'tool:', and ``scripts/eco_compare.py`` in ``make revb-route`` stands in: it holds every component's name, master,
  place and orientation, and ``make test-revb-compare`` shows it failing on a DEF with one cell added.

The record row waits for a whole ``--record`` run of revision B. Its figures: setup +10.1 ps at SS, hold
+8.9 ps at FF, 224.3 mW, cell area 5,438.3 um2, wire 348,220 um, nets rerouted 65 (80 allowed).

Not run or not met
------------------

* No clean-checkout ``make signoff``, ``signoff run --release`` or whole ``--record`` run after the release runs has
  been made for release 1.4. ``runs/signoff.csv`` holds the top's figures from the recording run of the development
  build and the slice's from release 1.3, within 2% of this build's.
* Revision B's testbench cannot place a loss of lock in the cycle of an accepted CLEAR, so a copy in which CLEAR wins
  there passes it (doc/verification.rst, Revision B and release 1.4).
* ``make handoff``, ``make handoff-compare``, ``make test-handoff`` and ``make handoff-shift`` passed on the base and,
  with ``HANDOFF=build/handoff_revb HANDOFF_TOP=build/scu_top_revb``, on revision B (models within 2 ps of flat
  timing at every port, the bad views and model rejected, shift timed flat from the delivered files). They ran on the
  development build, not on a release.
