Trial synthesis and the multiplier count
========================================

The first synthesis of both levels at full size (``make slice-synth`` and ``make top-synth``, Yosys 0.69 with
``flow/synth.tcl``, ASAP7 SS Liberty, LVT, RVT and SLVT) counted the cells below. The counts are those of
``build/scu_slice/synth_stat.txt`` and ``build/scu_top/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Planned
     - Ratio
   * - scu_slice, MULTIPLIERS = 3
     - 35,718
     - 27,000
     - 1.32
   * - scu_top (slices as black boxes)
     - 50,424
     - 18,000
     - 2.80

A separate synthesis of the slice alone with RVT cells gave 37,827 cells with three multipliers and 31,372 with two.
Each multiplier is about 5,400 to 5,900 cells, and the fold lanes (5,800), the bank wrappers' read registers (4,400)
and the extension (3,600) make up most of the rest. In the top, the final-round unit (about 16,700 cells with its own
multiplier), the mask unit (about 7,300) and the link with its four FIFOs (about 8,500 generic cells, most of them the
16-deep load FIFO) lead.

The synthesis of the top that the placement run used, after the abort fix in the engine, has 49,791 cells.

MULTIPLIERS stays at 3. Two multipliers would bring the slice to about 31,400 cells, nearer the planned 27,000, but
they take 7 cycles a pair and 3 in round 1, so the workload figure at n = 12 rises from 4,002 to about 5,550 core
cycles, against the specification's limit of 4,200 for this parameter. The cell counts are therefore recorded as a
miss of the plan's estimate, not of a limit: both stay under 1.5 times the planned sizes that the sign-off
configuration holds the synthesized netlists to. The top's count is listed as open in signoff/pending with the units
that would shrink it (the load FIFO's depth and the final-round unit's registers).

Two multipliers
---------------

The slice with three multipliers stayed at 35,710 cells through the first RTL freeze, 32% over the estimate, so the
RTL now takes the requirements' fallback of two (MULTIPLIERS = 2 in scu_pkg). The same revision copies the read bank
register sixteen times for the word multiplexers, cuts the load FIFO from 16 to 8 entries and gives each constant bit
its own tie cell. ``make slice-synth`` and ``make top-synth`` on the RTL of commit a6c5288 (Yosys 0.69) report these
lines in ``build/scu_slice/synth_stat.txt`` and ``build/scu_top/synth_stat.txt``::

    29726  3953.09 scu_slice
     5352  741.903 scu_modmul$scu_slice.g_multiplier[0].u_modmul
     5350   742.72 scu_modmul$scu_slice.g_multiplier[1].u_modmul

    44718 5.68E+03 scu_top
     5383  747.415 scu_modmul$scu_top.u_final.u_multiplier

Both counts were reproduced by the same targets run again on that RTL into separate output folders. The
synthesis script then stopped recoding state machines and maps the FIFO memories to flops before flattening, so
that every flop keeps its RTL name for sign-off's RTL comparison. ``make top-synth`` on commit b4179f1 reports
44,556 cells and 5,675 um2 for the top; the slice's netlist is byte-identical.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (first RTL freeze)
     - After
     - Estimate
   * - scu_slice cells
     - 35,710
     - 29,726
     - 27,000
   * - scu_slice cell area
     - 4,790 um2
     - 3,953 um2
     -
   * - scu_top cells (slices as black boxes)
     - 49,889
     - 44,556
     - 18,000
   * - scu_top cell area
     - 6,401 um2
     - 5,675 um2
     -

The slice lost 5,984 cells, about one multiplier and its operand selection. It is still 10% over the estimate, and
1,700 cells under the 31,400 that the RVT-only run above predicted. The top lost 5,171 cells, mostly the load FIFO's
eight dropped entries of 128 bits.

The flat netlists break out only the multipliers. A synthesis of each level with every unit kept as its own module (the
same targets with the units added to KEEP_MODULES) counts 32,678 cells in the slice and 46,588 in the top, 10% and 4%
more than the flat netlists, because nothing is shared across the units' boundaries. In the slice the two multipliers
(10,702), the fold lanes (5,198), the eight bank wrappers (545 each, 4,360) and the extension (3,808) lead. In the top
the final-round unit (16,670 with its multiplier), the link (13,617, of which the load FIFO is 5,432) and the mask unit
(7,604) lead, and *Caserta-SCU specification* (RTL freeze) gives the whole split.

With two multipliers the workload run gives 5,537 core cycles against the limit of 5,750 (*Caserta-SCU
specification*, Multiplier schedule and throughput). This record covers synthesis only. The new slice's outline is
derived from the netlist above, and the top floorplan has not yet been run around the new slice.
