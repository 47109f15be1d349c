The low-power part: trials, closure and release runs (LB1 to R13)
=================================================================

The part builds release 1.2's function from a copy of release 1.2's sources
with the part's patches (``make lp-source``), with release 1.2's scripts and
the part's own constraints, settings and build folders (``make lp-TARGET``).
Timing below is at the slow corner with 5% derates and 0.22 ns of
uncertainty, and hold at the fast corner.  "Flow" is the layout's own
extraction and "sign-off" the ``slack`` check of ``signoff run`` on the same
layout.  Every layout used 8 threads; a partition took 2 to 2.5 minutes from
synthesis to filled GDS and a top 3.5 to 4 minutes.

Baseline
--------

``make lp-power-baseline`` sums release 1.2's sign-off power by unit and
class from R6's sign-off runs.  The plan's section on the part gives the
tables and the ranking that follows from them.  Of the 24.2 mW of a
partition, registers draw 13.0 mW and the clock tree 4.8 mW; of the top's own
29.9 mW, registers draw 17.5 mW and the clock tree 8.6 mW.

Flow trials on release 1.2's RTL (LB1, LB2)
-------------------------------------------

Before the RTL patch, the part's flow ran on release 1.2's RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition, flow
     - Top, flow
   * - LB1
     - the partition's layout constraints cut ``test_mode``
     - met
     - -1.464 ns, the core reset's route into ``u_scorer_2``: the
       partition's view gave ``rst_n`` a setup time of 2.73 ns (0.74 ns in
       release 1.1's)
   * - LB2
     - the partition's layout constraints are release 1.2's; hold repair
       mends only the ends that miss, at 0.03 ns
     - +0.369 ns, hold +0.002 ns
     - +0.020 ns, hold +0.047 ns

``rst_n`` carries no input delay in the partition, and ``test_mode``'s path
through the reset bypass is what held the reset tree to a budget.  LB2 also
showed that mending only the missing ends leaves little hold at 0.03 ns, so
the part's partition repairs hold to 0.06 ns (design review R42).

RTL and its tests before layout (LM1)
-------------------------------------

The RTL patch (lowpower/rtl.patch) adds 24 gates in the partition and 26 at
the top, all the project's ``clock_gate`` with ``scan_en`` at the test
enable, each enabled by an existing valid or schedule bit (two new
reset-cleared registers in the field rows mark a read a cycle later).  The
plan's section on the part lists what each gate covers.  All twelve runs and
the reset X bench passed, and ``make lp-identity`` found every output of the
top equal to release 1.2's at every edge after the power-on reset in all
twelve runs.

Sign-off's mutant check ran on both levels before any layout:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - partition
     - release 1.2's three (``workload``, ``bist``, ``flat_rule``)
     - 25 of 30, fail
     - 15 of 20
   * - partition
     - the top's twelve and ``flat_rule``
     - 26 of 30
     - 15 of 20
   * - top
     - the twelve
     - 28 of 30
     - 19 of 20

With ``reset_pass2`` in its list, the partition's mutant of pass 2's
``reading`` without reset fails that run, which release 1.2's list never
ran.  Sign-off then allowed twelve runs (LS1), so the partition runs the
top's twelve without ``ring``, which touches no partition logic, and with
``flat_rule`` (R45).

