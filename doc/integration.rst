Caserta-SCU integration
=======================

Caserta-SCU is one sumcheck cluster of the proof accelerator, and your chip carries 16 of them. Each cluster is
delivered as one hard macro, ``scu_top``. It contains four copies of the hardened slice partition ``scu_slice``, the
job engine, the network and register interfaces, the mask SRAM and the analog team's PLL, which makes the core clock
from a 125 MHz reference. You place the cluster whole, supply it with VDD, VSS and VDDPLL, and connect its streams,
transcript link, register port, clocks, resets and scan ports. What the ports carry and how software drives them is
specified in *Caserta-SCU interface*, and the clock domains and resets inside the cluster in *Clocks, resets and
crossings*.

Placement
---------

The cluster's outline is derived from the slice's in ``flow/top_floorplan.tcl``. Two columns of two slices stand on
either side of a 60 um spine, with a 10.8 um channel between the rows and 2.16 um to every die edge, and the die is
rounded up to the 0.432 um grid. The slice's die is 122.256 x 171.192 um, as ``flow/slice_floorplan.tcl`` sizes it
from the frozen netlist with 15% of growth allowed beside its SRAMs (``make slice-floorplan``). ``make top-floorplan``
prints the same die in its ``floorplan:`` line (run record *Closure round*).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Width
     - 2 x 122.256 + 60 + 2 x 2.16 = 308.832 um, rounded up
     - 308.880 um
   * - Height
     - 2 x 171.192 + 10.8 + 2 x 2.16 = 357.504 um, rounded up
     - 357.696 um
   * - Area
     - against the specification's 112,000 um2
     - 110,485 um2
   * - Spine
     - widened by the rounding of the width
     - 60.048 um
   * - Channel between the slices of a column
     - slice origins rounded to the 0.048 um grid
     - 10.968 um, against at most 12 um

The macros inside stand as follows, with their lower left corners in the cluster's frame. Every slice's pin group faces
the spine at the middle row, so the slices' buses stay short.

.. list-table::
   :header-rows: 1

   * - Instance
     - Region
     - Lower left corner (um)
     - Orientation
   * - u_slice0
     - north-west
     - 2.160, 184.320
     - MX
   * - u_slice1
     - north-east
     - 184.464, 184.320
     - R180
   * - u_slice2
     - south-west
     - 2.160, 2.160
     - R0
   * - u_slice3
     - south-east
     - 184.464, 2.160
     - MY
   * - u_pll
     - south end of the spine, pins north
     - 139.456, 16.064
     - R0
   * - u_mask_sram.u_macro
     - east side of the spine, below the middle row
     - 165.744, 138.864
     - R0

The PLL's 10 um halo is a hard placement blockage, M1 to M5 are blocked over the PLL and its halo, and the rows under
the halo are cut, all inside the cluster. Nothing of the halo reaches your side of the boundary.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - north, spine only
     - ``net_clk``, ``net_rst_n``, ``ld_*``, ``rs_*``
     - 263
     - M5, M7
     - x 124.416 to 184.464
   * - west, channel between the west slices
     - ``tr_poly_*``, ``tr_chal_*``
     - 132
     - M4, M6
     - y 173.352 to 184.152
   * - south, spine only
     - ``ref_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``reg_*``, ``test_mode``, ``scan_en``,
       ``scan_in[11:0]``, ``scan_out[11:0]``
     - 103
     - M5, M7
     - x 124.416 to 184.464
   * - over the whole die
     - ``VDD``, ``VSS``
     -
     - M9
     - every M9 strap of the mesh
   * - over the PLL and its halo
     - ``VDDPLL``
     -
     - M9
     - within x 129.5 to 179.5, y 6.1 to 62.1

The cluster routes its signals on M1 to M7 (the slices on M1 to M6) and its supplies up to M9. Its abstract blocks
every layer that it uses over the whole die apart from the pins and the network bands below, so your router reaches
the cluster only at its pins.

Network bands
~~~~~~~~~~~~~

The chip's network crosses the cluster on M7, which runs north to south in ASAP7, and takes a third of its tracks. The
floorplan reserves four bands over the full height, each a twelfth of the die width, at a quarter and three quarters
of each slice column's width. From the formula in ``flow/top_floorplan.tcl`` they lie at:

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
   * - over the west slices
     - 19.854 to 45.594, and 80.982 to 106.722
   * - over the east slices
     - 202.158 to 227.898, and 263.286 to 289.026

The four bands are 102.96 um together, a third of the 308.880 um width. No band lies over the spine, whose M7 carries
the top's vertical buses, or over the PLL. The top puts no wire, strap or pin in a band, and ``make handoff`` stops if
it finds one. The abstract opens M7 in the bands and keeps M6 and M8 blocked under and over them, so your network wires
enter a band on M7 at the north or south edge and run straight through.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Feeds
     - Bumps (specification)
   * - VDD
     - 0.7 V nominal (0.63 V at the slow corner)
     - every standard cell, the 33 SRAMs
     - 16 um pads on a 50 um grid
   * - VSS
     - ground
     - everything, the PLL included
     - 16 um pads on a 50 um grid, offset by half a pitch from VDD
   * - VDDPLL
     - the core voltage, on its own net
     - u_pll alone
     - two

