Caserta-SCU specification
=========================

Caserta-SCU is the sumcheck cluster of a zero-knowledge proof accelerator. It proves one instance of the degree-3
sumcheck of a Spartan-style proof over the field of p = 2^31 - 1, masked for zero knowledge, and a chip carries 16 such
clusters. The cluster is built in ASAP7 for a core clock of 1.125 GHz (888.9 ps). Four hardened slices hold the tables
and do almost all of the arithmetic. They sit in mirrored pairs on either side of a north-south spine, which holds the
job engine, the mask store, the network and register interfaces and the PLL.

The ports, registers and protocols are specified in *Caserta-SCU interface*, and resets and crossings are described in
detail in *Clocks, resets and crossings*. Every size below is derived from the kit's LEF and Liberty files and from
the cell counts of synthesis at RTL freeze, 29,726 cells a slice and 34,259 in the top, where the requirements
estimated 27,000 and 18,000. With four slices the cluster holds 153,163 standard cells at synthesis and 33 SRAMs,
against the requirements' estimate of about 126,000 cells. Latencies marked as estimates stay so until a run measures
them, and figures that rest on the SRAMs' typical-only timing model are estimates in any case.

Function and data flow
----------------------

Tables, rounds and pairs
~~~~~~~~~~~~~~~~~~~~~~~~

A job works on four tables (eq, A, B and C) of N = 2^n entries, with 4 <= n <= 12. Slice s holds entries s*N/4 to
(s+1)*N/4 - 1 of every table, which is L = 2^(n-2) entries of each, so at n = 12 a slice holds 1,024 entries a table.

Round j binds index bit j - 1, the least significant bit first. For each pair of entries (f0, f1) the round evaluates
each table's line f(t) = f0 + t*(f1 - f0) at t = 0, 2 and 3 and adds eq(t)*(A(t)*B(t) - C(t)) into three sums. The
extension needs additions only (f(2) = 2*f1 - f0 and f(3) = 3*f1 - 2*f0). Because the two top index bits select the
slice, rounds 1 to n - 2 run in the slices independently, and the top adds their four partial sums. After round n - 2
each slice has one pair of each table left. It folds that pair with r_(n-2) and returns the single entry of each table
(the FOLD_LAST command). The top then runs rounds n - 1 and n on its own multiplier and forms the final evaluations.

Fused fold and evaluation
~~~~~~~~~~~~~~~~~~~~~~~~~

From round 2 on, a slice never folds a table in a pass of its own. It reads a word with four entries of the table that
the previous round left, folds entries 0 and 1 and entries 2 and 3 with r_(j-1) to make the round's pair, evaluates
the pair, and writes the two folded entries to the other bank. A pair of round j >= 2 therefore costs 8 fold
multiplications (two a table) and 6 evaluation multiplications (A(t)*B(t) and the product with eq(t) at three points).
A pair of round 1 needs only the 6. The multiplier reduces its 62-bit product with 2^31 = 1 (mod p), and additions and
subtractions use the conditionally corrected form (a + b - p when a + b >= p, and a - b + p when a < b) of the
modular add and subtract functions in the thesis on an NTT hardware design for CRYSTALS-Kyber (section 3.2.2,
arithmetic operations in hardware). Nothing else is taken from the reference documents.

Mask
~~~~

The mask of repetition q is a sum of cubics m_i(x_i), one a round, whose coefficients the host loads once. Round j adds
to its three sums the term

  M_j(t) = 2^(n-j) * (P_j + m_j(t)) + 2^(n-j-1) * T_j,

in which P_j sums m_i(r_i) over the earlier rounds and T_j sums 2*c_i0 + c_i1 + c_i2 + c_i3 over the later ones. The
exact definitions, and the final value G(r), are given in *Caserta-SCU interface* (Round polynomial). A power of two
modulo p is a rotation of the 31-bit value, and m_j(0), m_j(2) and m_j(3) need only shifts and additions. The only
multiplications of the mask are the three of m_j(r_j), evaluated in Horner form on the top's multiplier once r_j has
arrived.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Table banks
     - fakeram_256x128 (16.72 x 84 um)
     - 8 a slice, 32 in all
     - Bank 0 and bank 1 of each table, 256 words of four entries
   * - Mask store
     - fakeram7_128x64 (16.72 x 21.6 um)
     - 1, in the top (u_mask_sram)
     - Two words a round, 24 words a repetition

Lane i of word w of a bank holds the slice-local entry 4*w + i, so at n = 12 a table fills the 256 words of its bank
exactly. LOAD_TABLES writes bank 0. Round 1 reads bank 0, two pairs a word, and writes nothing. Round j >= 2 reads bank
(j mod 2), one word a pair, and writes the two folded entries of pair w to bank ((j+1) mod 2) at word w/2 (rounded
down), lanes 2*(w mod 2) and 2*(w mod 2) + 1. A lone last pair is written as half a word. Round 3 overwrites the loaded
table in bank 0, so you load the tables again before every START.

The word multiplexers after each table's two banks take their select from sixteen copies of the read bank register,
one for each table and 32-bit lane, so each copy drives the 32 selects of one lane near its own SRAM pair. The copies
are kept through synthesis.

The mask store keeps all five repetitions in 120 of its 128 words. Repetition q occupies words 24*q to 24*q + 23.
Lanes 0 and 1 of round j's mask beat (c_j0 and c_j1) go to word 24*q + 2*(j-1), and lanes 2 and 3 to the word after
it. The layout does not depend on n, because LOAD_MASK always takes 12 beats.

Both macros sit behind wrappers (scu_sram_256x128 and scu_sram_128x64) that register the read data, two edges after
the request. Every simulation, RTL and netlist alike, uses the project's models of both macros (sim/), because the
kit's model of fakeram_256x128 ORs a write into the old word. A write replaces the word, and the read data is unknown
after every cycle without a read, a write included: X in a four-state simulator, and a random word drawn from the
run's seed and the instance name in Verilator, so that the RTL and the netlist of one run see the same words. The
wrappers therefore never rely on a held output.

Multiplier schedule and throughput
----------------------------------

Each slice has two multipliers (MULTIPLIERS = 2 in the RTL package), the requirements' fallback for a slice that
synthesizes large (RTL freeze). The multipliers are shared between fold and evaluation on a fixed schedule for each
kind of round. Three multiplier latencies lie on a pair's path (the fold, A(t)*B(t) and the product with eq(t)), so at
7 cycles a pair the schedule overlaps three to four pairs. The parameter still accepts 3, with the rates in the last
two rows.

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - Round
     - Multiplications a pair
     - Cycles a pair
     - Slots
     - Slots used
   * - 2
     - 1
     - 6
     - 3
     - 6
     - 100%
   * - 2
     - 2 and later
     - 14 (8 fold, 6 evaluation)
     - 7
     - 14
     - 100%
   * - 3
     - 1
     - 6
     - 2
     - 6
     - 100%
   * - 3
     - 2 and later
     - 14
     - 5
     - 15
     - 93%

At n = 12 a slice has 512 pairs in round 1 and 256 + 128 + ... + 1 = 511 pairs in rounds 2 to 10. With two
multipliers it spends 512*3 + 511*7 = 5,113 cycles on pairs. The specification's limit is 5,750 core cycles from the
acknowledgment of the START write to the last result beat, which leaves 637 cycles, or 53 for each of the twelve round
trips. With three multipliers the pairs take 512*2 + 511*5 = 3,579 cycles and the limit is 4,200.

The table below fills the allowance. L_m is the multiplier latency (MODMUL_LATENCY, 4 in the present RTL package),
P and B are the two latency limits derived below, X_o is the time from the round polynomial FIFO to the
edge that takes the beat on tr_poly, and H is the one network cycle in which the workload returns each challenge.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Basis
   * - Pairs in rounds 1 to 10
     - 5,113
     - exact
   * - Slice pipeline after the last pair, 10 * (12 + 3*L_m)
     - 240
     - estimate
   * - FOLD_LAST and round n - 1 in the top, 24 + 3*L_m
     - 36
     - estimate
   * - Round n in the top, 19 + 3*L_m
     - 31
     - estimate
   * - Partials to the round polynomial FIFO, 12 * P
     - 108
     - limit, P = 9
   * - Round polynomial out and challenge back, 12 * (X_o + H)
     - 72
     - estimate, X_o = 5 and H = 1
   * - Challenge to the slices, 11 * B, and 4 for the last challenge
     - 92
     - limit, B = 8
   * - Final folds, claim and result beats, 15 + 3*L_m
     - 27
     - estimate
   * - Total
     - 5,719
     - against 5,750

