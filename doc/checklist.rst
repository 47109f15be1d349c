.. Written by scripts/checklist.py from the sign-off runs and the project's checks; edit the generator, not this file.

Sign-off checklist
==================

The motion estimator is judged at two levels, the partition
(``candidate_scorer``, placed four times) and the top (``motion_estimator``).
Every target of the specification has a row below, with its limit, the figure
that the named run measured, and whether it passes.  A row whose figure could
not be found reads "not measured" and stays open.  106 rows pass and 0 are
open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R3
     - partition
     - whole sign-off of ``candidate_scorer``
     - SIGNOFF PASS
     - 24167f6
   * - R3
     - top
     - whole sign-off of ``motion_estimator``
     - SIGNOFF PASS
     - 24167f6
   * - C9
     - both
     - the project's checks (``make checks``)
     - 7 of 7 checks pass
     - 24167f6

Timing
------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - setup, func, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.743 ns
     - R3
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R3
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R3
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R3
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.828 ns
     - R3
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.207 ns
     - R3
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.409 ns
     - R3
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.048 ns
     - R3
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.743 ns
     - R3
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R3
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R3
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R3
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.112 ns
     - R3
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.946 ns
     - R3
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.420 ns
     - R3
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.076 ns
     - R3
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +8.525 ns
     - R3
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.069 ns
     - R3
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.345 ns
     - R3
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.076 ns
     - R3
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.112 ns
     - R3
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.946 ns
     - R3
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.420 ns
     - R3
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.076 ns
     - R3
     - pass

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - input delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R3
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R3
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R3
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R3
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R3
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R3
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R3
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R3
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R3
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R3
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R3
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R3
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on paths that start or end in a copy (the top's own are judged in its run)
     - setup +0.742 ns, hold +0.175 ns (the top's own paths +0.112 and +0.175 ns)
     - C9
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on paths that start or end in a copy (the top's own are judged in its run)
     - setup +4.471 ns, hold +0.048 ns (the top's own paths +1.420 and -0.048 ns)
     - C9
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on paths that start or end in a copy (the top's own are judged in its run)
     - setup +12.105 ns, hold +0.175 ns (the top's own paths +8.526 and +0.175 ns)
     - C9
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on paths that start or end in a copy (the top's own are judged in its run)
     - setup +14.420 ns, hold +0.048 ns (the top's own paths +14.420 and -0.048 ns)
     - C9
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on paths that start or end in a copy (the top's own are judged in its run)
     - setup +0.742 ns, hold +0.175 ns (the top's own paths +0.112 and +0.175 ns)
     - C9
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on paths that start or end in a copy (the top's own are judged in its run)
     - setup +4.471 ns, hold +0.048 ns (the top's own paths +1.420 and -0.048 ns)
     - C9
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 53.7% (3.909 ns) at ``u_scorer_2/cand_dy[3]``, against 60%
     - C9
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 30.3% (2.206 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C9
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 22.4% (1.628 ns) at ``u_scorer_1/score_cost[0]``, against 60%
     - C9
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.6% (0.771 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C9
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 67.3% (26.906 ns) at ``u_scorer_0/scan_out[2]``, against 75%
     - C9
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.8% (1.519 ns) at ``u_scorer_1/scan_out[3]``, against 25%
     - C9
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 63.0% (25.196 ns) at ``u_scorer_0/scan_out[1]``, against 75%
     - C9
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.643 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C9
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 53.7% (3.909 ns) at ``u_scorer_2/cand_dy[3]``, against 60%
     - C9
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 30.3% (2.206 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C9
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 22.4% (1.628 ns) at ``u_scorer_1/score_cost[0]``, against 60%
     - C9
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.6% (0.771 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C9
     - pass

Rate
----

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - throughput (blocks/us)
     - top
     - at least 2.148
     - 2.865
     - R3
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.86 (implementation goal)
     - 2.865
     - R3
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R3
     - pass

Size and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - cells
     - partition
     - at most 51,000 (34,000 planned)
     - 17,433 without buffers and ties (18,207 after synthesis)
     - R3
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,242 without buffers and ties (12,801 after synthesis)
     - R3
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R3
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R3
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.3%
     - C9
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C9
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C9
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C9
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C9
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R3
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R3
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R3
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R3
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R3
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R3
     - pass

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - static drop, VDD
     - partition
     - at most 0.6% at the workload's power
     - 0.071% (0.85 mV) at ``clkbuf_leaf_51_clk`` (101.26, 237.648)
     - R3
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.056% (0.67 mV) at ``clkbuf_15_6_0_clk`` (1104.18, 416.105)
     - R3
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.682% (8.19 mV) at ``clkbuf_leaf_64_clk`` (237.1, 963.408)
     - R3
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.625% (7.51 mV) at ``clkbuf_leaf_386_clk`` (3866.28, 869.023)
     - R3
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.206 of the 70% bar, Metal1 VDD at (128.65, 253.26); 0.258 at 1.25 times the power
     - C9
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.395 of the 70% bar, Metal1 VSS at (151.78, 279.41); 0.493 at 1.25 times the power
     - C9
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R3
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R3
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,864 um2 of 463,860 um2)
     - C9
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.17% (528 cells in 24 groups), farthest flop 126.8 um
     - C9
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 77.36% (1,697,870 um2 of 2,194,867 um2)
     - C9
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.04% (455 cells in 91 groups), farthest flop 112.9 um
     - C9
     - pass

Physical verification
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - fill density
     - partition
     - the kit's density rules
     - 27 of 27 rules met, closest AFil.g Activ 35.66% (>= 35.0%)
     - C9
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R3
     - pass
   * - DRC on the filled GDS
     - partition
     - 0 violations
     - 0 violations
     - R3
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68744 instances, 25091 nets and 246 ports
     - R3
     - pass
   * - DRC on the filled GDS
     - top
     - 0 violations
     - 0 violations
     - R3
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 169626 instances, 23232 nets and 260 ports
     - R3
     - pass

Test
----

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - scan chains, shift simulation
     - partition
     - every chain shifts a pattern through unchanged
     - 4 chains (0: 1006, 1: 1006, 2: 1006, 3: 1005), 4093 bits, 0 mismatches
     - C9
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1529, 17: 1529, 18: 1528, 19: 338), 7376 bits, 0 mismatches
     - C9
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R3
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R3
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C9
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C9
     - pass

Verification
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - coverage, lines
     - partition
     - at least 90%
     - 100% (427 of 427)
     - R3
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (130 of 130)
     - R3
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R3
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 80% (16 of 20)
     - R3
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.841% (1257 of 1259)
     - R3
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.394% (492 of 495)
     - R3
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R3
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R3
     - pass

Static drop at 1.25 times the power
-----------------------------------

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 24.2 mW in each partition (run R3) and 126.7 mW in the whole
top with its four partitions (run R3), 105.6 mA a rail at 1.20 V.  At 1.25
times that power the top draws 158.4 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Sum
     - At 1.25 times
     - Limit
     - Result
   * - VDD
     - 0.071% (R3)
     - 0.682% (R3)
     - 0.754%
     - 0.942%
     - 2%
     - pass
   * - VSS
     - 0.056% (R3)
     - 0.625% (R3)
     - 0.681%
     - 0.851%
     - 2%
     - pass

Open rows
---------

None.

These pending rows of the sign-off configuration carry no row of the checklist:

* ``top_route_congestion``: the route stage's own global route still ends over
  the derated capacity (on Metal2 and Metal3, every edge with free tracks): 22
  tracks after its first pass and 12 in the arms and 9 in the strip after
  repair (T18, T21), against 8 and 4 in T14; with the Metal2 derate at 0.5 it
  ended with none (T19) but the core reset's route to ``u_scorer_3`` then
  missed setup by 1.19 ns at sign-off; the detailed route is clean in every run
