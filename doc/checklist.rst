.. Written by scripts/checklist.py from the sign-off runs and the project's checks; edit the generator, not this file.

Sign-off checklist
==================

The motion estimator is judged at two levels, the partition
(``candidate_scorer``, placed four times) and the top (``motion_estimator``).
Every target of the specification has a row below, with its limit, the figure
that the named run measured, and whether it passes.  A row whose figure could
not be found reads "not measured" and stays open.  575 rows pass and 8 are open
in all, 112 and 2 of them under `Release 2.0, the 150 MHz grade`_, 109 and 1 of
them under `Release 3.0, the four-column derivative`_, 115 and 2 of them under
`Release 4.0, the low-power part`_, 113 and 2 of them under `Release 5.0, the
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
   * - R16
     - partition
     - whole sign-off of ``candidate_scorer_eco1``
     - SIGNOFF PASS
     - f8daca4
   * - R16
     - top
     - whole sign-off of ``motion_estimator_eco1``
     - SIGNOFF PASS
     - f8daca4
   * - C28
     - both
     - the project's checks (``make checks``)
     - 8 of 8 checks pass
     - f8daca4
   * - X26
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_eco1_extra``)
     - not read: ``build/eco1/drc_extra_scorer/report.json`` is missing
     - f8daca4
   * - X31
     - top
     - DRC with the kit's extra rules (``motion_estimator_eco1_extra``)
     - drc pass
     - f8daca4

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
     - R16
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R16
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R16
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R16
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.828 ns
     - R16
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.207 ns
     - R16
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.409 ns
     - R16
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.048 ns
     - R16
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.743 ns
     - R16
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R16
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R16
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R16
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.212 ns
     - R16
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.994 ns
     - R16
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.437 ns
     - R16
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.111 ns
     - R16
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.874 ns
     - R16
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.623 ns
     - R16
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.406 ns
     - R16
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.111 ns
     - R16
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.212 ns
     - R16
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.994 ns
     - R16
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.437 ns
     - R16
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.111 ns
     - R16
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
     - R16
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R16
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R16
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R16
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R16
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R16
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R16
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R16
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R16
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R16
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R16
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R16
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.212 and +0.377 ns with the top's own
     - C28
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.438 and +0.111 ns with the top's own
     - C28
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.233 ns, hold +0.175 ns on the copies' paths, +11.874 and +0.377 ns with the top's own
     - C28
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.404 ns, hold +0.048 ns on the copies' paths, +14.902 and +0.111 ns with the top's own
     - C28
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.212 and +0.377 ns with the top's own
     - C28
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.438 and +0.111 ns with the top's own
     - C28
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 57.2% (4.159 ns) at ``u_scorer_2/cand_dx[3]``, against 60%
     - C28
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 29.6% (2.150 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C28
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.8% (1.805 ns) at ``u_scorer_0/score_dy[3]``, against 60%
     - C28
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.5% (0.762 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C28
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.8% (26.707 ns) at ``u_scorer_0/scan_out[1]``, against 75%
     - C28
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.6% (1.455 ns) at ``u_scorer_1/scan_out[2]``, against 25%
     - C28
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 63.0% (25.196 ns) at ``u_scorer_0/scan_out[1]``, against 75%
     - C28
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.641 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C28
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 57.2% (4.159 ns) at ``u_scorer_2/cand_dx[3]``, against 60%
     - C28
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 29.6% (2.150 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C28
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.8% (1.805 ns) at ``u_scorer_0/score_dy[3]``, against 60%
     - C28
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.5% (0.762 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C28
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
     - R16
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.86 (implementation goal)
     - 2.865
     - R16
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R16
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
     - R16
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,296 without buffers and ties (12,899 after synthesis)
     - R16
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R16
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R16
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.3%
     - C28
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C28
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C28
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C28
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C28
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R16
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R16
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R16
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R16
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R16
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R16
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
     - R16
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.056% (0.67 mV) at ``u_aligner.aligned_data[13]$_DFF_P_`` (1067.1, 415.497)
     - R16
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.705% (8.46 mV) at ``clkbuf_leaf_348_clk`` (3840.94, 934.151)
     - R16
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.678% (8.14 mV) at ``clkbuf_6_2_0_clk`` (3834, 763.17)
     - R16
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.206 of the 70% bar, Metal1 VDD at (128.65, 253.26); 0.258 at 1.25 times the power
     - C28
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.461 of the 70% bar, Metal1 VDD at (3859.66, 760.52); 0.576 at 1.25 times the power
     - C28
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R16
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R16
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,864 um2 of 463,860 um2)
     - C28
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.17% (527 free cells in 24 groups, 1 in use), farthest flop 126.8 um
     - C28
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.88% (1,682,778 um2 of 2,188,972 um2)
     - C28
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.16% (495 free cells in 99 groups, 0 in use), farthest flop 115.9 um
     - C28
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
     - C28
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R16
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R16
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - not measured
     - X26
     - open
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68744 instances, 25091 nets and 246 ports
     - R16
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R16
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R16
     - X31
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 170942 instances, 23928 nets and 260 ports
     - R16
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
     - C28
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1532, 17: 1532, 18: 1531, 19: 391), 7338 bits, 0 mismatches
     - C28
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R16
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R16
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C28
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C28
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C28
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C28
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
     - R16
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R16
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R16
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R16
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.847% (1308 of 1310)
     - R16
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.413% (508 of 511)
     - R16
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R16
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R16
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
     - R16
     - pass
   * - placement as released
     - partition
     - no change
     - 0 changes
     - R16
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R16
     - pass
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R16
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R16
     - pass
   * - clock tree as released
     - partition
     - no change
     - 0 changes
     - R16
     - pass
   * - held layers as released
     - partition
     - no change on Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2
     - 6 of 6 layers unchanged
     - R16
     - pass
   * - cells moved by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R16
     - pass
   * - cells added by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R16
     - pass
   * - cells removed by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R16
     - pass
   * - cells resized by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R16
     - pass
   * - nets routed again by the ECO
     - partition
     - at most 5 (implementation goal)
     - 5
     - R16
     - pass
   * - equivalence with the synthesis of the changed RTL
     - partition
     - every item proved
     - 6 of 6 items proved
     - R16
     - pass
   * - masks that differ from the released GDS
     - partition
     - Metal1 to Metal4 and Via1 to Via3 at most
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - R16
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R16
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R16
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R16
     - pass

Static drop at 1.25 times the power
-----------------------------------

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 24.2 mW in each partition (run R16) and 127.2 mW in the
whole top with its four partitions (run R16), 106.0 mA a rail at 1.20 V.  At
1.25 times that power the top draws 159.0 mW.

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
     - 0.071% (R16)
     - 0.705% (R16)
     - 0.776%
     - 0.970%
     - 2%
     - pass
   * - VSS
     - 0.056% (R16)
     - 0.678% (R16)
     - 0.734%
     - 0.917%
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
     - partition
     - X26
     - ``build/eco1/drc_extra_scorer/report.json`` is missing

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
own configurations.  112 rows pass and 2 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R17
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - f8daca4
   * - R17
     - top
     - whole sign-off of ``motion_estimator_150``
     - SIGNOFF PASS
     - f8daca4
   * - C29
     - both
     - the project's checks (``make grade-checks``)
     - 8 of 8 checks pass
     - f8daca4
   * - X27
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - not read: ``build/g150/drc_extra_scorer/report.json`` is missing
     - f8daca4
   * - X32
     - top
     - DRC with the kit's extra rules (``motion_estimator_150_extra``)
     - drc error
     - f8daca4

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
     - R17
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R17
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R17
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R17
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.124 ns
     - R17
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.877 ns
     - R17
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.297 ns
     - R17
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.077 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +8.898 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.172 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.508 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.077 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.124 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.877 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.297 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.077 ns
     - R17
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
     - R17
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.124 and +0.233 ns with the top's own
     - C29
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.297 and +0.077 ns with the top's own
     - C29
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.506 ns, hold +0.136 ns on the copies' paths, +8.896 and +0.233 ns with the top's own
     - C29
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.541 ns, hold +0.038 ns on the copies' paths, +14.906 and +0.077 ns with the top's own
     - C29
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.124 and +0.233 ns with the top's own
     - C29
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.297 and +0.077 ns with the top's own
     - C29
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 44.7% (2.978 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C29
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 25.7% (1.711 ns) at ``u_scorer_1/bist_done``, against 40%
     - C29
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 23.1% (1.537 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C29
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.4% (0.691 ns) at ``u_scorer_2/scan_in[0]``, against 40%
     - C29
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 65.8% (26.312 ns) at ``u_scorer_2/scan_in[2]``, against 75%
     - C29
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.7% (1.476 ns) at ``u_scorer_2/scan_in[0]``, against 25%
     - C29
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.2% (24.871 ns) at ``u_scorer_2/scan_in[2]``, against 75%
     - C29
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.680 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C29
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 44.7% (2.978 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C29
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 25.7% (1.711 ns) at ``u_scorer_1/bist_done``, against 40%
     - C29
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 23.1% (1.537 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C29
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.4% (0.691 ns) at ``u_scorer_2/scan_in[0]``, against 40%
     - C29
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
     - R17
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R17
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R17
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
     - R17
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,605 without buffers and ties (13,232 after synthesis)
     - R17
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R17
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R17
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C29
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C29
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C29
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C29
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C29
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R17
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R17
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R17
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R17
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R17
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R17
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
     - R17
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R17
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.905% (10.90 mV) at ``clkbuf_leaf_234_clk`` (245.237, 517.407)
     - R17
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.778% (9.34 mV) at ``clkbuf_leaf_262_clk`` (246.604, 779.057)
     - R17
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C29
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.677 of the 70% bar, Metal1 VDD at (192.90, 782.12); 0.846 at 1.25 times the power
     - C29
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C29
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C29
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.34% (1,666,350 um2 of 2,182,916 um2)
     - C29
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.92% (656 free cells in 82 groups, 0 in use), farthest flop 135.3 um
     - C29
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
     - C29
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - not measured
     - X27
     - open
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68641 instances, 25262 nets and 246 ports
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - X32
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 171124 instances, 23591 nets and 260 ports
     - R17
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
     - C29
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1572, 17: 1572, 18: 1572, 19: 391), 7537 bits, 0 mismatches
     - C29
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C29
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C29
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C29
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C29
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
     - R17
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R17
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R17
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R17
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.849% (1325 of 1327)
     - R17
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.424% (518 of 521)
     - R17
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R17
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R17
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
     - R17
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R17
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R17
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R17
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R17) and 140.9 mW in the
whole top with its four partitions (run R17), 117.4 mA a rail at 1.20 V.  At
1.25 times that power the top draws 176.1 mW.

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
     - 0.103% (R17)
     - 0.905% (R17)
     - 1.008%
     - 1.260%
     - 2%
     - pass
   * - VSS
     - 0.082% (R17)
     - 0.778% (R17)
     - 0.861%
     - 1.076%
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
     - partition
     - X27
     - ``build/g150/drc_extra_scorer/report.json`` is missing
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - X32
     - klayout exited with -9: Warning: ... further warnings of this kind are not shown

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
   * - R17
     - partition
     - whole sign-off of ``candidate_scorer_col4``
     - SIGNOFF PASS
     - f8daca4
   * - R17
     - top
     - whole sign-off of ``motion_estimator_col4``
     - SIGNOFF PASS
     - f8daca4
   * - C30
     - both
     - the project's checks (``make col4-checks``)
     - 8 of 8 checks pass
     - f8daca4
   * - X28
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_col4_extra``)
     - not read: ``build/col4/drc_extra_scorer/report.json`` is missing
     - f8daca4
   * - X33
     - top
     - DRC with the kit's extra rules (``motion_estimator_col4_extra``)
     - drc pass
     - f8daca4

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
     - R17
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R17
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R17
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.523 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.043 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.328 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.039 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.594 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R17
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.215 ns
     - R17
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.004 ns
     - R17
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.455 ns
     - R17
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.121 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +8.145 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +12.783 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.345 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.121 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.215 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.004 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.455 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.121 ns
     - R17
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
     - R17
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.215 and +0.364 ns with the top's own
     - C30
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.455 and +0.121 ns with the top's own
     - C30
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.024 ns, hold +0.144 ns on the copies' paths, +8.145 and +0.364 ns with the top's own
     - C30
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.364 ns, hold +0.040 ns on the copies' paths, +14.719 and +0.121 ns with the top's own
     - C30
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.215 and +0.364 ns with the top's own
     - C30
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.455 and +0.121 ns with the top's own
     - C30
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 49.0% (3.564 ns) at ``u_scorer_3/cand_dx[0]``, against 60%
     - C30
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 32.6% (2.369 ns) at ``u_scorer_2/score_gain[3]``, against 40%
     - C30
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.7% (1.793 ns) at ``u_scorer_3/scan_in[1]``, against 60%
     - C30
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 11.4% (0.829 ns) at ``u_scorer_2/score_gain[3]``, against 40%
     - C30
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 67.0% (26.813 ns) at ``u_scorer_3/scan_in[1]``, against 75%
     - C30
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.8% (1.907 ns) at ``u_scorer_2/scan_out[3]``, against 25%
     - C30
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.7% (25.066 ns) at ``u_scorer_3/scan_in[1]``, against 75%
     - C30
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.680 ns) at ``u_scorer_2/scan_out[3]``, against 25%
     - C30
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 49.0% (3.564 ns) at ``u_scorer_3/cand_dx[0]``, against 60%
     - C30
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 32.6% (2.369 ns) at ``u_scorer_2/score_gain[3]``, against 40%
     - C30
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.7% (1.793 ns) at ``u_scorer_3/scan_in[1]``, against 60%
     - C30
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 11.4% (0.829 ns) at ``u_scorer_2/score_gain[3]``, against 40%
     - C30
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
     - R17
     - pass
   * - winner latency
     - top
     - at most 96 cycles from a block's first window read to its winner
     - 81 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R17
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
     - R17
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,114 without buffers and ties (12,672 after synthesis)
     - R17
     - pass
   * - die area (um2)
     - partition
     - at most 1,074,806 (implementation goal)
     - 1,074,805
     - R17
     - pass
   * - die area (um2)
     - top
     - at most 7,000,000
     - 6,951,591
     - R17
     - pass
   * - die area (um2)
     - top
     - at most 6,951,591 (implementation goal)
     - 6,951,591
     - R17
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.8%
     - C30
     - pass
   * - outline
     - top
     - near 2:1 (1.8 to 2.2)
     - 3799.68 x 1829.52 um (2.08:1)
     - C30
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 453.60 um)
     - C30
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C30
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C30
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R17
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R17
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R17
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 21 VDD and 22 VSS pin shapes on TopMetal1
     - R17
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R17
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 633 um (0.167), 1900 um (0.500), 3166 um (0.833)
     - R17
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
     - R17
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.051% (0.62 mV) at ``clkbuf_leaf_266_clk`` (1036.5, 506.825)
     - R17
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.557% (6.68 mV) at ``clkbuf_6_1_0_clk`` (192.24, 873.687)
     - R17
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.610% (7.32 mV) at ``clkbuf_leaf_342_clk`` (3568.68, 823.663)
     - R17
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.191 of the 70% bar, Metal1 VSS at (561.88, 272.16); 0.238 at 1.25 times the power
     - C30
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.420 of the 70% bar, Metal1 VSS at (110.50, 264.60); 0.525 at 1.25 times the power
     - C30
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (13,047 um2 of 407,173 um2)
     - C30
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.24% (462 free cells in 21 groups, 0 in use), farthest flop 131.2 um
     - C30
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.40% (1,451,433 um2 of 1,950,749 um2)
     - C30
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.81% (624 free cells in 78 groups, 0 in use), farthest flop 136.1 um
     - C30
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
     - C30
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - not measured
     - X28
     - open
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 59777 instances, 21304 nets and 246 ports
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R17
     - X33
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 151772 instances, 23348 nets and 260 ports
     - R17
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
     - C30
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1525, 17: 1525, 18: 1523, 19: 391), 7304 bits, 0 mismatches
     - C30
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C30
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C30
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C30
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C30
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
     - R17
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (136 of 136)
     - R17
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R17
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R17
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.699% (1323 of 1327)
     - R17
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.029% (510 of 515)
     - R17
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R17
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R17
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 20.5 mW in each partition (run R17) and 111.5 mW in the
whole top with its four partitions (run R17), 92.9 mA a rail at 1.20 V.  At
1.25 times that power the top draws 139.4 mW.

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
     - 0.063% (R17)
     - 0.557% (R17)
     - 0.620%
     - 0.775%
     - 2%
     - pass
   * - VSS
     - 0.051% (R17)
     - 0.610% (R17)
     - 0.661%
     - 0.827%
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
     - partition
     - X28
     - ``build/col4/drc_extra_scorer/report.json`` is missing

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
own configurations.  115 rows pass and 2 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R17
     - partition
     - whole sign-off of ``candidate_scorer_lp``
     - SIGNOFF PASS
     - f8daca4
   * - R17
     - top
     - whole sign-off of ``motion_estimator_lp``
     - SIGNOFF PASS
     - f8daca4
   * - C31
     - both
     - the project's checks (``make lp-checks``)
     - 8 of 8 checks pass
     - f8daca4
   * - X29
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_lp_extra``)
     - not read: ``build/lp/drc_extra_scorer/report.json`` is missing
     - f8daca4
   * - X34
     - top
     - DRC with the kit's extra rules (``motion_estimator_lp_extra``)
     - not read: ``build/lp/drc_extra_top/report.json`` is missing
     - f8daca4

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
     - R17
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R17
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R17
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.526 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.033 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.316 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.046 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.235 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R17
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.198 ns
     - R17
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.990 ns
     - R17
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.440 ns
     - R17
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.150 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.683 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.325 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.227 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.150 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.198 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.990 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.440 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.150 ns
     - R17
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
     - R17
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.198 and +0.309 ns with the top's own
     - C31
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.440 and +0.150 ns with the top's own
     - C31
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.752 ns, hold +0.147 ns on the copies' paths, +11.682 and +0.309 ns with the top's own
     - C31
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.265 ns, hold +0.046 ns on the copies' paths, +14.815 and +0.150 ns with the top's own
     - C31
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.198 and +0.309 ns with the top's own
     - C31
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.440 and +0.150 ns with the top's own
     - C31
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 50.5% (3.676 ns) at ``u_scorer_2/score_cost[11]``, against 60%
     - C31
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 35.1% (2.549 ns) at ``u_scorer_0/bist_done``, against 40%
     - C31
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 25.2% (1.833 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C31
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 12.1% (0.883 ns) at ``u_scorer_0/bist_done``, against 40%
     - C31
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 67.2% (26.873 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C31
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.7% (1.880 ns) at ``u_scorer_1/scan_out[0]``, against 25%
     - C31
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.8% (25.106 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C31
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.677 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C31
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 50.5% (3.676 ns) at ``u_scorer_2/score_cost[11]``, against 60%
     - C31
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 35.1% (2.549 ns) at ``u_scorer_0/bist_done``, against 40%
     - C31
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 25.2% (1.833 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C31
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 12.1% (0.883 ns) at ``u_scorer_0/bist_done``, against 40%
     - C31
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
     - R17
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.864 (implementation goal)
     - 2.865
     - R17
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R17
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
     - R17
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,340 without buffers and ties (12,979 after synthesis)
     - R17
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R17
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R17
     - pass
   * - ``power_mw``
     - top
     - at most 107.6
     - 77.95
     - R17
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 54.6%
     - C31
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C31
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C31
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C31
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C31
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R17
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R17
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R17
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R17
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R17
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R17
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
     - R17
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.042% (0.51 mV) at ``clkbuf_leaf_37_clk`` (62.284, 159.137)
     - R17
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.524% (6.29 mV) at ``clkbuf_leaf_44_clk`` (231.34, 683.688)
     - R17
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.403% (4.84 mV) at ``clkbuf_leaf_56_clk`` (233.164, 983.177)
     - R17
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.224 of the 70% bar, Metal1 VDD at (122.45, 192.04); 0.280 at 1.25 times the power
     - C31
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.370 of the 70% bar, Metal1 VDD at (3881.22, 638.82); 0.462 at 1.25 times the power
     - C31
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.22% (14,691 um2 of 456,389 um2)
     - C31
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.26% (528 free cells in 24 groups, 0 in use), farthest flop 130.1 um
     - C31
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 75.50% (1,563,635 um2 of 2,071,096 um2)
     - C31
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.74% (640 free cells in 80 groups, 0 in use), farthest flop 133.2 um
     - C31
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
     - C31
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - not measured
     - X29
     - open
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68447 instances, 24181 nets and 246 ports
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - X34
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 194930 instances, 24493 nets and 260 ports
     - R17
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
     - C31
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1533, 17: 1533, 18: 1531, 19: 391), 7344 bits, 0 mismatches
     - C31
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C31
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C31
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C31
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C31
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
     - R17
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 98.23% (111 of 113)
     - R17
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R17
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 85% (17 of 20)
     - R17
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.85% (1330 of 1332)
     - R17
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 97.642% (497 of 509)
     - R17
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 93.333% (28 of 30)
     - R17
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 95% (19 of 20)
     - R17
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
     - R17
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R17
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R17
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R17
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R17
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R17
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 13.5 mW in each partition (run R17) and 78.0 mW in the whole
top with its four partitions (run R17), 65.0 mA a rail at 1.20 V.  At 1.25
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
     - 0.118% (R17)
     - 0.524% (R17)
     - 0.642%
     - 0.802%
     - 2%
     - pass
   * - VSS
     - 0.042% (R17)
     - 0.403% (R17)
     - 0.445%
     - 0.557%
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
     - partition
     - X29
     - ``build/lp/drc_extra_scorer/report.json`` is missing
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - X34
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
own configurations.  113 rows pass and 2 are open.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Verdict
     - Commit
   * - R17
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - f8daca4
   * - R17
     - top
     - whole sign-off of ``motion_estimator_qhd``
     - SIGNOFF PASS
     - f8daca4
   * - C32
     - both
     - the project's checks (``make qhd-checks``)
     - 8 of 8 checks pass
     - f8daca4
   * - X30
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - not read: ``build/qhd/drc_extra_scorer/report.json`` is missing
     - f8daca4
   * - X35
     - top
     - DRC with the kit's extra rules (``motion_estimator_qhd_extra``)
     - not read: ``build/qhd/drc_extra_top/report.json`` is missing
     - f8daca4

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
     - R17
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R17
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R17
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R17
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.099 ns
     - R17
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.860 ns
     - R17
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.291 ns
     - R17
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.079 ns
     - R17
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +10.977 ns
     - R17
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.478 ns
     - R17
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.329 ns
     - R17
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.079 ns
     - R17
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.099 ns
     - R17
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.860 ns
     - R17
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.291 ns
     - R17
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.079 ns
     - R17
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
     - R17
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R17
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R17
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.099 and +0.166 ns with the top's own
     - C32
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.291 and +0.079 ns with the top's own
     - C32
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.975 ns, hold +0.136 ns on the copies' paths, +10.976 and +0.166 ns with the top's own
     - C32
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.355 ns, hold +0.038 ns on the copies' paths, +14.893 and +0.079 ns with the top's own
     - C32
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.099 and +0.166 ns with the top's own
     - C32
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.291 and +0.079 ns with the top's own
     - C32
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 48.1% (3.209 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C32
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 25.3% (1.690 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C32
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.629 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C32
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.685 ns) at ``u_scorer_0/win_data[51]``, against 40%
     - C32
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.4% (26.542 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C32
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.7% (1.483 ns) at ``u_scorer_3/scan_in[0]``, against 25%
     - C32
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.4% (24.962 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C32
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.681 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C32
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 48.1% (3.209 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C32
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 25.3% (1.690 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C32
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.629 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C32
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.685 ns) at ``u_scorer_0/win_data[51]``, against 40%
     - C32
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
     - R17
     - pass
   * - QHD frame rate (frames/s)
     - top
     - at least 50
     - 50.83
     - R17
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R17
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R17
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
     - R17
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 13,249 without buffers and ties (13,917 after synthesis)
     - R17
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R17
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R17
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C32
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C32
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C32
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C32
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C32
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R17
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R17
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R17
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R17
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R17
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R17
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
     - R17
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R17
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.936% (11.20 mV) at ``clkbuf_6_0_0_clk`` (247.157, 782.007)
     - R17
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.794% (9.53 mV) at ``clkbuf_6_0_0_clk`` (247.157, 778.982)
     - R17
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C32
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.716 of the 70% bar, Metal1 VDD at (3891.07, 1554.08); 0.896 at 1.25 times the power
     - C32
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R17
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C32
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C32
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 75.33% (1,601,925 um2 of 2,126,553 um2)
     - C32
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 3.01% (704 free cells in 88 groups, 0 in use), farthest flop 128.1 um
     - C32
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
     - C32
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - 0 violations
     - not measured
     - X30
     - open
   * - LVS on the filled GDS
     - partition
     - clean
     - compared 68641 instances, 25262 nets and 246 ports
     - R17
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R17
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - not measured
     - X35
     - open
   * - LVS on the filled GDS
     - top
     - clean
     - compared 165354 instances, 24623 nets and 260 ports
     - R17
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
     - C32
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1613, 17: 1613, 18: 1611, 19: 393), 7742 bits, 0 mismatches
     - C32
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R17
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist,qhd, gatesim final/test=bist,qhd, bench run/test=bist,qhd)
     - R17
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C32
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C32
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C32
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C32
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
     - R17
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R17
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R17
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R17
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.593% (1467 of 1473)
     - R17
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 98.793% (573 of 580)
     - R17
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R17
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 80% (16 of 20)
     - R17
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
     - R17
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R17
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R17
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R17
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R17) and 144.4 mW in the
whole top with its four partitions (run R17), 120.3 mA a rail at 1.20 V.  At
1.25 times that power the top draws 180.5 mW.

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
     - 0.103% (R17)
     - 0.936% (R17)
     - 1.039%
     - 1.299%
     - 2%
     - pass
   * - VSS
     - 0.082% (R17)
     - 0.794% (R17)
     - 0.877%
     - 1.096%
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
     - partition
     - X30
     - ``build/qhd/drc_extra_scorer/report.json`` is missing
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - X35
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
