Release 1.3
===========

Release 1.3 recovers area at the top and makes the top's flow repeat. Its slice is release 1.2's, unchanged. The top
keeps its ports, clocks, modes, crossings, scan and MULTIPLIERS = 2, and is rebuilt in the same outline and
floorplan on the slice's views. The SRAM models now give an unknown word after every cycle without a read.

Area of the top
---------------

Each change was synthesized before and after, flat (``make top-synth``) and with every unit kept
(``make top-units``), in a clone of its own with the flow of commit 803083d:

.. list-table::
   :header-rows: 1

   * - Step
     - make top-synth
     - make top-units
   * - Release 1.2's RTL
     - 44,556
     - 47,924
   * - Result, round polynomial and challenge FIFOs at 2 entries
     - 41,588
     - 44,996
   * - Compound modular adder in the final, mask and sum units
     - 39,757
     - 42,158
   * - One load register for the four slices
     - 38,155
     - 40,519
   * - Booth multiplier in the final unit
     - 38,685
     - 40,284
   * - ABC without SOP balancing (release 1.3)
     - 34,259
     - 37,396

The top bench passed 17 of 17, with the workload at 5,537 core cycles, on the RTL with the FIFO, adder and FIFO-read
changes together, again after the shared load register and after the Booth multiplier, and on the release RTL in
sign-off. It was not run after each of the first three changes alone.

The changes were first made with an AND-OR read of the crossing FIFOs' words as well, and with synthesis inferring a
clock gate for every group of eight or more registers on one enable (73 gates, each with its test enable on test_mode), for 25,209 cells. That netlist was placed at
+7.3 ps, but the clock tree stage (``runs/scu_top_gated_cts.txt``) could not balance it::

    280.1   855.4 latency
            575.4 skew
    [INFO RSZ-0032] Inserted 3940 hold buffers.
    cts: setup -104.6 ps, hold 9.7 ps, setup TNS -1383.7 ps
    global_route: before repair, setup -114.4 ps, hold -7.0 ps

The latest registers lay behind two gates, a unit's own gate from the RTL and an inferred one below it, and the
tree builder gives each gated net a tree of its own. The run was stopped at global routing and the gates were taken
out of the flow (commit d7d538e). The specification (RTL freeze, Area of the top) lists the three attempts.

Layouts
-------

The top was laid out twice on the slice's views, each time in two build folders at once: this checkout's and a
second clone's, whose build folder held a copy of this checkout's slice, both at the Makefile's nine threads. The
first pair was built from commit d7d538e and closed at +6.6 ps, but its netlist failed sign-off's comparison with the
RTL (Sign-off, below). The second pair, from commit 803083d, is the release.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Release 1.2
     - d7d538e
     - Release 1.3 (803083d)
   * - synthesis
     - 44,556 cells
     - 33,599 cells
     - 34,259 cells
   * - placement
     - setup +12.0 ps
     - +10.7 ps
     - +17.8 ps
   * - clock tree
     - setup +7.7 ps, hold +9.6 ps
     - +3.8 / +10.8 ps
     - -6.6 / +11.4 ps; 13,636 cells mirrored, HPWL 298,734.6 um before and 295,112.5 um after
   * - global routing
     - before repair +3.4 / +0.9 ps; round 2 +1.5 / +10.9 ps
     - before repair -2.5 / -0.3 ps; round 2 -14.2 / +11.8 ps
     - before repair +0.5 / -1.2 ps; round 1 -5.9 / +10.6 ps; round 2 -10.6 / +11.1 ps
   * - detailed routing
     - 0 violations
     - 0 violations; extracted -5.1 / +7.6 ps
     - 0 violations; extracted -5.3 / +9.7 ps, 17 slew misses
   * - ECO
     - +8.7 / +7.3 ps
     - one round: +6.6 / +7.6 ps
     - one round, 8 cells added and 18 nets routed again: +3.8 / +9.7 ps

The worst core_clk path at placement (func, SS, ideal clocks) runs from u_final.control[0] to u_final.delta[120] with
+17.8 ps (``runs/scu_top_place_core_worst.txt``), where release 1.2's ran from the multiplier's product into
u_final.operand_b with +31.4 ps. The worst paths at the clock tree stage and at global routing are the core scan
inputs into the slices (scan_in[1] into u_slice0, -6.6 ps after the tree), which carry the flow's 15 ps of port
margin, as in earlier builds, and the ECO closed them.

