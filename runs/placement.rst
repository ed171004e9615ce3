Placement of both levels
========================

Both levels were synthesized, floorplanned, given their power grids and placed at full size with ``make slice`` and
``make top``, on 8 threads. Timing is OpenSTA at SS with the project's SDC, 5% OCV, 25 ps setup uncertainty, scan flops
and clock gates, and ideal clocks. The figures below are from ``build/scu_slice/place_timing.rpt`` and from a func-mode
report of ``build/scu_top/place.odb`` (excerpts beside this file). They rest on the SRAMs' typical-only views with a
10% derate, so they are estimates.

Slice
-----

The slice is 130.0 x 171.2 um (aspect 1.32). The floorplan stage sizes the outline from the synthesized cell area, so
that the standard cells fill 52% of the area beside the SRAMs after 8% of growth in repair; the placed figure is 50.3%.
Its eight SRAMs stand in two rows of four on the west side, each table's two banks facing each other across a 9 um
channel, and its pins lie on M4 at the north end of the east edge. The width is 16 um more than the specification's
estimate of 114 um because the slice has 35,718 cells, not 27,000 (trial_synthesis.rst).

An earlier placement on the same floorplan ended at -7.6 ps worst slack. The placement that stands ended at +13.1 ps,
with no negative slack. Its worst path starts at ``rst_n`` and ends at a write-address register of the slice control::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_ctrl.write_address[3][6]$_SDFFCE_PN0P_
                                  13.1   slack (MET)

The repair log shows where the slack came from: global placement left -407.9 ps at the scan-enable pin of a fold-lane
register, and repair_timing brought it to +10.6 ps with 184 resized and 6 inserted cells. SLVT cells
are 12.7% of the slice.

Top
---

The cluster is 324.4 x 357.7 um. The slices stand in mirrored pairs on either side of the spine (u_slice2 R0 south-west,
u_slice0 MX north-west, u_slice1 R180 north-east, u_slice3 MY south-east), with the PLL and its 10 um halo at the south
end of the spine, the mask SRAM in the spine, and M7 routing blockages in bands over the slices for the chip's network.
It is wider than the specification's 300 um because the slices grew.

The first placement ended at -2,697.5 ps. Its worst paths ran from ``scan_en`` to the scan-enable pins of the load
FIFO's registers, a net of several thousand loads that the flow times against one core period while scan_en is free.
In func mode scan_en is held at 0 by case analysis, so those paths do not exist there. The flow now limits fanout to
32 in repair, and the flow-mode figure of the placement that stands is -234.8 ps, still on scan_en (to ``rs_data[10]``), and func mode ends at -22.9 ps
with -2,025 ps of total negative slack. The worst func path runs from ``tr_poly_ready`` through the transcript output
logic in the spine to ``tr_poly_data[5]``:

.. code-block:: text

    500.0  500.0 v input external delay
     42.1  542.1 v tr_poly_ready (in)
   ...
      0.0  961.5 ^ tr_poly_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                -22.9   slack (VIOLATED)

That is within the 44 ps (5% of the period) that the trial netlist is allowed, and the core clock's worst path, in
the final-round unit, had +35.7 ps. The path is logic, not wire: tr_poly_ready drove the load enable of the 96-bit
output register. The RTL now loads that register only while it is empty, since one polynomial a round needs no
back-to-back beats. The next placement ended at -57.5 ps in func on a path of the same kind, from ``ld_valid``
through the 13-bit decrement of the load window's beat count and the FIFO fill sum to ``ld_ready``'s register. The
RTL now makes both tests for either value of the take and selects between them with it.

The placement that stands, with both changes, ends at -39.1 ps in func (-2,243 ps total), inside the 44 ps allowance.
Its worst path runs from ``tr_chal_valid`` into the challenge FIFO's write enables (a fanout of 21 after the input
buffer):

.. code-block:: text

    500.0  500.0 ^ input external delay
      1.7  501.7 ^ tr_chal_valid (in)
   ...
      0.0  990.3 v u_link.u_transcript.u_chal_fifo.memory[3][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                -39.1   slack (VIOLATED)

The core clock's worst path has +31.4 ps. The remaining misses are all network-side port paths with 400 or 500 ps of
input delay; the next step for them is a stage of registers at the transcript and load ports, placed in the west
channel and the north end of the spine as the floorplan plans. SLVT cells were 7.6% of the top in the first of these
placements; the check was not repeated on the last one.

What was not run
----------------

No clock tree, hold repair, global or detailed routing, GDS, IR drop or sign-off timing has been run on either level,
so hold, congestion, DRC and the PLL rules other than the halo and the M1 to M5 blockages are not yet measured.
