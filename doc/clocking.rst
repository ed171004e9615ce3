Clocks, resets and crossings
============================

Caserta-SCU runs in four clocks. The core (job engine, slices, mask store and the core side of every FIFO) runs on the
PLL output, the stream and transcript ports on net_clk, and the register port with the PLL control and the reset
controller on reg_clk. The three functional clocks are asynchronous to each other. Data crosses between them in four
asynchronous FIFOs with Gray-coded pointers and in one four-phase handshake with held data. Every synchronizer is two
flip-flops in ``scu_sync``.

The core's reset cannot depend on the core clock, because core_clk stops whenever the PLL is disabled or out of lock.
A reset controller in reg_clk therefore decides when the core is down. It tells the network side first, resets the
core four reg_clk cycles later through a reset synchronizer that asserts without a clock, and lets the FIFO sides flush
each other by a request and acknowledge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - core_clk
     - PLL CLKOUT (ref_clk x FBDIV) through ``u_clock_mux``; ref_clk in test mode
     - 0.8889 ns at FBDIV = 9
     - engine, slices, mask store, core side of ``u_link`` and ``u_reg_if``, ``u_core_reset_sync``
   * - net_clk
     - port
     - 1.0 ns
     - network side of ``u_link``, network reset synchronizer
   * - reg_clk
     - port
     - 4.0 ns
     - ``u_reg_if`` registers and PLL control, ``u_reset_ctrl``
   * - ref_clk
     - port
     - 8.0 ns
     - PLL reference, and core_clk in test mode

``scu_clock_mux`` is a plain two-input mux. Its select is test_mode, which is held in each mode, so the mux never
switches while a clock runs and needs no glitch-free structure. The kit has no dedicated clock mux cell. The clock
gate wrapper ``scu_clock_gate`` holds one ICGx1_ASAP7_75t_R with its SE pin on the test enable. Only the slices use
it, and the top's gates are inferred by synthesis.

Clock gating
------------

Every register of the top that loads behind an enable, in a group of 16 or more on one clock and one enable, is
clocked through one inferred ICGx1_ASAP7_75t_R unless its enable comes from an input port. No register has two gates
in series. *Caserta-SCU specification*
gives the rules, what stays ungated and the tree targets (Clocks, Clock gating), and the synthesis figures (Area of
the top).

Gates
~~~~~

Synthesis (``flow/synth.tcl`` with ``CLOCK_GATE_MIN=16``) first lists the registers whose enable reaches an input port
through logic and leaves them with their hold multiplexer. Yosys's clockgate pass then gates each remaining group of at
least 16 registers on one clock and one enable. Each gate is named after its registers' common prefix, with
``.clock_gate`` added (for example ``core_ld_data.clock_gate``). The final and mask units hold their registers on their
unit enable, so that enable is part of the enable of each gate below it. The final unit's multiplier is mapped as a kept
module, so synthesis flattens it before it ties each gate's SE to test_mode, and it stops if any gate is left with
another test enable. ``make top-units`` infers the same gates for its breakdown by unit and may leave a gate in a kept
module closed (``CLOCK_GATE_COUNT_ONLY=1``), because its netlist is never laid out.

The synthesis report, ``build/scu_top/clock_gates.txt``, has one line a gate with its clock, its name, its number of
registers, its enable and its first and last register, and then a total for each clock. The multiplier's gate is
counted under ``u_final.u_multiplier/clk``, which is core_clk. A group that you expected gated and that is missing
from the report either has fewer than 16 registers or takes an input port in its enable, and synthesis prints the
second kind by unit and port (``clock_gates:`` lines of ``synth.log``).

Placement
~~~~~~~~~

The placement stage (``make top-place`` with ``CLOCK_GATE_SPAN=40`` and ``CLOCK_GATE_ESTIMATE=70``) splits and places
the gates as the specification gives, in ``flow/clock_gates.tcl``. A copy is named after its gate with
``_clone_N`` added, and it drives a net named after the gate's output with the same suffix. In release 1.6 the stage
added 47 copies to the 66 gates, 113 gate branches in all.

The stage then times the enable paths with each gate's clock pin at -70 ps and its output at 0, and it appends two
paths to ``place_timing.rpt``: the worst enable path and the worst path into a gated register. Its log gives both
slacks on one ``place:`` line. In release 1.6 they were +34.0 ps and +75.2 ps.

Tree
~~~~

