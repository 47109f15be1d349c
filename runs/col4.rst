The four-column derivative: trial and closure (CB1 to CT4)
==========================================================

The derivative builds release 1.2's design at ``COLUMNS = 4`` from a copy of
release 1.2's sources with the derivative's patches (``make col4-source``),
with release 1.2's scripts and constraints and the derivative's settings and
build folders (``make col4-TARGET``).  Timing below is at the slow corner
with 5% derates and 0.22 ns of uncertainty, and hold at the fast corner
unless marked.  "Flow" is the layout's own extraction and SDC, and
"sign-off" the ``slack`` check of ``signoff run`` on the same layout.  Every
layout run used 8 threads.

Bench
-----

The derivative's bench patch makes the bench follow ``BENCH_COLUMNS`` (8 by
default): block slot, candidates a block, latency limit, bank read cycles and
``ID``.  Its first version (CB1, commit dff89cb) timed the ``reset_pass2``
reset and the ``pixel_burst`` sweep from ``score_valid`` at partition 0's
pins.  ``make col4-bench-release12`` passed all twelve runs on release 1.2's
RTL and cases with the column count left at its default and again given as
8, printing release 1.2's figures:

::

    512 blocks at partition 0, score_valid 62 cycles after blk_start,
        winner registered 65 to 65 cycles after the first window read
        over 512 blocks (limit 80)
    output paced with gaps of 58 to 74 cycles, winner latency 65

At 4 columns on the RTL patch all twelve runs passed too.  Sign-off's design
check then refused the bench at both levels (CS1, and the sign-off of CT1's
top below):

::

    fail bench/inside: 6 places where the bench reaches inside the design:
        .../tb/motion_estimator_tb.sv:863 dut.u_scorer_0, ...

The bench may watch only the top's ports, so the second version (CB2, commit
6e4302c) measures the winner latency there.  With ``vec_ready`` held low
until both output entries are full, no block is in flight.  Once it is
raised, the two held words leave at once, and the next block's word follows
a fixed number of cycles plus the winner latency after the release.  On
release 1.2's RTL that was 70 cycles for a latency of 65, so the fixed part
is 5 cycles.  At 4 columns the bench measured 81.  From the latency and the
column count it places the ``reset_pass2`` reset in the middle of the cycles
in which partition 0's last-slot pass 2 runs, and sweeps ``pixel_burst``
from 7 cycles below the latency to 9 above:

