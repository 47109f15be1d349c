.. Written by scripts/checklist.py from the sign-off runs and the project's checks; edit the generator, not this file.

Sign-off checklist
==================

The motion estimator is judged at two levels, the partition
(``candidate_scorer``, placed four times) and the top (``motion_estimator``).
Every target of the specification has a row below, with its limit, the figure
that the named run measured, and whether it passes.  A row whose figure could
not be found reads "not measured" and stays open.  594 rows pass and 0 are open
in all, 114 and 0 of them under `Release 2.0, the 150 MHz grade`_, 110 and 0 of
them under `Release 3.0, the four-column derivative`_, 117 and 0 of them under
`Release 4.0, the low-power part`_, 115 and 0 of them under `Release 5.0, the
QHD part`_.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R6
     - partition
     - whole sign-off of ``candidate_scorer_eco1``
     - SIGNOFF PASS
     - 6159dfa
   * - R6
     - top
     - whole sign-off of ``motion_estimator_eco1``
     - SIGNOFF PASS
     - 6159dfa
   * - C12
     - both
     - the project's checks (``make checks``)
     - 8 of 8 checks pass
     - 6159dfa
   * - X14
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_eco1_extra``)
     - drc pass
     - 6159dfa
   * - X15
     - top
     - DRC with the kit's extra rules (``motion_estimator_eco1_extra``)
     - drc pass
     - 6159dfa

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
     - R6
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R6
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R6
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R6
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.828 ns
     - R6
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.207 ns
     - R6
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.409 ns
     - R6
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.048 ns
     - R6
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.743 ns
     - R6
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R6
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R6
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R6
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.086 ns
     - R6
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.982 ns
     - R6
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.438 ns
     - R6
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.092 ns
     - R6
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +9.460 ns
     - R6
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.617 ns
     - R6
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.442 ns
     - R6
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.092 ns
     - R6
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.086 ns
     - R6
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.982 ns
     - R6
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.438 ns
     - R6
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.092 ns
     - R6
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
     - R6
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R6
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R6
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R6
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R6
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R6
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R6
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R6
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R6
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R6
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R6
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R6
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.083 and +0.254 ns with the top's own
     - C12
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.438 and +0.092 ns with the top's own
     - C12
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.835 ns, hold +0.175 ns on the copies' paths, +9.460 and +0.254 ns with the top's own
     - C12
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.313 ns, hold +0.048 ns on the copies' paths, +14.642 and +0.092 ns with the top's own
     - C12
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.083 and +0.254 ns with the top's own
     - C12
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.438 and +0.092 ns with the top's own
     - C12
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 54.5% (3.965 ns) at ``u_scorer_0/score_dy[1]``, against 60%
     - C12
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 31.0% (2.257 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C12
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 27.2% (1.975 ns) at ``u_scorer_2/score_dx[0]``, against 60%
     - C12
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.8% (0.788 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C12
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 68.0% (27.190 ns) at ``u_scorer_0/scan_out[2]``, against 75%
     - C12
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.4% (1.350 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C12
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 63.3% (25.317 ns) at ``u_scorer_0/scan_out[1]``, against 75%
     - C12
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.636 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C12
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 54.5% (3.965 ns) at ``u_scorer_0/score_dy[1]``, against 60%
     - C12
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 31.0% (2.257 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C12
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 27.2% (1.975 ns) at ``u_scorer_2/score_dx[0]``, against 60%
     - C12
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.8% (0.788 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C12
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
     - R6
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.86 (implementation goal)
     - 2.865
     - R6
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R6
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
     - 17,368 without buffers and ties (18,117 after synthesis)
     - R6
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,314 without buffers and ties (12,822 after synthesis)
     - R6
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R6
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R6
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.3%
     - C12
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C12
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C12
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C12
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C12
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R6
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R6
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R6
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R6
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R6
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R6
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
     - R6
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.056% (0.67 mV) at ``clkbuf_15_6_0_clk`` (1104.18, 416.105)
     - R6
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.686% (8.23 mV) at ``g_partition[1].u_shared_pin.q[127]$_DFF_PN0_`` (3834.29, 600.528)
     - R6
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.641% (7.69 mV) at ``clkbuf_6_5_0_clk`` (3832.08, 756.389)
     - R6
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.206 of the 70% bar, Metal1 VDD at (128.65, 253.26); 0.258 at 1.25 times the power
     - C12
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.382 of the 70% bar, Metal1 VDD at (1036.03, 297.94); 0.478 at 1.25 times the power
     - C12
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R6
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R6
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,864 um2 of 463,860 um2)
     - C12
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.17% (527 free cells in 24 groups, 1 in use), farthest flop 126.8 um
     - C12
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 77.55% (1,700,405 um2 of 2,192,603 um2)
     - C12
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.23% (487 free cells in 98 groups, 3 in use), farthest flop 110.2 um
     - C12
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
     - C12
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R6
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R6
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R6
     - X14
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68744 instances, 25091 nets and 246 ports
     - R6
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R6
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R6
     - X15
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 170129 instances, 22815 nets and 260 ports
     - R6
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
     - C12
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1529, 17: 1529, 18: 1528, 19: 338), 7376 bits, 0 mismatches
     - C12
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R6
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R6
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C12
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C12
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C12
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C12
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
     - 100% (429 of 429)
     - R6
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R6
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R6
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R6
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.841% (1259 of 1261)
     - R6
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.396% (494 of 497)
     - R6
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R6
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R6
     - pass

ECO
---

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - base layers as released
     - partition
     - no change
     - 0 changes
     - R6
     - pass
   * - placement as released
     - partition
     - no change
     - 0 changes
     - R6
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R6
     - pass
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R6
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R6
     - pass
   * - clock tree as released
     - partition
     - no change
     - 0 changes
     - R6
     - pass
   * - held layers as released
     - partition
     - no change on Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2
     - 6 of 6 layers unchanged
     - R6
     - pass
   * - cells moved by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - cells added by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - cells removed by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - cells resized by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - nets routed again by the ECO
     - partition
     - at most 5 (implementation goal)
     - 5
     - R6
     - pass
   * - equivalence with the synthesis of the changed RTL
     - partition
     - every item proved
     - 6 of 6 items proved
     - R6
     - pass
   * - masks that differ from the released GDS
     - partition
     - Metal1 to Metal4 and Via1 to Via3 at most
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - R6
     - pass
   * - base layers as released
     - top
     - no change
     - 0 changes
     - R6
     - pass
   * - placement as released
     - top
     - no change
     - 0 changes
     - R6
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R6
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R6
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R6
     - pass
   * - clock tree as released
     - top
     - no change
     - 0 changes
     - R6
     - pass
   * - held layers as released
     - top
     - no change on Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2
     - 6 of 6 layers unchanged
     - R6
     - pass
   * - cells moved by the ECO
     - top
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - cells added by the ECO
     - top
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - cells removed by the ECO
     - top
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - cells resized by the ECO
     - top
     - at most 0 (implementation goal)
     - 0
     - R6
     - pass
   * - nets routed again by the ECO
     - top
     - at most 7 (implementation goal)
     - 7
     - R6
     - pass
   * - equivalence with the synthesis of the changed RTL
     - top
     - every item proved
     - 6 of 6 items proved
     - R6
     - pass
   * - masks that differ from the released GDS
     - top
     - Metal1 to Metal4 and Via1 to Via3 at most
     - Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
     - R6
     - pass

Static drop at 1.25 times the power
-----------------------------------

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 24.2 mW in each partition (run R6) and 126.6 mW in the whole
top with its four partitions (run R6), 105.5 mA a rail at 1.20 V.  At 1.25
times that power the top draws 158.3 mW.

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
     - 0.071% (R6)
     - 0.686% (R6)
     - 0.757%
     - 0.947%
     - 2%
     - pass
   * - VSS
     - 0.056% (R6)
     - 0.641% (R6)
     - 0.696%
     - 0.870%
     - 2%
     - pass

Open rows
---------

None.

These pending rows of the sign-off configuration carry no row of the checklist:

* ``top_route_congestion``: the route stage's own global route still ends over
  the derated capacity (on Metal2 and Metal3, every edge with free tracks): 21
  tracks on 16 gcell edges at its end, 11 in the arms and 5 in the strip (R4
  and R5; 12 and 9 in T18, T21 and R3), against 8 and 4 in T14; with the Metal2
  derate at 0.5 it ended with none (T19) but the core reset's route to
  ``u_scorer_3`` then missed setup by 1.19 ns at sign-off; the detailed route
  is clean in every run
* ``grade_top_route_congestion``: the 150 MHz grade's route stage ends its own
  global route over the derated capacity at 2 gcell edges by 2 tracks, one in
  the west arm beside the pin edge and one where the strip meets the west arm,
  each with free tracks (GT8, GT11; release 1.2 had 11 in the arms and 5 in the
  strip); three attempts at the cause each ended worse: a 30% density cap in
  the arms' 40 um beside the pin edges (GT7, 15 tracks in the arms and 6 in the
  strip), the winner select's side stages held at the arms' feet (GT9, 7 in the
  arms and 16 in the strip), and no TopMetal1 straps in the arms' 80 um beside
  the pin edges (GT10, none at the first global route but 3 in the arms and 4
  in the strip after repair); the detailed route is clean

Release 2.0, the 150 MHz grade
------------------------------

This part judges every target again on its own runs, against the limits of its
own configurations.  114 rows pass and 0 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R7
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - 0ecace2
   * - R7
     - top
     - whole sign-off of ``motion_estimator_150``
     - SIGNOFF PASS
     - 0ecace2
   * - C14
     - both
     - the project's checks (``make grade-checks``)
     - 8 of 8 checks pass
     - 0ecace2
   * - X16
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - drc pass
     - 0ecace2
   * - X17
     - top
     - DRC with the kit's extra rules (``motion_estimator_150_extra``)
     - drc pass
     - 0ecace2

Timing
~~~~~~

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
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R7
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R7
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R7
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R7
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R7
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R7
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R7
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R7
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R7
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R7
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R7
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R7
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.089 ns
     - R7
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.847 ns
     - R7
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.272 ns
     - R7
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.024 ns
     - R7
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +9.895 ns
     - R7
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.601 ns
     - R7
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.405 ns
     - R7
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.024 ns
     - R7
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.089 ns
     - R7
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.847 ns
     - R7
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.272 ns
     - R7
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.024 ns
     - R7
     - pass

Port budgets
~~~~~~~~~~~~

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
     - R7
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R7
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R7
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R7
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R7
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R7
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R7
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R7
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R7
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R7
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R7
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R7
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.089 and +0.181 ns with the top's own
     - C14
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.273 and +0.024 ns with the top's own
     - C14
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.208 ns, hold +0.136 ns on the copies' paths, +9.896 and +0.181 ns with the top's own
     - C14
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.413 ns, hold +0.038 ns on the copies' paths, +15.105 and +0.024 ns with the top's own
     - C14
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.089 and +0.181 ns with the top's own
     - C14
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.273 and +0.024 ns with the top's own
     - C14
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 48.3% (3.220 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C14
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 29.5% (1.965 ns) at ``u_scorer_2/bist_fail``, against 40%
     - C14
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.627 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C14
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.8% (0.717 ns) at ``u_scorer_3/win_data[47]``, against 40%
     - C14
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.7% (26.698 ns) at ``u_scorer_0/scan_out[2]``, against 75%
     - C14
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.7% (1.464 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C14
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.9% (25.178 ns) at ``u_scorer_0/scan_out[2]``, against 75%
     - C14
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.682 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C14
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 48.3% (3.220 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C14
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 29.5% (1.965 ns) at ``u_scorer_2/bist_fail``, against 40%
     - C14
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.627 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C14
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.8% (0.717 ns) at ``u_scorer_3/win_data[47]``, against 40%
     - C14
     - pass

Rate
~~~~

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
     - at least 3.12
     - 3.125
     - R7
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R7
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R7
     - pass

Size and floorplan
~~~~~~~~~~~~~~~~~~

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
     - 17,447 without buffers and ties (18,208 after synthesis)
     - R7
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,837 without buffers and ties (13,414 after synthesis)
     - R7
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R7
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R7
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C14
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C14
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C14
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C14
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C14
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R7
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R7
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R7
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R7
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R7
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R7
     - pass

Power grid
~~~~~~~~~~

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
     - 0.103% (1.24 mV) at ``clkbuf_leaf_118_clk`` (25.511, 283.777)
     - R7
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R7
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.769% (9.23 mV) at ``g_partition[0].u_score_foot.q[18]$_DFF_PN0_`` (238.027, 781.968)
     - R7
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.727% (8.73 mV) at fanout16315 (248.605, 899.427)
     - R7
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C14
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.389 of the 70% bar, Metal1 VSS at (120.52, 279.72); 0.487 at 1.25 times the power
     - C14
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R7
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R7
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C14
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C14
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.40% (1,659,369 um2 of 2,171,995 um2)
     - C14
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.87% (648 free cells in 81 groups, 0 in use), farthest flop 134.6 um
     - C14
     - pass

Physical verification
~~~~~~~~~~~~~~~~~~~~~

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
     - 27 of 27 rules met, closest AFil.g Activ 35.74% (>= 35.0%)
     - C14
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R7
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R7
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R7
     - X16
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68641 instances, 25262 nets and 246 ports
     - R7
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R7
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R7
     - X17
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 173587 instances, 23716 nets and 260 ports
     - R7
     - pass

Test
~~~~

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
     - C14
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1569, 17: 1569, 18: 1569, 19: 338), 7575 bits, 0 mismatches
     - C14
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R7
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R7
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C14
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C14
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C14
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C14
     - pass

Verification
~~~~~~~~~~~~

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
     - 100% (429 of 429)
     - R7
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R7
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R7
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R7
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.844% (1276 of 1278)
     - R7
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.408% (504 of 507)
     - R7
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R7
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R7
     - pass

Kept from the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R7
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R7
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R7
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R7
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R7) and 140.8 mW in the whole
top with its four partitions (run R7), 117.3 mA a rail at 1.20 V.  At 1.25
times that power the top draws 176.0 mW.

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
     - 0.103% (R7)
     - 0.769% (R7)
     - 0.872%
     - 1.090%
     - 2%
     - pass
   * - VSS
     - 0.082% (R7)
     - 0.727% (R7)
     - 0.810%
     - 1.012%
     - 2%
     - pass

Open rows
~~~~~~~~~

None.

These pending rows of the sign-off configuration carry no row of the checklist:

* ``top_route_congestion``: the route stage's own global route still ends over
  the derated capacity (on Metal2 and Metal3, every edge with free tracks): 21
  tracks on 16 gcell edges at its end, 11 in the arms and 5 in the strip (R4
  and R5; 12 and 9 in T18, T21 and R3), against 8 and 4 in T14; with the Metal2
  derate at 0.5 it ended with none (T19) but the core reset's route to
  ``u_scorer_3`` then missed setup by 1.19 ns at sign-off; the detailed route
  is clean in every run
* ``grade_top_route_congestion``: the 150 MHz grade's route stage ends its own
  global route over the derated capacity at 2 gcell edges by 2 tracks, one in
  the west arm beside the pin edge and one where the strip meets the west arm,
  each with free tracks (GT8, GT11; release 1.2 had 11 in the arms and 5 in the
  strip); three attempts at the cause each ended worse: a 30% density cap in
  the arms' 40 um beside the pin edges (GT7, 15 tracks in the arms and 6 in the
  strip), the winner select's side stages held at the arms' feet (GT9, 7 in the
  arms and 16 in the strip), and no TopMetal1 straps in the arms' 80 um beside
  the pin edges (GT10, none at the first global route but 3 in the arms and 4
  in the strip after repair); the detailed route is clean

Release 3.0, the four-column derivative
---------------------------------------

This part judges every target again on its own runs, against the limits of its
own configurations.  110 rows pass and 0 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R8
     - partition
     - whole sign-off of ``candidate_scorer_col4``
     - SIGNOFF PASS
     - d39b2a4
   * - R8
     - top
     - whole sign-off of ``motion_estimator_col4``
     - SIGNOFF PASS
     - d39b2a4
   * - C17
     - both
     - the project's checks (``make col4-checks``)
     - 8 of 8 checks pass
     - d39b2a4
   * - X18
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_col4_extra``)
     - drc pass
     - d39b2a4
   * - X19
     - top
     - DRC with the kit's extra rules (``motion_estimator_col4_extra``)
     - drc pass
     - d39b2a4

Timing
~~~~~~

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
     - +0.594 ns
     - R8
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R8
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R8
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R8
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.523 ns
     - R8
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.043 ns
     - R8
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.328 ns
     - R8
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.039 ns
     - R8
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.594 ns
     - R8
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R8
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R8
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R8
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.256 ns
     - R8
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.022 ns
     - R8
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.461 ns
     - R8
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.011 ns
     - R8
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +10.248 ns
     - R8
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.531 ns
     - R8
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.378 ns
     - R8
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.011 ns
     - R8
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.256 ns
     - R8
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.022 ns
     - R8
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.461 ns
     - R8
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.011 ns
     - R8
     - pass

Port budgets
~~~~~~~~~~~~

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
     - R8
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R8
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R8
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R8
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R8
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R8
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R8
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R8
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R8
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R8
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R8
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R8
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.256 and +0.177 ns with the top's own
     - C17
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.461 and +0.011 ns with the top's own
     - C17
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.033 ns, hold +0.144 ns on the copies' paths, +10.248 and +0.177 ns with the top's own
     - C17
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.407 ns, hold +0.040 ns on the copies' paths, +14.958 and +0.011 ns with the top's own
     - C17
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.256 and +0.177 ns with the top's own
     - C17
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.461 and +0.011 ns with the top's own
     - C17
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 53.0% (3.851 ns) at ``u_scorer_2/score_cost[4]``, against 60%
     - C17
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 29.5% (2.144 ns) at ``u_scorer_2/score_gain[1]``, against 40%
     - C17
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 26.6% (1.935 ns) at ``u_scorer_2/score_cost[4]``, against 60%
     - C17
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.746 ns) at ``u_scorer_2/win_data[58]``, against 40%
     - C17
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.6% (26.641 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C17
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.0% (1.587 ns) at ``u_scorer_1/scan_out[0]``, against 25%
     - C17
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.5% (24.988 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C17
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.621 ns) at ``u_scorer_2/scan_in[0]``, against 25%
     - C17
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 53.0% (3.851 ns) at ``u_scorer_2/score_cost[4]``, against 60%
     - C17
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 29.5% (2.144 ns) at ``u_scorer_2/score_gain[1]``, against 40%
     - C17
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 26.6% (1.935 ns) at ``u_scorer_2/score_cost[4]``, against 60%
     - C17
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.746 ns) at ``u_scorer_2/win_data[58]``, against 40%
     - C17
     - pass