Survivors, each with the reason no port check reaches it:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why it survives
   * - partition
     - ``reset_sync.sv:24`` bypass select stuck at 1, and ``reset_sync.sv:12``
       ``stage1`` stuck at 1 (control)
     - the partition's reset then follows the top's synchronized reset
       directly, two cycles early, and the top waits 256 cycles for the
       field-row clear before any block (release 1.2's survivors too)
   * - partition
     - ``sram_256x64.sv:21`` ``~write`` stuck at 1 in the read data's
       logic
     - release 1.2's survivor: read data is taken only in read cycles
   * - partition
     - ``clock_gate.sv:9`` a candidate slot gate's test enable stuck at 1,
       and ``candidate_scorer.sv:83`` ``candidate_valid`` stuck at 1
     - the top now holds the candidate bus still between valid slots, so a
       reload writes the same candidate again (design review R48)
   * - partition
     - ``pass1_accumulator.sv:108`` ``sums_valid`` and ``product_valid``
       never reset (control)
     - the pipeline's valid bits are low again within three cycles of
       reset, long before any row; release 1.2's ``sums_valid`` survived
       the same way
   * - top
     - ``march_bist.sv:78`` field BIST address bit 0 inverted
     - release 1.2's survivor: the March test visits the same words in
       swapped pairs
   * - top
     - ``top_bist.sv:51`` ``block_busy`` stuck at 1 in its gate's enable
     - power only: the gate stays open, as release 1.2's clock was, and the
       proof was undecided
   * - top
     - ``u_scorer_1.candidate_valid`` stuck at 1 (control)
     - as the partition's, behind the held candidate bus

The part's bench patch (lowpower/bench.patch) adds one check, a
``FRAME_COUNT`` read timed into the frame toggle's synchronizer delay, which
kills release 1.2's ``frame_toggle_seen`` stuck at 0 in five runs (``make
lp-bench-mutants``).  Pass 2's ``write_valid`` without reset and the field
BIST address bit reach no port in any run, so no check was written for them
(tests/cases/lp_mutants/README.rst).