The top has M1 and M2 rails, M5 straps (0.12 um at 5.4 um pitch) and M6 straps (0.288 um at 5.4 um pitch) in the
spine and channels, and M7 straps (0.544 um, VDD and VSS pairs 2.7 um apart) that join them and the slices' M6 supply
pins to an M8
and M9 mesh. The mesh has 1.6 um straps at a 12 um pitch for each net over the whole cluster, and its M9 straps are the
cluster's VDD and VSS pins. It is sized for about 3 W/mm2, or 0.33 W over the cluster, which is 10.7 mA at each VDD
bump at 0.7 V (*Caserta-SCU specification*, Power and IR drop). Inside each slice, M1 and M2 rails and M5 and M6
straps reach its supply pins on M6.

The PLL has a grid of its own over itself and its halo (50 x 56 um), with VDDPLL and VSS straps on M7 (0.544 um at
5.12 um pitch), M8 and M9 (1.6 um at 12 um pitch). The core mesh stops at its edge. The PLL grid's VSS straps on M8
and M9 lie on the core mesh's VSS tracks and are extended across the halo to the cut ends of the core straps, so the
PLL's ground reaches the mesh at several points (``flow/top_pdn.tcl`` stops with fewer than four). VDDPLL joins only
``u_pll/VDDPLL``, and its M9 straps are its pins. No VDD strap reaches M9 over the PLL grid, so no VDD bump can land
there, and the two VDDPLL bumps land on the VDDPLL straps instead. The project fixes no bump positions, so you choose
them on these grids.

The specification allows a static drop of 3% on VDD and VSS across both levels, split into 1% inside a slice and 2%
from the bumps to the slice pins and the top's cells, and 2% on VDDPLL from its bumps to the PLL. The drop outside the
bumps is yours. Sign-off loads each SRAM with 3 mW and the PLL with 6 mW (8.6 mA on VDDPLL at 0.7 V).
``signoff/scu_top.toml`` feeds VDD and VSS at 16 um bumps on a 50 um grid for each net (41 VDD and 36 VSS, the VSS
grid offset by half a pitch) and VDDPLL at its two bumps, each pad as 1.6 um squares covering its overlap with the M9
straps under it. ``scripts/bump_sources.tcl`` (``make bump-sources``) writes those points from the top's power grid,
and ``make check-bump-sources`` holds the configuration to them. With your own bump map the figure changes, so
analyse the cluster again with your bumps as source points under each pad. For VDDPLL,
``scripts/check_ir_pll.tcl`` (``make check-ir-pll``) takes two 16 um pads centred on the VDDPLL straps, one at their
south end and one at their north end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Use in the cluster
   * - ref_clk
     - south
     - 125 MHz (8 ns)
     - 100 MHz (10 ns)
     - PLL reference, and the core clock in shift
   * - net_clk
     - north
     - 1.0 GHz
     - 100 MHz
     - streams, transcript link, network side of every FIFO
   * - reg_clk
     - south
     - 250 MHz
     - 100 MHz
     - register port, PLL control, reset controller
   * - core_clk
     - none, generated on ``u_pll/CLKOUT``
     - 1.125 GHz, ref_clk times FBDIV = 9
     - ref_clk through ``u_clock_mux``
     - slices, job engine, core side of every FIFO

The PLL multiplies ref_clk by the FBDIV field of PLL_CTRL, which resets to 9. Sign-off times the core at 888.9 ps
only, so a larger divider runs the core faster than it has been timed. The data sheet gives the PLL 12 ps of jitter,
which the 25 ps setup uncertainty includes. It gives no limit on the reference's own jitter, duty cycle
or edge rate, and no lock time. The project's Liberty of the PLL asks for at most 100 ps of transition at REFCLK and
high and low phases of at least 2 ns (a duty cycle of 25% to 75%). These are assumptions, which you should confirm with
the PLL's designers. The cluster waits for LOCK by itself, so your software waits for STATUS.CORE_DOWN to clear rather
than for a fixed time. ref_clk must run without a break while EN_ACTIVE is set.

net_clk and reg_clk are asynchronous to the core clock and to each other. Every crossing is synchronized inside the
cluster, so you need no frequency or phase relation between them. net_clk may run at any frequency from 100 MHz up to
1.0 GHz, and reg_clk at any frequency up to 250 MHz. The lower limit on net_clk lets an abort's closing of the network
side reach the core before a following CLEAR can be accepted (clocking guide, The network side). The cluster's
constraints give every clock 25 ps
of setup and 8 ps of hold uncertainty, and net_clk and reg_clk have no other allowance for jitter.

Port timing
~~~~~~~~~~~