Rate
~~~~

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
     - 2.148
     - R8
     - pass
   * - winner latency
     - top
     - at most 96 cycles from a block's first window read to its winner
     - 81 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R8
     - pass

Size and floorplan
~~~~~~~~~~~~~~~~~~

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
     - at most 36,000 (24,000 planned)
     - 14,177 without buffers and ties (14,828 after synthesis)
     - R8
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,006 without buffers and ties (12,484 after synthesis)
     - R8
     - pass
   * - die area (um2)
     - partition
     - at most 1,074,806 (implementation goal)
     - 1,074,805
     - R8
     - pass
   * - die area (um2)
     - top
     - at most 7,000,000
     - 6,951,591
     - R8
     - pass
   * - die area (um2)
     - top
     - at most 6,951,591 (implementation goal)
     - 6,951,591
     - R8
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.8%
     - C17
     - pass
   * - outline
     - top
     - near 2:1 (1.8 to 2.2)
     - 3799.68 x 1829.52 um (2.08:1)
     - C17
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 453.60 um)
     - C17
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C17
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C17
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R8
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R8
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R8
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 21 VDD and 22 VSS pin shapes on TopMetal1
     - R8
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R8
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 633 um (0.167), 1900 um (0.500), 3166 um (0.833)
     - R8
     - pass