Layouts (LP1 to LP10)
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition, flow
     - Top, flow
     - Top's route stage
   * - LP1
     - first layout of the RTL patch; power recovery at 0.3 ns (partition)
       and 0.2 ns (top)
     - +0.309 ns, hold +0.062 ns; 643 cells downsized
     - -0.213 ns (far score route, ``scan_en`` into the ring domain,
       ``rst_n`` through the reset bypass), hold +0.035 ns
     - -1.541 ns after repair
   * - LP2
     - top: ``scan_en``, ``test_mode`` and the bypass inputs cut
     -
     - +0.144 ns, hold +0.014 ns; the flow's ``check_setup`` refused 4,986
       unconstrained scan-enable pins
     - +0.093 ns
   * - LP3
     - top: ``scan_en`` and ``test_mode`` from the ideal edge
     -
     - stopped: the hold delays were dropped, -1.50 ns of hold at the tree
     -
   * - LP4
     - top: ``scan_en`` into the ring domain bounded by one ring period,
       the bypass inputs cut
     -
     - -0.066 ns, ``test_mode`` into ``u_scorer_1``; hold +0.030 ns
     - no overflow
   * - LP5
     - top: ``test_mode`` bounded by the scan shift period
     -
     - +0.016 ns, hold +0.051 ns
     - no overflow
   * - LP6
     - RTL: gates open in reset (R44)
     - +0.260 ns, hold +0.035 ns
     - +0.066 ns, hold +0.038 ns
     - 1 track over at the east arm's foot
   * - LP8
     - top: strip straps at 23 um, clear of the arms' edges (LP7, at 18 um,
       left a lower partition's pin with no strap within 18.9 um)
     -
     - +0.122 ns, hold +0.062 ns
     - 1 track over in the east arm, at a VSS strap
   * - LP9
     - partition: input ports buffered again after power recovery (R46);
       top at 23 um
     - +0.260 ns, hold +0.035 ns; 5 ports buffered again
     - +0.063 ns, hold -0.047 ns
     - 3 tracks over (Metal5)
   * - LP9b
     - top: release 1.2's strap offset of 30 um on LP9's partition
     -
     - +0.085 ns, hold +0.026 ns
     - no overflow
   * - LP10
     - LP9b built again in the part's own folders
     -
     - +0.085 ns, hold +0.026 ns
     - no overflow
   * - LP11
     - top: the ECO aims 0.25 ns of setup, power recovery keeps 0.4 ns
     -
     - +0.167 ns, hold +0.020 ns
     - no overflow
   * - LP12
     - top: the ECO mends hold to 0.12 ns
     -
     - +0.184 ns, hold +0.048 ns
     - no overflow
   * - LP13
     - top: the ECO's setup repair and power recovery take out no buffers
     -
     - +0.181 ns, hold +0.045 ns
     - no overflow
   * - LP14
     - partition: power recovery keeps the decap (R9's decap check)
     - +0.260 ns, hold +0.035 ns; decap 3.22%
     - +0.201 ns, hold +0.029 ns
     - no overflow
   * - LP15
     - top: the ECO mends hold to 0.15 ns
     -
     - +0.164 ns, hold +0.042 ns
     - no overflow

The part's layout is LP14's partition and LP15's top, which R10 built again
from a clean checkout.

LP1's miss on the far score route came from the skew between the score
foot's clock and the winner select's (0.44 ns), and it did not return once
the ``scan_en`` and bypass paths no longer took the repair's effort.  The
strap offset was moved off the arms' feet once (LP8, LP9), as release 3.0's
was, and its runs ended with more overflow than release 1.2's offset and a
hold miss, so the part keeps release 1.2's offset.

Clock of gated and ungated registers
------------------------------------

``make lp-clock-reports`` gives the mean clock arrival of each level's
gated and ungated registers on its routed database, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Ungated registers, mean arrival
     - Gated registers, mean arrival
     - Gated less ungated
   * - LP1
     - partition
     - 368, 1.838 ns
     - 3,707, 1.938 ns
     - +0.100 ns
   * - LP6
     - partition
     - 368, 1.946 ns
     - 3,707, 2.036 ns
     - +0.090 ns
   * - LP4
     - top
     - 1,990, 3.746 ns
     - 2,988, 3.895 ns
     - +0.148 ns
   * - LP6
     - top
     - 1,990, 3.621 ns
     - 2,988, 3.772 ns
     - +0.151 ns
   * - LP8
     - top
     - 1,990, 3.683 ns
     - 2,988, 3.829 ns
     - +0.146 ns

The partition's ungated registers are its pin registers, the reset
synchronizer and the schedule; the top's are the fetch port's registers on
their early branch (about 1.4 ns), the partition pin and score route stages,
the winner select and the units that release 1.2 already gated behind their
own gates only in part.

Sign-off runs on the working build (LS1 to LS6)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
     - What it found
   * - LS1
     - partition of LP1
     - SIGNOFF FAIL: design, gatesim, record
     - thirteen runs in the partition's list, where sign-off allows twelve
       (R45); from random starts the registers behind the new gates kept
       their start values, ``FRAME_COUNT`` read 0x5B6C (R44); no row in
       runs/signoff.csv yet.  Power 13.29 mW, setup +0.536 ns, hold +0.050
       ns, mutants 26 of 30 and 15 of 20
   * - LS2
     - partition of LP6
     - SIGNOFF FAIL: electrical
     - ``rst_n`` met its synchronizer's first stage with no buffer between
       (R46); every other check passed, gate-level runs from every start
       among them.  13.53 mW
   * - LS3
     - partition of LP9
     - SIGNOFF PASS, 30 checks
     - setup +0.235 ns, hold +0.046 ns, 13.53 mW, mutants 26 of 30 and 15
       of 20
   * - LS4
     - top of LP10
     - SIGNOFF FAIL: slack
     - the far score route into the winner select, -0.070 ns (15
       endpoints), where the flow read +0.085 ns; every other check passed,
       with 77.81 mW in all, hold +0.004 ns, mutants 29 of 30 and 19 of 20
   * - LS5
     - top of LP12
     - stopped after slack and electrical failed
     - 2.95 ns of slew into ``g_partition[2].u_score_arm.q[41]`` (limit
       2.507 ns) and the core reset route into ``u_scorer_2`` -0.013 ns,
       both on nets that the ECO's setup repair had rebuilt without buffers
   * - LS6
     - top of LP13
     - ``slack`` and ``electrical`` only: both pass
     - setup +0.202 ns, hold +0.028 ns
   * - LS7
     - partition of LP14
     - ``drc``, ``lvs``, ``electrical``, ``slack`` and ``frozen``: all pass
     - the decap kept through power recovery routes clean
   * - LS8
     - top of LP14
     - ``slack`` and ``electrical`` only: both pass
     - setup +0.042 ns, hold +0.003 ns
   * - LS9
     - top of LP15
     - ``slack`` and ``electrical`` only: both pass
     - setup +0.196 ns, hold +0.047 ns

First release run (R9)
----------------------

R9 and R10 ran on commits ae17758 and 51658b7 of a history that was not
kept in this repository: their work landed again as commits eb1d92f to
867287b, and R11's partition GDS repeats R10's byte for byte.

R9 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ae17758 (LP9's partition and LP13's top) with an empty HOME.  Its
first start stopped at once: the list of release 1.2's layouts was expanded
when the makefile was read, before ECO 1's targets were set, and built the
top without the partition's views; the list is now expanded when it runs.
Started again, it built the sources and release 1.2's layouts, then its two
lanes:

* release 1.2: release 1.1's layouts and ECO 1 equal to R5's and R6's GDS,
  SIGNOFF PASS for both ``_eco1`` configurations, its checks 8 of 8;
* the part: both GDS files equal to the working build's LP9 and LP13,
  SIGNOFF PASS for ``candidate_scorer_lp`` (13.53 mW, setup +0.235 ns, hold
  +0.046 ns) and ``motion_estimator_lp`` (77.825 mW, setup +0.202 ns, hold
  +0.028 ns, drop 0.550% and 0.432%, mutants 29 of 30 and 19 of 20); its
  checks 7 of 8, with the decap check failing at 0.00% in the partition:
  the partition's power recovery had taken every decap cell out with the
  fill and put back fill alone (LP14 mends it);
* releases 2.0 and 3.0: each partition equal to R7's and R8's GDS, but the
  hash check of each top ran before its top layout existed and failed, since
  the lanes had passed their job slots on to each product's steps (make
  signoff now runs each lane's products with ``-j1``).

R9 was stopped after 67 minutes, during the sign-offs of releases 2.0 and
3.0.

Second release run (R10)
------------------------

R10 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 51658b7 (LP14's partition and LP15's top) with an empty HOME.  It
took 96 minutes, against R8's 132 for three products, and gave SIGNOFF PASS
for all eight configurations:

* releases 1.2, 2.0 and 3.0: every final GDS equal to its recorded hash
  (R5's and R6's, R7's, R8's), each product's checks 8 of 8;
* the part: ``candidate_scorer_lp`` 13.531 mW, setup +0.235 ns, hold
  +0.046 ns (GDS f2408446); ``motion_estimator_lp`` 77.928 mW, setup
  +0.196 ns, hold +0.047 ns, 2.8646 blocks/us (GDS 174233d6); mutants 26
  of 30 and 15 of 20 in the partition, 29 of 30 and 19 of 20 at the top.

The part's checks passed 7 of 8.  ``check-flat-timing`` failed: the top's
side of ``u_scorer_2/score_cost[10]`` took 60.5% of the period against the
pin budget of 60%, in ``func`` and ``bist`` at the slow corner, and make
signoff exited 2.  The top's ECO had run its power recovery before the
partition pin budgets were set, so recovery judged each path through a
partition pin as a whole, where the partition's view leaves the top's side
more room than its 60% share, and setup repair under the budgets afterwards
kept only to its own margin.  The ECO now holds the budgets during recovery
as during setup repair (commit f851efa); the partition's layout does not
change.  runs/signoff.csv keeps R10's rows.

Third release run (R11), stopped
--------------------------------

R11 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 867287b, with the ECO's power recovery held to the partition pin
budgets, on a new machine with the same tool versions.  CI ran beside it on
another clean checkout of that commit and passed in 35 minutes (16 alone on
ff6497f), the two runs sharing the cores.  Before R11 was stopped:

* release 1.2: release 1.1's and ECO 1's GDS files equal to R5's and R6's
  hashes, SIGNOFF PASS for both ``_eco1`` configurations, flat timing
  passed;
* the part's partition: GDS f2408446 again (the layout is R10's), SIGNOFF
  PASS for ``candidate_scorer_lp``;
