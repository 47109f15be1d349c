ECO 1 bench runs (B15 to B18, M12, M13)
=======================================

ECO 1 makes a block flat when ``d < 16384``, where release 1.1 has
``d < 4096``, and changes ``ID`` to 0x4D450002 (Motion estimator interfaces,
Releases).  Its changes to the model, the bench, the cases and the
specification are patches over release 1.1's sources, which ``make
eco-source`` applies to a copy of the tree.  Every run below is on that
patched copy, except where release 1.1's RTL is named.

Changes to the bench and the cases
----------------------------------

The model takes the new limit, and its own test now checks ``d`` at 4095,
4096, 16383 and 16384 as well as the old cases.  The test passes on the
patched model (14 tests) and fails on release 1.1's model at the first check
that a block with ``d = 4096`` is flat.

All five ``ID`` reads of the main bench and the one of the reset X bench
expect 0x4D450002.

The sign-off command runs the bench from the project's root, where
tests/cases holds release 1.1's cases.  The bench therefore opens its cases
under the define ``CASE_ROOT``, which is tests/cases/ when not set, and the
ECO's design files set it to the patched copy's cases.

The clamps case gains frames 4 to 7, written by the patched generator.  Each
frame has reference blocks of one ``d``, 4095, 4096, 16383 or 16384, and
zero cost weights, so that candidate 0 wins every block and its gain and
offset reach the output.  Its twelve blocks cover every range of ``n``.
Blocks 0 and 1 stand on a reference at 0 under a white block, so a flat block
gives the largest offset of 255.  Blocks 8 to 11 mirror the reference below
255, so that with the fit the offset reaches -256.  The generator checks the
``d``, the range of ``n`` and the winner of every block.  A new run,
``flat_rule``, sends frames 4 to 7, and ``+denominator=D`` sends the frame of
that ``d`` alone.  The sign-off command allows twelve bench runs, and the
top's list already has twelve, so at the top the new frames run as part of
``clamps``.  The partition's list gets ``+test=flat_rule``.

Under the new limit the patched generator also changes ``workload``, in 17 of
its 512 vector words and in 15 previous-field words of its memory image.  All
other cases, ``power_on`` among them, come out as before.  ``make
eco-cases-check`` writes every case again from the patched generators into an
empty folder and compares it with the patched copy.

Expected gain and offset
------------------------

Each cell gives the gain and offset of the block's winner, from the model
with the release's limit.  The reference level is low (standing on 0),
middle (on 120) or high (mirrored below 255).

.. list-table:: Release 1.1, ``d < 4096``
   :header-rows: 1

   * - Block
     - Reference
     - ``n``
     - d = 4095
     - d = 4096
     - d = 16383
     - d = 16384
   * - 0
     - low
     - n < 0
     - 128, 255
     - 0, 255
     - 0, 255
     - 0, 253
   * - 1
     - low
     - n = 0
     - 128, 255
     - 0, 255
     - 0, 255
     - 0, 255
   * - 2
     - middle
     - n < 0
     - 128, -10
     - 0, 110
     - 0, 110
     - 0, 108
   * - 3
     - middle
     - 0 < n < d
     - 128, -60
     - 49, 14
     - 59, 5
     - 64, 0
   * - 4
     - middle
     - n = d
     - 128, -50
     - 128, -50
     - 128, -50
     - 128, -50
   * - 5
     - middle
     - d < n < 2d
     - 128, -79
     - 177, -126
     - 187, -134
     - 192, -140
   * - 6
     - middle
     - n = 2d
     - 128, -89
     - 255, -208
     - 255, -208
     - 255, -209
   * - 7
     - middle
     - n > 2d
     - 128, -99
     - 255, -218
     - 255, -218
     - 255, -217
   * - 8
     - high
     - n > 2d
     - 128, -244
     - 255, -256
     - 255, -256
     - 255, -256
   * - 9
     - high
     - n = 0
     - 128, -255
     - 0, 0
     - 0, 0
     - 0, 0
   * - 10
     - high
     - n = d
     - 128, -100
     - 128, -100
     - 128, -100
     - 128, -100
   * - 11
     - high
     - n < 0
     - 128, -4
     - 0, 250
     - 0, 240
     - 0, 253