Each synchronous port is budgeted as a share of its clock period, which is the time that your side of the path may
take. The share is counted from the clock edge as it arrives at the cluster's registers, near the mean arrival of
that clock in the cluster (``at_mean_arrival`` of the sign-off SDC procedures). The delivered SDC names the reference
register in each port delay, and the timing models carry the cluster's own clock insertion delay. The minimum delays
are zero in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the cluster, func
     - shift
   * - ``ld_*``, ``rs_*``
     - net_clk
     - 400 ps, inputs and outputs
     - 4 ns
   * - ``tr_*``
     - net_clk
     - 500 ps
     - 4 ns
   * - ``reg_*``
     - reg_clk
     - 2 ns
     - 4 ns
   * - ``scan_in[9:0]``, ``scan_out[9:0]``, ``test_mode``, ``scan_en``
     - core clock
     - 355.6 ps (40% of the period)
     - 4 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - net_clk
     - 400 ps (40%)
     - 4 ns
   * - ``scan_in[11]``, ``scan_out[11]``
     - reg_clk
     - 1.6 ns (40%)
     - 4 ns

The budgets assume that a BUFx4_ASAP7_75t_R drives every input and that every output carries 10 fF, and the cluster
holds every transition inside it to 320 ps. If your drivers are weaker or your loads larger, time the ports again
with the timing models. test_mode and scan_en are held constant in each mode. The resets are asynchronous and carry
no budget. Each is bounded from its port to the logic that captures it by one period of the receiving clock.

Clock tree
~~~~~~~~~~

In release 1.6 most of the top's registers are clocked through inferred clock gates (*Clocks, resets and crossings*,
Clock gating). Nothing changes at the boundary. Port registers whose enable comes from a port stay ungated, each
port register is balanced to its clock's mean, so the port budgets still count from the register nearest the mean
arrival, and the top's registers stay where release 1.5 put them against the slices' registers.

The tree stage delays each leaf that is early against its clock's gated registers, and ``make tree-report`` then
measures the tree at SS, TT and FF and judges it against the specification's targets (Clocks, Clock gating). On the
tree stage's database of release 1.6 (wires estimated from placement) all port registers lay within 14.0 ps of its
clock's mean (target 40 ps), core_clk's spread was 39.2 ps at SS, and the offset of the top's registers to the
slices' registers moved by +0.7 ps at SS and -3.2 ps at FF against release 1.5 (target 20 ps). Hold repair at that
stage added 2,806 buffers, over the target of 1,742, which is an open item. To measure another database, run
``make tree-report TREE_ODB=... TREE_OUT=...`` and add ``TREE_SPEF=...`` for a routed one. *Clocks, resets and
crossings* (Reading the tree report) explains its lines.

Resets
------

Each reset is active low, asserted asynchronously and released synchronously inside the cluster, so you can assert
and release it at any time relative to the clocks. The minimum lengths are those of *Caserta-SCU interface* (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Minimum low time
     - Resets
   * - reg_rst_n
     - south
     - 4 reg_clk cycles (16 ns)
     - register port, CFG, PLL_CTRL, the reset controller, and the PLL's enable, so the core goes down too
   * - core_rst_n
     - south
     - 2 ns, and 4 ref_clk cycles while test_mode is high
     - the core (engine, slices, mask unit, core side of every FIFO), through the reset controller
   * - net_rst_n
     - north
     - 4 net_clk cycles (4 ns)
     - the network side of the link and of every FIFO

reg_rst_n and net_rst_n pass a two-stage synchronizer in their own clock, so reg_clk and net_clk must run while they
are low. core_rst_n is captured however short by the reset controller, which runs on reg_clk, so reg_clk must run for
it to act. In test mode the reset controller is bypassed and core_rst_n reaches the core through a synchronizer on
ref_clk, which gives the longer minimum. That length follows from the RTL and has not been simulated.

After power-up the cluster starts as follows:

1. Run reg_clk, net_clk and ref_clk, and hold the three resets low for at least their minimum lengths.
2. Release the resets in any order.
3. The PLL's enable rises 8 reg_clk cycles after reg_rst_n rises, with FBDIV at 9, so the PLL starts by itself.
4. CORE_DOWN clears 8 to 9 reg_clk cycles after LOCK rises, and no sooner than 16 reg_clk cycles after it was set.
   The core leaves reset 4 core_clk cycles later, with STATUS.ABORTED set.
5. Read STATUS until CORE_DOWN is clear, then write CLEAR. CLEAR is taken only once both sides of every FIFO have
   been flushed, so net_clk must run too.

Scan
----

Scan is full, with mux-D scan flops (SDFH) and synchronous resets, and twelve chains that never mix clocks. Hold
test_mode and scan_en low in functional operation. For shift, raise both and run ref_clk, net_clk and reg_clk at 10 ns
(100 MHz). test_mode selects ref_clk as the core clock through ``u_clock_mux`` after the PLL, opens every clock gate
through its test enable, and bypasses the reset controller so that core_rst_n controls the core's reset. scan_en
selects the scan path of every flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Logic
     - Flops
   * - ``scan_in/out[0]``, ``[2]``, ``[4]``, ``[6]``
     - ref_clk
     - slice chain 0 of u_slice0 to u_slice3
     - 1,980 each
   * - ``scan_in/out[1]``, ``[3]``, ``[5]``, ``[7]``
     - ref_clk
     - slice chain 1 of u_slice0 to u_slice3
     - 1,979 each
   * - ``scan_in/out[9:8]``
     - ref_clk
     - the top's core logic
     - printed at global placement
   * - ``scan_in/out[10]``
     - net_clk
     - the network side
     - printed at global placement
   * - ``scan_in/out[11]``
     - reg_clk
     - register port, PLL control and reset controller
     - printed at global placement

The floorplan stage swaps every DFFHQN flip-flop but the synchronizers' first stages for an SDFH of the same drive and
threshold voltage, and ties its scan enable to scan_en. After global placement ``flow/scan.tcl`` orders each clock
domain's scan flops in a serpentine through 10 um bands and splits them evenly into that domain's chains, with the
flops nearest each chain's ports at its ends. The chains are set in the Makefile (``SCAN_CHAINS="core {0 1}"`` for the
slice and ``"core {8 9} net 10 reg 11"`` for the top). The slice's 3,959 scan flops (``make slice-floorplan``) give
its two chains of 1,980 and 1,979 flops. The top's chain lengths follow from its own swap and are printed by ``make
top-global-place`` as ``scan: chain N in the D domain has K flops``: 2,028 and 2,027 flops on chains 8 and 9, 1,500
on chain 10 and 97 on chain 11 in release 1.3, so the cluster's twelve chains hold 21,488 flops.