The tree builder builds each gate's branch and the root tree over the gates and the ungated registers, behind the
delay chain (``flow/top_cts.tcl``). In release 1.6 it balanced the 113 gate branches among themselves, but its first
result left the ungated registers and the gates with small groups 45 to 75 ps early, and core_clk's spread was
129.3 ps at SS.

The tree stage therefore balances the leaves before its first repair. Each round measures each leaf net's mean
register latency at SS and puts one BUFx4_ASAP7_75t_SL between each leaf net that is still more than 10 ps early
(``CLOCK_BALANCE_THRESHOLD``) and its registers. The buffer goes below the leaf net, so that a gate or buffer already
on the net keeps its delay. The aim is the clock's mean over its gated registers, fixed in the first round, or
over all its registers where the clock has no gate. Both SS and FF are loaded in the stage, so only the arrivals of
the SS paths are used. The stage stops after a round that adds no buffer, or after six rounds. In release 1.6 it took
5 rounds and added 93 buffers (``clkbuf_balance_N``).

The chain of ten BUFx12_ASAP7_75t_SL (``CLOCK_DELAY_STAGES=10``, ``clkbuf_delay_0`` to ``clkbuf_delay_9``) stays as in
release 1.5. The first gated tree already put the top's registers 24.2 ps (SS) and 15.5 ps (FF) after the slices'
registers, against release 1.5's 28.0 ps and 21.2 ps, because the root tree over the gates is shallower than release
1.5's tree and takes up the gate's delay. Taking out one 21 ps buffer would have left the offset 20 ps off
release 1.5's, so the chain was not shortened.

``make tree-report`` on the tree stage's database (release 1.6, commit 15e5bc2) gave these figures:

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.5
     - Release 1.6
     - Target
   * - core_clk spread at SS
     - 66.2 ps
     - 39.2 ps
     - at most 60 ps
   * - core_clk spread at TT and FF
     -
     - 35.7 ps and 34.3 ps
     -
   * - port registers against their clock's mean, every clock at SS, TT and FF
     -
     - within 14.0 ps
     - within 40 ps
   * - offset of the top's mean core_clk latency to the slices' registers at SS
     - 28.0 ps
     - 28.7 ps (+0.7 ps)
     - within 20 ps of release 1.5's
   * - the same offset at FF
     - 21.2 ps
     - 18.0 ps (-3.2 ps)
     - within 20 ps of release 1.5's
   * - hold buffers at the tree stage
     - 1,584
     - 2,806
     - at most 1,742, missed

The hold target is missed. Most of the extra buffers sit ahead of gated registers whose hold multiplexer is gone,
because the multiplexer had padded their short register-to-register paths:

.. list-table::
   :header-rows: 1

   * - Registers
     - Hold buffers, release 1.5
     - Release 1.6
   * - load FIFO words
     - 163
     - 791
   * - final unit's odd, even and delta
     - 148
     - 431
   * - result FIFO
     - 50
     - 177
   * - round polynomial FIFO
     - 19
     - 141
   * - ``u_sum.g_point``
     - 8
     - 116

The miss stays open (*Design review*, G5). ``make top-cell-figures CELLS_ODB=...`` counts a database's placed, spare,
tap, fill, clock tree and hold cells into ``build/top_cells/``.

Reading the tree report
~~~~~~~~~~~~~~~~~~~~~~~

``make tree-report`` measures one top database at SS, TT and FF, in one OpenROAD session of two threads a corner,
and judges the figures against the tree targets. The top's tree stage runs it on its database
(``TREE_ODB=build/scu_top/cts.odb``, ``TREE_OUT=build/scu_top/tree``), and a missed target fails the stage. To measure
another database, give ``TREE_ODB`` and ``TREE_OUT``, and ``TREE_SPEF`` for a routed one. Without a SPEF the wires
are estimated from placement. The report needs the slice's own latency at each corner, which ``make slice-latency``
measures on the slice's final database and SPEF into ``build/slice_latency/``.

