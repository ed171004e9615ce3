Release 1.4.1
=============

Release 1.4.1 keeps release 1.4's base and rebuilds revision B of the top. Its ECO gives two of the three registers
that it builds from spare flip-flops an output net that bears the RTL register's name, drives the third register's
port through an inverter as synthesis does, and connects no tie-high cell. It adds a proof of LOCK_LOST at an accepted
CLEAR (``make revb-lock-proof``), a measure of how far the logic lies from the free spares (``make spare-reach``), a
picture of the ECO that tells new wiring from held wiring, and a rule check of the ECO's new wiring in
``make revb-route``. Revision B reads SIGNOFF PASS, with and without the release bars, as do both levels of the base.

The runs below were made in two clean checkouts under ``/var/cache``, each with an empty build folder, on two
machines of the same kind. The first machine built the base and ran the attempts on revision B (sections Base and
Revision B); it was replaced while the last attempt's sign-off runs were going, and its files went with it.
The second machine rebuilt everything from a fresh clone of commit abae82e, which was moved on to commit f4d1c3e
before revision B was built (section Final build). In each checkout make redid only the stages whose inputs had
changed when the checkout moved on to a later commit.

On the first machine the base's layouts were built from commit eab5736 (``make -j 4 slice-gds top-gds``, 15:19 to
17:11 UTC), whose base inputs are those of every later commit of this release, and the checkout was then moved on to
each commit named below, without local changes.

Base
----

``make -j 4 signoff`` at commit 0197ce4 (from 17:12 UTC) read the base as in release 1.4::

    SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults

Every project check of that run passed on the base (``make project-checks``: layout rules, bump sources, flat
timing, scan shift, four-state and spare reach)::

    flat func SS: setup 6.0 ps, hold 22.9 ps, unannotated 0, passed
    flat func FF: setup 219.2 ps, hold 2.1 ps, unannotated 0, passed
    flat shift SS: setup 5445.8 ps, hold 22.9 ps, unannotated 0, passed
    flat shift FF: setup 5674.3 ps, hold 2.1 ps, unannotated 0, passed
    scan-shift slice: PASS, 2 chains, 3959 flops, 20 s
    scan-shift top: PASS, 12 chains, 21489 flops, 189 s

Every sign-off figure equals release 1.4's (``runs/signoff.csv``), and the layouts are the same files. Against release
1.4's clean-checkout build, which the first machine still held, each level's final DEF and netlist are identical, the SPEF
differs only in its date line, and the GDS differs only in the date fields of its library and structure records
(193 in the slice, 230 at the top, no other record).

.. list-table::
   :header-rows: 1

   * - Figure
     - scu_slice 1.4
     - scu_slice 1.4.1
     - scu_top 1.4
     - scu_top 1.4.1
   * - Setup, hold (ps)
     - +4.3, +2.1
     - +4.3, +2.1
     - +10.1, +8.9
     - +10.1, +8.9
   * - Power (mW)
     - 50.724
     - 50.724
     - 224.28
     - 224.28
   * - Cell area (um2), wire (um)
     - 4,734.5, 318,348
     - 4,734.5, 318,348
     - 5,438.3, 347,390
     - 5,438.3, 347,390

``signoff run --release`` read SIGNOFF PASS at scu_slice (18:42 to 18:57 UTC) and at scu_top (from 18:57 UTC), one
after the other, at commit ef4b592, whose base inputs are the same.

Revision B
----------

Revision B's ECO is ``eco/revb_connect.tcl``. Its first form in this release gave each new flip-flop the inverse of
its next state, so that QN carried the register's value under the RTL register's name, and joined the read value
AOI22's B1 and B2 in place of a tie-high. A scratch run of sign-off's rtl, frozen and goals checks on it passed
(``runs/revb_signoff_diagnostics.txt``), but not every check was run there, and the release checkout's sign-off found
three more faults of the design. Each run below is ``signoff run signoff/scu_top_revb.toml`` in the release checkout
after ``make revb-gds`` at the commit named.

