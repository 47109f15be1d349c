.. Written by scripts/checklist.py from the sign-off runs and the project's checks; edit the generator, not this file.

Sign-off checklist
==================

The motion estimator is judged at two levels, the partition
(``candidate_scorer``, placed four times) and the top (``motion_estimator``).
Every target of the specification has a row below, with its limit, the figure
that the named run measured, and whether it passes.  A row whose figure could
not be found reads "not measured" and stays open.  578 rows pass and 5 are open
in all, 113 and 1 of them under `Release 2.0, the 150 MHz grade`_, 109 and 1 of
them under `Release 3.0, the four-column derivative`_, 116 and 1 of them under
`Release 4.0, the low-power part`_, 114 and 1 of them under `Release 5.0, the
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
   * - R15
     - partition
     - whole sign-off of ``candidate_scorer_eco1``
     - SIGNOFF PASS
     - 32140fe
   * - R15
     - top
     - whole sign-off of ``motion_estimator_eco1``
     - SIGNOFF PASS
     - 32140fe
   * - C23
     - both
     - the project's checks (``make checks``)
     - 8 of 8 checks pass
     - 32140fe
   * - X26
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_eco1_extra``)
     - drc pass
     - 32140fe
   * - not run
     - top
     - DRC with the kit's extra rules (``motion_estimator_eco1_extra``)
     - not read: ``build/eco1/drc_extra_top/report.json`` is missing
     - 32140fe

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
     - R15
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R15
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R15
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.828 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.207 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.409 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.048 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.743 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R15
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.153 ns
     - R15
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.963 ns
     - R15
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.425 ns
     - R15
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.001 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +9.762 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.396 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.272 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.001 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.153 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.963 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.425 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.001 ns
     - R15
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
     - R15
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.153 and +0.189 ns with the top's own
     - C23
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.426 and +0.001 ns with the top's own
     - C23
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.822 ns, hold +0.175 ns on the copies' paths, +9.762 and +0.189 ns with the top's own
     - C23
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.270 ns, hold +0.048 ns on the copies' paths, +15.032 and +0.001 ns with the top's own
     - C23
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.153 and +0.189 ns with the top's own
     - C23
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.426 and +0.001 ns with the top's own
     - C23
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 54.7% (3.976 ns) at ``u_scorer_2/cand_dx[5]``, against 60%
     - C23
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 28.8% (2.096 ns) at ``u_scorer_1/bist_done``, against 40%
     - C23
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 25.2% (1.831 ns) at ``u_scorer_3/scan_in[1]``, against 60%
     - C23
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.2% (0.739 ns) at ``u_scorer_2/bist_fail``, against 40%
     - C23
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 67.2% (26.884 ns) at ``u_scorer_3/scan_in[1]``, against 75%
     - C23
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.7% (1.488 ns) at ``u_scorer_1/scan_out[3]``, against 25%
     - C23
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.8% (25.104 ns) at ``u_scorer_3/scan_in[1]``, against 75%
     - C23
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.641 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C23
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 54.7% (3.976 ns) at ``u_scorer_2/cand_dx[5]``, against 60%
     - C23
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 28.8% (2.096 ns) at ``u_scorer_1/bist_done``, against 40%
     - C23
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 25.2% (1.831 ns) at ``u_scorer_3/scan_in[1]``, against 60%
     - C23
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.2% (0.739 ns) at ``u_scorer_2/bist_fail``, against 40%
     - C23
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
     - R15
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.86 (implementation goal)
     - 2.865
     - R15
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R15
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
     - R15
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,231 without buffers and ties (12,863 after synthesis)
     - R15
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R15
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R15
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.3%
     - C23
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C23
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C23
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C23
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C23
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R15
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R15
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R15
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R15
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R15
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R15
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
     - R15
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.056% (0.67 mV) at ``u_aligner.aligned_data[13]$_DFF_P_`` (1067.1, 415.497)
     - R15
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.692% (8.30 mV) at rebuffer1702 (3827.45, 1039.78)
     - R15
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.627% (7.52 mV) at ``clkbuf_6_1_0_clk`` (244.277, 998.222)
     - R15
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.206 of the 70% bar, Metal1 VDD at (128.65, 253.26); 0.258 at 1.25 times the power
     - C23
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.390 of the 70% bar, Metal1 VSS at (112.28, 287.28); 0.488 at 1.25 times the power
     - C23
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,864 um2 of 463,860 um2)
     - C23
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.17% (527 free cells in 24 groups, 1 in use), farthest flop 126.8 um
     - C23
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 77.17% (1,681,501 um2 of 2,178,820 um2)
     - C23
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.07% (460 free cells in 92 groups, 0 in use), farthest flop 117.5 um
     - C23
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
     - C23
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R15
     - X26
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68744 instances, 25091 nets and 246 ports
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - not run
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 173189 instances, 23180 nets and 260 ports
     - R15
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
     - C23
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1532, 17: 1532, 18: 1531, 19: 388), 7341 bits, 0 mismatches
     - C23
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C23
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C23
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C23
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C23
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
     - R15
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R15
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R15
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R15
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.846% (1293 of 1295)
     - R15
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.407% (503 of 506)
     - R15
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R15
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R15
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
     - R15
     - pass
   * - placement as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - clock tree as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - held layers as released
     - partition
     - no change on Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2
     - 6 of 6 layers unchanged
     - R15
     - pass
   * - cells moved by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R15
     - pass
   * - cells added by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R15
     - pass
   * - cells removed by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R15
     - pass
   * - cells resized by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R15
     - pass
   * - nets routed again by the ECO
     - partition
     - at most 5 (implementation goal)
     - 5
     - R15
     - pass
   * - equivalence with the synthesis of the changed RTL
     - partition
     - every item proved
     - 6 of 6 items proved
     - R15
     - pass
   * - masks that differ from the released GDS
     - partition
     - Metal1 to Metal4 and Via1 to Via3 at most
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - R15
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R15
     - pass

Static drop at 1.25 times the power
-----------------------------------

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 24.2 mW in each partition (run R15) and 126.4 mW in the
whole top with its four partitions (run R15), 105.3 mA a rail at 1.20 V.  At
1.25 times that power the top draws 158.0 mW.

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
     - 0.071% (R15)
     - 0.692% (R15)
     - 0.763%
     - 0.954%
     - 2%
     - pass
   * - VSS
     - 0.056% (R15)
     - 0.627% (R15)
     - 0.682%
     - 0.853%
     - 2%
     - pass

Open rows
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Run
     - Reason
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - not run
     - ``build/eco1/drc_extra_top/report.json`` is missing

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
own configurations.  113 rows pass and 1 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R15
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - 32140fe
   * - R15
     - top
     - whole sign-off of ``motion_estimator_150``
     - SIGNOFF PASS
     - 32140fe
   * - C24
     - both
     - the project's checks (``make grade-checks``)
     - 8 of 8 checks pass
     - 32140fe
   * - X27
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - drc pass
     - 32140fe
   * - not run
     - top
     - DRC with the kit's extra rules (``motion_estimator_150_extra``)
     - not read: ``build/g150/drc_extra_top/report.json`` is missing
     - 32140fe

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
     - R15
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R15
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R15
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R15
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.072 ns
     - R15
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.844 ns
     - R15
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.280 ns
     - R15
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.009 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +10.527 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.545 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.351 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.009 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.072 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.844 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.280 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.009 ns
     - R15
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
     - R15
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.072 and +0.196 ns with the top's own
     - C24
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.280 and +0.009 ns with the top's own
     - C24
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.123 ns, hold +0.136 ns on the copies' paths, +10.528 and +0.196 ns with the top's own
     - C24
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.377 ns, hold +0.038 ns on the copies' paths, +15.119 and +0.009 ns with the top's own
     - C24
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.072 and +0.196 ns with the top's own
     - C24
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.280 and +0.009 ns with the top's own
     - C24
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 58.8% (3.922 ns) at ``u_scorer_2/cand_dx[2]``, against 60%
     - C24
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 31.0% (2.064 ns) at ``u_scorer_3/bist_done``, against 40%
     - C24
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.629 ns) at ``u_scorer_3/scan_in[1]``, against 60%
     - C24
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.9% (0.727 ns) at ``u_scorer_3/bist_done``, against 40%
     - C24
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.1% (26.450 ns) at ``u_scorer_3/scan_in[1]``, against 75%
     - C24
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.8% (1.537 ns) at ``u_scorer_1/scan_out[0]``, against 25%
     - C24
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.7% (25.085 ns) at ``u_scorer_2/scan_out[2]``, against 75%
     - C24
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.686 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C24
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 58.8% (3.922 ns) at ``u_scorer_2/cand_dx[2]``, against 60%
     - C24
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 31.0% (2.064 ns) at ``u_scorer_3/bist_done``, against 40%
     - C24
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.629 ns) at ``u_scorer_3/scan_in[1]``, against 60%
     - C24
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.9% (0.727 ns) at ``u_scorer_3/bist_done``, against 40%
     - C24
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
     - R15
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R15
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R15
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
     - R15
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,548 without buffers and ties (13,166 after synthesis)
     - R15
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R15
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R15
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C24
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C24
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C24
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C24
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C24
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R15
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R15
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R15
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R15
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R15
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R15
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
     - R15
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R15
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.838% (10.10 mV) at ``clkbuf_leaf_82_clk`` (232.78, 1198.75)
     - R15
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.738% (8.86 mV) at ``clkbuf_6_5_0_clk`` (3832.08, 853.89)
     - R15
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C24
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.415 of the 70% bar, Metal1 VDD at (3880.76, 669.06); 0.518 at 1.25 times the power
     - C24
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C24
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C24
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.39% (1,652,839 um2 of 2,163,661 um2)
     - C24
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.91% (648 free cells in 81 groups, 0 in use), farthest flop 135.0 um
     - C24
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
     - C24
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R15
     - X27
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68641 instances, 25262 nets and 246 ports
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - not run
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 175131 instances, 23421 nets and 260 ports
     - R15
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
     - C24
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1572, 17: 1572, 18: 1572, 19: 388), 7540 bits, 0 mismatches
     - C24
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C24
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C24
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C24
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C24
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
     - R15
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R15
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R15
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R15
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.848% (1310 of 1312)
     - R15
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.419% (513 of 516)
     - R15
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R15
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R15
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
     - R15
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R15
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R15) and 140.1 mW in the
whole top with its four partitions (run R15), 115.8 mA a rail at 1.21 V.  At
1.25 times that power the top draws 175.1 mW.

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
     - 0.103% (R15)
     - 0.838% (R15)
     - 0.941%
     - 1.177%
     - 2%
     - pass
   * - VSS
     - 0.082% (R15)
     - 0.738% (R15)
     - 0.821%
     - 1.026%
     - 2%
     - pass

Open rows
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Run
     - Reason
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - not run
     - ``build/g150/drc_extra_top/report.json`` is missing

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
own configurations.  109 rows pass and 1 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R15
     - partition
     - whole sign-off of ``candidate_scorer_col4``
     - SIGNOFF PASS
     - 32140fe
   * - R15
     - top
     - whole sign-off of ``motion_estimator_col4``
     - SIGNOFF PASS
     - 32140fe
   * - C25
     - both
     - the project's checks (``make col4-checks``)
     - 8 of 8 checks pass
     - 32140fe
   * - X28
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_col4_extra``)
     - drc pass
     - 32140fe
   * - not run
     - top
     - DRC with the kit's extra rules (``motion_estimator_col4_extra``)
     - not read: ``build/col4/drc_extra_top/report.json`` is missing
     - 32140fe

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
     - R15
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R15
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R15
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.523 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.043 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.328 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.039 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.594 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R15
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.164 ns
     - R15
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.990 ns
     - R15
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.445 ns
     - R15
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.020 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +8.454 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +12.993 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.313 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.020 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.164 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.990 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.445 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.020 ns
     - R15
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
     - R15
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.170 and +0.178 ns with the top's own
     - C25
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.445 and +0.020 ns with the top's own
     - C25
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.937 ns, hold +0.144 ns on the copies' paths, +8.454 and +0.178 ns with the top's own
     - C25
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.342 ns, hold +0.040 ns on the copies' paths, +14.883 and +0.020 ns with the top's own
     - C25
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.170 and +0.178 ns with the top's own
     - C25
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.445 and +0.020 ns with the top's own
     - C25
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 48.3% (3.514 ns) at ``u_scorer_0/score_offset[8]``, against 60%
     - C25
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 34.2% (2.490 ns) at ``u_scorer_0/score_gain[5]``, against 40%
     - C25
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.776 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C25
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 11.5% (0.833 ns) at ``u_scorer_3/score_gain[6]``, against 40%
     - C25
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.8% (26.726 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C25
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.5% (1.382 ns) at ``u_scorer_0/scan_out[3]``, against 25%
     - C25
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.9% (25.180 ns) at ``u_scorer_2/scan_out[1]``, against 75%
     - C25
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.620 ns) at ``u_scorer_2/scan_in[0]``, against 25%
     - C25
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 48.3% (3.514 ns) at ``u_scorer_0/score_offset[8]``, against 60%
     - C25
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 34.2% (2.490 ns) at ``u_scorer_0/score_gain[5]``, against 40%
     - C25
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.776 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C25
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 11.5% (0.833 ns) at ``u_scorer_3/score_gain[6]``, against 40%
     - C25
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
     - R15
     - pass
   * - winner latency
     - top
     - at most 96 cycles from a block's first window read to its winner
     - 81 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R15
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
     - R15
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,038 without buffers and ties (12,561 after synthesis)
     - R15
     - pass
   * - die area (um2)
     - partition
     - at most 1,074,806 (implementation goal)
     - 1,074,805
     - R15
     - pass
   * - die area (um2)
     - top
     - at most 7,000,000
     - 6,951,591
     - R15
     - pass
   * - die area (um2)
     - top
     - at most 6,951,591 (implementation goal)
     - 6,951,591
     - R15
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.8%
     - C25
     - pass
   * - outline
     - top
     - near 2:1 (1.8 to 2.2)
     - 3799.68 x 1829.52 um (2.08:1)
     - C25
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 453.60 um)
     - C25
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C25
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C25
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R15
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R15
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R15
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 21 VDD and 22 VSS pin shapes on TopMetal1
     - R15
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R15
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 633 um (0.167), 1900 um (0.500), 3166 um (0.833)
     - R15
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
     - R15
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.051% (0.62 mV) at ``clkbuf_leaf_266_clk`` (1036.5, 506.825)
     - R15
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.573% (6.87 mV) at ``clkbuf_leaf_83_clk`` (236.14, 661.008)
     - R15
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.620% (7.44 mV) at ``clkbuf_6_0_0_clk`` (244.08, 658.109)
     - R15
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.191 of the 70% bar, Metal1 VSS at (561.88, 272.16); 0.238 at 1.25 times the power
     - C25
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.496 of the 70% bar, Metal1 VSS at (106.60, 302.40); 0.620 at 1.25 times the power
     - C25
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (13,047 um2 of 407,173 um2)
     - C25
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.24% (462 free cells in 21 groups, 0 in use), farthest flop 131.2 um
     - C25
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.68% (1,455,134 um2 of 1,948,452 um2)
     - C25
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 3.09% (656 free cells in 82 groups, 0 in use), farthest flop 138.5 um
     - C25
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
     - C25
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R15
     - X28
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 59777 instances, 21304 nets and 246 ports
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - not run
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 151608 instances, 22350 nets and 260 ports
     - R15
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
     - C25
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1525, 17: 1525, 18: 1523, 19: 388), 7307 bits, 0 mismatches
     - C25
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C25
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C25
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C25
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C25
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
     - R15
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (136 of 136)
     - R15
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R15
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R15
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.695% (1308 of 1312)
     - R15
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.02% (505 of 510)
     - R15
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R15
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R15
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 20.5 mW in each partition (run R15) and 111.2 mW in the
whole top with its four partitions (run R15), 92.7 mA a rail at 1.20 V.  At
1.25 times that power the top draws 139.0 mW.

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
     - 0.063% (R15)
     - 0.573% (R15)
     - 0.636%
     - 0.795%
     - 2%
     - pass
   * - VSS
     - 0.051% (R15)
     - 0.620% (R15)
     - 0.672%
     - 0.840%
     - 2%
     - pass

Open rows
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Run
     - Reason
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - not run
     - ``build/col4/drc_extra_top/report.json`` is missing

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
own configurations.  116 rows pass and 1 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R15
     - partition
     - whole sign-off of ``candidate_scorer_lp``
     - SIGNOFF PASS
     - 32140fe
   * - R15
     - top
     - whole sign-off of ``motion_estimator_lp``
     - SIGNOFF PASS
     - 32140fe
   * - C26
     - both
     - the project's checks (``make lp-checks``)
     - 8 of 8 checks pass
     - 32140fe
   * - X29
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_lp_extra``)
     - drc pass
     - 32140fe
   * - not run
     - top
     - DRC with the kit's extra rules (``motion_estimator_lp_extra``)
     - not read: ``build/lp/drc_extra_top/report.json`` is missing
     - 32140fe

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
     - R15
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R15
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R15
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.526 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.033 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.316 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.046 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.235 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R15
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.138 ns
     - R15
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.964 ns
     - R15
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.430 ns
     - R15
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.043 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.848 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.387 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.265 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.043 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.138 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.964 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.430 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.043 ns
     - R15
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
     - R15
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.139 and +0.194 ns with the top's own
     - C26
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.429 and +0.043 ns with the top's own
     - C26
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.881 ns, hold +0.147 ns on the copies' paths, +11.996 and +0.194 ns with the top's own
     - C26
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.304 ns, hold +0.046 ns on the copies' paths, +14.970 and +0.043 ns with the top's own
     - C26
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.139 and +0.194 ns with the top's own
     - C26
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.429 and +0.043 ns with the top's own
     - C26
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 51.4% (3.741 ns) at ``u_scorer_0/score_cost[3]``, against 60%
     - C26
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 34.7% (2.520 ns) at ``u_scorer_0/bist_done``, against 40%
     - C26
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.5% (1.780 ns) at ``u_scorer_3/scan_in[3]``, against 60%
     - C26
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 12.0% (0.876 ns) at ``u_scorer_0/bist_done``, against 40%
     - C26
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.8% (26.730 ns) at ``u_scorer_3/scan_in[3]``, against 75%
     - C26
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.5% (1.789 ns) at ``u_scorer_1/scan_out[0]``, against 25%
     - C26
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.6% (25.030 ns) at ``u_scorer_2/scan_in[1]``, against 75%
     - C26
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.669 ns) at ``u_scorer_0/scan_in[1]``, against 25%
     - C26
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 51.4% (3.741 ns) at ``u_scorer_0/score_cost[3]``, against 60%
     - C26
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 34.7% (2.520 ns) at ``u_scorer_0/bist_done``, against 40%
     - C26
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.5% (1.780 ns) at ``u_scorer_3/scan_in[3]``, against 60%
     - C26
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 12.0% (0.876 ns) at ``u_scorer_0/bist_done``, against 40%
     - C26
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
     - R15
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.864 (implementation goal)
     - 2.865
     - R15
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R15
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
     - R15
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,253 without buffers and ties (12,920 after synthesis)
     - R15
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R15
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R15
     - pass
   * - ``power_mw``
     - top
     - at most 107.6
     - 77.82
     - R15
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 54.6%
     - C26
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C26
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C26
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C26
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C26
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R15
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R15
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R15
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R15
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R15
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R15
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
     - R15
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.042% (0.51 mV) at ``clkbuf_leaf_37_clk`` (62.284, 159.137)
     - R15
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.486% (5.83 mV) at ``_13139_`` (3832.3, 1077.72)
     - R15
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.404% (4.85 mV) at ``clkbuf_5_3_0_clk`` (3832.08, 846.33)
     - R15
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.224 of the 70% bar, Metal1 VDD at (122.45, 192.04); 0.280 at 1.25 times the power
     - C26
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.330 of the 70% bar, Metal1 VDD at (22.62, 147.97); 0.413 at 1.25 times the power
     - C26
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.22% (14,691 um2 of 456,389 um2)
     - C26
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.26% (528 free cells in 24 groups, 0 in use), farthest flop 130.1 um
     - C26
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.85% (1,663,190 um2 of 2,164,171 um2)
     - C26
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.82% (632 free cells in 79 groups, 0 in use), farthest flop 129.4 um
     - C26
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
     - C26
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R15
     - X29
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68447 instances, 24181 nets and 246 ports
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - not run
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 175940 instances, 23559 nets and 260 ports
     - R15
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
     - C26
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1533, 17: 1533, 18: 1531, 19: 388), 7347 bits, 0 mismatches
     - C26
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C26
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C26
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C26
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C26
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
     - R15
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 98.23% (111 of 113)
     - R15
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R15
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 85% (17 of 20)
     - R15
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.848% (1315 of 1317)
     - R15
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 97.619% (492 of 504)
     - R15
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 93.333% (28 of 30)
     - R15
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 95% (19 of 20)
     - R15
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
     - R15
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R15
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R15
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 13.5 mW in each partition (run R15) and 77.8 mW in the whole
top with its four partitions (run R15), 64.9 mA a rail at 1.20 V.  At 1.25
times that power the top draws 97.3 mW.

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
     - 0.118% (R15)
     - 0.486% (R15)
     - 0.604%
     - 0.755%
     - 2%
     - pass
   * - VSS
     - 0.042% (R15)
     - 0.404% (R15)
     - 0.446%
     - 0.558%
     - 2%
     - pass

Open rows
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Run
     - Reason
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - not run
     - ``build/lp/drc_extra_top/report.json`` is missing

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
own configurations.  114 rows pass and 1 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R15
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - 32140fe
   * - R15
     - top
     - whole sign-off of ``motion_estimator_qhd``
     - SIGNOFF PASS
     - 32140fe
   * - C27
     - both
     - the project's checks (``make qhd-checks``)
     - 8 of 8 checks pass
     - 32140fe
   * - X30
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - drc pass
     - 32140fe
   * - not run
     - top
     - DRC with the kit's extra rules (``motion_estimator_qhd_extra``)
     - not read: ``build/qhd/drc_extra_top/report.json`` is missing
     - 32140fe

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
     - R15
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R15
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R15
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R15
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.044 ns
     - R15
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.837 ns
     - R15
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.270 ns
     - R15
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.043 ns
     - R15
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +10.668 ns
     - R15
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.537 ns
     - R15
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.353 ns
     - R15
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.043 ns
     - R15
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.044 ns
     - R15
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.837 ns
     - R15
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.270 ns
     - R15
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.043 ns
     - R15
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
     - R15
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R15
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R15
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.043 and +0.188 ns with the top's own
     - C27
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.270 and +0.043 ns with the top's own
     - C27
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.081 ns, hold +0.136 ns on the copies' paths, +10.666 and +0.188 ns with the top's own
     - C27
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.380 ns, hold +0.038 ns on the copies' paths, +14.870 and +0.043 ns with the top's own
     - C27
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.043 and +0.188 ns with the top's own
     - C27
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.270 and +0.043 ns with the top's own
     - C27
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 46.8% (3.123 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C27
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 25.3% (1.684 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C27
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.2% (1.614 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C27
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.688 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C27
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.1% (26.439 ns) at ``u_scorer_2/scan_in[0]``, against 75%
     - C27
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.7% (1.479 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C27
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.4% (24.957 ns) at ``u_scorer_0/scan_out[0]``, against 75%
     - C27
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.688 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C27
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 46.8% (3.123 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C27
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 25.3% (1.684 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C27
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.2% (1.614 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C27
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.688 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C27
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
     - R15
     - pass
   * - QHD frame rate (frames/s)
     - top
     - at least 50
     - 50.83
     - R15
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R15
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R15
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
     - R15
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 13,305 without buffers and ties (13,888 after synthesis)
     - R15
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R15
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R15
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C27
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C27
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C27
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C27
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C27
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R15
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R15
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R15
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R15
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R15
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R15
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
     - R15
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R15
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.922% (11.10 mV) at ``clkbuf_leaf_76_clk`` (3836.12, 782.912)
     - R15
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.799% (9.59 mV) at ``clkbuf_leaf_156_clk`` (203.884, 779.057)
     - R15
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C27
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.643 of the 70% bar, Metal1 VDD at (109.77, 275.55); 0.804 at 1.25 times the power
     - C27
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R15
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C27
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C27
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.78% (1,593,225 um2 of 2,130,677 um2)
     - C27
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.82% (688 free cells in 86 groups, 0 in use), farthest flop 133.6 um
     - C27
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
     - C27
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - 0 violations (ran 862 KLayout rules), on the GDS of run R15
     - X30
     - pass
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68641 instances, 25262 nets and 246 ports
     - R15
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R15
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - not run
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 164564 instances, 25587 nets and 260 ports
     - R15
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
     - C27
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1613, 17: 1613, 18: 1611, 19: 390), 7745 bits, 0 mismatches
     - C27
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R15
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist,qhd, gatesim final/test=bist,qhd, bench run/test=bist,qhd)
     - R15
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C27
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C27
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C27
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C27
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
     - R15
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R15
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R15
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R15
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.588% (1452 of 1458)
     - R15
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 98.783% (568 of 575)
     - R15
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R15
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 80% (16 of 20)
     - R15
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
     - R15
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R15
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R15
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R15) and 144.6 mW in the
whole top with its four partitions (run R15), 120.5 mA a rail at 1.20 V.  At
1.25 times that power the top draws 180.7 mW.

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
     - 0.103% (R15)
     - 0.922% (R15)
     - 1.026%
     - 1.282%
     - 2%
     - pass
   * - VSS
     - 0.082% (R15)
     - 0.799% (R15)
     - 0.881%
     - 1.102%
     - 2%
     - pass

Open rows
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Run
     - Reason
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - not run
     - ``build/qhd/drc_extra_top/report.json`` is missing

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