Both pairs repeated. In each, the two builds wrote the same final.def and final.v, byte for byte (53,520,559 and
4,685,976 bytes for the release), and final.spef files that differ only in their ``*DATE`` line. Their cts.odb files
were equal as well. Their GDS files have the same size, and the release pair's differ in 916 bytes, which were not
traced to the writer's time stamps.

The clock tree stage no longer calls the tool's optimize_mirroring. ``flow/top_cts.tcl`` defines a pass of that name
that takes the nets by box size, largest first, with ties broken by net name, lists the cells with a pin on a box edge
in that order, and keeps a cell's flip only where its nets get shorter. On the ORFS gcd design it mirrored 125 cells
for an HPWL of 621.1 um where the tool's command mirrored 128 for 621.2 um. On the first pair's cts.odb the tool's
command would mirror 3,390 more cells for another 113 um.

The cause of release 1.2's two results was looked for and not found. The tool's command was run six times on the first
pair's cts.odb and six times on release 1.2's own database before mirroring (rebuilt from release 1.2's RTL and flow,
whose placement repeated at +12.0 ps), three of each with the kernel's address randomization and three without it
(``setarch -R``). Each set gave one DEF, and on release 1.2's database the summary of its clean checkout, 19,823
instances mirrored and an HPWL of 340,322.2 um. The run that gave 340,322.0 um was not reproduced.

Before and after
----------------

The figures of release 1.2 are its sign-off record (``runs/signoff.csv`` of release 1.2) and its run record, with the
spine's utilization from release 1.2's placement rebuilt from its own commit, which gave the same placed slack
(+12.0 ps). Those of release 1.3 come from this checkout's sign-off of the top and from ``make check-outline-top``,
whose utilization counts standard cells with taps over the core less the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells at synthesis (make top-synth)
     - 44,556
     - 34,259
   * - Placed cells (sign-off)
     - 48,348
     - 37,664
   * - Cell area (sign-off)
     - 6,678.6 um2
     - 5,338.9 um2
   * - Utilization of the spine and channels
     - 26.7% at placement
     - 21.3% at placement, 22.9% final
   * - Wire length (sign-off)
     - 389,494 um
     - 339,117 um
   * - Worst setup, func at SS (sign-off)
     - +8.7 ps
     - +3.8 ps, u_final.phase[2] into u_sum.g_point[0].u_second.a[23]
   * - Worst hold, FF in func and shift (sign-off)
     - +7.6 ps
     - +9.7 ps, u_link.u_load.u_fifo.memory[7][5] into the scan input of memory[6][3]
   * - Power of the top alone, TT on the workload
     - 23.5 mW
     - 21.4 mW
   * - Power of the cluster, TT on the workload
     - 225.1 mW
     - 224.4 mW
   * - Cluster's placed cells (four slices of 33,502 and the top)
     - 182,356
     - 171,672, against the requirements' about 126,000

The power of the top alone is the cluster's less the four slices' 50.76 mW, as sign-off counts them. The slices'
power rose from 50.40 to 50.76 mW each. The slice's layout and its benches are those of release 1.2, so the rise comes
from the SRAM models, whose random words after idle cycles change the activity of the read paths. The cluster's power
therefore fell by less than the top's.

Sign-off
--------

This record is of one clean checkout: ``git clone`` of the repository into a new folder with no ``build/``. Its slice
was built on commit 6f465f2 with ``make slice-gds slice-views`` from 17:06 to 17:37 UTC. Its top was built on commit
d7d538e with ``make top-gds`` from 17:53 to 18:35 UTC, after the gated top's build had been stopped, and again on
commit 803083d from 19:57 to 20:41 UTC. The slice's inputs at 6f465f2 differ from the release's only in
``flow/synth.tcl``, whose slice netlist is the same byte for byte: the later builds ran the slice's synthesis again,
found its netlist unchanged and skipped every later slice stage. Other runs shared the cores throughout, and thread
counts were the Makefile's.