.. list-table::
   :header-rows: 1

   * - Commit
     - Sign-off of revision B
     - Cause
     - Fix in the next commit
   * - 0197ce4 (in ``make signoff``)
     - FAIL: equiv, routing, drc, electrical (rtl, frozen and goals pass)
     - The port reg_rdata[20] was driven by its flip-flop's QN, which also fed that register's AOI22 and the scan
       chain (electrical port_buffers). The port net's name paired the synthesized reg_rdata[20] with a flip-flop
       that stored its inverse (equiv). One M3 corner spacing miss between new and held wiring (routing, drc).
     - A buffer drives the port; the corner joins ``eco/revb_avoid.txt``.
   * - ef4b592
     - equiv and routing FAIL; stopped there
     - The equivalence check pairs the flip-flop behind a port through a buffer and compares the stored states. Two
       more M3 corners.
     - reg_rdata[20]'s flip-flop stores its next state, with an inverter to the port, as in release 1.4; corners
       added.
   * - 52a0377
     - equiv FAIL; stopped there
     - The equivalence check pairs flip-flops by their stored state, so lock_seen_q and lock_lost, which stored the
       inverse, found no partner, and reg_rdata[20], which reads lock_lost, differed.
     - Every flip-flop stores its next state; an inverter after QN carries lock_seen_q and lock_lost on nets named
       after the RTL registers; NOR2s and NAND2s in place of the AOI22s, so no tie-high is used. On a scratch build
       structure, frozen, electrical, equiv (6 of 6) and rtl (7 of 7) passed.
   * - fd7d637
     - routing FAIL (stopped before drc finished); every other check that finished passed, rtl and equiv included
     - One M3 corner between _01962_ and _05855_ at 148.095, 81.673 um.
     - The corner joins ``eco/revb_avoid.txt``.
   * - abae82e
     - ``signoff run --only routing`` (own --out) PASS; the whole run and the ``--release`` run were going when the
       first machine was replaced, and every check that had finished by then had passed
     - none left
     - none; the second machine rebuilt this commit (Final build)

The detailed router of the ECO does not check corner spacing against the wiring that it holds, so each change of the
ECO's nets could leave a new corner, which only sign-off's routing and drc checks found. Four corners from this
release's attempts and four from release 1.4 stand in ``eco/revb_avoid.txt``.

The final commit adds a rule check to ``make revb-route``: after the splice, the detailed router's ``check_drc`` reads
the window of the new wiring (2 um beyond it) in the base's final database and in the spliced one, and the step fails
on any marker of the spliced database that the base does not have at the same place. In a scratch build on the second
machine, from the base of the final build, it read::

    eco_route: check_drc in (126371 -1984 177217 103651): 11 markers in the input, 11 in the output, 0 new

and ``make test-revb-route-check``, which routes the ECO again without the last place of ``eco/revb_avoid.txt``, failed
as it must, on the corner that sign-off's routing check had found at fd7d637::

    eco_route: check_drc in (126371 -1984 177217 103651): 11 markers in the input, 12 in the output, 1 new
    eco_route:   new marker: Corner Spacing on M3 at (148.086 81.671) - (148.104 81.674): net:_01962_ net:_05855_

The 11 markers in the base's window (7 end-of-line keep-out, 2 metal spacing, 1 end-of-line spacing and 1 corner
spacing on M2 and M3) are not found by sign-off's routing or drc checks, which pass the base; they were not examined
further. The check therefore judges only what the ECO changed.

The final ECO takes 30 spare cells (27 gates and 3 flip-flops) from six groups, and a spare buffer for the freed tie cell's output,
and it reroutes 65 nets on V1 to M4. ``make revb-proof`` proves 9 of 9 points (the three new registers, the version
bits, the three flip-flops whose scan input moved and the output reg_rdata[20]). Its bad copies now put lock_lost's D
on the held NOR2 and give the NOR2 that drives it held in place of set_or_held_n.

Final build
-----------