.. list-table:: Release 1.2 (ECO 1), ``d < 16384``
   :header-rows: 1

   * - Block
     - Reference
     - ``n``
     - d = 4095
     - d = 4096
     - d = 16383
     - d = 16384
   * - 0
     - low
     - n < 0
     - 128, 255
     - 128, 255
     - 128, 255
     - 0, 253
   * - 1
     - low
     - n = 0
     - 128, 255
     - 128, 255
     - 128, 255
     - 0, 255
   * - 2
     - middle
     - n < 0
     - 128, -10
     - 128, -10
     - 128, -10
     - 0, 108
   * - 3
     - middle
     - 0 < n < d
     - 128, -60
     - 128, -60
     - 128, -60
     - 64, 0
   * - 4
     - middle
     - n = d
     - 128, -50
     - 128, -50
     - 128, -50
     - 128, -50
   * - 5
     - middle
     - d < n < 2d
     - 128, -79
     - 128, -80
     - 128, -79
     - 192, -140
   * - 6
     - middle
     - n = 2d
     - 128, -89
     - 128, -89
     - 128, -89
     - 255, -209
   * - 7
     - middle
     - n > 2d
     - 128, -99
     - 128, -99
     - 128, -99
     - 255, -217
   * - 8
     - high
     - n > 2d
     - 128, -244
     - 128, -241
     - 128, -211
     - 255, -256
   * - 9
     - high
     - n = 0
     - 128, -255
     - 128, -255
     - 128, -255
     - 0, 0
   * - 10
     - high
     - n = d
     - 128, -100
     - 128, -100
     - 128, -100
     - 128, -100
   * - 11
     - high
     - n < 0
     - 128, -4
     - 128, -5
     - 128, -15
     - 0, 253

At ``d = 4096`` and ``d = 16383`` the two releases give the same word only in
blocks 4 and 10, where ``n = d``.

Runs in the simulator (B15, B16)
--------------------------------

The targets are in flow/eco_bench.mk.  Each run uses seed 1, and each target
first copies the patched tree into its own folder, since another ``make
eco-source`` may rebuild the tree at any time.  A run that does not build, or
ends without its bench's verdict, fails the target.

B15 is ``make eco-bench``: the twelve runs of the top's list, ``flat_rule``,
the four frames one at a time and the reset X bench, on the patched RTL.  All
passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Vector words
     - Cycles
   * - ``workload``
     - pass
     - 512
     - 38,350
   * - ``slow_fetch``
     - pass
     - 512
     - 47,309
   * - ``backpressure``
     - pass
     - 192
     - 18,713
   * - ``pixel_burst``
     - pass
     - 192
     - 15,247
   * - ``edges``
     - pass
     - 643
     - 39,628
   * - ``clamps``
     - pass
     - 96
     - 8,688
   * - ``reset_core``
     - pass
     - 272
     - 29,459
   * - ``reset_pass2``
     - pass
     - 75
     - 7,237
   * - ``reset_ring``
     - pass
     - 96
     - 9,039
   * - ``ring``
     - pass
     - 94
     - 12,490
   * - ``bist``
     - pass
     - 54
     - 12,284
   * - ``reset_fetch``
     - pass
     - 428
     - 46,064
   * - ``flat_rule``
     - pass
     - 48
     - 4,947
   * - ``flat_rule``, each ``d`` alone
     - pass, all four
     - 12 each
     - 2,060 each
   * - reset X bench, top
     - pass
     - 4
     - 921

B16 is ``make eco-bench-release11``: the patched bench and cases on release
1.1's RTL in rtl/.  The target passes only when each run ends as expected
below, and for the two failing frames only when exactly the blocks with ``n``
other than ``d`` fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected on release 1.1
     - Result on release 1.1
     - Result on ECO 1 (B15)
   * - ``flat_rule +denominator=4095``
     - pass
     - pass
     - pass
   * - ``flat_rule +denominator=4096``
     - fail in blocks 0 to 3 and 5 to 9 and 11
     - fail in exactly those 10 blocks of frame 5
     - pass
   * - ``flat_rule +denominator=16383``
     - fail in blocks 0 to 3 and 5 to 9 and 11
     - fail in exactly those 10 blocks of frame 6
     - pass
   * - ``flat_rule +denominator=16384``
     - pass
     - pass
     - pass
   * - ``ring``
     - fail on the ``ID`` reads alone
     - fail, 3 reads of 0x4D450001 and no other error
     - pass
   * - reset X bench, top
     - fail on the ``ID`` read alone
     - fail, 1 read of 0x4D450001 and no other error
     - pass

The 20 words that release 1.1's RTL gave in the failing blocks were decoded
once by hand from the logs, and each equals the model's word under
``d < 4096`` in the first table.

Sign-off runs (B17, M12, M13)
-----------------------------

B17 is ``signoff run signoff/motion_estimator_eco1.toml --only
lock,design,bench --out build/eco1/bench_work/top_bench`` and the same for
signoff/candidate_scorer_eco1.toml with ``--out
build/eco1/bench_work/scorer_bench``.  Both gave SIGNOFF PARTIAL with lock,
design and bench passed.  The top passed 16 of 16 bench items, with 10.2 s of
simulation for its twelve runs, and the partition 6 of 6, with ``flat_rule``
among its three runs.  The logs show that Verilator built the bench with
``CASE_ROOT`` set and that ``clamps`` read the eight frames of the patched
case.

