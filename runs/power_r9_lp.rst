Power of the low-power part against release 1.2, by unit and class (R9)
========================================================================

Generated: the tables below are the output of ``make lp-power-compare``
(scripts/power_breakdown.py) in the build of run R9, whose release 1.2 sign-off
runs (build/eco1) judged GDS equal to R6's and gave R6's figures, and whose
release 4.0 sign-off runs (build/lp) are those of the part's final layouts.

.. list-table:: Change of ``candidate_scorer`` by unit, build/eco1/signoff_scorer (before) to build/lp/signoff_scorer (after). Registers and SRAMs take their unit from their names, and "own" holds the registers outside any ``u_`` instance. Clock buffers and gates go with the unit that holds most of the clock pins they drive. A logic cell goes with the unit holding most of the registers that its outputs reach first going forward, else most of those driving it first going backward, else "ports" or "unconnected". Ties go to the unit name that sorts first, and decap and fill are "fill".
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - Before (mW)
     - After (mW)
     - Change (mW)
     - clock tree change (mW)
     - clock gates change (mW)
     - registers change (mW)
     - logic change (mW)
     - SRAMs change (mW)
     - partitions change (mW)
     - leakage change (mW)
   * - ``u_pass1``
     - 423
     - 423
     - 5.512
     - 2.336
     - -3.176
     - -0.642
     - +0.011
     - -1.727
     - -0.818
     - +0.000
     - +0.000
     - -0.000
   * - ``u_pass2``
     - 314
     - 314
     - 2.834
     - 1.479
     - -1.355
     - -0.309
     - +0.021
     - -1.040
     - -0.027
     - +0.000
     - +0.000
     - -0.000
   * - ``u_divider``
     - 262
     - 262
     - 2.339
     - 0.964
     - -1.375
     - -0.440
     - +0.014
     - -0.929
     - -0.020
     - +0.000
     - +0.000
     - -0.000
   * - ``u_window_port``
     - 242
     - 242
     - 2.089
     - 1.138
     - -0.951
     - -0.197
     - +0.014
     - -0.767
     - -0.001
     - +0.000
     - +0.000
     - -0.000
   * - ``u_reference``
     - 1024
     - 1024
     - 2.088
     - 1.302
     - -0.785
     - +0.019
     - +0.000
     - -0.641
     - -0.163
     - +0.000
     - +0.000
     - -0.000
   * - own
     - 228
     - 228
     - 1.758
     - 1.926
     - +0.168
     - +0.195
     - +0.000
     - -0.023
     - -0.004
     - +0.000
     - +0.000
     - -0.000
   * - ``u_current``
     - 1129
     - 1129
     - 1.692
     - 1.347
     - -0.346
     - +0.076
     - +0.006
     - -0.347
     - -0.081
     - +0.000
     - +0.000
     - +0.000
   * - ``u_bank_1``
     - 0
     - 0
     - 1.647
     - 1.203
     - -0.444
     - -0.002
     - +0.000
     - +0.000
     - +0.004
     - -0.446
     - +0.000
     - -0.000
   * - ``u_bank_0``
     - 0
     - 0
     - 1.641
     - 1.179
     - -0.462
     - +0.000
     - +0.000
     - +0.000
     - -0.013
     - -0.449
     - +0.000
     - -0.000
   * - ``u_bist``
     - 99
     - 99
     - 0.826
     - 0.040
     - -0.786
     - -0.192
     - +0.002
     - -0.587
     - -0.008
     - +0.000
     - +0.000
     - -0.000
   * - ``u_best``
     - 120
     - 120
     - 0.812
     - 0.134
     - -0.678
     - -0.120
     - +0.005
     - -0.562
     - -0.001
     - +0.000
     - +0.000
     - +0.000
   * - ``u_aligner``
     - 70
     - 70
     - 0.808
     - 0.337
     - -0.471
     - -0.071
     - +0.004
     - -0.303
     - -0.100
     - +0.000
     - +0.000
     - +0.000
   * - ``u_schedule``
     - 8
     - 8
     - 0.073
     - 0.085
     - +0.012
     - +0.012
     - +0.000
     - -0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_candidates``
     - 102
     - 102
     - 0.067
     - 0.047
     - -0.020
     - -0.018
     - -0.000
     - -0.002
     - -0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_reset_sync``
     - 2
     - 2
     - 0.012
     - 0.012
     - -0.000
     - +0.000
     - +0.000
     - -0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - fill
     - 0
     - 0
     - 0.001
     - 0.000
     - -0.001
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - -0.001
   * - unconnected
     - 0
     - 0
     - 0.000
     - 0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - ports
     - 0
     - 0
     - 0.000
     - 0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - Total
     - 4023
     - 4023
     - 24.198
     - 13.530
     - -10.669
     - -1.688
     - +0.077
     - -6.930
     - -1.231
     - -0.895
     - +0.000
     - -0.001