* the part's top: new GDS 23eb7d5d.  Its ECO's recovery resized 1,357 cells
  and moved 51, and its setup repair under the budgets ended at +0.234 ns
  against the 0.25 ns it aims at, +0.127 ns after the ECO's route in the
  flow's extraction.  ``motion_estimator_lp`` got SIGNOFF FAIL on slack
  alone, 29 checks passing: the core reset route from
  ``u_core_reset.stage2`` into ``u_scorer_2/rst_n`` missed setup by 0.009 ns
  in ``func`` and ``bist`` at the slow corner, one endpoint, with 77.926 mW,
  hold +0.009 ns and 2.8646 blocks/us;
* the part's flat timing check on that layout passed: the worst top side of
  a partition pin in ``func`` at the slow corner was 52.8% of the period
  (``u_scorer_2/score_cost[16]``), against R10's 60.5%; the reset route's
  setup is the slack check's, which the flat check's port budgets leave to
  sign-off.

R11 was stopped during the part's current-density check and release 1.2's
checks, since the part's top had to be laid out again.  The ECO now aims its
setup repair at 0.4 ns, the margin that power recovery keeps, which covers
the 0.136 ns that sign-off read below the flow on the reset route and the
0.155 ns of LS4 (commit 3316727).

The top laid out again (LP16, LS10)
-----------------------------------

