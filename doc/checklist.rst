.. Written by scripts/checklist.py from the sign-off runs and the project's checks; edit the generator, not this file.

Sign-off checklist
==================

The motion estimator is judged at two levels, the partition
(``candidate_scorer``, placed four times) and the top (``motion_estimator``).
Every target of the specification has a row below, with its limit, the figure
that the named run measured, and whether it passes.  A row whose figure could
not be found reads "not measured" and stays open.  576 rows pass and 7 are open
in all, 112 and 2 of them under `Release 2.0, the 150 MHz grade`_, 109 and 1 of
them under `Release 3.0, the four-column derivative`_, 116 and 1 of them under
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
   * - R18
     - partition
     - whole sign-off of ``candidate_scorer_eco1``
     - SIGNOFF PASS
     - 6ba1b06
   * - R18
     - top
     - whole sign-off of ``motion_estimator_eco1``
     - SIGNOFF PASS
     - 6ba1b06
   * - C33
     - both
     - the project's checks (``make checks``)
     - 8 of 8 checks pass
     - 6ba1b06
   * - X26
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_eco1_extra``)
     - not read: ``build/eco1/drc_extra_scorer/report.json`` is missing
     - 6ba1b06
   * - X34
     - top
     - DRC with the kit's extra rules (``motion_estimator_eco1_extra``)
     - drc pass
     - 6ba1b06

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
     - R18
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R18
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R18
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.828 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.207 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.409 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.048 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.743 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.803 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.147 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.048 ns
     - R18
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.080 ns
     - R18
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.951 ns
     - R18
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.410 ns
     - R18
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.027 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.211 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.595 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.409 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.027 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.080 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.951 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.410 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.027 ns
     - R18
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
     - R18
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.079 and +0.194 ns with the top's own
     - C33
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.410 and +0.027 ns with the top's own
     - C33
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.126 ns, hold +0.175 ns on the copies' paths, +11.211 and +0.194 ns with the top's own
     - C33
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.406 ns, hold +0.048 ns on the copies' paths, +15.039 and +0.027 ns with the top's own
     - C33
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.742 ns, hold +0.175 ns on the copies' paths, +0.079 and +0.194 ns with the top's own
     - C33
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.471 ns, hold +0.048 ns on the copies' paths, +1.410 and +0.027 ns with the top's own
     - C33
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 48.3% (3.516 ns) at ``u_scorer_0/score_gain[1]``, against 60%
     - C33
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 31.4% (2.281 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C33
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 23.2% (1.684 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C33
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 11.0% (0.798 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C33
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.4% (26.543 ns) at ``u_scorer_2/scan_in[2]``, against 75%
     - C33
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 3.6% (1.437 ns) at ``u_scorer_1/scan_out[2]``, against 25%
     - C33
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.7% (25.077 ns) at ``u_scorer_0/scan_out[1]``, against 75%
     - C33
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.641 ns) at ``u_scorer_0/scan_in[2]``, against 25%
     - C33
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 48.3% (3.516 ns) at ``u_scorer_0/score_gain[1]``, against 60%
     - C33
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 31.4% (2.281 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C33
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 23.2% (1.684 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C33
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 11.0% (0.798 ns) at ``u_scorer_0/bist_fail``, against 40%
     - C33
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
     - R18
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.86 (implementation goal)
     - 2.865
     - R18
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R18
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
     - R18
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,282 without buffers and ties (12,870 after synthesis)
     - R18
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R18
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R18
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.3%
     - C33
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C33
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C33
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C33
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C33
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R18
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R18
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R18
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R18
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R18
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R18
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
     - R18
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.056% (0.67 mV) at ``u_aligner.aligned_data[13]$_DFF_P_`` (1067.1, 415.497)
     - R18
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.714% (8.56 mV) at ``clkbuf_6_0_0_clk`` (243.34, 1047.55)
     - R18
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.625% (7.50 mV) at ``u_scorer_0`` (1118.34, 816.292)
     - R18
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.206 of the 70% bar, Metal1 VDD at (128.65, 253.26); 0.258 at 1.25 times the power
     - C33
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.406 of the 70% bar, Metal1 VDD at (98.58, 275.94); 0.507 at 1.25 times the power
     - C33
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,864 um2 of 463,860 um2)
     - C33
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.17% (527 free cells in 24 groups, 1 in use), farthest flop 126.8 um
     - C33
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 77.40% (1,690,077 um2 of 2,183,688 um2)
     - C33
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.24% (485 free cells in 97 groups, 0 in use), farthest flop 115.1 um
     - C33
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
     - C33
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R18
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
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R18
     - X34
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 171700 instances, 22665 nets and 260 ports
     - R18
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
     - C33
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1532, 17: 1532, 18: 1531, 19: 392), 7337 bits, 0 mismatches
     - C33
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C33
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C33
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C33
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C33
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
     - R18
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R18
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R18
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R18
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.848% (1313 of 1315)
     - R18
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.416% (511 of 514)
     - R18
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R18
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R18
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
     - R18
     - pass
   * - placement as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - outline as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - clock tree as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - held layers as released
     - partition
     - no change on Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2
     - 6 of 6 layers unchanged
     - R18
     - pass
   * - cells moved by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R18
     - pass
   * - cells added by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R18
     - pass
   * - cells removed by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R18
     - pass
   * - cells resized by the ECO
     - partition
     - at most 0 (implementation goal)
     - 0
     - R18
     - pass
   * - nets routed again by the ECO
     - partition
     - at most 5 (implementation goal)
     - 5
     - R18
     - pass
   * - equivalence with the synthesis of the changed RTL
     - partition
     - every item proved
     - 6 of 6 items proved
     - R18
     - pass
   * - masks that differ from the released GDS
     - partition
     - Metal1 to Metal4 and Via1 to Via3 at most
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - R18
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R18
     - pass

Static drop at 1.25 times the power
-----------------------------------

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 24.2 mW in each partition (run R18) and 126.7 mW in the
whole top with its four partitions (run R18), 105.6 mA a rail at 1.20 V.  At
1.25 times that power the top draws 158.3 mW.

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
     - 0.071% (R18)
     - 0.714% (R18)
     - 0.785%
     - 0.981%
     - 2%
     - pass
   * - VSS
     - 0.056% (R18)
     - 0.625% (R18)
     - 0.681%
     - 0.851%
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
   * - R18
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - 6ba1b06
   * - R18
     - top
     - whole sign-off of ``motion_estimator_150``
     - SIGNOFF FAIL
     - 6ba1b06
   * - C34
     - both
     - the project's checks (``make grade-checks``)
     - 8 of 8 checks pass
     - 6ba1b06
   * - X27
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - not read: ``build/g150/drc_extra_scorer/report.json`` is missing
     - 6ba1b06
   * - X35
     - top
     - DRC with the kit's extra rules (``motion_estimator_150_extra``)
     - drc pass
     - 6ba1b06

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
     - R18
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R18
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R18
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R18
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.059 ns
     - R18
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.836 ns
     - R18
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.272 ns
     - R18
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.081 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +9.989 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.493 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.299 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.081 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.059 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.836 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.272 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.081 ns
     - R18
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
     - R18
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.059 and +0.202 ns with the top's own
     - C34
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.272 and +0.081 ns with the top's own
     - C34
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.054 ns, hold +0.136 ns on the copies' paths, +9.987 and +0.202 ns with the top's own
     - C34
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.325 ns, hold +0.038 ns on the copies' paths, +14.669 and +0.081 ns with the top's own
     - C34
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.059 and +0.202 ns with the top's own
     - C34
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.272 and +0.081 ns with the top's own
     - C34
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 47.5% (3.167 ns) at ``u_scorer_2/scan_in[3]``, against 60%
     - C34
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 25.6% (1.708 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C34
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 25.0% (1.668 ns) at ``u_scorer_2/scan_in[0]``, against 60%
     - C34
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.688 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C34
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.3% (26.501 ns) at ``u_scorer_2/scan_in[3]``, against 75%
     - C34
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.0% (1.603 ns) at ``u_scorer_1/scan_out[0]``, against 25%
     - C34
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.5% (25.001 ns) at ``u_scorer_2/scan_in[0]``, against 75%
     - C34
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.688 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C34
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 47.5% (3.167 ns) at ``u_scorer_2/scan_in[3]``, against 60%
     - C34
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 25.6% (1.708 ns) at ``u_scorer_1/bist_fail``, against 40%
     - C34
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 25.0% (1.668 ns) at ``u_scorer_2/scan_in[0]``, against 60%
     - C34
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.688 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C34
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
     - R18
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R18
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R18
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
     - R18
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,545 without buffers and ties (13,240 after synthesis)
     - R18
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R18
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R18
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C34
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C34
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C34
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C34
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C34
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R18
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R18
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R18
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R18
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R18
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R18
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
     - R18
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R18
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 1.082% (13.00 mV) at ``clkbuf_9_4_0_clk`` (3832.08, 517.352)
     - R18
     - open
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.810% (9.72 mV) at ``clkbuf_leaf_10_clk`` (3832.08, 779.069)
     - R18
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C34
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.904 of the 70% bar, Metal1 VDD at (191.56, 783.20); 1.130 at 1.25 times the power
     - C34
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C34
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C34
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 76.65% (1,681,390 um2 of 2,193,504 um2)
     - C34
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.95% (656 free cells in 82 groups, 0 in use), farthest flop 135.8 um
     - C34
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
     - C34
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R18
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
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R18
     - X35
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 168992 instances, 23367 nets and 260 ports
     - R18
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
     - C34
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1572, 17: 1572, 18: 1572, 19: 392), 7536 bits, 0 mismatches
     - C34
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C34
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C34
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C34
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C34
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
     - R18
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R18
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R18
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R18
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.85% (1330 of 1332)
     - R18
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.427% (521 of 524)
     - R18
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 86.667% (26 of 30)
     - R18
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R18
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
     - R18
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R18
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R18) and 141.4 mW in the
whole top with its four partitions (run R18), 117.8 mA a rail at 1.20 V.  At
1.25 times that power the top draws 176.8 mW.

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
     - 0.103% (R18)
     - 1.082% (R18)
     - 1.185%
     - 1.481%
     - 2%
     - pass
   * - VSS
     - 0.082% (R18)
     - 0.810% (R18)
     - 0.892%
     - 1.115%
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
   * - static drop, VDD
     - top
     - R18
     - no reason recorded
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - X27
     - ``build/g150/drc_extra_scorer/report.json`` is missing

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
   * - R18
     - partition
     - whole sign-off of ``candidate_scorer_col4``
     - SIGNOFF PASS
     - 6ba1b06
   * - R18
     - top
     - whole sign-off of ``motion_estimator_col4``
     - SIGNOFF PASS
     - 6ba1b06
   * - C35
     - both
     - the project's checks (``make col4-checks``)
     - 8 of 8 checks pass
     - 6ba1b06
   * - X28
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_col4_extra``)
     - not read: ``build/col4/drc_extra_scorer/report.json`` is missing
     - 6ba1b06
   * - X38
     - top
     - DRC with the kit's extra rules (``motion_estimator_col4_extra``)
     - drc pass
     - 6ba1b06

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
     - R18
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R18
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R18
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.523 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.043 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.328 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.039 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.594 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.711 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.091 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.039 ns
     - R18
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.178 ns
     - R18
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.980 ns
     - R18
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.436 ns
     - R18
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.126 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.448 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.624 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.438 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.126 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.178 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.980 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.436 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.126 ns
     - R18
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
     - R18
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.178 and +0.346 ns with the top's own
     - C35
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.436 and +0.126 ns with the top's own
     - C35
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.194 ns, hold +0.144 ns on the copies' paths, +11.447 and +0.346 ns with the top's own
     - C35
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.466 ns, hold +0.040 ns on the copies' paths, +14.934 and +0.126 ns with the top's own
     - C35
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.584 ns, hold +0.144 ns on the copies' paths, +0.178 and +0.346 ns with the top's own
     - C35
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.388 ns, hold +0.040 ns on the copies' paths, +1.436 and +0.126 ns with the top's own
     - C35
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 55.1% (4.008 ns) at ``u_scorer_3/cand_dx[5]``, against 60%
     - C35
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 33.7% (2.450 ns) at ``u_scorer_0/score_gain[7]``, against 40%
     - C35
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 23.2% (1.686 ns) at ``u_scorer_3/scan_in[3]``, against 60%
     - C35
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 11.6% (0.847 ns) at ``u_scorer_0/score_gain[7]``, against 40%
     - C35
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.3% (26.519 ns) at ``u_scorer_0/scan_out[2]``, against 75%
     - C35
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.4% (1.754 ns) at ``u_scorer_1/scan_out[3]``, against 25%
     - C35
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.6% (25.022 ns) at ``u_scorer_0/scan_out[2]``, against 75%
     - C35
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.6% (0.621 ns) at ``u_scorer_1/scan_out[3]``, against 25%
     - C35
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 55.1% (4.008 ns) at ``u_scorer_3/cand_dx[5]``, against 60%
     - C35
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 33.7% (2.450 ns) at ``u_scorer_0/score_gain[7]``, against 40%
     - C35
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 23.2% (1.686 ns) at ``u_scorer_3/scan_in[3]``, against 60%
     - C35
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 11.6% (0.847 ns) at ``u_scorer_0/score_gain[7]``, against 40%
     - C35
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
     - R18
     - pass
   * - winner latency
     - top
     - at most 96 cycles from a block's first window read to its winner
     - 81 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R18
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
     - R18
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,051 without buffers and ties (12,647 after synthesis)
     - R18
     - pass
   * - die area (um2)
     - partition
     - at most 1,074,806 (implementation goal)
     - 1,074,805
     - R18
     - pass
   * - die area (um2)
     - top
     - at most 7,000,000
     - 6,951,591
     - R18
     - pass
   * - die area (um2)
     - top
     - at most 6,951,591 (implementation goal)
     - 6,951,591
     - R18
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.8%
     - C35
     - pass
   * - outline
     - top
     - near 2:1 (1.8 to 2.2)
     - 3799.68 x 1829.52 um (2.08:1)
     - C35
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 453.60 um)
     - C35
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C35
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C35
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R18
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R18
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R18
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 21 VDD and 22 VSS pin shapes on TopMetal1
     - R18
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R18
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 633 um (0.167), 1900 um (0.500), 3166 um (0.833)
     - R18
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
     - R18
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.051% (0.62 mV) at ``clkbuf_leaf_266_clk`` (1036.5, 506.825)
     - R18
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.571% (6.85 mV) at ``g_partition[0].u_candidate_arm.q[0]$_DFF_PN0_`` (205.972, 774.408)
     - R18
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.618% (7.41 mV) at ``clkbuf_leaf_57_clk`` (237.484, 801.737)
     - R18
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.191 of the 70% bar, Metal1 VSS at (561.88, 272.16); 0.238 at 1.25 times the power
     - C35
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.540 of the 70% bar, Metal1 VSS at (110.20, 249.09); 0.675 at 1.25 times the power
     - C35
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (13,047 um2 of 407,173 um2)
     - C35
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.24% (462 free cells in 21 groups, 0 in use), farthest flop 131.2 um
     - C35
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.27% (1,447,189 um2 of 1,948,421 um2)
     - C35
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.78% (624 free cells in 78 groups, 0 in use), farthest flop 133.9 um
     - C35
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
     - C35
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R18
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
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R18
     - X38
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 152461 instances, 23561 nets and 260 ports
     - R18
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
     - C35
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1525, 17: 1525, 18: 1523, 19: 392), 7303 bits, 0 mismatches
     - C35
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C35
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C35
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C35
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C35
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
     - R18
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (136 of 136)
     - R18
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R18
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R18
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.7% (1328 of 1332)
     - R18
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 99.035% (513 of 518)
     - R18
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R18
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 100% (20 of 20)
     - R18
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 20.5 mW in each partition (run R18) and 111.4 mW in the
whole top with its four partitions (run R18), 92.8 mA a rail at 1.20 V.  At
1.25 times that power the top draws 139.2 mW.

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
     - 0.063% (R18)
     - 0.571% (R18)
     - 0.634%
     - 0.793%
     - 2%
     - pass
   * - VSS
     - 0.051% (R18)
     - 0.618% (R18)
     - 0.669%
     - 0.836%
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
   * - R18
     - partition
     - whole sign-off of ``candidate_scorer_lp``
     - SIGNOFF PASS
     - 6ba1b06
   * - R18
     - top
     - whole sign-off of ``motion_estimator_lp``
     - SIGNOFF PASS
     - 6ba1b06
   * - C36
     - both
     - the project's checks (``make lp-checks``)
     - 8 of 8 checks pass
     - 6ba1b06
   * - X29
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_lp_extra``)
     - not read: ``build/lp/drc_extra_scorer/report.json`` is missing
     - 6ba1b06
   * - X36
     - top
     - DRC with the kit's extra rules (``motion_estimator_lp_extra``)
     - drc pass
     - 6ba1b06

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
     - R18
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R18
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R18
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.526 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.033 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.316 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.046 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.235 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +1.649 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +2.061 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 7.272 ns
     - +0.046 ns
     - R18
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.183 ns
     - R18
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.973 ns
     - R18
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.421 ns
     - R18
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.144 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +11.815 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.403 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.304 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.144 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.183 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.973 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +1.421 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 7.272 ns, ``ring_clk`` at 50 ns
     - +0.144 ns
     - R18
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
     - R18
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.73 ns from the clock pin, ``pix_*`` 3.27 ns, ``vec_*`` 3.64 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.183 and +0.360 ns with the top's own
     - C36
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.421 and +0.144 ns with the top's own
     - C36
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +11.848 ns, hold +0.147 ns on the copies' paths, +12.893 and +0.360 ns with the top's own
     - C36
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.343 ns, hold +0.046 ns on the copies' paths, +14.756 and +0.144 ns with the top's own
     - C36
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.235 ns, hold +0.147 ns on the copies' paths, +0.183 and +0.360 ns with the top's own
     - C36
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.280 ns, hold +0.046 ns on the copies' paths, +1.421 and +0.144 ns with the top's own
     - C36
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 48.8% (3.549 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C36
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 34.1% (2.483 ns) at ``u_scorer_0/bist_done``, against 40%
     - C36
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.771 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C36
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 11.8% (0.862 ns) at ``u_scorer_0/bist_done``, against 40%
     - C36
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 67.1% (26.821 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C36
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 5.0% (2.004 ns) at ``u_scorer_0/scan_out[0]``, against 25%
     - C36
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.6% (25.044 ns) at ``u_scorer_3/scan_in[0]``, against 75%
     - C36
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.8% (0.708 ns) at ``u_scorer_0/scan_out[0]``, against 25%
     - C36
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 48.8% (3.549 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C36
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 34.1% (2.483 ns) at ``u_scorer_0/bist_done``, against 40%
     - C36
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.4% (1.771 ns) at ``u_scorer_3/scan_in[0]``, against 60%
     - C36
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 11.8% (0.862 ns) at ``u_scorer_0/bist_done``, against 40%
     - C36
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
     - R18
     - pass
   * - throughput (blocks/us)
     - top
     - at least 2.864 (implementation goal)
     - 2.865
     - R18
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 65 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R18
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
     - R18
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 12,301 without buffers and ties (12,959 after synthesis)
     - R18
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R18
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R18
     - pass
   * - ``power_mw``
     - top
     - at most 107.6
     - 77.94
     - R18
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 54.6%
     - C36
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C36
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C36
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C36
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C36
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R18
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R18
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R18
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R18
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R18
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R18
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
     - R18
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.042% (0.51 mV) at ``clkbuf_leaf_37_clk`` (62.284, 159.137)
     - R18
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 0.423% (5.07 mV) at ``clkbuf_leaf_83_clk`` (238.32, 1031.43)
     - R18
     - pass
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.408% (4.90 mV) at ``clkbuf_4_4_0_clk`` (3836.88, 755.61)
     - R18
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.224 of the 70% bar, Metal1 VDD at (122.45, 192.04); 0.280 at 1.25 times the power
     - C36
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.464 of the 70% bar, Metal1 VDD at (201.79, 571.46); 0.580 at 1.25 times the power
     - C36
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.22% (14,691 um2 of 456,389 um2)
     - C36
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.26% (528 free cells in 24 groups, 0 in use), farthest flop 130.1 um
     - C36
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.77% (1,539,306 um2 of 2,058,622 um2)
     - C36
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.71% (648 free cells in 81 groups, 0 in use), farthest flop 128.7 um
     - C36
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
     - C36
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R18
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
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R18
     - X36
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 197074 instances, 25063 nets and 260 ports
     - R18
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
     - C36
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1533, 17: 1533, 18: 1531, 19: 392), 7343 bits, 0 mismatches
     - C36
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C36
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C36
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C36
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C36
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
     - R18
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 98.23% (111 of 113)
     - R18
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 86.667% (26 of 30)
     - R18
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 85% (17 of 20)
     - R18
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.85% (1335 of 1337)
     - R18
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 97.656% (500 of 512)
     - R18
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 93.333% (28 of 30)
     - R18
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 95% (19 of 20)
     - R18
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
     - R18
     - pass
   * - pins as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - ports as released
     - partition
     - no change
     - 0 changes
     - R18
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R18
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 13.5 mW in each partition (run R18) and 77.9 mW in the whole
top with its four partitions (run R18), 64.9 mA a rail at 1.20 V.  At 1.25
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
     - 0.118% (R18)
     - 0.423% (R18)
     - 0.541%
     - 0.676%
     - 2%
     - pass
   * - VSS
     - 0.042% (R18)
     - 0.408% (R18)
     - 0.450%
     - 0.563%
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
   * - R18
     - partition
     - whole sign-off of ``candidate_scorer_150``
     - SIGNOFF PASS
     - 6ba1b06
   * - R18
     - top
     - whole sign-off of ``motion_estimator_qhd``
     - SIGNOFF FAIL
     - 6ba1b06
   * - C37
     - both
     - the project's checks (``make qhd-checks``)
     - 8 of 8 checks pass
     - 6ba1b06
   * - X30
     - partition
     - DRC with the kit's extra rules (``candidate_scorer_150_extra``)
     - not read: ``build/qhd/drc_extra_scorer/report.json`` is missing
     - 6ba1b06
   * - X37
     - top
     - DRC with the kit's extra rules (``motion_estimator_qhd_extra``)
     - drc pass
     - 6ba1b06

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
     - R18
     - pass
   * - setup, func, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R18
     - pass
   * - setup, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R18
     - pass
   * - hold, func, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +8.673 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.115 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +9.355 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - partition
     - at least 0 ns, every clock at 40 ns
     - +0.026 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.467 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.696 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +1.982 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - partition
     - at least 0 ns, clk at 6.667 ns
     - +0.026 ns
     - R18
     - pass
   * - setup, func, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.167 ns
     - R18
     - pass
   * - setup, func, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.906 ns
     - R18
     - pass
   * - setup, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.325 ns
     - R18
     - pass
   * - hold, func, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.081 ns
     - R18
     - pass
   * - setup, ``scan_shift``, slow corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +10.985 ns
     - R18
     - pass
   * - setup, ``scan_shift``, typ corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +13.676 ns
     - R18
     - pass
   * - setup, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +14.421 ns
     - R18
     - pass
   * - hold, ``scan_shift``, fast corner
     - top
     - at least 0 ns, every clock at 40 ns
     - +0.081 ns
     - R18
     - pass
   * - setup, bist, slow corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.167 ns
     - R18
     - pass
   * - setup, bist, typ corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.906 ns
     - R18
     - pass
   * - setup, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +1.325 ns
     - R18
     - pass
   * - hold, bist, fast corner
     - top
     - at least 0 ns, clk at 6.667 ns, ``ring_clk`` at 50 ns
     - +0.081 ns
     - R18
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
     - R18
     - pass
   * - output delays at the ports, func
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``test_mode`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - partition
     - outside delay of at least ``scan_*`` 75%, ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - partition
     - outside delay of at least ``*`` 60%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, func
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``test_mode`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, ``scan_shift``
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``scan_*`` 60%, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns
     - holds at 3 corners
     - R18
     - pass
   * - input delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_in_*`` 20 ns, ``scan_*`` 10%, ``test_mode`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - output delays at the ports, bist
     - top
     - outside delay of at least ``ref_*`` 4.333 ns from the clock pin, ``pix_*`` 3 ns, ``vec_*`` 3.333 ns, ``ring_out_*`` 20 ns, ``scan_*`` 10%
     - holds at 3 corners
     - R18
     - pass
   * - flat timing, func, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.167 and +0.234 ns with the top's own
     - C37
     - pass
   * - flat timing, func, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.325 and +0.081 ns with the top's own
     - C37
     - pass
   * - flat timing, ``scan_shift``, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +12.359 ns, hold +0.136 ns on the copies' paths, +10.985 and +0.234 ns with the top's own
     - C37
     - pass
   * - flat timing, ``scan_shift``, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +14.447 ns, hold +0.038 ns on the copies' paths, +14.866 and +0.081 ns with the top's own
     - C37
     - pass
   * - flat timing, bist, slow corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +0.467 ns, hold +0.136 ns on the copies' paths, +0.167 and +0.234 ns with the top's own
     - C37
     - pass
   * - flat timing, bist, fast corner
     - both
     - at least 0 ns on every path of the flat design
     - setup +4.010 ns, hold +0.038 ns on the copies' paths, +1.325 and +0.081 ns with the top's own
     - C37
     - pass
   * - partition port budgets, top side, func, slow corner
     - both
     - at most 60% of the period
     - 46.0% (3.070 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C37
     - pass
   * - partition port budgets, partition side, func, slow corner
     - both
     - at most 40% of the period
     - 24.1% (1.609 ns) at ``u_scorer_1/bist_done``, against 40%
     - C37
     - pass
   * - partition port budgets, top side, func, fast corner
     - both
     - at most 60% of the period
     - 24.1% (1.607 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C37
     - pass
   * - partition port budgets, partition side, func, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.684 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C37
     - pass
   * - partition port budgets, top side, ``scan_shift``, slow corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 66.0% (26.403 ns) at ``u_scorer_2/scan_in[2]``, against 75%
     - C37
     - pass
   * - partition port budgets, partition side, ``scan_shift``, slow corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 4.1% (1.632 ns) at ``u_scorer_0/scan_out[2]``, against 25%
     - C37
     - pass
   * - partition port budgets, top side, ``scan_shift``, fast corner
     - both
     - at most 60% of the period (75% on the scan pins)
     - 62.4% (24.941 ns) at ``u_scorer_2/scan_in[2]``, against 75%
     - C37
     - pass
   * - partition port budgets, partition side, ``scan_shift``, fast corner
     - both
     - at most 40% of the period (25% on the scan pins)
     - 1.7% (0.684 ns) at ``u_scorer_0/scan_in[0]``, against 25%
     - C37
     - pass
   * - partition port budgets, top side, bist, slow corner
     - both
     - at most 60% of the period
     - 46.0% (3.070 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C37
     - pass
   * - partition port budgets, partition side, bist, slow corner
     - both
     - at most 40% of the period
     - 24.1% (1.609 ns) at ``u_scorer_1/bist_done``, against 40%
     - C37
     - pass
   * - partition port budgets, top side, bist, fast corner
     - both
     - at most 60% of the period
     - 24.1% (1.607 ns) at ``u_scorer_2/scan_in[2]``, against 60%
     - C37
     - pass
   * - partition port budgets, partition side, bist, fast corner
     - both
     - at most 40% of the period
     - 10.3% (0.684 ns) at ``u_scorer_0/scan_in[0]``, against 40%
     - C37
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
     - R18
     - pass
   * - QHD frame rate (frames/s)
     - top
     - at least 50
     - 50.83
     - R18
     - pass
   * - throughput (blocks/us)
     - top
     - at least 3.12 (implementation goal)
     - 3.125
     - R18
     - pass
   * - winner latency
     - top
     - at most 80 cycles from a block's first window read to its winner
     - 66 cycles on every block, asserted in every bench run (12 of 12 pass)
     - R18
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
     - R18
     - pass
   * - cells
     - top
     - at most 39,000 (26,000 planned)
     - 13,201 without buffers and ties (13,934 after synthesis)
     - R18
     - pass
   * - die area (um2)
     - partition
     - at most 1,186,300
     - 1,186,244
     - R18
     - pass
   * - die area (um2)
     - top
     - at most 7,657,800
     - 7,657,719
     - R18
     - pass
   * - utilization
     - partition
     - 54%, within 3 points
     - 55.5%
     - C37
     - pass
   * - outline
     - top
     - near 2:1 (1.9 to 2.3)
     - 4076.16 x 1878.66 um (2.17:1)
     - C37
     - pass
   * - channels between the partitions
     - top
     - at most 30 um
     - 29.82 um (arms 260.16 um, strip 480.06 um)
     - C37
     - pass
   * - pin edges
     - partition
     - west edge, southern half
     - 244 signal pins on their edges
     - C37
     - pass
   * - pin edges
     - top
     - the fetch port, pixels and clock west, vectors east, ring north, test south
     - 258 signal pins on their edges
     - C37
     - pass
   * - routing layers
     - partition
     - signal routing up to Metal5
     - wires on Metal2 to Metal5; 0 nets above Metal5
     - R18
     - pass
   * - routing layers
     - top
     - signal routing up to TopMetal2
     - wires on Metal1 to TopMetal2; 0 nets above TopMetal2
     - R18
     - pass
   * - supply layers
     - partition
     - supply up to TopMetal1
     - 0 nets above TopMetal1
     - R18
     - pass
   * - supply pins
     - partition
     - supply pins on TopMetal1, fed by the top
     - 23 VDD and 23 VSS pin shapes on TopMetal1
     - R18
     - pass
   * - supply layers
     - top
     - supply up to TopMetal2
     - 0 nets above TopMetal2
     - R18
     - pass
   * - supply taps
     - top
     - 6 a rail on TopMetal2, north and south, at a sixth, a half and five sixths
     - 6 VDD and 6 VSS on TopMetal2 at x = 679 um (0.167), 2038 um (0.500), 3397 um (0.833)
     - R18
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
     - R18
     - pass
   * - static drop, VSS
     - partition
     - at most 0.6% at the workload's power
     - 0.082% (0.99 mV) at ``clkbuf_14_12_0_clk`` (1098.48, 423.749)
     - R18
     - pass
   * - static drop, VDD
     - top
     - at most 1% at the workload's power
     - 1.050% (12.60 mV) at ``clkbuf_leaf_294_clk`` (248.14, 517.368)
     - R18
     - open
   * - static drop, VSS
     - top
     - at most 1% at the workload's power
     - 0.816% (9.79 mV) at ``clkbuf_leaf_125_clk`` (3829.8, 779.057)
     - R18
     - pass
   * - current density
     - partition
     - 70% of the LEF's DC limits on every layer
     - 0.220 of the 70% bar, Metal1 VSS at (1022.89, 422.76); 0.275 at 1.25 times the power
     - C37
     - pass
   * - current density
     - top
     - 70% of the LEF's DC limits on every layer
     - 0.583 of the 70% bar, Metal1 VDD at (189.16, 1553.58); 0.729 at 1.25 times the power
     - C37
     - pass
   * - antenna
     - partition
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - antenna
     - top
     - 0 violations
     - 0 nets break an antenna rule
     - R18
     - pass
   * - decap
     - partition
     - at least 3% of the cell area
     - 3.20% (14,920 um2 of 465,967 um2)
     - C37
     - pass
   * - spare cells
     - partition
     - at least 2% of the instances, every flop within 150 um
     - 2.21% (540 free cells in 27 groups, 0 in use), farthest flop 125.7 um
     - C37
     - pass
   * - decap
     - top
     - at least 3% of the cell area
     - 74.98% (1,596,226 um2 of 2,128,997 um2)
     - C37
     - pass
   * - spare cells
     - top
     - at least 2% of the instances, every flop within 150 um
     - 2.88% (688 free cells in 86 groups, 0 in use), farthest flop 137.3 um
     - C37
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
     - C37
     - pass
   * - fill density
     - top
     - the kit's density rules
     - every density rule of the deck in sign-off's DRC (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - partition
     - 0 violations
     - 0 violations (ran 590 KLayout rules), density judged over the whole die in the top's run and by the project's fill check
     - R18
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
     - R18
     - pass
   * - DRC on the filled GDS, main rules
     - top
     - 0 violations
     - 0 violations (ran 590 KLayout rules, density)
     - R18
     - pass
   * - DRC on the filled GDS, with the kit's extra rules
     - top
     - 0 violations
     - 0 violations (ran 862 KLayout rules, density), on the GDS of run R18
     - X37
     - pass
   * - LVS on the filled GDS
     - top
     - clean
     - compared 164918 instances, 25079 nets and 260 ports
     - R18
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
     - C37
     - pass
   * - scan chains, shift simulation
     - top
     - every chain shifts a pattern through unchanged
     - 4 chains (16: 1613, 17: 1613, 18: 1611, 19: 394), 7741 bits, 0 mismatches
     - C37
     - pass
   * - memory BIST in simulation
     - partition
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist, gatesim final/test=bist, bench run/test=bist)
     - R18
     - pass
   * - memory BIST in simulation
     - top
     - the bist run passes on the final netlist
     - passes from seed1, seed2, seed3, ones (items gatesim synth/test=bist,qhd, gatesim final/test=bist,qhd, bench run/test=bist,qhd)
     - R18
     - pass
   * - memory BIST against an injected fault
     - partition
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - transition fault in the partition 2 bank 1: STATUS 00000018, ``BIST_RESULT`` 00000040
     - C37
     - pass
   * - memory BIST against an injected fault
     - top
     - an injected SRAM fault sets its own ``BIST_RESULT`` bit and STATUS failed, on the final netlist
     - coupling fault in the current field row: STATUS 00000018, ``BIST_RESULT`` 00000008
     - C37
     - pass
   * - reset X check
     - partition
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C37
     - pass
   * - reset X check
     - top
     - no unknown output after reset, on the RTL and the final netlist
     - 6 runs pass, 0 fail
     - C37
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
     - R18
     - pass
   * - coverage, branches
     - partition
     - at least 90%
     - 100% (132 of 132)
     - R18
     - pass
   * - mutants caught
     - partition
     - at least 85%
     - 90% (27 of 30)
     - R18
     - pass
   * - control mutants caught
     - partition
     - at least 70%
     - 90% (18 of 20)
     - R18
     - pass
   * - coverage, lines
     - top
     - at least 90%
     - 99.594% (1472 of 1478)
     - R18
     - pass
   * - coverage, branches
     - top
     - at least 90%
     - 98.799% (576 of 583)
     - R18
     - pass
   * - mutants caught
     - top
     - at least 85%
     - 90% (27 of 30)
     - R18
     - pass
   * - control mutants caught
     - top
     - at least 70%
     - 80% (16 of 20)
     - R18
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
     - R18
     - pass
   * - outline as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - pins as released
     - top
     - no change
     - 0 changes
     - R18
     - pass
   * - ports as released
     - top
     - no change
     - 0 changes
     - R18
     - pass

Static drop at 1.25 times the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop in a resistive grid scales linearly with the current that it
carries, so at 1.25 times the workload's power each level's drop is 1.25 times
the one measured at the workload.  The partition's drop is counted from its
TopMetal1 pins and the top's from its taps to those pins, so the two add up
along the path from a tap to a partition cell.

The workload draws 26.6 mW in each partition (run R18) and 144.5 mW in the
whole top with its four partitions (run R18), 120.4 mA a rail at 1.20 V.  At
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
     - 0.103% (R18)
     - 1.050% (R18)
     - 1.153%
     - 1.441%
     - 2%
     - pass
   * - VSS
     - 0.082% (R18)
     - 0.816% (R18)
     - 0.899%
     - 1.123%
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
   * - static drop, VDD
     - top
     - R18
     - no reason recorded
   * - DRC on the filled GDS, with the kit's extra rules
     - partition
     - X30
     - ``build/qhd/drc_extra_scorer/report.json`` is missing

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
