# Caserta-SCU

Caserta-SCU is the masked sumcheck cluster of a zero-knowledge proof accelerator. It runs the degree-3 sumcheck of a
Spartan-style proof over the field of 2^31 - 1 on tables of up to 4,096 entries, adds the zero-knowledge mask term in
every round, and returns the final evaluations and the masked claim. It is built in ASAP7 for a 1.125 GHz core clock
from the analog team's PLL, as four hardened slice partitions (each with eight 256x128 SRAMs and two field
multipliers) on either side of a spine that holds the job engine, the mask SRAM, the network and register interfaces
and the PLL.

![The routed cluster: the four slices, the spine with the mask SRAM and the PLL with its 10 um halo, the top's own M7 wiring (supply straps and signals) in red, and the four M7 bands that the chip network keeps, hatched in blue](runs/scu_cluster.png)

**Release 1.6** is in progress on main and is **not yet released from a clean checkout**. It gates the clocks of
the top's registers: synthesis infers one level of clock gates in place of the final and mask units' own gates, and
the tree stage balances the gated branches against the ungated registers (`runs/release-1.6.rst`). The top maps to
26,471 cells at synthesis (release 1.5: 34,368). Main also carries four repairs, laid out in a new build of both
levels (`runs/repair-build.rst`): STATUS is composed from the core-down decision of each access, an ABORT keeps a
finished job's two result beats, the PLL's LOCK, FBDIV and EN are bounded by constraints that time real paths, and
the shift mode times scan_en as a data input. In that development build both levels read **SIGNOFF PASS** with and
without `--release`: scu_slice at setup +4.0 ps, hold +2.2 ps, 50.72 mW; scu_top at setup +8.8 ps, hold +6.9 ps,
220.45 mW. Flat timing, scan shift, four-state, spare reach, the layout checks and every hand-off target pass on
those layouts; `make eco-checks` fails, because the test ECO's proof cannot decide the registers behind a clock gate
(see Open items). The clean checkout's `make signoff` has not been run, so release 1.6 is not released.

**Release 1.5** (revision C) is commit c7059bc (records up to commit 1555181, `runs/release-1.5.rst`), and it
is **signed off**. It is the released design until release 1.6 is released. It carries STATUS.LOCK_LOST and ID 0x5343_5503
in the base RTL, rebuilds both levels' layouts with spare groups in reach of all logic, and keeps the metal-only ECO
flow for the next ECO (`make/eco.mk`). From a clean checkout of c7059bc with an empty build folder, one `make
signoff` ran both layouts, sign-off and the project checks in 2 h 15 min:

- scu_slice reads **SIGNOFF PASS** with and without `--release` (setup +4.0 ps, hold +2.2 ps, 50.72 mW).
- scu_top reads **SIGNOFF PASS** with and without `--release` (setup +18.0 ps, hold +8.3 ps, 224.29 mW).
- Every project check passes, among them flat timing across both levels, scan shift through all 12 chains,
  four-state, the PLL and layout rules, spare reach and the ECO checks; `make handoff`, `handoff-compare`,
  `test-handoff` and `handoff-shift` pass.

**Release 1.4.1** is commit b16a39a (records up to 59f74ef, `runs/release-1.4.1.rst`), and it is **signed off**:
release 1.4's base at scu_slice and scu_top and revision B of the top (ID 0x5343_5502, LOCK_LOST from spares on V1 to
M4) read SIGNOFF PASS with and without `--release`. Revision B is built and signed off from that commit (`make revb`,
`signoff run signoff/scu_top_revb.toml`); main no longer builds it. Releases 1.4 (commit 2e5550f), 1.3 (4a5be42), 1.2
(b5184b2) and 1.1 (9886e1f) were signed off; release 1.0 was not.

`runs/signoff.csv` holds a whole `--record` run of each level from the repair build (slice setup +4.0 ps, hold
+2.2 ps, wire 316,785 um; top setup +8.8 ps, hold +6.9 ps, wire 302,022 um), and both levels' `--release` runs
passed the record check against it (`runs/repair-build.rst`).