Power grid
~~~~~~~~~~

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
     - 0.063% (0.76 mV) at ``clkbuf_leaf_117_clk`` (36.551, 162.262)
     - R8
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.051% (0.62 mV) at ``clkbuf_leaf_266_clk`` (1036.5, 506.825)
     - R8
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.577% (6.92 mV) at ``clkbuf_9_1__f_clk`` (220.757, 887.847)
     - R8
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.642% (7.71 mV) at ``clkbuf_9_3__f_clk`` (223.637, 680.097)
     - R8
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.191 of the 70% bar, Metal1 VSS at (561.88, 272.16); 0.238 at 1.25 times the power
     - C17
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.522 of the 70% bar, Metal1 VDD at (156.61, 260.82); 0.653 at 1.25 times the power
     - C17
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R8
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R8
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (13,047 um2 of 407,173 um2)
     - C17
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.24% (462 free cells in 21 groups, 0 in use), farthest flop 131.2 um
     - C17
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.85% (1,459,939 um2 of 1,950,576 um2)
     - C17
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.85% (608 free cells in 76 groups, 0 in use), farthest flop 134.3 um
     - C17
     - pass

Physical verification
~~~~~~~~~~~~~~~~~~~~~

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
     - 27 of 27 rules met, closest AFil.g Activ 35.73% (>= 35.0%)
     - C17
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R8
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R8
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R8
     - X18
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 59777 instances, 21304 nets and 246 ports
     - R8
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R8
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R8
     - X19
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 151540 instances, 22416 nets and 260 ports
     - R8
     - pass