The slice pipeline (12 + 3*L_m) counts the command register, the address, two edges of SRAM read, the bank mux, the
difference, the fold product, the fold sum, the extension, the two evaluation products, the subtraction of C, the
accumulate and the output register. At both latency limits the job fits with 31 cycles to spare. You should therefore
aim the two paths at their expected 4 and 6 cycles, which returns 82 cycles. Each further stage of multiplier latency
costs about 39 cycles a job (three in each round and in the final step), so L_m = 5 fits only if P and B come in below
their limits.

The testbench's workload run measured 5,537 core cycles, of which 5,113 are pairs, so the job ends 213 cycles inside
the limit and 182 inside the budget above. The run is +test=workload in the bench check of ``signoff run
signoff/scu_top.toml --only lock,design,bench`` on the RTL and testbench of commit af9d0fb.

Latency paths
~~~~~~~~~~~~~

The four slices finish a round in the same cycle, because they run the same schedule on the same L. From their
registered pt_data the sum unit takes 4 cycles to the round polynomial FIFO: an input register, the first level of the
adder tree, the second level while the mask term is loaded beside it, and the addition of the mask term on the way into
the FIFO write. The specification's limit P is 9 cycles, mask included. The mask term is ready before the partials. P_j
needs m_(j-1)(r_(j-1)), three dependent products and three additions, or about 3*(L_m + 1) + 3 = 18 cycles after r_(j-1)
reaches the top, while even a one-pair round takes 24 cycles in the slice.

A challenge is written into the challenge FIFO by the net_clk edge that accepts it. Its write pointer needs up to three
core edges to pass the two synchronizer stages. The engine then pops and reduces the value in one cycle, the register
that drives the slices takes it in the next, and the slice's port register in the one after, 6 cycles in all against
the specification's limit B of 8. The two spare cycles allow one more register stage across the spine.

Slice floorplan
---------------

Outline
~~~~~~~

The SRAMs stand in two rows of four on the slice's west side. Each row is 4*16.72 + 2*9 = 84.88 um wide with a 9 um
pin channel in each face-to-face pair, and the two rows are 168 um tall. Eight SRAMs in one row (169.76 um) would also
meet the aspect limit at this area, at about 118 um tall, but the cluster built from such slices would be about 406 um
wide and 254 um tall, an aspect of 1.6.

The outline follows from the synthesized netlist of RTL freeze after the scan swap, as ``make slice-floorplan`` sizes
it. The cells get 15% of growth for the clock tree, repair and the ECO, and with that growth they fill 52% of the core
area beside the SRAMs. The routed two-multiplier slice of an 8% allowance grew 8.6% from the scan netlist, and its taps
added 2.7% more, which left it at 53.6% (``make check-outline-slice``, run record *Closure round*); with 13% it grew
11.7% and its taps 2.4% more, which left it at 52.4% (run record *Third build*).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard-cell area
     - 29,726 instances after the scan swap, the 8 SRAMs aside, before taps and end caps
     - 4,242 um2
   * - Core area beside the SRAMs
     - 1.15 * 4,242 / 0.52
     - 9,381 um2
   * - SRAM area
     - 8 * 16.72 * 84 um
     - 11,236 um2
   * - Core height
     - two rows of 84 um and 1 um at each end, rounded up to 630 rows of 0.27 um
     - 170.100 um
   * - Core width
     - (11,236 + 9,381) / 170.1 = 121.21 um, rounded up to the 0.432 um grid
     - 121.392 um
   * - Die
     - core, 0.432 um at the west and east edges and 0.54 um at the north and south edges, on the 0.432 um and
       0.048 um grids
     - 122.256 x 171.192 um
   * - Die area
     - against the specification's 21,000 um2
     - 20,930 um2
   * - Aspect
     - 171.192 / 122.256
     - 1.40
   * - Utilization at the floorplan
     - 4,242 / (20,649 - 11,236)
     - 45%

The floorplan stage reports 3,959 flip-flops swapped for SDFH and a core area of 20,649 um2. The cells reach 52% of the
area beside the SRAMs once they have grown by 15%, so a slice that grows more in placement and repair goes over it.

The SRAMs are placed on the side away from the spine. Each face-to-face pair holds the two banks of one table, with the
macros' pin edges facing across a shared 9 um channel. The channel holds the bank mux, the read and write registers and
the hold buffers of both macros, about 200 um2 of cells (estimate), so the channels run at about 25% and the rest of
the logic at about 65% of its area. You can let the fold lanes spill into the channels. The fold, evaluation and
accumulate datapath fills the 36 um strip between the SRAMs and the pin edge.

The macro's Liberty gives 50 ps of hold at its inputs, 55 ps with the 10% derate of a typical-only model. With the 8 ps
hold uncertainty and about 38 ps of clock-to-output from the launching register at the fast corner (after the 5% early
derate), about 25 ps must be added. HB1xp67 gives about 13 ps at the fast corner, so each of the 138 inputs of a macro
needs two to three hold buffers, up to 3,300 cells a slice (estimate).

Pins and tracks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - Clock and reset
     - core_clk, rst_n
     - 2
   * - Load
     - ld_valid, ld_table[1:0], ld_addr[7:0], ld_data[127:0]
     - 139
   * - Round control
     - rc_valid, rc_op[1:0], rc_log_size[3:0], rc_challenge[30:0]
     - 38
   * - Output
     - pt_valid, pt_final, pt_data[127:0]
     - 130
   * - Test
     - test_mode, scan_en, scan_in[1:0], scan_out[1:0]
     - 6
   * - Total
     -
     - 315

rc_op 0 runs round 1, 1 a later round folded with rc_challenge = r_(j-1), 2 FOLD_LAST with r_(n-2), and 3 nothing. A
command is taken only while the slice is idle, and one pt_valid beat answers it. pt_data lanes 0 to 2 hold the slice's
S(0), S(2) and S(3), and lane 3 is 0; with pt_final set, lanes 0 to 3 hold the folded eq, A, B and C. ld_table and
ld_addr give the table and the word of bank 0 that ld_data fills.

In the slice's own frame the pins are at the north end of the east edge. That edge is vertical, so the pins are on M4,
which is horizontal in ASAP7 with a 48 nm pitch. Neighbouring pins stand at least four tracks (0.192 um) apart, which
leaves the top room to reach them, and the group gets 0.216 um a pin, 69 um of edge ending 2 um below the north end.
The 69 um offer 1,437 M4 tracks or 359 pin positions, of which the 315 pins use 88%.

Inside the slice, each bank pair exchanges about 270 wires with the datapath: a 128-bit read bus after the bank mux, a
128-bit write bus, the address and a few controls. The SRAMs obstruct only M1 to M4, so these buses cross them on M5
and M6. Over one 84 um row M6 offers 1,312 tracks for the two pairs' 540 wires (41%), and over the 84.9 um SRAM block
M5 offers 1,768 tracks.

Cluster floorplan
-----------------

Outline and slices
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - East-west
     - 2.16 um edge, 122.256 um slice, 60.048 um spine, 122.256 um slice, 2.16 um edge
     - 308.880 um
   * - North-south
     - 2.16 um edge, 171.192 um slice, 10.968 um channel, 171.192 um slice, 2.184 um edge
     - 357.696 um

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Pin group
   * - u_slice0
     - north-west
     - MX
     - south end of its east edge
   * - u_slice1
     - north-east
     - R180
     - south end of its west edge
   * - u_slice2
     - south-west
     - R0
     - north end of its east edge
   * - u_slice3
     - south-east
     - MY
     - north end of its west edge