A register's latency is taken at its clock pin, midway between its early and late arrival, and macros and gates are left
out. A port register is one that captures from an input port or launches to an output port in the functional mode. The
clock and reset ports are left out, and the test ports are held constant in that mode. The slices' registers are taken
at the arrival at each slice's core_clk pin plus the slice's own mean latency below the pin, and the offset is the top's
mean core_clk latency less the slices' mean. Each corner writes ``tree_CORNER.txt`` with these lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Gives
   * - ``source:``
     - the database, and the SPEF or ``placement estimate``
   * - ``tree: CLOCK CORNER registers``
     - count, mean, earliest, latest and spread of the clock's registers
   * - ``tree: CLOCK CORNER port_registers``
     - count of port registers, and the one farthest from the clock's mean with its distance
   * - ``port: CLOCK CORNER PIN``
     - one port register's latency and its distance from the mean
   * - ``slice: INSTANCE CORNER``
     - arrival at the slice's pin, the slice's own latency and their sum
   * - ``offset: core_clk CORNER``
     - the top's mean, the slices' mean and the offset

``scripts/clock_tree_judge.py`` reads the three files and writes ``tree_report.txt``: a table of each clock and
corner, the offsets, then one ``tree-judge: PASS`` or ``tree-judge: FAIL`` line a target, with a ``tree-judge:   over``
line for each port register beyond 40 ps. Its last line is ``tree-judge: PASSED`` or says how many targets were
missed. A missing corner, an unparsed line, corners measured on different databases or a missing reference fails the
judge. The references are release 1.5's offsets (``TREE_REFERENCE_SS=28.0``, ``TREE_REFERENCE_FF=21.2``). The hold
target is not judged here, so read the hold repair's buffer count in the tree stage's log.

``make test-tree-report`` reads the same folder and judges bad inputs made from it: references 50 ps off at SS and at
FF, a folder without TT, and a copy of the database with four buffers ahead of the net_clk port register nearest the
clock's mean. It passes only if each bad input misses its target.

Resets
------

Each reset input is asynchronous and active low. reg_rst_n and net_rst_n pass through a two-stage synchronizer in their
own clock and then act as synchronous resets. The four handshake outputs of the network ports and reg_ack are also
gated directly by their raw reset, so they drop in the same moment that the reset input falls, before the synchronized
reset has acted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What a reset of this domain alone does
   * - reg_rst_n
     - 4 reg_clk cycles (16 ns)
     - Resets CFG, PLL_CTRL, ERR_DOWN, ERR_PLL, the register port and the reset controller. The PLL's enable falls
       with reg_rst_n, so the PLL stops at once. CORE_DOWN rises at the third reg_clk edge, when the synchronized
       register reset acts. The core, which has no clock by then, is reset four reg_clk cycles after the register
       reset ends. The job is aborted and the core leaves reset with ABORTED set. reg_ack is low while reg_rst_n is
       low, and an access in flight is abandoned.
   * - core_rst_n
     - 2 ns
     - Captured asynchronously by the reset controller. CORE_DOWN rises, the network side closes and waits for the
       core's flush, and the core (including the core side of every FIFO and of the register crossing) is reset four
       reg_clk cycles later. The job is aborted. An offered tr_poly or rs beat stays offered.
   * - net_rst_n
     - 4 net_clk cycles (4 ns)
     - Resets the network side of the link. ld_ready, tr_chal_ready, rs_valid and tr_poly_valid are low at once, an
       offered beat is withdrawn, and the network side requests a flush of every FIFO. The core sees
       ``core_net_reset`` and aborts the job.

The minimum low time of reg_rst_n and net_rst_n covers the two synchronizer stages plus one edge at which the
synchronous reset acts. Every pipeline and handshake of those domains is reset by that one edge, and the flush of the
FIFOs runs after the reset by itself, so a longer reset is not needed. core_rst_n only has to reach the asynchronous
capture flops, which take any pulse.

A loss of LOCK or a drop of EN_ACTIVE acts as core_rst_n. Two causes at once give one down period.

Reset controller
----------------

``scu_reset_ctrl`` runs in reg_clk. core_rst_n and LOCK each force a chain of two DFFASRHQNx1_ASAP7_75t_R flops
asynchronously. After the cause ends, the chain releases two reg_clk edges later, so even a pulse of a few picoseconds
leaves the chain output active for a full cycle. A ``scu_sync`` brings each chain output into reg_clk. EN_ACTIVE and
the register reset are reg_clk signals and are used directly. The controller takes the EN_ACTIVE register itself
(``pll_en_q``), not the copy that reg_rst_n gates for the PLL, so reg_rst_n reaches its counters only through
``u_reg_reset_sync``.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing (reg_clk cycles)
   * - cause starts to CORE_DOWN rising
     - 3 (capture, two synchronizer stages, register)
   * - CORE_DOWN rising to the core reset asserted
     - 4, or 4 after a register reset ends
   * - CORE_DOWN high at least
     - 16
   * - last cause ends to CORE_DOWN falling
     - 8 to 9 (4 to bring the release through the chain and the synchronizer, then 4 quiet cycles), or later when
       the 16-cycle hold has not run out
   * - CORE_DOWN falling to the core reset released
     - the core reset releases 4 core_clk edges after its request falls, which is together with CORE_DOWN

