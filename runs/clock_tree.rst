Clock trees and global routing
==============================

These runs took both levels from placement through the clock tree and global routing. Timing is at SS for setup and
FF for hold, both corners loaded, with 5% OCV and 25 ps and 8 ps of uncertainty, and with propagated clocks. The
trial runs of the top used the slice's views written from its clock-tree database.

Slice: SRAM clock pins and the long branch
-----------------------------------------

The tree builder gives macros a tree of their own, so the eight SRAMs were taken off the clock net before the tree was
built and hung on the nearest leaf net of the register tree afterwards (``flow/cts.tcl``). After the tree the slice
met setup by 3.1 ps at placement-based parasitics.

Global routing then showed 100 ps of wire delay on one level-4 branch. Its buffer sits east of the SRAM columns at
(98, 66) um and drives eight leaf buffers in the channel between two SRAMs at x = 21 um, through 163 um of M4 to M6::

    clknet_4_2__leaf_g_sum[0].u_accum.clk   M4 34.8 um  M5 70.1 um  M6 58.1 um   wire capacitance 26.9 fF
    126.9  295.7 ^ clkbuf_leaf_7_g_sum[0].u_accum.clk/Y (BUFx12_ASAP7_75t_SL)    (FF, hold path)

A non-default rule of double width and spacing on M4 to M7 cut the hold miss before repair from -38.1 ps to -10.7 ps,
but its wide M4 and M5 wires broke the layers' rectangle-only rule at every bend, and the detailed router left 244
such markers after 13 iterations. Double width on M6 and M7 alone then stopped incremental global routing with
GRT-0228 during hold repair, and so did the plain tree, at the same edge beside an SRAM. The clock nets now carry no
rule, and each repair round routes the level afresh instead of incrementally.

In the flow mode the test inputs carried the shift mode's 40% budget at the functional period, which left scan_en
89.6 ps short and blocked hold repair at the same registers. The flow now gives them no setup budget (sign-off's
shift mode times them at 10 ns).

.. list-table::
   :header-rows: 1

   * - Slice run
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +19.7
     -
     - ideal clocks
   * - clock tree, repaired
     - +3.8
     - -1.9
     - placement parasitics
   * - global route, before repair
     - -98.2
     - -52.5
     - no clock rule
   * - global route, after two rounds
     - -7.0
     - -5.4
     - no overflow; 31.4% of the routing resources used

Top: the slices' insertion delay
-------------------------------

The slices' views give their clock pins a tree of about 310 ps (max_clock_tree_path at SS). The tree builder
balanced the top's registers against it with chains of delay buffers (44 of them), one before the PLL's reference
input and one before a clock gate, and left the core's registers between 512 and 1,022 ps::

    Clock core_clk   min 506.9   max 1349.0 latency   842.0 skew     (first trial)
    setup -930 ps at the start of repair

``flow/top_cts.tcl`` now takes the slices off the tree, drives them from a tap at the clock mux (a BUFx16f there and
a BUFx12f at each slice's clock pin), upsizes the mux from AO21x1 to AO21x2, and starts the top's own tree behind ten
BUFx12, so that its registers are clocked level with the slices' registers. The mask SRAM is hung on the tree like
the slice's SRAMs. In the flow mode scan_en's setup is left to the shift mode, since its fanout into the slices'
internal enable tree (496 ps) cannot close at the core period.

.. list-table::
   :header-rows: 1

   * - Top trial (trial placement, slice views from its tree)
     - Setup (ps)
     - Hold (ps)
   * - stock tree with the slices as sinks, start of repair
     - -930.1
     -
   * - early tap, no delay chain, repaired
     - -33.9
     - -2.9
   * - early tap and delay chain, scan_en left to shift, repaired
     - +10.4
     - -1.1
