# Caserta-SCU

Caserta-SCU is the masked sumcheck cluster of a zero-knowledge proof accelerator. It runs the degree-3 sumcheck of a
Spartan-style proof over the field of 2^31 - 1 on tables of up to 4,096 entries, adds the zero-knowledge mask term in
every round, and returns the final evaluations and the masked claim. It is built in ASAP7 for a 1.125 GHz core clock
from the analog team's PLL, as four hardened slice partitions (each with eight 256x128 SRAMs and two field
multipliers) on either side of a spine that holds the job engine, the mask SRAM, the network and register interfaces
and the PLL.

![The routed cluster: the four slices, the spine with the mask SRAM and the PLL with its 10 um halo, the top's own M7 wiring in red, and the four M7 bands that the chip network keeps, hatched in blue](runs/scu_cluster.png)

**Release 1.0.** This is the commit of release 1.0, handed to chip integration with the views that `make handoff`
builds. Its `make signoff` from a clean checkout of this commit is recorded in `runs/release-1.0.rst`. The release
goes out from the routed databases described below, and the design is **not signed off**: each level's sign-off
verdict is OPEN at best, with the items under Open items.

The design is **not signed off**. Both levels are routed to GDS and have had a whole `signoff run` on this build. The
slice's verdict is SIGNOFF OPEN: it misses setup by 6.3 ps at two input-port endpoints and passes every other check.
The top passes 28 checks, DRC, LVS, routing, slack and clocks among them, and misses the static IR drop from its
bumps (2.27% against its 2% share); its levels check waits for a signed-off slice. Its run read SIGNOFF FAIL because
the IR row was added to `signoff/pending` while it ran. Every open item stands in `signoff/pending` and under Open
items below. The RTL is frozen (see the specification, section RTL freeze).

## Targets and results

The figures come from the layouts that the flow of commit efa66a4 built (nothing under `flow/`, `scripts/`,
`constraints/` or `rtl/` has changed since but the picture script), and from the runs recorded in `runs/closure.rst`:
the slice's sign-off run `signoff run signoff/scu_slice.toml -j 3 --record`, the top's `signoff run
signoff/scu_top.toml -j 4 --record`, and the project checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | slice: setup -6.3 ps at 2 of 9,023 endpoints, both from input ports (open); top: +7.6 ps in func (shift +5,417 ps) | signoff slack |
| Hold | at FF, 8 ps uncertainty | slice +4.0 ps; top +2.7 ps in func and +0.5 ps in shift | signoff slack |
| Network and register clocks | 1.0 GHz and 250 MHz, asynchronous to the core | every crossing listed and passing; each bounded by set_max_delay with set_false_path -hold | signoff crossings, constrained |
| Port budgets | streams 400 ps, transcript 500 ps, register port 2 ns; slice ports 480 ps | in the SDC of each level and mode and held by sign-off; port-register skew within limits at both levels | signoff sdc, clocks |
| Modes | functional; scan shift at 100 MHz with the PLL bypassed; full scan and clock gating | both modes timed at SS, TT and FF; all 12 chains (22,570 flops) shift through the final netlists | signoff, `make scan-shift-slice`, `scan-shift-top` |
| Flat timing | both levels together | func SS setup -1.0 ps at 1 endpoint; hold at FF -5.7 ps at 42 endpoints (func) and -6.3 ps (shift) (open) | `make flat-timing` |
| DRC, LVS, routing | kit deck; every net routed, no open or short | pass at both levels | signoff drc, lvs, routing |
| Slice utilization | 52% | 53.1% of the area beside the SRAMs with taps (open) | `make check-outline-slice` |
| Slice aspect | 1:1 to 1:1.5 | 121.8 x 171.2 um, 1:1.41 | `make check-outline-slice` |
| Die area (locked) | slice at most 21,000 um2, cluster at most 112,000 um2 | slice 20,855 um2, cluster 110,176 um2 (308.0 x 357.7 um) | signoff goals, floorplan logs |
| Channels between slices | at most 12 um | 10.968 um | `make check-outline-top` |
| SLVT | at most 32% of cells | slice 10.4%; top 10.8% | `make check-vt-slice`, `check-vt-top` |
| Static IR drop | VDD and VSS 3% in all (slice 1%, top 2% from the bumps), VDDPLL 2% | slice 0.67%; top VDD 2.27% and VSS 2.23% from the bump source points (open); VDDPLL 0.40% (`make check-ir-pll`) | signoff ir |
| PLL | no cell in the halo, no M1 to M5 over it, VDDPLL alone, every pin timed | no cell in the halo, no M1 to M5 shape over it, VDDPLL on the PLL alone, every pin timed or under a commented exception in both modes | `make check-pll` |
| Throughput | FIGURE sumcheck_cycles at most 5,750 core cycles | 5,537 | signoff bench |
| Function | bench, coverage, mutants | pass at both levels | signoff bench, coverage, mutants |
| Cells | slice 27,000, top 18,000 (estimates) | slice 29,726, top 44,556 at synthesis (open against the estimates) | `make slice-synth`, `top-synth` |
| Power | SRAMs 3 mW each, PLL 6 mW | slice 50.46 mW, top 219 mW on VDD with the four slices, at TT on the workload | signoff power |

## Tools

The project needs the installed `signoff` command, which is its sign-off (`signoff run signoff/scu_slice.toml` and
`signoff/scu_top.toml`). It also needs Yosys with `read_slang`, OpenROAD with its `sta`, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3.11 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from
the kit is copied into the repository.

## Using the repository

The test command is `bash .ci/run`. It runs the reference model's tests, the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the slice flow through global placement with its floorplan,
scan, constraint and supply checks, the floorplan check against a bad floorplan and `signoff run --early` at both
levels, and ends with a `ci: N passed, N failed` line. It takes about 11 minutes.

Everything else is built by make from a clean checkout. `build/` holds every result, and you can make it a link to a
folder outside the checkout. A stage runs again when the content of one of its inputs changes, so a fresh checkout
with a kept `build/` repeats nothing.

| Command | What it does | Wall time |
|---|---|---|
| `make slice`, `make slice-views` | the slice from synthesis to GDS, then its abstract and its timing models at SS, TT and FF, each corner in a session of its own | 61 min |
| `make top` | the top from synthesis to GDS, on the slice's views | 58 min |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make project-checks`; all three run even when one fails, and the target fails if any did | about 3 h 15 min |
| `make project-checks` | the project's own checks on the final layouts: layout rules, bump sources, flat timing, scan shift and four-state | about 20 min |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) | 3 min |
| `make handoff-compare` | the top's timing model against flat timing on ports of each interface | |
| `make bump-sources` | the bump source points of the top's IR drop, which `signoff/scu_top.toml` holds | |
| `make slice-check`, `make top-check` | floorplan, scan and constraint checks of a placed level | |
| `make test-layout-checks`, `test-flat-timing`, `test-scan-shift`, `test-four-state`, `test-handoff` | each of the project's checks against its bad inputs | |
| `python3 tests/gen_cases.py` | the testbench's cases from the reference model | |

The stages are synthesis, floorplan (with the scan flop swap), power grid, global placement (with chain stitching),
placement, clock tree, global routing, detailed routing and the ECO stage. The ECO works in place on the routed
database, in up to three rounds: each round extracts the layout, repairs slew, setup and hold on those parasitics,
clocks the worst launch flops one tree level earlier where their slack allows, legalizes only new and resized cells and
routes only the nets whose pins changed. It writes `final.odb`, `final.def`, `final.v` and `final.spef` in
`build/<level>/`, and `make <level>-gds` writes `final.gds`.

The slice's stages run on six threads and the top's on nine (`THREADS`, `TOP_THREADS`); sign-off runs with `-j 4`.
Keep them as they are to repeat a run exactly, since the router's and the repair's results depend on the thread count.
The wall times above are from this machine's 15 cores with the two levels' runs side by side.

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

Each item below stands in `signoff/pending` with its figure, and `runs/closure.rst` records the runs behind it.

- The slice misses setup at SS by 6.3 ps at two of 9,023 endpoints, both from input ports (rc_op[1] into rc_op_q[1]
  and rst_n into token_odd[4]). The flow's ECO read those paths 9 ps better than sign-off, because its port budgets
  count from a different reference register. The next step is a margin of about 10 ps on the port paths in the ECO,
  which means building the slice and then the top again. Until the slice passes, the top's levels check fails too.
- The top's static IR drop, fed from the bumps (41 VDD and 36 VSS bumps of 16 um on a 50 um grid), is 2.27% on VDD
  and 2.23% on VSS at the slices, over the top's 2% share (3% across both levels, where the slice adds 0.67%). The
  M8 and M9 mesh needs wider straps. Earlier runs fed each net over every M9 strap and read under 1%.
- Flat timing across both levels misses hold at FF by 5.7 ps at 42 endpoints on the slices' partials into the top,
  setup at SS by 1.0 ps from scan_in[0] into a slice, and hold in shift at FF by 6.3 ps from scan_in[9]. The top alone,
  timed against the slices' models, meets each of them. In shift the clock gates' test enables are not timed in
  the flat check.
- The routed slice fills 53.1% of the area beside its SRAMs with taps counted, over the specification's 52%. Its cells
  grew 16% from synthesis, and an outline for that growth would be about 21,040 um2, over the 21,000 um2 die ceiling.
- Cell counts are over the requirements' estimates: 29,726 a slice (27,000 planned) and 44,556 at the top (18,000
  planned). The locked size limits are twice the estimates, so sign-off's size check does not show this.
- `make project-checks` therefore fails on `check-outline-slice` (utilization) and `flat-timing`. Every other project
  check passes: the PLL rules and the VDDPLL drop, the SLVT share, the top's outline and channels, the bump sources,
  scan shift through every chain at both levels, and the four-state reset run.
- Passing `THREADS` or `TOP_THREADS` to any make target changes the stages' command lines and so runs the flow again
  from the first stage that uses them. Pass them only to build a level on purpose.
