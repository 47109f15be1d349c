The QHD part: bench, trials and closure of the top (QB1 to QS6)
==============================================================

The part builds release 2.0's function for frames up to 320 x 180 blocks
from a copy of release 2.0's sources with the part's patches (``make
qhd-source``).  Its partition is release 2.0's, built by the grade's make in
build/g150, and only its top is laid out again, with release 1.2's top scripts
and the part's own constraints, settings and build folder (``make
qhd-TARGET``).  Timing below is at the slow corner with 5% derates and 0.22 ns
of uncertainty, and hold at the fast corner.  "Flow" is the layout's own
extraction and "sign-off" the ``slack`` and ``electrical`` checks of ``signoff
run --only`` on the same layout.  Every layout used 8 threads and took about
5.5 minutes from synthesis to filled GDS.

Bench and RTL (QB1, QM1)
------------------------

The part's bench patch (qhd/bench.patch) was written from the specification
and the plan, apart from the RTL patch, and run on both RTLs (QB1):

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Result
     - Twelve runs
   * - the patch without ``+qhd``, release 2.0's RTL (``make
       qhd-bench-release20``)
     - all twelve pass, with the reset X bench and the four fault kinds
     - 14.6 s
   * - the patch with ``+qhd``, release 2.0's RTL
     - fails as it should: ``ID``, ``FRAME_SIZE`` bit 16, the 320-wide frames
       from block 63 and 64 on, and the March bound
     -
   * - the part's design file (``+qhd`` in every run), the part's RTL
       (``make qhd-bench``; sign-off's bench check in Verilator)
     - all twelve pass, with the reset X bench and four fault kinds;
       ``FIGURE qhd_row_cycles 16394`` from ``slow_fetch``
     - 23.9 s (25.5 s in sign-off)

At 6.667 ns, 16,394 cycles a block row give 1e9 / 6.667 / (180 x 16,394) =
50.8 frames a second, 1.7% over the goal of 50.  The row overhead is 1,034
cycles, since the credit loop of the 40-cycle round trip comes to about 44
cycles, which fetches about 0.55 words a cycle.  The RTL lets the next row's
requests leave once the row's last block has started (the words wait in the
response buffer): that saved 44 cycles a row against 16,438.

``make qhd-model-copies`` builds two copies of the part's RTL with the
simulator's assertions left out: one whose field-row capture registers load
at the first edge after the read, and one that makes an access in the idle
cycle.  With the bench's 512x32 model each copy fails all twelve runs on wrong
vector words (for example "frame 0 block 2 expected 8074003f got 5074003f"
for the first); with the kit's model both pass every run, so the bench's model
is what catches them.  The unmodified tree passes.

Top synthesis gave 13,790 cells of the top's own, against release 2.0's
13,414 (+376), and 13,203 without buffers and ties against 12,837 (+366).

Sign-off's coverage and mutant checks on the part's RTL before layout (QM1,
``--only coverage,mutants``, 135 s and 775 s):

.. list-table::
   :header-rows: 1

   * - Check
     - All benches
     - The design's own bench
   * - lines, branches
     - pass
     - 99.3%, 98.4%
   * - mutants, all modules (bar 26 of 30)
     - pass
     - 27 of 30 (90.0%)
   * - mutants, control (bar 14 of 20)
     - pass
     - 17 of 20 (85.0%)

The survivors:

* ``u_scorer_2.u_pass2.reading`` without its reset and
  ``u_ring_slave.frame_toggle_seen`` stuck at 0, as in release 2.0;
* the BIST read issue of the current field row stuck at 1: the capture
  register then loads in every BIST cycle, also in the idle cycle, but its last
  load before the compare is the right word, so only the RTL's
  ``current_capture_timing`` assertion sees it, and mutants run without
  assertions;
* ``current_accessed`` stuck at 0 in the winner write's condition: the held
  winner could then be written in the idle cycle after a read, but in every
  run the held write leaves in the cycle after the winner arrives, when the
  current row is idle;
* ``frame_start`` stuck at 1 in the window loader's request walk, in the logic
  of ``request_columns_done``, and the consumer's end-of-column compare stuck
  at 0 in the logic of ``consume_columns_done``.

The bench patch is locked since it landed, so these stay listed.

Trials of the floorplan (QT1 to QT3)
------------------------------------