``scu_core_reset_sync`` is the only place where a flip-flop output is asserted without a clock. It is a chain of four
DFFASRHQNx1_ASAP7_75t_R flops, alternately cleared and preset by the reset request so that each QN drives the next D
without an inverter. The request asserts the core reset at once, even with core_clk stopped, and the core leaves reset
on the fourth core_clk edge after the request falls. The core uses the output as a synchronous reset. Because its
assertion is asynchronous to core_clk, a core flop may see the reset one cycle later than its neighbour. That is
harmless because the reset stays asserted for at least 12 reg_clk cycles, and every core signal that leaves the
domain does so through a synchronizer. The core-side FIFO pointers are not cleared by the reset itself, only by the
flush, so the network side never sees them jump.

While test_mode is high the chain is bypassed, and the core reset follows core_rst_n through a two-stage synchronizer
clocked by core_clk, which is ref_clk in test mode. Scan therefore controls the core reset from the core_rst_n port.
Because the synchronizer acts only at ref_clk edges, core_rst_n must stay low for at least 4 ref_clk cycles in test
mode (40 ns at the shift clock), by the same rule as reg_rst_n and net_rst_n. This length follows from the RTL and has
not been simulated. The eight DFFASRHQNx1 cells (``u_reset_ctrl.g_capture[*].u_capture0`` and ``u_capture1``, and
``u_reset_ctrl.u_core_reset_sync.u_stage0`` to ``u_stage3``) and the first stage of every ``scu_sync`` are kept off the
scan chains.

The network side
----------------

CORE_DOWN reaches the network side through its own synchronizer in ``u_link``. Within three net_clk cycles the side
closes: ld_ready and tr_chal_ready fall, the window of a running load is dropped, and no new tr_poly or rs beat is
offered. The core is reset only after that, so the network side never acts on a core pointer that the reset has
touched. The side stays closed until the core has run its flush after the reset. That can be long after CORE_DOWN
rose, because the core clock may be stopped while CORE_DOWN is set.

While the engine reports ``core_aborted``, the load and transcript channels are closed in the same way. The network
side drops the tr_poly entries behind an offered beat, and the core side pops and drops load and challenge entries. A
finished job leaves nothing in these FIFOs.

The result channel keeps a finished job's two beats through an abort. ``u_link`` passes ``u_result`` the open state
of the side without the abort (``net_live``) and the synchronized abort flag (``aborted_seen``) as separate inputs.
While the flag is set, the channel offers a beat with rs_last, or a first beat with its second behind it, which it
tells from the read-side count of its FIFO (``read_used``). The engine pushes nothing while aborted, so a first beat
that is still the last entry belongs to the job that the abort ended. It is dropped once the flag has been seen for
two net_clk cycles. The write pointer of a beat pushed before the abort crosses no later than the flag, because the
flag passes one more core_clk register (``aborted_q``) ahead of the same two synchronizer stages. The two cycles
leave room for a synchronizer that resolves a cycle late. On core-down, during a flush and in the network reset, the
channel drops every entry behind the offered beat.

An offered beat stays offered until the host takes it, and only the network reset withdraws it. If the abort reaches
the core between a job's two pushes and the first beat has already been loaded onto rs, that beat stays offered
alone. ``core_link_clean`` rises when the engine is aborted, the network side has reported closed and
empty for four core cycles in a row, and the core sees every FIFO empty, so CLEAR waits until kept beats are taken.