Test
~~~~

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
     - 4 chains (0: 919, 1: 919, 2: 919, 3: 916), 3747 bits, 0 mismatches
     - C17
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1522, 17: 1522, 18: 1520, 19: 338), 7342 bits, 0 mismatches
     - C17
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R8
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R8
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C17
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C17
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C17
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C17
     - pass

Verification
~~~~~~~~~~~~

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
     - 100% (446 of 446)
     - R8
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (136 of 136)
     - R8
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R8
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R8
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.687% (1274 of 1278)
     - R8
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.002% (496 of 501)
     - R8
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R8
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R8
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 20.5 mW in each partition (run R8) and 112.0 mW in the whole
top with its four partitions (run R8), 93.4 mA a rail at 1.20 V.  At 1.25 times
that power the top draws 140.0 mW.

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
     - 0.063% (R8)
     - 0.577% (R8)
     - 0.640%
     - 0.800%
     - 2%
     - pass
   * - VSS
     - 0.051% (R8)
     - 0.642% (R8)
     - 0.694%
     - 0.867%
     - 2%
     - pass

Open rows
~~~~~~~~~

None.

These pending rows of the sign-off configuration carry no row of the checklist:

* ``top_route_congestion``: the route stage's own global route still ends over
  the derated capacity (on Metal2 and Metal3, every edge with free tracks): 21
  tracks on 16 gcell edges at its end, 11 in the arms and 5 in the strip (R4
  and R5; 12 and 9 in T18, T21 and R3), against 8 and 4 in T14; with the Metal2
  derate at 0.5 it ended with none (T19) but the core reset's route to
  ``u_scorer_3`` then missed setup by 1.19 ns at sign-off; the detailed route
  is clean in every run