## Targets and results

The figures are the repair build's (`runs/repair-build.rst`): `signoff run` at both levels, with and without
`--release`, and the project's checks on the same layouts, in the development build. No clean checkout has repeated
them yet; release 1.5's figures are in `runs/release-1.5.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | slice +4.0 ps; top +8.8 ps in func | signoff slack |
| Hold | at FF, 8 ps uncertainty | slice +2.2 ps; top +6.9 ps in func and in shift | signoff slack |
| Network and register clocks | 1.0 GHz and 250 MHz, asynchronous to the core | every crossing listed and passing (2,212 at the top); each bounded by set_max_delay with set_false_path -hold | signoff crossings, constrained |
| Port budgets | streams 400 ps, transcript 500 ps, register port 2 ns; slice ports 480 ps | in the SDC of each level and mode and held by sign-off; port-register skew within limits at both levels | signoff sdc, clocks |
| Modes | functional; scan shift at 100 MHz with the PLL bypassed; full scan and clock gating | both modes timed at SS, TT and FF; all 12 chains (21,495 flops) shift through the final netlists | signoff, `make scan-shift-slice`, `scan-shift-top` |
| Flat timing | both levels together | func SS setup +4.0 ps, hold +22.7 ps; hold at FF +2.2 ps in func and in shift; shift SS setup +84.1 ps (scan_en to a scan enable, in its 4 ns budget), hold +22.7 ps; in both modes all 120 clock gates' enables and all 18,521 registers behind the gates are timed, and only the four listed synchronizer inputs are unconstrained | `make flat-timing` |
| DRC, LVS, routing | kit deck; every net routed, no open or short | pass at both levels | signoff drc, lvs, routing |
| Slice utilization | 52% | 51.8% of the area beside the SRAMs with taps | `make check-outline-slice` |
| Slice aspect | 1:1 to 1:1.5 | 122.3 x 171.2 um, 1:1.40 | `make check-outline-slice` |
| Die area (locked) | slice at most 21,000 um2, cluster at most 112,000 um2 | slice 20,929 um2, cluster 110,485 um2 (308.9 x 357.7 um) | signoff goals, floorplan logs |
| Channels between slices | at most 12 um | 10.97 um | `make check-outline-top` |
| SLVT | at most 32% of cells | slice 10.6%; top 15.4% | `make check-vt-slice`, `check-vt-top` |
| Static IR drop | VDD and VSS 3% in all (slice 1%, top 2% from the bumps), VDDPLL 2% | slice 0.48%; top VDD 1.75% and VSS 1.65% from the bump pads; VDDPLL 0.40% (sign-off), 0.389% (`make check-ir-pll`) | signoff ir |
| PLL | no cell in the halo, no M1 to M5 over it, VDDPLL alone, every pin timed | no cell in the halo, no M1 to M5 shape over it, VDDPLL on the PLL alone, every pin timed or under a commented exception in both modes | `make check-pll` |
| Throughput | FIGURE sumcheck_cycles at most 5,750 core cycles | 5,537 | signoff bench |
| Function | bench, coverage, mutants | pass at both levels (top: lines 99.0%, branches 98.8%, mutants 27 of 30); a second draw of mutants misses the top's bar (see Open items) | signoff bench, coverage, mutants |
| Spares | at least 1% of each level's placed cells | slice 39 groups (546 logic cells), top 59 groups (826); every logic cell within 30 um of a free spare of each kind (largest 23.2 um in the slice, 24.4 um at the top) | `make top-check`, `make spare-reach` |
| Cells | slice 27,000, top 18,000 (estimates); the project holds each to 1.5 times | slice 29,726, top 26,471 at synthesis (over the estimates; release 1.5's top had 34,368, over its 27,000); cluster 173,541 placed with the spares, taps and fill aside in release 1.4, against about 126,000 | `make slice-synth`, `top-synth`, signoff placement |
| Power | SRAMs 3 mW each, PLL 6 mW | slice 50.72 mW, top 220.45 mW with the four slices, at TT on the workload | signoff power |

## Tools

The project needs the installed `signoff` command, which is its sign-off (`signoff run signoff/scu_slice.toml`,
`signoff/scu_top.toml`). It also needs Yosys with `read_slang`, OpenROAD with its `sta`, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3.11 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from
the kit is copied into the repository.

## Using the repository

The test command is `bash .ci/run`. It starts the function checks of both levels (`signoff run --only
lock,design,bench,coverage,mutants`) and the slice flow through global placement, with its floorplan, scan, spare,
constraint and supply checks, in the background, and meanwhile runs the reference model's tests, the unit checks of
the SRAM models, the compound adder, the Booth multiplier and the result FIFO (each also on a bad copy, which it must
reject), the register bench's STATUS sweep over the fall of CORE_DOWN, the test ECO's patch on a copy, the divider
setup check behind the PLL's hold false paths (and its failure on a short settle count), the proof of LOCK_LOST at an
accepted CLEAR and its failure where CLEAR wins, and the top's synthesis and `signoff run --early`. Then it runs the
floorplan check against a bad floorplan and `signoff run --early` on the placed slice, collects the function checks
and ends with a `ci: N passed, N failed` line. It took 892 s on a fresh clone with an empty HOME while a top sign-off
ran beside it (`runs/repair-build.rst`).

Everything else is built by make from a clean checkout. `build/` holds every result, and you can make it a link to a
folder outside the checkout. A stage runs again when the content of one of its inputs changes, so a fresh checkout
with a kept `build/` repeats nothing.

| Command | What it does | Wall time |
|---|---|---|
| `make slice`, `make slice-views` | the slice from synthesis to GDS, then its abstract and its timing models at SS, TT and FF, each corner in a session of its own | about 47 min (release 1.5) |
| `make top` | the top from synthesis to GDS, on the slice's views | about 48 min (release 1.5) |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make project-checks`; every part runs even when one fails, and the target fails if any did | about 2 h 15 min (release 1.5's clean checkout, `make -j 4 signoff`: 1 h 34 min of layout stages, the rest sign-off and checks) |
| `make project-checks` | the project's own checks on the final layouts: layout rules, bump sources, flat timing, scan shift, four-state, spare reach and the ECO checks on a test ECO (`make eco-checks`). Its bump-source check depends on the top's power grid, so a stale stage of either level is built first: run it on a finished build | about 25 min |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, abstract LEF, a late and an early Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) | 278 s (release 1.5) |
| `make handoff-compare` | each level's timing models against flat timing at every port of each interface, setup and hold, at SS and FF; fails on optimism or on pessimism beyond 2 ps | 338 s (release 1.5) |
| `make handoff-shift` | scan shift timed flat at SS and FF from the delivered netlists, SPEF and shift SDC | 181 s (release 1.5) |
| `make eco` | a metal-only ECO of the final top, described by `ECO_CONNECT`, `ECO_PATCH`, `ECO_TESTS` and `ECO_AVOID` (the specification, Metal-only ECOs): routing on V1 to M4 with its rule check and compare, extraction, GDS and the proof of the registers that it reaches, in `ECO` | about 6 min for the test ECO |
| `make lock-proof` | the proof of LOCK_LOST at an accepted CLEAR on the register interface's RTL | a few seconds |
| `make spare-reach` | the distance from every logic cell to the nearest free spare of each kind, on both final databases | about 1 min |
| `make route-markers` | the router checker's markers over each final layout in three tilings, by rule, layer and stage, for the run record (sign-off's routing check is the check of record) | about 15 min, 20 GB at the top |
| `make bump-sources` | the bump source points of the top's IR drop (each 16 um pad as 1.6 um squares over the M9 straps under it), which `signoff/scu_top.toml` holds | |
| `make top-units` | the top's cells by unit and kind, from a synthesis that keeps every unit, FIFO and arithmetic block as a module (`build/scu_top_units/units.txt`) | about 1 min |
| `make slice-check`, `make top-check` | floorplan, scan and constraint checks of a placed level | |
| `make test-layout-checks`, `test-flat-timing`, `test-scan-shift`, `test-four-state`, `test-handoff`, `test-spare-reach`, `test-lock-proof`, `test-eco` | each of the project's checks against its bad inputs | |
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