LP16 is the part's top laid out again in R11's build, with the ECO's setup
repair aiming at 0.4 ns and everything else as in R11.  The ECO's setup
repair ended with the fetch port's outputs at +0.228 ns in its estimate and
60 ends under its aim, and the flow read +0.120 ns after the ECO's route.
Sign-off's ``slack`` and ``electrical`` alone on it (LS10) both passed:
setup +0.137 ns and hold +0.018 ns.  The part's flat timing check, run by
hand on LS10's netlists and parasitics with the part's configurations,
passed, the worst top side of a partition pin in ``func`` at the slow
corner at 54.6% (``u_scorer_2/score_cost[13]``).

Release run (R12)
-----------------

R12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 3316727 with an empty HOME, started at 14:07.  Both of the part's
GDS files equal the working builds' byte for byte: the partition f2408446
(R10, R11) and the top 8b2b22c7 (LP16), so the tool include's hold option
reached the repair with the same arguments as the settings' own spelling.

* The part: SIGNOFF PASS for ``candidate_scorer_lp`` (29 checks; 13.531
  mW, mutants 26 of 30 and 15 of 20) and ``motion_estimator_lp`` (30
  checks; 77.948 mW against the goal of at most 107.6 mW, setup +0.137 ns,
  hold +0.018 ns, 2.8646 blocks/us, drop 0.446%, mutants 29 of 30 and 19
  of 20).  The part's checks passed 8 of 8: flat timing (worst top side
  54.6%, ``u_scorer_2/score_cost[13]``), current density, decap and spares
  (top 640 spares in 80 groups, 2.92%, 76.07% decap; partition 528 spares,
  2.26%), partition fill, floorplans, scan shift (7,382 bits, no mismatch),
  reset X and the BIST faults on the final netlists.
* Release 1.2: release 1.1's and ECO 1's GDS equal to R5's and R6's,
  SIGNOFF PASS for ``candidate_scorer_eco1``, its checks 8 of 8.
  ``motion_estimator_eco1`` got SIGNOFF FAIL on one item: sign-off's routing
  check stopped on a time-out ("openroad had not finished after 30
  minutes", tile 46), while the machine ran R12's two lanes, the extra-rule
  DRC X21 and the part's release run beside each other (load above 20 on
  15 cores).  The same GDS got SIGNOFF PASS in R11 earlier the same day,
  in R10 and in R6.  A time-out is not a pass: the item stays open until a
  run on a machine with free cores passes it.
* Releases 2.0 and 3.0 were still running when this record was written.

Beside R12, on R11's build with LP16's top (the same GDS as R12's):

* the release bars (``signoff run --release -j 4``, the command of ``make
  lp-release``): SIGNOFF PASS for the partition (30 checks, 31 min); the
  top passed 30 checks and failed ``record`` alone, since that build's
  runs/signoff.csv held R11's setup slack (-0.009 ns) where LP16 has
  +0.137 ns (106 min).  R12's record, now in runs/signoff.csv, holds
  LP16's figures; the top's release bars have not run against it;
* the kit's extra rules found no marker on either level (X20 in 42 min,
  X21 with density in 115 min, runs/fill_extra_rules.rst).

``make lp-handoff HANDOFF_RUN=R12`` then ran on R12's build in 4 min 42 s,
from the part's own sign-off parasitics; runs/handoff_manifest_r12_lp.txt
is its manifest, written by scripts/handoff_manifest.py.  Its header says
"with uncommitted changes" because R12's ``--record`` had rewritten
runs/signoff.csv in that checkout.

