Caserta-SCU integration
=======================

Caserta-SCU is built as two levels. Four copies of the slice partition (``scu_slice``) are hardened once and placed
as macros in the cluster (``scu_top``), which also holds the job engine, the link, the register port, the mask SRAM
and the PLL. Each level runs through its own Yosys and OpenROAD scripts, one script a stage, and each stage writes a
checkpoint under ``build/scu_slice/`` or ``build/scu_top/``. The top reads the slice through its abstract LEF and
its timing models, so the slice must be placed before the top is synthesized.

Building
--------

You need the installed ASAP7 platform under ``$FLOW_HOME/platforms/asap7``, Yosys with ``read_slang`` and
OpenROAD on the path. Every target runs on at most ``THREADS`` threads (8 by default).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make slice``
     - synthesizes, floorplans, grids and places the slice, and reports its timing
   * - ``make slice-views``
     - writes the slice's abstract LEF and a timing model at SS, TT and FF, each corner in a session of its own
   * - ``make slice-check``
     - holds the placed slice to the floorplan and scan rules, and checks its constraints in func and shift
   * - ``make top``
     - the same stages for the cluster, after ``slice-views``
   * - ``make top-check``
     - the floorplan, scan and constraint checks of the placed cluster
   * - ``make ci-flow``
     - the slice through global placement, then the floorplan, scan, constraint and supply checks (about 8 minutes
       on 8 threads from a clean build, of which the checks take 3)
   * - ``make test-check-floorplan``
     - runs the floorplan check on a slice with three planted faults and passes only if the check fails on each
   * - ``make views``
     - writes the PLL's LEF and Liberty from ``views/make_pll_views.tcl``

A stage runs again only when the content of its inputs changes. ``scripts/run_stage.sh`` hashes the stage's input
files, its command and the synthesis settings into a stamp file next to the checkpoint, and skips the stage while
the stamp matches. Each stage keeps its log beside its checkpoint (``build/scu_slice/place.log``, for example).
``make clean-slice`` and ``make clean-top`` remove a level's build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - What it does
   * - synthesis
     - ``flow/synth.tcl``
     - ``synth.v``
     - elaborates with ``read_slang``, keeps the multipliers as their own modules while ABC maps them, maps flops to
       DFFHQN and logic to LVT, RVT and SLVT cells at SS, then flattens
   * - floorplan
     - ``flow/slice_floorplan.tcl``, ``flow/top_floorplan.tcl``
     - ``floorplan.odb``
     - swaps every flop but the synchronizer first stages for an SDFH scan flop, sizes the outline, places the
       macros and pins, and inserts taps
   * - power grid
     - ``flow/slice_pdn.tcl``, ``flow/top_pdn.tcl``
     - ``pdn.odb``
     - builds the rails, straps and mesh and checks that every supply shape and instance is connected
   * - global placement
     - ``flow/global_place.tcl``
     - ``global_place.odb``
     - timing-driven global placement with a fanout limit of 32, then stitches the scan chains by location
       (``flow/scan.tcl``)
   * - placement
     - ``flow/place.tcl``
     - ``place.odb``
     - buffers the ports, repairs slew, capacitance and fanout, legalizes, repairs setup and reports timing at SS in
       ``place_timing.rpt``

Synthesis uses DFFHQx4 nowhere, because it has no scan twin, and maps no full or half adders. Adders are built as
Kogge-Stone prefix trees, and ABC maps with SOP balancing (``&if -g``): its default script turned the multipliers'
62-bit final adders into 33-gate chains that missed the clock by 140 ps after placement. SLVT cells are allowed
wherever ABC or setup repair needs them, and the floorplan check holds them to 32% of the cells.

Clocks and constraints
----------------------

