Runs
====

Each row is a run of the flow at full size that decided something. Timing is at SS with 5% OCV and the 25 ps setup
uncertainty, with scan flops and clock gates, before the clock tree (ideal clocks), so hold is not yet measured. No
run has reached global routing or DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis
     - scu_slice
     - synthesis
     -
     -
     -
     -
     -
     - 4,790 (35,718 cells)
   * - trial synthesis
     - scu_top
     - synthesis
     -
     -
     -
     -
     -
     - 6,450 (50,424 cells)
   * - earlier slice placement
     - scu_slice
     - placement
     - -7.6
     - -71.2
     - not run
     - not run
     - not run
     - 5,370
   * - slice placement
     - scu_slice
     - placement
     - +13.1
     - 0
     - not run
     - not run
     - not run
     - 5,370 at 50.3% beside the SRAMs
   * - first top placement
     - scu_top
     - placement
     - -2,697.5 (flow mode)
     - -16,358,081
     - not run
     - not run
     - not run
     - 85% of the die with the slices
   * - top placement
     - scu_top
     - placement
     - -22.9 func, -234.8 flow mode
     - -2,025 func
     - not run
     - not run
     - not run
     - 29.9% of the spine, channels and margins
   * - top placement, polynomial output register loads only while empty
     - scu_top
     - placement
     - -57.5 func, -132.6 flow mode
     - -1,186 func
     - not run
     - not run
     - not run
     - 85% of the die with the slices
   * - top placement, load ready kept off the beat count's decrement
     - scu_top
     - placement
     - -39.1 func, -242.1 flow mode
     - -2,243 func
     - not run
     - not run
     - not run
     - 29.9% of the spine, channels and margins

The records are trial_synthesis.rst and placement.rst. The pictures scu_slice_place.png and scu_top_place.png are
generated from the placed databases by ``openroad -python -exit scripts/layout_picture.py DATABASE PNG WIDTH`` (standard
cells shaded by density, macros green, routing blockages hatched, signal pins red), and the report excerpts are the
.txt files beside them.