* ``grade_top_route_congestion``: the 150 MHz grade's route stage ends its own
  global route over the derated capacity at 2 gcell edges by 2 tracks, one in
  the west arm beside the pin edge and one where the strip meets the west arm,
  each with free tracks (GT8, GT11; release 1.2 had 11 in the arms and 5 in the
  strip); three attempts at the cause each ended worse: a 30% density cap in
  the arms' 40 um beside the pin edges (GT7, 15 tracks in the arms and 6 in the
  strip), the winner select's side stages held at the arms' feet (GT9, 7 in the
  arms and 16 in the strip), and no TopMetal1 straps in the arms' 80 um beside
  the pin edges (GT10, none at the first global route but 3 in the arms and 4
  in the strip after repair); the detailed route is clean

Release 4.0, the low-power part
-------------------------------

This part judges every target again on its own runs, against the limits of its
own configurations.  117 rows pass and 0 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R13
     - partition
     - whole sign-off of ``candidate_scorer_lp``
     - SIGNOFF PASS
     - 48374f1
   * - R13
     - top
     - whole sign-off of ``motion_estimator_lp``
     - SIGNOFF PASS
     - 48374f1
   * - C21
     - both
     - the project's checks (``make lp-checks``)
     - 8 of 8 checks pass
     - 48374f1
   * - X22
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_lp_extra``)
     - drc pass
     - 48374f1
   * - X23
     - top
     - DRC with the kit's extra rules (``motion_estimator_lp_extra``)
     - drc pass
     - 48374f1

