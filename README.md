# Caserta-SCU

Caserta-SCU is the masked sumcheck cluster of a zero-knowledge proof accelerator. It runs the degree-3 sumcheck of a
Spartan-style proof over the field of 2^31 - 1 on tables of up to 4,096 entries, adds the zero-knowledge mask term in
every round, and returns the final evaluations and the masked claim. It is built in ASAP7 for a 1.125 GHz core clock
from the analog team's PLL, as four hardened slice partitions (each with eight 256x128 SRAMs) on either side of a spine
that holds the job engine, the mask SRAM, the network and register interfaces and the PLL.

![Routed slice: routing layers M2 to M9 drawn from its GDS, the SRAM columns on the west and the datapath on the east](runs/scu_slice_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had a whole `signoff run`; the verdicts are
SIGNOFF OPEN, with every miss listed in `signoff/pending` and below. The RTL is frozen (see the specification,
section RTL freeze).

## Targets and results

The figures come from the runs recorded in `runs/` (`runs/routing.rst` for the routed levels and their sign-off
runs, `runs/clock_tree.rst` for the clock trees), on the commit of this README unless a row names another source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | slice: setup -15.8 ps (10 endpoints); top: +8.2 ps, every mode and corner | signoff slack, runs/routing.rst |
| Hold | at FF, 8 ps uncertainty | slice: -4.7 ps (16 endpoints); top: -0.8 ps at one endpoint; flat timing across both levels -21.4 ps at SS and -13.5 ps at FF (slice partials into the top) | signoff slack |
| Network and register clocks | 1.0 GHz and 250 MHz, asynchronous to the core | the listed crossings pass at the top, and reg_rst_n through the PLL enable gate is not yet listed; crossings bounded by set_max_delay with set_false_path -hold | signoff crossings, constrained |
| Uncertainty | setup 25 ps, hold 8 ps | in the SDC of both levels and modes | signoff sdc |
| Port budgets | streams 400 ps, transcript 500 ps, register port 2 ns; slice ports 480 ps | in the SDC, held by sign-off; met at each level alone, and flat timing shows the slice-to-top hold misses above | signoff sdc, slack |
| Modes | func, and shift at 100 MHz with the PLL bypassed; full scan, clock gating | both modes timed at SS and FF; all 12 chains (25,982 flops) shift through the final netlists | signoff, `make scan-shift-slice` |
| DRC, LVS, routing | kit deck, no marker beyond a stock block's; every net routed with no open or short | slice: all pass; top: DRC passes, 2 PLL pin shorts at routing and LVS, and the slices' shared tie cell at LVS | signoff drc, lvs, routing |
| Slice utilization | 52% | 51.3% of the area beside the SRAMs without taps (sign-off's cell area), 52.5% with taps (`make check-outline-slice`) | runs/routing.rst |
| Slice aspect | 1:1 to 1:1.5 | 130.0 x 171.2 um, 1:1.32 | `make check-outline-slice` |
| Channels between slices | at most 12 um | 11.0 um | `make check-outline-top` |
| SLVT | at most 32% of cells | slice 12.6%; top 7.8% | `make check-vt-slice`, `check-vt-top` |
| Static IR drop | VDD and VSS 3% in all (slice 1%, top 2%), VDDPLL 2% | slice VDD 0.81%, VSS 0.86%; top VDD 0.93%, VSS 5.26% at the PLL (missed), VDDPLL 0.19% (sign-off) and 0.19% (`make check-ir-pll`) | signoff ir, `make check-ir-pll` |
| PLL | no cell in its halo, no M1 to M5 over it, VDDPLL alone, every pin timed | no cell in the halo, no M1 to M5 shape over it, VDDPLL on the PLL alone, every pin timed or under a commented exception; 2 shorts between PLL grid VSS straps and the lengthened pins FBDIV[5] and LOCK | `make check-pll` |
| Cells | slice 27,000, top 18,000 (estimates) | slice 35,710, top 49,883 at synthesis (sign-off's count) | signoff size, runs/trial_synthesis.rst |
| Throughput | FIGURE sumcheck_cycles at most 4,200 core cycles | 4,002 | signoff bench |
| Function | bench, coverage, mutants | pass at both levels; lines 98.5% and branches 98.4% at the top, 100% and 98.8% in the slice | signoff bench, coverage, mutants |
| Power | | slice 48.98 mW at TT on the workload; top 222.4 mW at TT on the workload, slices included | signoff power |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (`signoff run signoff/scu_top.toml`
and `signoff/scu_slice.toml`), Yosys with `read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout,
Python 3.11, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the
repository.

## Using the repository

The test command is `bash .ci/run`. It runs the reference model's tests, the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the slice flow through global placement with its floorplan,
scan, constraint and supply checks, the floorplan check against a bad floorplan, `signoff run --early` at both levels,
and prints a closing `ci: N passed, N failed` line.

| Command | What it does |
|---|---|
| `make slice`, `make top` | every stage of a level, synthesis to GDS (the top from the slice's views) |
| `make slice-views` | the slice's abstract LEF and timing models at SS, TT and FF, each corner in a session of its own |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make project-checks` (hours) |
| `make project-checks` | the project's own checks on the final layouts: layout rules, flat timing, scan shift, four-state |
| `make test-layout-checks`, `test-flat-timing`, `test-scan-shift`, `test-four-state` | each own check against its bad inputs |
| `make slice-check`, `make top-check` | floorplan, scan and constraint checks of a placed level |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the reference model |

The stages are synthesis, floorplan (with the scan flop swap), power grid, global placement (with chain stitching),
placement, clock tree, global routing, detailed routing and the ECO stage, which writes the hand-off files:
`final.odb`, `final.def`, `final.v` and `final.spef` in `build/<level>/`, then `final.gds`. `build/` holds every result;
make it a link to a folder outside the checkout if you like. A stage reruns when the content of its inputs changes.
The slice's stages run on six threads and the top's on nine (`THREADS`, `TOP_THREADS`); keep them as they are to repeat
a run exactly.

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, clocks and resets, integration notes, the verification plan and the design review |
| `rtl/` | SystemVerilog, one module per file (`common/`, `slice/`, `top/`) |
| `sim/` | simulation models of the SRAM macros and the PLL |
| `model/`, `tests/`, `tb/` | the reference model, its generated cases and the testbenches |
| `constraints/`, `flow/`, `views/`, `scripts/`, `make/` | SDC by level and mode, the Yosys and OpenROAD stages, the PLL's LEF and Liberty, the checks and their make files |
| `signoff/`, `designs/` | sign-off configurations with the specification's limits, and the design descriptions |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` for sign-off's record check |

## Open items

- The slice misses setup by 15.8 ps (10 endpoints) and hold by 4.7 ps (16 endpoints) after the ECO stage's full
  reroute, and seven register clock pins that share a leaf with SRAM clock pins have 159 ps of slew at TT (limit
  60 ps). A second ECO round, and a leaf buffer for each SRAM pair, are the next work.
- The top misses hold by 0.8 ps at one endpoint, port-register skew by 1.9 ps (core_clk) and 0.7 ps (net_clk), clock
  slew at two pins and one output slew.
- Flat timing across both levels finds hold misses of up to 21.4 ps on the slices' partials into the top and a
  setup miss of 88.4 ps from scan_in[1] into a slice, which the slice's timing model does not show.
- The PLL's signal pins, lengthened so that the router can reach them, now cross two VSS straps of the PLL grid (2
  shorts). The PLL's VSS joins the core grid only through that grid, so VSS drops 5.26% there.
- Each slice drives its four constant pt_data bits from one shared tie cell, which LVS reads as shorted ports at the
  top.
- Sign-off's comparison of the top's final netlist with the RTL reports differences (999 registers) that are not yet
  diagnosed, while the gate-level bench and the equivalence with the synthesized netlist pass.
- The PLL enable, gated by reg_rst_n at RTL freeze, also feeds the reset controller, so reg_rst_n now reaches its
  counters asynchronously; the controller should take the registered enable.
- The top's unused register bits (17 read, 23 write) are not yet listed for the structure check.
- Cell counts are over the requirements' estimates: the slice has 35,710 cells (27,000 planned, three multipliers kept
  for the 4,200-cycle limit) and the top 49,889 (18,000 planned). The locked planned sizes are twice the requirements'
  estimates, so sign-off's size check does not show this; the project lists it in `signoff/pending`.
- The routed slice fills 52.5% of the area beside its SRAMs with taps counted, over the 52% of the specification.
- Four mutant survivors at the top and seven at the slice are argued unobservable at the ports in the verification
  plan (Mutants).