The four-cycle count restarts only when the synchronized quiet flag falls, so after an accepted CLEAR the count keeps
its value until the fall of ``aborted_q`` has crossed to the network side, cleared ``net_quiet`` and crossed back. An
ABORT accepted before then would find ``core_link_clean`` already set, and the load window of a LOAD_TABLES taken
between the two could reach the network side while it is open. An ABORT that directly follows the CLEAR may find
``core_link_clean`` set, which moves no data: the network side takes a load beat only in a window of LOAD_MASK or
LOAD_TABLES and a challenge only after a job's tr_poly beat, and the CLEAR was accepted with every FIFO empty. So the
count must restart before two CTRL writes after the CLEAR can reach the engine. Counting from the core edge that
accepts the CLEAR, with Tc, Tn and Tr the core_clk, net_clk and reg_clk periods, the RTL of ``u_link``, ``u_reg_if``
and ``u_engine`` gives:

- The count restarts within 4 Tc + 3 Tn: one core edge into ``aborted_q``, up to one net_clk cycle to the first
  synchronizer stage, one more to ``aborted_seen``, one to ``net_quiet``, then up to one core cycle to the first stage
  of ``u_quiet_sync``, one more to ``net_quiet_seen`` and one to ``quiet_count``. Allowing each of the two
  synchronizers to resolve a cycle late gives 5 Tc + 4 Tn.
- Each command after the CLEAR reaches the engine more than 4 Tc + 8 Tr later: one core edge to raise the
  acknowledge, two reg_clk stages to see it and one edge to drop the request, six reg_clk edges through the states
  APPLY, FINISH and RESPOND and the host's four-phase handshake, even when the host answers reg_ack in the same
  cycle, then two core_clk stages of ``u_request_sync`` and one edge to raise ``core_cmd_valid`` before the engine
  takes the command. Two commands take more than 8 Tc + 16 Tr.

The count therefore restarts in time when 5 Tc + 4 Tn <= 8 Tc + 16 Tr, that is Tn <= 4 Tr + 0.75 Tc, which at any
reg_clk up to 250 MHz holds for every net_clk period up to 16 ns at any core clock. At the integration guide's lowest
net_clk of 100 MHz (Tn = 10 ns) and reg_clk of 250 MHz, the count restarts within 80 ns at FBDIV = 1 (Tc = 8 ns)
against more than 128 ns for the two commands, and within 44.4 ns at FBDIV = 9 against more than 71.1 ns. This is a
count of register stages read from the RTL. Every committed bench runs net_clk at 1 GHz in func mode, so no test covers
it.

Flush protocol
--------------

Both sides of the link hold an ``scu_link_flush`` controller, which drives the pointer clear of all four FIFOs on its
side. A side whose reset acts raises its request and keeps its pointers as they are, because the other side may still
read them. The other side, on seeing the request, clears its own pointers, stops using the FIFOs and raises its
acknowledge. On seeing the acknowledge, the requesting side clears its pointers, keeps the request high for two more
cycles so that the cleared pointers cross before the request falls, and then drops the request. The acknowledging
side drops its acknowledge, waits two cycles for the pointers to settle, and returns to normal operation. The
requesting side waits for the acknowledge to fall and two more cycles, and then does the same. Each side leaves its
flush only after it has seen the other side's request or acknowledge, so a reset of either side always flushes both
sides. A reset of both sides at once runs both handshakes in parallel.

``core_net_reset`` is high on the core side from the moment the network request is seen until the core's
acknowledge has completed, so the engine sees a rising edge for every network reset.

Load FIFO depth
---------------

The load FIFO holds 8 words of 128 bits (ADDR_WIDTH = 3 in ``scu_link_load``). The core empties it faster than the
stream fills it. During LOAD_TABLES the engine pops a beat in every core cycle (1.125 beats per ns at FBDIV = 9), and
the slices take every word without back-pressure, while the stream delivers at most one beat per net_clk cycle. LOAD_MASK
pops in every other core cycle, so its 12 beats are paced by the core at any depth. The depth therefore only has to
cover the pointer round trip at one beat per net_clk cycle.

ld_ready is a register. It stays high only if the committed count (the stage register plus ``write_used``) leaves room
for the beat taken in the same cycle, so the FIFO needs two entries more than the number of net_clk cycles for which a
beat stays committed.

.. list-table::
   :header-rows: 1

   * - Step of a beat taken at net_clk edge 0
     - net_clk
     - core_clk
   * - stage register, written into the FIFO at edge 1
     - 1 cycle
     -
   * - write pointer through ``u_write_gray_sync``, pop, read pointer register
     -
     - 3 edges (1.8 to 2.7 ns after edge 1)
   * - read pointer through ``u_read_gray_sync`` into ``write_used``
     - 2 edges (edge 4 or 5)
     -
   * - committed in all
     - 4 or 5 cycles
     -