Every pin group therefore faces the spine near the cluster's middle row. ``make top-floorplan`` sizes the die from the
slice's abstract. It asks for a 60 um spine, a 10.8 um channel and 2.16 um edges, and rounds the die up to the 0.432 um
grid and each slice's origin to the 0.048 um grid. The width is 2*122.256 + 60 + 2*2.16 = 308.832 um before rounding
and 308.880 um after it, which widens the spine to 60.048 um. The height is 2*171.192 + 10.8 + 2*2.16 = 357.504 um
before rounding and 357.696 um after it, and the channel between the two slices on each side comes to 10.968 um
against the specification's maximum of 12 um. The die is 110,485 um2 against the specification's 112,000 um2, with an
aspect of 1.16. These figures are derived from the floorplan script and the slice's outline, and ``make top-floorplan``
printed the same die on the two-multiplier slice of the fourth build (run record *Fourth build*).

The spine's width is set by the PLL. The PLL is 30 um wide along its pin edge and 36 um tall, so with its 10 um halo it
takes 50 x 56 um, and a 60 um spine leaves 5 um on either side. The top's 34,259 cells, 4,504 um2 at synthesis, fill
25% of the 18,300 um2 of spine left by the PLL and the mask store (31% at the second freeze), so the spine is sized by
the PLL and its buses and not by its cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North end of the spine
     - Stream pins and the net_clk side of the load and result FIFOs
   * - Middle of the spine
     - Job engine, sum, mask unit and store, final rounds, the core side of every FIFO, the registers that drive the
       slices
   * - West channel
     - Transcript wires and their port registers
   * - South end of the spine
     - PLL with its halo, clock mux and root of the core clock tree, register port, reset and scan pins

Cluster pins
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Tracks offered
   * - North, spine
     - ld_*, rs_*, net_clk, net_rst_n
     - 263
     - M7 938, M5 1,251
   * - West, channel
     - tr_poly_*, tr_chal_*
     - 132
     - M6 187, M4 250
   * - South, spine
     - reg_*, ref_clk, reg_clk, core_rst_n, reg_rst_n, test_mode, scan_en, scan_in[11:0], scan_out[11:0]
     - 103
     - M7 938 (allowed over the PLL), M5 beside the halo

At two tracks a pin every edge has room. The west channel is the tightest, at 132 pins in 218 positions (61%). The
transcript wires follow the same two layers along the channel to the spine, because the slices own M1 to M6 on either
side.

Routing across the spine
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's network crosses the cluster on M7 and reserves a third of its tracks. The top's floorplan places the M7
blockages in four bands, each a twelfth of the die width, two over each column of slices, where the slices route no
higher than M6. The spine therefore keeps every one of its 938 M7 tracks (60.048 um at 64 nm) for the top's vertical
buses. A band over the spine would leave those buses none.

.. list-table::
   :header-rows: 1

   * - Vertical bus
     - Wires
     - Runs between
   * - Load beats from the north FIFO
     - 128 and about 8 pointer and control wires
     - north end and middle
   * - Result beats to the north FIFO
     - 129 and about 8
     - middle and north end
   * - Load words to the slices' driving registers
     - 139
     - middle and each pin group
   * - Round control to the slices' driving registers
     - 38
     - middle and each pin group
   * - Slice outputs
     - 130 a slice
     - each pin group and the sum unit
   * - Register port
     - 73 and about 6
     - south end and middle
   * - Test
     - 26
     - south end and the chains

The worst cut crosses the spine beside the north slices' pin groups. It carries both stream buses, the load and round
control buses to the north pair and the north pair's outputs, about 136 + 137 + 139 + 38 + 260 + 10 = 720 wires, which
fill 77% of the spine's M7 tracks. M5 offers 1,251 more, of which about half are left by the spine's own cells
(estimate). Beside the PLL the halo blocks M1 to M5 over 50 of the 60 um, which leaves 208 M5 tracks and the 938 of M7.
Only the 103 south-edge wires and the PLL's own pass there, because the pin groups sit near the middle row.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core_clk period
     - 888.9 ps
   * - Setup uncertainty, including 12 ps of PLL jitter
     - 25 ps
   * - Usable for a one-cycle path
     - 863.9 ps
   * - Cell and wire delay at the 5% late derate
     - 822.8 ps
   * - Hold uncertainty
     - 8 ps

Slice ports
~~~~~~~~~~~

Every functional slice input is driven by a register in the top and taken by a register in the slice, and every
output leaves a register in the slice and is taken by a register in the top. The budgets split the usable 863.9 ps
between the levels, counted from the mean clock arrival at the slice's registers. The top keeps 480 ps, which covers
its register's clock-to-output (about 90 ps at the slow corner), up to 120 um of repeated wire (about 150 ps) and setup
(about 20 ps). The slice keeps 888.9 - 25 - 480 = 383.9 ps, about 366 ps after the derate, for an input buffer and its
port register, or for the register and an output buffer (about 120 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside the slice, max
     - Min
     - Left inside the slice
   * - rst_n, ld_*, rc_*
     - in
     - 0.48 ns
     - 0
     - 383.9 ps to the port register's setup
   * - pt_*
     - out
     - 0.48 ns
     - 0
     - 383.9 ps from the clock
   * - test_mode, scan_en, scan_in
     - in
     - 40% of the clock's period
     - 0
     - unregistered
   * - scan_out
     - out
     - 40% of the clock's period
     - 0
     - unregistered

The port registers are placed next to their pins and must meet the sign-off's skew bound against the slice's mean clock
arrival, because the budgets count from that mean. test_mode and scan_en are constant in each mode.

Accumulate and SRAM read
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice accumulates s0, s2 and s3 in a one-cycle loop. For canonical s and x, s + x >= p exactly when s + x + 1
reaches 2^31. The loop therefore forms s + x and s + x + 1 together, and bit 31 of the second selects it, whose low 31
bits are then the reduced sum. The loop is the register's clock-to-output (about 90 ps), a 32-bit add with both carries
(about 160 ps), a 2-to-1 mux (about 25 ps) and setup (about 20 ps), some 300 ps against 822.8 ps (estimate).

The SRAM's clock-to-output is 218 ps in its typical-only Liberty, or 240 ps with the 10% derate that sign-off applies.
With about 20 ps of wire in the channel and 20 ps of setup at the wrapper's read register the read takes about 280 ps,
which leaves more than 550 ps (estimate). Its input setup is 50 ps, or 55 ps derated.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - Period in shift
     - Logic
   * - core_clk
     - PLL output (9 x ref_clk) through the clock mux
     - 888.9 ps
     - 10 ns (ref_clk)
     - Slices, engine, sum, mask, final rounds, core side of every FIFO
   * - net_clk
     - port, north
     - 1.0 ns
     - 10 ns
     - Streams, transcript link, network side of every FIFO
   * - reg_clk
     - port, south
     - 4.0 ns
     - 10 ns
     - Register port, PLL control, reset controller
   * - ref_clk
     - port, south
     - 8.0 ns
     - 10 ns
     - PLL reference

core_clk is a generated clock at the PLL's CLKOUT, FBDIV times ref_clk (9 at reset). The clock mux (u_clock_mux) after
the PLL selects ref_clk when test_mode is 1, and the root of the core clock tree is at the mux in the south end of the
spine. test_mode is constant in each mode, so the mux needs no glitch-free switching. The PLL needs its divider stable
20 ns before its enable rises, and the PLL control raises EN_ACTIVE 8 reg_clk cycles (32 ns) after the last divider
change, which leaves 12 ns. Every PLL pin is timed against the project's Liberty of the PLL or has a written exception.

net_clk and reg_clk are asynchronous to core_clk and to each other. Data crosses in four asynchronous FIFOs with Gray
pointers (load, result, round polynomial and challenge), register commands cross in a four-phase handshake with held
data, and a few levels (core-down, LOCK) cross alone. Every synchronizer has two stages inside scu_sync, and every
crossing is bounded by a set_max_delay of one period of the faster clock, with set_false_path -hold. *Clocks, resets
and crossings* lists each crossing.

The load FIFO holds 8 words of 128 bits. The engine empties it faster than the stream fills it, so it only has to
cover the pointer round trip at one beat per net_clk cycle, which takes 7 entries (*Clocks, resets and crossings*,
Load FIFO depth).

Clock gating
~~~~~~~~~~~~

Every register of the top is clocked through at most one clock gate below its clock's root (the clock mux for core_clk,
the port for net_clk and reg_clk). Synthesis infers the gates. Each group of at least 16 registers on one clock and one
enable gets an ICGx1_ASAP7_75t_R, whose ENA takes the enable and whose SE is tied to test_mode, so every gate passes the
clock in shift. The final and mask units have no clock gates in their RTL. Their registers, the final unit's multiplier
among them, hold on the unit's enable, which synthesis folds into the enable of each gate below it, so no register has
two gates in series. No gate is placed above the clock mux or the slices' clock pins, and the slices keep their gate
(scu_clock_gate). These registers of the top stay ungated:

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - registers whose enable comes from an input port (Area of the top lists them)
     - A gate is clocked ahead of its registers by the delay of its tree, so the port's path into the enable would
       lose that time. The challenge FIFO's words take tr_chal_data straight from the port, so they are also the
       ``tr_`` port's input registers.
   * - groups of fewer than 16 registers on one enable
     - A small group saves few multiplexers, and each gate is one more branch for the tree to balance.
   * - synchronizer stages, the reset controller's capture chains and the core reset synchronizer
     - They sample every edge of their clock and have no enable.