.. list-table:: Change of ``candidate_scorer`` by class, build/eco1/signoff_scorer (before) to build/lp/signoff_scorer (after).
   :header-rows: 1

   * - Class
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - clock tree
     - 4.770
     - 3.082
     - -1.688
   * - clock gates
     - 0.065
     - 0.141
     - +0.077
   * - registers
     - 12.999
     - 6.069
     - -6.930
   * - logic
     - 3.247
     - 2.015
     - -1.231
   * - SRAMs
     - 3.111
     - 2.216
     - -0.895
   * - partitions
     - 0.000
     - 0.000
     - +0.000
   * - leakage
     - 0.007
     - 0.006
     - -0.001
   * - Total
     - 24.198
     - 13.530
     - -10.669

.. list-table:: Change of ``motion_estimator`` by unit, build/eco1/signoff_top (before) to build/lp/signoff_top (after). Registers and SRAMs take their unit from their names, and "own" holds the registers outside any ``u_`` instance. Clock buffers and gates go with the unit that holds most of the clock pins they drive. A logic cell goes with the unit holding most of the registers that its outputs reach first going forward, else most of those driving it first going backward, else "ports" or "unconnected". Ties go to the unit name that sorts first, and decap and fill are "fill".
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - Before (mW)
     - After (mW)
     - Change (mW)
     - clock tree change (mW)
     - clock gates change (mW)
     - registers change (mW)
     - logic change (mW)
     - SRAMs change (mW)
     - partitions change (mW)
     - leakage change (mW)
   * - partitions
     - 0
     - 0
     - 97.447
     - 54.777
     - -42.671
     - +0.015
     - +0.000
     - +0.000
     - -0.010
     - +0.000
     - -42.675
     - -0.000
   * - ``u_window_loader``
     - 1983
     - 1983
     - 5.876
     - 5.490
     - -0.386
     - +0.053
     - +0.005
     - -0.431
     - -0.014
     - +0.000
     - +0.000
     - +0.000
   * - ``g_partition[*].u_shared_pin``
     - 640
     - 640
     - 5.552
     - 5.677
     - +0.124
     - +0.135
     - +0.000
     - +0.018
     - -0.028
     - +0.000
     - +0.000
     - -0.000
   * - ``u_current_block_buffer``
     - 292
     - 292
     - 4.342
     - 3.343
     - -0.999
     - -0.194
     - +0.008
     - -0.808
     - -0.005
     - -0.000
     - +0.000
     - +0.000
   * - ``g_arm[*].u_shared_arm``
     - 320
     - 24
     - 3.109
     - 0.160
     - -2.949
     - -0.769
     - +0.000
     - -1.713
     - -0.467
     - +0.000
     - +0.000
     - -0.000
   * - ``g_partition[*].u_score_arm``
     - 213
     - 213
     - 1.586
     - 1.647
     - +0.061
     - +0.059
     - +0.000
     - +0.005
     - -0.003
     - +0.000
     - +0.000
     - -0.000
   * - ``g_partition[*].u_score_foot``
     - 213
     - 213
     - 1.413
     - 1.620
     - +0.207
     - +0.207
     - +0.000
     - +0.000
     - -0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_candidate_generator``
     - 182
     - 182
     - 1.447
     - 0.296
     - -1.151
     - -0.298
     - +0.007
     - -0.864
     - +0.005
     - +0.000
     - +0.000
     - +0.000
   * - ``u_top_bist``
     - 186
     - 186
     - 1.406
     - 0.051
     - -1.355
     - -0.283
     - +0.006
     - -1.077
     - -0.001
     - +0.000
     - +0.000
     - -0.000
   * - ``g_arm[*].u_shared_arm_window``
     - 0
     - 146
     - 0.000
     - 0.948
     - +0.948
     - +0.218
     - +0.006
     - +0.410
     - +0.314
     - +0.000
     - +0.000
     - +0.000
   * - ``u_core_registers``
     - 111
     - 111
     - 0.859
     - 0.739
     - -0.120
     - +0.021
     - +0.005
     - -0.146
     - -0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_winner_select``
     - 93
     - 93
     - 0.670
     - 0.705
     - +0.036
     - +0.032
     - +0.000
     - +0.001
     - +0.003
     - +0.000
     - +0.000
     - -0.000
   * - ``u_field_rows``
     - 73
     - 75
     - 0.612
     - 0.272
     - -0.340
     - -0.058
     - +0.004
     - -0.286
     - -0.001
     - +0.000
     - +0.000
     - -0.000
   * - ``u_vector_output``
     - 71
     - 71
     - 0.557
     - 0.297
     - -0.260
     - -0.066
     - +0.002
     - -0.196
     - +0.000
     - +0.000
     - +0.000
     - -0.000
   * - ``g_partition[*].u_candidate_arm``
     - 72
     - 4
     - 0.502
     - 0.025
     - -0.478
     - -0.069
     - +0.000
     - -0.402
     - -0.007
     - +0.000
     - +0.000
     - -0.000
   * - ``g_partition[*].u_candidate_pin``
     - 72
     - 72
     - 0.466
     - 0.482
     - +0.016
     - +0.055
     - +0.000
     - -0.041
     - +0.003
     - +0.000
     - +0.000
     - -0.000
   * - ``u_block_sequencer``
     - 59
     - 59
     - 0.442
     - 0.376
     - -0.066
     - +0.018
     - +0.002
     - -0.092
     - +0.006
     - +0.000
     - +0.000
     - +0.000
   * - ``g_arm[*].u_shared_arm_current``
     - 0
     - 134
     - 0.000
     - 0.415
     - +0.415
     - +0.066
     - +0.005
     - +0.171
     - +0.173
     - +0.000
     - +0.000
     - +0.000
   * - ``u_ring_slave``
     - 334
     - 334
     - 0.216
     - 0.203
     - -0.013
     - -0.012
     - -0.000
     - -0.000
     - -0.000
     - +0.000
     - +0.000
     - -0.000
   * - ``g_partition[*].u_candidate_arm_data``
     - 0
     - 68
     - 0.000
     - 0.109
     - +0.109
     - +0.064
     - +0.009
     - +0.031
     - +0.005
     - +0.000
     - +0.000
     - +0.000
   * - fill
     - 0
     - 0
     - 0.106
     - 0.099
     - -0.007
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - -0.007
   * - ``u_core_power_on_reset``
     - 2
     - 2
     - 0.012
     - 0.047
     - +0.035
     - +0.033
     - +0.000
     - +0.000
     - +0.002
     - +0.000
     - +0.000
     - +0.000
   * - ``g_arm[*].u_shared_arm_block``
     - 0
     - 16
     - 0.000
     - 0.019
     - +0.019
     - +0.009
     - +0.004
     - +0.003
     - +0.002
     - +0.000
     - +0.000
     - +0.000
   * - ``u_fetch_enable_sync``
     - 2
     - 2
     - 0.012
     - 0.012
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_core_reset``
     - 2
     - 2
     - 0.012
     - 0.012
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_ring_reset``
     - 2
     - 2
     - 0.002
     - 0.002
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - -0.000
   * - ``u_ring_power_on_reset``
     - 2
     - 2
     - 0.002
     - 0.002
     - -0.000
     - +0.000
     - +0.000
     - -0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - unconnected
     - 0
     - 0
     - 0.000
     - 0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - ports
     - 0
     - 0
     - 0.000
     - 0.000
     - -0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - -0.000
   * - Total
     - 4924
     - 4926
     - 126.648
     - 77.825
     - -48.823
     - -0.766
     - +0.066
     - -5.416
     - -0.025
     - +0.000
     - -42.675
     - -0.007