Timing
~~~~~~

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
     - +0.235 ns
     - R13
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R13
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R13
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R13
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.526 ns
     - R13
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.033 ns
     - R13
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.316 ns
     - R13
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.046 ns
     - R13
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.235 ns
     - R13
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R13
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R13
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R13
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.137 ns
     - R13
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.965 ns
     - R13
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.427 ns
     - R13
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.018 ns
     - R13
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +10.091 ns
     - R13
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.321 ns
     - R13
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.224 ns
     - R13
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.018 ns
     - R13
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.137 ns
     - R13
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.965 ns
     - R13
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.427 ns
     - R13
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.018 ns
     - R13
     - pass

Port budgets
~~~~~~~~~~~~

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
     - R13
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R13
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R13
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R13
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R13
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R13
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R13
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R13
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R13
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R13
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R13
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R13
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.151 and +0.228 ns with the top's own
     - C21
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.427 and +0.043 ns with the top's own
     - C21
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.757 ns, hold +0.147 ns on the copies' paths, +10.089 and +0.228 ns with the top's own
     - C21
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.260 ns, hold +0.046 ns on the copies' paths, +14.978 and +0.043 ns with the top's own
     - C21
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.151 and +0.228 ns with the top's own
     - C21
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.427 and +0.043 ns with the top's own
     - C21
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 54.6% (3.974 ns) at ``u_scorer_2/score_cost[13]``, against 60%
     - C21
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 34.2% (2.490 ns) at ``u_scorer_1/bist_done``, against 40%
     - C21
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 26.1% (1.897 ns) at ``u_scorer_2/score_cost[13]``, against 60%
     - C21
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 11.9% (0.863 ns) at ``u_scorer_1/bist_done``, against 40%
     - C21
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 67.3% (26.919 ns) at ``u_scorer_3/scan_in[2]``, against 75%
     - C21
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.9% (1.951 ns) at ``u_scorer_1/scan_out[0]``, against 25%
     - C21
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.7% (25.098 ns) at ``u_scorer_3/scan_in[2]``, against 75%
     - C21
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.680 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C21
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 54.6% (3.974 ns) at ``u_scorer_2/score_cost[13]``, against 60%
     - C21
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 34.2% (2.490 ns) at ``u_scorer_1/bist_done``, against 40%
     - C21
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 26.1% (1.897 ns) at ``u_scorer_2/score_cost[13]``, against 60%
     - C21
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 11.9% (0.863 ns) at ``u_scorer_1/bist_done``, against 40%
     - C21
     - pass

Rate
~~~~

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
     - at least 2.864
     - 2.865
     - R13
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.864 (implementation goal)
     - 2.865
     - R13
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R13
     - pass

Size and floorplan
~~~~~~~~~~~~~~~~~~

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
     - 16,586 without buffers and ties (17,231 after synthesis)
     - R13
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,312 without buffers and ties (12,935 after synthesis)
     - R13
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R13
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R13
     - pass
   * - ``power_mw``
     - top
     - at most 107.6
     - 77.95
     - R13
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 54.6%
     - C21
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C21
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C21
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C21
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C21
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R13
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R13
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R13
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R13
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R13
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R13
     - pass

Power grid
~~~~~~~~~~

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
     - 0.118% (1.41 mV) at output4535 (10.53, 230.412)
     - R13
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.042% (0.51 mV) at ``clkbuf_leaf_37_clk`` (62.284, 159.137)
     - R13
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.446% (5.35 mV) at ``clkbuf_5_3_0_clk`` (3839.11, 805.417)
     - R13
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.426% (5.11 mV) at ``clkbuf_6_4__f_clk`` (3832.08, 808.53)
     - R13
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.224 of the 70% bar, Metal1 VDD at (122.45, 192.04); 0.280 at 1.25 times the power
     - C21
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.479 of the 70% bar, Metal1 VSS at (68.68, 272.16); 0.598 at 1.25 times the power
     - C21
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R13
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R13
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.22% (14,691 um2 of 456,389 um2)
     - C21
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.26% (528 free cells in 24 groups, 0 in use), farthest flop 130.1 um
     - C21
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.07% (1,563,285 um2 of 2,054,982 um2)
     - C21
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.92% (640 free cells in 80 groups, 0 in use), farthest flop 134.3 um
     - C21
     - pass