After global placement, a gate whose registers span more than 40 um, or that clocks more than 64 registers, is split at
the median along the longer side of its registers' box, and each half is split again by the same rule. No split leaves
fewer than 8 registers, because a gate with one or two registers has no tree below it and would clock them early, so
each copy clocks 8 to 64 registers. Each copy takes the gate's clock, enable and test enable, and each gate and copy is
placed at the centre of its registers before legalization. Nothing goes into the PLL's halo.

A gate is clocked earlier than its registers by the delay of its tree, so an enable path has that much less time. The
placement stage therefore gives each gate's clock pin a latency of -70 ps and its output pin a latency of zero, so that
enable paths are judged before the tree exists and the registers behind the gate stay ideal. The estimate is set in
the placement script only, never in the committed SDC, because the tree stage reads the SDC again and must time the
built tree alone.

Release 1.5 puts a chain of ten BUFx12_ASAP7_75t_SL (about 21 ps each) ahead of the top's tree, so that the top's
registers are clocked level with the slices' registers. The gate stage makes the gated registers later, and the chain
is shortened by that delay where the measured offset to the slices calls for it. The tree stage then delays each
leaf that is early against the clock's gated registers (*Clocks, resets and crossings*, Clock gating). It must meet
these targets before hold repair:

.. list-table::
   :header-rows: 1

   * - Measure
     - Target
   * - each port register's latency against the mean latency of all registers of its clock, at SS, TT and FF
     - within 40 ps
   * - spread of the top's core_clk registers at SS
     - at most 60 ps
   * - offset of the top's mean core_clk latency to the slices' registers, at SS and FF
     - within 20 ps of release 1.5's offset (28.0 ps at SS and 21.2 ps at FF)
   * - hold buffers at the tree stage
     - at most 1,742, 10% more than release 1.5's 1,584

Sign-off allows a port register 5% of its clock's period or 30 ps from the clock's mean, whichever is larger, which
is 44.4 ps for core_clk, 50 ps for net_clk and 200 ps for reg_clk. The 40 ps target leaves room for routing. The
offset keeps the top's registers where release 1.5 put them against the slices' registers, because the slices' port
budgets assume level clocks, and a shift of the whole top would not show in the spread inside it. Release 1.5's
offsets come from ``make tree-report`` on release 1.5's tree stage database. Release 1.6 meets the first three
targets and misses the hold target (*Clocks, resets and crossings*, Clock gating).

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The MTBF of a two-stage synchronizer is e^(t_r/tau) / (T0 * f_clk * f_data). The kit gives no metastability data, so
the figures assume tau = 15 ps and T0 = 100 ps for a 7 nm flop at the slow corner (0.63 V, 100 C). The resolution time
t_r is the capturing period less the clock-to-output (about 90 ps) and setup (about 20 ps) of DFFHQNx1 at the slow
corner, and less the 25 ps of uncertainty. A Gray pointer changes one bit a write, so its data rate is the write rate.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Capturing clock
     - t_r
     - f_data
     - MTBF
   * - net_clk to core_clk, FIFO pointers
     - core_clk
     - 754 ps
     - 1 GHz
     - 1.9e6 years
   * - core_clk to net_clk, FIFO pointers
     - net_clk
     - 865 ps
     - 1.125 GHz
     - 3.1e9 years
   * - reg_clk to core_clk, command request
     - core_clk
     - 754 ps
     - 125 MHz
     - 1.5e7 years
   * - core_clk to reg_clk, acknowledge
     - reg_clk
     - 3,865 ps
     - 125 MHz
     - beyond 1e90 years

A chip has 64 net-to-core pointer synchronizers (four a cluster), so its MTBF is about 30,000 years. The figure is
sensitive to tau. At tau = 20 ps the net-to-core synchronizer falls to about 7 years, so the flop's tau at the slow
corner must be confirmed before tape-out. A third stage on the net-to-core pointers would then restore the margin, at
the cost of one cycle of the 8-cycle challenge path.

Resets
~~~~~~

Each reset input is asserted asynchronously and released synchronously inside the cluster. *Caserta-SCU interface*
(Resets) gives their effect at the ports, and *Clocks, resets and crossings* gives the sequence in each domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
     - Effect when asserted alone
   * - reg_rst_n
     - 4 reg_clk cycles (16 ns)
     - Register port, CFG, PLL_CTRL, ERR_DOWN, ERR_PLL, reset controller
     - Disables the PLL, so the core goes down and a job is aborted
   * - core_rst_n
     - 2 ns
     - Engine, slices, mask unit, core side of every FIFO
     - Aborts a job
   * - net_rst_n
     - 4 net_clk cycles (4 ns)
     - Network side of the link and of every FIFO
     - Empties every FIFO and aborts a job

The reset controller runs in reg_clk, which does not depend on the PLL. It captures core_rst_n low and LOCK low
asynchronously, takes EN_ACTIVE low from the PLL control's register (pll_en_q), and raises CORE_DOWN. Only the PLL's EN
pin takes EN_ACTIVE gated by reg_rst_n, which holds the PLL off from power-up, so reg_rst_n reaches the reset controller
and the register read data only through its synchronizer. The network side closes its ports within 3 net_clk cycles, and
the core's reset is asserted 4 reg_clk cycles (16 ns) after CORE_DOWN rises. The ports are therefore closed at least
13 ns before the core clears its FIFO pointers, so no stale beat can be offered and no load beat taken while the core is
in reset. CORE_DOWN stays set for at least 16 reg_clk cycles and clears 8 to 9 reg_clk cycles after the last cause has
ended (4 to bring the release through the capture chain and its synchronizer, then 4 quiet cycles). The core leaves
reset 4 core_clk cycles later with ABORTED set.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - SRAMs
     - 3 mW each, 24 mW a slice, 99 mW a cluster
   * - SRAM density over a slice
     - 24 mW / 0.0209 mm2 = 1.15 W/mm2
   * - Density the mesh is sized for
     - about 3 W/mm2 (0.33 W over the cluster)
   * - Current a VDD bump (50 um grid, 2,500 um2 each) at 3 W/mm2 and 0.7 V
     - 10.7 mA
   * - PLL
     - 6 mW on VDDPLL, 8.6 mA from two bumps

.. list-table::
   :header-rows: 1

   * - Supply
     - Part
     - Limit
     - At 0.7 V
   * - VDD and VSS
     - inside a slice
     - 1%
     - 7 mV
   * - VDD and VSS
     - from the bumps to the slice pins and top cells
     - 2%
     - 14 mV
   * - VDDPLL
     - from its two bumps to the PLL
     - 2%
     - 14 mV