.. list-table:: Change of ``motion_estimator`` by class, build/eco1/signoff_top (before) to build/lp/signoff_top (after).
   :header-rows: 1

   * - Class
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - clock tree
     - 8.602
     - 7.836
     - -0.766
   * - clock gates
     - 0.054
     - 0.120
     - +0.066
   * - registers
     - 17.502
     - 12.087
     - -5.416
   * - logic
     - 1.534
     - 1.509
     - -0.025
   * - SRAMs
     - 2.049
     - 2.049
     - +0.000
   * - partitions
     - 96.793
     - 54.118
     - -42.675
   * - leakage
     - 0.113
     - 0.106
     - -0.007
   * - Total
     - 126.648
     - 77.825
     - -48.823

.. list-table:: Partitions of build/eco1/signoff_top, each counted at the power_mw of its own run.
   :header-rows: 1

   * - Cell
     - Run
     - power_mw (mW)
     - Instances
   * - ``candidate_scorer``
     - /var/cache/r9/build/eco1/signoff_scorer
     - 24.198
     - 4

.. list-table:: Partitions of build/lp/signoff_top, each counted at the power_mw of its own run.
   :header-rows: 1

   * - Cell
     - Run
     - power_mw (mW)
     - Instances
   * - ``candidate_scorer``
     - /var/cache/r9/build/lp/signoff_scorer
     - 13.530
     - 4

