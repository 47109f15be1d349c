Runs
====

One row per run that decided something.  Timing is at the slow corner (1.08 V,
125 C) with 5% derates and 0.22 ns setup uncertainty, from placement-based
parasitics and ideal clocks up to the routed runs.  Routed runs (P3 on) are
timed with the tree built on extracted wires, by sign-off where it ran and by
the flow's own extraction where marked, with hold at the fast corner.
"Layout" timing uses the flow's own SDC, "func" the sign-off mode's.  Overflow
is global-route overflow in tracks.  Area is the standard-cell area with
macros where noted.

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
   * - C1
     - both
     - project checks on the placed layouts
     -
     -
     -
     -
     -
     - no decap or spare cells yet (0.00% against 3%)
   * - C2
     - both
     - project checks on the routed layouts
     -
     -
     -
     -
     -
     - decap 3.07% at both levels, partition spares 1.98% against 2%,
       partition fill under the kit's minimum density
   * - C3
     - both
     - flat timing, the top with a nominal SPEF of our own
     - +0.097 func (slow)
     -
     - -0.059 (fast), at a top input
     -
     -
     - scan pins over the top's 60% budget in scan shift
   * - C4
     - both
     - flat timing on both levels' sign-off extraction
     - +0.496 on the copies' paths, +0.073 top's own (slow)
     -
     - +0.018 copies' paths, -0.070 top's own (fast)
     -
     -
     - ``u_scorer_2/score_cost[4]`` 63.3% on the top's side against 60%,
       scan pins over it in scan shift
   * - C5
     - both
     - every project check
     -
     -
     -
     -
     -
     - top spares 1.97% against 2%, partition Metal2 and Metal3 density
       32.02% and 33.12% against 35%
   * - C6
     - both
     - every project check but the top's current density
     - +0.742 on the copies' paths (slow)
     -
     - +0.048 on the copies' paths (fast)
     -
     -
     - partition current density 0.206 of 70% of the limit, port budgets
       missed at ``u_scorer_2/score_offset[6]`` and the scan pins
   * - C7
     - both
     - flat timing of T9 with P7
     - +0.742 on the copies' paths (slow)
     -
     - +0.048 on the copies' paths (fast)
     -
     -
     - port budget missed at ``u_scorer_2/score_gain[1]`` (61.5% on the top's
       side); scan pins within 75%
   * - C8
     - both
     - make checks in R2 (P8 and T13)
     - +0.742 on the copies' paths, +0.157 the top's own (slow)
     -
     - +0.175 and +0.138 (slow)
     -
     -
     - port budgets missed at ``u_scorer_2/score_gain[1]`` (61.9%) and
       ``u_scorer_0/score_cost[4]`` (60.4%); current density, decap, spares,
       fill, floorplans and X check pass; scan shift passes after a tracer fix
   * - V1
     - top
     - coverage on RTL
     -
     -
     -
     -
     -
     - 98.97% lines, 98.41% branches
   * - V2
     - partition
     - coverage on RTL
     -
     -
     -
     -
     -
     - 85.08% branches, failed (no BIST run)
   * - V3
     - both
     - coverage on RTL
     -
     -
     -
     -
     -
     - top 99.84% lines, 99.39% branches; partition 100%, 100%
   * - V4
     - top
     - mutants on RTL
     -
     -
     -
     -
     -
     - 27 of 30 general, 20 of 20 control, same three survivors
   * - V5
     - both
     - scan shift on placed and routed netlists
     -
     -
     -
     -
     -
     - 12 chains on three netlists, 15,560 bits compared, no mismatch
   * - V6
     - both
     - reset X check on RTL, placed and routed netlists
     -
     -
     -
     -
     -
     - no unknown control output in 6 runs
   * - V7
     - top
     - reset X check on a broken RTL copy
     -
     -
     -
     -
     -
     - failed as intended (``vec_valid`` unknown)
   * - V8
     - top
     - bench on RTL copies without one reset
     -
     -
     -
     -
     -
     - caught in ``u_scorer_0``, pins unchanged in ``u_scorer_2``
   * - P3
     - partition
     - detailed route, kit bank Liberty
     - +0.800 flow
     - 0
     - +0.050 (fast)
     - 4 gcell edges over the adjusted capacity, with free tracks
     - 0 router markers
     - 128 bank read pins over their Liberty capacitance limit
   * - P4
     - partition
     - detailed route, fill, whole sign-off
     - +0.497
     - 0
     - +0.034 (fast)
     - not kept
     - 54 (MnFil.c), 4 LVS shorts
     - 55.1% utilization, SIGNOFF FAIL on seven checks
   * - P5
     - partition
     - detailed route, scan-out gates
     - -2.262 flow
     - -9.041 flow
     - +0.028 (fast)
     - not kept
     - 0 router markers
     - scan_en to scan_out timed port to port
   * - P6
     - partition
     - routed and filled GDS, views, whole sign-off
     - +0.743
     - 0
     - +0.048 (fast)
     - 4 gcell edges over the adjusted capacity, with free tracks
     - 0
     - 55.3% utilization, 448,997 um2 of cells, SIGNOFF PASS
   * - P7
     - partition
     - whole sign-off of P6's layout at RTL freeze
     - +0.743
     - 0
     - +0.048 (fast)
     -
     - 0
     - SIGNOFF PASS, with the scan pins at 75% in scan shift
   * - T7
     - top
     - routed, filled GDS, whole sign-off
     - -0.147 func (slow)
     - -0.971
     - +0.020 (fast)
     - 0 in the arms, 4 in the strip (placed)
     - 0 router, 53 TM2.bR and density under 35% on six layers (KLayout)
     - 4,076 x 1,879 um die, 19,658 top cells and 480 spares
   * - T8
     - top
     - routed, filled GDS, sign-off of slack, electrical and clocks
     - +0.199 func (slow)
     - 0
     - +0.022 (fast)
     - 0 in the arms, 4 in the strip (placed), 9 and 67 at the route stage
     - 0 router, KLayout not run
     - the floorplan of T7, setup repaired again after hold repair
   * - T9
     - top
     - routed, filled GDS, sign-off of lock, gatesim, power, ir, drc, slack,
       sdc, electrical and crossings
     - -0.046 func (slow)
     - -0.085
     - +0.022 (fast, flow); output hold in scan shift -4.778 (slow)
     - 4 in the arms, 112 in the strip at the route stage
     - 0 router; sign-off drc stopped before its density deck ended
     - T8's placement, scan-out gates, TopMetal2 keep-outs, decap in the
       rows, denser fill
   * - T10
     - top
     - routed, filled GDS, sign-off of slack, crossings and drc
     - +0.065 func (slow)
     - 0
     - +0.021
     - 44 in the arms, 97 in the strip at the route stage
     - 0 router, 0 sign-off DRC with the density deck
     - the RTL with ``por_n`` and the synchronized fetch stop, T9's flow
   * - T11
     - top
     - routed, filled GDS, sign-off of slack and gatesim
     - +0.176 func (slow)
     - 0
     - +0.016
     - 22 in the arms, 8 in the strip at the route stage
     - 0 router
     - top's own global route derates, hold repaired last
   * - P8
     - partition
     - whole sign-off
     - +0.743
     - 0
     - +0.048 (fast)
     -
     - 0
     - P7's layout with the new fill (Metal2 37.6%, Metal3 38.5%); SIGNOFF PASS
   * - G1 to G3
     - top
     - routed, sign-off of ir
     -
     -
     -
     - 8 in the arms, 4 in the strip at the route stage (G3)
     - 0 router
     - the top's grid: drop 1.16% / 2.34% (G1, T9's grid) to 0.65% / 0.63% (G3)
   * - T12
     - top
     - routed, filled GDS, sign-off of slack, ir, drc and lvs
     - +0.068 func (slow)
     - 0
     - -0.006 (fast, one SRAM pin)
     - 1 in the arms, 5 in the strip at the route stage
     - 0 router, 0 sign-off DRC, LVS clean
     - T11 with the G3 grid; seven buf_1 outputs over 300 fF
   * - R1
     - both
     - ``make signoff`` from a clean checkout
     - as T12
     -
     - as T12
     -
     -
     - partition SIGNOFF PASS; stopped at the missing top hand-off target
   * - T13
     - top
     - routed, ECO, filled GDS, whole sign-off (R2)
     - +0.004 func (slow)
     - 0
     - +0.076
     - as T12
     - 1 TM2.bR from the ECO's routing; LVS clean
     - ECO on T12's routed database, 187 nets routed again
   * - R2
     - both
     - ``make signoff`` from a clean checkout
     - as P8 and T13
     -
     -
     -
     -
     - partition SIGNOFF PASS, top SIGNOFF FAIL (drc, record), flat timing
       fails on two port budgets
   * - T14
     - top
     - routed, ECO, filled GDS, whole sign-off
     - +0.064 (slow)
     - 0
     - +0.076
     - as T12
     - 0 router, 0 sign-off DRC, LVS clean; SIGNOFF OPEN (sdc rows only)
     - T13 with the keep-outs in the ECO's routing
   * - T15
     - top
     - routed, ECO, filled GDS, sign-off of slack
     - +0.107 (slow)
     - 0
     - +0.046
     - 11 in the arms, 9 in the strip at the route stage
     - 0 router
     - per-corner partition views; port budgets at placement only; worst
       port 77.6% of the period (``u_scorer_2/score_cost[4]``)
   * - T16
     - top
     - routed, ECO, filled GDS, sign-off of slack
     - +0.054 (slow)
     - 0
     - +0.083
     - 6, 5
     - 0 router
     - port budgets in every setup repair, no diodes at the partition pins;
       worst port 60.2% (``u_scorer_2/cand_dx[3]``)
   * - T17
     - top
     - ECO and final of T16 again, sign-off of slack
     - +0.195 (slow)
     - 0
     - +0.086
     - as T16
     - 0 router
     - the ECO and final report read sign-off's corner parasitics
   * - T18
     - top
     - routed, ECO, filled GDS, sign-off of slack
     - +0.112 (slow)
     - 0
     - +0.076
     - 12, 9
     - 0 router
     - FRAME_COUNT fix in the RTL; inputs' budget margin 0.9 ns; every port
       within budget at both corners (worst 53.7%)
   * - T19
     - top
     - routed, ECO, filled GDS, sign-off of slack
     - -1.191 (slow)
     -
     - +0.078
     - 0, 0
     - 0 router
     - T18 with Metal2 and Metal3 derated 0.5 and 0.25 at the route stage;
       rebuilt in a second folder with the same figures
   * - T20
     - top
     - routed, ECO, filled GDS
     - -0.244 layout (slow)
     -
     - +0.095 (fast, flow)
     - 0, 5
     - 0 router
     - T18 with Metal2 derated 0.5 at the route stage
   * - T21
     - top
     - routed, ECO, filled GDS, hand-off views
     - as T18
     -
     - as T18
     - as T18
     - 0 router
     - T18's settings rebuilt from the floorplan: every stage report equal
   * - R3
     - both
     - ``make signoff`` from a clean checkout of 24167f6, then ``make
       release``, ``make checks`` (C9), ``make handoff``
     - +0.743 partition, +0.112 top (slow)
     - 0
     - +0.048 partition, +0.076 top
     - as T18
     - 0 router, 0 sign-off DRC, LVS clean at both levels
     - SIGNOFF PASS at both levels, and again with the release bars; the top
       DEF is T21's byte for byte
   * - R4
     - both
     - ``make signoff`` from a clean checkout of dacde8d (release 1.1's
       design), the top laid out again after the ring-reset fix
     - +0.743 partition, +0.086 top (slow)
     - 0
     - +0.048 partition, +0.092 top
     - 21 tracks on 16 edges at the route stage
     - 0 router, 0 sign-off DRC, LVS clean at both levels
     - SIGNOFF PASS at both levels; ``make checks`` and ``make release``
       did not finish, because the machine was replaced and its build lost
   * - R5
     - both
     - ``make signoff`` from a clean checkout of 56b0e23, then ``make
       checks`` (C11), ``make release``, ``make drc-extra`` (X12, X13),
       ``make handoff``
     - as R4
     - 0
     - as R4
     - as R4
     - 0 router, 0 sign-off DRC, LVS clean at both levels, 0 markers with
       the extra rules
     - SIGNOFF PASS at both levels, and again with the release bars; every
       figure of runs/signoff.csv and both GDS files are R4's
   * - E1
     - both
     - ECO 1 on a copy of R5's build: patch on spares, changed nets routed,
       filled GDS, whole sign-off of both changed levels
     - +0.743 partition, +0.086 top (slow)
     - 0
     - +0.048 partition, +0.092 top
     - 0 in the ECO's incremental route
     - 0 router, 0 sign-off DRC, LVS clean at both levels
     - every check passed but record (no row yet) and, at the top, levels,
       which read the partition's run that failed on record
   * - R6
     - both
     - ``make signoff`` from a clean checkout of 6159dfa: release 1.1
       rebuilt and compared with R5's GDS, ECO 1 at both levels, then
       ``make checks`` (C12), ``make release``, ``make drc-extra`` (X14,
       X15), ``make handoff``
     - +0.743 partition, +0.086 top (slow)
     - 0
     - +0.048 partition, +0.092 top
     - 0 in the ECO's incremental route
     - 0 router, 0 sign-off DRC, LVS clean at both levels
     - SIGNOFF PASS at both levels with the frozen check; both changed GDS
       files are E1's
   * - GP1
     - grade partition
     - placement, scan stitched, at 6.667 ns on release 1.2's core
     - +0.343
     - 0
     - +0.059
     -
     -
     - 18,208 cells after synthesis, 53.8% expected utilization
   * - GP2
     - grade partition
     - routed, filled GDS, views
     - +0.469 flow
     - 0
     - +0.030 flow (fast)
     - 4 gcell edges at the route stage, with free tracks
     - 0 router
     - 70 s from synthesis to views
   * - GS1, GS2
     - grade partition
     - whole sign-off of GP2's layout, GS2 with ``--record``
     - +0.467
     - 0
     - +0.026 (fast)
     -
     - 0 sign-off DRC, LVS clean
     - GS1 failed on record alone, GS2 SIGNOFF PASS with the frozen outline
   * - GT1
     - grade top
     - placed, then routed, on release 1.2's RTL
     - +0.374 func placed, -0.039 func routed (flow)
     -
     - +0.098 (fast, flow)
     -
     - 0 router
     - 18,701 cells; ``winner_word`` -0.04, ``cand_dx`` -0.03, fetch
       outputs -0.02
   * - GT2 to GT5
     - grade top
     - routed, with the winner select's side stage, the period price, the
       fetch target, the ECO's hold-cell trim and the reset synchronizer box
       in turn
     - -0.031, -0.318, +0.026, -0.070 func (flow)
     -
     -
     -
     - 0 router
     - GT5 at sign-off: +0.007 setup, +0.060 hold
   * - GT6
     - grade top
     - routed, with the candidate generator's registered margins
     - +0.082 func (flow), +0.089 sign-off
     - 0
     - -0.016 sign-off (fast, an SRAM BIST pin)
     - 1 in the west arm, 1 in the strip at the route stage
     - 0 router
     - ECO hold margin raised after it
   * - GT7, GT9, GT10
     - grade top
     - routed, three attempts at the route stage's overflow
     -
     -
     -
     - 15 and 6, 7 and 16, 3 and 4 (arms, strip)
     - 0 router
     - none kept
   * - GT8
     - grade top
     - routed, ECO hold margin 0.08 ns; whole sign-off (GS6)
     - +0.092 sign-off
     - 0
     - +0.022 sign-off (fast)
     - 1 in the west arm, 1 in the strip at the route stage
     - 0 router
     - GS6 failed on port buffers at three inputs
   * - GT11
     - grade top
     - GT8 with input port buffers made again in the ECO; slack and
       electrical sign-off (GS7)
     - +0.089 sign-off
     - 0
     - +0.024 sign-off (fast)
     - as GT8
     - 0 router
     - slack and electrical pass; the grade's layout from here on
   * - GB1
     - grade, both
     - bench, coverage and mutants on the grade's RTL at 6.667 ns
     -
     -
     -
     -
     -
     - 16 of 16 bench items at the top, 6 of 6 at the partition; the same
       survivors as release 1.2 (four at the top, five at the partition)
   * - GB2
     - grade bench
     - ``make grade-bench-release12``: the grade's bench at 7.272 ns on
       release 1.2's RTL, and the released bench at 6.667 ns
     -
     -
     -
     -
     -
     - all twelve runs pass at 7.272 ns; the released ``reset_fetch``
       fails at 6.667 ns on its watchdog, as G1 foresaw
   * - R7
     - both, both products
     - ``make signoff`` from a clean checkout of 0ecace2: release 1.2
       rebuilt (release 1.1 compared with R5's GDS, ECO 1 with R6's), its
       sign-off and checks (C13); the grade built at both levels, its
       sign-off and checks (C14)
     - release 1.2 as R6; grade +0.467 partition, +0.089 top (slow)
     - 0
     - release 1.2 as R6; grade +0.026 partition, +0.024 top (fast)
     - grade: 2 tracks at the route stage (1 in the west arm, 1 in the strip)
     - 0 router, 0 sign-off DRC, LVS clean at every level
     - SIGNOFF PASS for ``candidate_scorer_eco1``, ``motion_estimator_eco1``,
       ``candidate_scorer_150`` and ``motion_estimator_150``, the frozen
       checks passing; the grade's top equals GT11; 89 minutes
   * - C13, C14
     - both
     - ``make checks`` in R7, for release 1.2 and for the grade
     - +0.089 top's own, grade (slow)
     -
     - +0.024 top's own, grade (fast)
     -
     -
     - 8 of 8 checks pass for each product; worst grade port 48.3% on the
       top's side, 66.7% in scan shift
   * - X16, X17
     - grade, both
     - the kit's extra DRC rules on R7's grade GDS (``make
       grade-drc-extra``)
     -
     -
     -
     -
     - 0 markers at both levels, density at the top
     - 10 and 23 minutes
   * - R7 release
     - grade, both
     - ``make grade-release`` and ``make grade-handoff HANDOFF_RUN=R7`` on
       R7's build
     -
     -
     -
     -
     -
     - SIGNOFF PASS with the release bars at both levels; hand-off views
       from commit d8186da, each SDC read back within 1 ps of the mean
       arrival
   * - CB1
     - derivative bench
     - first bench patch, with probes at partition 0's pins: ``make
       col4-bench-release12`` and the twelve runs at 4 columns
     -
     -
     -
     -
     -
     - all twelve runs pass at 8 columns (default and given) and at 4;
       sign-off's design check refused the bench (bench/inside)
   * - CB2
     - derivative bench
     - bench at the top's ports only, at 8 columns on release 1.2's RTL
       and at 4; ``signoff run --only lock,design,bench`` at both levels
     -
     -
     -
     -
     -
     - winner 81 cycles after the first read at 4 columns, 65 at 8;
       ``reset_pass2`` fails with its reset just outside the pass-2 window
   * - CP1
     - derivative partition
     - synthesis, then placement at the plan's shape, scan stitched
     - +0.624
     - 0
     - +0.061
     -
     -
     - 14,830 cells, 3,673 flops; 1,860.48 x 582.12 um die, 52.7% placed
   * - CP2
     - derivative partition
     - routed, filled GDS, at 1,624.8 x 661.5 um
     - +0.238 flow
     - 0
     - +0.038 flow (fast)
     - 4 gcell edges at the route stage, with free tracks
     - 0 router
     - 54.0% expected utilization; 46 s from floorplan to filled GDS
   * - CS1, CS2
     - derivative partition
     - whole sign-off of CP2's layout, with CB1's bench and then CB2's
     - +0.594
     - 0
     - +0.039 (fast)
     -
     - 0 sign-off DRC, LVS clean (CS2)
     - CS1 failed on bench/inside and record, CS2 on record alone;
       20.5 mW, drop at most 0.06%
   * - CS3
     - derivative partition
     - whole sign-off of CP2's layout with CB2's bench and ``--record``
     - +0.594
     - 0
     - +0.039 (fast)
     -
     - 0 sign-off DRC, LVS clean
     - SIGNOFF PASS ``candidate_scorer_col4``, 29 checks, outline goal
       met; 20.5 mW, drop 0.06%, mutants 86.7%
   * - CT1
     - derivative top
     - routed with release 1.2's derates; a sign-off of it with CB1's
       bench, stopped after LVS
     - +0.662 layout placed, -0.017 flow routed (``test_mode``), +0.166
       sign-off
     -
     - +0.056 flow (fast), +0.047 sign-off (fast)
     - 15 (arms 7, strip 8) at the route stage
     - 0 router
     - 12,492 cells after synthesis, 17,653 placed (12,323 without
       buffers and ties); 3,799.68 x 1,829.52 um, 2.08:1
   * - CT2, CT3
     - derivative top
     - routed, Metal2 at 0.5 and Metal3 at 0.25, then Metal2 at 0.4
     - -0.047 (``cand_dx``), -0.831 (``test_mode``) flow
     -
     - +0.029, +0.040 flow (fast)
     - 11 (west arm 1, strip 10); 1 at the west arm's foot
     - 0 router
     - none kept
   * - CT4
     - derivative top
     - routed, strip straps moved to 6.0 um past a pitch; the committed
       settings
     - +0.237 flow
     - 0
     - +0.029 flow (fast)
     - 0 at the route stage; 11 on 10 edges in the ECO's incremental route
     - 0 router
     - 76 spare groups of 8, farthest flop 134.3 um; the rebuild in
       build/col4/top gave the same figures
   * - CS4
     - derivative top
     - whole sign-off of CT4's layout with CB2's bench and ``--record``
     - +0.256
     - 0
     - +0.011 (fast)
     -
     - 0 sign-off DRC with density, LVS clean
     - SIGNOFF PASS ``motion_estimator_col4``, 30 checks, outline goal met;
       112.0 mW, drop 0.58% and 0.64%, 2.1484 blocks/us, mutants 90%
   * - CC1
     - derivative, both
     - ``make col4-checks`` on CS3 and CS4
     - +0.256 top's own (slow)
     -
     - +0.011 top's own (fast)
     -
     -
     - 7 of 8 pass; the partition's floorplan check read a wrong core and
       failed, and passed after its fix (R41); worst port 53.0% on the top's
       side, 66.6% in scan shift
   * - CB3
     - derivative, bench
     - ``reset_pass2``, ``reset_core`` and ``workload`` at 4 columns with
       pass 2's ``reading`` left without its reset
     -
     -
     -
     -
     -
     - ``reset_pass2`` fails on the partition's assertion in every copy, the
       other two pass
   * - CB4
     - derivative, bench
     - ``make col4-bench-release12`` with CB2's patch
     -
     -
     -
     -
     -
     - all twelve runs pass on release 1.2's RTL and cases, with the column
       count left out and given as 8
   * - R8
     - both, three products
     - ``make signoff`` from a clean checkout of d39b2a4: release 1.2
       rebuilt with R5's and R6's GDS, release 2.0 with R7's, the
       derivative built at both levels; each product's sign-off and checks
       (C15, C16, C17)
     - as R6 and R7; derivative +0.594 partition, +0.256 top (slow)
     - 0
     - as R6 and R7; derivative +0.039 partition, +0.011 top (fast)
     - derivative: 0 at the route stage
     - 0 router, 0 sign-off DRC, LVS clean at every level
     - SIGNOFF PASS for the ``_eco1``, ``_150`` and ``_col4``
       configurations; the derivative's GDS equal to CS3's and CS4's
       layouts; 132 minutes
   * - C15, C16, C17
     - both, three products
     - ``make checks`` in R8 for each product
     - derivative +0.256 top's own (slow)
     -
     - derivative +0.011 top's own (fast)
     -
     -
     - 8 of 8 checks pass for each product; release 1.2 and 2.0 as C13 and
       C14; the derivative as CC1, with the floorplans at 55.8%
   * - X18, X19
     - derivative, both
     - the kit's extra DRC rules on the derivative's GDS (``make
       col4-drc-extra``), the files that R8 wrote
     -
     -
     -
     -
     - 0 markers at both levels, density at the top
     - 8 and 22 minutes
   * - R8 release
     - derivative, both
     - ``make col4-release`` and ``make col4-handoff HANDOFF_RUN=R8`` on
       R8's build
     -
     -
     -
     -
     -
     - SIGNOFF PASS with the release bars at both levels; hand-off views
       with 18 SDCs
   * - R9 to R12
     - low-power part, both
     - the part's first release runs, recorded in lowpower.rst
     - R12: part +0.235 partition, +0.137 top (slow)
     - 0
     - R12: part +0.046 partition, +0.018 top (fast)
     - part: 0 at the route stage
     - 0 router, 0 sign-off DRC, LVS clean at every level
     - R12: SIGNOFF PASS for both ``_lp`` configurations, 77.948 mW at the
       top; release 1.2's top routing check stopped on a time-out under
       load, releases 2.0 and 3.0 unfinished
   * - R13
     - both, four products
     - ``make signoff`` from a clean checkout of 48374f1: releases 1.2, 2.0
       and 3.0 rebuilt with R5's to R8's GDS, the part built at both levels
       with R12's GDS; each product's sign-off and checks (C18 to C21)
     - as R6 to R8; part +0.235 partition, +0.137 top (slow)
     - 0
     - as R6 to R8; part +0.046 partition, +0.018 top (fast)
     - part: 0 at the route stage
     - 0 router, 0 sign-off DRC, LVS clean at every level
     - SIGNOFF PASS for all eight configurations; the part's top 77.948 mW
       against at most 107.6 mW; runs/signoff.csv unchanged; 211 minutes
   * - C18 to C21
     - both, four products
     - ``make checks`` in R13 for each product
     - part +0.151 top's own in the flat run (slow)
     -
     - part +0.043 top's own in the flat run (fast)
     -
     -
     - 8 of 8 checks pass for each product; releases 1.2, 2.0 and 3.0 as
       C15 to C17; the part's worst port 54.6%
   * - X22, X23
     - low-power part, both
     - the kit's extra DRC rules on the part's GDS in R13's build (``make
       lp-drc-extra-scorer``, ``make lp-drc-extra-top``)
     -
     -
     -
     -
     - 0 markers at both levels, density at the top
     - 41 and 117 minutes
   * - R13 release
     - low-power part, both
     - the commands of ``make lp-release``, ``make lp-handoff
       HANDOFF_RUN=R13`` and ``make lp-checklist`` on R13's build
     -
     -
     -
     -
     -
     - SIGNOFF PASS with the release bars at both levels (30 and 31
       checks); hand-off views with their manifest; the checklist's part
       117 rows, all passing
   * - QL1 to QL4
     - QHD part, top
     - routed, filled GDS, sign-off's slack and electrical (QS1 to QS4),
       flat timing
     - +0.082, -0.048, -0.009, -0.041 (slow)
     -
     - +0.054, -0.082, +0.063, +0.055 (fast)
     - not recorded
     - 0 router
     - flat budget 63.8% (QL1), reset tree after the tree (QL2), a score
       stage's 302 fF load (QL3), hold cells on setup paths (QL4)
   * - QL5
     - QHD part, top
     - routed, filled GDS, sign-off's slack and electrical (QS5, QS6), flat
       timing, spares, floorplan
     - +0.124 (slow)
     - 0
     - +0.027 (fast)
     - 0 at the route stage's end
     - 0 router
     - every check run passes; GDS e2fe503c
   * - R14
     - QHD part, both; five products
     - ``make signoff`` from a clean checkout of 0e565ad: releases 1.2 to
       4.0 rebuilt with the GDS and netlists of R5 to R8 and R13 (20 files),
       release 2.0's partition and the part's top signed off, checks C22
     - partition +0.467, top +0.124 (slow)
     - 0
     - partition +0.026, top +0.027 (fast)
     - 0 at the route stage
     - 0 router, 0 sign-off DRC, LVS clean at both levels
     - SIGNOFF PASS for ``candidate_scorer_150`` and
       ``motion_estimator_qhd``; 50.83 QHD frames a second; 144.66 mW;
       121 minutes
   * - C22
     - QHD part, both
     - ``make checks`` in R14 for the part
     - +0.124 top's own in the flat run (slow)
     -
     - +0.027 top's own in the flat run (fast)
     -
     -
     - 8 of 8 checks pass; worst port 46.2%, 66.0% in scan shift
   * - X24
     - QHD part, top
     - the kit's extra DRC rules with density on the part's top GDS in R14's
       build (``make qhd-drc-extra-top``)
     -
     -
     -
     -
     - 0 markers
     - 4,872 s
   * - R14 release
     - QHD part, both
     - the commands of ``make qhd-release``, ``make qhd-handoff
       HANDOFF_RUN=R14`` and ``make checklist`` on R14's build
     -
     -
     -
     -
     -
     - SIGNOFF PASS with the release bars at both levels (30 and 31
       checks); hand-off views with their manifest; the checklist's part
       115 rows, all passing
   * - X25
     - QHD part, partition
     - the kit's extra DRC rules on release 2.0's partition GDS in R14's
       build (``make qhd-drc-extra-scorer``)
     -
     -
     -
     -
     - 0 markers
     - 1,866 s

   * - RB1
     - every product, top
     - the reset crossing testbench's five tests before and after the mends
       (``make reset-bench``, in both simulators)
     -
     -
     -
     -
     -
     - 15 of 25 runs fail before the mends, 25 of 25 pass after
   * - RD1
     - every product, top
     - the reset crossing listing (``make reset-crossings``)
     -
     -
     -
     -
     -
     - release 1.2 before the mends: 14 crossings taken by no entry; after:
       none on any product, 37 accepted as open
   * - RL1 to RL11
     - every product, top
     - new tops on the mended RTL, routed, filled GDS; closure against
       sign-off (runs/resets.rst)
     - see runs/resets.rst
     -
     -
     -
     - 0 router
     - the kept layouts are RL10 (release 1.2), RL6 (release 3.0), RL11
       (release 4.0) and RL9 (release 5.0), with release 2.0's own settings
   * - R15
     - release 1.2, top
     - whole sign-off with ``--record`` on the working build
     - +0.153 (slow)
     - 0
     - +0.001 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS ``motion_estimator_eco1``; 126.41 mW; GDS feb2a9b7
   * - R15
     - release 2.0, top
     - whole sign-off with ``--record`` on the working build
     - +0.072 (slow)
     - 0
     - +0.009 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS ``motion_estimator_150``; 140.09 mW; GDS 82e0394a
   * - R15
     - release 3.0, top
     - whole sign-off with ``--record`` on the working build
     - +0.164 (slow)
     - 0
     - +0.020 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS ``motion_estimator_col4``; 111.20 mW; GDS 35f698f1
   * - R15
     - release 4.0, top
     - whole sign-off with ``--record`` on the working build
     - +0.138 (slow)
     - 0
     - +0.043 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS ``motion_estimator_lp``; 77.82 mW; GDS 340cf69f
   * - R15
     - release 5.0, top
     - whole sign-off with ``--record`` on the working build
     - +0.044 (slow)
     - 0
     - +0.043 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS ``motion_estimator_qhd``; 144.60 mW; GDS b70ce196
   * - R15
     - every product, partition
     - whole sign-off with ``--record`` of the four partitions, rebuilt byte
       for byte as R6, R7, R8 and R13
     - their releases' figures
     - 0
     - their releases' figures
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS for all four
   * - C23 to C27
     - every product, both
     - the project's checks after R15's sign-offs
     -
     -
     -
     -
     -
     - 8 of 8 pass on every product (runs/checks.rst)
   * - X26 to X30
     - every product, partition
     - the kit's extra DRC rules on the five partition GDS files in R15's
       build (``drc-extra-scorer`` of each product)
     -
     -
     -
     -
     - 0 markers
     - 43 to 77 minutes each
   * - RB2
     - every product, top
     - the reset crossing testbench with ``por_tail_read``, ``por_tail_write`` and ``por_first_frame`` (``make reset-bench``, in both simulators)
     - 
     - 
     - 
     - 
     - 
     - 10 of 40 runs fail on commit 3d0b2be's RTL, 40 of 40 pass on cdcdd17's (runs/ring_resets.rst)
   * - RD2
     - every product, top
     - the reset crossing listing on the held copy's load
     - 
     - 
     - 
     - 
     - 
     - 3d0b2be's RTL without the open entry: 36 pairs into ``held_*`` taken by no entry; cdcdd17's: none on any product, one entry open
   * - R16
     - every product, both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 3e7d0ec
     - +0.212 release 1.2 top (slow)
     - 0
     - +0.111 release 1.2 top (fast)
     - 
     - 0 router, 0 sign-off DRC, LVS clean on release 1.2
     - SIGNOFF PASS for every partition and release 1.2's top; the other four tops failed by 0.03 to 0.51 ns (runs/ring_resets.rst)
   * - RL12 to RL18
     - releases 2.0 to 5.0, top
     - closure of R16's failed tops: sign-off's extraction, layout SDCs, pin stage boxes, hold repair at missed ends, a second ECO round
     - see runs/ring_resets.rst
     - 
     - 
     - 
     - 0 router
     - kept: RL16 (release 3.0) and RL18 (releases 2.0, 4.0, 5.0)
   * - R17
     - releases 2.0 to 5.0, both
     - each product's ``make signoff-releaseNN SIGNOFF_FLAGS=--record`` in a build begun empty from a clean checkout
     - +0.124, +0.215, +0.198, +0.099 (slow)
     - 0
     - +0.077, +0.121, +0.150, +0.079 (fast)
     - 
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS for every partition and top; 140.87, 111.51, 77.95 and 144.37 mW
   * - C28 to C32
     - every product, both
     - ``make checks`` in R16 (release 1.2) and R17
     - 
     - 
     - 
     - 
     - 
     - 8 of 8 pass on every product (runs/checks.rst)
   * - X31
     - release 1.2, top
     - the kit's extra DRC rules on R16's top GDS (``make drc-extra-top``)
     - 
     - 
     - 
     - 
     - 
     - PASS, 0 markers
   * - X33
     - release 3.0, top
     - the kit's extra DRC rules on R17's top GDS (``make col4-drc-extra-top``), run alone after a first run whose largest deck the kernel killed
     -
     -
     -
     -
     -
     - PASS, 0 markers
   * - RB3
     - every product, top
     - the reset crossing testbench with ``ring_short_pending``, ``ring_short_commit``, ``ring_long_pending`` and ``ring_long_commit`` (``make reset-bench``, in both simulators)
     -
     -
     -
     -
     -
     - 50 of 60 runs pass on commit bee1181's RTL (both short tests fail on all five), 60 of 60 on e45443b's (runs/short_ring_reset.rst)
   * - RL19 to RL21
     - every product, top
     - every top laid out from synthesis of the mended RTL, judged by sign-off's slack and electrical checks; release 4.0's ``scan_en`` bound and ECO pricing
     - +0.080, +0.059, +0.178, +0.183, +0.167 (slow)
     - 0
     - +0.027, +0.081, +0.126, +0.144, +0.081 (fast)
     -
     - 0 router
     - kept: RL19 (releases 1.2, 2.0, 3.0, 5.0) and RL21 (release 4.0)
   * - R18
     - every product, both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 57a2b2e, 138 minutes
     - +0.080, +0.059, +0.178, +0.183, +0.167 (slow)
     - 0
     - +0.027, +0.081, +0.126, +0.144, +0.081 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS for every partition and the tops of releases 1.2, 3.0 and 4.0; the tops of releases 2.0 and 5.0 failed the static drop alone, 1.08% and 1.05% of VDD against 1% (runs/short_ring_reset.rst)
   * - C33 to C37
     - every product, both
     - ``make checks`` in R18
     -
     -
     -
     -
     -
     - 8 of 8 pass on every product (runs/checks.rst)
   * - X34
     - release 1.2, top
     - the kit's extra DRC rules on R18's top GDS (7faf053a), in another build that holds the same file (``make drc-extra-top``)
     -
     -
     -
     -
     -
     - PASS, 0 markers, 29 minutes
   * - X35
     - release 2.0, top
     - the kit's extra DRC rules on R18's top GDS in R18's build (``make grade-drc-extra-top``)
     -
     -
     -
     -
     -
     - PASS, 0 markers, 41 minutes
   * - X36
     - release 4.0, top
     - the kit's extra DRC rules on R18's top GDS in R18's build (``make lp-drc-extra-top``)
     -
     -
     -
     -
     -
     - PASS, 0 markers, 61 minutes beside other runs
   * - X37
     - release 5.0, top
     - the kit's extra DRC rules on R18's top GDS in R18's build (``make qhd-drc-extra-top``)
     -
     -
     -
     -
     -
     - PASS, 0 markers, 41 minutes
   * - X38
     - release 3.0, top
     - the kit's extra DRC rules on R18's top GDS in R18's build (``make col4-drc-extra-top``)
     -
     -
     -
     -
     -
     - PASS, 0 markers, 40 minutes
   * - R18 release bars
     - releases 1.2, 3.0 and 4.0, top
     - sign-off with ``--release`` on R18's tops, against R18's runs/signoff.csv
     - +0.080, +0.178, +0.183 (slow)
     - 0
     - +0.027, +0.126, +0.144 (fast)
     -
     - 0 sign-off DRC, LVS clean
     - SIGNOFF PASS (32, 31 and 32 checks, the record check among them)
   * - AN1
     - release 4.0, top
     - the reported stricter antenna deck on R18's top GDS (57025024), rebuilt here byte for byte
     -
     -
     -
     -
     -
     - no marker, 28 minutes, 4.2 GB; the reported gate reads 193.9 of 200, not 239 (runs/antennas.rst)
   * - AN2
     - release 4.0, top
     - ``make lp-antenna-gds-top`` on the same GDS, gates listed from 75% of the limit
     -
     -
     -
     -
     -
     - PASS, no gate at a limit; 607 from 150 up, the worst 199.8
   * - AN3
     - every partition
     - ``make antenna-gds-scorer`` and each product's on the released partition GDS files
     -
     -
     -
     -
     -
     - PASS on all four; the worst 199.7 (1.2), 199.5 (2.0, 5.0), 195.8 (3.0), 195.8 (4.0)
   * - AN4
     - the check
     - ``make antenna-gds-cases``: a gate on 60 um2 of Metal1 without and with a diode
     -
     -
     -
     -
     -
     - FAIL (461.5 of 200) and PASS, as they must; in CI
   * - RL22 to RL27
     - every product, top
     - antenna diodes at the SRAMs' inputs and the gates that hardened blocks drive, and a repair of the detailed routes: before the global route, in the ECO rounds or after them (RL27); RL23 changed the partitions
     - +0.097, +0.058, +0.178, +0.183, +0.164 (RL27, slow)
     - 0
     - +0.081, +0.081, +0.126, +0.147, +0.081 (RL27, fast)
     -
     - 0 router
     - kept: RL27, the antenna stage after the last ECO round; the others lost 0.2 to 2.9 ns or hold (runs/antennas.rst)
   * - AN5 to AN9
     - every product, top
     - ``make antenna-gds-top`` and each product's on RL27's top GDS files, which R19 rebuilt byte for byte
     -
     -
     -
     -
     -
     - PASS on all five; the tops' own gates from 150 up: 3, 2, 3, 16 and 4, the worst 196.4 (release 4.0)
   * - R19
     - every product, both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b057648, 153 minutes; the tops with the antenna stage
     - +0.079, +0.059, +0.178, +0.183, +0.167 (slow)
     - 0
     - +0.026, +0.081, +0.126, +0.147, +0.081 (fast)
     -
     - 0 router, 0 sign-off DRC, LVS clean
     - SIGNOFF PASS for every partition and the tops of releases 1.2, 3.0 and 4.0; the tops of releases 2.0 and 5.0 open on the static drop alone, 1.08% and 1.05% of VDD against 1% (runs/antennas.rst)
   * - C38 to C42
     - every product, both
     - ``make checks`` in R19
     -
     -
     -
     -
     -
     - 8 of 8 pass on every product (runs/checks.rst)
   * - X39 to X42
     - releases 1.2, 3.0, 4.0 and 2.0, top
     - the kit's extra DRC rules on R19's top GDS in R19's build (``make drc-extra-top`` and each product's)
     -
     -
     -
     -
     -
     - PASS on all four, 0 markers, 42, 41, 48 and 40 minutes beside other runs