The drops of the two levels add, so the split gives the specification's 3% across both. At 10.7 mA a bump, the path
from a bump to the farthest slice pin that it serves (about 35 um away) must stay below 1.3 ohm. VDDPLL must stay below
1.6 ohm from its two bumps, and it joins no other net. Each bump must be taken as source points on the M9 straps under
its 16 um pad, because one point a bump overstates the drop by about half.

Each slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The M5 straps join the SRAMs' M4
supply stripes where they cross them. The top adds M7 straps where it joins M6 to M8, an M8 and M9 mesh over the whole
cluster, and rails and straps in the spine. VDD and VSS bumps lie on a 50 um grid for each rail, the rails offset by
half a pitch.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk from the PLL, net_clk, reg_clk and ref_clk as above
   * - shift
     - 1
     - 1
     - every clock at 10 ns (100 MHz), core_clk taken from ref_clk

Scan is full, with mux-D scan flops (SDFH) and synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
Only the first stages of the synchronizers and the reset controller's eight DFFASRHQNx1 cells (its capture chains and
the core's reset synchronizer, which test_mode bypasses) are left off the chains. The slices' test ports are never
registered and run from the top's ports through buffers only, so that shift cannot load them from chain data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Logic
   * - scan_in and scan_out [7:0]
     - core_clk
     - two a slice, slice s on bits 2s and 2s + 1
   * - [9:8]
     - core_clk
     - top core logic
   * - [10]
     - net_clk
     - network side
   * - [11]
     - reg_clk
     - register port, PLL control and reset controller

A chain never mixes clocks. Clock gates are ICG cells, inserted by synthesis or behind scu_clock_gate, with their test
enable tied to test_mode. SLVT cells may make up at most 32% of the cells of each level.

RTL freeze
----------

The RTL was first frozen at the revision that first routed both levels, and it was frozen again at commit a6c5288.
The top was frozen a third time for release 1.3, to recover its area (Area of the top, below), and its RTL changes
again in release 1.6, which gates the clocks of its registers for the same reason. The slice is unchanged since the
second freeze. Later RTL changes need a reason from a report, a review or a failing test. The
counts are those of ``make slice-synth`` and ``make top-synth`` on the frozen RTL, in Yosys's count, which includes
the macros. The outlines are those derived above.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cell area at synthesis
     - Outline
   * - scu_slice
     - 29,726 (35,710 at the first freeze)
     - 3,953 um2, or 4,242 um2 after the scan swap
     - 122.256 x 171.192 um die (20,930 um2), 121.392 x 170.100 um core, aspect 1.40
   * - scu_top
     - 26,424 with the clock gates of release 1.6 (34,368 in release 1.5, 34,340 with the version field of release 1.4,
       34,259 at the third freeze, 44,556 at the second, 49,889 at the first)
     - 4,504 um2 at the third freeze, the slices aside (5,675 um2 at the second freeze)
     - 308.880 x 357.696 um die (110,485 um2), slices 10.968 um apart, spine 60.048 um

.. list-table::
   :header-rows: 1

   * - Change since the first freeze
     - Reason
   * - Two multipliers a slice instead of three
     - The three-multiplier slice synthesized to 35,710 cells against the estimate of 27,000, and the requirements
       take two when trial synthesis runs large.
   * - Sixteen copies of the read bank register drive the word multiplexers' selects
     - The routed three-multiplier slice missed setup on paths from the one register that drove all 512 selects
       (*Routing, ECO and sign-off*).
   * - The reset controller and the PLL_CTRL read data take the EN_ACTIVE register (pll_en_q)
     - The crossings check reported reg_rst_n reaching the reset controller and the read data through the enable
       that is gated for the PLL, without a synchronizer.
   * - The load FIFO holds 8 entries instead of 16
     - The pointer round trip needs 7 (*Clocks, resets and crossings*, Load FIFO depth), and the 8 dropped entries
       were 1,024 flip-flops.
   * - Synthesis ties each constant bit to a tie cell of its own (a flow change)
     - The slice's constant pt_data bits shared one tie cell and read as shorted ports in the top's LVS.
   * - The slice outline allows 13% of cell growth instead of 8% (a flow change)
     - The routed two-multiplier slice grew 8.6% and, with its taps, filled 53.6% of the area beside the SRAMs
       against the specification's 52% (Slice floorplan, Outline).
   * - The result, round polynomial and challenge FIFOs hold 2 entries instead of 4
     - Neither transcript FIFO holds more than one word, and a job has two result beats (Area of the top). Saves
       2,928 cells.
   * - The final, mask and sum units add on a compound adder (scu_modadd_compound)
     - Each scu_modadd formed a + b and a + b - p on two carry chains. One prefix network gives a + b and
       a + b + 1, and the carry out of the second selects. Saves 2,838 cells.
   * - The four slices share one load word, address and table register
     - Each slice registers its load ports in every cycle and uses them only behind its own ld_valid. Saves 1,639
       cells.
   * - The final unit's multiplier forms sixteen radix-4 Booth rows, each reduced with 2^31 = 1 (scu_modmul_booth)
     - The 62-bit tree and adder of scu_modmul were the largest block of the top. Saves 235 cells, and 1,756 more in
       the multiplier with the next row.
   * - Top synthesis maps without ABC's SOP balancing (a flow change)
     - The balancing keeps 62-bit adders shallow, and the top has none left. Saves 2,888 cells.
   * - ID's version field (bits 7 to 0) comes from eight revision cells (scu_revision_bit), and both levels carry
       spare cells (a flow change), for release 1.4
     - Release 1.3 could take no fix without new base layers, because it had no spare cell and its version was
       folded into logic. The version's read path costs 81 cells (34,340 against 34,259), and the spares are placed
       after synthesis (Spare cells and ECOs).
   * - The final and mask units hold their registers on their unit enable in place of their own clock gates, and
       synthesis gates the clock of each group of 16 or more registers on one clock and one enable, for release 1.6
     - The top synthesized to 34,368 cells in release 1.5, over the project's 27,000, mostly because of the hold
       multiplexers of its registers with an enable. Saves 7,944 cells in the flat count of ``make top-synth``
       (26,424 against 34,368, Area of the top), not in that of ``make top-units``.

The savings are those of ``make top-units``, a synthesis of the same RTL in which every unit, FIFO and arithmetic
block keeps its hierarchy, run before and after each change in the order of the table. ``make top-units`` keeps more modules than the split of
the second freeze, so its count of release 1.2's RTL is 47,924 against 46,588 there. Its cell count is 11% over the
flat count, because nothing is merged or removed across the units' boundaries.

Area of the top
~~~~~~~~~~~~~~~

The requirements estimate the top at 18,000 cells. The locked size limit is twice that (36,000 cells, of which
sign-off's size check allows 1.5 times), and the project holds the top to 1.5 times the estimate, 27,000 cells, on
its pending list. At the second freeze the top synthesized to 44,556 cells. The breakdown below, from ``make top-units`` on that RTL,
showed where they went. Registers counts flip-flops and enabled those that hold their value behind an enable. The
FIFO column is the four crossing FIFOs' storage, pointers and reads, and arithmetic counts the multiplier and every
modular adder, subtractor and reducer. Other is the rest: register hold multiplexers, operand selection, the output
inverters of the QN-only flip-flops, control and the buffers of synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, second freeze
     - Registers (enabled)
     - FIFO
     - Arithmetic
     - Other
     - Cells, release 1.3
   * - u_final
     - 16,498
     - 1,725 (1,086)
     -
     - 8,361
     - 8,137
     - 12,825
   * - u_link
     - 13,630
     - 2,741 (2,665)
     - 11,012
     -
     - 2,618
     - 10,027
   * - u_mask
     - 7,722
     - 951 (923)
     -
     - 2,408
     - 5,314
     - 6,776
   * - u_engine
     - 5,332
     - 822 (805)
     -
     - 1,505
     - 3,827
     - 3,509
   * - u_sum
     - 3,838
     - 379 (377)
     -
     - 1,806
     - 2,032
     - 3,386
   * - u_reg_if, u_reset_ctrl and scu_top itself
     - 904
     - 219 (161)
     -
     -
     - 904
     - 873
   * - Total
     - 47,924
     - 6,837 (6,017)
     - 11,012
     - 14,080
     - 22,832
     - 37,396

At release 1.3 the registers are 5,735, of which 5,089 have an enable, and the FIFOs take 7,413 cells and the
arithmetic 9,009. In the flat netlist (``make top-synth``, 34,259 cells) 5,696 cells are flip-flops, 2 are the
units' clock gates, 2,621 inverters and 2,879 buffers. The scan swap at the floorplan turns every flip-flop into an
SDFHx1 of 0.3645 um2 in place of 0.2916 um2, which adds 415 um2 (9% of the cell area).

The smallest each unit could be follows from its function:

* The load FIFO's 8 words of 128 bits are set by the pointer round trip at one beat a net_clk cycle (*Clocks, resets
  and crossings*, Load FIFO depth). Its 1,054 flip-flops are most of the 7,413 cells of the four FIFOs, out of the
  link's 10,027.