``make signoff`` was started three times in this checkout. The first, at commit 0c2dccb, was stopped during the
slice's run, because the top's figures had moved beyond the record check's 2% and ``runs/signoff.csv`` had to be
written first (Record, below). The second, at commit 525a71d on the layout of d7d538e, was stopped once the top's
run had failed its RTL comparison::

    FAIL  rtl          4 of 6 items passed, 1120 s
          fail registers: 256 of 5879 registers' next states differ from the RTL: u_link.u_load.u_fifo.memory[1][0], ...
          fail macros: 3 of 822 macro inputs differ from the RTL: u_slice3/rst_n, u_slice2/rst_n, u_slice1/rst_n
          note: 128 registers of the final netlist have no partner: u_link.u_load.u_fifo.memory[0][128], ...

Every other check of that run that had finished passed, from equiv and crossings to gatesim and IR drop. With the
AND-OR read of the FIFO words, Yosys had widened the load FIFO's memory to words of two entries before it mapped them
to flip-flops, so memory[0][128] to memory[0][255] held entry 1, and the comparison paired them with the wrong RTL
bits. Commit 803083d went back to the indexed read, whose netlist names each word's bits as the RTL does. The slices'
reset pins failed with them: their register is merged into one in every netlist since release 1.2, and the
comparison proves the merge only with the registers around it matched: on the release layout both items passed. The third ``make signoff``, at the release
commit 4a5be42 on the layout of 803083d, is the one recorded here, from 20:50:01 UTC.

``signoff run signoff/scu_slice.toml -j 4`` in ``make signoff``::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  power        3 of 3 items passed, 253 s
    PASS  bench        15 of 15 items passed, 360 s
    PASS  ir           2 of 2 items passed, 390 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  mutants      2 of 2 items passed, 883 s
    SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +2.2 ps at SS, hold +2.1 ps at FF and IR drop 0.567%, as in release 1.2, and 50.76 mW. Its mutants check
caught 28 of 30 and 16 of 20. With the SRAM models that hold nothing, control mutant 110 (the read_pending of C's
second bank set by the enable inverted, which release 1.2 listed as equivalent) is now caught by the top testbench's
+test=conflicts, and the survivors are 9 and 16 over all modules and 90, 91, 100 and 105 in control logic, all
equivalent by the verification plan. ``signoff run signoff/scu_slice.toml --release -j 4 --out
build/release/scu_slice``, started with ``make signoff``, read ``SIGNOFF PASS scu_slice: 28 passed``. It judges
mutants with the top testbench alone and caught 27 of 30 and 16 of 20, with slice 22 (rc_valid stuck at 1 as the
load enable of the command registers), which only the slice testbench kills, among the survivors.

``signoff run signoff/scu_top.toml -j 4`` in ``make signoff``, from 21:07 UTC::

    PASS  equiv        6 of 6 items passed, 106 s
    PASS  slack        42 of 42 items passed, 270 s
    PASS  crossings    12 of 12 items passed, 283 s
    PASS  power        5 of 5 items passed, 672 s
    PASS  ir           3 of 3 items passed, 861 s
    PASS  gatesim      24 of 24 items passed, 1070 s
    PASS  rtl          7 of 7 items passed, 1075 s
    PASS  mutants      2 of 2 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 2907 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu_top: 30 passed; not applicable: lock, frozen, antenna, faults

Setup +3.8 ps at SS (u_final.phase[2] into u_sum.g_point[0].u_second.a[23]), hold +9.7 ps at FF in func and shift,
IR drop 1.76% on VDD, 1.65% on VSS and 0.40% on VDDPLL, 224.4 mW with the four slices, cell area 5,338.9 um2. Its
mutants check caught 27 of 30 and 19 of 20, as in release 1.2, with the survivors all 9, 27 and 28 and control 109,
which are top 7, 25, 26 and 108 of the verification plan's default draw at the same lines. The record check passed
against the figures written before the run. Lock reads not applicable in a checkout outside the project's home.

``signoff run signoff/scu_top.toml --release -j 4 --out build/release/scu_top`` was started at 21:07 UTC, once the
slice's run in ``make signoff`` had passed, and read ``SIGNOFF PASS scu_top: 30 passed`` with ``release: true`` and
nothing left unrun, with the same figures. A full ``--record`` run after the release was not made: the figures in
``runs/signoff.csv`` were recorded from this layout before the release runs, and both runs' record checks passed
against them.

