Design review
=============

The plan of Caserta-SCU was reviewed before any design work. Concrete cases were worked through it step by step (areas
and pin counts against the floorplan, timing budgets across levels and corners, the clock and power plans, and the
design's own hazards), and its budgets were recomputed. The table keeps each fault that could be shown, with its failing
case, its severity, the fix taken into the specification, and the testbench run or check that covers it. A high
severity means a wrong result, a hang or a design that cannot be built, and medium means a missed limit or a broken
mode. Testbench runs are named by their +test argument. Later work that changes the architecture is reviewed the same
way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With MULTIPLIERS = 2, the pairs alone take 512*3 + 511*7 = 5,113 cycles at n = 12, over the 4,200-cycle limit,
       which holds only for three multipliers.
     - medium
     - The limit is 4,200 cycles with three multipliers and 5,750 with two, and it changes together with the
       parameter.
     - +test=workload (FIGURE sumcheck_cycles against the goal), and the synthesis run record that sets MULTIPLIERS
   * - R2
     - The kit's model of fakeram_256x128 ORs a write into the old word and drives X while disabled. Round 3 folds into
       bank 0 over the loaded table, and the next repetition's load ORs onto folded data, so simulation goes wrong from
       round 4 and in the second repetition.
     - high
     - Plain-overwrite models of both SRAM macros, used in every simulation of the RTL and of the netlists. Since
       release 1.3 they also give an unknown word after every cycle without a read (X in Icarus, a seeded random word
       in Verilator), so that no design can rely on a held output.
     - +test=repetitions and +test=workload on the RTL and on both netlists, and tests/sram_model_test.sh
   * - R3
     - At n = 8, a mask layout that depends on n puts repetition 1 at words 16 to 31, while the reader takes
       24*q + 2*(j-1). Repetitions 1 to 4 use the wrong mask, and a repetition of 5 to 7 wraps onto repetition 0.
     - medium
     - LOAD_MASK names its repetition and always takes 12 beats into words 24*q to 24*q + 23. A repetition above 4, or
       a LOG_SIZE outside 4 to 12, is refused with ERR_CONFIG.
     - +test=repetitions (five repetitions at n = 8 and a refused repetition 5)
   * - R4
     - ABORT or core_rst_n at load beat 1,000 leaves that beat held by the host, and the next LOAD_TABLES shifts every
       table by one beat. A challenge held at the abort becomes the next job's r_1.
     - high
     - Every abort cause sets STATUS.ABORTED. While it is set, ld_ready and tr_chal_ready stay low and the host may
       withdraw a held beat. CLEAR is accepted only with nothing offered and every FIFO empty.
     - +test=abort (ABORT and each reset mid-load and mid-round, then a full job checked against the model)
   * - R5
     - With the PLL disabled mid-job, core_clk stops, so a core reset taken from LOCK in core_clk never happens. The
       core resumes its round against FIFOs that the network side has flushed and sends stale words as round
       polynomials. A short LOCK drop can be seen by one domain and missed by the other.
     - high
     - A reset controller in reg_clk captures LOCK low, EN_ACTIVE low or core_rst_n low asynchronously and holds
       CORE_DOWN for at least 16 reg_clk cycles. CORE_DOWN asserts the core's reset synchronizer asynchronously and
       reaches the network side. A FIFO side leaves its flush only after it has seen the other side's reset, and
       PLL_CTRL writes are refused during a load or job.
     - +test=pll_loss, +test=reset_alone, +test=reset_minimum, and the four-state simulation after reset
   * - R6
     - Registered slice test ports break shift. test_mode, scan_en and scan_in pass through scan flops that load chain
       data, so the slice's scan enable and clock-gate test enables follow chain data and chains 0 to 7 are corrupted.
     - medium
     - The slice's test ports are never registered and run from the top's ports through buffers only.
     - The scan shift simulation through every chain on the final netlist
   * - R7
     - A 120 x 160 um slice cannot hold its SRAMs. Standing SRAMs fit only one high there (two need 168 um), and eight
       in a row need 134 um and their channels, more than the 120 um width.
     - high
     - Two rows of four standing SRAMs in face-to-face pairs, in a slice of about 114 x 170 um with the buses crossing
       the SRAMs on M5 and M6, derived in the specification (Slice floorplan).
     - The first slice floorplan and placement run, with the floorplan check in CI (utilization, aspect, channels)
   * - R8
     - With one source point a bump, the top's 2% share cannot close. The SRAMs alone draw about 1.24 W/mm2 over a
       slice, and with the logic 2 W/mm2 or more, which reads 2.7% to 3.4% at the top alone on a 50 um bump grid.
     - high
     - Each bump is taken as source points on the M9 straps under its 16 um pad, and the M8 and M9 mesh is sized for
       about 3 W/mm2. VDDPLL keeps its own 2% check.
     - The IR drop check of sign-off at both levels in the first full run
   * - R9
     - ABORT arrives while a round polynomial is offered, and the host then takes it and offers the challenge. If the
       owed answer were dropped only when ABORTED clears, a host that had withdrawn the challenge would lose the next
       job's r_1 and the job would hang. If ABORTED could clear before the polynomial is taken, it would appear as the
       next job's first, and a stalled result beat would precede the next job's results.
     - high
     - CLEAR is accepted only when nothing is offered on tr_poly or rs and every FIFO is empty. tr_chal_ready stays low
       while ABORTED is set, the host withdraws a held challenge before CLEAR, and the next job starts with no
       challenge owed.
     - +test=abort (ABORT with a round polynomial offered, CLEAR refused until it is taken, then a full job)
   * - R10
     - With no job running, the host clears EN in PLL_CTRL and core_clk stops. A following CTRL write crosses to an
       engine without a clock, so reg_ack never rises and the port cannot take the PLL_CTRL write that would restart
       the PLL. A divider at which the PLL never locks, or a LOCK loss during an access, hangs the port the same way.
     - high
     - While CORE_DOWN is set, the register port completes every access in reg_clk and refuses core commands with
       ERR_DOWN. A command already crossing when the core goes down completes with ERR_DOWN, and both handshake sides
       restart from idle. Every access completes within 24 reg_clk cycles.
     - +test=pll_loss (a CTRL write with the PLL disabled, and a LOCK loss during an access)
   * - R11
     - The result FIFO is empty with both pointers at 3 when CORE_DOWN rises. A core reset asserted at once clears the
       write pointer at the next core_clk edge, and a net_clk edge that sees the new pointer but not yet CORE_DOWN
       offers a stale entry on rs. tr_poly has the same fault, and load beats are taken for two or three cycles while
       the core is in reset. Zero-delay simulation does not show it.
     - high
     - The network side closes its ports within 3 net_clk cycles of CORE_DOWN, and the core's reset is asserted 4
       reg_clk cycles (16 ns) later, so the ports are closed at least 13 ns before any core pointer is cleared.
     - +test=reset_minimum (a core reset in each cycle of a transfer), and the timing sign-off of the bound on the
       CORE_DOWN crossing
   * - R12
     - During LOAD_TABLES the host holds a stalled load beat and reg_rst_n alone is pulsed. The PLL stops, the core is
       reset and the load is lost. If ABORTED were left clear, the host would have no leave to withdraw its beat, the
       next load would take it first and every later entry would shift by four, a wrong proof without an error.
     - high
     - reg_rst_n is an abort cause and ABORTED resets to 1, so after every reset, power-up included, the host
       withdraws a held beat and writes CLEAR before its first load.
     - +test=reset_alone (reg_rst_n alone during a load with a held beat, then CLEAR and a full job)

The area recovery of release 1.3 (specification, RTL freeze) was reviewed the same way, against its RTL and against
ordinary operation, aborts, resets, scan, the PLL's loss of lock and the budgets. No high or medium fault was
found. The rows below keep the cases that called for a change or a test.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - Job k ends with rs_ready held low, so beat 0 is offered and beat 1 is stored. Job k+1 then fills the
       two-entry result FIFO, and its last beat must wait for room. With four entries this state was never reached,
       and the top testbench stalls rs within one job only.
     - low
     - None in the RTL: the final unit pushes a beat only while core_rs_ready is set, and DONE follows the last push.
       The engine's BUSY and DONE in this state, and an abort while it lasts, are not simulated.
     - tests/result_fifo_full_test.sh (the result link with its FIFO, and a copy that overwrites a full FIFO, which
       it rejects)
   * - R14
     - The specification gave the top's cell limit as 27,000, where the locked limit is 36,000 with sign-off's ratio
       of 1.5 on top. 27,000 is the project's own bar, 1.5 times the requirements' estimate.
     - low
     - The specification states both figures apart (RTL freeze, Area of the top).
     - the pending list, cells_limit
   * - R15
     - Every change was first checked on the RTL alone, while the synthesis changes rewire registers and the adder
       and multiplier are new structures.
     - low
     - The netlists are judged by sign-off's gate-level simulation, equivalence and crossings checks and by the scan
       shift simulation of every chain in the release run. The compound adder is proved equal to the common adder and
       subtractor, and the Booth multiplier is compared with the common multiplier on corner and random pairs.
     - signoff gatesim, equiv, rtl, crossings; make scan-shift-top; tests/modadd_proof.sh; tests/modmul_booth_test.sh
   * - R16
     - One load register now serves the load ports of all four slices, on both sides of the spine, where each slice
       had its own.
     - low
     - Each slice registers its load ports in every cycle, so only the wire and the port-register skew change. They
       are held by sign-off's port and skew checks at the top.
     - signoff slack, clocks; make flat-timing

The spare cells, the version field and revision B were reviewed the same way before revision B was built. The cases
tried without a fault were spares through every flow step (all 416 spares of the slice kept, unresized and dont_touch
through placement, the clock tree with 1,166 hold buffers and global routing), the gate list of revision B (every input
combination against the RTL's next state), a PLL_CTRL write that clears EN or changes FBDIV, reg_rst_n with either
synchronizer resolving first, a loss of lock in the cycle of a write that drops EN_ACTIVE, CLEAR while ABORTED is set,
hold on wire-only links between reg_clk flip-flops (12.4 to 18.3 ps at FF), and the 1% amount at both levels. The revision B
targets and files named below are those of release 1.4.1's commit, from which revision B is built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Every new connection to a pin needs a VIA12, whose landing pad is an M1 shape, so an ECO that connects the
       open output of a spare gate cannot leave M1 exactly as it was.
     - high
     - No M1 wire is drawn, and M1 changes only by the VIA12 landing pads at the pins that the ECO connects, each
       inside its pin's metal, so the M1 mask is unchanged. The [frozen] layers hold V4 to M9, and the ECO's compare
       holds the M1 mask.
     - scripts/eco_compare.py in make revb-route (340 pads, mask unchanged), and signoff frozen at scu_top_revb
   * - S2
     - Every reg_clk leaf net uses M5 to M7, and the ``reg_rdata[20]`` port pin lies on M5 with a VIA45, so those
       nets cannot be routed again on V1 to M4.
     - high
     - Those nets keep their base wiring. The tie cell's branch of the port net is cut back on M4 and below, and new
       pins join the old wiring through new branches on M2 to M4.
     - make revb-route (scripts/eco_compare.py), signoff frozen at scu_top_revb
   * - S3
     - The locked top testbench expects ID 0x5343_5501 and rejects STATUS bit 20, and it forces a loss of lock while
       EN_ACTIVE is high, which sets LOCK_LOST in revision B.
     - high
     - Revision B's testbench is a patched copy that expects 0x5343_5502, defines bit 20 and models LOCK_LOST. The
       locked testbench runs unchanged on the base.
     - signoff bench at scu_top_revb, and at scu_top on the base
   * - S4
     - ``reg_rdata[6]`` now comes from a revision cell through its read data register, so it is no longer a constant
       output, and an allowance that matches no finding fails the structure check.
     - high
     - ``reg_rdata[6]`` is dropped from the constant outputs of both configurations.
     - signoff structure at scu_top and scu_top_revb
   * - S5
     - At a 20 um pitch the grid's first three rows fall in the PLL's halo, so the nearest groups lay 65 to 70 um
       from the register port's registers in the rows south of the halo, and every ECO net took the side channels.
     - medium
     - The grid starts at the core's second row, which puts groups in the rows beside the register port.
     - make top-check (check spares) and the ECO's report of the spares it takes
   * - S6
     - After a write that clears EN without changing FBDIV, EN_ACTIVE stays low only until the next PLL_CTRL write
       is taken, 6 cycles at the earliest, not 8.
     - low
     - The specification gives both cases. The fall is still seen while EN_ACTIVE is low.
     - revision B testbench (PLL_CTRL writes that drop EN)
   * - S7
     - The plan's group count, naming example, box width and net count did not match the design (44 groups at the
       top, 28 new and 17 source nets).
     - low
     - The figures are taken from the runs.
     - the global placement log (spares:) and the ECO log (nets change connections)
   * - S8
     - The spare flip-flops of revision B keep their spare names and their QN nets carried the inverse of the RTL
       registers under revb_* names, so sign-off's rtl check paired none of the three registers and failed on 1,030
       others. Naming those QN nets after the registers fails too, because the name is then false in polarity.
     - medium
     - Each spare flip-flop stores its next state as synthesis builds it, and an inverter after QN gives
       lock_seen_q and lock_lost their value on a net named after the RTL register; an inverter drives the
       ``reg_rdata[20]`` port. Storing the inverse, so that QN carries the name, fails the equivalence check, which
       pairs flip-flops by their stored state.
     - signoff rtl and equiv at scu_top_revb, and make revb-proof
   * - S9
     - Two AOI22s took a group's tie-high on an input that the logic does not need. A tie cell that gains its first
       connection counts as an added cell in sign-off's frozen check (cells_added 2 against a goal of 0).
     - medium
     - lock_lost's next state is formed with NOR2s and the read value with NAND2s, so no gate takes a tie-high and
       both stay free for the next ECO.
     - signoff goals (cells_added) at scu_top_revb
   * - S10
     - Revision B's testbench cannot place a loss of lock in the cycle of an accepted CLEAR, so a copy in which the
       CLEAR wins passes it, although the specification says that such a loss sets LOCK_LOST.
     - high
     - A formal property of the patched register interface is proved by k-induction. The bench's miss stays listed.
     - make revb-lock-proof, and make test-revb-lock-proof on the copy in which CLEAR wins
   * - S11
     - The spare check counts groups and cells but not their distance from the logic. At the top the grid covers the
       spine only, and logic in the west channel lies up to 138 um from the nearest spare; in the slice, logic in the
       channels between the SRAM columns lies up to 88 um from one.
     - medium
     - None in this base, since a metal-only release cannot add spares. The figures stand in the integration guide
       (Revisions and ECOs, Spare reach) as a limit for the next all-layer revision.
     - make spare-reach, and make test-spare-reach
   * - S12
     - The picture of revision B's ECO drew new wiring and the held M6 and M7 of the touched nets in one colour, so
       held wiring over the PLL's halo could be taken for new wiring in the halo.
     - low
     - New and held wiring are drawn in different colours, with the halo marked, and the drawing script counts the
       new shapes over the halo.
     - make revb-picture (runs/scu_top_revb_eco.png)
   * - S13
     - The ECO's detailed router holds the other nets as special wiring and checks no corner spacing against them,
       so eight M3 and M2 corners between new and held wiring were found only by sign-off's routing and drc checks,
       one or two a run, and each cost a further sign-off run.
     - medium
     - ``make revb-route`` runs the detailed router's rule check over the new wiring's window of the spliced
       database and of the base, and fails on a marker that the base does not have there. Found corners stay in
       ``eco/revb_avoid.txt``. The rule check reads 11 markers in the base's window that sign-off does not find, so
       it judges only the ECO's changes.
     - make revb-route, and make test-revb-route-check on the ECO routed without the last avoided corner

Release 1.5 takes revision B's function into the base and rebuilds both levels' layouts with spares in reach of all
logic. Its findings are these.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The base testbench expected ID 0x5343_5501 and rejected STATUS bit 20, so it failed on the RTL with LOCK_LOST,
       and sign-off's bench check takes at most 12 runs, which the lock_lost and revision runs would exceed.
     - high
     - The top testbench takes revision B's checks and expects 0x5343_5503. The lock_lost and revision runs replace
       backpressure and reset_alone at seed 2 in the bench list, and those two run as an extra bench in coverage and
       mutants.
     - signoff bench, coverage and mutants at scu_top
   * - C2
     - The testbench cannot place a loss of lock in the cycle of an accepted CLEAR, so a copy of the register interface
       in which the CLEAR wins passes every run.
     - high
     - A property of the base RTL's register interface is proved by k-induction, with a cover of the case. The
       testbench's miss stays listed.
     - make lock-proof, and make test-lock-proof on the copy in which CLEAR wins
   * - C3
     - The spare grid's box does not fit the slice's two SRAM channels or the top's channels and the strips beside the
       PLL's halo, so logic there lay up to 88 um (slice) and 138 um (top) from a free spare.
     - medium
     - Reach groups of the same 16 cells on three rows (five in the PLL's strips) are placed wherever logic lies more
       than 24 um from a group after global placement.
     - make spare-reach on both final databases
   * - C4
     - The first top build with reach groups still left 143 cells beyond 30 um, most of them wire buffers that the
       global route stage added in the west channel after the spares were placed, and 9 in the PLL's strips, where no
       three-row group fits.
     - medium
     - The top also counts every 2 um of its rows as logic to reach (SPARE_ROWS), and groups on five rows, 1.57 um
       wide, take the strips.
     - make spare-reach on the top's final database
   * - C5
     - The bad inputs of the ECO checks (rule check, compare, register proof) were made from revision B's database,
       which main no longer builds.
     - medium
     - A test ECO on the base (version field 0x03 to 0x05, one bit through a spare inverter) gives the good case and
       the bad copies of each check.
     - make eco-checks (eco-fixture and test-eco) in make project-checks
   * - C6
     - A bare check_drc over a whole routed database reads about 200 markers at each level, although every detailed
       route ended clean and sign-off's routing and drc checks pass.
     - low
     - None needed. Each marker lies within 40 nm of an edge of the checker's tiles and moves with them, and the
       merged shapes near each break no rule of the technology LEF. Sign-off's routing check leaves these markers out.
     - make route-markers, and the run record *Release 1.5* (Router markers)
   * - C7
     - The reference model, which is locked, still gives ID 0x5343_5501 and has no LOCK_LOST.
     - low
     - None. The testbench checks ID and STATUS itself and takes from the model only the round results, which LOCK_LOST
       does not change.
     - signoff bench at scu_top
   * - C8
     - The result FIFO testbench still counts STATUS bits without bit 20, so a run in which LOCK_LOST were set would
       fail it for the wrong reason.
     - low
     - None. That testbench forces no loss of lock.
     - signoff coverage and mutants at scu_top (extra bench)
   * - C9
     - With the version field set to 0x04, the test ECO moves version bit 0 to its tie-low cell, and the ECO router
       left an M2 short against a held net at that cell's pin. The open tie cell's output is a net of one pin, so
       the base's router gave it no pin access and ran held M2 over every track across it (six held nets over bit
       0's tie-low L pin in release 1.5).
     - medium
     - From release 1.6 each bit's tie pair is placed side by side on free legal sites and fixed (FIRM), and the open
       cell owns an M2 obstruction over its output. The ECO's edit step removes the obstruction of each cell that a
       touched net reaches, and the ECO compare allows no other change of blockages. The test ECO sets 0x04 again.
     - make eco-checks, run on the release 1.6 base, with the bad input bad_blockage (a final DEF missing the reserved
       M2 of a cell that the ECO leaves open), and the run record *Release 1.5* (Sign-off) for the short at 0x04

The plan of release 1.6's clock gating (specification, Clocks, Clock gating) was reviewed once before design work.
G1 to G4 are that review's findings, and G5 to G7 were found while the design was built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - About 1,088 of the roughly 1,520 net_clk registers (the load and challenge FIFO words) would be gated while the
       port registers stay ungated, so a port register sits about 0.72 of the gated branch's extra delay from its
       clock's mean. An ICGx1 alone is 88 ps at SS into 11.5 fF, so any extra delay over 69 ps fails net_clk's 50 ps
       allowance (44.4 ps for core_clk). The only tree target was core_clk's spread at SS.
     - high
     - Every clock is balanced. The tree stage delays each early leaf to its clock's gated mean, and each port
       register must lie within 40 ps of its clock's mean latency at SS, TT and FF.
     - make tree-report at the tree stage (all port registers within 14.0 ps of its clock's mean at SS, TT and
       FF), and sign-off's clocks check at both levels, run on the release 1.6 base
   * - G2
     - Release 1.5's ten-buffer delay chain (210 ps) puts the top's tree level with the slices' registers. A gate
       stage makes every top register later by the gated branch's delay (33 to 88 ps for the gate alone at SS), and
       the slices' port budgets assume level clocks, so u_sum's 372 part registers and the slices' 710 input bits
       lose that time. The 60 ps spread inside the top cannot show it.
     - medium
     - The top's mean core_clk latency stays within 20 ps of release 1.5's offset to the slices' registers at SS and
       FF, and the chain is shortened where the offset calls for it. The first gated tree put the top 24.2 ps (SS)
       and 15.5 ps (FF) after the slices' registers, against release 1.5's 28.0 ps and 21.2 ps, because the root tree
       over the gates is shallower, so the chain keeps its ten buffers.
     - the tree report's offset (+0.7 ps at SS and -3.2 ps at FF against release 1.5), and flat timing across both
       levels at SS and FF and make handoff-compare, run on the release 1.6 base
   * - G3
     - A negative latency on a gate's clock pin propagates to every register behind it in OpenSTA. The estimate then
       does not tighten an enable launched by a gated register (u_final.control[0] starts release 1.5's worst placed
       path), makes paths from gated registers to the slices and ports optimistic, and could survive into the tree
       stage, where flow/cts.tcl reads the SDC a second time.
     - medium
     - The estimate (-70 ps) sits on the gate's clock pin with zero on its output pin, in the placement script only,
       never in the committed SDC.
     - the placement stage's report of the worst enable path (+34.0 ps) and the worst path into a gated register
       (+75.2 ps), and the tree stage's timing after the SDC is read again
   * - G4
     - The challenge FIFO's words take tr_chal_data straight from the port, so they are the ``tr_`` port's input
       registers as well as FIFO words. Gating them would put tr_chal_valid (500 ps input delay) and the port enable
       that the raw reset gates on the enable of a gate that is clocked early, with 64 port registers on their own
       branch.
     - low
     - Registers whose enable comes from an input port stay ungated. Synthesis finds them by the ports in the
       enable's logic (338 registers, the challenge FIFO's 67 among them).
     - the synthesis report's list of gated groups (clock_gates.txt), and sign-off's sdc and clocks checks (port
       budgets and port-register skew), run on the release 1.6 base
   * - G5
     - Removing the hold multiplexers shortened the register-to-register paths into the gated words, which the
       multiplexer had padded. Hold repair at the tree stage inserted 2,806 buffers against release 1.5's 1,584, over
       the target of 1,742 (the load FIFO words 791 against 163, the final unit's odd, even and delta 431 against 148).
     - medium
     - None yet. The miss is written down and stays open.
     - the tree stage's hold repair count, and sign-off's hold timing, run on the release 1.6 base
   * - G6
     - The final unit's multiplier is mapped as a kept module, which has no test_mode port. Its inferred gate (310
       registers) would keep the SE tied low that synthesis gives every gate at first, so in shift those registers
       would be clocked only while the unit's enable is high, and their chain would lose its data.
     - medium
     - Synthesis flattens each kept module that holds a gate before it ties each gate's SE to test_mode, and it
       stops if a gate's SE is on any other net.
     - make top-synth on commit 4dfa087 (66 gates, 66 with SE on test_mode), and the scan shift simulation through
       all 12 chains, run on the release 1.6 base
   * - G7
     - The ECO proof's next-state comparison reads a register's D pin alone. On the gated base, the version and
       STATUS bits of reg_rdata sit behind the gate reg_rdata.clock_gate, whose enable the proof leaves out, so their
       clock pins are undriven in its cone and 4 of the test ECO's 6 points are not decided.
     - medium
     - None yet: the proof must read each gate's enable as its registers' enable, as sign-off's equiv does. Open.
     - make eco-checks on the release 1.6 base (eco-proof: 2 proved, 4 not decided)