* The round polynomial and challenge streams carry one word a round. A challenge is taken only while one is owed,
  and the next round polynomial only follows that challenge, so neither transcript FIFO holds more than one word. The
  result stream carries two beats a job, which the result FIFO's two entries hold. One entry would carry the
  transcript's traffic, but scu_async_fifo needs at least one address bit, and two entries cost 128 flip-flops more.
* The final rounds need at once both pairs of every table (even and odd, 16 words of 31 bits), the differences of
  each pair (delta, 8 words), the three operand bases and offsets, the operand registers of the multiplier and the
  accumulators. The differences could be formed again at each use, for 248 flip-flops and four adders' selection.
* The mask unit holds this round's and the next round's coefficients (8 words), the evaluation and Horner registers
  and the P and T sums, all needed across a round.
* The round sum needs one round's four partial sums of three points and the mask term (12 words). Its six adders
  could be three, for two more steps a round.
* The engine holds one load word for all four slices, the job's counters and the challenge.
* No logic is duplicated across units. The mask unit's Horner steps run on the final unit's multiplier, and the four
  modular reducers of the engine serve both load kinds.

At release 1.3 the top stood at 34,259 cells, 1.9 times the estimate and over the project's 27,000, and release 1.5
brought it to 34,368 with the version field and LOCK_LOST. What sets it is storage: 5,696 flip-flops, 2,621
inverters, most of them on the flip-flops' outputs (the kit's scan flip-flops have QN only), and the hold multiplexers
of the 5,089 registers with an enable. Only clock gates would remove the multiplexers, and gating them took 8,390
cells off in the second attempt below, on the RTL of its time. Four attempts were made, each on the RTL of its time:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells (make top-synth)
     - Result
   * - The changes in the table above
     - 34,259
     - Kept. The final unit (12,825 cells in the kept-hierarchy synthesis), the link (10,027) and the mask unit
       (6,776) set the size, mostly by their registers with an enable.
   * - The above with an AND-OR read of the FIFO words, and with synthesis gating the clock of every group of eight
       or more registers on one enable (73 gates, test enable on test_mode)
     - 25,209
     - Not kept. The clock tree stage spread core_clk's latency from 280 to 855 ps, with two levels of gating in
       the final and mask units, inserted 3,940 hold buffers and ended at -104.6 ps of setup; global routing read
       -114.4 ps before its repair (run record of release 1.3). The tree builder does not balance 70 gated branches.
   * - Flip-flops mapped with the inversion on D instead of on QN, on the gated RTL of the time
     - 28,956 against 28,957
     - Not kept. The inverters move to the D side, where synthesis absorbs no more of them.
   * - Release 1.6: the final and mask units without their own gates, and synthesis gating the clock of each group
       of 16 or more registers on one clock and one enable, except registers whose enable comes from an input port
       (66 gates, test enable on test_mode)
     - 26,424 against 34,368
     - Kept. One level of gates, and a tree that is balanced leaf by leaf (Clocks, Clock gating).

Three smaller variants were measured and dropped. An AND-OR select of the final unit's operands gave 29,291 cells
against 28,957. The slices' load ports driven straight from the engine's load word gave 28,133 against 28,000, since
the word then drives the slices and the mask unit and its buffers cost more than the register. An AND-OR read of the
crossing FIFOs' words saved 660 cells (33,599 against 34,259), but Yosys then widened the load FIFO's memory to words
of two entries, so its flip-flops took the names of other bits (memory[0][128] and up held entry 1), and sign-off's
comparison of the final netlist with the RTL failed on 256 registers. The FIFOs read by index, as before.