SDFH has only an inverted output, so every flop inverts the chain, and a chain with an odd number of flops returns its
input inverted. The synchronizers' first stages and the reset controller's eight DFFASRHQNx1 cells are not on any
chain. The constraints define the func and shift modes only, so capture, with test_mode high and scan_en low, has not
been timed. ``make scan-shift-top`` shifts a pattern through every chain of the final netlists and checks each length
against the flow's (run record *Closure round*).

Slice port budgets
------------------

Every functional slice input is driven from a register in the top, and every functional output is registered in the
slice, so each port path runs between a register at one level and a register at the other. The budget splits the core
period (888.9 ps, less 25 ps of uncertainty) between the two. These budgets are those of ``constraints/scu_slice.sdc``
and of the slice's sign-off configuration. The top times the same paths through the slice's timing models under
``constraints/scu_top.sdc``.

For a slice input, the top's side of the path is its register's clock-to-output (about 90 ps at the slow corner) and
up to 120 um of repeated wire from the middle of the spine to the farthest pin of a broadcast bit such as ``ld_data``
or ``rc_challenge`` (about 150 ps). For a slice output, it is the same wire and the setup of the top's register (about
20 ps). Both stay well inside the 480 ps that the budget gives the top, which leaves room for detours around the PLL
keep-out. The slice keeps 888.9 - 25 - 480 = 383.9 ps, about 366 ps after the 5% derate, for an input buffer and its
port register, or for its output register and buffer (about 120 ps). *Caserta-SCU specification* (Timing budgets)
gives the same split.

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
edge itself. Note that ``rst_n`` is not registered at the slice's port but fans out to the slice's synchronous resets,
so its 480 ps budget is the tightest input of the slice. OpenSTA's ``write_timing_model`` keeps the latest path of
each arc, leaves the derates out, and gives each input one setup and one hold constraint from a sharp edge at the pin,
so the views that the top is built with are corrected from the slice's own derated timing in the same session
(``flow/timing_model.tcl``):

- Each input's setup and hold constraints become tables against the slew at the pin (5 to 320 ps), timed with the
  clock's slew from the top at the clock port (30, 25 and 21 ps at SS, TT and FF, what the top's clock taps gave
  there in flat timing). At SS the model's own setup constraints on scan_in[1] were -87.5 ps rising and -64.9 ps
  falling at any slew; the table gives -51.9 ps falling at 5 ps of slew and +4.2 ps at 160 ps, about the slew that
  the top's long wire gave that pin. Timed against these views, the sixth build's top read ``u_slice0/scan_in[1]`` at -6.2 ps where flat timing
  read -11.0 ps (run record *Seventh build*), so the top's flow keeps its ports' 15 ps of setup on the core chains'
  scan inputs as well.
- At FF, the model would give the top a clock-to-output 20 to 30 ps longer than the slice's earliest path, and the
  top's hold repair would miss what flat timing finds. Each output's clock-to-output tables are moved so that, at
  the SDC's 10 fF, they give the earliest arrival with the 5% early derate, divided by the 0.95 that the top applies
  to the model again; the tables keep the model's slope against load. On the third build's layouts the top alone
  then read the worst hold on ``pt_data`` into ``u_final`` at FF as -2.66 ps where flat timing read -2.82 ps (run
  record *Fourth build*).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases, netlists and SPEF into
