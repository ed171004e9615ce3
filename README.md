# Caserta-SCU

Caserta-SCU is the masked sumcheck cluster of a zero-knowledge proof accelerator. It runs the degree-3 sumcheck of a
Spartan-style proof over the field of 2^31 - 1 on tables of up to 4,096 entries, adds the zero-knowledge mask term in
every round, and returns the final evaluations and the masked claim. It is built in ASAP7 for a 1.125 GHz core clock
from the analog team's PLL, as four hardened slice partitions (each with eight 256x128 SRAMs) on either side of a spine
that holds the job engine, the mask SRAM, the network and register interfaces and the PLL.

![Placed cluster: four slices (green SRAMs) around the spine, the PLL with its halo at the south end, the network's M7 bands hatched](runs/scu_top_place.png)

The design is **not signed off**. Both levels are placed at full size; clock trees, routing, GDS and the full sign-off
run are the next step. What is open is listed in `signoff/pending` and below.

## Targets and results

The figures are from the runs recorded in `runs/`, made on commit b492a9d (placement of the top, and the bench), and the slice placement that CI repeats.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | placed, ideal clocks: slice +13.1 ps, top -39.1 ps in func (44 ps allowed before the tree); core_clk paths of the top +31.4 ps | runs/placement.rst |
| Network and register clocks | 1.0 GHz and 250 MHz, asynchronous to the core | constrained; every crossing bounded by set_max_delay with set_false_path -hold | signoff --early, both levels |
| Hold | 8 ps uncertainty, SS and FF | not measured (no clock tree yet) | |
| Port budgets | streams 400 ps, transcript 500 ps, register port 2 ns; slice ports 480 ps | in the SDC, held by signoff's sdc check | signoff --early, both levels |
| Modes | func and shift (100 MHz, PLL bypassed) | both constrained; scan flops swapped in, chains stitched by the flow | signoff --early, both levels |
| Slice utilization | 52% | 50.3% of the area beside the SRAMs (placed) | runs/placement.rst |
| Slice aspect | 1:1 to 1:1.5 | 130.0 x 171.2 um, 1:1.32 | runs/placement.rst |
| Channels between slices | at most 12 um | 11.0 um between the north and south slices; spine 60.0 um | runs/placement.rst |
| SLVT | at most 32% of cells | slice 12.7%, top 7.6% (placed; not repeated on the last top placement) | runs/placement.rst |
| Static IR drop | VDD and VSS 3% (slice 1%, top 2%), VDDPLL 2% | not measured (grid built, no power run yet) | |
| PLL | no cell in its halo, no M1 to M5 over it, VDDPLL alone, every pin timed | halo and M1 to M5 blockages in the floorplan; VDDPLL its own net | runs/placement.rst |
| Cells | slice 27,000, top 18,000 (estimates) | slice 35,718, top 49,791 at synthesis | runs/trial_synthesis.rst |
| Throughput | FIGURE sumcheck_cycles at most 4,200 core cycles | 4,002 | testbench +test=workload, commit of this README |
| Function | bench, coverage, mutants | pass at both levels (12 runs) | `signoff run --only lock,design,bench,coverage,mutants` |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (`signoff run signoff/scu_top.toml`
and `signoff/scu_slice.toml`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the repository.

## Using the repository

The test command is `bash .ci/run`. It runs the reference model's tests, the function checks of both levels
(`signoff run --only lock,design,bench,mutants`), the slice flow through global placement with its floorplan, scan,
constraint and supply checks, the floorplan check against a bad floorplan, `signoff run --early` at both levels, and
prints a closing `ci: N passed, N failed` line.

| Command | What it does |
|---|---|
| `make slice` | synthesis, floorplan, power grid and placement of the slice |
| `make slice-views` | the slice's abstract LEF and timing models at SS, TT and FF |
| `make top` | the same stages for the cluster, from the slice's views |
| `make slice-check`, `make top-check` | floorplan, scan and constraint checks of a placed level |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the reference model |

`build/` holds every result; make it a link to a folder outside the checkout if you like. A stage reruns when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, clocks and resets, integration notes, the verification plan and the design review |
| `rtl/` | SystemVerilog, one module per file (`common/`, `slice/`, `top/`) |
| `sim/` | simulation models of the SRAM macros and the PLL |
| `model/`, `tests/`, `tb/` | the reference model, its generated cases and the testbenches |
| `constraints/`, `flow/`, `views/`, `scripts/` | SDC by level and mode, the Yosys and OpenROAD stages, the PLL's LEF and Liberty, the checks |
| `signoff/`, `designs/` | sign-off configurations with the specification's limits, and the design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Clock trees, hold repair at FF, routing, GDS and the full sign-off run at both levels have not been run. Every check
  that needs them stands in `signoff/pending`.
- The top misses placed func timing by 39.1 ps on the transcript input (`tr_chal_valid` to the challenge FIFO's write
  enables), inside the 44 ps allowed before the clock tree; the network-side ports need a stage of registers at the
  edge.
- Cell counts are over the requirements' estimates: the slice has 35,718 cells (27,000 planned, three multipliers kept
  for the 4,200-cycle limit) and the top 49,791 (18,000 planned). The locked planned sizes in
  `signoff/*.limits.toml` are twice the requirements' estimates, so sign-off's size check does not show this; the
  project lists it in `signoff/pending`.
- The outlines follow the cell counts: the slice is 130.0 x 171.2 um and the cluster 324.4 x 357.7 um, against the
  plan's 114 x 170 and 300 x 360.
- The project's own checks that need a routed layout (flat timing across both levels, the scan shift simulation, the
  four-state simulation, the PLL rules, the VDDPLL drop, clock-path slew) are not written yet.
- Four mutant survivors at the top and seven at the slice are argued unobservable at the ports in the verification
  plan (Mutants); the inverted clock-mux input is one of them.