Physical verification
~~~~~~~~~~~~~~~~~~~~~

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
     - 27 of 27 rules met, closest AFil.g Activ 35.52% (>= 35.0%)
     - C21
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density; markers in ``build/lp/signoff_top/drc``)
     - R13
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules; markers in ``build/lp/signoff_scorer/drc``), density judged over the whole die in the top's run and by the project's fill check
     - R13
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules; markers in ``build/lp/drc_extra_scorer/drc``), on the GDS of run R13
     - X22
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68447 instances, 24181 nets and 246 ports
     - R13
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density; markers in ``build/lp/signoff_top/drc``)
     - R13
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density; markers in ``build/lp/drc_extra_top/drc``), on the GDS of run R13
     - X23
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 197795 instances, 23062 nets and 260 ports
     - R13
     - pass

Test
~~~~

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
     - C21
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1530, 17: 1530, 18: 1528, 19: 338), 7382 bits, 0 mismatches
     - C21
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R13
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R13
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C21
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C21
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C21
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C21
     - pass

Verification
~~~~~~~~~~~~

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
     - 100% (423 of 423)
     - R13
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 98.23% (111 of 113)
     - R13
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R13
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 85% (17 of 20)
     - R13
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.844% (1281 of 1283)
     - R13
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 97.576% (483 of 495)
     - R13
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 96.667% (29 of 30)
     - R13
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 95% (19 of 20)
     - R13
     - pass

Kept from the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R13
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R13
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R13
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R13
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R13
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R13
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 13.5 mW in each partition (run R13) and 77.9 mW in the whole
top with its four partitions (run R13), 65.0 mA a rail at 1.20 V.  At 1.25
times that power the top draws 97.4 mW.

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
     - 0.118% (R13)
     - 0.446% (R13)
     - 0.564%
     - 0.705%
     - 2%
     - pass
   * - VSS
     - 0.042% (R13)
     - 0.426% (R13)
     - 0.468%
     - 0.585%
     - 2%
     - pass

Open rows
~~~~~~~~~

None.

These pending rows of the sign-off configuration carry no row of the checklist:

* ``top_route_congestion``: the route stage's own global route still ends over
  the derated capacity (on Metal2 and Metal3, every edge with free tracks): 21
  tracks on 16 gcell edges at its end, 11 in the arms and 5 in the strip (R4
  and R5; 12 and 9 in T18, T21 and R3), against 8 and 4 in T14; with the Metal2
  derate at 0.5 it ended with none (T19) but the core reset's route to
  ``u_scorer_3`` then missed setup by 1.19 ns at sign-off; the detailed route
  is clean in every run
* ``grade_top_route_congestion``: the 150 MHz grade's route stage ends its own
  global route over the derated capacity at 2 gcell edges by 2 tracks, one in
  the west arm beside the pin edge and one where the strip meets the west arm,
  each with free tracks (GT8, GT11; release 1.2 had 11 in the arms and 5 in the
  strip); three attempts at the cause each ended worse: a 30% density cap in
  the arms' 40 um beside the pin edges (GT7, 15 tracks in the arms and 6 in the
  strip), the winner select's side stages held at the arms' feet (GT9, 7 in the
  arms and 16 in the strip), and no TopMetal1 straps in the arms' 80 um beside
  the pin edges (GT10, none at the first global route but 3 in the arms and 4
  in the strip after repair); the detailed route is clean

Release 5.0, the QHD part
-------------------------

This part judges every target again on its own runs, against the limits of its
own configurations.  115 rows pass and 0 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R14
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - 0e565ad
   * - R14
     - top
     - whole sign-off of ``motion_estimator_qhd``
     - SIGNOFF PASS
     - 0e565ad
   * - C22
     - both
     - the project's checks (``make qhd-checks``)
     - 8 of 8 checks pass
     - 0e565ad
   * - X25
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - drc pass
     - 0e565ad
   * - X24
     - top
     - DRC with the kit's extra rules (``motion_estimator_qhd_extra``)
     - drc pass
     - 0e565ad

Timing
~~~~~~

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
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R14
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R14
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R14
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R14
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R14
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R14
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R14
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R14
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R14
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R14
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R14
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R14
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.124 ns
     - R14
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.871 ns
     - R14
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.291 ns
     - R14
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.027 ns
     - R14
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.638 ns
     - R14
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.694 ns
     - R14
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.457 ns
     - R14
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.027 ns
     - R14
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.124 ns
     - R14
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.871 ns
     - R14
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.291 ns
     - R14
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.027 ns
     - R14
     - pass

