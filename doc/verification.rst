Verification
============

The cluster is verified at its ports by one self-checking testbench, scu_top_tb, which drives scu_top (instance dut)
with the three clocks, the three resets, the two streams, the transcript link and the register port. Every value that
the cluster returns is compared with a bit-exact reference model of the job, and every protocol rule of the interface
specification (Caserta-SCU interface) is checked by the testbench in every cycle. The testbench does not look inside
dut. The only internal control it uses is the PLL model's ``scu_pll_sim_pkg::force_unlock``, which takes LOCK away.

Reference model
---------------

model/scu_model.py (Python 3.11, standard library only) computes a job exactly as the specification states it (Jobs,
Round polynomial, Results): raw 32-bit inputs reduced modulo p on entry, the folds, the round sums at 0, 2 and 3, the
mask term M_j(t), G(r) and the masked claim. It also holds the register-level rules (class Registers): which command
is accepted in which state, which error bit a refusal sets, and what an abort, a core reset or reg_rst_n does to
STATUS, CFG and PLL_CTRL.

The model checks itself as a verifier would. For every job it also computes the value at 1 of each round polynomial
and confirms that g_1(0) + g_1(1) equals the claimed sum over the hypercube of the masked function, that
g_j(0) + g_j(1) = g_(j-1)(r_(j-1)) and that g_n(r_n) is the masked claim. The final evaluations are checked against a
direct multilinear extension. The model also counts the core cycles that a slice spends on pairs at the
specification's rates (slice_pair_cycles): with MULTIPLIERS = 2, 3 cycles a pair in round 1 and 7 in rounds 2 to
n - 2, or 512*3 + 511*7 = 5,113 cycles at n = 12 (3,579 with three multipliers). tests/test_model.py holds
hand-computed cases (one round with n = 1, two mask rounds with n = 2), the pair cycles and the rules above. Run
it with ``python3 -m pytest tests/test_model.py``, or with ``python3 tests/test_model.py`` where pytest is not
installed.

Cases
-----

tests/gen_cases.py runs the model and writes the testbench's inputs and expected values into tests/cases/ as
``$readmemh`` files. Each file starts with a comment line naming its generator and seeds. The seeds are fixed (2024 for
the masks, 1000 plus the job index for each job), so you regenerate identical files with ``python3
tests/gen_cases.py``. About 5% of all inputs are edge values (0, 1, p - 1, p, p + 1, 2^31, 2^32 - 1), and some
challenges are p or 2^32 - 1, so reduction on entry is exercised. The cases do not depend on MULTIPLIERS. After the
change to two multipliers the generator was run again, and every file came out identical.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - jobs.hex
     - One line a job: q in bits 10:8, n in bits 3:0
   * - masks.hex
     - 12 mask beats for each repetition 0 to 4, in load order
   * - tables.hex
     - 2^n load beats a job (eq, A, B, C), jobs one after another
   * - challenges.hex
     - 12 raw challenges a job (rounds above n are 0)
   * - polys.hex
     - 12 expected tr_poly beats a job (96 bits)
   * - results.hex
     - 2 expected rs beats a job (128 bits)

.. list-table::
   :header-rows: 1

   * - Job
     - n
     - q
     - Used by
   * - 0
     - 12
     - 0
     - workload
   * - 1 to 5
     - 8
     - 0 to 4
     - repetitions
   * - 6, 7
     - 12
     - 1, 2
     - repetitions
   * - 8
     - 4
     - 3
     - repetitions, abort, reset_minimum
   * - 9
     - 8
     - 2
     - backpressure, reset_alone, abort
   * - 10
     - 4
     - 0
     - reset_alone, reset_minimum, pll_loss, conflicts, abort_timing, lock_lost, revision
   * - 11
     - 6
     - 1
     - reset_alone, reset_minimum, pll_loss, conflicts, abort_timing, lock_lost
   * - 12
     - 5
     - 4
     - backpressure, conflicts
   * - 13
     - 7
     - 0
     - backpressure, abort
   * - 14
     - 10
     - 3
     - reset_alone, abort
   * - 15
     - 9
     - 1
     - abort

Testbench
---------

tb/scu_top_tb.sv runs ref_clk at 125 MHz, net_clk at 1 GHz and reg_clk at 250 MHz, with the phases of net_clk and
reg_clk drawn from the seed. The core clock comes from the PLL model at ref_clk times FBDIV. Inputs change 100 ps
(network side) or 500 ps (register port) after the clock edge, and outputs are sampled at the edge. Causes of abort are
applied at arbitrary times, 13 ps off any edge, so that a reset never meets a clock edge in the same time step.

One process owns the network side. In every net_clk cycle it takes load beats from a queue, offers challenges, drives
tr_poly_ready and rs_ready, compares every round polynomial and result beat with the expected files, and answers each
taken round polynomial with its challenge. Stalls are set per run: idle cycles and long gaps on ld_valid, random and
long low periods of tr_poly_ready and rs_ready, and late challenges. Register accesses, register-level operations
(command, STATUS polling, expected reads) and job steps (loads, START, recovery) each run in their own service process
and are called through short tasks. Verilator inlines a task at every call site, and without the service processes the
testbench takes about an hour to compile.

The testbench keeps its own view of the link. It is open in normal operation. An abort cause makes it aborting and,
after a margin, closed, until CLEAR is accepted. The margin covers the time in which the specification lets beats still
move while the abort travels to the network side:

.. list-table::
   :header-rows: 1

   * - Cause
     - Link closed from
     - Reason
   * - ABORT
     - 6 ns after reg_ack
     - reg_rdata already shows ABORTED, and the network side learns of it through a synchronizer
   * - core_rst_n, LOCK loss, EN_ACTIVE low
     - 16 ns after the cause
     - CORE_DOWN rises in reg_clk and the network side closes within 3 net_clk cycles, and the core's own reset
       follows 16 ns after CORE_DOWN
   * - reg_rst_n
     - 28 ns after the cause
     - reg_rst_n must first drop EN_ACTIVE through the register port's reset
   * - net_rst_n
     - 50 ps after the cause
     - the network side is itself in reset

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule (interface specification)
   * - Every tr_poly and rs beat equals the model's, in order, with rs_last on the second result beat only
     - Round polynomial, Results
   * - tr_poly_valid and rs_valid with their data are held until taken, except while net_rst_n is low
     - Streams
   * - While net_rst_n is low, ld_ready, tr_chal_ready, rs_valid and tr_poly_valid are low
     - Resets
   * - While the link is closed, ld_ready and tr_chal_ready are low and no new tr_poly or rs beat is offered (the one
       already offered stays)
     - Abort, Resets
   * - While open, ld_ready is high only with load beats owed, tr_chal_ready only with a taken and unanswered round
       polynomial, a round polynomial is offered only after the previous one was answered, and result beats only after
       the last challenge
     - Streams, Jobs
   * - reg_ack rises only while reg_req is high, within 24 reg_clk cycles of reg_req, falls within 24 cycles of
       reg_req falling, and is low while reg_rst_n is low
     - Register port, Resets
   * - Every STATUS value has undefined bits clear, and bits 15 to 0 read as ABORTED alone while CORE_DOWN is set
     - STATUS
   * - An accepted command sets no new error bit, and a refused one sets exactly its own (ERR_CONFIG ahead of ERR_STATE)
     - CTRL
   * - ABORT leaves ABORTED without BUSY, START leaves BUSY without TABLES_LOADED or DONE, an accepted load clears DONE,
       CLEAR clears ABORTED and every error bit
     - CTRL, STATUS
   * - After every abort, STATUS shows ABORTED alone among the job bits and MASK_LOADED as expected (cleared by a core
       reset, kept otherwise), and CLEAR is accepted once offered beats are taken
     - Abort
   * - Reset values of ID, CFG, PLL_CTRL and STATUS after power-up and reg_rst_n
     - Registers, Resets
   * - LOCK_LOST is set after a forced loss of lock with EN_ACTIVE high and kept until an accepted CLEAR or reg_rst_n,
       and a PLL_CTRL write that drops EN_ACTIVE never sets it (+test=lock_lost, +test=revision)
     - STATUS
   * - A watchdog (400 us of simulated time, +watchdog_ns=N) and a time limit on every wait
     - Register port (24-cycle bound), and no hang anywhere

Runs
~~~~