``build/handoff/scu_top/`` and ``build/handoff/scu_slice/``, and fails when a view is missing, empty or does not name
its design. You run it once both levels are routed. You need the slice's views only to time or check the cluster
hierarchically, because the top's netlist instantiates ``scu_slice`` four times. The corners are the kit's: SS at
0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. In the clean checkout of release 1.2, ``make handoff``
wrote every view of both levels in 641 s, two sessions at a time (run record *Release 1.2*).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Rests on
   * - layout
     - ``LEVEL.gds``
     - ``scripts/write_gds.sh`` (copied from ``final.gds``)
     - the final DEF and the kit's cell layouts. The top's includes the slice's. The SRAM and PLL cells are empty,
       because the project has their abstracts only, so you merge their layouts.
   * - abstract
     - ``LEVEL.lef``
     - ``flow/handoff_abstract.tcl``
     - the final database, every used layer blocked over the block apart from the pins, and the top's M7 bands open
   * - timing models at SS, TT and FF, each a late and an early library
     - ``LEVEL_SS.lib`` and ``LEVEL_SS_early.lib``, the same for TT and FF
     - ``flow/handoff_model.tcl``, one corner a session, in plain OpenSTA
     - the level's final netlist and SPEF in the functional mode, the top's with the slice's under each slice copy,
       and the SRAMs' typical-only Liberty at every corner
   * - netlist
     - ``LEVEL.v``
     - ``flow/extract.tcl`` (copied from ``final.v``)
     - the final database, without taps, fill and decap
   * - parasitics
     - ``LEVEL.spef``
     - ``flow/extract.tcl`` (copied from ``final.spef``)
     - one extraction with the kit's rules, used at every corner
   * - constraints of each mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``flow/handoff_sdc.tcl``
     - the mode's SDC read on the final database with its SPEF at SS and FF, written back as plain commands in ps and
       fF
   * - PLL views
     - ``views/scu_pll.lef``, ``views/scu_pll_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``views/make_pll_views.tcl``
     - the data sheet and the assumptions listed under PLL views

The kit's SRAM macros have a typical timing view only, which the constraints derate by 10% at both corners. Every SS
and FF figure that passes through an SRAM, in the models as in sign-off, is therefore an estimate.

In the delivered SDC the port budgets count from the register nearest the mean clock arrival at both SS and FF
together, while sign-off picks one at each corner, so the two can differ by that register's skew.

Timing models
~~~~~~~~~~~~~

Read each corner's pair as your timer's late and early library of that corner (in OpenSTA, ``read_liberty -max
LEVEL_SS.lib`` and ``read_liberty -min LEVEL_SS_early.lib``). The late library gives each output's latest
clock-to-output, for setup, and the early library its earliest, for hold. Both give the same input constraints. One
library cannot carry both delays, because a timer keeps only one arc of a kind between two pins. If you read the late
library alone, hold at the cluster's outputs is optimistic by the difference between the two, which in release
1.2's models is up to 81 ps at SS and 46 ps at FF at the top, and 60 ps and 35 ps at the slice (at 20 ps of clock
slew and 11.52 fF).

Every delay and constraint of the models already includes the cluster's own derates, 5% OCV and 10% on the SRAMs, so
you apply no derate to the model's cell. In OpenSTA, follow your global derate with ``set_timing_derate -cell_delay
-early 1.0`` and ``-late 1.0`` on the model's lib cells. A derate left on the cell makes the models more pessimistic,
never optimistic. The models are timed in the functional mode, with test_mode and scan_en held low, so the scan ports
carry no arc. The top's model is timed flat, with the slice's netlist and SPEF under each slice copy, as the flat
timing check reads them (*Caserta-SCU verification plan*, Flat timing). It therefore rests on no slice model.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Table
     - Figure
   * - clock to each output
     - the clock's slew at its port (5 to 160 ps) against the output's load (1.44 to 92.16 fF)
     - the latest (late library) and earliest (early library) arrival of each edge at the port
   * - reset to each output that it clears (net_rst_n to ld_ready, rs_valid, tr_chal_ready and tr_poly_valid,
       reg_rst_n to reg_ack)
     - the reset's slew (5 to 320 ps) against the output's load
     - the latest and the earliest delay
   * - setup and hold of each synchronous input
     - the pin's slew (5 to 320 ps) against the clock's slew at its port (5 to 160 ps)
     - the input's setup and hold slack with no delay outside and no uncertainty, less the period or negated
   * - output transitions
     - the output's load
     - the slew at the port, at a clock slew of 20 ps

Every point of every table is measured, and each figure is moved by 1 ps the safe way: latest delays and constraints
up, earliest delays down. The margin covers the interpolation between the points. The outputs' own pin capacitance is
0, since each table is measured against the load outside the cluster. The resets carry no setup or hold constraint,
because they are asynchronous at the boundary (see Port timing). The clock pins' insertion delay arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) are those of write_timing_model, without derate. They tell your
clock tree the cluster's latency and time no path.

