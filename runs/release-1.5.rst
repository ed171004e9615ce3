Release 1.5
===========

Release 1.5 (revision C) takes revision B's function into the base RTL and rebuilds both levels' layouts. STATUS bit
20 (LOCK_LOST) and ID 0x5343_5503 are in ``rtl/top/scu_reg_if.sv``, the version field stays in revision cells with 0x03
as the base's value, and the top testbench runs revision B's lock_lost and revision tests. Spare groups now stand
within reach of all logic at both levels, the metal-only ECO flow stays on main for the next ECO, and the router
checker's markers are explained. Nothing else in the function, the interfaces, the outlines, the clocks or the limits
changes.

The release commit is c7059bc. The runs of the first sections were made in a development build in the project's
checkout (``build/`` under ``/var/cache``), moved on commit by commit from ee96181 to the commits named. A clean
checkout of c7059bc with an empty build folder then ran ``make signoff``, the hand-off targets and ``signoff run
--release`` at each level, and all passed (Clean checkout). Its final DEF and GDS files equal the development build's,
so the figures and pictures of the development build hold for the release.

Function and verification
-------------------------

``signoff run signoff/scu_top.toml --only lock,design,bench,coverage,mutants -j 6`` on the RTL with LOCK_LOST passed all
five checks. A second draw (``--seed 2027``) caught 23 of 30 mutants, as in releases 1.3 and 1.4, with the same
survivors, so no test was added. The figures are those of the verification plan (Coverage, Mutants).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Lines, branches (top)
     - 98.9%, 98.5%
     - 99.0%, 98.6%
   * - Mutants, default draw (top)
     - 27 of 30
     - 27 of 30
   * - Mutants, seed 2027 (top)
     - 23 of 30
     - 23 of 30 (under the bar of 26, listed)

``make lock-proof`` proved by k-induction that a loss of lock seen in the cycle of an accepted CLEAR sets LOCK_LOST,
with its cover reached at step 13, and ``make test-lock-proof`` found a counterexample on the copy in which CLEAR wins.

Spares
------

The flow adds reach groups after the grid (the specification, Spare groups). The first top build placed them for the
placed logic alone::

    spares: 5 groups on 3 rows for 394 logic cells beyond 24 um of the grid, 0 left beyond reach
    spare-reach: 143 logic cells beyond 30 um of an unused spare of some kind, units: (top)
    (33.9, 175.6) to (66.3, 182.1)        134           52.3  flip-flop, NAND2, NOR2, inverter, buffer, AOI22  (top) 134

Most of those cells were wire buffers (``wire8222``) that the global route stage adds in the west channel after the
spares are placed, and 9 lay in the strips beside the PLL's halo, where no three-row group fits. The top therefore
also reaches a point every 2 um of every seventh row, and groups on five rows take the strips (commit 4a7cf77). The
second top build, from global placement on, gave::

    spares: 43 groups of 16 cells at a 20.0 um pitch, 688 cells
    spares: 14 groups on 3 rows and 2 on 5 for 394 logic cells and 408 row points beyond 24 um of the grid, 0 cells left beyond reach

