# Caserta-SCU

Caserta-SCU is the masked sumcheck cluster of a zero-knowledge proof accelerator. It runs the degree-3 sumcheck of a
Spartan-style proof over the field of 2^31 - 1 on tables of up to 4,096 entries, adds the zero-knowledge mask term in
every round, and returns the final evaluations and the masked claim. It is built in ASAP7 for a 1.125 GHz core clock
from the analog team's PLL, as four hardened slice partitions (each with eight 256x128 SRAMs and two field
multipliers) on either side of a spine that holds the job engine, the mask SRAM, the network and register interfaces
and the PLL.

![The routed cluster: the four slices, the spine with the mask SRAM and the PLL with its 10 um halo, the top's own M7 wiring (supply straps and signals) in red, and the four M7 bands that the chip network keeps, hatched in blue](runs/scu_cluster.png)

**Release 1.3** is commit 4a5be42, and it is **signed off**. `runs/release-1.3.rst` records its `make signoff` from
a clean checkout: both levels read **SIGNOFF PASS** (scu_slice 28 checks, scu_top 30), every project check passed,
flat timing across both levels included, and `signoff run --release` read SIGNOFF PASS at both levels in the same
checkout. `make handoff` and `make handoff-compare` built and judged every view there. Releases 1.2
(commit b5184b2, `runs/release-1.2.rst`) and 1.1 (commit 9886e1f) were signed off; release 1.0 was not.

Release 1.3 keeps release 1.2's slice and recovers area at the top. Its result, round polynomial and challenge FIFOs
hold two entries, its final, mask and sum units add on a compound modular adder, one load register serves the four
slices, the final unit's multiplier forms radix-4 Booth rows reduced as they are formed, and the top maps without
ABC's SOP balancing. `make top-synth` falls from 44,556 to
34,259 cells, still over the 27,000 (1.5 times the requirements' 18,000) that the project holds the top to. Clock
gates inferred by synthesis took it to 25,209 cells, but the flow's clock tree could not balance their 73 branches,
so they are not used (the specification, RTL freeze). The SRAM models give an unknown word after every cycle without
a read. The top's clock tree stage mirrors cells in an order fixed by name in place of the tool's optimize_mirroring,
and two builds of the top from the same inputs gave the same final DEF, netlist and SPEF.

**Release 1.4.1** keeps release 1.4's base and rebuilds revision B of the top (`runs/release-1.4.1.rst`). Its final
build is a fresh clone with an empty build folder, in which both levels and revision B were built and judged.

- The **base is signed off**: scu_slice and scu_top read **SIGNOFF PASS** in the runs of `make signoff` and with `--release`,
  with release 1.4's figures (slice setup +4.3 ps, hold +2.1 ps, 50.72 mW; top setup +10.1 ps, hold +8.9 ps,
  224.28 mW), and every project check passed, flat timing with the slices included.
- **Revision B is signed off**: `signoff run signoff/scu_top_revb.toml` read **SIGNOFF PASS** (31 checks; rtl 7 of 7,
  equiv 6 of 6, frozen 16 of 16, goals 7 of 7 with no cell added, removed, moved or resized; setup +10.1 ps, hold
  +8.9 ps, 224.28 mW), and with `--release`, and `make revb-checks` passed (`runs/release-1.4.1.rst`, Final build). Its ECO
  takes 30 spare cells and one spare buffer, connects no tie-high cell, names the registers lock_seen_q and lock_lost
  on inverter outputs, and reroutes 65 nets on V1 to M4; `make revb-route` now fails on any rule marker that the ECO
  adds in its window.

**Release 1.4** (commit 2e5550f, `runs/release-1.4.rst`) put spare cells into both levels (28 groups in the slice,
43 at the top, each of two scan flip-flops, NAND2, NOR2, inverters, buffers and an AOI22 with their ties), set the
top's version field (ID bits 7 to 0) in the metal layers, and made revision B of the top as a metal-only ECO: ID
0x5343_5502 and STATUS.LOCK_LOST from spares connected on V1 to M4 (`make revb`, `signoff/scu_top_revb.toml`). Its
base was signed off at both levels; its revision B read SIGNOFF OPEN on two items that release 1.4.1 closes.

`runs/signoff.csv` holds a whole `--record` run of each level: the base's from release 1.4, whose figures release
1.4.1's runs repeat, and revision B's from release 1.4.1 (its wire grew from 348,216 to 348,302 um).

## Targets and results

The figures are the base's, from the clean checkout of release 1.4 (`runs/release-1.4.rst`, Clean checkout): `signoff
run` at both levels in its `make signoff`, and the project's checks in the same run. Release 1.4.1 keeps that base, and
its own clean checkout gave the same sign-off figures (`runs/release-1.4.1.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | slice +4.3 ps; top +10.1 ps in func | signoff slack |
| Hold | at FF, 8 ps uncertainty | slice +2.1 ps; top +8.9 ps in func and in shift | signoff slack |
| Network and register clocks | 1.0 GHz and 250 MHz, asynchronous to the core | every crossing listed and passing (1,956 at the top); each bounded by set_max_delay with set_false_path -hold | signoff crossings, constrained |
| Port budgets | streams 400 ps, transcript 500 ps, register port 2 ns; slice ports 480 ps | in the SDC of each level and mode and held by sign-off; port-register skew within limits at both levels | signoff sdc, clocks |
| Modes | functional; scan shift at 100 MHz with the PLL bypassed; full scan and clock gating | both modes timed at SS, TT and FF; all 12 chains (21,489 flops) shift through the final netlists | signoff, `make scan-shift-slice`, `scan-shift-top` |
| Flat timing | both levels together | func SS setup +6.0 ps, hold +22.9 ps; hold at FF +2.1 ps in func and in shift; shift SS setup +5,445.8 ps, hold +22.9 ps; in shift every clock gate's enable and all 16,098 registers behind the gates are timed, and only the four listed synchronizer inputs are unconstrained | `make flat-timing` |
| DRC, LVS, routing | kit deck; every net routed, no open or short | pass at both levels | signoff drc, lvs, routing |
| Slice utilization | 52% | 51.6% of the area beside the SRAMs with taps | `make check-outline-slice` |
| Slice aspect | 1:1 to 1:1.5 | 122.3 x 171.2 um, 1:1.40 | `make check-outline-slice` |
| Die area (locked) | slice at most 21,000 um2, cluster at most 112,000 um2 | slice 20,929 um2, cluster 110,485 um2 (308.9 x 357.7 um) | signoff goals, floorplan logs |
| Channels between slices | at most 12 um | 10.97 um | `make check-outline-top` |
| SLVT | at most 32% of cells | slice 10.5%; top 14.2% | `make check-vt-slice`, `check-vt-top` |
| Static IR drop | VDD and VSS 3% in all (slice 1%, top 2% from the bumps), VDDPLL 2% | slice 0.54%; top VDD 1.75% and VSS 1.65% from the bump pads; VDDPLL 0.40% (sign-off), 0.389% (`make check-ir-pll`) | signoff ir |
| PLL | no cell in the halo, no M1 to M5 over it, VDDPLL alone, every pin timed | no cell in the halo, no M1 to M5 shape over it, VDDPLL on the PLL alone, every pin timed or under a commented exception in both modes | `make check-pll` |
| Throughput | FIGURE sumcheck_cycles at most 5,750 core cycles | 5,537 | signoff bench |
| Function | bench, coverage, mutants | pass at both levels (top: lines 98.9%, branches 98.5%, mutants 27 of 30); a second draw of mutants misses the top's bar (see Open items) | signoff bench, coverage, mutants |
| Spares | at least 1% of each level's placed cells | slice 28 groups (392 logic cells), top 43 groups (602); logic lies up to 88 um (slice) and 138 um (top) from the nearest free spare of a kind (see Open items) | `make top-check`, `make spare-reach` |
| Cells | slice 27,000, top 18,000 (estimates); the project holds each to 1.5 times | slice 29,726, top 34,340 at synthesis (open against the estimates, and the top over its 27,000); cluster 173,541 placed with the spares, taps and fill aside, against about 126,000 | `make slice-synth`, `top-synth`, signoff placement |
| Power | SRAMs 3 mW each, PLL 6 mW | slice 50.72 mW, top 224.28 mW with the four slices, at TT on the workload | signoff power |

## Tools

The project needs the installed `signoff` command, which is its sign-off (`signoff run signoff/scu_slice.toml`,
`signoff/scu_top.toml` and, for revision B, `signoff/scu_top_revb.toml`). It also needs Yosys with `read_slang`, OpenROAD with its `sta`, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3.11 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from
the kit is copied into the repository.

## Using the repository

The test command is `bash .ci/run`. It runs the reference model's tests, the unit checks of the SRAM models, the
compound adder, the Booth multiplier and the result FIFO (each also on a bad copy, which it must reject), the function
checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), revision B's patch on a copy with its testbench (`signoff run
signoff/scu_top_revb.toml --only lock,design,bench`), the slice flow through global placement with its floorplan,
scan, spare, constraint and supply checks, the floorplan check against a bad floorplan and `signoff run --early` at
both levels, and ends with a `ci: N passed, N failed` line. It takes about 10 to 15 minutes.

Everything else is built by make from a clean checkout. `build/` holds every result, and you can make it a link to a
folder outside the checkout. A stage runs again when the content of one of its inputs changes, so a fresh checkout
with a kept `build/` repeats nothing.

| Command | What it does | Wall time |
|---|---|---|
| `make slice`, `make slice-views` | the slice from synthesis to GDS, then its abstract and its timing models at SS, TT and FF, each corner in a session of its own | about 31 min (release 1.3) |
| `make top` | the top from synthesis to GDS, on the slice's views | about 43 min (release 1.3) |
| `make signoff` | both levels and revision B to GDS, `signoff run` on each, then `make project-checks` and `make revb-checks`; every part runs even when one fails, and the target fails if any did | about 2 h 40 min (release 1.3: 1 h 14 min of layout and 1 h 23 min of checks, with other runs on the same cores) |
| `make project-checks` | the project's own checks on the final layouts: layout rules, bump sources, flat timing, scan shift and four-state. Its bump-source check depends on the top's power grid, so a stale stage of either level is built first: run it on a finished build | about 15 min |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, abstract LEF, a late and an early Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) | 576 s (release 1.3) |
| `make handoff-compare` | each level's timing models against flat timing at every port of each interface, setup and hold, at SS and FF; fails on optimism or on pessimism beyond 2 ps | 416 s (release 1.3) |
| `make handoff-shift` | scan shift timed flat at SS and FF from the delivered netlists, SPEF and shift SDC | 213 s (release 1.2) |
| `make revb`, `make revb-checks` | revision B from the base's final database: the patched copy's synthesis, the spare connections, the ECO routing on V1 to M4 with its compare, extraction and GDS in `build/scu_top_revb`; then its PLL, flat timing, scan shift and four-state checks and `make revb-proof`, the proof of every register and output that the ECO reaches against the patched RTL | about 7 min and 16 min |
| `make bump-sources` | the bump source points of the top's IR drop (each 16 um pad as 1.6 um squares over the M9 straps under it), which `signoff/scu_top.toml` holds | |
| `make top-units` | the top's cells by unit and kind, from a synthesis that keeps every unit, FIFO and arithmetic block as a module (`build/scu_top_units/units.txt`) | about 1 min |
| `make slice-check`, `make top-check` | floorplan, scan and constraint checks of a placed level | |
| `make test-layout-checks`, `test-flat-timing`, `test-scan-shift`, `test-four-state`, `test-handoff`, `test-revb-compare`, `test-revb-proof`, `test-revb-route-check` | each of the project's checks against its bad inputs | |
| `python3 tests/gen_cases.py` | the testbench's cases from the reference model | |

The stages are synthesis, floorplan (with the scan flop swap), power grid, global placement (with chain stitching),
placement, clock tree, global routing, detailed routing and the ECO stage. The ECO works in place on the routed
database, in up to three rounds: each round extracts the layout, repairs slew, setup and hold on those parasitics,
clocks the worst launch flops one tree level earlier where their slack allows, legalizes only new and resized cells and
routes only the nets whose pins changed. It writes `final.odb`, `final.def`, `final.v` and `final.spef` in
`build/<level>/`, and `make <level>-gds` writes `final.gds`.

The slice's stages run on six threads and the top's on nine (`THREADS`, `TOP_THREADS`); sign-off runs with `-j 4`.
Keep them as they are to repeat a run, since the router's and the repair's results depend on the thread count. With
them, two builds of the top gave the same final files (`runs/release-1.3.rst`, Layouts). The
wall times above are from this machine's 15 cores with another build of the project running alongside. Global
routing runs a second time, with design repair on placement parasitics, when OpenROAD's incremental routing stops
with GRT-0183 (`scripts/global_route.sh`); the stage's log then holds both tries.

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, clocks and resets, the integration guide, the verification plan and the design review |
| `rtl/` | SystemVerilog, one module a file (`common/`, `slice/`, `top/`) |
| `sim/` | simulation models of the SRAM macros and the PLL |
| `model/`, `tests/`, `tb/` | the reference model, its generated cases and the testbenches |
| `constraints/`, `flow/`, `scripts/`, `make/` | SDC by level and mode, the Yosys and OpenROAD stages, the checks and their make files |
| `views/` | the PLL's LEF and Liberty, generated by `views/make_pll_views.tcl` |
| `signoff/`, `designs/` | sign-off configurations with the specification's limits, the pending list and the design descriptions |
| `runs/` | the table of runs, a record of each run that decided something, pictures, and `signoff.csv` for sign-off's record check |

## Open items

The project's own rows in `signoff/pending` give each item's figure, and `runs/closure.rst` records the runs behind it.

- Release 1.4.1 keeps release 1.4's base and rebuilds revision B (`runs/release-1.4.1.rst`). Its ECO gives the
  registers lock_seen_q and lock_lost, which it builds from spare flip-flops, a net named after the RTL register
  (an inverter after QN), and it connects no tie-high cell. The two 'tool:' rows of release 1.4 (rtl, and the goal cells_added) are closed by that
  change, not by a new sign-off command: the tool reads both as documented.
- Revision B's M1: each pin that the ECO connects gets a VIA12 whose landing pad is an M1 shape of its net, so the
  [frozen] table holds V4 to M9 only, and `scripts/eco_compare.py` holds the M1 mask (340 pads, all inside their pins).
  The ECO's router does not check corner spacing against the wiring it holds. Since release 1.4.1 `make revb-route`
  runs the detailed router's rule check over the new wiring's window of the spliced database and fails on any marker
  that the base does not have there (`make test-revb-route-check` shows it failing on a corner that sign-off's routing
  check found); the eight corners that sign-off found in earlier runs stay in `eco/revb_avoid.txt`. That rule check
  reads 11 markers in the base's window that sign-off's checks do not find, so it compares with the base rather than
  requiring none, and a marker that it shares with the base is not judged by it.
- Revision B's testbench cannot place a loss of lock in the cycle of an accepted CLEAR, so a copy in which CLEAR wins
  there passes the bench. `make revb-lock-proof` proves the case on revision B's patched register interface (k-induction,
  with a cover of the case) and fails on that copy (`make test-revb-lock-proof`). The proof takes the accepted CLEAR
  from the RTL's own decode and leaves the interface's inputs free, so a fault of the decode is outside it.
- The spares do not reach all logic within one grid pitch: logic lies up to 88.0 um from the nearest free spare of a
  kind in the slice (the channels between the SRAM columns, where no group fits) and 138.4 um at the top (the west
  channel beside the transcript link's pins, and the strips beside the PLL's halo). `make spare-reach` measures it,
  and the integration guide (Revisions and ECOs, Spare reach) gives it as a limit of this base for the next all-layer
  revision.
- Cell counts are over the requirements' estimates: 29,726 a slice (27,000 planned) and 34,340 at the top (18,000
  planned; 34,259 before the version field of release 1.4), which is over the 27,000 (1.5 times) that the project holds the top to. Three attempts are recorded in the
  specification (RTL freeze, Area of the top). Clock gates inferred by synthesis gave 25,209 cells, but the flow's
  clock tree builder could not balance their 73 branches (575 ps of skew, -104.6 ps of setup after the tree), so they
  are not used. The locked size limits are twice the estimates, so sign-off's size check does not show this. The
  cluster places 173,541 cells (spares included) against the requirements' about 126,000.
- A second draw of sign-off's mutants (`--seed 2027`, `runs/second-draw.rst`) catches 23 of 30 mutants over all
  modules at the top on release 1.3, as on release 1.2, under the bar of 26. Its ten survivors are those of release
  1.2's draw at the same lines. Eight are equivalent by the reasons in the verification plan (Mutants, Second draw),
  which rest on reading the RTL and on lock-step simulation, since sign-off's own proofs decided none of them on the
  release RTL. Two only change how soon CLEAR is accepted after an abort or a core reset, which the specification
  leaves open, and no test can show the synchronizer skew that they guard against. The default draw, which sign-off
  uses, passes at both levels.
- The SRAM models give an unknown word after every cycle without a read (X in Icarus, a seeded random word in
  Verilator). They depart from the kit's model in two ways, which their headers give: a write replaces the word,
  where the kit's model ORs it in, and the word read after a write is unknown, where the kit's model gives the old
  word.
- The cause of release 1.2's two clock tree results was not found. The tool's optimize_mirroring gave one result in
  six runs on release 1.2's database and in six on release 1.3's, with and without address randomization. The top's
  flow no longer calls it: `flow/top_cts.tcl` mirrors cells in an order fixed by net and cell name, and two builds of
  the top gave the same final files (`runs/release-1.3.rst`, Layouts).
- The top's result FIFO holds two beats. `tb/scu_top_fifo_tb.sv`, an extra testbench of the top, holds rs_ready low
  while the next job is loaded and started, aborts in that state and clears; sign-off runs it in coverage and mutants,
  not in its bench check, which runs the design's own testbench.
- The slices' views, which the top is built with, give each input's constraints from the slice's derated timing
  against the pin's slew, but still read a few ps better than flat timing (on the sixth build's top, -6.2 ps against
  -11.0 ps at u_slice0/scan_in[1]), so the top's flow keeps 15 ps of setup in hand on its core scan inputs; flat
  timing is the check of record for the boundary (`doc/integration.rst`, Placement). The hand-off models are written
  apart from these views and compared with flat timing port by port.
- The hand-off models are a late and an early library for each corner. A timer that reads the late library alone
  is optimistic for hold at the cluster's outputs (`doc/integration.rst`, Hand-off views).
- `make project-checks` builds any stale stage of either level first, through its bump-source check, which depends on
  the top's power grid: run it on a finished build.
- Passing `THREADS` or `TOP_THREADS` to any make target changes the stages' command lines and so runs the flow again
  from the first stage that uses them. Pass them only to build a level on purpose.