The fourth attempt removes both causes of the second one's failure. The final and mask units' own gates sat above the
inferred ones, so they are gone, and each unit's registers hold on the unit's enable instead, which then becomes part of
the enable of each inferred gate below it. The tree builder left the gated branches unbalanced, so the tree stage now
balances the leaves (Clocks, Clock gating). The estimate was about 26,720 cells, the second attempt's 8,390 taken off
34,368 and about 740 added for the port registers that stay ungated. ``make top-synth`` on commit 4dfa087 maps the top
to 26,424 cells. Synthesis gates 4,933 registers behind 66 ICGx1_ASAP7_75t_R and lists each group with its enable in its
report, ``build/scu_top/clock_gates.txt`` (written by ``scripts/clock_gates.py``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates
     - Registers
   * - core_clk
     - 55
     - 3,487
   * - core_clk, in the final unit's multiplier
     - 1
     - 310
   * - net_clk
     - 9
     - 1,117
   * - reg_clk
     - 1
     - 19
   * - Total
     - 66
     - 4,933

The multiplier is mapped as a kept module, so synthesis flattens each kept module that holds a gate before it ties
each gate's SE to test_mode, and it stops if any gate has another test enable. Groups of fewer than 16 registers keep
their multiplexer. Had synthesis ended over 27,000, groups down to eight registers would have been gated next. 338
registers with an enable keep their multiplexer because their enable comes from an input port (Clocks, Clock
gating):

.. list-table::
   :header-rows: 1

   * - Registers
     - Ports in the enable
     - Count
   * - load stage register and load window logic (``u_link.u_load``)
     - ld_valid, net_rst_n
     - 141
   * - result output registers
     - rs_ready, net_rst_n
     - 129
   * - challenge FIFO (``u_link.u_transcript.u_chal_fifo``)
     - tr_chal_valid, net_rst_n
     - 67
   * - ``u_link.u_transcript.poly_valid_q``
     - tr_poly_ready, net_rst_n
     - 1

Sign-off's design, bench, coverage, mutants, size, equiv, structure and crossings checks passed on the gated RTL.
Its rtl check compares the RTL with the final netlist, so it is judged on the new layout. The layout's figures
against release 1.5 (placed cells, hold buffers, latency spread, setup and hold at sign-off, and the top's own power
at TT on the workload) are in the run record *Release 1.6*.

The workload stays at 5,537 core cycles (FIGURE sumcheck_cycles), in the bench check on the gated RTL as well, since no
change touches the schedule. The top's timing on the netlist of release 1.3 is given in the run record of release 1.3.

The first full pass called for one RTL change. The four-state simulation found the PLL enable unknown for the first
10.7 ns of power-up, because the enable register is reset only after the register reset's synchronizer, so the enable
was gated by reg_rst_n. Since the second freeze only the PLL's EN pin takes that gated copy (Resets). The network-side
port paths that missed by 39.1 ps at placement met timing once the clock tree was built, so they keep no edge register
stage.

Spare cells and ECOs
--------------------

Both levels carry spare cells, and the top's version field is set in the metal layers, so that a functional fix can
be made later without new base layers. Such a fix is an ECO. The frozen design's RTL and scripts stay as they are,
so that make still rebuilds the base database, and the ECO is a script on that database with its RTL and test
change as a patch that make applies to a copy. Revision B, release 1.4.1's ECO of the top, was the first (below).

Spare groups
~~~~~~~~~~~~

A spare group holds the same cells everywhere, so that an ECO finds every kind near any logic.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - In a group
     - Connection in the base
   * - scan flip-flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - D, SI, SE and CLK tied low, QN open
   * - NAND2
     - NAND2x1_ASAP7_75t_L
     - 3
     - inputs tied low, output open
   * - NOR2
     - NOR2x1_ASAP7_75t_L
     - 3
     - inputs tied low, output open
   * - inverter
     - INVx2_ASAP7_75t_L
     - 3
     - input tied low, output open
   * - buffer
     - BUFx2_ASAP7_75t_L
     - 2
     - input tied low, output open
   * - AOI22
     - AOI22x1_ASAP7_75t_L
     - 1
     - inputs tied low, output open
   * - tie-low
     - TIELOx1_ASAP7_75t_L
     - 1
     - drives every input of the group (29 pins)
   * - tie-high
     - TIEHIx1_ASAP7_75t_L
     - 1
     - open, a constant one for an ECO

A group is 14 logic cells and two ties. Its cells are named ``spare_RR_CC_KINDn`` (``spare_03_01_nand2`` is the third
NAND2 of the group in grid row 3 and column 1), its ties ``spare_RR_CC_low`` and ``spare_RR_CC_high``, and the tie net ``spare_RR_CC_low_net``,
so that an ECO script finds them by query.

The groups stand on a square grid over the standard-cell area, 13 um apart in the slice and 20 um at the top. The
grid's first column lies half a pitch inside the core, and its first row is the core's second row, so that the top's
register port, which lies in the rows south of the PLL's halo, has groups beside it. A point takes a group when the
group's 4.5 x 0.54 um box lies at least 4 um from every macro and outside every placement blockage, which keeps it out
of the SRAM and partition halos and out of the PLL's 10 um halo.

The grid leaves some logic out of reach, because its box does not fit the slice's two 9 um channels between the SRAM
columns, the top's channels between the slices or the strips between the PLL's halo and the slices. Every logic cell
that lies more than 24 um (Manhattan) from a grid group's centre after global placement therefore gets a reach group
near it. A reach group holds the same 16 cells on three rows, 2.54 um wide, and stands on rows that the flow has already
cut 2 um clear of every macro and outside every blockage. Starting from the southmost cell left out, the flow takes
the legal place within reach of that cell that reaches the most cells left out, until every cell is reached or has no
legal place. The cells left then get groups on five rows, 1.57 um wide, in the same way, which fit the 2.5 um strips
beside the PLL's halo, and the stage's log names any cell that is still out of reach. At the top, a point every 2 um
along every seventh row counts as a cell too (SPARE_ROWS), because the global route stage later buffers long wires in
the channels between the slices, where placement puts little logic. The 6 um between 24 um and the 30 um that an ECO
may need covers the moves of legalization and the cells that later stages add. A reach group is named after the grid
point nearest it, or the next free column of that grid row. The run records give the counts of both kinds of group at
each level, each well over the 1% of the level's placed cells that the spares must make.

The groups are placed in the global placement stage, after the chains are stitched, and detailed placement legalizes
them with the rest. The logic cells, the ties and the tie nets are set dont_touch, which the database keeps, so that
placement repair, the clock tree stage and the ECO rounds neither remove nor resize them. The spare flip-flops are not
dont_touch, because the tree builder stops on a dont_touch flip-flop (ODB-0370). Their clock pins are on the tie net,
so the tree builder never takes them as sinks, and with constant inputs and an open output they lie on no path that
repair could change. No spare flip-flop has a clock in the base, because a clock would add about 50 sinks a level to
the trees for no function. The floorplan check counts the spares on every placed database (check spares), and the
flow check accepts a spare flip-flop's clock pin as unclocked only while it is on its own group's tie net.

Version field
~~~~~~~~~~~~~

Bits 7 to 0 of ID come from eight revision cells (``u_reg_if.g_version[i].u_bit``, module scu_revision_bit). Each holds
a tie-high cell (``u_high``) and a tie-low cell (``u_low``), both kept through synthesis and the flow, and only the one
that the bit's value selects drives the read data. The global placement stage places each bit's two cells side by side
on the free legal sites nearest the connected cell (within five rows and 40 sites), clear of fixed cells, spares and
blockages, and fixes them (FIRM). A metal revision of a bit then moves its loads from one tie output to the other over
a few micrometers. Releases 1.5 and 1.6 read 0x5343_5503, after 0x5343_5501 up to release 1.4 and 0x5343_5502 in
revision B.

The open cell's output is a net of one pin, so the router gives it no access and may run held M2 over every track
across it. In release 1.5 six held nets crossed bit 0's open tie-low pin, and an ECO that moved the bit could not reach
it (*Design review*, C9). The open cell therefore owns an M2 obstruction over its output, inside the cell. It keeps one
M2 spacing from the rails and from the east edge, and two from the west edge, where the connected twin's pin lies, so
that the neighbours' pin access stays as it was. The obstruction stays in the final database until an ECO connects
the cell.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO of the top connects free spares and revision cells on the base's final database and routes only the
nets whose connections change, on V1 to M4. Every cell, its placement, the ports, V4 and M5 to M9 stay as they are,
and so does every blockage except the reserved M2 of a revision cell that the ECO connects. You describe the ECO
with four files, given to make as variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - File
   * - ``ECO_CONNECT``
     - connect script, OpenROAD Tcl sourced on the base's final database
   * - ``ECO_PATCH``
     - RTL and testbench change, applied with ``patch -p1`` to a copy of ``rtl/`` and ``tb/``
   * - ``ECO_TESTS``
     - testbench runs of the ECO's sign-off, one line of plusargs each, in place of the base's list
   * - ``ECO_AVOID``
     - optional, places that new wiring keeps off, one ``LAYER X Y [HALF]`` a line in micrometres
   * - ``ECO``
     - build folder (default ``build/eco``)

The ECO starts from the final files of ``build/scu_top`` and ``build/scu_slice`` (``TOP`` and ``SLICE``). The ECO
targets read those files and never build them, and each target fails with the name of the file that is missing.
Build the base first from the commit that you revise, because the checkout may hold RTL that already carries the
change, and a base stage would then rebuild the top from it.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-src``
     - copies the RTL and the testbench, applies the patch and writes the design description for sign-off
       (``design.json``) with the ECO's testbench runs
   * - ``make eco-synth``
     - synthesizes the patched copy as the top is synthesized, the netlist that sign-off's equivalence check compares
       the ECO with
   * - ``make eco-route``
     - runs the connect script, routes the touched nets, runs the rule check and the compare (below)
   * - ``make eco-final``
     - extracts and times the ECO at SS and FF and writes its final database, DEF, netlist and SPEF
   * - ``make eco-gds``
     - writes the GDS with the slice's GDS
   * - ``make eco-compare``
     - compares the final DEF with the base's on the held layers and cells
   * - ``make eco-proof``
     - proves the next state of every register and output that the ECO reaches against the patched RTL
   * - ``make eco``
     - all of the above except the synthesis and the picture
   * - ``make eco-picture``
     - draws the touched nets in the rule check's window, new wiring against the base's

For example, ``make eco ECO=build/scu_top_revd ECO_CONNECT=eco/revd_connect.tcl ECO_PATCH=eco/revd.patch
ECO_TESTS=eco/revd_tests.txt`` builds an ECO named revision D.

Connect script
^^^^^^^^^^^^^^

The connect script finds every object by query and creates, removes, moves and resizes no cell. A spare is free
while every input is on its group's tie net (``spare_RR_CC_low_net``), and ``make top-check`` (check spares) counts the
free spares of a database. The script writes the nets whose connections change to ``$::env(ECO_TOUCHED_NETS)``, one a
line: ``NET`` routes the net again whole, ``extend NET`` keeps its wiring and joins its new pins to it, and ``cut NET
INST/PIN`` removes the wiring that served that pin alone. For each spare flip-flop that builds an RTL register it
prints ``eco: register RTL_NAME is INSTANCE``, which the register proof reads.

Follow these rules, because sign-off pairs the ECO's cells and nets with the RTL and with the base:

* Let every spare flip-flop store its next state, as synthesis builds a register, and give its value a net named
  after the RTL register through an inverter after QN. The equivalence check pairs flip-flops by their stored state,
  and the rtl check pairs registers by name.
* Give each new flip-flop the clock leaf and scan enable net of the nearest flip-flop of its clock domain, and stitch
  it into that domain's chain at the nearest link. The scan shift test then expects the longer chain.
* Keep every spare's instance name. The frozen check counts a renamed cell as removed and added.
* Leave each group's tie-high open, and build the logic from gates whose inputs all carry signals. A tie cell that
  gains its first connection counts as an added cell.
* Repair a hold miss with spare buffers in series, which is the only delay that a metal-only change has.

Routing
^^^^^^^

``scripts/eco_route.py`` runs the connect script on the base's final database, removes the reserved M2 of each
revision cell that a touched net reaches, and routes the touched nets in a scratch session, from a DEF in which every
other net is held as special wiring, so that the router cannot move it.
It then splices the new wiring into the edited database. A touched net whose base wiring lies on M4 and below is
routed again whole. A net whose wiring or port reaches V4 or above keeps its base wiring, its lost pins are cut back
on M4 and below, and its new pins join the old wiring through new branches on M2 to M4. Every register port pin is
on M5, so a port net can be given a new driver only by cutting its old driver's branch below V4. Each touched pin is
reached through the via that it had before where there is one.

No M1 wire is drawn, but a pin that the ECO connects for the first time (the output of a spare gate) gets a VIA12,
whose landing pad is an M1 shape. M1 therefore changes by those landing pads alone. New wiring keeps one spacing off
every layer blockage, and nothing new is drawn over the PLL or its 10 um halo on M1 to M5.

The scratch session's router checks no corner spacing against held wiring. The route step therefore reads the
spliced database with the detailed router's rule check (``check_drc``) over the new wiring's window, 2 um around it,
and the base's database over the same window, and it fails on any marker that the base does not have there. The
window is kept in the route's work folder, and ``scripts/eco_route.py check BASE ECO --work FOLDER`` runs the check
alone. Where the check or sign-off's routing check finds a corner, name it in the avoid list and route again.

Compare
^^^^^^^

``scripts/eco_compare.py`` compares the ECO's DEF with the base's and fails on any of these changes:

* a cell added, removed, moved or resized, or a change of the die, rows, tracks, ports or blockages, except the
  removal of a cell's reserved M2 where a touched net now reaches the cell
* a shape added or removed on V4 or above, or on M1 where it changes the M1 mask (a landing pad inside its pin
  leaves the mask as it was)
* a new shape over the PLL or its halo on M1 to M5
* a changed net that the connect script did not list, a held net rerouted, or wiring removed from an extended net
  or beyond the stub of a cut pin
* a touched net left open, or touched wiring on a pin or wire of another net

The route step runs it on the routed DEF, and ``make eco-compare`` runs it again on the final DEF.

Register proof
^^^^^^^^^^^^^^

``scripts/eco_proof.py`` finds the cells whose connections differ between the base's final netlist and the ECO's,
follows them through combinational logic to the registers, output ports and macro inputs that they reach, and adds
the spare flip-flops that the connect script names. It reads the patched RTL with read_slang and the netlist on the
kit's typical Liberty as functional models, cuts every flip-flop into a state input and its next state, clock, set and
reset, pairs the state inputs by name (the spares by the connect script's log), and proves each point with Yosys's
miter and SAT in functional mode (scan_en and test_mode at 0). An RTL register that the netlist lacks, because
synthesis found it constant, is held at its value only after SAT shows that its next state keeps that value.

Each point reads PROVED, DIFFERS or ERROR. The proof fails on a difference, an input of a cone without a partner, an
undecided proof, a missing file, and an ECO that reaches nothing. Note that it compares only what the ECO reaches: a
register that the patch changes and the connect script leaves alone is not compared there, and sign-off's
equivalence check of the ECO's configuration finds it. Scan paths are not proved either; the scan shift test covers
them.

Sign-off of an ECO
^^^^^^^^^^^^^^^^^^

Each ECO has its own sign-off configuration, ``signoff/scu_top_NAME.toml``. It includes the top's locked limits and
common settings, takes ``design.json`` and the synthesis of ``make eco-synth`` as its design and netlist, and the
ECO's final database and GDS as its layout. Its [frozen] table starts from the base's final database and keeps
base_layers, placement, ports, pins, pin_order and outline, with V4 and M5 to M9 in its layers list. M1 is held by
the compare instead, because each new VIA12's landing pad is an M1 shape of its net, which sign-off counts as a change.
Its goals are no cell added, removed, resized or moved, and a largest number of rerouted nets that the ECO states.
The project's checks run on the ECO's files through their variables: ``make check-pll ODB=...``, ``make flat-timing
FLAT=... FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=...``, ``make scan-shift-top SCAN_TOP_NETLIST=...`` with the chain
lengths that the ECO gives, and the four-state simulation on its design description.

Test ECO
^^^^^^^^

The checks above are shown failing on bad inputs made from a test ECO on the base, in ``tests/cases/eco_version_*``.
It sets ID's version field to 0x04 (ID 0x5343_5504). Bits 0 and 1 move their loads to their tie-low cells, whose
reserved M2 the ECO opens, and bit 2 takes a spare inverter of its present tie-low, so that the ECO connects a spare
gate for the first time. It also adds the register ``u_reg_if.lock_steady`` (lock_seen && lock_seen_q) on one spare
flip-flop, with a spare NOR of the two registers' QN outputs and a spare inverter after its own QN, and STATUS.LOCK
reads it. Its patch makes the same change in the RTL and sets the testbench's ID, its run list adds +test=lock_lost,
and its avoid list (``tests/cases/eco_version_avoid.txt``) keeps the scan enable's new branch off one M2 corner. It
needs a base whose version field is 0x03.
Each test builds the test ECO in ``build/eco_fixture`` (``ECO_FIXTURE``) when it is missing or its inputs changed,
shows the check passing on it, and then fails the check on the bad copies:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``make test-eco-route-check``
     - an M3 rectangle of a touched net 9 nm east of a held M3 wire inside the check window (the spacing is 18 nm)
     - a new marker at the rectangle
   * - ``make test-eco-compare``
     - the first M5 segment of a net that the ECO did not touch, moved by 80 nm
     - shapes changed on held layers
   * -
     - a copy of a spare tie-high beside itself
     - cells added
   * -
     - the final DEF without the reserved M2 of a revision cell that the ECO leaves open
     - blockages added or removed
   * - ``make test-eco-proof``
     - bit 2's spare inverter on the tie-high
     - DIFFERS at ``reg_rdata[2]``
   * -
     - bit 1's load on bit 2's tie-high
     - DIFFERS at ``reg_rdata[1]``
   * -
     - the clock pin of ``reg_rdata[2]``'s flip-flop on a leaf of net_clk's tree
     - DIFFERS at ``reg_rdata[2]``
   * -
     - the spare flip-flop of ``u_reg_if.lock_steady`` fed its own QN
     - DIFFERS at that flip-flop

``make test-eco`` runs all three. A bad copy that passes, fails for another reason or fails with an error fails the
test.

Revision B
~~~~~~~~~~

Revision B was release 1.4.1's metal-only ECO of the top. It set ID to 0x5343_5502 and added STATUS bit 20
(LOCK_LOST) from 27 spare gates and 3 spare flip-flops, and it rerouted 65 nets on V1 to M4 (run record *Release
1.4.1*). Its patch, connect script, avoid list and sign-off configuration are in release 1.4.1's commit, and you build
and sign it off from that commit (``make revb``, ``signoff run signoff/scu_top_revb.toml``). Since release 1.5 its
function is part of the base RTL, which reads ID 0x5343_5503, and both levels' layouts are rebuilt with it, so main
builds no revision B.

Sign-off
--------

The project is signed off by the installed ``signoff`` command, with one configuration a level (scu_slice and scu_top),
each of which includes that level's locked limits. Only SIGNOFF PASS counts. The project also needs Yosys with its
built-in slang reader, OpenROAD, KLayout and Icarus Verilog. Its own short scripts cover the scan shift simulation
through every chain, the four-state simulation after reset, flat timing across both levels, the PLL rules, and each
target that the command does not measure.