Release run (R13)
-----------------

R13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 48374f1 (the flow and sources of R12's commit 3316727, with records
and docs after it) on a new machine of 15 cores with the same tool versions,
started at 18:15 and ended at 21:46 (211 minutes) with exit status 0.  Beside
it ran the part's partition release bars (``-j 4``, 20:05 to 20:30), the
kit's extra rules on the part's two GDS files at the lowest priority (X22,
X23), and, from 21:32, while R13 ran its last checks, the part's top release
bars; the load stayed between 15 and 23 while both lanes laid out or signed
off a top.  Release 1.1's, ECO 1's, the grade's and the derivative's GDS
files equal R5's to R8's SHA-256, as ``make signoff`` checks them; the part's
two files equal R12's (partition f2408446, top 8b2b22c7, by sha256sum after
the run).  ``--record``
wrote runs/signoff.csv again with no change to any figure of the eight
configurations.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Power (mW)
     - Setup / hold (ns)
     - Sign-off time
   * - ``candidate_scorer_eco1``
     - SIGNOFF PASS, 29 checks
     - 24.198
     - +0.743 / +0.048
     - 745 s
   * - ``motion_estimator_eco1``
     - SIGNOFF PASS, 30 checks
     - 126.65
     - +0.086 / +0.092
     - 3,753 s
   * - ``candidate_scorer_150``
     - SIGNOFF PASS, 29 checks
     - 26.633
     - +0.467 / +0.026
     - 792 s
   * - ``motion_estimator_150``
     - SIGNOFF PASS, 30 checks
     - 140.78
     - +0.089 / +0.024
     - 3,069 s
   * - ``candidate_scorer_col4``
     - SIGNOFF PASS, 28 checks
     - 20.545
     - +0.594 / +0.039
     - 698 s
   * - ``motion_estimator_col4``
     - SIGNOFF PASS, 29 checks
     - 112.02
     - +0.256 / +0.011
     - 3,050 s
   * - ``candidate_scorer_lp``
     - SIGNOFF PASS, 29 checks; mutants 26 of 30 and 15 of 20
     - 13.531
     - +0.235 / +0.046
     - 867 s
   * - ``motion_estimator_lp``
     - SIGNOFF PASS, 30 checks; goal at most 107.6 mW met; 2.8646
       blocks/us; mutants 29 of 30 and 19 of 20
     - 77.948
     - +0.137 / +0.018
     - 3,342 s

The project's checks passed 8 of 8 for each of the four products (C18 to
C21, runs/checks.rst).  Release 1.2's top, whose routing check had stopped
on a time-out in R12, passed it in R13 (3,745 s for that check alone); the
four tops' routing checks took 2,604 to 3,745 s each with two lanes running.
R10's 96 minutes for the whole run were on a machine with nothing beside the
run; R13's 211 minutes are on this machine, with the runs above beside it,
and stay within a session.

On R13's build after it:

* the part's release bars, the two commands of ``make lp-release``
  (``signoff run signoff/NAME_lp.toml --release``), the partition with
  ``-j 4`` while R13 ran and the top with ``-j 8`` after its tops had
  signed off: SIGNOFF PASS at both levels, the partition with 30 checks in
  25 minutes and the top with 31 in 50 minutes, each ``record`` check
  comparing R13's figures with runs/signoff.csv (runs/release_r13_lp.txt).
  This closes the top's ``record`` item, which had failed beside R12 against
  R11's figures;
* the kit's extra rules: X22 (partition) and X23 (top, with density)
  (runs/fill_extra_rules.rst);
* ``make lp-handoff HANDOFF_RUN=R13`` in 1 min 59 s
  (runs/handoff_manifest_r13_lp.txt, clean checkout); its files equal
  R12's but for the six SPEF files, whose headers carry the date they were
  written;
* ``make lp-reports``, whose excerpts are runs/reports_r13_lp/, and
  ``make lp-checklist``, which added the part's rows to doc/checklist.rst
  (its other parts are R8's).

runs/signoff_candidate_scorer_lp.txt and runs/signoff_motion_estimator_lp.txt
are R13's sign-off logs of the part, with the lock line shortened.