With 5 cycles committed the FIFO needs 7 entries, and the Gray pointers round this up to 8. The link testbench
(``scu_link_tb +test=load``, core_clk 1.125 GHz) took the 4,096 beats of its full-rate load in 4,096 consecutive
net_clk cycles with 8 entries, exactly as with 16, and 4,103 net_clk cycles from the window to the last beat in both.
At a core clock of 1.0 GHz a beat stays committed for up to 6 cycles, which 8 entries still cover, and the bench again
took one beat per cycle. With 4 entries the same
load took 7,018 cycles (0.58 beats per cycle). With a core clock below the stream's rate, 8 and 16 entries both follow
the core (4,684 and 4,675 cycles at 875 MHz against 4,681 core cycles). The committed count and the runs at other
core clocks were read from copies of the bench with a probe and a changed core period.

The bench's run with random stalls on both sides took 1 to 6 % longer with 8 entries (2,039, 2,057 and 2,079 net_clk
cycles for 1,500 beats with seeds 1 to 3, against 2,006, 2,034 and 1,967), because fewer entries absorb a run of core
stalls. The engine pops table beats in every cycle and mask beats in every other cycle, never at random, so this
cost does not arise in the design.

Other FIFO depths
~~~~~~~~~~~~~~~~~

The result, round polynomial and challenge FIFOs hold 2 entries each (ADDR_WIDTH = 1 in ``scu_link_result`` and
``scu_link_transcript``). Their streams are paced by the job, not by the pointer round trip. A job sends two result
beats, and each round sends one round polynomial and takes one challenge. A challenge is taken only while one is
owed, and the next round polynomial follows only from that challenge, so neither transcript FIFO ever holds more
than one word. The result FIFO holds both beats of a job. The top testbench's workload took 5,537 core cycles with
these depths, as it did with 4 entries each.

Crossings
---------

The table names the instances inside ``u_link``, ``u_reg_if`` and ``u_reset_ctrl``. Every synchronized source is a
flip-flop output, and every multi-bit value crosses either as a Gray pointer or as data held stable under a
synchronized control.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
     - Receiving instance
   * - FIFO write pointers (load, challenge)
     - net_clk to core_clk
     - synchroniser, Gray code
     - ``u_load.u_fifo.u_write_gray_sync``, ``u_transcript.u_chal_fifo.u_write_gray_sync``
   * - FIFO read pointers (load, challenge)
     - core_clk to net_clk
     - synchroniser, Gray code
     - ``u_load.u_fifo.u_read_gray_sync``, ``u_transcript.u_chal_fifo.u_read_gray_sync``
   * - FIFO write pointers (round polynomial, result)
     - core_clk to net_clk
     - synchroniser, Gray code
     - ``u_transcript.u_poly_fifo.u_write_gray_sync``, ``u_result.u_fifo.u_write_gray_sync``
   * - FIFO read pointers (round polynomial, result)
     - net_clk to core_clk
     - synchroniser, Gray code
     - ``u_transcript.u_poly_fifo.u_read_gray_sync``, ``u_result.u_fifo.u_read_gray_sync``
   * - FIFO words
     - write clock to read clock
     - qualified: loaded only while the synchronized write pointer shows the word
     - ``core_ld_data``, ``core_chal_data``, ``tr_poly_data``, ``rs_data`` and ``rs_last``
   * - flush request and acknowledge
     - both directions
     - synchroniser
     - ``u_net_flush.u_remote_sync``, ``u_core_flush.u_remote_sync``
   * - load window toggle
     - core_clk to net_clk
     - synchroniser
     - ``u_load.u_window_sync``
   * - load window length
     - core_clk to net_clk
     - qualified: held from the toggle until the next window
     - ``u_load.remaining``
   * - CORE_DOWN and the abort flag
     - reg_clk and core_clk to net_clk
     - synchroniser
     - ``u_state_sync``
   * - network closed and empty
     - net_clk to core_clk
     - synchroniser
     - ``u_quiet_sync``
   * - register command request
     - reg_clk to core_clk
     - synchroniser
     - ``u_reg_if.u_request_sync``
   * - command operation and CFG fields
     - reg_clk to core_clk
     - qualified: held while the request is high
     - ``core_cmd_op``, ``core_cmd_log_size``, ``core_cmd_repetition``
   * - register command acknowledge
     - core_clk to reg_clk
     - synchroniser
     - ``u_reg_if.u_acknowledge_sync``
   * - core status
     - core_clk to reg_clk
     - qualified: held while the acknowledge is high
     - ``u_reg_if.core_status_q``
   * - LOCK
     - asynchronous to reg_clk
     - synchroniser
     - ``u_reg_if.u_lock_sync``
   * - core_rst_n, LOCK (capture)
     - asynchronous to reg_clk
     - reset (preset chain), then synchroniser
     - ``u_reset_ctrl.g_capture[*].u_capture_sync``
   * - reg_rst_n, net_rst_n
     - asynchronous to their own clock
     - synchroniser
     - ``u_reset_ctrl.u_reg_reset_sync``, ``u_reset_ctrl.u_net_reset_sync``
   * - core reset request
     - reg_clk to core_clk
     - reset (asynchronous assertion, release after four core_clk edges)
     - ``u_reset_ctrl.u_core_reset_sync``
   * - core_rst_n in test mode
     - asynchronous to core_clk
     - synchroniser
     - ``u_reset_ctrl.u_test_reset_sync``