Before the RTL patch, the part's floorplan and grid ran on release 2.0's RTL
with the two field rows changed to the 512x32 in a scratch tree.  The
512x32s sit in the middle of the south strip where the 256x32s were, on the
die's south edge with their pins up, 72.56 um taller.  With the grade's route
derates the route stage's global route ended 14 tracks over at the feet of
the arms, and with the Metal2 and Metal3 derates of releases 3.0 and 4.0 (0.4
and 0.25) it ended with none, so the part takes those.

Closure of the top (QL1 to QL5)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Sign-off setup / hold (ns)
     - What failed
   * - QL1
     - first layout of the part's RTL
     - +0.082 / +0.054 (QS1)
     - flat timing: ``u_scorer_2/cand_dx[3]``'s top side took 63.8% of the
       period against 60%, because its pin stage stayed beside the candidate
       generator, 2.8 mm from the pins
   * - QL2
     - the candidate pin stages held in boxes beside each partition's pins
     - -0.048 / -0.082 (QS2)
     - recovery -0.098 ns into ``g_partition[3].u_shared_pin``, setup on
       the loader's ``line_address``, hold into a current-block SRAM's
       ``A_DIN``: the clock tree stage broke a ``test_mode`` and reset
       tree, which later repair left ragged
   * - QL3
     - the shared pin stages held too
     - -0.009 / +0.063 (QS3)
     - setup into ``u_window_loader.queue_count[0]``, and a 302.4 fF load on
       ``rebuffer864``, a score stage left at the winner select
   * - QL4
     - the score stages held too
     - -0.041 / +0.055 (QS4)
     - setup on ``u_window_loader.line_address[23]``: the final repair had
       added 0.65 ns of hold cells on paths that needed none
   * - QL5
     - hold repair only at ends that miss, as in release 4.0, and no buffer
       removal in the final repair
     - +0.124 / +0.027 (QS5, QS6)
     - nothing

QL5 was built again in build/qhd/top with the same GDS (QS6).  On it:

* the flow's func timing: setup +0.110 ns (fetch outputs) and hold +0.207
  ns at the slow corner, setup +1.306 ns and hold +0.053 ns at the fast
  corner; the field-row reads keep +5.71 and +5.82 ns of setup and +2.21 ns of
  hold under their multicycle paths;
* sign-off's slack and electrical checks passed: setup +0.124 ns on the
  ``ref_req_addr[17]`` output, +0.224 ns register to register, hold +0.027
  ns, recovery +1.56 ns, electrical 28 of 28;
* sign-off's sdc, exceptions and constrained checks passed: each multicycle
  path matches the 32 capture registers of its field row, and no exception
  lacks a reason or matches no path; the clocks, crossings and frozen checks
  passed;
* flat timing with the partition pin budgets passed at both corners: the top
  side of a partition pin took at most 46.2% of the period on inputs and 31.5%
  on outputs;
* the route stage's own global route ended with no overflow in any region
  (``make qhd-top-route-congestion``), after one track over at the last
  iteration before its final pass;
* 84 spare groups, each of all eight types, 2.81% of instances; the spare
  check puts the farthest flop 149.8 um from a group's nearest cell against
  150 um (``g_partition[3].u_shared_pin.q[147]``), where the route stage,
  measuring to the group's place, reads 146.9 um;
* the floorplan check: both 512x32s on the south edge with their pins up, and
  every capture register within 39.7 um of the pin that feeds it, through its
  load enable's mux; ``make qhd-floorplan-case`` sees it fail on a capture
  register moved 325.1 um away and on a field row turned pins down;
* 19,676 cells after placement, 13,781 without buffers and ties.

The tightest path of the part is the loader's ``line_address`` adder, which
synthesis left with 0.006 ns and which moved by about 0.15 ns from layout to
layout.  Hold at the fast corner, +0.027 ns, is the thinnest margin.

Release run (R14)
-----------------