Each run is selected with +test=NAME, and +seed=N changes the phases of the clocks, the stalls and the points at which
resets and aborts strike. A run ends with BENCH PASS, or with BENCH FAIL lines and a count. Times are the simulator's
wall time on the RTL (Verilator 5.046, one thread, with the options of sign-off's bench check), measured with the
testbench of commit af9d0fb on the RTL of commit a6c5288. The times of +test=lock_lost and +test=revision come from
the bench check of ``signoff run signoff/scu_top.toml --only lock,design,bench -j 6 --out build/vh_top_bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
     - Time
   * - +test=workload
     - One repetition at n = 12 with no back-pressure, each challenge offered in the net_clk cycle after its round
       polynomial is taken. Prints FIGURE sumcheck_cycles (core cycles of 0.8889 ns from the acknowledgment of the
       START write to the last result beat) and FIGURE workload_start_ns and workload_end_ns for the power window.
       It also prints each round's pairs a slice, their cycles at the schedule's rate and the core cycles to the
       round polynomial (from the START acknowledgment for round 1, else from the edge that took the last
       challenge), and fails a round 2 or later that takes fewer cycles than its pairs. Round 1 is not held to
       its pairs, because the slices start before the START write is acknowledged.
     - Throughput, R1, R2
     - 0.5 s
   * - +test=repetitions
     - Repetitions 5 to 7 refused with ERR_CONFIG (LOAD_MASK and START), the five masks loaded once in the order 2, 0,
       4, 1, 3, then five repetitions at n = 8, two at n = 12 and one at n = 4, tables reloaded for each
     - R2, R3
     - 1.1 s
   * - +test=backpressure +seed=1, and +seed=2 in the extra bench
     - A job at n = 8 with random stalls, then one at n = 5 with tr_poly_ready low for 700 cycles and rs_ready low for
       the whole job and 2,500 cycles more, then one at n = 7 with long gaps and late challenges
     - Back-pressure row of Cases where requests meet
     - 0.7 s each
   * - +test=reset_alone +seed=1, and +seed=2 in the extra bench
     - core_rst_n, net_rst_n and reg_rst_n, each alone, once in mid-load (a beat held) and once mid-round (a challenge
       offered after it), each followed by a STATUS read in the first reg_clk cycle after the reset, recovery and a
       full job. Then reg_rst_n alone at its minimum length during a table load with a held beat, which must leave
       ABORTED set, and a full job.
     - Resets, R4, R5, R12
     - 0.6 and 0.7 s
   * - +test=reset_minimum +seed=1, +seed=2
     - Six random sets of causes (core_rst_n, net_rst_n, reg_rst_n, LOCK loss) at their minimum lengths, together or
       staggered, at a random point of a load or job. Then each of the three resets in every reg_clk cycle of a CTRL
       write, in every net_clk cycle after a load handshake, and in every net_clk cycle of the last two rounds and the
       results (the two seeds take alternate cycles, each with a random phase). Then core_rst_n with a result beat
       stalled, and in every third cycle after the last challenge. Two full jobs end the run.
     - Resets, R5, R11
     - 5.5 and 5.3 s
   * - +test=abort
     - ABORT mid-load (a beat held), START refused after it, ABORT mid-round, two full jobs. Then ABORT with a round
       polynomial offered: it must stay offered, CLEAR is refused until it is taken, its answer is not taken, and the
       next job's first challenge works.
     - Abort, R4, R9
     - 0.7 s
   * - +test=pll_loss
     - PLL_CTRL write refused during a job. PLL disabled while idle, with CTRL writes (CLEAR, LOAD_MASK, START, ABORT)
       completing with ERR_DOWN and CFG, ID and STATUS working, ERR_DOWN held until CLEAR. FBDIV 0 (never locks) and
       FBDIV 8 with a full job at 1 GHz. LOCK loss mid-round, a LOCK drop of 1.5 ns while idle, and a LOCK loss in
       each of the first eight reg_clk cycles of a CTRL write, each completed within 24 cycles.
     - R5, R10
     - 0.6 s
   * - +test=conflicts
     - Every row of Cases where requests meet: the register map, undefined command codes, ABORT while idle,
       configuration ahead of state, load beats with no load command (kept and used as the first beat of the next
       load), commands, PLL_CTRL and CFG writes during a stalled load and during a job, START without tables or without
       a mask, an early challenge, a missing challenge (WAITING), a second challenge for the same round, CLEAR refused
       with a result beat offered, an unchanged PLL_CTRL write, and ABORT together with core_rst_n
     - Cases where requests meet, R9
     - 0.4 s
   * - +test=abort_timing
     - An unaborted job at n = 6 gives the time of each round polynomial's offer after the START access. Then 18
       jobs are hit by a net_rst_n of 4 ns, 10 to 15 ns (in 1 ns steps) before round 2, 3 or 4 is offered, and 12 by
       ABORT, 12 to 24 ns (in reg_clk steps) before the same rounds. Each is recovered, the next job is checked from
       its first round, and two full jobs end the run.
     - Abort (no beat of an aborted job reaches a later one)
     - 0.9 s
   * - +test=lock_lost
     - A forced loss of lock in round 3 of a job at n = 6, with its round polynomial offered. LOCK_LOST must show from
       the second STATUS read on and stay set across reads of the other registers, a CFG write, a CLEAR refused with
       ERR_DOWN while the core is down, a CLEAR refused with ERR_STATE while the round polynomial is still offered, and
       a refused START. An accepted CLEAR clears it, checked by a STATUS read started in the first cycle that the port
       allows. A loss while idle sets it, an ABORT keeps it and reg_rst_n at its minimum length clears it. A loss of
       4.5 to 8 ns sets it, and one of 1.5 ns may or may not, but must read the same twice.
     - STATUS (LOCK_LOST), R5
     - 0.3 s
   * - +test=revision
     - ID after a write to ID, while the core is down and in the first access after reg_rst_n. PLL_CTRL writes that
       clear EN (0x009) or change FBDIV (0x108), each written back, and reg_rst_n pulses of 16 ns to 200 ns at random
       phases, must never set LOCK_LOST. A loss swept from 4 cycles before to 12 after a PLL_CTRL write must be
       reported when it comes more than two cycles before the request and must not be when it comes after reg_ack.
       Between those either outcome is taken if it holds across the next read and a CLEAR clears it.
     - ID, STATUS (LOCK_LOST), PLL_CTRL
     - 0.8 s

Sign-off's bench check takes at most 12 runs, so the runs are split over two places:

.. list-table::
   :header-rows: 1

   * - Where
     - Runs
     - Judged by
   * - bench.plusargs of designs/scu_top.json
     - the twelve runs above without a note, +test=reset_minimum first
     - sign-off's bench, gatesim, coverage and mutants checks, at a release too
   * - [[extra_bench]] with top scu_top_tb in signoff/scu_top.common.toml
     - +test=backpressure +seed=2 and +test=reset_alone +seed=2
     - sign-off's coverage and mutants checks, but not its bench check, and they do not count at a release

The mutants check builds each extra bench as its own testbench and requires every run of every bench to pass with no
mutant in place, so a failure of either extra run fails it. CI runs the coverage and mutants checks at the top on every
landing (``signoff_only scu_top lock,design,bench,coverage,mutants`` in .ci/run). In the mutants check of the run named
under Coverage both extra runs passed without a mutant, in 0.8 and 0.9 s. They add 1.7 s of simulation to the 17.1 s
that the twelve runs and the four of the result FIFO testbench take.

Building and running
--------------------

The testbench is built with Verilator as ``verilator --binary --timing --top-module scu_top_tb`` from the project's
root, on rtl/common/scu_pkg.sv, the rest of rtl/common, rtl/slice (its package first), rtl/top without the port-only
scu_pll.sv, the SRAM and PLL models in sim/ (scu_pll_sim_pkg.sv ahead of scu_pll_model.sv), the kit's cell model file
that defines ICGx1_ASAP7_75t_R and DFFASRHQNx1_ASAP7_75t_R (asap7sc7p5t_SEQ_RVT_TT_220101.v in the platform's
verilog/stdcell folder), and tb/scu_top_tb.sv. Build products go under build/bench/. The binary reads tests/cases/
relative to the working directory, so you run it from the project's root, for example ``build/bench/rtl/obj/Vscu_top_tb
+test=abort``. A +period_ns argument is accepted and ignored, since the testbench keeps the specified clock periods.

The twelve runs took 15.4 s of simulation together (rtl_simulation_s) in the top's sign-off run named under
Coverage, under the 40 s allowed, and its bench check took 89 s with -j 6, most of it in the build. Before the
LOCK_LOST runs replaced the two seed-2 runs, the twelve took 10.9 s at the top and 12.3 s at the slice with the slice
testbench's two runs, and the bench check 112 s at the top and 161 s at the slice with -j 2 (the runs on commit
41d5790). The two +test=reset_minimum runs are listed first in bench.plusargs, so that the longest runs start first.

Slice testbench
---------------

tb/unit/scu_slice_tb.sv drives one scu_slice (instance dut) at its own ports on core_clk. It loads four random tables
into bank 0, a quarter of the entries being 0, 1, p - 2 or p - 1, and runs the slice's part of a job at n = 5, 12 and
4: ROUND_FIRST, ROUND_NEXT with a random challenge for rounds 2 to n - 2, and FOLD_LAST. Every pt_data is compared
with the testbench's own reference (the round sums at 0, 2 and 3, or the four folded entries with pt_final set), and a
result without a command fails. Idle gaps of random length separate the beats and the commands, a command with rc_op
3 (no operation) goes ahead of a quarter of the rounds, and while ld_valid or rc_valid is low, the fields that it
qualifies (ld_table, ld_addr, ld_data, rc_op, rc_log_size and rc_challenge) take random values. pt_data and pt_final
are checked in every cycle as well: each 32-bit lane of pt_data, and pt_final, may change at most once between two
results and not after the last one, so a lane can only change to the next result's value.

From the round lengths at n = 12 and n = 5 the testbench derives the cycles a pair, and it fails unless they are the
specification's (3 in round 1 and 7 later with two multipliers, 2 and 5 with three) and every round is a whole number
of pair periods. It also checks the schedule functions of the slice package for both settings: no multiplier takes
two operations in one cycle of the period, every operation finds its operands in their registers, and every token tap
lies on the token line.

You run it with ``tb/unit/run_slice.sh 2`` or ``tb/unit/run_slice.sh 3`` (the multipliers, 3 when left out) and
+seed=N. Sign-off runs it at the slice level as an extra bench ([[extra_bench]] in signoff/scu_slice.toml, +seed=1 and
+seed=2), built with SLICE_DEFAULT, which instantiates the slice without its parameter because sign-off's mutated slice
has none. An extra bench counts for the coverage and mutants checks, but not at a release.

.. list-table::
   :header-rows: 1

   * - Run (commit 41d5790)
     - Cycles a pair, round 1 and later
     - rc_valid to pt_valid, one-pair round and last fold
     - Result
   * - ``tb/unit/run_slice.sh 2``, +seed=1 to 3
     - 3 and 7
     - 28 and 18 cycles
     - pass
   * - ``tb/unit/run_slice.sh 3``, +seed=1 to 3
     - 2 and 5
     - 26 and 17 cycles
     - pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value on the RTL
     - Limit
   * - sumcheck_cycles
     - +test=workload in the bench check of ``signoff run signoff/scu_top.toml --only
       lock,design,bench,coverage,mutants`` on commit 41d5790, again with ``-j 6 --out build/vh_top_function`` on
       the RTL with LOCK_LOST, and in the bench check on the release 1.6 RTL
     - 5,537 core cycles
     - 5,750 with two multipliers (Throughput)

Of the 5,537 cycles, 5,113 are the slices' pairs. Rounds 2 to 10 each take 31.7 to 32.7 core cycles more than their
pairs (round 2, the longest, 1,824.7 for 1,792), and rounds 11 and 12, in the top, take 49.5 and 37.1 cycles, as the
same run prints them. With three multipliers (a local build with MULTIPLIERS = 3 in a copy of the package) the
same run gave 4,002 cycles, as before the change.

Open misses
-----------

+test=abort_timing found a fault that is now fixed. When a net_rst_n or an ABORT reached the core in the cycle in which
the slices handed over a round's sums, the aborted job left those sums in the round sum unit (scu_sum), because the
abort cleared the unit in one cycle while the slices were reset a cycle later. After CLEAR the next job's first round
polynomial differed from the model and every later one was offered a round late. The engine now holds the sum, mask
and final-round units clear for as long as ABORTED is set, and the run passes with seeds 1 to 4.

+test=reset_minimum (both seeds) and +test=conflicts pass in sign-off's bench check, which models
DFFASRHQNx1_ASAP7_75t_R as a plain flop. Built with the kit's cell model as described above, they fail. The kit's
model is a sequential UDP that Verilator updates before the next flop of a chain samples it (Clocks, resets and
crossings, Unit testbenches), so a core_rst_n pulse of 2 ns (3 ns in +test=conflicts) that holds no rising reg_clk
edge is lost. STATUS then shows no ABORTED and keeps MASK_LOADED, and a job hit with its result beat stalled offers its
second result beat. Judge these runs in sign-off's build, or with a flop model such as tb/unit/scu_unit_cells.sv.

Checks seen to fail
-------------------

Each class of check has been seen to fail on a bad input: a flipped bit in one expected round polynomial and one
expected result beat (both reported), a stand-in for dut that raised tr_chal_ready before its round polynomial was
taken, a stand-in that raised a port while net_rst_n was low, the lost core_rst_n pulse of the kit's cell model above
(closed-link, MASK_LOADED and STATUS checks), an unknown +test name, and a watchdog shorter than the run. The check
that a timed abort in +test=abort_timing falls after the job's first round polynomial failed when its window was moved
60 ns earlier. tests/test_model.py includes a transcript with one wrong value, which the model's verifier check
rejects.

The project's unit checks of release 1.3 each run on a bad copy as well, and fail on it as they must.
tests/sram_model_test.sh checks that both SRAM models give an unknown word after every cycle without a read (X in
Icarus, a seeded random word in Verilator that repeats from the seed and follows the instance name) and replace the
word on a write. tests/modadd_proof.sh proves the compound adder equal to scu_modadd and, on the complement, to
scu_modsub for every input, and the proof fails on a copy whose wrap select misses a + b = p. tests/modmul_booth_test.sh
compares the Booth multiplier with scu_modmul on all pairs of eight corner values and 10 million random pairs, and
fails on a copy whose negative digits take no complement. tests/result_fifo_full_test.sh holds rs_ready low while three
jobs' result beats arrive, checks that the push stalls with one beat offered and two stored and that every beat
arrives once and in order, and fails on a copy that writes into a full FIFO. CI runs all four.

``tb/unit/run_unit.sh scu_reg_if_tb +test=down_edge`` sweeps STATUS reads, CLEARs and PLL_CTRL writes cycle by cycle
over the fall of CORE_DOWN after a core reset, a register reset and power-up, and checks every returned STATUS against
the CORE_DOWN rule of the interface specification (STATUS). It counts the accesses decided in the last cycle of
CORE_DOWN and fails if there are none. On the register port as it was before the status was composed from the access's
own decision, it failed with 97 errors, where such an access returned the status held from before the reset with
CORE_DOWN clear. CI runs it in the step "register port STATUS over the fall of CORE_DOWN".