M12 and M13 are ``--only coverage,mutants`` on the same two configurations,
with ``--out build/eco1/bench_work/top_cov`` and
``build/eco1/bench_work/scorer_cov``, run side by side.  Both gave SIGNOFF
PARTIAL with both checks passed.  The release 1.1 figures are those of M11
(Testbench runs, The fix for FRAME_COUNT after a ring reset).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, M11
     - Top, M12
     - Partition, M11
     - Partition, M13
   * - lines
     - 99.841% (1259 of 1261)
     - 99.841% (1259 of 1261)
     - 100% (429 of 429)
     - 100% (429 of 429)
   * - branches
     - 99.396% (494 of 497)
     - 99.396% (494 of 497)
     - 100% (132 of 132)
     - 100% (132 of 132)
   * - mutants, general draw
     - 26 of 30
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 18 of 20
     - 18 of 20

The command also gave the figures of the main bench alone, which bind at a
release: 99.7% of lines and 99.2% of branches at the top and 99.5% and 99.2%
at the partition, with mutants at 86.7% and 100% at the top and 90% and 80%
at the partition, as in release 1.1.  What the top leaves uncovered is the
three branches of ring_slave.sv known since V3 (lines 233, 272 and 316).  The
mutants check took 271 s at the top and 149 s at the partition.

The survivors are those of release 1.1, and the reasons given there stand
(Testbench runs, Mutant kills and the open tests, and Sign-off figures and
the survivors).

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
   * - top
     - ``march_bist.sv:78``, field BIST address bit 0 inverted
   * - top
     - ``pass2_cost.sv:39``, ``reading`` never reset in ``u_scorer_2``
   * - top
     - ``ring_slave.sv:331``, ``frame_toggle_seen`` stuck at 0
   * - top
     - ``candidate_scorer.sv:83``, ``write_valid`` never reset in
       ``u_scorer_2``
   * - partition
     - ``reset_sync.sv:24``, ``test_mode`` stuck at 1 at the bypass
   * - partition
     - ``sram_256x64.sv:21``, read enable of ``u_bank_1`` also high on writes
   * - partition
     - ``pass2_cost.sv:39``, ``reading`` never reset
   * - partition, control
     - ``pass1_accumulator.sv:83``, ``sums_valid`` never reset
   * - partition, control
     - ``reset_sync.sv:12``, ``stage1`` stuck at 1

Neither draw placed a mutant on the changed comparison of gain_divider.sv or
on the ``ID`` constant.  The runs of B16 stand for the old limit and the old
``ID``.

Checks seen to fail (B18)
-------------------------

Each target was run once on a bad input in a scratch folder, and once the
new frames ran against hand-made copies of gain_divider.sv with another
limit.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Outcome
   * - one vector word of clamps changed in a copy of the tree
     - ``make eco-cases-check``
     - fails, the diff shows the word
   * - clamps written by the patched generator with release 1.1's limit
     - ``make eco-bench-release11``
     - fails, ``d = 4096`` and ``d = 16383`` pass where they should fail
   * - the same cases
     - ``make eco-bench``
     - fails in ``clamps``, ``flat_rule`` and the frames of 4096 and 16383
   * - a simulator command that exits at once
     - ``make eco-bench-release11``
     - fails, no verdict of the bench in the first run
   * - limit ``d < 16385``
     - ``flat_rule``
     - fails in 10 blocks of frame 7
   * - limit ``d < 16383``
     - ``flat_rule``
     - fails in 10 blocks of frame 6
   * - limit ``d < 20480`` (constant bit 12 set)
     - ``flat_rule``
     - fails in 10 blocks of frame 7
   * - limit ``d < 8192``
     - ``flat_rule``
     - fails in 10 blocks of frame 6

Not checked
-----------

* No flat block can give an offset of -256, since ``mc - mr`` is at least
  -255.  On the patched RTL the offset limit of -256 is reached only at
  ``d = 16384``.
* The frames test ``n`` by range, not at its own edges such as ``n = 1`` or
  ``n = 2d - 1``.
* In the new frames candidate 0 wins by index on equal costs.  No frame has a
  flat candidate that wins on its cost.
* The bench runs used seed 1 alone.  The reset X bench ran at the top on the
  RTL, not at the partition or on a netlist, and not through ``make
  x-check``, whose script reads release 1.1's tree.
* The fault bench ran only inside the sign-off checks of M12 and M13.
  Gate-level runs and the other sign-off checks of ECO 1 are not part of
  these runs.
* The sign-off runs read the patched tree where ``make eco-source`` left it.
  A rebuild of the tree during a run can give a false result.  One of our
  runs of B15 was hit this way and failed, and it was run again.
