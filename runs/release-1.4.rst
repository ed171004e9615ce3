Release 1.4
===========

Release 1.4 puts spare cells into both levels and sets the top's version field (ID bits 7 to 0) in the metal layers,
and on that base it makes revision B of the top as a metal-only ECO. The sections Base and Revision B give the
development build of commits 2cbe28d to 7862244, made in steps in one build folder as the flow changed: the slice from
global placement on, the top from synthesis. The section Clean checkout gives the release run of commit 2e5550f, whose
sign-off figures equal the development build's (its final DEFs were not compared with that build's, which this
machine no longer holds). The base reads
SIGNOFF PASS at scu_slice and scu_top there, with and without the release bars; revision B reads SIGNOFF OPEN in
``make signoff`` and SIGNOFF FAIL with the release bars, on two checks that stand in ``signoff/pending`` as faults of
the tool.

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

Revision B's record row was written by the whole ``--record`` run of the clean checkout (below). Its figures: setup
+10.1 ps at SS, hold +8.9 ps at FF, 224.3 mW, cell area 5,438.3 um2, wire 348,220 um, nets rerouted 65 (80 allowed).

Clean checkout
--------------

This record is of one clean checkout (log excerpts in ``runs/release-1.4_clean_checkout.txt``): ``git clone`` of
commit 2e5550f into a new folder with no ``build/`` (its
``build`` a link to an empty folder), on a machine with no earlier build. An earlier clean-checkout run of the same
release inputs had been ended by a restart of the machine during its project checks; nothing of it was kept, and
every step below was run anew.

1. ``make -j 4 signoff`` ran from 08:01:39 to 12:06:46 UTC (4 h 05 min) and exited 0. The layouts took 2 h 24 min
   (slice 6 threads, top 9, revision B's ECO 4), then the three sign-off runs (``-j 12``) and ``make project-checks``
   and ``make revb-checks``::

       SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults
       SIGNOFF OPEN scu_top_revb (not signed off): 28 passed; open: rtl, goals, record; not applicable: lock, antenna, faults

   The slice: setup +4.3 ps, hold +2.1 ps, 50.724 mW, cell area 4,734.5 um2, 29,718 cells at synthesis, record 17 of
   17. The top: setup +10.1 ps, hold +8.9 ps, 224.28 mW, cell area 5,438.3 um2, wire 347,390 um, record 18 of 18.
   Revision B: the same slack and power, 34,362 cells at synthesis, wire 348,220 um; the frozen check passed 16 of 16
   items, and rtl (3 of 6 items: 5 outputs and 1,030 registers reported different, as in the development build,
   and 117 macro inputs) and goals (cells_added 2) failed under their 'tool:' rows.
   The machine's sign-off command was 1.6d; the two rows were thus tried again on it and stay.
   Project checks (base): layout, bump sources, flat timing (func SS setup +6.0 ps, hold +22.9 ps; func FF hold
   +2.1 ps; shift SS setup +5,445.8 ps; shift FF hold +2.1 ps; 512 s), scan shift of the slice (2 chains, 3,959 flops) and of the top (12 chains, 21,489 flops), four-state, each with its bad
   cases failing as they should: all passed. Revision B's checks: the ECO compare (65 nets rerouted, 124,051
   components before and after, only V1 to M4 changed, 345 M1 shapes that leave the mask as it was), the PLL, IR and
   Vt and outline checks, flat timing (the same four figures, 577 s), scan shift (12 chains, 21,492 flops), four-state
   (ID 0x5343_5502) and ``make revb-proof`` (9 points, 9 proved, 57 s): all passed.

2. ``make handoff`` and ``make handoff-compare`` (``HANDOFF_JOBS=6``), for the base and, with
   ``HANDOFF=build/handoff_revb HANDOFF_TOP=build/scu_top_revb``, for revision B side by side, from 12:06 to 12:24
   UTC: both wrote every view in 526 s, and both comparisons passed at every port (base 538 s, revision B 535 s)::

       base  scu_top-SS: 466 ports and 5 reset arcs at 2 points: 1884 comparisons, 1728 with a path
       revB  scu_top-SS: 466 ports and 5 reset arcs at 2 points: 1884 comparisons, 1732 with a path
       both  scu_slice-SS: 308 ports and 0 reset arcs at 2 points: 1232 comparisons, 1216 with a path

   ``make test-handoff`` (the bad model failed at each of its three faults) and ``make handoff-shift`` (shift SS
   setup +5,445.7 ps, hold +22.9 ps; shift FF hold +2.1 ps, timed flat from the delivered files) then passed on both,
   beside the release runs.

3. ``signoff run signoff/LEVEL.toml --release -j 10 --out build/release/LEVEL``, each after the one before had ended::

       12:24-12:35  SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
       12:35-13:02  SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults
       13:02-13:30  SIGNOFF FAIL scu_top_revb (not signed off): 28 passed; failed: rtl, goals, record

   With the release bars the pending rows no longer hold, so revision B's two 'tool:' items and its missing record
   row fail.

4. ``signoff run signoff/LEVEL.toml --record -j 12 --out build/record/LEVEL``, one level after another, wrote
   ``runs/signoff.csv``::

       13:30-13:38  SIGNOFF PASS scu_slice: 27 passed; not applicable: ..., record
       13:38-13:57  SIGNOFF PASS scu_top: 29 passed; not applicable: ..., record
       13:57-14:18  SIGNOFF FAIL scu_top_revb (not signed off): 28 passed; failed: record; open: rtl, goals

   Revision B's record item failed only because its pending row then had nothing under it ("nothing fails under the
   pending row scu_top_revb:record: remove the row"); the run wrote its 16 figures, and the row is removed. The
   ``runs/signoff.csv`` of this commit is the one these three runs wrote.

CI (``bash .ci/run`` in a fresh clone of commit 0ca7bc1, with an empty HOME) passed 14 of 14 on this machine
(``ci: 14 passed, 0 failed``), in about 13 minutes.

Not run or not met
------------------

* Revision B is not signed off: the rtl check and the cells_added goal fail on faults of the sign-off command, which
  ``make revb-proof`` and ``scripts/eco_compare.py`` stand in for (Revision B, above).
* Revision B's testbench cannot place a loss of lock in the cycle of an accepted CLEAR, so a copy in which CLEAR wins
  there passes it (doc/verification.rst, Revision B and release 1.4).
* ``make handoff``, ``make handoff-compare``, ``make test-handoff`` and ``make handoff-shift`` passed on the base and,
  with ``HANDOFF=build/handoff_revb HANDOFF_TOP=build/scu_top_revb``, on revision B (models within 2 ps of flat
  timing at every port, the bad views and model rejected, shift timed flat from the delivered files). They ran on the
  development build, and again on the clean checkout (above).
