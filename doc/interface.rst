Caserta-SCU interface
=====================

Caserta-SCU proves one instance of the degree-3 sumcheck of a Spartan-style proof, masked for zero knowledge, over the
field of p = 2^31 - 1. You load the mask coefficients and four tables (eq, A, B and C) over the load stream, start a job
through the register port, answer each round polynomial with a challenge on the transcript link, and read the final
evaluations and the masked claim from the result stream. This document gives everything that is seen at the ports and
registers, so that you can drive and verify the cluster from it.

Conventions
-----------

A field element is a canonical 31-bit value in a 32-bit lane with bit 31 clear. A 128-bit beat holds four lanes; lane
``i`` is bits ``32*i+31`` to ``32*i``. Every 32-bit value that enters the cluster (table entries, mask coefficients and
challenges) is reduced modulo p on entry, so no input value is an error. Every value that leaves the cluster is
canonical. Registers are 32 bits wide and addressed by word index on ``reg_addr``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ref_clk
     - in
     - 1
     -
     - PLL reference, 125 MHz; the core clock in shift mode
   * - net_clk
     - in
     - 1
     -
     - Load, result and transcript clock, 1.0 GHz
   * - reg_clk
     - in
     - 1
     -
     - Register port and PLL control clock, 250 MHz
   * - core_rst_n, net_rst_n, reg_rst_n
     - in
     - 1 each
     - async
     - Resets, active low, asserted asynchronously (see Resets)
   * - ld_valid, ld_ready, ld_data
     - in, out, in
     - 1, 1, 128
     - net_clk
     - Load stream
   * - rs_valid, rs_ready, rs_data, rs_last
     - out, in, out, out
     - 1, 1, 128, 1
     - net_clk
     - Result stream
   * - tr_poly_valid, tr_poly_ready, tr_poly_data
     - out, in, out
     - 1, 1, 96
     - net_clk
     - Transcript link, round polynomial out
   * - tr_chal_valid, tr_chal_ready, tr_chal_data
     - in, out, in
     - 1, 1, 32
     - net_clk
     - Transcript link, challenge in
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - 1, 1, 6, 32
     - reg_clk
     - Register request
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - reg_clk
     - Register acknowledge and read data
   * - test_mode, scan_en, scan_in
     - in
     - 1, 1, 12
     - ref_clk, net_clk, reg_clk
     - Test controls; hold test_mode and scan_en low in functional operation
   * - scan_out
     - out
     - 12
     - ref_clk, net_clk, reg_clk
     - Scan chain outputs

Streams
-------

The load stream, the result stream and both directions of the transcript link are valid/ready interfaces in net_clk.
A beat moves on a rising net_clk edge at which valid and ready are both high. Once the sender raises valid, it holds
valid and the data until that edge. The receiver may raise and drop ready at any time. The one exception to the valid
rule is an aborted job (see Abort): while STATUS.ABORTED is set, you may withdraw a load beat or a challenge that you
hold.

The cluster raises ``ld_ready`` only while a load command has beats left to take, and ``tr_chal_ready`` only while a
round polynomial has been taken on ``tr_poly`` and not yet answered. Beats sent at any other time wait, and are never
lost or taken early.

Register port
-------------