``constraints/scu_slice.sdc`` and ``constraints/scu_top.sdc`` each serve every mode. The mode comes from
``SIGNOFF_MODE`` (``func`` or ``shift``). Without it the file gives the flow's own mode, which times the functional
clocks but leaves ``scan_en`` free, so that placement also repairs the shift paths. Times are in ps and loads in fF,
the units of the kit's cell libraries, which every session reads first.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
   * - core_clk
     - generated on ``u_pll/CLKOUT``, nine times ref_clk (top); port ``core_clk`` (slice)
     - 888.9 ps
     - not created at the top, where test_mode selects ref_clk; 10 ns at the slice
   * - ref_clk
     - port
     - 8 ns
     - 10 ns, and the core clock through ``u_clock_mux``
   * - net_clk
     - port
     - 1 ns
     - 10 ns
   * - reg_clk
     - port
     - 4 ns
     - 10 ns

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late, and
the SRAMs, which have a typical view only, by 10%. Every input is driven by BUFx4_ASAP7_75t_R and every output
carries 10 fF. The slice's views are written from ``constraints/scu_slice.views.sdc``, which leaves the driving
cell out because the timing model would otherwise count it into every arc.

Each crossing between net_clk, reg_clk and the core clock is bounded by ``set_max_delay -ignore_clock_latency`` of
one period of the faster clock, with ``set_false_path -hold``. The same bound holds each asynchronous reset and LOCK
to the clock that receives it, and FBDIV and EN to one reg_clk period. No crossing uses a clock group or a blanket
false path. test_mode and scan_en are held by case analysis in func and shift. In the flow's own mode test_mode is
held low and scan_en is timed against the core clock, so that its paths into the other domains fall under the
crossing bounds.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` from the sign-off SDC
procedures). At the top they are the specification's (Interfaces): streams 400 ps, transcript 500 ps, register port
2 ns and scan ports 40% of their clock's period. In shift every port gets 40% of the 10 ns period.

Slice port budgets
------------------

Every functional slice input is driven from a register in the top, and every functional output is registered in
the slice, so each port path runs between a register at one level and a register at the other. The budget splits
the core period (888.9 ps, less 25 ps of uncertainty) between the two.

The four slices' pin fields face the spine around the cluster's middle row. A register in the middle of the spine
reaches the farthest pin of a broadcast bit (``ld_data``, ``rc_challenge``) over about 30 um across the spine and 70
um along it, so 100 um from source to sink and about 200 um of tree. With repeaters at SS that takes about 120 ps, to
which the register's clock-to-output (about 50 ps), one buffer and the 5% derate add 90 ps, for 210 ps in all. The
top's side of an input therefore needs about 210 ps, and the budget gives it 480 ps, which leaves 270 ps for detours
around the PLL keep-out and the M7 bands. The slice keeps 864 - 480 = 384 ps for its input buffer, the wire to the
port register and its setup time, about 100 ps.

The outputs mirror this. A slice output register and its port buffer take about 110 ps, and the top's side (wire to
``u_sum`` in the spine and the setup of its register) about 130 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - func, max
     - func, min
     - shift, max
   * - ``rst_n``, ``ld_*``, ``rc_*``
     - input
     - 480 ps
     - 0
     - 4 ns
   * - ``pt_*``
     - output
     - 480 ps
     - 0
     - 4 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - input
     - 355.6 ps (40%)
     - 0
     - 4 ns
   * - ``scan_out``
     - output
     - 355.6 ps (40%)
     - 0
     - 4 ns

The minimum delays are zero, so the slice repairs hold at its ports as if the top's registers launched at the clock
edge itself. Note that ``rst_n`` is not registered at the slice's port but fans out to the slice's synchronous
resets, so its 480 ps budget is the tightest input of the slice.

Floorplan
---------

The slice's outline is sized from its netlist. The height holds two rows of standing SRAMs (2 x 84 um plus a 2 um
gap), and the width gives the standard cells, after 8% of repair and clock-tree growth, 52% of the area beside the
SRAMs. The die height is an odd multiple of 0.024 um, so that the M4 pins stay on their tracks in the copies that the
top mirrors top to bottom. The eight SRAMs stand on the west side in two rows of four. Each table's two banks face
each other across a 9 um channel, west bank mirrored (MY), and the pairs stand back to back. Every signal pin sits on
M4 at the north end of the east edge, ordered ``ld_*``, ``rst_n``, ``core_clk``, the test ports, ``rc_*`` and
``pt_*``.

The cluster's outline follows the slices: two columns of two slices either side of a 60 um spine, 10.8 um channels
between the rows and 2.16 um to the die edge. u_slice2 (south-west) is placed R0, u_slice0 (north-west) MX, u_slice1
(north-east) R180 and u_slice3 (south-east) MY, so every slice's pins face the spine at the middle row. The PLL
stands at the south end of the spine with its pins north. Its 10 um halo is a hard placement blockage, M1 to M5 are
blocked over the PLL and its halo, and the rows under the halo are cut. The mask SRAM stands on the east side of the
spine below the middle row, pins facing west. Four M7 routing blockages, each a twelfth of the die width and two over
each column of slices, reserve a third of M7 for the chip's network and leave the spine's M7 free.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north, spine only
     - ``net_clk``, ``net_rst_n``, ``ld_*``, ``rs_*``
     - M5, M7
   * - west, channel between the west slices
     - ``tr_*``
     - M4, M6
   * - south, spine only
     - ``ref_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``reg_*``, ``test_mode``, ``scan_*``
     - M5, M7

Power grid
----------

The slice has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) that also cross the SRAMs and pick up their M4
supply bars, and M6 straps (0.288 um, 5.4 um pitch), which are its VDD and VSS pins. The top adds M7 straps (0.544 um,
5.4 um pitch) that join the spine's M5 and M6 straps and the slices' M6 pins to an M8 and M9 mesh (1.6 um straps,
12 um pitch), whose M9 straps are the top's supply pins. Vias from M6 to M7 are cut at a 78 nm pitch and from M8 to
M9 at 114 nm, since the default arrays break the deck's spacing rules. The PLL has a grid of its own over itself and
its halo, with VDDPLL and VSS straps on M7, M8 and M9. VDDPLL joins only the PLL, and its M9 straps are its pins,
where the two VDDPLL bumps land.

Scan
----

The floorplan stage swaps every DFFHQN for the SDFH of the same drive and threshold voltage and ties its SE to
``scan_en``. Synchronizer first stages (``*first_stage*``) and the DFFASRHQNx1 reset cells stay out of the chains.
After global placement the scan flops of each clock domain are ordered in a serpentine through 10 um bands and split
into that domain's chains. The last flop of each chain drives its ``scan_out`` port through a buffer, in place of the
tie that the RTL has there. SDFH has only QN, so each chain inverts at every flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Domain
   * - ``scan_in/out[1:0]``
     - slice
     - core_clk
   * - ``scan_in/out[7:0]``
     - top, through the slices (slice s on bits 2s+1 and 2s)
     - core clock
   * - ``scan_in/out[9:8]``
     - top
     - core clock
   * - ``scan_in/out[10]``
     - top
     - net_clk
   * - ``scan_in/out[11]``
     - top
     - reg_clk

Checks
------

``scripts/check_floorplan.tcl`` reads a placed database and holds it to the floorplan and scan rules, printing each
rule as it goes: utilization (52% of the area beside the SRAMs in the slice), aspect (1 to 1.5), SLVT share (32%),
macro legality, the SRAM rows and face-to-face pairs, the slices' places and orientations, channels (12 um at most),
the PLL's keep-outs and VDDPLL, the M7 bands, pin edges, routing and supply layers, and every scan chain traced from
its input to its output without mixing clocks or passing a synchronizer's first stage. It exits with an error on any
violation. At global placement the SRAM keep-out rule is skipped, because cells are not legalized yet, and the check
says so. ``tests/cases/slice_bad_floorplan.tcl`` turns an SRAM, moves a pin to the west edge and cuts a chain, and
``make test-check-floorplan`` passes only if each of the three is caught.

``scripts/check_flow.tcl`` reads the SDC of one mode with object queries that fail when they match nothing, runs
``check_setup`` for unconstrained endpoints, unclocked registers, loops and generated clocks, reports the worst setup
path with wires estimated from the placement, and checks that every supply net reaches its grid. In shift it lifts
test_mode's case analysis, because OpenSTA passes no clock edge through an ICG whose SE is held at 1. Sign-off times
those registers itself. The multiple-clock check of ``check_setup`` is left out, because it ignores case analysis and
reports every register behind the clock mux as clocked by ref_clk as well, which the timer itself does not do.

PLL views
---------

``views/make_pll_views.tcl`` writes ``views/scu_pll.lef`` and ``views/scu_pll_SS.lib``, ``_TT.lib`` and
``_FF.lib`` from the data sheet. The cell is 30 x 36 um. Its signal pins (REFCLK, FBDIV[5:0], EN, LOCK and CLKOUT)
stand on M6 and M7 at the north edge, 2.56 um apart on M7 tracks. VDDPLL and VSS are four M6 bars each across the
cell, and M1 to M5 are obstructed over the whole cell.

.. list-table::
   :header-rows: 1

   * - Pin
     - View
     - Constraint
   * - REFCLK
     - clock input, 1 fF, 100 ps slew limit, pulse width 2 ns high and low
     - ref_clk
   * - CLKOUT
     - clock output, zero-delay arc from REFCLK with the edges of a strong buffer
     - core_clk is generated on it, nine times ref_clk
   * - FBDIV[5:0], EN
     - inputs, 0.5 fF, no setup or hold arc
     - ``set_max_delay`` of one reg_clk period from reg_clk, no hold check
   * - LOCK
     - asynchronous output, no arc
     - ``set_max_delay`` of one reg_clk period to reg_clk, no hold check
   * - VDDPLL, VSS
     - own primary power pin, ground
     -

FBDIV and EN have no setup or hold arc because the PLL samples FBDIV when EN rises, not at a REFCLK edge, and needs
it stable 20 ns before, which the PLL control provides by raising EN 8 reg_clk cycles (32 ns) after the last divider
change. A check against REFCLK would time a relation that the PLL does not have. The arc from REFCLK to CLKOUT has
zero delay, since the PLL's feedback aligns CLKOUT to REFCLK at its pins, and it lets OpenSTA trace core_clk back to
ref_clk (without it, check_setup reports the generated clock as unconnected, and a generated clock whose source is
``u_pll/REFCLK`` stops check_setup altogether). The PLL's 6 mW is drawn from VDDPLL and is added per instance in
power analysis, so the views carry no power.

Hand-off views
--------------

``make handoff`` writes the views that the chip needs of each level from its final database. You run it once both
levels are routed and ``make slice-views`` has written the slice's timing models, which the top's model reads. The
views go to ``build/handoff/scu_slice/`` and ``build/handoff/scu_top/``, named after the level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``LEVEL.gds``
     - copy of ``final.gds``
   * - abstract
     - ``LEVEL.lef``
     - ``flow/handoff_abstract.tcl``, every used layer blocked, the top's M7 bands open
   * - timing models at SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``flow/handoff_model.tcl``, one corner a session
   * - netlist and parasitics
     - ``LEVEL.v``, ``LEVEL.spef``
     - copies of ``final.v`` and ``final.spef``
   * - constraints of each mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``flow/handoff_sdc.tcl``

The target ends by listing every view with its size, and fails when one is missing, empty or does not name its
design (``scripts/handoff_list.sh``). ``make test-handoff`` removes one view and empties another in a copy and passes
only if the listing fails on both. The source folders are make variables, so you can write the views of another
build: ``HANDOFF_TOP`` and ``HANDOFF_SLICE`` (by default ``build/scu_top`` and ``build/scu_slice``),
``HANDOFF_TOP_GDS`` and ``HANDOFF_SLICE_GDS`` for the layouts, and ``HANDOFF`` for the output folder. The sessions
run two at a time on one thread each (``HANDOFF_JOBS``, ``HANDOFF_THREADS``), and each runs again only when its
inputs change, as a flow stage does. Their logs are in ``build/handoff/logs/``.

Abstracts
~~~~~~~~~

Both abstracts block every layer that the level uses over the whole block, apart from the pins. At the top the four
M7 bands that the floorplan reserves for the chip's network (see Floorplan) are cut out of the M7 blockage, so the
chip can route its network across the cluster there. M6 and M8 stay blocked under and over the bands. Before it
writes the abstract, the script checks that no wire, strap or pin of the top lies in a band, and stops if one does.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` writes each model from the routed level and its SPEF, one corner a session, because with
several corners loaded the fast model gets the slow corner's clock-to-output. The top's model sees the slices through
their views from ``make slice-views``, the PLL through its own and the mask SRAM through the kit's. The constraints
are the level's own in the flow's mode, read through ``constraints/LEVEL.views.sdc``, which leaves out the driving
cell because the model would count it into every arc. The script stops if an input still has one.