On the second machine a fresh clone of commit abae82e, with an empty build folder, built both levels with
``make -j 4 slice-gds top-gds`` (21:07 to 22:44 UTC). The slice's routed stage and the top's read as on the first
machine (slice route 0 violations; top ECO round 1 setup +2.4 ps, hold +8.9 ps). The checkout was then moved on to
commit f4d1c3e, whose only changes to the flow are the rule check of ``scripts/eco_route.py`` and
``flow/eco_route.tcl``, which no base stage reads, and ``make handoff-pll``, ``make revb-synth`` and ``make revb-gds``
built revision B (to 00:21 UTC)::

    eco_route: check_drc in (126371 -1984 177217 103651): 11 markers in the input, 11 in the output, 0 new
    eco_compare: nets whose wiring changed: 65
    eco_compare: changed shapes by layer: M1 360 V1 312 M2 1847 V2 798 M3 1530 V3 149 M4 231
    eco_compare: shapes changed on M1 that leave its mask as it was: 360
    eco_compare: PASS: only allowed changes

Sign-off ran the commands of ``make signoff``, one level after the other for the base (a first scu_top run, started
beside the slice's and before ``make handoff-pll``, failed rebuilt, levels and record because the PLL views and the
slice's report did not exist yet; a second scu_top run and a first revision B run, started before the PLL views,
were stopped when their rebuilt check reported the missing views, and both were run again after ``make handoff-pll``), and ``--release`` with an own ``--out`` for each
level::

    SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS scu_top_revb: 31 passed; not applicable: lock, antenna, faults

    --release, 00:32 to 00:55 UTC:  SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --release, 01:14 to 01:45 UTC:  SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults
    --release, 01:14 to 01:46 UTC:  SIGNOFF PASS scu_top_revb: 31 passed; not applicable: lock, antenna, faults

The lock check is not applicable in a clone outside the project's working folder, which holds no locked copy to
compare; CI's runs read it the same way. Every figure of the base equals release 1.4's. Revision B reads setup
+10.1 ps, hold +8.9 ps, 224.28 mW and 5,438.3 um2 of cells, as the base, with 348,300 um of wire (the base 347,390)
and 24,808 timed endpoints (the base 24,794); record passed 18 of 18 against release 1.4's row.

The final DEF and netlist of this build (``md5sum``)::

    9e5178fd9b8bcf30a7e0c5537fdc0f79  build/scu_slice/final.def
    8ff6cd0c24f20102df3933a2baa05591  build/scu_slice/final.v
    7b9736f4b54418267c05e256a141628c  build/scu_top/final.def
    c7db821c2eb9096c9d95c019a3ec1d8c  build/scu_top/final.v
    830bec61812244f6889b0b62d8216b95  build/scu_top_revb/final.def
    b1b16881ecc586a4eecafa4549327eb0  build/scu_top_revb/final.v

The first machine's files were gone, so these were not compared with its build.

``make project-checks`` (01:06 to 01:23 UTC) passed every check on the base: layout rules, bump sources, flat timing,
scan shift, four-state and spare reach, with release 1.4's figures::

    flat func SS: setup 6.0 ps, hold 22.9 ps, unannotated 0, passed
    flat func FF: setup 219.2 ps, hold 2.1 ps, unannotated 0, passed
    flat shift SS: setup 5445.8 ps, hold 22.9 ps, unannotated 0, passed
    flat shift FF: setup 5674.3 ps, hold 2.1 ps, unannotated 0, passed
    test-flat-timing: the three bad cases failed and the clock gate case passed, as expected
    scan-shift slice: PASS, 2 chains, 3959 flops, 19 s
    scan-shift top: PASS, 12 chains, 21489 flops, 138 s

``make revb-checks`` (01:23 to 01:38 UTC) passed on revision B: the PLL rules, flat timing with the slices (the same
figures as the base), scan shift through 12 chains and 21,492 flops (chain 11 with the three new flip-flops),
four-state (ID 53435502) and both proofs::

    revb-proof: 9 points, 9 proved, 0 differ, 0 not decided
    revb-lock-proof: cover reached at step 13 (trace build/revb_lock_proof/lock_proof_cover/engine_0/trace0.vcd)
    revb-lock-proof: successful proof by k-induction.