The register port is a four-phase handshake in reg_clk:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and hold them.
2. The cluster raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` holds the register's value. For a
   write, ``reg_rdata`` holds STATUS as it stands after the write was taken or refused.
3. You drop ``reg_req``.
4. The cluster drops ``reg_ack``. You may start the next access in the cycle after ``reg_ack`` is low.

Only one access is in flight at a time. Every access completes within 24 reg_clk cycles of ``reg_req`` rising, whether
the core clock runs or not. A refused write completes normally and sets an error bit.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ID
     - RO
     - 0x5343_5503
     - Cluster identifier; bits 7 to 0 are the version
   * - 1
     - CTRL
     - WO
     - 0
     - Command register; reads return 0
   * - 2
     - CFG
     - RW
     - 0x0000_000C
     - LOG_SIZE and REPETITION for the next command
   * - 3
     - STATUS
     - RO
     - see below
     - Job, error and clock status
   * - 4
     - PLL_CTRL
     - RW
     - 0x0000_0109
     - PLL divider and enable
   * - 5 to 63
     -
     -
     - 0
     - Not used: reads return 0 and writes are ignored

A write to ID or STATUS is ignored and sets no error bit; reg_rdata returns STATUS.

CTRL
~~~~

A write to CTRL issues the command in bits 2 to 0. The command takes its parameters from CFG as it stands at the
write.

.. list-table::
   :header-rows: 1

   * - Value
     - Command
     - Accepted when
     - Effect
   * - 1
     - LOAD_MASK
     - idle, not aborted, core up, REPETITION at most 4
     - Opens the load stream for 12 mask beats of repetition q = REPETITION
   * - 2
     - LOAD_TABLES
     - idle, not aborted, core up, LOG_SIZE from 4 to 12
     - Clears TABLES_LOADED and opens the load stream for N = 2^n table beats, with n = LOG_SIZE
   * - 3
     - START
     - idle, not aborted, core up, TABLES_LOADED, MASK_LOADED[q] with q = REPETITION at most 4
     - Runs repetition q on the loaded tables with the n of the last LOAD_TABLES, and clears TABLES_LOADED
   * - 4
     - ABORT
     - core up
     - Ends any load or job and sets ABORTED
   * - 5
     - CLEAR
     - core up, and, if ABORTED is set, nothing offered on tr_poly or rs and every FIFO empty
     - Clears ABORTED and every error bit
   * - 0, 6, 7
     -
     - never
     - Refused with ERR_CONFIG

Idle means that no load or job is in progress (STATUS.BUSY is clear). A command that is not accepted changes nothing
but its error bit: a repetition above 4 or a LOG_SIZE outside 4 to 12 sets ERR_CONFIG, a command that conflicts with the
state sets ERR_STATE, and any core command while the core is down sets ERR_DOWN. While the core is down, every CTRL
write, codes 0, 6 and 7 included, is refused with ERR_DOWN alone. A configuration fault is reported ahead of a state
conflict.

CFG
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 3:0
     - LOG_SIZE
     - 12
     - n, the log2 of the table size, for LOAD_TABLES
   * - 10:8
     - REPETITION
     - 0
     - q, the repetition, for LOAD_MASK and START

Other bits read as 0. CFG can be written at any time; a running load or job is not affected.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Reset
     - Description
   * - 0
     - BUSY
     - 0
     - A load or a job is in progress
   * - 1
     - WAITING
     - 0
     - A round polynomial has been handed to the transcript link and its challenge has not arrived. Clears at most
       5 core_clk cycles after the challenge is taken on tr_chal.
   * - 2
     - DONE
     - 0
     - The last job has handed both result beats to the result stream; cleared by the next accepted LOAD_MASK,
       LOAD_TABLES or START, and by an abort
   * - 3
     - ABORTED
     - 1
     - An abort cause (ABORT, any reset, a drop of LOCK or EN_ACTIVE) has come, with or without a load or job
       running; cleared only by CLEAR. Set at most 4 net_clk and 4 core_clk cycles after net_rst_n falls.
   * - 4
     - ERR_STATE
     - 0
     - A command was refused because it conflicts with the state
   * - 5
     - ERR_CONFIG
     - 0
     - A command was refused for its parameters or its code
   * - 7
     - TABLES_LOADED
     - 0
     - All beats of the last LOAD_TABLES have been stored, and no START or abort has followed
   * - 12:8
     - MASK_LOADED
     - 0
     - Bit q: all 12 beats of repetition q's mask have been stored since the core last left reset. An accepted
       LOAD_MASK of repetition q clears the bit, so an aborted load of it leaves the bit clear.
   * - 16
     - LOCK
     - 0
     - The PLL reports lock (synchronized in reg_clk)
   * - 17
     - CORE_DOWN
     - 1
     - The core is held in reset (see Resets)
   * - 18
     - ERR_DOWN
     - 0
     - A core command was refused because the core was down
   * - 19
     - ERR_PLL
     - 0
     - A PLL_CTRL write was refused because a load or job was in progress
   * - 20
     - LOCK_LOST
     - 0
     - LOCK fell while EN_ACTIVE was high

Other bits read as 0. While CORE_DOWN is set, bits 15 to 0 read as ABORTED alone, because the core will leave reset
with ABORTED set. Error bits are sticky until an accepted CLEAR. The times given for bits 15 to 0 are counted to the
core's own status, which a STATUS read samples 1 to 2 reg_clk and 4 to 6 core_clk cycles after reg_req rises. Each
bound includes one cycle of the receiving clock for every synchronizer on the way.

LOCK_LOST is set at a reg_clk edge at which LOCK (bit 16) was 1 in the cycle before and is 0 now, while
EN_ACTIVE is 1. It is an error bit, so it stays set until an accepted CLEAR, and reg_rst_n clears it. A loss seen in
the cycle of an accepted CLEAR sets it. A refused CLEAR, such as one refused with ERR_STATE while ABORTED is set and a
beat is still offered, leaves it set. The PLL drops LOCK at once when its enable falls, and LOCK is seen two reg_clk
edges later, by which time EN_ACTIVE is already low. So LOCK_LOST is never set by a PLL_CTRL write that clears EN or
changes FBDIV, nor by reg_rst_n. A loss of lock within two reg_clk cycles before such a write is not reported either.
A drop of LOCK shorter than a reg_clk cycle can pass the synchronizer unseen and then sets no LOCK_LOST, although the
reset controller still takes the core down. A loss can show in the first read after it or only in the second.

The version field (ID bits 7 to 0) is 0x01 in releases up to 1.4, 0x02 in revision B (release 1.4.1), which added
LOCK_LOST by a metal-only change, and 0x03 from release 1.5, which carries LOCK_LOST in its base layers. A later
metal-only revision sets its own version in the same field.

PLL_CTRL
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 5:0
     - FBDIV
     - 9
     - PLL feedback divider; the core clock is ref_clk times FBDIV. Write 1 to 9. With 0 the PLL never locks and
       the core stays down; above 9 the core runs faster than it is timed.
   * - 8
     - EN
     - 1
     - PLL enable as written
   * - 16
     - EN_ACTIVE
     - 0
     - Read only: the enable as driven to the PLL

A PLL_CTRL write while a load or job is in progress is refused with ERR_PLL and changes nothing. Otherwise it is taken.
The PLL needs its divider stable for 20 ns before its enable rises, so a write that changes FBDIV drops EN_ACTIVE at
once, and EN_ACTIVE rises 8 reg_clk cycles (32 ns) after the last divider change if EN is set. A write with EN clear
drops EN_ACTIVE at once. While reg_rst_n is low EN_ACTIVE is low, and it rises 8 reg_clk cycles after reg_rst_n rises,
so the PLL starts by itself. The data sheet gives no time from EN_ACTIVE rising to LOCK, so you poll STATUS. The
simulation model takes 32 reference cycles. Whenever EN_ACTIVE or LOCK is low, the core is down and any job is aborted.

Jobs
----

A job proves the claim sum over x of eq(x)*(A(x)*B(x) - C(x)) for tables of N = 2^n entries, 4 <= n <= 12, with the
mask of repetition q. The host reaches full soundness by repeating jobs. You drive a job as follows:

1. Write CFG with REPETITION = q and CTRL with LOAD_MASK, then send 12 mask beats. Beat j - 1 (j = 1 to 12) holds
   round j's coefficients, lane k = c_jk, for k = 0 to 3. Rounds above n are stored and never used. The mask of each
   repetition stays stored until the core is reset, so you load each repetition once.
2. Write CFG with LOG_SIZE = n and CTRL with LOAD_TABLES, then send eq, A, B and C in that order, N/4 beats each. Lane
   i of a table's beat b holds entry 4b + i, for b = 0 to N/4 - 1. STATUS.TABLES_LOADED is set after the last beat is
   stored. The job folds the tables in place, so you load them again before every START. BUSY clears with
   TABLES_LOADED or MASK_LOADED set at most 2 net_clk and 9 core_clk cycles after the last beat is taken on ld, plus
   one core_clk cycle for each earlier beat still queued (at most 8), two for a mask beat.
3. Write CFG with REPETITION = q and CTRL with START.
4. For each round j = 1 to n the cluster offers the round polynomial on tr_poly, and you answer with the challenge
   r_j on tr_chal. A challenge is taken only after its round polynomial has been taken.
5. After the challenge of round n the cluster sends two result beats, the second with ``rs_last`` set, and sets DONE.

Round polynomial
~~~~~~~~~~~~~~~~

Round j binds index bit j - 1, the least significant bit first. Write f for any of the tables and F_0 = f. After round
j the table is folded to F_j(k) = F_(j-1)(2k) + r_j * (F_(j-1)(2k+1) - F_(j-1)(2k)), for k below N/2^j. In round j, for
each pair k below N/2^j, with f0 = F_(j-1)(2k) and f1 = F_(j-1)(2k+1), each table's line gives f(t) = f0 + t*(f1 - f0)
at t = 0, 2 and 3, and the round sum is

  S_j(t) = sum over k of eq(t)*(A(t)*B(t) - C(t)).

The mask of repetition q is G(x) = sum over i of m_i(x_i), with m_i(X) = c_i0 + c_i1*X + c_i2*X^2 + c_i3*X^3 taken from
round i's mask beat. With P_j = sum over i < j of m_i(r_i) and T_j = sum over i from j + 1 to n of
(2*c_i0 + c_i1 + c_i2 + c_i3), the mask term of round j is

  M_j(t) = 2^(n-j) * (P_j + m_j(t)) + 2^(n-j-1) * T_j,

where the second term is absent in round n. The beat on tr_poly holds lane 0 = S_j(0) + M_j(t=0), lane 1 =
S_j(2) + M_j(2) and lane 2 = S_j(3) + M_j(3), all modulo p. The value at 1 is left to the verifier, which derives it
from its claim.

Results
~~~~~~~

With r = (r_1, ..., r_n), eq(r) = F_n(0) of the eq table and likewise for A, B and C, and G(r) = P_(n+1):

.. list-table::
   :header-rows: 1

   * - Beat
     - rs_last
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - 0
     - eq(r)
     - A(r)
     - B(r)
     - C(r)
   * - 1
     - 1
     - G(r)
     - masked claim eq(r)*(A(r)*B(r) - C(r)) + G(r)
     - q
     - n

Throughput
~~~~~~~~~~

At n = 12, with every challenge returned in the network cycle after its round polynomial is taken and no
back-pressure, a job takes at most 5,750 core cycles from the acknowledgment of the START write to the last result
beat on rs. The limit holds for slices with two multipliers (MULTIPLIERS = 2), and it is 4,200 cycles with three. The
testbench's workload run prints this figure as ``FIGURE sumcheck_cycles``.

Abort
-----

An abort ends any load or job and sets STATUS.ABORTED. Its causes are the ABORT command, core_rst_n, net_rst_n,
reg_rst_n, and a loss of LOCK or of the PLL enable. The core leaves every reset with ABORTED set, power-up included, so
your first step after power-up or any reset is to wait for CORE_DOWN to clear and write CLEAR.

While ABORTED is set:

* ``ld_ready`` and ``tr_chal_ready`` stay low, and you may withdraw a load beat or a challenge that you hold.
* A round polynomial or result beat that is already offered stays offered until you take it.
* The result beats of a job that finished before the abort are kept. Both are offered in order, the second with
  ``rs_last``, and a job that had set DONE is always such a job. No other new beat is offered.
* Every other FIFO entry is emptied, and any beat taken in the cycles in which the abort reaches the network side is
  dropped.
* Only ABORT, CLEAR and register reads and writes outside CTRL are accepted; other commands set ERR_STATE.

An abort can end a job between its two result beats after the first has already been offered on rs. That beat stays
offered and is the only beat of the job. STATUS then shows DONE clear with ABORTED set, and you take the beat and
discard it.

The result beats of a finished job are kept through the ABORT command only. The other causes (core_rst_n, net_rst_n,
reg_rst_n, and a loss of LOCK or EN_ACTIVE) empty every FIFO behind an offered beat, also when they follow an ABORT,
and net_rst_n withdraws the offered beat as well.

CLEAR is accepted only when nothing is offered on tr_poly or rs and every FIFO is empty, so kept result beats hold it
off until you have taken both. A refused CLEAR sets ERR_STATE, and you try again after taking the offered beats.
CLEAR is refused with ERR_STATE while net_rst_n is low. After an ABORT with nothing offered or held, a CLEAR is
accepted at most 5 net_clk and 7 core_clk cycles after the core takes the ABORT, provided that net_clk runs. An earlier
CLEAR is refused and you retry. After the other causes the time depends on the flush, so you retry until CLEAR is
accepted. Before
CLEAR, withdraw any challenge or load beat that you hold, because once ABORTED clears, the next job starts with no
challenge owed and the next load window takes the first beat it sees. No beat of an aborted job reaches a later one.

Resets
------

Each reset input is asserted asynchronously and released synchronously inside the cluster.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - Effect on a job
   * - reg_rst_n
     - 4 reg_clk cycles (16 ns)
     - Register port, CFG, PLL_CTRL, error bits ERR_DOWN and ERR_PLL, the reset controller; the PLL is disabled
     - The PLL stops, so the core goes down and the job is aborted
   * - core_rst_n
     - 2 ns
     - The core (job engine, slices, mask unit, the core side of every FIFO), through the reset controller
     - Aborted
   * - net_rst_n
     - 4 net_clk cycles (4 ns)
     - The network side of the link and the network side of every FIFO; every FIFO is emptied
     - Aborted

A drop of LOCK or of EN_ACTIVE acts as core_rst_n. The reset controller, which runs in reg_clk and does not depend on
the PLL, captures core_rst_n low, LOCK low or EN_ACTIVE low asynchronously, however short, and raises CORE_DOWN within 3
reg_clk cycles. The network side then closes its ports within 3 net_clk cycles. The core itself is reset 4 reg_clk
cycles after CORE_DOWN rises, so that the network side has closed first. CORE_DOWN stays set for at least 16 reg_clk
cycles, and clears 8 to 9 reg_clk cycles after the last of core_rst_n, EN_ACTIVE and LOCK has returned high. The core
leaves reset 4 core_clk cycles later, with ABORTED set, and the network side reopens once both FIFO sides have been
flushed.

While net_rst_n is low, ``ld_ready``, ``tr_chal_ready``, ``rs_valid`` and ``tr_poly_valid`` are low, and a beat that
was offered is withdrawn. While reg_rst_n is low, ``reg_ack`` is low and an access in flight is abandoned; an access
that you start in the first cycle after reg_rst_n rises is served once the port has left reset, within the 24-cycle
bound. A request that meets a core reset completes with ERR_DOWN.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LOAD_MASK, LOAD_TABLES or START while a load or job runs
     - Refused with ERR_STATE; the running load or job goes on
   * - PLL_CTRL write while a load or job runs
     - Refused with ERR_PLL; nothing changes
   * - PLL_CTRL write while idle
     - Taken; if EN_ACTIVE drops, the core goes down and ABORTED is set
   * - Core command while the core is down
     - Completes in reg_clk, refused with ERR_DOWN; PLL_CTRL, CFG, ID and STATUS work as usual
   * - CFG write during a load or job
     - Taken; only later commands see it
   * - START without a completed LOAD_TABLES since the last START or abort
     - Refused with ERR_STATE
   * - START for a repetition whose mask is not loaded
     - Refused with ERR_STATE
   * - Load beats with no load command
     - Not taken; ld_ready stays low
   * - Challenge offered before its round polynomial is taken
     - Not taken until the round polynomial is taken
   * - A second challenge for the same round
     - Not taken; it waits and answers the next round polynomial once that is taken
   * - No challenge
     - The job waits with WAITING set, until a challenge or an abort
   * - Back-pressure on rs or tr_poly
     - The job stalls when the FIFO is full; no beat is lost or repeated
   * - ABORT while idle
     - Sets ABORTED; result beats of the last job that are still waiting are kept and offered
   * - CLEAR while ABORTED is clear
     - Clears the error bits
   * - CLEAR while ABORTED is set and a beat is offered or a FIFO holds data
     - Refused with ERR_STATE
   * - Two causes of abort together
     - One abort; ABORTED is set once