.. list-table::
   :header-rows: 1

   * - Columns
     - Winner latency
     - Last-slot pass 2 after a word
     - Reset
     - ``pixel_burst`` gaps
   * - 8 (release 1.2's RTL)
     - 65
     - 30 to 37 cycles
     - 33
     - 58 to 74
   * - 4
     - 81
     - 38 to 53 cycles
     - 45
     - 74 to 90

All twelve runs passed at both column counts, in 8.4 s for the twelve.  With
the reset moved just outside the window, to 29 or 38 cycles at 8 columns and
37 or 54 at 4, ``reset_pass2`` failed, as it must.  ``signoff run --only
lock,design,bench`` ended PARTIAL with no fail at both levels.  ``make
col4-bench-release12`` with this patch (CB4) passed all twelve runs on
release 1.2's RTL and cases twice, with ``BENCH_COLUMNS`` left out and given
as 8, in 25 s.

Partition
---------

The partition (CP1) synthesized to 14,830 cells with 3,673 flops, 14,828 in
the floorplan's count, against the plan's estimate of about 12,000 (the
plan's section on the derivative gives why).  The floorplan took the plan's
shape and came out wider than the plan meant:

::

    floorplan: cells 287822 um2 (14828 cells, 3673 flops), macros 186361 um2, scan +53314 um2
    floorplan: die 1860.48 x 582.12 um, core 1845.12 x 567.0 um, expected utilization 53.7%

It placed at 52.7% with +0.624 ns of setup and +0.061 ns of hold, its
floorplan and scan targets met and its placed netlist proved equal to the
RTL.  Two such partitions make the top 4,271 um wide, 8.3 mm2 at 2.2:1, so
the plan's shape was set narrower than the banks.  CP2 took the partition
from floorplan to filled GDS in 46 s at 1,624.8 x 661.5 um (core 1,609.44 x
646.38 um, 54.0% expected):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clock tree
     - +0.089
     - +0.087
     - +0.032
   * - global route, after repair
     - +0.277
     - +0.147
     - +0.051
   * - route
     - +0.238
     - +0.139
     - +0.038

The route stage's first global route ended 1 track over on one gcell edge,
and the one after repair 4 tracks over on 4 edges, all with free tracks, in
gcells at x = 778 to 857 um crossed by the window port's bank nets.  The
detailed route was clean after five rounds.  CP2's placement was not
reported on its own, so its placement slack is not recorded.

The whole sign-off of CP2's layout with the first bench (CS1) passed every
timing and layout check, with +0.594 ns setup, +0.039 ns hold and 20.5 mW,
and failed on the bench/inside refusal and on record, since
runs/signoff.csv had no row for ``candidate_scorer_col4``.  With CB2's bench
(CS2) it failed on record alone:

::

    figures: bench_cycles_per_block=64 synth_cells=14828 die_area_um2=1.0748e+06
        power_mw=20.545 setup_slack_ns=0.59419 hold_slack_ns=0.039346
    SIGNOFF FAIL candidate_scorer_col4 (not signed off): 28 passed; failed: record

CS2 also read line and branch coverage of 100%, 86.7% of mutants killed, a
static drop of at most 0.06% and no DRC marker.

Top
---

The top's own logic synthesized to 12,492 cells with 4,902 flops, against
about 13,000.  Its floorplan derives the strip from the measured partition
and stops on a ratio outside 1.8 to 2.2:

::

    top_floorplan: the lowest strip for 2.2:1 is 355.32 um, the plan's is 453.6 um
    top_floorplan: partition 1624.8 x 661.5 um from its abstract
    top_floorplan: die 3799.68 x 1829.52 um (2.08:1), core 3784.32 x 1814.40 um

With release 1.2's strap offset of 30 um the grid stopped on the first
floorplan:

::

    grid: no VDD strap of the strip within 18.9 um of x = 1963.14 um

That is a pin of ``u_scorer_1``, whose VDD pins lie 73.14 um past a pitch,
while ``u_scorer_0``'s lie at 22.14 um.  An offset of 8.0 um puts the straps
within reach of both, and CT1 to CT3 were built with it.

CT1, with release 1.2's route derates (Metal2 0.65, Metal3 0.3), placed with
17,653 cells (12,323 without buffers and ties) at +0.662 ns in the layout's
constraints.  Routed, the route stage's global route ended 13 tracks over on
9 edges and, after repair, 15 tracks over on 12 edges: 7 at the arms' feet
and 8 in the strip.  The flow's final timing missed setup by 0.017 ns on a
path from ``test_mode`` through the ring reset's bypass to
``u_ring_slave.frame_count``.  The flow's SDC leaves ``test_mode`` free,
while the sign-off modes hold it by case analysis, so such paths are not
real.  Hold was +0.170 ns slow and +0.056 ns fast, and the router left no
violation.  A sign-off of CT1's layout with the first bench was stopped
after its LVS.  Its slack check passed, with the worst setup at a fetch
request output (``ref_req_addr[3]``, +0.166 ns) and the worst fast hold at a
current-block SRAM's BIST data pin (+0.047 ns), and its grid, LVS and bench
checks passed.  Its design check failed on bench/inside, and its gate-level,
power, drop and mutant runs could not build the bench against the netlist,
so none of those figures exists for CT1.

CT2 to CT4 each changed one setting of the run before (their settings are
kept in build/col4/trials), and each was rebuilt from synthesis:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Route stage's global route, first / after repair (tracks)
     - Setup after repair, route stage (ns)
     - Final setup, flow (ns)
     - Final hold, fast (ns)
   * - CT1
     - release 1.2's derates, Metal2 0.65 and Metal3 0.3
     - 13 on 9 edges / 15 on 12 (arms 7, strip 8)
     -
     - -0.017 (``test_mode``)
     - +0.056
   * - CT2
     - Metal2 0.5, Metal3 0.25
     - 1 on 1 / 11 on 8 (west arm 1, strip 10)
     - +0.119
     - -0.047 (``cand_dx[18]``)
     - +0.029
   * - CT3
     - Metal2 0.4
     - 0 / 1 on 1, at the west arm's foot
     - -1.182
     - -0.831 (``test_mode``)
     - +0.040
   * - CT4
     - strip straps moved to 6.0 um past a pitch
     - 0 / 0
     - -0.436
     - +0.237 (``ref_req_addr[7]``)
     - +0.029

CT2's miss runs from ``u_candidate_generator.block_x[1]`` to
``u_candidate_generator.cand_dx[18]``, in the candidate generator's frame
clamp.  CT2 was not taken further, since its overflow decided the next step.

CT3's one remaining edge is in the gcell at 237.6 to 244.8 um by 446.4 to
453.6 um, where the strip meets the west arm:

::

    violation type: Vertical congestion
        comment: capacity:15 usage:16 congestion:1
        bbox = (237.6000, 446.4000) - (244.8000, 453.6000) on Layer -

Its capacity is 15 tracks against 22 to 26 in the gcells around it, because
the via stacks of a strip VDD strap at x = 242.5 um stand in it.  CT3's
misses in the flow all start at ``test_mode`` and end at the
pins of ``u_scorer_3``, partition 2's shared pin registers and the ring
slave.

The strap phase that the lower partitions' bridges allow runs from 3.24 to
16.44 um past a pitch, so CT4 puts the straps at 6.0 um (offset 73.92 um,
since the offset counts from the core's west edge at 7.68 um).  That strap
moves to x = 232.8 um, out of the gcell.  The route stage's global route then ended
with no overflow both times, and ``make col4-top-route-congestion`` found 0
in every region.  CT4's own setup after the route stage's repair was -0.436
ns, and the ECO took it to +0.237 ns:

::

    eco: before, setup 0.089 ns slow, hold 0.119 ns slow, 0.007 ns fast
    eco: 1 input ports buffered again
    eco: 751 nets to route again
    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    eco: after, setup 0.237 ns slow, hold 0.186 ns slow, 0.029 ns fast

The worst fast hold is at a current-block SRAM's BIST address pin.  The
router and antenna checks left no violation, 76 spare groups of 8 cells
(608 cells for 19,161 instances) leave the farthest flop 134.3 um from a
group, and decap with the gap fill covers 301% of the standard-cell area.
CT4's settings are the committed ones (commit 76ff830), and the top rebuilt
with them in build/col4/top gave the same final figures.

Unchecked and open
------------------

* The ECO's incremental global route in CT4 still ends 11 tracks over on 10
  gcell edges, all with free tracks, and the detailed route after it is
  clean.  Release 1.2's R6 had none there.  No attempt has been made on it.
* The flow's SDC leaves ``test_mode`` free, so the flow's final setup of CT1
  and CT3 counts paths that sign-off's modes don't time.  CT4 has no such
  miss, but the flow's figure is not a sign-off figure.
* CT2's ``cand_dx[18]`` miss was not followed up, because CT2 was dropped for
  its overflow.  CT4 has no candidate generator path among its worst.
* The mutant of ``reading`` in pass 2 (its reset taken out) survives
  sign-off's mutant runs at both levels, as it did in release 1.2's R6 at
  the partition.  The list below gives why no bench check at the ports can
  catch it.

Sign-off of the final layouts
-----------------------------

CS3 is the partition's whole sign-off of CP2's layout with CB2's bench and
``--record``, which wrote its figures to runs/signoff.csv:

::

    figures: bench_cycles_per_block=64 synth_cells=14828 die_area_um2=1.0748e+06
        power_mw=20.545 setup_slack_ns=0.59419 hold_slack_ns=0.039346
    SIGNOFF PASS candidate_scorer_col4: 29 passed; not applicable: frozen,
        rebuilt, levels, faults, record

Its outline goal held, and it read the same figures as CS2: line and branch
coverage of 100%, 86.7% of mutants killed, a static drop of 0.05% and 0.06%
on the two rails, no DRC marker and a clean LVS.  It took under 5 minutes
with ``-j 8``.

CS4 is the top's whole sign-off of CT4's layout with CB2's bench and
``--record``, into build/col4/signoff_top.  It passed:

::

    figures: bench_cycles_per_block=64 synth_cells=12484 die_area_um2=6.9516e+06
        power_mw=112.02 setup_slack_ns=0.2559 hold_slack_ns=0.011342 blocks_per_us=2.1484
    SIGNOFF PASS motion_estimator_col4: 30 passed; not applicable: frozen,
        rebuilt, faults, record

The worst setup path is the fetch request output ``ref_req_addr[7]``
(+0.256 ns), and the worst between registers runs from
``g_partition[0].u_score_foot`` to the winner register (+0.307 ns).  Hold is
+0.011 ns at the fast corner, from the block SRAM's BIST address register to
``A_BIST_ADDR[7]`` of ``g_block_sram[0]``.  On the workload the top draws
112.0 mW at the typical corner with a static drop of 0.58% on ``VDD`` and
0.64% on ``VSS`` from the six taps a rail; lines and branches are 99.7% and
99.0% covered; 27 of 30 mutants of the main draw and all 20 of the control
draw are caught; the throughput is 64 cycles a block, 2.1484 blocks/us.  DRC
with density and LVS are clean.  The run took about 24 minutes.

Checks and probes on the final layouts
--------------------------------------

``make col4-checks`` on CS3 and CS4 (run CC1) passed every check but the
partition's floorplan, which failed on a wrong core:

::

    FAIL utilization 70.2% is not within 3 points of 54%
    FAIL u_bank_0.u_macro top edge at 653.93 is not on the north core edge 521.64

The check took the core from the rows' extent, and the derivative's banks fill
the core's width, so no row reaches its north edge.  The check now takes the
core from the die and the margin on the site and row grid, as the floorplan
draws it, and fails if a row leaves it.  Release 1.2's and 2.0's partitions
read the same core and utilization as before (55.3% and 55.5%), the
derivative's partition reads 55.8% of 1,609.44 x 646.38 um, and a settings
copy with a 20 um margin fails on the rows.  The other checks of CC1 gave:
flat timing +0.256 ns setup and +0.011 ns hold with the top's own paths
(+0.584 and +0.040 ns on the copies' paths), the worst port at 53.0% on the
top's side at the slow corner and 66.6% in scan shift; current density at
0.191 (partition) and 0.522 (top) of the 70% bar, on Metal1; decap 3.20% and
spares 2.24% at the partition (131.2 um at most from a flop), spares 2.85% at
the top with all eight types in each of 76 groups (134.3 um); the partition's
fill at 33.97% on Metal2 and 35.07% on Metal3 in the sparsest window; scan
shift of 7,342 bits with no mismatch; the reset X check at both levels on RTL
and netlists with the column count of 4; and the BIST fault runs.

D5.  The floorplan script stops on a die outside 1.8 to 2.2:1, seen with a
copy of the settings with a 300 um strip::

    top_floorplan: die 3799.68 x 1674.54 um is 2.269:1, outside 1.8 to 2.2

and the top's floorplan check fails the final DEF when the range in a copy
of the settings is narrowed to 1.8 to 2.0 ("FAIL outline ratio 2.08 is
outside (1.8, 2.0)"), while it passes with the committed range.

D1 mutant (CB3).  In a scratch copy of the derivative's tree with the reset
of ``reading`` taken out of pass 2, ``reset_pass2`` at 4 columns fails in
our simulator, on the partition's assertion "cost and gain results out of
step" in all four copies, while ``reset_core`` and ``workload`` pass.  So the
reset of the new phase lands in the last slot's pass 2 and the RTL's
assertion sees the fault.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Mutant
     - Why it survives
   * - top and partition, main
     - ``pass2_cost.sv:45``, ``reading`` never reset (``u_scorer_2`` at the
       top)
     - a core reset in pass 2 leaves pass 2 running for the rest of its 16
       beats, and its cost goes to a local best with no slot started, which
       gives no ``score_valid``; the next block comes hundreds of cycles
       later, so nothing reaches the ports.  Sign-off's mutant runs build
       the bench without assertions, so the RTL's "cost and gain results out
       of step" assertion, which catches it in our simulator (CB3), does not
       run there.  Running sign-off's own mutant build with
       ``+signoff_mutant=6 +test=reset_pass2`` passes.  Release 1.2's R6 has
       the same survivor at the partition.
   * - partition, main
     - ``gain_divider.sv:33``, ``start`` inverted in the capture of
       ``cross_low``
     - the mutant loads the product in every cycle but the start, and the
       divider reads it once, in the cycle after the start.  The divider now
       starts 8 cycles after the pass-1 sums, which hold through those
       cycles, so the product loaded the cycle before the start is the same
   * - partition, main
     - ``reset_sync.sv:24`` (test_mode stuck at 1 at the bypass) and
       ``sram_256x64.sv:21`` (``~write`` stuck at 1)
     - as in release 1.2 (runs/bench.rst)
   * - partition, control
     - ``pass1_accumulator.sv:102`` (``sums_valid`` never reset) and
       ``reset_sync.sv:12`` (``stage1`` stuck at 1)
     - as in release 1.2
   * - top, main
     - ``march_bist.sv:78`` (field BIST address bit 0 inverted) and
       ``ring_slave.sv:331`` (``frame_toggle_seen`` stuck at 0)
     - as in release 1.2


Release run (R8)
----------------

R8 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit d39b2a4 with an empty HOME, on the machine of 15 cores, in 131 minutes
42 seconds.  It built and signed off the three products one after the other,
each with its checks:

.. list-table::
   :header-rows: 1

   * - Product
     - Layouts
     - Sign-off
     - Checks
   * - release 1.2
     - release 1.1 rebuilt with R5's GDS at both levels, ECO 1 applied, both
       ECO GDS files equal to R6's
     - SIGNOFF PASS ``candidate_scorer_eco1`` and ``motion_estimator_eco1``
     - C15, 8 of 8
   * - release 2.0
     - the grade from synthesis to filled GDS, both files equal to R7's
       (``release20-hashes``)
     - SIGNOFF PASS ``candidate_scorer_150`` and ``motion_estimator_150``
     - C16, 8 of 8
   * - release 3.0
     - the derivative from synthesis to filled GDS, partition b95970e7 and
       top d004235d, the same files as CS3's and CS4's layouts
     - SIGNOFF PASS ``candidate_scorer_col4`` and ``motion_estimator_col4``
     - C17, 8 of 8

Every sign-off figure of the three products equals the one already in
runs/signoff.csv, so ``--record`` left the file unchanged: R6's and R7's for
the released products, and CS3's and CS4's for the derivative.  C17 read the
same figures as CC1 on every check, with the partition's floorplan check now
passing at 55.8%.  The excerpts of the derivative's two sign-off runs are in
runs/signoff_candidate_scorer_col4.txt and
runs/signoff_motion_estimator_col4.txt, and the report excerpts in
runs/reports_r8_col4/.

On R8's build afterwards, ``make col4-handoff HANDOFF_RUN=R8`` gathered the
derivative's views from its own sign-off's parasitics, with the 18 SDCs of
the three modes at three corners, each read back within 1 ps of the mean
clock arrival at the level's own registers (runs/handoff_manifest_r8_col4.txt,
1 minute 29 seconds).  ``make col4-top-route-congestion`` found no overflow
in any region.

``make col4-release`` on R8's build applied the release bars to both levels,
with runs/signoff.csv's rows of the derivative to compare against, and gave
SIGNOFF PASS for ``candidate_scorer_col4`` and ``motion_estimator_col4`` in
25 minutes (runs/release_r8_col4.txt).  The same target had passed on the
working build before R8, on the same layouts.