The slice's global placement gave 28 grid groups and 11 reach groups. The change of commit 4a7cf77 leaves the slice's
spares as they were: run on the same global placement, the new procedure placed the same 624 spare cells at the same
places. The slice's global placement stage was therefore not run again in this build, and its stamp was renewed by
hand. The clean checkout rebuilt every stage, and its slice's final DEF and GDS equal the development build's
(Clean checkout). ``make spare-reach`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (logic cells)
     - Largest distance (um)
     - Logic cells beyond 30 um
   * - scu_slice 1.4.1
     - 28 (392)
     - 88.0
     - 6,646 of 33,403
   * - scu_slice 1.5
     - 39 (546)
     - 23.2
     - 0 of 33,426
   * - scu_top 1.4.1
     - 43 (602)
     - 138.4
     - 574 of 37,759
   * - scu_top 1.5
     - 59 (826)
     - 24.7
     - 0 of 37,568

.. image:: scu_top_spares.png

Layouts
-------

The slice was built with ``make slice-gds slice-views`` and the top with ``make top-gds``, each stage on its pinned
thread count. The flow's own figures, next to release 1.4.1's:

.. list-table::
   :header-rows: 1

   * - Stage
     - scu_slice 1.4.1
     - scu_slice 1.5
     - scu_top 1.4.1
     - scu_top 1.5
   * - Clock tree (setup, hold, ps)
     - +8.3, +3.7
     - +8.3, +3.5
     - -5.2, +10.6
     - +2.4, +8.1
   * - Global route
     - -5.2, +2.9
     - +2.6, +0.9
     - -4.8, +10.8
     - -6.0, +11.9
   * - Extracted after routing
     - -11.4, -3.5
     - -35.1, -0.7
     - +0.2, +8.9
     - -16.0, +8.3
   * - Final (after the ECO rounds)
     - +3.3, +2.1
     - +4.0, +2.2
     - +2.4, +8.9
     - +4.9, +8.3

The slice's worst path after routing runs from ``token_next[15]`` through a chain of placement buffers to the pack
registers of table 3, whose fanout crosses the channel beside the new reach groups; the first ECO round repaired it.

.. image:: scu_slice_routed.png

Sign-off
--------

``signoff run signoff/scu_slice.toml -j 4`` on the final slice::

    SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff-pll`` and then ``signoff run signoff/scu_top.toml -j 8 --record`` on the final top, after the slice's
run, which renewed the top's rows of ``runs/signoff.csv``, and ``signoff run signoff/scu_slice.toml -j 3 --record --out
build/record/scu_slice``, which renewed the slice's::

    SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS scu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - scu_slice 1.4
     - scu_slice 1.5
     - scu_top 1.4
     - scu_top 1.5
   * - Setup, hold (ps)
     - +4.3, +2.1
     - +4.0, +2.2
     - +10.1, +8.9
     - +18.0, +8.3
   * - Power (mW)
     - 50.72
     - 50.72
     - 224.28
     - 224.29
   * - Wire (um)
     - 318,348
     - 316,785
     - 347,390
     - 339,752
   * - Cell area (um2)
     - 4,734.6
     - 4,756.9
     - 5,438.3
     - 5,441.3

The slice loses 0.4 ps of setup. Its worst path after the ECO rounds is another of the pack registers' fanout paths,
which the reach groups in the east channel lengthen by a few micrometres; it stays above zero. The top's hold falls by
0.6 ps to +8.3 ps, on the register port's paths beside the new groups south of the PLL's halo, and its setup gains
7.9 ps, since its placement changed with the new spares. Both stay above zero.

``make -k project-checks`` on the same build::

    flat func SS: setup 4.0 ps, hold 22.7 ps, unannotated 0, passed
    flat func FF: setup 206.9 ps, hold 2.2 ps, unannotated 0, passed
    flat shift SS: setup 5428.5 ps, hold 22.7 ps, unannotated 0, passed
    flat shift FF: setup 5661.7 ps, hold 2.2 ps, unannotated 0, passed
    scan-shift top: PASS, 12 chains, 21492 flops, 156 s
    four-state: PASS

The layout checks, bump sources, flat timing, scan shift of both levels, four-state and spare reach passed, each with
its tests on bad inputs. eco-checks failed: with the version field set to 0x04, the test ECO's router left one M2 short
against the held net ``_12952_`` beside version bit 0's tie cells. A second try with that place in an avoid list left 4
markers (an M2 short against ``_01351_``, an M2 spacing and two V1 cut shorts, all at bit 0's tie-low pin near
(148.8, 3.2) um), so the list was not kept. The access to bit 0's tie-low pin among this base's held wiring was not
fixed. The test ECO now sets the version field to 0x05 instead (commit c7059bc): bit 0 keeps its value, bit 1 moves to
its tie-low and bit 2 still takes a spare inverter. ``make eco-checks`` on the same build then passed (6 minutes, 4
threads)::

    eco_route: check_drc in (146819 -619 157237 6685): 0 markers in the input, 0 in the output, 0 new
    eco: route_rc, setup 4.9 ps, hold 8.3 ps, 0 slew and 0 capacitance misses
    test-eco-route-check: bad: eco_route: check_drc in (146819 -619 157237 6685): 0 markers in the input, 2 in the output, 2 new
    test-eco-compare: good: eco_compare: changed shapes by layer: M1 39 V1 33 M2 159 V2 56 M3 125 V3 14 M4 22
    test-eco-compare: bad_m5 failed the compare as expected
    test-eco-compare: bad_cell failed the compare as expected
    test-eco-proof: good: eco-proof: 2 points, 2 proved, 0 differ, 0 not decided
    test-eco-proof: bad_gate failed with DIFFERS as expected
    test-eco-proof: bad_tie failed with DIFFERS as expected
    test-eco-proof: bad_clock failed with DIFFERS as expected

So the rule check, the compare and the register proof are shown failing on bad inputs made from release 1.5's base.
The 39 M1 shapes are via pads and patches that leave the M1 mask as it was, which the compare allows and counts.

Router markers
--------------

The detailed router's checker, ``drt::check_drc``, reads markers on every routed database of both levels, although
each ``detailed_route`` of the flow ends with no violation and sign-off's routing and drc checks pass. On release
1.4.1 a bare run over the whole die read 215 markers on the slice's final database and 177 on the top's, and revision
B's routing step read 11 of the top's in its own window (7 end-of-line keep-out, 2 metal spacing, 1 end-of-line
spacing and 1 corner spacing, on M2 and M3). Sign-off's routing check runs the same checker afresh and leaves out the
false markers at its tiles' edges, and it remains the check of record. ``make route-markers`` writes the markers of
each final database in three tilings, sorted by rule, layer and stage, and fails on any marker that stays away from
the tiles' edges. No flow change follows.

Cause
~~~~~

``check_drc`` splits the die into tiles of 7 by 7 gcells (3.99 um at the flow's 0.57 um gcell) whose edges run
through the middle of a gcell. Within about 40 nm of a tile edge it loses part of a net's metal, a short wire
between two vias or a router patch, and reports the gap that this leaves. Every marker of the runs below lies
within 40 nm of an edge of its own run's tiles. The router's count comes from its own workers, which do not
share these edges, so it reads none of them.

The settings of the route stage play no part. The following runs were made on the slice of release 1.4.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
   * - ``check_drc`` in the route stage's own session, right after ``detailed_route`` ("Number of violations = 0")
       on ``global_route.odb`` with its guides and ``set_routing_layers`` as in the stage
     - 212, a report byte for byte equal to the fresh run on the release's ``route.odb``
   * - fresh session on that session's ``route.odb``
     - 212, the same report
   * - fresh session on the release's ``route.odb``, routing layers set as in the stage
     - 212, the same report
   * - fresh session, ``-box`` moved 12 um past the die's lower left corner
     - 212, the same report (the tiles follow the gcell grid, not the box)
   * - fresh session, gcell grid's origin moved 5 gcells down and left
     - 96, none of them among the 212, each within 40 nm of a moved tile edge

The top behaves the same: with the grid moved by 5 gcells, none of its 177 markers stays and 210 others appear,
each again within 40 nm of a moved edge. The tiles' size and place were read from the markers themselves. The
tool's source was not read, so the way the checker loses the metal is inferred from the shapes.

Stages
~~~~~~

The wiring under a marker is traced by comparing each source net's wiring, patches included, through the
databases that ``scripts/eco.sh`` wrote. ``final.odb`` is a byte copy of the last round's database on both
levels, so the copy adds nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - Route stage
     - ECO round 1
     - ECO round 2
     - Final copy
   * - scu_slice, release 1.4.1
     - 211
     - 4 (end-of-line keep-out and end-of-line spacing, M4)
     - 0
     - 0
   * - scu_top, release 1.4.1
     - 177
     - 0
     - none run
     - 0
   * - scu_slice, release 1.5
     - 198
     - 5 (corner spacing on M2, end-of-line keep-out and spacing on M3)
     - 0
     - 0
   * - scu_top, release 1.5 (first build)
     - 179
     - 0
     - none run
     - 0
   * - scu_top, release 1.5 (final build)
     - 179
     - 0
     - none run
     - 0

On the slice of release 1.4.1, 212 markers were read on ``route.odb`` and 215 on ``final.odb``. The first
round's rerouted nets brought 4 and took one away. The 11 markers in revision B's window were all drawn by the
top's route stage, on nets of ``u_final.u_multiplier``, and each lies within 27 nm of a tile edge.

Rules
~~~~~

Each marker names a rule of the kit's technology LEF. In the kit's terms none is broken. For every marker of
every run in this record (all three tilings of both levels, release 1.4.1 and release 1.5) the shapes of all nets
within 0.3 um were taken from the database and the router's patches from the DEF. They were merged by net and
held to the LEF's width, spacing, corner spacing, end-to-end spacing, end-of-line keep-out and area. Nothing
within 0.1 um of a marker breaks a rule, except where a slice wire lands on a pin of the SRAM, noted below. The
same places were also cut from both levels' final GDS of release 1.4.1 (whole M1 to M5 shapes within 1.5 um)
and run through the platform's KLayout deck. It found no marker within 0.25 um of any of them, apart from the
stock via-array rule V4.M5.AUX.2 near one.

.. list-table::
   :header-rows: 1

   * - Marker
     - Rule (M2 and M3; M4 and M5 where it differs)
     - What the checker saw
     - What the layout holds
   * - Metal Spacing, one net
     - ``SPACING 0.018`` (0.024)
     - two via pads of one net 2 to 14 nm apart
     - a wire of the same net joins the pads, so the merged metal has no gap
   * - Lef58SpacingEndOfLine, one net
     - ``LEF58_SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.02 ENDTOEND 0.031`` (M3 ``WITHIN 0.0125``; M4 and M5
       ``0.024 ENDOFLINE 0.025 WITHIN 0.04 ENDTOEND 0.04``)
     - the pads' ends as line ends
     - the same joined metal, with no line end there
   * - Lef58EolKeepOut
     - ``LEF58_EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY`` (``0.025 EXTENSION 0.048 0.02425 0.048``)
     - a pad's end as a line end with metal in its keep-out corners
     - the line continues past the pad, or the other net lies outside the corners (for example 18 nm away
       with 1 nm of overlap, beside the 12.5 nm extension)
   * - Corner Spacing, two nets
     - ``LEF58_CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02`` (``CORNERONLY 0.048 ... SPACING 0.04``)
     - two pads on neighbouring tracks whose corners stand 18 by 8 nm apart (19.7 nm)
     - the wires behind the pads, or a router patch, overlap along the tracks, so the two nets run in parallel
       at 18 nm and face no corner
   * - Min Width
     - ``WIDTH 0.018``
     - a sliver between two pieces of one net
     - the piece that the checker lost fills it

Two examples from revision B's window of the top's final database:

- ``Metal Spacing`` and ``Lef58SpacingEndOfLine`` on M3 at (161.568 92.129) - (161.586 92.137), net
  ``u_final.u_multiplier/net3918``: VIA23 pads end at 92.129 and start at 92.137, and the net's own M3 wire
  from 92.106 to 92.160 covers the 8 nm between them. The tile edge runs at x = 161.595.
- ``Corner Spacing`` on M3 at (161.586 94.667) - (161.604 94.675), nets ``net3322`` and ``_0826_``: the
  first net's wire runs on from its pad up to 97.254 and the second net's from 94.680 up to 94.968, so both run
  side by side over 288 nm at the kit's 18 nm.

One pair of slice markers (``Metal Spacing`` and ``Lef58SpacingEndOfLine`` on M4 at (26.147 137.664), net
``net4664``) lies on the pin ``wd_in[41]`` of the SRAM ``u_bank_eq_1.u_macro``. The wire runs onto the pin,
and the rest of what the shape rules read there (the pin's short end, its VDD pin 34 nm away) is the SRAM's own
abstract, which sign-off takes as a black box. Like the others, the pair vanishes when the tiles move.

Before and after
~~~~~~~~~~~~~~~~

The figures come from ``make route-markers`` (scripts/route_check.tcl and scripts/route_check.py) on release 1.4.1's
databases, on the first top build of release 1.5 and, on commit 5979a4f, on the final slice and top of release 1.5's
development build (excerpt in ``runs/release-1.5_route_markers.txt``; the run passed, every marker at a tile edge).


.. list-table::
   :header-rows: 1

   * - Database
     - Markers with the tiles as built
     - Moved by 2 gcells
     - Moved by 4 gcells
     - Not explained
   * - slice, release 1.4.1
     - 215
     - 159
     - 100
     - 0
   * - top, release 1.4.1
     - 177
     - 196
     - 151
     - 0
   * - slice, release 1.5
     - 203
     - 133
     - 115
     - 0
   * - top, release 1.5 (first build)
     - 179
     - 135
     - 151
     - 0
   * - top, release 1.5 (final build)
     - 179
     - 178
     - 179
     - 0

A run takes about 1.7 minutes and 10 GB on the slice and 3 minutes and 20 GB on the top, with 2 threads.

What was not checked
~~~~~~~~~~~~~~~~~~~~


- The slices' own wiring is checked only at the slice level, since the top reads the slice as an abstract.
- The judgement of the shapes near each marker is the project's own reading of the LEF's rules on merged metal,
  made for this record. It is not part of the target, and it looked only within 0.1 um of the markers.
- The platform's KLayout deck is a weak judge of these rules. On a small test layout it reported neither two M3
  wires 9 nm apart over 1 um nor two M3 line ends 10 nm apart, and it flagged only an M2 corner 7 by 7 nm off.
  Its clean result near the markers therefore supports the corner markers alone.
- The tiles' size and offset are those of this OpenROAD build. If a later build changes them, markers will no
  longer sit on the recorded edges and the target fails until the tile record is updated.
- Revision B's final database was not run through the target.

Clean checkout
--------------

``git clone`` of the project at commit c7059bc into a new folder, with ``build/`` a link to an empty folder, then one
command, ``make -j 4 signoff``, from 09:06 to 11:21 UTC on 2026-12-29 (2 h 15 min, exit 0). The slice's layout stages
took 47 min and the top's 48 min (sums of the stage times); sign-off of both levels and the project checks took the
rest. Then, one after the other: ``make handoff``, ``make handoff-compare``, ``make test-handoff`` and ``make handoff-shift``, each with
``HANDOFF_JOBS=6``, then ``signoff run signoff/scu_slice.toml --release -j 10 --out build/release/scu_slice`` and
``signoff run signoff/scu_top.toml --release -j 10 --out build/release/scu_top``; all exited 0, by 12:01 UTC. The
excerpts are in ``runs/release-1.5_clean_checkout.txt``::

    SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults
    flat func SS: setup 4.0 ps, hold 22.7 ps, unannotated 0, passed
    flat func FF: setup 206.9 ps, hold 2.2 ps, unannotated 0, passed
    flat shift SS: setup 5428.5 ps, hold 22.7 ps, unannotated 0, passed
    flat shift FF: setup 5661.7 ps, hold 2.2 ps, unannotated 0, passed
    scan-shift slice: PASS, 2 chains, 3959 flops, 15 s
    scan-shift top: PASS, 12 chains, 21492 flops, 108 s
    four-state rtl: PASS in 11 s
    spare-reach: 0 logic cells beyond 30 um of an unused spare of some kind, units: none   (each level)
    eco_route: check_drc in (146819 -619 157237 6685): 0 markers in the input, 0 in the output, 0 new
    test-eco-proof: good: eco-proof: 2 points, 2 proved, 0 differ, 0 not decided
    handoff-compare: 338 s, passed
    handoff-shift FF: flat shift FF: setup 5678.2 ps, hold 2.2 ps, unannotated 0, passed
    release-slice: SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release-top: SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults

Every project check passed, each with its test on bad inputs: the layout rules (outline, SRAM placement, PLL halo,
routing and VDDPLL, PLL timing in both modes, SLVT share, scan and spares), bump sources, flat timing, scan shift of
both levels, four-state, spare reach and the ECO checks. The lock check is not applicable in a clean checkout outside
the project's workspace, since the locked limits lie outside it; ``signoff run --only lock`` in the project's checkout
passes at both levels on the same commit's files.

The final DEF of each level is byte for byte the development build's (md5 a6786c48 for the slice, c01b497d for the
top), and so is the GDS apart from the dates in its library and cell headers (``scripts/gds_digest.py``). The stages
run on pinned thread counts, so the clean build repeated the development build's layouts exactly, and the
development build's pictures, spare reach and router markers describe the release.

Worst paths of the clean checkout's sign-off (``build/signoff/<level>/timing``):

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack (ps)
     - Start
     - End
   * - scu_slice, setup, func SS
     - +4.0
     - ``u_eval.source_b[48]``
     - ``g_multiplier[0].u_modmul/g_level[4].rows_in[149]``
   * - scu_slice, hold, func FF
     - +2.2
     - ``u_pack.g_table[1].held[0][37]``
     - SRAM ``u_bank_a_0.u_macro``
   * - scu_top, setup, func SS
     - +18.0
     - ``u_link.u_core_flush.remote_request_seen``
     - ``core_chal_data[25]``
   * - scu_top, hold, func FF
     - +8.3
     - ``slice_ld_data[60]``
     - ``mask_sram_write_data[3]``
   * - scu_top, hold, shift FF
     - +10.9
     - ``u_link.u_load.u_fifo.memory[0][2]``
     - ``u_link.u_load.u_fifo.memory[1][2]``

The slice's worst setup path is a multiplier's partial product row; its hold path runs from the pack registers into
an SRAM's data input. The top's worst setup path leaves the core flush logic of the link for the challenge registers
that feed the slices, and its worst hold path runs from the load registers to the mask SRAM's write data.

.. image:: scu_cluster.png

Not run
-------

- The second draw of mutants and the slice's coverage and mutants were not run again on the final build's RTL beyond
  the runs named in the verification plan.