The slice's hand-off models are not the views that the top was built with. Those are written by
``flow/timing_model.tcl`` in ``make slice-views`` (see Placement), carry nominal delays with the earliest
clock-to-output at FF only, and stay as they are, because the top's layout rests on them.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times every port of each interface of both levels against flat timing, setup and hold, at
SS and FF, in the functional mode (``scripts/handoff_compare.tcl``). The interfaces are the streams (``ld_*``,
``rs_*``), the transcript link (``tr_*``) and the register port (``reg_*``) at the top, with the resets' arcs, and the
load (``rst_n``, ``ld_*``), round control (``rc_*``) and partial results (``pt_*``) of the slice. The flat side times
the level's final netlist and SPEF, the top with the four slices', with the sign-off derates. The model side times the
pair as described above, with a 5% derate on everything but the model's cell. Both time each port against its clock
at the port with no delay outside and no uncertainty, at two points: 30 ps of clock slew, 50 ps of data slew and
10 fF, and 60 ps, 130 ps and 25 fF, which lies between the tables' points in all three. A port fails where the model's
slack is better than flat timing's by more than 0.05 ps, which is rounding, where it is worse by more than 2 ps, or
where only one side finds a path.

The 2 ps bound is the 1 ps margin and 1 ps for the interpolation. At points between the tables' points (clock slews
of 10 to 120 ps, data slews of 10 to 250 ps and loads of 3 to 60 fF) the slice's SS model differed from flat timing by
0.64 to 1.33 ps on the release 1.1 layouts, the 1 ps margin and up to 0.36 ps of interpolation (run record *Release
1.2*, Hand-off views). A port beyond the bound means that
the model no longer follows the level's timing. ``make test-handoff`` shows the comparison failing on a copy of the
slice's SS pair with three faults (``scripts/handoff_bad_model.tcl``): pt_data[5]'s earliest clock-to-output 5 ps
late (optimistic for hold), ld_data[3]'s constraints 5 ps small in the late library (optimistic for setup) and
pt_data[6]'s latest clock-to-output 20 ps late (too pessimistic).

On release 1.2 (run record *Release 1.2*) every comparison passed, in 430 s for both levels:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Ports and reset arcs
     - Comparisons with a path
     - Model less flat timing (ps)
   * - scu_top, SS
     - 466 ports, 5 reset arcs
     - 1,724
     - -0.60 to -1.37
   * - scu_top, FF
     - 466 ports, 5 reset arcs
     - 1,724
     - -0.74 to -1.25
   * - scu_slice, SS
     - 308 ports
     - 1,216
     - -0.64 to -1.33
   * - scu_slice, FF
     - 308 ports
     - 1,216
     - -0.78 to -1.19

The comparisons without a path on either side are those of the ports that the register map or the data path leaves
unused (reg_wdata[6], [7] and [11] to [31], the constant bits of reg_rdata, and the top bit of each 32-bit lane of
rs_data, tr_poly_data and pt_data, which is always 0 in the field of 2^31 - 1).

Scan shift
~~~~~~~~~~

The models do not serve scan shift. Time shift from the netlists, the SPEF and ``scu_top.shift.sdc``, as ``make
handoff-shift`` does with the delivered files: it runs the flat timing check's shift sessions at SS and FF on them,
with the kit's sequential Liberty read with the clock gates' conditional arc left out, as the flat timing check and
sign-off do (*Caserta-SCU verification plan*, Flat timing). Without that change your timer passes no rising edge
through a clock gate whose test enable is held at 1, and the registers behind every gate are left untimed (about
16,000 behind the six gates of release 1.2). On release 1.2's files it read setup +5,442.6 ps and hold +23.8 ps at
SS, and hold +2.2 ps at FF, with every clock gate's enable and the 16,260 registers behind the gates timed, in 213 s
for both corners.

PLL views
---------

The analog team supplies a data sheet only, so the project writes the PLL's LEF and Liberty in
``views/make_pll_views.tcl`` (``make views``), and its simulation model in ``sim/scu_pll_model.sv``. ``make
handoff-pll`` writes the views again into ``build/handoff/pll/``, where sign-off compares them with the committed ones.

.. list-table::
   :header-rows: 1

   * - Property
     - In the views
     - Source
   * - size and pins
     - 30 x 36 um, every signal pin on the north (30 um) edge
     - data sheet (36 x 30 um, pins on one side)
   * - keep-out
     - M1 to M5 and their vias obstructed over the cell. The 10 um halo is set by ``flow/top_floorplan.tcl``.
     - data sheet
   * - supply
     - VDDPLL at each corner's core voltage, VSS as ground
     - data sheet
   * - power
     - 6 mW, added per instance in power analysis and not in the Liberty
     - data sheet
   * - reference and output
     - 125 MHz, multiplied by FBDIV (9)
     - data sheet
   * - jitter
     - 12 ps, inside the SDC's 25 ps setup uncertainty
     - data sheet
   * - divider setup
     - FBDIV stable 20 ns before EN rises, which the PLL control meets with 32 ns
     - data sheet
   * - LOCK
     - asynchronous, no timing arc
     - data sheet
   * - pin names and FBDIV width
     - REFCLK, FBDIV[5:0], EN, CLKOUT, LOCK
     - the specification
   * - signal pin shapes
     - 0.064 um wide, 3 um of M7 and 1 um of M6 at the north edge, centres 2.56 um apart on M7 tracks, from west to
       east REFCLK, FBDIV[0] to FBDIV[5], EN, LOCK, CLKOUT
     - assumed
   * - supply pins
     - four M6 bars of 1 x 29 um each for VDDPLL and VSS across the cell
     - assumed
   * - input capacitance
     - REFCLK 1 fF, FBDIV and EN 0.5 fF
     - assumed
   * - REFCLK limits
     - 100 ps of transition, high and low phases of at least 2 ns
     - assumed
   * - CLKOUT
     - zero-delay arc from REFCLK, edges of a strong clock buffer (14, 24 and 52 ps at SS for 1, 10 and 40 fF), at
       most 40 fF
     - assumed
   * - LOCK drive
     - at most 20 fF
     - assumed
   * - lock time
     - 32 reference cycles in the simulation model
     - assumed