Port budgets
~~~~~~~~~~~~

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
     - R14
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R14
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R14
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R14
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R14
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R14
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R14
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R14
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R14
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R14
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R14
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R14
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.124 and +0.212 ns with the top's own
     - C22
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.291 and +0.027 ns with the top's own
     - C22
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.386 ns, hold +0.136 ns on the copies' paths, +11.636 and +0.212 ns with the top's own
     - C22
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.488 ns, hold +0.038 ns on the copies' paths, +15.034 and +0.027 ns with the top's own
     - C22
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.124 and +0.212 ns with the top's own
     - C22
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.291 and +0.027 ns with the top's own
     - C22
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 46.2% (3.082 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C22
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 25.0% (1.669 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C22
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 23.9% (1.591 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C22
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.2% (0.679 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C22
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.0% (26.415 ns) at ``u_scorer_3/scan_in[2]``, against 75%
     - C22
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.7% (1.500 ns) at ``u_scorer_1/scan_out[3]``, against 25%
     - C22
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.3% (24.925 ns) at ``u_scorer_3/scan_in[2]``, against 75%
     - C22
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.679 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C22
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 46.2% (3.082 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C22
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 25.0% (1.669 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C22
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 23.9% (1.591 ns) at ``u_scorer_3/scan_in[2]``, against 60%
     - C22
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.2% (0.679 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C22
     - pass

Rate
~~~~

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
     - at least 3.12
     - 3.125
     - R14
     - pass
   * - QHD frame rate (frames/s)
     - top
     - at least 50
     - 50.83
     - R14
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R14
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R14
     - pass

Size and floorplan
~~~~~~~~~~~~~~~~~~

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
     - 17,447 without buffers and ties (18,208 after synthesis)
     - R14
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 13,203 without buffers and ties (13,790 after synthesis)
     - R14
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R14
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R14
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C22
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C22
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C22
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C22
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C22
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R14
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R14
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R14
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R14
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R14
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R14
     - pass

Power grid
~~~~~~~~~~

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
     - 0.103% (1.24 mV) at ``clkbuf_leaf_118_clk`` (25.511, 283.777)
     - R14
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R14
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.811% (9.73 mV) at ``clkbuf_leaf_340_clk`` (3831.32, 782.007)
     - R14
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.771% (9.25 mV) at ``clkbuf_leaf_340_clk`` (3831.32, 778.982)
     - R14
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C22
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.591 of the 70% bar, Metal1 VDD at (190.74, 509.96); 0.739 at 1.25 times the power
     - C22
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R14
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R14
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C22
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C22
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.94% (1,588,110 um2 of 2,119,110 um2)
     - C22
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.81% (672 free cells in 84 groups, 0 in use), farthest flop 149.8 um
     - C22
     - pass

Physical verification
~~~~~~~~~~~~~~~~~~~~~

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
     - 27 of 27 rules met, closest AFil.g Activ 35.74% (>= 35.0%)
     - C22
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R14
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R14
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R14
     - X25
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68641 instances, 25262 nets and 246 ports
     - R14
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R14
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R14
     - X24
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 166843 instances, 25058 nets and 260 ports
     - R14
     - pass

Test
~~~~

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
     - C22
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1610, 17: 1610, 18: 1608, 19: 340), 7780 bits, 0 mismatches
     - C22
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R14
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist,qhd, gatesim final/test=bist,qhd, bench run/test=bist,qhd)
     - R14
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C22
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C22
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C22
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C22
     - pass

Verification
~~~~~~~~~~~~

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
     - 100% (429 of 429)
     - R14
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R14
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R14
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R14
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.579% (1418 of 1424)
     - R14
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 98.763% (559 of 566)
     - R14
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R14
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 85% (17 of 20)
     - R14
     - pass

Kept from the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Limit
     - Figure
     - Run
     - Result
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R14
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R14
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R14
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R14
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R14) and 144.7 mW in the
whole top with its four partitions (run R14), 120.5 mA a rail at 1.20 V.  At
1.25 times that power the top draws 180.8 mW.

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
     - 0.103% (R14)
     - 0.811% (R14)
     - 0.914%
     - 1.142%
     - 2%
     - pass
   * - VSS
     - 0.082% (R14)
     - 0.771% (R14)
     - 0.853%
     - 1.066%
     - 2%
     - pass

Open rows
~~~~~~~~~

None.

These pending rows of the sign-off configuration carry no row of the checklist:

* ``top_route_congestion``: the route stage's own global route still ends over
  the derated capacity (on Metal2 and Metal3, every edge with free tracks): 21
  tracks on 16 gcell edges at its end, 11 in the arms and 5 in the strip (R4
  and R5; 12 and 9 in T18, T21 and R3), against 8 and 4 in T14; with the Metal2
  derate at 0.5 it ended with none (T19) but the core reset's route to
  ``u_scorer_3`` then missed setup by 1.19 ns at sign-off; the detailed route
  is clean in every run
* ``grade_top_route_congestion``: the 150 MHz grade's route stage ends its own
  global route over the derated capacity at 2 gcell edges by 2 tracks, one in
  the west arm beside the pin edge and one where the strip meets the west arm,
  each with free tracks (GT8, GT11; release 1.2 had 11 in the arms and 5 in the
  strip); three attempts at the cause each ended worse: a 30% density cap in
  the arms' 40 um beside the pin edges (GT7, 15 tracks in the arms and 6 in the
  strip), the winner select's side stages held at the arms' feet (GT9, 7 in the
  arms and 16 in the strip), and no TopMetal1 straps in the arms' 80 um beside
  the pin edges (GT10, none at the first global route but 3 in the arms and 4
  in the strip after repair); the detailed route is clean
