Runs
====

One row per run that decided something.  Timing is at the slow corner (1.08 V,
125 C) with 5% derates and 0.22 ns setup uncertainty, from placement-based
parasitics and ideal clocks, since nothing is routed yet.  "Layout" timing
uses the flow's own SDC, "func" the sign-off mode's.  Overflow is global-route
overflow in tracks.  Area is the standard-cell area with macros where noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area and size
   * - S1
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 18,134 cells (17,367 without buffers and ties), 520,492 um2 with banks
   * - P1
     - partition
     - placement, scan stitched
     - +0.426
     - 0
     - +0.059
     -
     -
     - 52.3% utilization of 1,746.72 x 657.72 um
   * - T1
     - top
     - placement
     - -2.697 layout, -0.532 func
     - -1212.6 layout
     -
     -
     -
     - 3,894 x 1,799 um die
   * - T2
     - top
     - placement
     - -2.875 layout, -0.287 func
     - -532.1 layout
     -
     -
     -
     -
   * - T3
     - top
     - placement
     - -1.895 layout, -0.995 func
     - -583.6 layout
     -
     -
     -
     - after an RTL update
   * - T4
     - top
     - placement
     - -1.694 layout, -0.465 func
     - -467.6 layout
     -
     -
     -
     -
   * - T5
     - top
     - placement, global route
     - -1.687 layout, +0.176 func
     - -27.35 layout
     - +0.080
     - 48 in the arms, 125 in the strip
     -
     - 12,815 top cells after synthesis
   * - S2
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 18,207 cells, 4,023 flops (kit mux in each reset synchronizer)
   * - P2
     - partition
     - placement, scan stitched
     - +0.715
     - 0
     - +0.043
     -
     -
     - 52.5% utilization of 1,747.68 x 657.72 um
   * - T6
     - top
     - placement, global route
     - +1.004 layout, +1.004 func, +12.05 scan shift
     - 0
     - +0.058
     - 52 in the arms, 251 in the strip
     -
     - 18,121 cells after placement (12,617 without buffers and ties),
       3,896 x 1,799 um die
   * - B1
     - top
     - bench on RTL
     -
     -
     -
     -
     -
     - 13 of 14 bench items, ``bist`` failed
   * - B2
     - top
     - bench on RTL
     -
     -
     -
     -
     -
     - 14 of 14 bench items, 48 cycles a block
   * - M1
     - top
     - mutants on RTL
     -
     -
     -
     -
     -
     - 27 of 30 general, 20 of 20 control

Records: partition_placement.rst (S1, P1, S2, P2), top_placement.rst (T1 to
T6), top_congestion.rst (T5, T6), bench.rst (B1, B2, M1).