The arc from REFCLK to CLKOUT has zero delay because the PLL's feedback aligns CLKOUT with REFCLK at its pins. It also
lets the timer trace core_clk back to ref_clk. FBDIV and EN have no setup or hold arc, because the PLL samples FBDIV
when EN rises and not at a REFCLK edge, and LOCK has no arc at all. ``constraints/scu_top.sdc`` sets a zero output
delay against reg_clk on FBDIV and EN, which makes them endpoints. OpenSTA warns that LOCK is not a valid startpoint
(STA-1554), but it keeps the set_max_delay from LOCK and starts a path-delay path at the pin, so the exceptions below
bound real paths in both modes. The delivered SDC carries the same commands. Every pin is timed or has an exception
with a written reason:

.. list-table::
   :header-rows: 1

   * - Pin
     - Timing
     - Reason for an exception
   * - REFCLK
     - carries ref_clk from its port, held to the Liberty's transition and pulse widths
     -
   * - CLKOUT
     - core_clk is generated on it in func, nine times ref_clk. In shift, ref_clk passes the arc and stops at the
       clock mux, which test_mode holds on ref_clk.
     -
   * - FBDIV[5:0], EN
     - endpoints in reg_clk, each bounded by a set_max_delay of one reg_clk period from reg_clk, and EN from
       reg_rst_n too. Hold is not checked.
     - The PLL reads FBDIV only when EN rises, 8 reg_clk cycles after the last change, so with both bounds FBDIV is
       stable 28 ns before EN at the pins (data sheet: 20 ns). reg_rst_n drops EN as soon as it falls.
   * - LOCK
     - set_max_delay of one reg_clk period from the pin to its synchronizer and to the loss-of-lock capture flops.
       Hold is not checked.
     - LOCK is asynchronous and is captured and synchronized where it is read.
   * - VDDPLL, VSS
     - supply
     -

``make check-pll`` holds the final top to the PLL rules (no cell in the halo, no M1 to M5 shape over it, VDDPLL on the
PLL alone) and checks in both modes that each PLL pin carries a clock, ends or starts a checked path, or bounds a path
under a commented exception. A pin that is named in an exception with no path left under it fails.

Revisions and ECOs
------------------

Both levels carry spare cells, and the top's version field (ID bits 7 to 0) is set by its metal layers, so that a
fix can be made without new base layers. The specification gives the spare groups, the version field and the
metal-only ECO flow (Spare cells and ECOs). Release 1.5 reads ID 0x5343_5503 and carries STATUS.LOCK_LOST in its base
layers. Revision B, the metal-only ECO of release 1.4.1 that first added LOCK_LOST (ID 0x5343_5502), is built and
signed off from that release's commit (``make revb``, ``signoff run signoff/scu_top_revb.toml``), not from main.

An ECO of the top is described by a connect script, an RTL and testbench patch, a list of testbench runs and an
optional list of places to avoid, which ``make eco`` takes as ``ECO_CONNECT``, ``ECO_PATCH``, ``ECO_TESTS`` and
``ECO_AVOID``. It starts from ``build/scu_top/final.odb`` and never builds it, so build the base from the commit that
you revise first. The targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-src``, ``make eco-synth``
     - applies the patch to a copy of the RTL and the testbench, writes its design description and synthesizes it, the
       netlist that sign-off's equivalence check compares the ECO with
   * - ``make eco-route``
     - runs the connect script and routes only the nets whose connections change, on V1 to M4, with every other net
       held; the detailed router's rule check (``check_drc``) then reads the new wiring's window of the spliced
       database and of the base, and the step fails on any marker that the base does not have there, and
       ``scripts/eco_compare.py`` fails on any change outside those layers
   * - ``make eco-final``, ``make eco-gds``
     - extraction, timing at SS and FF, the final DEF, netlist, SPEF and GDS in the ECO's build folder (``ECO``)
   * - ``make eco-compare``, ``make eco-proof``
     - the compare of held layers and cells on the final DEF, and the proof of every register and output that the
       ECO reaches against the patched RTL

Give the ECO a sign-off configuration of its own, with a [frozen] table against the base and goals of no cell added,
removed, moved or resized (the specification, Sign-off of an ECO). ``make top-check`` (check spares) counts the free
spares of a database.

From release 1.6 the open tie cell of each version bit owns an M2 obstruction over its output, so that held wiring
leaves its pin reachable (the specification, Version field). The edit step of ``make eco-route`` removes the
obstruction of each cell that a touched net reaches, and the compare accepts that removal and no other change of
blockages. If you connect a revision cell by other means, remove its obstruction first, or the router cannot reach
the pin.