Each test on bad inputs then failed them as it must: ``make test-revb-proof`` (DIFFERS at lock_lost's flip-flop on
bad_d, bad_gate and bad_clock), ``make test-revb-compare`` (the moved M5 wire and the added cell),
``make test-revb-route-check`` (the new M3 corner at (148.086, 81.671) um), ``make test-spare-reach`` (no free
inverter, no spares, a missing database) and ``make test-revb-lock-proof`` (a counterexample on the copy in which
CLEAR wins).

After the release runs, ``make handoff HANDOFF=build/handoff_revb HANDOFF_TOP=build/scu_top_revb`` wrote revision B's
hand-off views (575 s), and ``make handoff-compare`` with the same settings passed at every port (394 s)::

    scu_top-SS: 466 ports and 5 reset arcs at 2 points: 1884 comparisons, 1732 with a path; 152 without a path on either side.
    compare scu_top SS: passed
    compare scu_top FF: passed
    compare scu_slice SS: passed
    compare scu_slice FF: passed

Last, a whole ``signoff run signoff/scu_top_revb.toml --record`` (own ``--out``, 01:49 to 02:21 UTC) read
``SIGNOFF PASS scu_top_revb: 30 passed; not applicable: lock, antenna, faults, record`` and renewed revision B's row
of ``runs/signoff.csv``, where only the wire length changed (348,216 to 348,302 um).

``runs/scu_top_revb_eco.png`` is ``make revb-picture`` of this build: new wiring in red-magenta, held wiring of the
touched nets in dark slate, the PLL's halo hatched in orange. ``runs/release-1.4.1_build.txt`` holds excerpts of
the logs.

Spare reach
-----------

``make spare-reach`` in the final build (within ``make project-checks``) measured the slice, the top and revision B
(``scripts/spare_reach.py``)::

    spare-reach: scu_top_revb: 37759 logic cells, 43 spare groups, 571 of 602 spare cells unused
    spare-reach: flip-flop: 83 unused, largest distance 136.4 um at output5279
    spare-reach: NAND2: 119 unused, largest distance 138.4 um at output5279
    spare-reach: NOR2: 119 unused, largest distance 135.8 um at output5279
    spare-reach: inverter: 124 unused, largest distance 135.9 um at output5279
    spare-reach: buffer: 84 unused, largest distance 137.4 um at output5279
    spare-reach: AOI22: 42 unused, largest distance 137.8 um at output5279
    spare-reach: 952 logic cells beyond 30 um of an unused spare of some kind, units: (top), u_reg_if, u_reset_ctrl

The slice's and the top's figures equal those of the first machine's run (the integration guide, Revisions and ECOs,
Spare reach). Revision B leaves 378 more cells than the base beyond 30 um, in one region beside the PLL's halo from
(126.7, 14.2) to (182.2, 79.8) um whose farthest cell is 55.6 um from a free spare; the first machine's run, on the
ECO of release 1.4, read 885.

What was not run
----------------

- ``make handoff``, ``make handoff-compare``, ``make test-handoff`` and ``make handoff-shift`` were not run on the
  base in this release. Its layouts are release 1.4's, whose clean checkout passed them. ``make test-handoff`` and
  ``make handoff-shift`` were not run on revision B either.
- No ``--record`` run was made of the base. Its record check passed against release 1.4's rows of
  ``runs/signoff.csv``.
- The lock check is not applicable in the clones, which hold no locked copy beside them (CI reads it the same way).
- The final files could not be compared with the first machine's or with release 1.4's, whose files had gone with
  the first machine; the sign-off figures, the flat timing, scan shift and spare reach figures are equal.
- The 11 markers that the detailed router's rule check reads in the base's window of revision B, and which sign-off's
  routing and drc checks do not report, were not examined one by one.