The constraints must time each crossing with a maximum delay of one period of the faster clock and no hold check. The
paths from reg_rst_n and net_rst_n to the port outputs that they gate, and the asynchronous arcs of the DFFASRHQNx1
cells (from SETN or RESETN to QN), are asynchronous and need a false path or a maximum delay.

Register crossing
-----------------

A register access that needs the core (a STATUS read, or any write, whose read data is STATUS) raises a request with
the operation and the CFG fields held beside it. The core side pulses ``core_cmd_valid`` for one cycle, takes
``core_status`` one cycle later, and raises its acknowledge with the status held. The register side takes the status,
drops its request, and starts no new crossing until the acknowledge has fallen. CTRL codes 0, 6 and 7 are sent as
operation 7, which the engine refuses with ERR_CONFIG. A PLL_CTRL write is sent as operation 6 and is taken only if the
returned status shows BUSY clear. ERR_DOWN and ERR_PLL are cleared by a CLEAR whose returned status has ERR_STATE
clear, because the engine sets ERR_STATE on every refused CLEAR.

While CORE_DOWN is set, the register side serves every access in reg_clk: core commands are refused with ERR_DOWN,
PLL_CTRL writes are taken, and STATUS bits 15 to 0 read as ABORTED alone. A crossing that is waiting when CORE_DOWN
rises ends the same way at once. The core side of the crossing is restarted by the core reset, which always follows
CORE_DOWN, and the register side starts the next crossing only after it has seen the core's acknowledge low.

The longest access measured by the register unit testbench (``scu_reg_if_tb``) took 8 reg_clk cycles from reg_req to
reg_ack at FBDIV = 9, and 18 cycles at FBDIV = 1 (a 125 MHz core clock). Accesses served while the core is down take 4
cycles.

PLL control
-----------