The register testbench's default run fails when FBDIV changes while EN is high, or when EN rises less than 20 ns
after a change of FBDIV (the data sheet's setup). This is the assertion behind the top SDC's false hold paths to
u_pll/FBDIV and u_pll/EN, which sign-off reads as false paths inside reg_clk. tests/pll_divider_setup_test.sh runs it
on the RTL and on a copy whose settle count is 3 reg_clk cycles, where EN rose 12.0 ns after a divider change on 7
changes and the testbench failed. CI runs it.

The round check of +test=workload failed in rounds 2 to 5 (for example round 2 in 1,312.9 core cycles against 1,792
cycles of pairs) when the testbench, with its rates fixed at two multipliers, ran a slice built with three. The slice
testbench's pair-rate check failed (3 and 7 cycles a pair measured, 2 and 5 expected) when a copy with the
three-multiplier rates ran the two-multiplier slice. Both bad cases were local builds under build/, from copies of the
package and the testbenches.

Loss of lock and the identifier
-------------------------------

The testbench expects ID 0x5343_5503 and counts STATUS bit 20 (LOCK_LOST) among the defined bits and among the error
bits, so every run fails when a command with a checked outcome returns a new LOCK_LOST or a CLEAR leaves it set.
+test=lock_lost and +test=revision (Runs) check when it is set and how long it holds. Both runs, with
+test=pll_loss beside them, were also run at seeds 1 and 2 on copies of scu_reg_if.sv with one fault each. These were
local builds under build/vh_bad/ with Verilator, the kit's clock gate model and the flop model of
tb/unit/scu_unit_cells.sv:

.. list-table::
   :header-rows: 1

   * - Copy of scu_reg_if.sv
     - Failing runs
     - First failure
   * - version field 0x01
     - lock_lost, revision, pll_loss
     - ID reads 0x5343_5501
   * - LOCK_LOST set regardless of EN_ACTIVE
     - revision, pll_loss
     - LOCK_LOST in the first access after a PLL_CTRL write that clears EN
   * - LOCK_LOST not cleared by an accepted CLEAR
     - lock_lost, revision, pll_loss
     - CLEAR not accepted after taking the offered beats (STATUS 0x0011_0000)
   * - LOCK_LOST cleared by a refused CLEAR
     - lock_lost
     - CLEAR refused with a round polynomial offered leaves LOCK_LOST clear
   * - LOCK_LOST not cleared by reg_rst_n
     - lock_lost
     - STATUS 0x0012_0008 in the first access after reg_rst_n
   * - an accepted CLEAR wins over a loss seen in its cycle (``&& !clear_accepted`` in the set)
     - none
     - (listed miss, see below)

The unchanged file passed all six runs in the same build. The last copy passes every run, because the specification
does not fix the cycle in which a CLEAR is accepted, so the testbench cannot place a loss in it. That case stays a
listed miss of the testbench, and a formal proof covers it instead.

``make lock-proof`` proves with SymbiYosys, by k-induction, a property of scu_reg_if as it stands in rtl/, without a
copy or patch (``tests/lock_proof.sh`` with the harness ``tests/lock_proof.sv``): after every reg_clk edge at which
STATUS.LOCK was 1 in the cycle before and is 0 now, while EN_ACTIVE is 1, a CLEAR is accepted and the register reset
is not asserted, LOCK_LOST is 1. The proof is unbounded. Every input of scu_reg_if is free and core_clk steps with
reg_clk. The harness reads STATUS as composed for a read and the accepted CLEAR that clears ERR_DOWN and ERR_PLL,
because neither reaches a port in that cycle. A cover must be reached first, a loss and an accepted CLEAR in the same
cycle after three cycles of reset, so the proof is not vacuous. ``make test-lock-proof`` copies rtl/ into its own
folder, adds ``&& !clear_accepted`` to the condition that sets LOCK_LOST, and passes only when the proof fails there
with a counterexample. The script exits 0 on a proof, 1 on a counterexample and 2 on anything else, so a missing tool
or file, an elaboration error, an unreached cover, an induction that does not close or the 300 s time-out fails both
targets. You name the folders with ``LOCK_PROOF`` and ``LOCK_PROOF_BAD`` (build/lock_proof and build/lock_proof_bad
by default). CI runs both targets.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make lock-proof LOCK_PROOF=build/vh_lock_proof``
     - cover reached at step 13, base case and induction pass, PASS in 1.4 s
   * - ``make test-lock-proof LOCK_PROOF_BAD=build/vh_lock_proof_bad``
     - assertion fails in the base case (trace ``lock_proof_prove/engine_0/trace.vcd``), the target passes in 1.4 s
   * - ``tests/lock_proof.sh`` on a copy with a syntax error, and with a depth of 3
     - elaboration error and unreached cover, exit 2 both times

Result FIFO testbench
---------------------

``tb/scu_top_fifo_tb.sv`` is an extra testbench of the top (an [[extra_bench]] in signoff/scu_top.common.toml, so that
sign-off's coverage and mutants use it). Its +test=abort run holds rs_ready low until a job has set DONE, so that the
first result beat is offered and the second waits in the FIFO, and then aborts in three states:

* at once, while idle (n = 5, q = 4)
* after LOAD_TABLES and START of the next job, with that job's first round polynomial offered and not taken for 100
  net_clk cycles (n = 4, q = 0, then n = 6, q = 1)
* with the same two jobs, after the next job's last challenge has been taken and its first result beat is queued behind
  the two that wait

Each time the testbench takes the result beats one at a time. Both beats of the finished job must be offered in order
and match the model, the second with rs_last, while ABORTED is set, and nothing of the aborted job may follow. CLEAR
must be refused while a result beat or the round polynomial is offered, and accepted once they are taken, and STATUS
is read in the first cycle after it. A last job must then run exactly. The +test=overlap run holds rs_ready low
through a whole job and checks all four beats of two jobs in order.

+test=abort fails on a copy of the link that closes the result channel on the abort and drops every entry behind the
offered beat (13 errors with seeds 1 and 2), on a copy that offers a queued first beat of the aborted job, and on one
that never drops it (CLEAR is never accepted). Both seeds of both runs pass on the current RTL. These were local
Verilator builds with the kit's clock gate model and the flop model of tb/unit/scu_unit_cells.sv, not sign-off runs.
+test=overlap fails on a copy of the result link that drops a waiting last beat.

Revision B
----------

Revision B (release 1.4.1) was a metal-only ECO of release 1.4's top, whose RTL and testbench change a patch applied
to a copy. Its function is now the base design's, with version 0x03, and its two runs and its LOCK_LOST proof are
those of the base above (Loss of lock and the identifier). The checks of its own database are in the run record
*Release 1.4.1* and were not run again.

Spare cells
-----------

The floorplan check's spare rule (check spares) counts each group's cells and masters, and it fails on the bad slice
of ``make test-check-floorplan``, which CI runs, where one spare NAND2 is resized. The flow and flat timing checks
accept an unclocked spare flip-flop only while its clock pin is on its own group's tie net.

``make spare-reach`` measures, on each level's final database, the Manhattan distance from every placed logic cell to
the nearest free spare of each kind, and lists every cell beyond 30 um by unit and region. ``make test-spare-reach``
sees it fail on a copy of the top with no free inverter, on one without spares and on a missing database.

Metal-only ECO checks
---------------------

The checks of a metal-only ECO (the specification, Metal-only ECOs) are the router's rule check over the new wiring's
window, the compare of held layers and cells, and the proof of every register and output that the ECO reaches. The
test ECO on the base's final top (``tests/cases/eco_version_*``) sets the version field from 0x03 to 0x04 (ID
0x5343_5504). Bits 0 and 1 move to their tie-low cells, whose reserved M2 the edit step opens, and bit 2 goes through a
spare inverter. It also adds ``u_reg_if.lock_steady`` (lock_seen && lock_seen_q) on one spare flip-flop with a spare
NOR and inverter, stitched into chain 11, and STATUS.LOCK reads it. Its patch makes the same change to a copy of the
RTL and sets the testbench's ID, and its run list adds +test=lock_lost. The test ECO must pass all three checks, and
``make test-eco`` sees each fail on its bad copies:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``make test-eco-route-check``
     - an M3 rectangle of a touched net 9 nm from a held M3 wire in the check window
     - a new marker at the rectangle
   * - ``make test-eco-compare``
     - a held M5 segment moved by 80 nm, a copy of a spare tie-high beside itself, and a final DEF missing the
       reserved M2 of a revision cell that the ECO leaves open (bad_blockage)
     - shapes changed on held layers, cells added, and blockages added or removed
   * - ``make test-eco-proof``
     - bit 2's spare inverter on the tie-high, bit 1's load on bit 2's tie-high, the clock pin of
       ``reg_rdata[2]``'s flip-flop on a leaf of net_clk's tree, and the spare flip-flop of lock_steady fed its own
       QN (bad_steady)
     - DIFFERS at ``reg_rdata[2]``, ``reg_rdata[1]``, ``reg_rdata[2]`` and the spare flip-flop of
       ``u_reg_if.lock_steady``

``make eco-checks`` builds the test ECO and runs the three, and ``make project-checks`` runs it. With its spare
flip-flop and its avoid list, the test ECO now exercises the proof's pairing of spare registers by the ECO's log and
the avoid list. Whether it also keeps a net above M4 depends on the base's wiring and shows in its route log. The
extraction copy's handling of one-pin wires was last exercised by revision B at release 1.4.1. ``make eco-checks`` on
release 1.5 passed with the earlier test ECO at 0x05, which left bit 0 alone (*Design review*, C9). On release
1.6's base the 0x04 test ECO routed with no new marker and passed its compare, but eco-proof decided only 2 of its 6
points, since it does not yet read a clock gate's enable as its registers' enable (*Design review*, G7). On the
repair build's top the same holds; there ``make test-eco`` saw the route check and the compare fail on each of their
bad inputs, and the proof's test stopped at the good ECO's failed proof, so the proof's bad inputs were not run.

Coverage
--------

Sign-off's coverage check needs 90% of the RTL's lines and branches. The top's figures come from ``signoff run
signoff/scu_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/vh_top_function``, on the RTL with
LOCK_LOST and version 0x03 and the run lists of Runs. The slice's come from ``signoff run signoff/scu_slice.toml
--only lock,design,bench,coverage,mutants`` on commit 41d5790 (RTL of commit a6c5288) and were not run again. The
slice is covered by the twelve runs of the top testbench that its own design file lists, through its four copies, and
by the two runs of the slice testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Not reached
   * - scu_top
     - 99.0% (1,303 of 1,316)
     - 98.6% (650 of 659)
     - the clock mux's ref_clk side and the test-mode reset of scu_core_reset_sync, which only shift mode takes, the
       default arms of five case statements that no input reaches, a command started while the core's previous
       acknowledge is still seen (scu_reg_if, line 152), and a Booth product of all ones given as zero
       (scu_modmul_booth, line 113)
   * - scu_slice
     - 100% (232 of 232)
     - 98.9% (93 of 94)
     - the clock mux's ref_clk side

At the top the testbench's own twelve runs alone, which is what counts at a release, also reach 99.0% and 98.6%. Release
1.4 gave 98.9% of lines and 98.5% of branches at the top. The PLL_CTRL write whose core request meets CORE_DOWN
(scu_reg_if), which the runs of commit 41d5790 did not reach, is now reached. The slice's figures are the same with the
top testbench alone, and the runs of commit 976caeb, before the slice testbench was added, gave the same figures at both
levels. CI runs the coverage check at both levels on every landing.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and a survivor is a mutant
that every run passes. The draw depends on the RTL only, so the runs before and after the tests of this section
judge the same mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (commit 976caeb)
     - After (commit 41d5790)
     - Bar
   * - scu_top
     - all
     - 27 of 30
     - 27 of 30
     - 26 of 30 (85%)
   * - scu_top
     - control
     - 19 of 20
     - 19 of 20
     - 14 of 20 (70%)
   * - scu_slice
     - all
     - 27 of 30
     - 28 of 30
     - 26 of 30
   * - scu_slice
     - control
     - 15 of 20
     - 15 of 20
     - 14 of 20

The before runs were made on an export of commit 976caeb with ``--only design,bench,coverage,mutants``, and the
after runs are those named under Coverage. Both have the RTL of commit a6c5288. Every survivor of the before runs
was read against the RTL. One was killed by the slice testbench, which changes rc_challenge while rc_valid is low.
Nine are equivalent, which means that the mutated design gives the same value at every port in every cycle, from the
first reset on, for every input that the specification allows. Two of these (slice 91 and 105) rest on the order of
loads and rounds that the engine keeps, and the slice has no specified result for inputs that break it. Two stay as
weaknesses. The numbers are those of mutants.csv, the same in both runs. Every run passes with each equivalent mutant
in place, as the mutants checks show, which supports the reasons below but does not replace them.

Positions below count core cycles along a pair's token line (position k is the cycle in which the pair's token is at
tap k, LEAD plus the offset of scu_slice_pkg), with two multipliers. A register that loads at position k holds the new
value from position k + 1. A multiplier takes its operands at position issue + 4, and the fold unit takes a word's
entries at position issue + 2.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Verdict and reason
   * - slice, 22
     - ``rc_valid`` stuck at 1 as the load enable of rc_op_q, rc_log_size_q and rc_challenge_q
     - Killed by the slice testbench (+seed=1), whose round 2 at n = 5 then folds with the value that rc_challenge
       took after the command. At the top the engine changes a slice's rc_challenge only together with rc_valid, or
       at a reset of the slice, so the top testbench cannot show it.
   * - top, 25
     - scu_link_transcript, ``!core_aborted`` stuck at 1 in core_poly_ready
     - Equivalent. A push needs total_valid of scu_sum, which is cleared at every edge at which unit_clear (reset,
       abort_now or aborted) is high. ABORTED is set only at an edge at which reset or abort_now is high, which clears
       total_valid too, and while it stays set unit_clear keeps total_valid clear. So core_poly_push is 0 in every
       cycle in which core_aborted is 1, and the FIFO's write enable is unchanged.
   * - top, 108
     - scu_extend of u_slice0, value_two of eq loaded in every cycle (``token_next[15]`` stuck at 1)
     - Equivalent. The mutant's value_two is f(2) of the entries that folded held one cycle earlier. In rounds 2 and
       later eq's entries load at positions 12 and 14, so both belong to the pair from 15 to 19 and the mutant's f(2)
       is right from 16 to 20. It is read at 16 (for f(3)) and at 18 (the product with eq(2)). In round 1 the entries
       load at 7, the mutant's f(2) is right from 9 to 11, exactly as the original's, and it is read at 9 and 11.
       The last fold does not read it.
   * - slice, 9
     - the datapath clock gate's enable stuck at 1
     - Equivalent. The gate is open in every cycle of a command or a load (busy, rc_valid_q or ld_valid_q), so the
       mutant adds edges only in the other cycles. In those no token is at a tap (a command ends when its last token
       reaches the last tap, and round 1's earlier tokens beyond position 16 reach no tap), no bank is enabled and no
       accumulator is cleared. The registers that load under a tap (base, folded, value_two, value_three, held) and
       the banks therefore keep their contents, and the accumulators add zero. The other gated registers load at
       every edge: the operand, entry and base selects, high, low, base_chosen, difference, remainder, the
       accumulate strobe, read_pending and the multiplier pipelines. At the edge that accepts a command every select
       loads 0 in both designs, so every multiplier operand is 0, and five edges later these registers are equal in
       both. The first select is high at position 5 of the first pair, seven cycles after the acceptance.
       read_pending can differ only at the accepting edge, where it reloads read_data with the bank's unchanged
       output, which the mutant has already loaded.
   * - slice, 16
     - bit 7 of the address of C's second bank stuck at 1
     - Equivalent. The second bank of a table holds at most 128 words (round 2 at n = 12 writes 128), and it is
       enabled only for those writes and the next round's reads of them, since loads go to the first bank. Bit 7 is
       therefore 0 at every access of the original, and the mutant moves every access to word a + 128 alike. Every
       word read from the bank was written earlier in the same job. Sign-off sets aside a bit inverted at every
       access by rule, and a bit that is always 0 stuck at 1 is that case.
   * - slice, 90
     - bit 2 of the phase increment of rounds 2 and later inverted
     - Equivalent. The phase then counts 0, 5, 2, 7, 4, 1, 6, 0, which keeps the period of 7 cycles. It is read only
       as phase == 0 to launch a pair, and it restarts at 0 with every command.
   * - slice, 91
     - ``load_table`` compare stuck at 1 in the enable of B's first bank
     - Equivalent for every input that the specification allows. While another table loads, the first bank of B is
       read at the load address, which changes only the bank's output and read register. Every round reads each word before it
       uses it, so the extra reads are never used. The engine sends load beats only while no command runs in the
       slices. A load during a round has no specified result, because the bank address then follows ld_addr in the
       original too.
   * - slice, 100
     - value_three of A or of B (they share the tap) loaded in every cycle (``token_first[6]`` stuck at 1)
     - Equivalent. The mutant's value_three is formed from value_two and folded entry 1 of one cycle earlier. In
       round 1 entry 1 loads at 4 and f(2) at 5, so the mutant's f(3) is right at 7 and 8, and it is read at 7. In
       later rounds entry 1 loads at 11 and f(2) at 12, so it is right from 14 to 19, and it is read at 15. The last
       fold does not read it.
   * - slice, 105
     - ``!token_odd`` stuck at 1 in the write of a lone last pair (eq or C)
     - Equivalent for every input that the specification allows. In a round of P pairs (P >= 2) the last pair is
       odd, and the mutant writes one more word at address P/2 of the bank that the round writes, just beyond its
       output. The next round reads only words 0 to P/2 - 1 of that bank, and each later round that reads the bank
       reads fewer words than the earlier ones wrote. Round 1 reads the first bank only after a load, because the
       specification requires a load before every START (Memories), and a START without one is refused.
   * - slice, 110
     - read_pending of C's second bank set by the enable inverted
     - Equivalent. A read of the bank then reaches read_data one edge later, at position 4 of its pair instead of
       3, and it stays until the next pair's word replaces it at 11, since that bank sees no other access in a round
       that reads it. C's word is used at 6 (base capture) and at 7 and 8 (fold entries). Round 1 does not read the
       second bank, and the last fold uses the same positions.
   * - top, 7
     - scu_engine, ``!net_reset_seen`` inverted in net_reset_rise
     - Weakness, not equivalent. The abort for a network reset then comes one core cycle after the network side's
       flush request reaches the engine instead of in that cycle, and repeats while the request is seen, which lasts
       many cycles because the network side holds it through its flush. A command that reaches the engine in that
       cycle is accepted and aborted a cycle later instead of refused with ERR_STATE. The specification gives no
       latency in core cycles from net_rst_n to the abort, so both outcomes are correct, and no test of the ports can
       tell them apart.
   * - top, 26
     - scu_clock_mux, ``clk0`` inverted
     - Weakness, not equivalent. In func mode core_clk becomes the inverse of the PLL output, which moves the core by
       half a period. Every path between the core and the ports crosses asynchronously, so the mutant behaves as a
       PLL of the opposite phase, and no rule of the specification depends on that phase. Port events move in time
       only. In shift mode clk1 is selected and the mutant has no effect.

Second draw
~~~~~~~~~~~

Sign-off draws its mutants from a default seed. A second draw with ``--seed 2027`` judged other mutants of the same
RTL at both levels (*Second draw of the sampled checks*), and the numbers in the rows below are those of its own
mutants.csv, not of the default draw. The second draws were run on the release 1.1 RTL and testbenches, and again
with the release 1.2 testbenches, whose RTL is the same.

A second draw at the slice, with ``--seed 2027``, judges other mutants of the same RTL (release 1.1), and the
numbers in the rows below are those of its own mutants.csv, not of the default draw. Before the change below, ``signoff
run signoff/scu_slice.toml --only drc,mutants --seed 2027 -j 3`` caught 29 of 30 mutants over all modules and 16 of 20
in control logic with both testbenches (96.7% and 80%), and 29 of 30 and 15 of 20 (96.7% and 75.0%) with the top
testbench alone, which is what counts at a release. Sign-off replaced 7 and 97 by proof and set 109 aside by rule. The
slice testbench now checks pt_data and pt_final in every cycle: each 32-bit lane, and pt_final, may change at most once
between two results, and not after the last one. With that check, ``signoff run signoff/scu_slice.toml --only
bench,mutants --seed 2027 -j 3`` caught 30 of 30 and 16 of 20 (100% and 80%), and still 29 of 30 and 15 of 20 with the
top testbench alone, because only the slice testbench catches 3. The fifth control survivor of the top testbench, 91
(``mode_first`` stuck at 0 as the condition of the phase count, so round 1 runs at 7 cycles a pair), is caught by the
slice testbench's pair-rate check in both runs. The default draw gave the same counts as before the change (28 of 30
and 15 of 20) in ``signoff run signoff/scu_slice.toml --only bench,coverage,mutants -j 3``, with 100% of lines and 98.9%
of branches. Positions count as in the rows of the default draw.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Verdict and reason
   * - slice, 3
     - ``token_last[22]`` inverted in the load of lane 1 (s(2)) in rounds 2 and later
     - Killed by the slice testbench (+seed=1 and +seed=2), which checks pt_data in every cycle. In a ROUND_NEXT
       command the mutant loads the running sum into lane 1 in every cycle but position 22 of the last pair, so the
       lane drops to 0 just after the command is accepted and then takes each partial sum, where the original loads
       it once, at 22. The mutant loads the complete sum at 23, so lane 1 is right when pt_valid rises at 25. The
       sum and final units of the top read pt_data only with pt_valid, so the top testbench cannot show it.
   * - slice, 101
     - ``load_table == 3`` stuck at 1 in the write pin of C's first bank (``load_valid`` alone)
     - Equivalent for every input that the specification allows. While a beat of another table loads, the bank's
       write pin is high, but its enable stays low unless a command has a request on the bank, so the macro neither
       reads nor writes, and read_pending loads 0 as in the original. The requests of C's first bank (reads at
       position 1 or 2, writes at 15 or 16) all fall between the acceptance of a command and its result. The engine
       sends load beats only while no command runs in the slices, and START is accepted only after a whole load has
       drained. A load during a round has no specified result, because the address of every first bank then follows
       ld_addr in the original too. A side-by-side run of the original and the mutant under the slice testbench's
       stimulus (seeds 1 to 6) showed no port difference in any cycle.
   * - slice, 107
     - ``token_odd[12]`` stuck at 0 in the write of a lone last pair of B (``!token_odd`` then 1)
     - Equivalent for every input that the specification allows. As in slice 105 of the default draw, but for B: in
       a round of P pairs (P >= 2) the last pair is odd, and the mutant writes one more word at position 13 of that
       pair, at address P/2 of the bank that the round writes, just beyond its output. The next round reads only
       words 0 to P/2 - 1 of that bank, each later round that reads the bank reads fewer words than the earlier ones
       wrote, and round 1 and round 2 read the first bank only after a load, because the specification requires a
       load before every START (Memories). A probe run of seed 1 showed the extra writes at words 1, 128, 64, 32, 16,
       8, 4, 2 and 1 and no port difference in any cycle.
   * - slice, 108
     - read_data of C's second bank loaded at every edge (``read_pending`` stuck at 1)
     - Weakness, not shown by any testbench. The project's model of fakeram_256x128 changes its output only at the edge
       that ends a read and holds it while the macro is idle or writing. The mutant's read_data then takes each word at
       the edge after its read, as the original does, and keeps it until the next read. It differs only before the
       bank's first read, and every command reads a word of the bank before it uses it, so a side-by-side run under the
       slice testbench's stimulus (seeds 1 to 6) showed no port difference. The wrapper is written for a macro whose
       output is not held between reads (the kit's model drives X while the macro is not enabled), and the mutant relies
       on the hold. With a model that changes its output at every edge without a read, the unmutated slice testbench
       (seeds 1 to 3) and the twelve runs of the top testbench passed, and the mutant failed every run of both (12 of 18
       slice results wrong, from the first round that reads the bank). Every simulation uses the holding model, so no
       test can show this mutant.
   * - slice, 111
     - the datapath clock gate's enable stuck at 1 (``datapath_enable``)
     - Equivalent, for the reason given for slice 9 of the default draw, which holds the same enable. The sequencer
       and every port register run on the ungated clock, and the port registers take gated values (the sums and the
       folded entries) only under a token of a command, in cycles in which the gate is open in both designs. In the
       other cycles no token is at a tap of a gated register, because round 1 has no such tap beyond its end at 16
       and the last fold none beyond 14. The mutant's extra edges only reload registers that hold their value, or
       pass zeros from the selects through the operand registers and multiplier pipelines, and the original's
       registers hold the same zeros again before the first select of a command rises at position 5. A side-by-side
       run of the original and the mutant under the slice testbench's stimulus (seeds 1 to 6) showed no port
       difference in any cycle.

Sign-off's mutants check was also run on the release RTL with another draw, ``signoff run signoff/scu_top.toml --only
drc,mutants --seed 2027 -j 4``. It caught 23 of 30 in the draw over all modules, under the bar of 26, and 17 of 20 in
control logic. The rows below give the ten survivors of that draw. Their numbers are those of its own mutants.csv, so
top 25, 26 and 108 here are other mutants than the rows of the same numbers above. Eight are equivalent. Two (top 14
and 105) change only how soon CLEAR is accepted after an abort or a core reset, which the specification leaves open,
so they stay as weaknesses. No test was added, and ``signoff run signoff/scu_top.toml --only bench,mutants --seed 2027
-j 3`` on the same RTL and testbench gave the same counts, 23 of 30 and 17 of 20, so the draw over all modules stays
under its bar (SIGNOFF FAIL for mutants). Its bench check passed, with the twelve runs taking 13.1 s of simulation
together. The default draw, run with ``--only bench,coverage,mutants -j 3`` on the same checkout, still caught 27 of
30 and 19 of 20 with the survivors top 7, 25, 26 and 108 above, and coverage stayed at 98.8% of lines and 98.6% of
branches. A local build that runs the unmutated top beside the mutated one and compares every output port at every
edge of net_clk and reg_clk found no difference for the eight equivalent mutants in the twelve runs of the bench and
in twelve more (other seeds of the reset, abort, back-pressure, PLL and conflict runs, and the two CLEAR sweeps named
in rows 14 and 105). This supports the reasons below but does not replace them.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Verdict and reason
   * - top, 5
     - scu_core_reset_sync, the preset of ``u_stage1`` tied off (``request_n`` stuck at 1 at its SETN pin)
     - Equivalent. While the reset request is high, stage 0 is held clear and drives 1 into stage 1, so the first
       core_clk edge of the request loads stage 1 with the value that the preset gives it. Stages 2 and 3 still follow
       the request asynchronously, so core_reset rises at once in both designs, and stage 1 reaches stage 2 only at
       the first edge after the release. The reset controller releases the request only after four reg_clk cycles in
       a row without a cause, and no cause means that EN_ACTIVE is high and LOCK has been seen high through the
       capture chain and its synchronizer, so LOCK was high, and core_clk running, for at least three reg_clk cycles
       (12 ns, one edge or more at any FBDIV from 1) while the request was still high. Stage 1 therefore holds the
       preset value at every release, and the four release edges are the same. In test mode the chain is bypassed.
   * - top, 11
     - scu_link_transcript, ``chal_available`` stuck at 0 in ``!chal_available`` of core_empty
     - Equivalent. core_empty is read only by core_link_clean, which also needs core_active, ABORTED and a
       quiet_count of 3. While the core side is active, a challenge that the synchronized write pointer shows is
       popped at the next edge, so chal_available is high with chal_valid_q low only in the cycle after the core_clk
       edge at which the pointer arrives. A challenge is written only at a net_clk edge after a cycle with
       tr_chal_ready high, which needs the link open (aborted_seen low) and a round polynomial taken since it opened.
       net_quiet needs aborted_seen high and tr_chal_ready low, so it was loaded with 0 at every net_clk edge from
       well before the write until after it. The pointer arrives through two stages, so quiet_count, loaded at that
       edge from the flag sampled two core_clk edges earlier, is 0 in the differing cycle, and core_link_clean is 0 in
       both designs.
   * - top, 12
     - scu_slice of u_slice1, ``token_last[16]`` stuck at 1 in the load of result lane 2 (s(3)) in round 1
     - Equivalent at the top. Lane 2 then loads total[2] at every edge while mode_first is set, from the acceptance
       of ROUND_FIRST to the acceptance of the next command. The last accumulate of s(3) is at position 16 of the last
       pair, the same position that ends the command, so at that edge both designs load the final sum and raise
       pt_valid. After it the accumulator adds nothing, and the next command clears it at its acceptance edge, where
       mode_first falls and the mutant loads the final sum once more. Every command loads lane 2 at the edge that ends
       it, and the top reads pt_data only with pt_valid (scu_sum, and scu_final with pt_final). The slice testbench
       sees pt_data at the slice's ports, which the top testbench cannot.
   * - top, 14
     - scu_link, bit 0 of quiet_count stuck at 1
     - Weakness, not equivalent. quiet_count then reads 3 after one quiet core_clk cycle instead of three, so
       core_link_clean, and with it an accepted CLEAR, can come two core cycles earlier. In a local sweep (ABORT with a
       round polynomial offered, the polynomial taken 0 to 30 net_clk cycles after the CLEAR write began, seed 1), the
       unmutated design accepted CLEAR when the polynomial was taken up to 4 cycles after the write began, and the
       mutant up to 6. In both, nothing was offered and every FIFO was empty when CLEAR reached the core, and the
       specification gives no time from the take to an accepted CLEAR, so both outcomes are correct. The count is
       there because the quiet flag and the FIFO pointers cross in separate synchronizers. In zero-delay simulation a
       pointer that moves at a net_clk edge reaches the core no later than a flag loaded at that edge or later, so the
       hazard that the count covers cannot show.
   * - top, 16
     - scu_sum, ``poly_ready`` stuck at 1 in poly_push
     - Equivalent. The FIFO still writes only with core_poly_push and core_poly_ready together, so the mutant differs
       only where total_valid and term_loaded are high and core_poly_ready is low, where it would clear total_valid and
       report a push to the engine. The FIFO is never full, because a round polynomial is pushed only after the
       challenge that answers the one before, which needs that one taken from the FIFO, so at most two words are
       counted. ABORTED keeps unit_clear high, and total_valid is cleared at the edge that sets it. The core side is
       busy in its own flush after a core reset, which ends before CLEAR can be accepted, and in its acknowledge of a
       network flush, which starts at the edge at which the engine's abort for the rising net_reset sets ABORTED, and
       CLEAR is refused while net_reset is high. So ABORTED is set, and total_valid low, whenever the core side is
       busy, except in the part of a cycle after core_reset is asserted asynchronously. At the next edge the engine and
       the sum unit are reset, which takes priority over the reported push.
   * - top, 25
     - scu_sram_128x64 (mask store), bit 25 of read_data set on the hold path (read_data[25] stuck at 1 at pin A of
       the read register's multiplexer)
     - Equivalent. read_data loads the macro's word at the edge after a read (read_pending) and holds otherwise. The
       mutant sets bit 25 at every edge without a pending read, so each word is right in the cycle after its load.
       The mask unit reads read_data only under tag_valid[2], which follows a read issue by three edges, as the load
       does. A read issued in cycle c sets sram_enable at the end of c, the macro reads and read_pending rises at the
       end of c + 1, and read_data and tag_valid[2] load at the end of c + 2, so the word registers take read_data in
       the cycle after its load. The mask unit writes only for LOAD_MASK and reads only during a job, so no read
       request carries a write and every read sets read_pending.
   * - top, 26
     - scu_clock_gate of u_final, test enable stuck at 1 (the final unit's clock runs in every cycle)
     - Equivalent. The gate is open in every cycle of the phases FIRST, LAST and CLAIM, in every cycle that moves the
       phase or takes an input (clear, job_start, a slice's final values, challenge_valid while waiting) and while the
       mask unit uses the multiplier (horner_issue, horner_busy). In the other cycles the phase is IDLE, CAPTURE or
       a wait, control is zero and every stage_valid bit is zero, because each phase drains its pipeline before it
       ends (last issue at step 12 of 19 in round n - 1, 19 of 26 in round n, 15 of at least 22 for the claim). The
       registers that load under control.issue, stage_valid, arriving, delta_write or the phase then keep their
       values. The extra edges change only operand_a, operand_b, operand_c, the multiplier's pipeline and the stage
       registers, which are read only for an issue or a Horner step whose operands load after the gate opens again,
       and arrived and claim_loaded, which the mutant clears earlier in IDLE, where neither is read before job_start's
       edge reloads both.
   * - top, 94
     - scu_slice_ctrl of u_slice1, ``!rst_n`` stuck at 0 in the clear of read_address
     - Equivalent. read_address then survives a slice reset and is cleared only by the next command's acceptance,
       as it is in both designs. It reaches a bank only through request_address, which the bank uses only while
       request_enable is set by a read or write tap. The reset clears every token and request_enable, so after it
       the first tap is reached by a token of a command accepted later, and every bank access uses the same address
       in both designs. Loads in between use ld_addr.
   * - top, 105
     - scu_link_flush of the core side, the case match of OWN_SETTLE stuck at 1 in the logic of own_count
       (own_count counts in every state)
     - Weakness, not equivalent. own_count is read only in OWN_HOLD and OWN_SETTLE. With the mutant it counts on in
       OWN_REQUEST and OWN_DROP instead of being cleared, so HOLD lasts 1 to 4 cycles instead of 3 and SETTLE 1 to 4
       instead of 2, depending on how long the core side waited for each acknowledge edge. This flush runs only after
       a core reset, while ABORTED keeps the ports closed, so its only effect at the ports is when CLEAR can first be
       accepted. In a local sweep (core_rst_n for 2 ns, then one CLEAR 17 to 22 reg_clk cycles later) the first
       accepted CLEAR came one reg_clk cycle earlier with the mutant at FBDIV 7 (seeds 1 and 2 of 3) and at FBDIV 11
       (seed 1 of 3), and at the same cycle in the other runs (FBDIV 8, 9 and 10). The specification gives no time
       from the end of CORE_DOWN to an accepted CLEAR. The HOLD and SETTLE lengths keep the cleared pointers ahead of
       the request and acknowledge edges where the synchronizers differ by up to a cycle in silicon. In zero-delay
       simulation both cross in two stages from the same edge, so the hazard cannot show.
   * - top, 108
     - scu_final, ``control.issue`` stuck at 1 as the load enable of base_a (the condition of ``case (control.kind)``)
     - Equivalent. base_a then loads at every edge, with the default arm's value in cycles without an issue. Its
       only reader is operand_a, through the point adder, at the next edge. A base_a loaded at the end of an issue
       cycle goes into operand_a at the next edge in both designs, before the mutant's next load changes it, so
       every issued operation gets the same operand. A base_a loaded in a cycle without an issue reaches operand_a in
       a slot with stage_valid low, whose product nothing takes, or is replaced by the challenge when the mask unit
       issues a Horner step in that slot. ab_less_c, the accumulators, even and odd load only under stage_valid, and
       the mask unit reads product only at its Horner steps.

On release 1.3's RTL the same draw (``signoff run signoff/scu_top.toml --only drc,mutants --seed 2027 -j 4``, run
record *Second draw of the sampled checks*, Release 1.3) caught 23 of 30 over all modules, under the bar of 26, and
17 of 20 in control logic. Its ten survivors are the mutants of the rows above at the same lines, renumbered by the
changed RTL (all 6, 12, 13, 16, 18, 27 and 28 are top 5, 11, 12, 14, 16, 25 and 26 above, and control 94, 105 and 108
keep their numbers), so their verdicts stand. On an earlier layout of the release, whose FIFO read differed, sign-off
proved two of them (top 12 and 25 above) equivalent.

Draws on the RTL with LOCK_LOST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws of the top were run again once LOCK_LOST, version 0x03 and the run lists of Runs were in place:

::

    signoff run signoff/scu_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/vh_top_function
    PASS  mutants      2 of 2 items passed, 486 s

    signoff run signoff/scu_top.toml --only bench,mutants --seed 2027 -j 6 --out build/vh_top_second_draw
    FAIL  mutants      1 of 2 items passed, 555 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - Now
     - Bar
   * - default, all
     - 27 of 30 (release 1.4)
     - 27 of 30
     - 26 of 30
   * - default, control
     - 19 of 20 (release 1.3)
     - 19 of 20
     - 14 of 20
   * - seed 2027, all
     - 23 of 30 (releases 1.3 and 1.4)
     - 23 of 30
     - 26 of 30
   * - seed 2027, control
     - 17 of 20 (release 1.3)
     - 17 of 20
     - 14 of 20

The testbench's own twelve runs alone give the same counts. In the default draw the survivors are all 9, 27 and 28 and
control 109, which are top 7, 25, 26 and 108 of the rows above at the same lines, and sign-off proved one mutant over
all modules and one in control logic equivalent and replaced them. In the second draw the survivors are all 6, 12,
13, 16, 18, 27 and 28 and control 94, 105 and 108, the same numbers and lines as on release 1.3's RTL, so the verdicts
of the rows above stand. No mutant of either draw lies in the LOCK_LOST logic (lock_seen_q, lock_fall, clear_accepted,
lock_lost), and the five drawn in scu_reg_if (at lines 135, 137, 174, 247 and 330) were all caught, two of them by a
hang. No survivor is new, so no test was added. The second draw stays under its bar over all modules, as before.

Draws on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 changes the final and mask units, the Booth multiplier and scu_top for clock gating, so the default draw
can hold other mutants than before. Sign-off on the release 1.6 RTL (``--only
design,bench,coverage,mutants,size,equiv,structure,crossings``) passed, and its default draw caught 27 of
30 mutants over all modules (90%), as in release 1.5, and every control mutant (release 1.5: 95%). Its three
survivors are release 1.5's three (the network reset edge in scu_engine, core_poly_ready's abort term in the
transcript unit and the clock mux's clk0 inversion), whose verdicts above stand. The second draw (``--seed 2027``) has
not been run on this RTL.

Outside the slices, release 1.6 has no clock gate in the top's RTL, since synthesis infers those gates. The second
draw's top 26 above (the test enable of u_final's clock gate) therefore belongs to the RTL up to release 1.5, and only
the slices' gates can give a mutant of that kind at the top now.

What is not covered
-------------------

* The testbench runs the RTL in zero-delay simulation. A hazard that needs delay on a crossing, such as a FIFO pointer
  seen before CORE_DOWN (R11), cannot show, and it rests on the timing sign-off of that crossing. The testbench checks
  only that no beat moves once the link is closed.
* Beats that move inside the margins after an abort cause (6 ns, 16 ns, 28 ns) are not judged, and the beats that are
  taken and dropped after an abort are only checked to be the beat that was already offered.
* The 8-cycle delay of EN_ACTIVE after a divider change or after reg_rst_n, and the 20 ns between FBDIV and EN at the
  PLL, are not measured, and the PLL model does not check that setup. The minimum of 16 reg_clk cycles of CORE_DOWN is
  seen only through STATUS polling, not to the cycle.
* WAITING is checked only while a challenge is owed after its round polynomial was taken, not while the polynomial
  waits in the FIFO.
* Three readings the specification leaves open are not tested: a CTRL write of code 0, 6 or 7 while the core is down
  (ERR_CONFIG or ERR_DOWN), START while CFG holds a LOG_SIZE outside 4 to 12, and MASK_LOADED after an aborted reload
  of a repetition that was already loaded.
* A command that meets a core reset is accepted with any outcome, because the specification does not fix whether it
  reached the core first. Only its completion within 24 cycles is checked.
* test_mode, scan_en, scan_in and scan_out are held low and not checked. Scan is covered by the scan shift simulation.
* Clocks run at their nominal periods with seeded phases only. Only FBDIV 0, 8 and 9 are run.
* +test=abort_timing places its aborts in windows of 10 to 15 ns (net_rst_n) and 12 to 24 ns (ABORT) before rounds 2
  to 4 of one job at n = 6, with every challenge returned at once. The windows were chosen where the abort meets the
  end of a round in the slices on this RTL. Round 1, the rounds of the final unit, other n and late challenges are not
  swept, and an ABORT reaches only two of every nine core cycles for a given reg_clk phase.
* These runs have been run on the RTL, and sign-off's coverage and mutants checks have been run with them at the top.
  At the slice those checks were last run on commit 41d5790, and its bench check, which runs the top testbench,
  passed with this testbench in ``signoff run signoff/scu_slice.toml --only design,bench -j 6 --out
  build/vh_slice_bench``. Gate-level runs belong to sign-off's gatesim check and are not reported here.
* An accepted CLEAR that meets a loss of lock in the same cycle is not placed by any run, because the specification
  does not fix the cycle in which a CLEAR is accepted. This is a listed miss of the testbench, and ``make
  lock-proof`` covers the case on the RTL. A LOCK drop shorter than a reg_clk cycle, and a loss within two cycles
  before a PLL_CTRL write that drops EN_ACTIVE, are taken with either outcome if it holds until CLEAR.
* The reference model's register rules (class Registers) have no LOCK_LOST and give ID 0x5343_5501. The testbench
  does not use them, and its expectations for ID and LOCK_LOST are written from the interface specification.
* The models of the SRAM macros hold their output between reads, where the kit's model drives X while the macro is
  not enabled. A design that relied on the hold could not be shown wrong (slice 108 of the second draw).
* The slice testbench loads the tables only while the slice is idle and loads them again before every ROUND_FIRST,
  as the engine does. A load during a round, or a round on tables that an earlier job has folded, has no specified
  result and is not run.

Layout rule checks
------------------

Sign-off does not measure the PLL's layout rules, the VDDPLL drop or the SLVT share, so the project checks them with
its own OpenROAD scripts. Each script reads one database, prints ``check NAME: ok`` or ``check NAME: FAILED`` with its
figure for every rule, and exits with an error if any rule fails. Every target reads the level's final database
(``build/scu_slice/final.odb`` or ``build/scu_top/final.odb``) unless you name another with ``ODB=...``, and ``make
check-layout`` runs all of them on the final databases.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Rules
   * - ``check-pll``
     - ``scripts/check_pll.tcl``
     - pll_halo, pll_routing, vddpll_pins, vddpll_shorts, vddpll_extent, then pll_views and pll_timing_func and
       pll_timing_shift, one session a mode
   * - ``check-ir-pll``
     - ``scripts/check_ir_pll.tcl``
     - vddpll_drop
   * - ``check-vt-slice``, ``check-vt-top``
     - ``scripts/check_vt.tcl``
     - slvt
   * - ``check-outline-slice``, ``check-outline-top``
     - ``scripts/check_floorplan.tcl``
     - utilization, aspect, sram_pairs (the slice's SRAM pin channels) and channels (between the slices at the top),
       with the other floorplan and scan rules
   * - ``test-layout-checks``
     - the scripts above with the bad cases below
     - each bad case must fail its rules

PLL rules
~~~~~~~~~

The keep-out is the PLL's outline grown by the data sheet's 10 um halo. pll_halo fails on any instance other than
u_pll that overlaps it, fill, taps and macros included. pll_routing reads every net (signal, clock and supply, special
and routed wires) and fails on any metal shape of M1 to M5 that overlaps the keep-out. A via counts by its metal
enclosures, so a via from M5 to M6 counts on M5.

vddpll_pins fails unless u_pll/VDDPLL is the only instance pin on VDDPLL and the VDDPLL port its only port.
vddpll_shorts fails on any shape of another net, or any pin of another instance, that overlaps a VDDPLL shape on the
same metal layer. vddpll_extent fails on any VDDPLL shape that lies outside the keep-out, because the PLL's grid is
planned over the PLL and its halo only (Caserta-SCU integration, Power grid).

The timing rule reads the top SDC through ``constraints/scu_top.func.sdc`` or ``constraints/scu_top.shift.sdc``, as
sign-off does. Each pin of u_pll must carry a clock, lie on a path that ends at a timing check or an output delay
(``find_timing_paths`` through, from and to the pin), or be named in an exception (set_false_path, set_max_delay,
set_min_delay, set_multicycle_path or set_disable_timing) with a comment on the line above it. A path that only a
set_max_delay bounds counts as under that exception, not as timed. pll_views also compares the LEF's signal pins with
the Liberty's.

VDDPLL drop
~~~~~~~~~~~

The PLL draws the specification's 6 mW at the nominal 0.7 V, 8.57 mA, and nothing else is on VDDPLL. M8 and M9 get
8.4e-3 and 8.9e-3 kohm/um (0.336 and 0.356 ohm a square) before the analysis, since the platform gives them no
resistance and PSM stops without one (PSM-0021). The two bumps are 16 um pads centred on VDDPLL's M9 pins, one at
the south end and one at the north end of the strap group, each taken as source points across its pad
(Caserta-SCU specification, Power and IR drop). The drop is read at u_pll/VDDPLL and judged against 2% of 0.7 V
(14 mV).

SLVT share
~~~~~~~~~~

The specification limits SLVT cells to 32% of the cells of each level (Caserta-SCU specification, Modes and test), so
check_vt.tcl judges the share by count. It reports the area share as well. Every standard cell counts except taps,
end caps, fill and decap, and a cell whose name ends in none of _L, _R and _SL fails the check.

Clock-path slew
~~~~~~~~~~~~~~~

No SDC in ``constraints/`` sets ``set_max_transition -clock_path``, so there is no clock-path slew limit to measure
at the clock tree's pins, and no script is written for it. Sign-off's slew check still
holds every pin to the Liberty limits. If a clock-path limit is added, the measurement must be written and run at each
corner and mode on the final layout.

Bad cases
~~~~~~~~~

``make test-layout-checks`` runs each case on the placed databases and passes only if the check exits with an error
and prints every listed rule as FAILED. A crash therefore fails the test.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Rules that fail (figure)
   * - ``tests/cases/top_bad_pll.tcl``
     - a buffer moved 5 um into the halo, an M3 wire with a via to M4 across the PLL, a VSS strap on M4 through the
       halo, a tap cell's VDD on VDDPLL, a VSS shape across a VDDPLL strap on M7
     - pll_halo, pll_routing (4 shapes), vddpll_pins, vddpll_shorts
   * - ``tests/cases/top_pll_no_exceptions.tcl``
     - every exception that names a PLL pin dropped as the SDC is read
     - pll_timing_func (8 of 10 pins)
   * - ``tests/cases/top_pll_no_paths.tcl``
     - LOCK and EN cut from their nets, so the bounds that name them time nothing
     - pll_timing_func (2 pins, named with no path left)
   * - a copy of the top SDC without comments, written by the target into ``build/layoutcheck/``
     - the PLL's exceptions without their reasons
     - pll_timing_func (8 pins, exception without a comment)
   * - ``tests/cases/top_thin_vddpll.tcl``
     - VDDPLL straps on M7 to M9 cut to 0.064 um, one via array left on each M6 pin bar
     - vddpll_drop (77.4 mV, 11.1%)
   * - ``tests/cases/slice_slvt.tcl``
     - every second RVT cell swapped for its SLVT twin
     - slvt (45.5%)
   * - ``tests/cases/slice_bad_outline.tcl``
     - 15% more cell area, the die stretched to 1.6 times its width, one SRAM pin channel widened to 13 um
     - utilization (65.3%), aspect (1.600), sram_pairs
   * - ``tests/cases/top_wide_channel.tcl``
     - u_slice0 moved 4 um north
     - channels (west 14.97 um)

The whole run takes about 10 minutes on one thread, most of it in the two floorplan checks, whose scan tracing takes
about 3 minutes at the slice and 5.5 at the top.

Results on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``make check-layout`` in the ``make signoff`` of the clean checkout of release 1.2 (run
record *Release 1.2*), on both levels' final databases. Every rule passed, the slice's floorplan and the top's
placement rules included (macros, SRAM rows and pairs, keep-outs, pin side, layers, scan, supplies, slices, spine and
mask SRAM).

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
     - Limit
     - Result
   * - pll_halo
     - 0 instances in the PLL and its 10 um halo
     - 0
     - ok
   * - pll_routing
     - 0 wire and via shapes on M1 to M5 over the PLL or its halo
     - 0
     - ok
   * - vddpll_pins
     - u_pll/VDDPLL alone
     - u_pll/VDDPLL
     - ok
   * - vddpll_shorts
     - 0 shapes touching the 109 VDDPLL shapes on M6 to M9
     - 0
     - ok
   * - vddpll_extent
     - 0 VDDPLL shapes outside the PLL and its halo
     - 0
     - ok
   * - pll_views
     - LEF and Liberty give the same ten signal pins
     - the same pins
     - ok
   * - pll_timing_func, pll_timing_shift
     - 10 PLL pins, each timed or bounding a path under a commented exception
     - every pin
     - ok
   * - vddpll_drop
     - 2.73 mV, 0.389%
     - 2%
     - ok
   * - slvt, slice
     - 11.1% of the cells (3,715 of 33,502), 10.5% of the cell area
     - 32% of the cells
     - ok
   * - slvt, top
     - 10.7% of the cells (5,185 of 48,348), 9.7% of the cell area
     - 32% of the cells
     - ok
   * - utilization and aspect, slice
     - 51.2% beside the SRAMs, 1.400
     - 52%, 1 to 1.5
     - ok
   * - channels, top
     - west 10.97 um, east 10.97 um
     - 12 um
     - ok

Limits of these checks
~~~~~~~~~~~~~~~~~~~~~~

* vddpll_shorts compares metal shapes on the same layer. Spacing, cut-only overlaps and shorts inside the slices'
  abstracts are left to sign-off's DRC and LVS.
* The bumps' places are not fixed by any document. The check assumes the two pads described above, and one point
  source a bump read 0.35% in a trial on the same database. The voltage is 0.7 V, and at the slow corner's 0.63 V the
  same 6 mW would read about 23% more in percent. PSM joins the PLL to the grid at one node, so the spread of its
  current over the four M6 pin bars is not modelled.
* The timing rule is structural. It shows that each pin is under a check or a commented exception, not that the
  slack is met, which sign-off's timing judges. It takes any comment above an exception as its reason and does not
  read it.
* The negative tests run on the placed databases. They show that each rule can fail.

Scan shift and four-state simulations
-------------------------------------

Two short simulations in Icarus Verilog cover what sign-off does not: that every scan chain of each level's netlist
shifts, and that no control output of the top is unknown once the resets have been applied. ``make scan-shift-slice``,
``make scan-shift-top`` and ``make four-state`` run them, and each also runs its bad cases, which must fail. ``make
test-scan-shift`` and ``make test-four-state`` run the bad cases alone. Every file goes to ``build/simcheck/``.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The testbench (``tb/scan/scan_shift_tb.sv``) holds test_mode and scan_en at 1 and the three resets and every
functional input inactive, and runs ref_clk, net_clk and reg_clk at 10 ns. In test mode ref_clk reaches the core
through the clock mux, so chains 0 to 9 shift on ref_clk, chain 10 on net_clk and chain 11 on reg_clk. The three
clocks rise at 0, 3 and 6 ns in each period. A chain that passed from one clock into a later one would then lose a
stage at the crossing and show a short length.

Every chain is driven at once with its own pseudo-random pattern, as long as the flow's longest chain plus 200 bits.
Every flop starts unknown, so the first known bit at a scan output gives that chain's length. From there on, each
output bit must equal the input delayed by that length, inverted when the length is odd, because each SDFH drives
the chain from QN. The script then checks each length against the flow's ``scan: chain N in the D domain has K
flops`` line of the level's global placement log, and the sum of the lengths against the number of scan flops in the
netlists. Any wrong bit, unknown bit, length or polarity fails the run.

The netlists are the levels' ``final.v`` files, and the top's four slices use the slice's ``final.v``. A target fails at
once when a netlist or a flow log is missing. The SRAM and PLL models come from ``sim/``. The combinational cells use
the kit's models, which exist for RVT only, so ``scripts/scan_shift_sim_cells.tcl`` writes a copy for each threshold
voltage into ``build/simcheck/`` at every run. The flops, latches and clock gates use the testbench's own models in
``tb/scan/scan_shift_cells.sv``, whose outputs change 10 ps after the clock edge, so that no flop can take a neighbour's
new value in the zero-delay clock tree. With ``SCAN_CELLS=kit`` the kit's own sequential models are used instead, which
takes about twice as long. Taps, fill and decap are empty modules. The input pattern changes at random with a mean run
of 8 bits (``SCAN_RUN_LENGTH``), because most of the run time goes to the switching of the functional logic behind the
chains. A fully random pattern took 9 min 48 s at the top and 47 s at the slice.

The figures below come from the final netlists of the build recorded in the run record *Closure round*.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flow
     - Measured
   * - 0, 2, 4, 6 (slice chain 0)
     - ref_clk
     - 1,980
     - 1,980
   * - 1, 3, 5, 7 (slice chain 1)
     - ref_clk
     - 1,979
     - 1,979
   * - 8 and 9
     - ref_clk
     - 2,532 each
     - 2,532 each
   * - 10
     - net_clk
     - 1,573
     - 1,573
   * - 11
     - reg_clk
     - 97
     - 97

``make scan-shift-slice`` passed with 3,959 flops on the slice's two chains and 3,959 scan flops in its netlist, in
19 s. ``make scan-shift-top`` passed with 22,570 flops on the twelve chains (6,734 of the top's own and 3,959 in each
slice), in 199 s.

.. list-table::
   :header-rows: 1

   * - Bad case (``scripts/scan_shift_sim_break.tcl``)
     - Result on the final netlists
   * - Scan input of a scan flop of the slice left unconnected
     - chain 1 never shows a known bit, and the chain lengths and the scan flop count differ
   * - Scan inputs of two scan flops of the slice exchanged
     - chain 1 measures 1,950 flops against the flow's 1,979
   * - scan_in connections of u_slice0 and u_slice1 exchanged in the top
     - chains 0 to 3 keep their lengths and show 328 to 365 wrong bits each

Each bad case failed, as it must, in the same runs.
``make scan-shift-top`` runs the top and its bad case side by side in 4 min 22 s.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The top's RTL is simulated with every register starting unknown. Icarus cannot read some of the RTL's forms (variable
indices into arrays of arrays in scu_sum and scu_final, and a conditional enumeration assignment in scu_engine), so
``scripts/four_state_elaborate.tcl`` first elaborates the RTL with Yosys (read_slang and proc, no optimization) into
plain Verilog and drops every initial value, as synthesis does. The clock gate and the DFFASRHQNx1 cells use the
kit's models, and the SRAMs and the PLL the models in ``sim/``.

The testbench (``tb/four_state/four_state_tb.sv``) drives every input to a known value and holds the three resets
low for 40 ns. It releases reg_rst_n 0.5 ns after a reg_clk edge, net_rst_n 0.1 ns after a net_clk edge and core_rst_n
3.3 ns later, by 47.2 ns. It then reads STATUS until CORE_DOWN clears, writes CLEAR, reads registers 0 to 4, and runs
one job at n = 4 (LOAD_MASK with 12 beats, LOAD_TABLES with 16, START, four round polynomials answered, two result
beats taken). The run stops 500 reg_clk cycles after the release (2.05 us, about 2,000 net_clk cycles). The data
values are not compared, which the main testbench does. Every signal below is sampled every 100 ps, and an unknown
value counts only if it is still there 1 ps later.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
     - Samples
     - Last unknown
   * - ld_ready, tr_chal_ready, rs_valid, tr_poly_valid, reg_ack
     - known from 1 ns to the end, and 0 while their own reset (net_rst_n, or reg_rst_n for reg_ack) is low
     - 20,496 each
     - never
   * - scan_out[11:0], u_pll.LOCK, u_pll.CLKOUT
     - known from 50.7 ns, the first reg_clk edge after the last release
     - 20,000 each
     - never
   * - u_pll.EN, u_pll.FBDIV (the PLL's input pins)
     - known from 50.7 ns
     - 20,000 each
     - 10.7 ns
   * - rs_data, rs_last
     - known while rs_valid is high
     - 20
     - never
   * - tr_poly_data
     - known while tr_poly_valid is high
     - 40
     - never
   * - reg_rdata
     - known while reg_ack is high
     - 3,120
     - never

``make four-state`` passed on commit b7a7f9d in 21 s, of which the RTL run took 11 s. u_pll.EN and u_pll.FBDIV were
unknown for the first 10.7 ns of the power-up reset, until the register reset, which acts through a two-stage
synchronizer, reaches the PLL control. The interface specification (Caserta-SCU interface, PLL_CTRL) says that
EN_ACTIVE is low while reg_rst_n is low, so the check now judges u_pll.EN from time zero as a handshake, held low
while reg_rst_n is low. It failed on that RTL, and passed (13 s) once the enable was gated by reg_rst_n at RTL
freeze. FBDIV stays unknown for those 10.7 ns, while the enable is low, which the PLL allows.

The bad case (``tests/cases/four_state_no_ack_reset.patch``) removes the reset of the register acknowledge in a
copy of scu_reg_if.sv. It failed as it must: reg_ack is unknown from 43.3 ns, just after reg_rst_n rises, to the end
of the run, and the first STATUS read gets no acknowledge. The rule that the handshakes are low during their reset
has no bad case of its own.

Limits of these simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The scan simulation shifts only. Capture, the scan enable's switching and the timing of the shift are not
  simulated (the shift mode's timing belongs to sign-off), and all cells have zero delay.
* Each chain's length and every bit of a pattern that has passed its whole length are checked, but the order of the
  flops in a chain is not, because the flow writes no scan order. Two flops of one chain that exchange places in the
  path without changing its length pass. Only 201 bits reach the output through the longest chain of each level.
* A chain that passes into another clock is found only where the second clock rises later in the period.
* The four-state simulation runs the Yosys elaboration, not the RTL source. An ``if`` on an unknown condition becomes a
  multiplexer that merges both branches, which is in general more pessimistic than an RTL simulator.
* It runs one reset sequence with fixed clock phases, no reset during traffic and one job at n = 4. Internal signals
  other than the PLL's pins are not checked, and the result and round polynomial buses were valid in only 20 and 40
  samples.

Flat timing
-----------

Sign-off times each level alone, and at the top the four slices are their timing model. The flat check times the top's
final netlist and SPEF with the slice's own final netlist and SPEF under each of u_slice0 to u_slice3, so the paths
across the slice boundaries run through real cells and wires, and every slice register sees the top's clock tree in
front of its own. It runs in plain OpenSTA (``sta``), one session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - Input
     - Files
   * - Cells
     - the kit's Liberty of the corner (the Makefile's SLOW_LIBS for SS, FAST_LIBS for FF), the sequential files
       copied into the session's folder with the clock gates' conditional arc left out (see Clock gates)
   * - Macros
     - fakeram_256x128.lib and fakeram7_128x64.lib of the platform, ``views/scu_pll_SS.lib`` or ``scu_pll_FF.lib``.
       The slice's timing model is not read.
   * - Netlists
     - ``build/scu_slice/final.v``, then ``build/scu_top/final.v``, in which scu_slice is undefined, linked as scu_top
   * - Parasitics
     - ``build/scu_top/final.spef``, then ``build/scu_slice/final.spef`` with ``read_spef -path`` for each slice copy
   * - Constraints
     - ``constraints/scu_top.func.sdc`` or ``scu_top.shift.sdc`` with ``clock_tree_built`` set, so every clock is
       propagated, and the slice constraints' 10% derate on fakeram_256x128, which the top constraints leave out.
       As in sign-off's timing sessions, the analysis is on-chip variation with recovery, removal and clock gating
       checks enabled.

Running the check
~~~~~~~~~~~~~~~~~

``make flat-timing`` runs func and shift at SS and FF (``scripts/flat_timing.tcl``), two sessions at a time on one
thread each, and then the two bad cases of ``make test-flat-timing``. It depends only on the files above, not on the
flow's targets. Each session writes into ``build/flat/MODE_CORNER/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - groups.rpt
     - setup and hold WNS and TNS of every path group
   * - setup.rpt, hold.rpt
     - the 20 worst paths each way
   * - boundary_setup.rpt, boundary_hold.rpt
     - worst slack, TNS and violating endpoints of each crossing (into and out of each slice), then the 20 worst
       boundary paths with their slice pins
   * - annotation.rpt
     - ``report_parasitic_annotation -report_unannotated``, split into drivers with and without loads
   * - check_setup.rpt
     - unconstrained endpoints, unclocked registers, loops and generated clocks
   * - flat.log, summary.txt
     - the session's log and its line ``flat MODE CORNER: setup X ps, hold Y ps, unannotated N``

Each session prints ``flat check RULE: ok`` or ``FAILED`` for the rules inputs, link, parasitics, setup, hold,
boundary, annotation, constrained, gates, clocks and sections, and exits with an error if any fails. A missing input
file, an sta error, a warning while linking (other than the black boxes of tap, fill and decap cells) or reading
SPEF, a negative slack, an unannotated driver with a load, a partially annotated driver, a check_setup finding, an
unconstrained endpoint that ``doc/flat_unconstrained.txt`` does not list for the mode with a reason, an untimed clock
gate enable or gated register, an ideal clock or a missing report fails. check_setup.rpt ends with the unconstrained
endpoints, each with its listed reason and whether a set_max_delay bounds it, and with each clock gate and the
registers behind it. The list holds the first stages of the four reset and lock synchronizers:

.. include:: flat_unconstrained.txt
   :literal:

You name other inputs with ``FLAT_SLICE_NETLIST``, ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_SPEF``, ``FLAT_TOP_SPEF`` and
``FLAT_SDC``, as ``make handoff-shift`` does with the delivered files. ``FLAT_SPEF=0`` reads no SPEF,
``FLAT_IDEAL_CLOCKS=1`` keeps the clocks ideal and ``FLAT_KIT_GATES=1`` reads the kit's sequential Liberty unchanged.
These are for development and tests, and each fails its rule. ``make flat-netlists FLAT_SLICE_STAGE=... FLAT_TOP_STAGE=...`` writes netlists and SPEF of an
earlier database into ``build/flat/`` (the SPEF is OpenROAD's placement estimate). ``make flat-timing-reference``
reads the top's final database with the slice as its timing model and compares the registers that the port budgets
count from with those of the flat sessions.

Port budgets
~~~~~~~~~~~~

The SDC sources ``/opt/signoff/sdc.tcl`` and gives its port delays from ``at_mean_arrival``, the register nearest the
mean clock arrival. In plain sta this runs without an error but does not keep the SDC's meaning. The file can leave the
macros out only through the OpenROAD database, and the flat netlist adds the slices' own registers. In the first
session on the placed netlists it took ``u_slice0/difference[0]$_DFF_P_/CLK`` as the core_clk reference. While the
SDC is read, the check therefore limits sta's register query to the top's own standard-cell registers, which are the
candidates that the top has on its own. ``make flat-timing-reference`` found the same register for every clock, mode
and corner (12 of 12) on the final layouts.

Clock gates
~~~~~~~~~~~

The kit's ICG has three CLK to GCLK arcs: a falling one for ENA or SE high, a falling one for both low, and a default
arc for both edges. OpenSTA takes the default arc only while no conditional arc holds. In shift, test_mode holds every
gate's SE at 1, so the first arc always holds, the gate passes the falling edge alone, and no register behind it has
a check (``tests/cases/flat_gate.v`` shows it on one gate). Sign-off's timing sessions read the kit's sequential
Liberty with that first condition left out, so the default arc carries the rising edge in every mode and SE is timed
at its constant. The check does the same, on a copy that ``scripts/gate_liberty.tcl`` writes into the session's
folder, in both modes.

It then follows each gate's GCLK through buffers and inverters to the registers it clocks, and checks that each
gate's ENA has a setup and a hold path and that every register behind a gate has a clock at its clock pin and no
unconstrained input. Up to release 1.5 the gates were u_final_clock_gate and u_mask_clock_gate at the top and
u_clock_gate in each slice. Release 1.6 replaces the top's two with the inferred gates and their placement copies
(*Clocks, resets and crossings*, Clock gating). On release 1.6's development build it timed the enables of all
117 gates and the 18,521 registers behind them, and its test now takes any number of gates (*Release 1.6*, Sign-off). SE is held at 0 in func
and at 1 in shift, so it has no path to time.

Boundary paths
~~~~~~~~~~~~~~

Every slice port is registered inside the slice. A path across a boundary either starts outside a slice and ends at
a register that one of its inputs feeds, or starts at a register that drives one of its outputs and ends outside it.
The check finds these start and end points with ``get_fanin`` and ``get_fanout`` and leaves out core_clk. Paths out of
a slice are searched with ``-from`` and ``-to``. Paths into a slice are searched with ``-to`` alone, the 10 worst of
each endpoint, keeping those that start outside the slice. An endpoint whose 10 paths all start inside the slice is
counted as hidden, because its boundary path can then only be better than those.

Two searches are avoided because OpenSTA does not finish them on this netlist. ``-through`` all slice pins ran for more
than 25 minutes, and ``-from`` a set that holds the register which the port delays take as reference never returned.
In shift at SS that register is ``slice_ld_data[35]``, which feeds u_slice0.

Bad cases
~~~~~~~~~

``make test-flat-timing`` runs the cases side by side. It passes only when each does what is listed, so a crash or
a rule that is not reached fails the test.

.. list-table::
   :header-rows: 1

   * - Case
     - Must show
     - Result on the final layouts
   * - ``tests/cases/flat_boundary_load.tcl``, func SS: 400 fF on the top's net into ``u_slice2/ld_data[5]``
     - setup and boundary FAILED, the path through the pin negative and listed among the boundary paths
     - 478.3 ps before, -3,735.8 ps after, listed
   * - func FF with the SPEF of u_slice3 left out (``FLAT_SPEF_LEAVE_OUT=u_slice3``)
     - annotation FAILED with partially annotated drivers
     - 39,052 unannotated and 308 partially annotated drivers
   * - shift FF with the kit's sequential Liberty unchanged (``FLAT_KIT_GATES=1``)
     - gates FAILED with untimed registers, constrained FAILED with unlisted endpoints
     - on the release 1.1 layouts: 24,467 unconstrained endpoints, 24,463 of them not listed, and 15,813 of the
       16,260 registers behind the gates untimed
   * - ``tests/cases/flat_gate.v``, one kit ICG in front of one register with SE at 1, with the kit's Liberty and
       with the copy
     - no setup path to the register with the first, one with the second
     - 0 and 1 paths

Results
~~~~~~~

These figures come from ``make flat-timing`` in the ``make signoff`` of the clean checkout of release 1.2 (run record
*Release 1.2*). The four sessions took 111 s to 122 s, two at a time, and the whole target 377 s with its cases.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Boundary setup (ps)
     - Boundary hold (ps)
     - Unconstrained endpoints (listed)
     - Registers behind the gates, untimed
   * - func SS
     - +2.2
     - +23.8
     - +33.2
     - +53.4
     - 4 (4)
     - 16,260, 0
   * - func FF
     - +206.0
     - +2.2
     - +240.8
     - +12.3
     - 4 (4)
     - 16,260, 0
   * - shift SS
     - +5,442.5
     - +23.8
     - +5,476.2
     - +53.4
     - 4 (4)
     - 16,260, 0
   * - shift FF
     - +5,694.6
     - +2.2
     - +5,696.1
     - +12.3
     - 4 (4)
     - 16,260, 0

No endpoint violates in any session, no boundary endpoint is hidden, and every driver with a load is annotated (313
drivers without a load are not, such as unused SRAM read bits). In both shift sessions every gate's ENA is timed
against its clock with SE held at 1.

Limits of the flat check
~~~~~~~~~~~~~~~~~~~~~~~~

* OpenSTA joins the two SPEFs at a slice pin only when the top's is read first. For a net that the top drives into a
  slice, the driver's load still leaves out the slice's part of the wire, while the wire delay to the slice's input
  buffer is counted. In a ``report_dcalc`` probe of ``ld_data[0]`` of u_slice0 on the placed netlists, the driver's
  load was 2.62 fF with and without the slice's SPEF, so the slice's 0.39 fF of wire is missing from it.
* Paths into a slice are the 10 worst of each endpoint. A hidden endpoint is counted, but its boundary slack is not
  reported.
* A path that leaves a slice and comes back into the same slice is not counted as a boundary path. The slice
  registers every functional port, so only the test ports could form one.
* SE of each clock gate has no path to time in either mode, since test_mode holds it at a constant.
* The multiple-clock check of check_setup is left out, because it ignores case analysis and lists every register
  behind the clock mux under both of its clocks.
* Only SS and FF are run. Pulse width, slew, capacitance and fanout limits, crosstalk and the TT corner are left to
  sign-off.
* ``test-flat-timing`` failed on the placed netlists with propagated clocks, because the unbuilt trees put other
  boundary paths ahead of the bad case's. It passed there with ideal clocks, and on the final layouts.