R14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 0e565ad, on 15 cores with the stages pinned at 8 threads.  It took
121 minutes (7,249 s), exit 0.  Beside it ran the part's extra-rule DRC from
02:25 on (X24, three cores at the lowest priority) and a power run of
release 2.0's top for the comparison below.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - release 1.1's and ECO 1's layouts, beside release 2.0's
     - GDS and netlists of both levels equal to R5's and R6's, and to R7's
       for release 2.0
     - 1,145 s and 480 s
   * - releases 3.0 and 4.0, beside the part
     - GDS and netlists equal to R8's and R13's
     - 559 s and 579 s
   * - the partition's sign-off
     - SIGNOFF PASS ``candidate_scorer_150``, 29 checks: setup +0.467 ns,
       hold +0.026 ns, 26.6 mW, as R7
     - 827 s
   * - the part's top layout, synthesis to filled GDS
     - GDS e2fe503c, the same file as QL5 (QS6)
     - 431 s
   * - the top's sign-off
     - SIGNOFF PASS ``motion_estimator_qhd``, 30 checks: setup +0.124 ns,
       hold +0.027 ns, 144.66 mW, drop 0.81% / 0.77%, coverage 99.58% /
       98.76%, mutants 27 of 30 and 17 of 20, 3.1248 blocks/us,
       ``qhd_frames_per_s`` 50.83, the outline, pins and ports of release
       2.0 kept
     - 3,567 s
   * - checks (C22)
     - 8 of 8 pass (runs/checks.rst)
     - about 1,250 s

build/hashes/summary.txt listed all 20 compared files as OK.  runs/signoff.csv
gained the part's 18 figures, and the partition's rows stayed as they were.
The summed drop of both levels at 1.25 times the workload's power is 1.14%
on VDD and 1.07% on VSS, against 2%.  runs/signoff_motion_estimator_qhd.txt
and runs/signoff_candidate_scorer_150_r14.txt hold both sign-off logs, and
runs/reports_r14_qhd/ the report excerpts.

Power against release 2.0.  ``signoff run signoff/motion_estimator_150.toml
--only power`` on release 2.0's top as R14 rebuilt it gave 140.78 mW, R7's
figure.  scripts/power_breakdown.py compared the two tops by class
(runs/reports_r14_qhd/power_by_class.txt).  Both count each partition at the
26.63 mW of its own sign-off run, whose workload is release 2.0's 1080p
frames, so the partitions' share is the same figure and not a QHD
measurement.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 2.0 (R7's GDS)
     - Release 5.0 (R14)
   * - clock tree
     - 10.385
     - 10.511
   * - clock gates
     - 0.059
     - 0.060
   * - registers
     - 19.725
     - 21.218
   * - logic
     - 1.739
     - 2.972
   * - SRAMs
     - 2.231
     - 3.259
   * - partitions
     - 106.533
     - 106.533
   * - leakage
     - 0.111
     - 0.107
   * - total
     - 140.782
     - 144.659

The top's own power rose by 3.9 mW: registers by 1.5 mW (123 more flops and
the QHD workload's activity), logic by 1.2 mW and the field rows by 1.0 mW.
At 3.1248 M blocks/s that is 46.3 nJ a block against 45.1 nJ for release
2.0.

Runs on R14's build
-------------------

* X24, the kit's extra DRC rules with the main rules and density on the
  part's top GDS (``make qhd-drc-extra-top``, three cores): ``PASS drc, 3
  of 3`` in 4,872 s, no marker.  The partition's GDS is R7's, which X16
  judged.
* ``make qhd-handoff HANDOFF_RUN=R14`` wrote the views of both levels in 211
  s (runs/handoff_manifest_r14_qhd.txt).  The manifest says "with
  uncommitted changes" because ``--record`` had written runs/signoff.csv in
  the checkout.  The partition's GDS, LEF, netlist, Liberty and SDC files
  have R7's SHA-256; its SPEF files do not, and were not compared line by
  line.
* X25, the kit's extra DRC rules with the main rules on the partition's GDS
  (R7's file) in R14's build (``make qhd-drc-extra-scorer``, three cores):
  ``PASS drc, 3 of 3`` in 1,866 s, no marker.  The checklist reads its
  report for the part's partition rows.
* ``make checklist`` on R14's build wrote the part's 115 rows from R14, C22,
  X24 and X25, all passing, and kept the other products' parts as committed,
  since their runs are not in R14's build.  Its first pass left the top's
  row "memory BIST in simulation" open, because the script looked for a run
  named ``test=bist`` and the part's is ``test=bist,qhd``; the script now
  takes a run's plusargs after its name.
* ``make qhd-release SIGNOFF_CORES=6``, the release bars of both levels, beside
  CI and X24 and X25: SIGNOFF PASS ``candidate_scorer_150`` (30 checks) and
  ``motion_estimator_qhd`` (31 checks, ``record`` comparing the 20 figures
  that R14 recorded), in 4,858 s (runs/release_r14_qhd.txt).