FBDIV resets to 9 and EN to 1. EN_ACTIVE, the enable driven to the PLL, is low in reset and rises when EN is set and the
divider has been stable for 8 reg_clk cycles (32 ns, against the data sheet's 20 ns). The count starts at 2 in reset
because the register reset releases two cycles after reg_rst_n rises, so EN_ACTIVE rises 8 cycles after reg_rst_n
(measured: 8). A write that changes FBDIV, or a write with EN clear, drops EN_ACTIVE at the edge that takes it.

The PLL's EN pin takes EN_ACTIVE gated by reg_rst_n, so the PLL is held off from power-up and stops as soon as
reg_rst_n falls, before the synchronized register reset has acted. Only the PLL takes this gated copy. The reset
controller and the PLL_CTRL read data use the register, so that reg_rst_n enters reg_clk logic only through its
synchronizer.

Synchronizer MTBF
-----------------

*Caserta-SCU specification* (Synchronizer MTBF) gives the mean time between failures of these synchronizers and the
constants that it assumes, since the kit gives no metastability data. The load FIFO's pointers dominate, and only
during a load, because the other FIFOs carry one word a round. No transistor-level simulation of the kit's flop has
been run to settle the resolution time constant, on which every figure depends exponentially.

Unit testbenches
----------------

The unit testbenches in tb/unit run with Verilator from random initial register values (``tb/unit/run_unit.sh NAME
+test=...``). They use their own model of DFFASRHQNx1_ASAP7_75t_R from ``tb/unit/scu_unit_cells.sv``, because the
kit's Verilog model is a sequential UDP that Verilator updates before the other flops of the same edge sample it. With
the kit model, a chain of these cells acts as one stage, so a 50 ps core_rst_n pulse is lost and the core reset
releases after one core_clk edge instead of four.

.. list-table::
   :header-rows: 1

   * - Bench and test
     - What it covers
     - Result
   * - ``scu_link_tb +test=load``
     - 4,096 load beats at full rate, which must be taken in 4,096 consecutive net_clk cycles, then 1,500 with random
       stalls on both sides
     - pass, 4,103 net_clk cycles for 4,096 beats (4,104 in Icarus), taken in 4,096 cycles
   * - ``scu_link_tb +test=transcript``
     - 12 rounds of polynomial and challenge, two result beats, with and without back-pressure
     - pass
   * - ``scu_link_tb +test=abort``
     - ABORT in a load, and in a round with its round polynomial offered and not taken. ABORT after a job has
       finished with its first result beat offered, where both beats must arrive in order and the link must not
       report clean until the second is taken. ABORT with the next job's first result beat queued behind a finished
       job's two, which must be dropped.
     - pass
   * - ``scu_link_tb +test=net_reset``
     - a 4 ns net_rst_n in 16 phases of a load and of a job
     - pass
   * - ``scu_link_tb +test=core_reset``
     - a 2 ns core_rst_n in 12 phases of a load and of a job
     - pass
   * - ``scu_link_tb +test=clock_stop``
     - loss of lock with core_clk stopped, in a load and in a job
     - pass
   * - ``scu_link_tb +test=both_resets``
     - core_rst_n and net_rst_n together
     - pass
   * - ``scu_link_tb +test=reg_reset``
     - a 16 ns reg_rst_n with the PLL stopping, in a load and a job
     - pass
   * - ``scu_reset_ctrl_tb``
     - 50 ps core_rst_n pulses in 40 phases of reg_clk, LOCK drops with core_clk stopped, EN_ACTIVE low, register and
       network resets of minimum length, test mode
     - pass
   * - ``scu_clock_gate_tb``
     - gating, test enable, an enable glitch in the high phase, and both mux inputs, with the kit's ICG model
     - pass
   * - ``scu_reg_if_tb``
     - reset values, an access in the first cycle after reset, commands and refusals, PLL_CTRL sequencing, commands
       with the core clock stopped, loss of lock in 12 phases of an access, reg_rst_n during an access, core_rst_n,
       the access time at FBDIV 1 to 4
     - pass, longest access 8 reg_clk cycles at FBDIV = 9
   * - ``scu_reg_if_tb +test=down_edge``
     - STATUS reads, CLEARs and PLL_CTRL writes back to back over the fall of CORE_DOWN, the first request moved by an
       eighth of a reg_clk period over 8 cycles, after a 30-cycle core_rst_n during a job (held status 0x0201), after
       reg_rst_n with a random held status, and once at power-up. Every returned STATUS must show CORE_DOWN with
       ABORTED alone or the core's status after its reset, and the run fails if no access falls in the last cycle of
       CORE_DOWN.
     - pass, 97 of 2,516 accesses in the last cycle of CORE_DOWN (49 of 2,468 in Icarus)

The link, reset controller and clock gate benches also pass four-state in Icarus (``SIM=icarus``), where the link
bench checks that no control output is unknown once the resets have acted. The register bench's +test=down_edge
passes in Icarus too. Its default run fails there with 7 errors "FBDIV changed while EN is high", because the bench's
check reads ``pll_en`` in the same time step in which ``pll_en_q`` falls, before ``pll_en`` has followed. That is a
race of the bench under Icarus's scheduling, not of the RTL, and the run passes in Verilator. Every Verilator bench
passed with seeds 1 to 3 (``+seed=N +verilator+seed+N``).

The link bench checks in every cycle that the ports are closed while net_rst_n is low, that no port accepts a beat
while the logic behind it is in reset, that the network side is closed three net_clk cycles after CORE_DOWN, that an
offered beat does not change until it is taken, that no beat of an aborted job reaches a later one, and that a side
clears its pointers only while the other side is flushing. Zero-delay simulation cannot show the skew between the
bits of a crossing, so the two hold cycles of the flush protocol rest on the reasoning above and on the maximum delay
constraints, not on a test.