``make eco-checks`` builds the test ECO of ``tests/cases/eco_version_*`` on the final top and sees the rule check,
the compare and the proof fail on their bad inputs, and ``make project-checks`` runs it. The test ECO sets the version
field to 0x04 (ID 0x5343_5504), with bits 0 and 1 moved to their tie-low cells through the reserved M2 and bit 2
through a spare inverter. It also adds ``u_reg_if.lock_steady`` on a spare flip-flop with a spare NOR and inverter,
and STATUS.LOCK reads it. It needs a base whose version field is 0x03 and routes with an avoid list.

Spare reach
~~~~~~~~~~~

Check how far the logic you change lies from the free spares before you plan the next ECO. ``make spare-reach``
measures it on the final databases of the slice and the top, and writes one report per level to
``build/spare_reach/``. For each spare kind it gives the largest Manhattan distance between cell centres from a placed
logic cell (any standard cell other than fill, tap, decap, endcap, spare and spare tie) to the nearest free spare of
that kind, and the cell that sets it. It then lists by unit and by region the logic that lies more than 30 um from the
nearest free spare of at least one kind. Every ECO takes spares, so measure the database that you start from
(``openroad -no_init -exit -threads 4 -python scripts/spare_reach.py DATABASE REPORT``).

Release 1.5 adds reach groups wherever the grid leaves logic out of reach (the specification, Spare groups): 11 in the
slice's two SRAM channels, and 16 at the top (14 on three rows in the channels between the slices and beside the spine,
2 on five rows in the strips beside the PLL's halo). On the final databases of release 1.5's development build and of its
clean checkout, which are the same (the run record *Release 1.5*), every logic cell of both levels lies within 30 um of a free spare of every kind:

.. list-table::
   :header-rows: 1

   * - Largest distance (um)
     - Slice 1.4.1
     - Slice 1.5
     - Top 1.4.1
     - Top 1.5
   * - flip-flop
     - 85.9
     - 22.7
     - 136.4
     - 23.8
   * - NAND2
     - 88.0
     - 22.8
     - 138.4
     - 23.3
   * - NOR2
     - 85.0
     - 21.4
     - 135.8
     - 23.0
   * - inverter
     - 85.6
     - 21.6
     - 135.9
     - 24.7
   * - buffer
     - 87.1
     - 21.4
     - 137.4
     - 24.2
   * - AOI22
     - 87.4
     - 23.2
     - 137.8
     - 24.4
   * - logic cells beyond 30 um
     - 6,646 of 33,403
     - 0 of 33,426
     - 574 of 37,759
     - 0 of 37,568
   * - spare groups (logic cells)
     - 28 (392)
     - 39 (546)
     - 43 (602)
     - 59 (826)

No cell is named beyond 30 um, so no cell needs a reason. In the release 1.4.1 figures the slice's far cells lay in
the two SRAM channels and the top's in the west channel between slice 0 and slice 2 and in the strips beside the PLL's
halo. A first top build with reach groups for the placed logic alone left 143 cells beyond 30 um (up to 52.3 um), most
of them wire buffers that the global route stage adds in the west channel, which is why the top also reaches its
channels' rows.

Status
------

Release 1.5 carries LOCK_LOST and ID 0x5343_5503 in its base layers and rebuilds both levels with spares in reach of
all logic (the run record *Release 1.5*). It is signed off: in its run from a clean checkout of commit c7059bc both
levels read SIGNOFF PASS, with and without the release bars, every project check passed (flat timing across both
levels, func SS setup +4.0 ps and hold +2.2 ps at FF in func and shift), and ``make handoff``, ``handoff-compare``,
``test-handoff`` and ``handoff-shift`` passed. Views from ``make handoff`` belong with release 1.5's GDS, netlists and
SPEF only. Release 1.4.1 (commit b16a39a) holds release 1.4's base and revision B, which are signed off, and builds
them.

Release 1.3 is described here: its slice is release 1.2's, and its top is rebuilt from a smaller netlist in the same
outline, floorplan, pins and supply grid (the run record *Release 1.3*). It is signed off: in its run from a clean checkout both levels read SIGNOFF PASS, with and
without the release bars, every project check passed, flat timing across both levels included (func SS setup
+2.2 ps, hold +2.2 ps at FF in func and shift), and every port of the timing models passed the comparison with flat
timing. The views that ``make
handoff`` builds from release 1.3 belong with release 1.3's GDS, netlist and SPEF only, since the top's cells and
wiring differ from release 1.2's. The slice was rebuilt from the same inputs and gives release 1.2's sign-off
figures.

Release 1.6 gates the top's clocks and keeps ID 0x5343_5503. Its RTL passed sign-off's design, bench, coverage,
mutants, size, equiv, structure and crossings checks. Sign-off of its layout, the project checks and ``make
eco-checks`` have not been run on it yet, so release 1.6 is not signed off, and the views of release 1.5 do not
belong with it.

``signoff/pending`` lists the project's own open items with their figures.