The models carry no derate, so you apply the 5% OCV derate to them as to any cell. On the previous build's top
(``make handoff-compare HANDOFF_TOP=build/old_top``), the model's setup and hold arcs at the inputs agreed with flat
timing without derate to the 0.1 ps printed, at SS and FF. Its clock-to-output delays were longer than flat timing,
which makes setup at an output pessimistic and hold optimistic.

.. list-table::
   :header-rows: 1

   * - Outputs of the top's model against flat timing
     - SS
     - FF
   * - clock-to-output, slowest path (setup)
     - 27 to 28 ps longer
     - 12 to 13 ps longer
   * - clock-to-output, fastest path (hold)
     - 32 to 48 ps longer
     - 17 to 25 ps longer

Constraints
~~~~~~~~~~~

Each mode's SDC sources the level's base SDC, which sources the sign-off procedures that count the port budgets from
a register near the mean clock arrival. The delivered SDC is that mode read on the final database with its SPEF at
SS and FF together and written back by ``write_sdc``, so it holds plain commands only, with the reference register
named in each port delay. Times are in ps and loads in fF. The register is the one nearest the mean at both corners,
while sign-off picks one at each corner, so the two can differ.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` gave the figures above. It times a few ports of each interface (the ld and rs streams, the
tr transcript and the register port) flat and against the top's model at SS and FF, and writes the slacks side by
side to ``build/handoff/compare_SS.txt`` and ``compare_FF.txt``. The flat session reads both levels as the flat timing check
does. Both sessions time every port against its clock at the port, with no delay outside, no uncertainty and no
driving cell, so a slack is the model's arc. The flat figures are given with the sign-off derates and without, and
the model is compared with the second. The target fails when a port has no path on either side.

PLL views
~~~~~~~~~

``make handoff-pll`` writes the PLL's views again into ``build/handoff/pll/``, where sign-off compares them with the
committed ones, and ``make signoff`` runs it first.

Results
-------

The figures come from ``make slice-check top-check`` on the RTL of this revision. They rest on placement with ideal
clocks and estimated wires, and on typical-only SRAM models, so they are estimates. The flow's own mode also times
``scan_en`` against the core clock, which no sign-off mode does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells after synthesis (planned)
     - 35,718 (27,000)
     - 49,791 (18,000)
   * - die
     - 130.03 x 171.19 um (planned 114 x 170)
     - 324.43 x 357.70 um (planned 300 x 360)
   * - utilization after placement
     - 50.3% of the area beside the SRAMs
     - 29.9% of the spine, channels and margins
   * - SLVT share
     - 12.7%
     - 7.6%
   * - worst setup slack at SS, func
     - +13.1 ps, ``rst_n`` to ``u_ctrl.write_address[3][6]``
     - -22.9 ps, ``tr_poly_ready`` to ``tr_poly_data[5]`` (net_clk)
   * - total negative slack at SS, func
     - 0
     - -2,025 ps
   * - worst setup slack at SS, flow mode
     - +13.1 ps
     - -234.8 ps, ``scan_en`` to ``rs_data[10]`` (net_clk)

At the top the core clock closes with 35.7 ps to spare (``u_final.u_multiplier`` to ``u_final.odd``). The misses
are net_clk paths from transcript ports on the west edge to registers in the spine, about 160 um away, which the
500 ps port budget leaves no room for. In the flow's own mode the scan_en tree, which reaches every domain, is
timed to one core period into net_clk registers.