Records: partition_placement.rst (S1, P1, S2, P2), partition_route.rst (P3 to
P6), top_placement.rst (T1 to T6), top_congestion.rst (T5 to T7),
top_route.rst (T7 to T9), top_closure.rst (T10 to T14, P8, R1, R2),
closure.rst (T15 to T21, R3 to R5), eco1.rst (E1, R6), eco1_bench.rst (B15
to B18, M12, M13), grade150.rst (GP1, GP2, GS1, GS2, GT1 to GT11, GB1, GB2, R7),
col4.rst (CB1 to CB4, CP1, CP2, CS1 to CS4, CT1 to CT4, CC1, R8),
lowpower.rst (LB1 to LP16, LS1 to LS10, R9 to R13), power_r9_lp.rst,
top_power.rst (G1 to G3),
partition_fill.rst, fill_extra_rules.rst (X1 to X23), bench.rst (B1 to B14, M1
to M11), checks.rst (C1 to C42), resets.rst (RB1, RD1, RL1 to RL11, R15), ring_resets.rst (RB2, RD2, R16, RL12 to RL18, R17), short_ring_reset.rst (RB3, RL19 to RL21, R18, X34 to X38), antennas.rst (AN1 to AN9, RL22 to RL27, R19, X39 to X42), qhd.rst (QB1, QM1, QT1 to QT3, QL1 to
QL5, QS1 to QS6, R14, X24, X25),
verification.rst (V1 to V8); reports_r3/, reports_r5/ and reports_r6/ hold
the report excerpts of R3, R5 and R6, reports_r7_grade/ those of the
grade in R7, reports_r8_col4/ those of the derivative in R8 and
reports_r13_lp/ those of the low-power part in R13, reports_r14_qhd/
those of the QHD part in R14, handoff_manifest_r3.txt,
handoff_manifest_r5.txt, handoff_manifest_r6.txt,
handoff_manifest_r7_grade.txt, handoff_manifest_r8_col4.txt,
handoff_manifest_r12_lp.txt, handoff_manifest_r13_lp.txt and
handoff_manifest_r14_qhd.txt and handoff_manifest_r15*.txt the manifests
of their hand-off views, and release_r3.txt, release_r5.txt,
release_r6.txt, release_r7_grade.txt, release_r8_col4.txt and
release_r13_lp.txt and release_r14_qhd.txt their release runs; signoff_NAME.txt are the sign-off
logs of each configuration's last recorded run.