Record
------

The record check holds a run's main figures within 2% of ``runs/signoff.csv``. The top's new netlist moved its
cells, area, wire length and endpoints beyond that, so the file was written before the release run, in this checkout,
by ``signoff run signoff/scu_top.toml --record --only levels,bench,size,placement,routing,power,slack,constrained,
exceptions,sdc,clocks -j 4 --out build/record/scu_top``, which runs the checks that give the recorded figures. It was
run for each layout of the top. On the release layout its levels check failed, because the slice's own run was older
than the change to ``rtl/top/scu_async_fifo.sv``, which the slice's run reads through the top testbench, and every
other check passed. Its power figure counts each slice with the 50.76 mW of that run, as the release runs do. The file
was committed in 4a5be42. The slice's figures in it are release 1.2's, within 2% of this release's (50.76 mW against
50.40).

Project checks
--------------

``make project-checks`` followed both runs in ``make signoff``, which ended at 22:13 UTC with every check passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout``
     - passed: the PLL's halo, routing and VDDPLL rules, its views and the timing of its pins in both modes, the
       VDDPLL drop (0.389%), SLVT (slice 11.1%, top 14.1% of the cells), the slice's utilization (51.2% beside the
       SRAMs, limit 52%), the top's 22.9% of the spine and channels, aspect, macros and pins, channels and spine
   * - ``check-bump-sources``
     - passed
   * - ``flat-timing`` (320 s)
     - passed: func SS setup +2.2 ps, hold +25.5 ps; func FF hold +2.2 ps; shift SS setup +5,422.5 ps, hold
       +25.5 ps; shift FF hold +2.2 ps. In every session the 4 unconstrained endpoints are the listed ones, each of the
       six clock gates' ENA is timed and the 16,098 registers behind them are timed. The three bad cases failed and
       the clock gate case passed as they should
   * - ``scan-shift-slice``
     - passed: 2 chains, 3,959 flops, 20 s; its bad cases failed as they should
   * - ``scan-shift-top``
     - passed: 12 chains, 21,488 flops, 158 s
   * - ``four-state``
     - passed on the RTL with the SRAM models that give X after every cycle without a read; the RTL without the
       acknowledge reset failed as it should

Hand-off views
--------------

``make handoff`` wrote every view of both levels into ``build/handoff/`` in 576 s, and ``make handoff-compare``
passed at every port of every interface, setup and hold, at SS and FF, in 416 s::

    scu_top-SS: 466 ports and 5 reset arcs at 2 points: 1884 comparisons, 1724 with a path; 160 without a path on either side.
    scu_top-FF: 466 ports and 5 reset arcs at 2 points: 1884 comparisons, 1724 with a path; 160 without a path on either side.
    scu_slice-SS: 308 ports and 0 reset arcs at 2 points: 1232 comparisons, 1216 with a path; 16 without a path on either side.
    scu_slice-FF: 308 ports and 0 reset arcs at 2 points: 1232 comparisons, 1216 with a path; 16 without a path on either side.
    handoff-compare: 416 s, passed

In the port rows of the comparison tables the model read from 0.46 to 1.52 ps less than flat timing at the top's SS
points, 0.66 to 1.32 ps at its FF points, and 0.64 to 1.33 and 0.78 to 1.19 ps at the slice's. ``make test-handoff``
and ``make handoff-shift`` were not run for this release.

CI
--

``bash .ci/run`` with an empty HOME passed all 12 steps on commit 803083d's RTL with the documents of this
release in progress (``ci: 12 passed, 0 failed``), in about 9 minutes beside the layout runs.

Open
----

- The top is over the project's 27,000 cells (34,259), after the three attempts of the specification (RTL freeze,
  Area of the top). Clock gates would take it to about 25,000, once a clock tree balances their branches.
- The second draw's mutants stay under their bar at the top (23 of 30 against 26), with release 1.2's survivors.
- The cause of release 1.2's two clock tree results was not found; the tool's command is no longer used.
- A full ``--record`` run after the release was not made (Record).