- The testbench cannot place a loss of lock in the cycle of an accepted CLEAR, so a copy in which CLEAR wins there
  passes the bench. `make lock-proof` proves the case on the register interface's RTL (k-induction, with a cover of
  the case) and fails on that copy (`make test-lock-proof`). The proof takes the accepted CLEAR from the RTL's own
  decode and leaves the interface's inputs free, so a fault of the decode is outside it.
- Sign-off takes 12 bench runs, so backpressure and reset_alone at seed 2 run as an extra bench, which sign-off's
  coverage and mutants checks run and its bench check and the release bars do not.
- The reference model, which is locked, gives ID 0x5343_5501 and has no LOCK_LOST; the testbench checks ID and STATUS
  itself. The result FIFO testbench counts STATUS bits without bit 20, which no run of it sets.
- Release 1.6 (the clock-gated top with the four repairs) is signed off only in the development build: both levels
  read SIGNOFF PASS with and without `--release` there, but the clean checkout's `make signoff` has not been run, and
  its project checks would fail on `eco-checks` (below) (`runs/repair-build.rst`). Release 1.5 stays the released
  design.
- Sign-off's rtl check failed on the repair's first top layout (1,030 registers reported as differing, as in release
  1.4's revision B) and passed once the FIFO's new pointer decode was written as a chain of XORs; its cause inside the
  check was not found (`runs/repair-build_rtl_diagnostics.txt`).
- Release 1.6's top repairs hold with 3,165 buffers at the tree stage (repair build) against release 1.5's 1,584,
  over the target of 10% more (review row G5): the gated words lost the hold multiplexer that padded their short
  paths. No fix was tried.
- If an abort reaches the core between a job's two result pushes after the first beat is already offered on rs,
  that beat stays offered alone (interface specification, Abort). No committed test covers this case, because it
  behaves as before the result-link repair. The two net_clk cycles that the result channel waits before it drops a
  lone first beat rest on reasoning about the synchronizers, which an RTL simulation cannot show.
- ``scu_reg_if_tb +test=down_edge`` does not cover core-down rising while an access waits on the core, which the
  register unit's repair also handles. The bench's default run fails in Icarus on a race of its own FBDIV check and
  passes in Verilator (clocking guide, Unit testbenches).
- `make eco-checks` fails on release 1.6's base and on the repair build: the test ECO routes with no new marker and
  its compare passes, but `eco-proof` cannot decide the four version and STATUS registers (reg_rdata[0], [1], [2],
  [16]) that now sit behind a clock gate, since the proof does not yet read a gate's enable as its registers' enable.
  On the repair build `make test-eco` saw the route check and the compare fail on their bad inputs; its proof test
  stops at the good ECO's failed proof (`runs/repair-build.rst`, Project checks).
- The test ECO (version 0x04 with lock_steady on a spare flip-flop) keeps off places named in
  `tests/cases/eco_version_avoid.txt`, whose coordinates belong to one base each: the first two to release 1.6's base
  of commit d742e96, where they run, and the third to the repair build's top, where the ECO routed with 0 new markers
  and its compare passed.
- A bare `check_drc` over a whole layout reads about 200 markers at each level, all at the edges of the checker's tiles
  (`make route-markers`, `runs/release-1.5.rst`, Router markers); sign-off's routing check leaves them out. The ECO
  route's rule check compares the ECO's window with the base's, so a marker that it shares with the base is not judged
  by it.
- Cell counts are over the requirements' estimates: 29,726 a slice (27,000 planned) and 34,368 at release 1.5's top
  (18,000 planned), over the 27,000 (1.5 times) that the project holds the top to. Release 1.6's clock-gated top on
  main maps to 26,471 in the repair build, under 27,000 (specification, Area of the top, the fourth attempt). The locked size limits are
  twice the estimates, so sign-off's size check does not show this.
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
