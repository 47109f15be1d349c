Project sign-off checks (C1 to C10)
===================================

The sign-off command judges each level of the motion estimator on its own:
timing in every mode and corner, port budgets and skew at the top's port
registers, IR drop, DRC, LVS and the rest.  It leaves some of the
specification's targets to the project.  These are measured by the scripts
below, which ``make signoff`` runs after both levels' whole sign-off runs.
Each prints its figures and exits non-zero on a miss, or when an input is
missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script (make target)
     - Reads
   * - flat timing, both levels
     - setup and hold slack of at least 0 in every mode, at the slow and fast corners
     - ``scripts/check_flat_timing.py`` with ``flow/flat_timing.tcl`` (``check-flat-timing``)
     - each run's ``layout/final.v`` and ``parasitics/CORNER.spef``
   * - partition port budgets
     - top side at most 60% of the period, partition side at most 40%
     - the same
     - the same
   * - current density
     - 70% of the technology LEF's DCCURRENTDENSITY
     - ``scripts/check_current_density.py`` (``check-current-density``)
     - each run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, the final DEF
   * - decap
     - 3% of the standard-cell area at each level
     - ``scripts/check_decap_spares.py`` (``check-decap-spares``)
     - the final DEF and the LEFs
   * - spare cells
     - groups of 2% of the instances, every flop within 150 um of a group
     - the same
     - the same
   * - partition fill
     - the kit's density rules on Activ, GatPoly, Metal1 to Metal5 and TopMetal1
     - ``scripts/check_partition_fill.py`` (``check-partition-fill``)
     - the partition's final GDS
   * - outline, channels, utilization, pins, chains
     - as the floorplan
     - ``scripts/check_floorplan.py`` and ``scripts/top_check_floorplan.py`` (``check-floorplans``)
     - the final DEFs

Clock skew at the top's port registers is judged by the command itself
(``port_skew_ns``), and each level's run reports the insertion delay of its
own registers (``clock_latency_ns``), so no script of ours repeats them.
What the command cannot see is how the partitions' registers line up with
the top's once the levels are joined.  The flat timing check therefore prints
the mean clock arrival at the top's registers and at each copy's registers.

How the checks measure
----------------------

Flat timing reads the top's final netlist with the partition's linked in,
the top's SPEF and the partition's SPEF once for each copy (``read_spef -path
u_scorer_N``), and then the mode's SDC with the clocks propagated.  Each mode
and corner is a session of its own, two at a time.  The modes are those of the
top's sign-off configuration, so ``bist`` is timed with the functional SDC as
it is there.  The session resolves each budget's mean clock arrival over the
top's own registers, as the top's run does (since C10), and judges every path
of the flat design: its summary line gives the slack of the paths that start
or end in a copy and the slack with the top's own paths as well.  Before C10
the reference was taken over every register of the flat design and only the
copies' paths were judged.  A session fails if a driver that has a load,
other than a tie cell, is left without parasitics, or on any line of
``check_setup``.

For the port budgets we take each partition pin's worst setup path at the
slow corner, in every mode.  The delay on the top's side of an input pin is
its arrival at the first cell pin inside the copy, less the copy's mean
register clock arrival.  The partition's side is what is left of the period
after that and the slack.  Outputs are the mirror image.  The net that
crosses the boundary counts to the top in both directions.  The clock and
reset pins are not budgeted (the reset is bounded by one period without clock
latency at both levels), and pins with no path in any mode (constant inputs,
outputs that the top leaves unread) are listed and not judged.

Current density takes each piece of the grid from the run's current files,
and the layout from the DEF that the run exported (``layout/final.def``).
A wire piece's width is that of the widest DEF wire, macro supply pin or
cell supply pin along it.  A via is found as the DEF via of the right cut
layer nearest the piece, since the solver joins it to the nearest nodes of
its two layers, and its current, summed over its pieces, divides among its
cuts.  A piece that matches no wire or via of the DEF fails the check.  The
table gives the worst piece on each layer as a ratio to 70% of its limit, at
the workload's power and at 1.25 times it.  Only the first is judged, since
the limit is stated for the supply current itself.

Decap is counted by master (``sg13g2_decap_*``) against the area of every
standard cell but the fillers, decap included, which is the stricter
reading.  Spare groups are found by the names that the layout steps give
them (``spare_N_cell_M`` and ``spare_N_tie_M`` in the partition, ``spare_N_M``
and ``spare_N_tie`` at the top), and each flop's distance is taken to its
nearest group's centre.  The 2% is counted against every instance that is
not a filler, decap or spare.

Partition fill reads the rule values from the kit's density rule table and
the layer numbers from its layer definitions, composes each layer as the
kit's deck does (drawn and filler shapes, less slits), and measures the
whole partition and 800 um windows at a 400 um step clipped to the
boundary.  The windows start at the lower-left corner, and a last row and
column end on the far edges, as the deck lays them out.

Results
-------

C1 ran the checks on the placed databases (``build/scorer/placed.def`` from
run P2's flow, ``build/top/placed.def`` from the T6 flow), before anything
was routed.  C2 ran them on the first routed partition (``final.def`` and
``final.odb`` of 18:21, ``final.gds`` of 18:28) and the first routed top
(``final.def`` of 18:34).  No whole sign-off run had finished during C1 or
C2, so current density could not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - decap
     - 0.00% (C1), 3.07% of 460,584 um2 (C2), passes
     - 0.00% (C1), 3.07% of 507,827 um2 (C2), passes
   * - spares
     - none (C1), 480 cells in 24 groups, 1.98% of 24,184 instances, fails
       (C2); farthest flop 127.5 um, passes
     - none (C1), 465 cells in 93 groups, 2.12% of 21,903 instances, and
       farthest flop 124.9 um (C2), passes
   * - partition fill
     - fails (C2), see below
     -
   * - utilization, outline, channels
     - 52.5% placed (C1), passes; 55.1% routed (C2), printed before the check
       stops
     - 3,896.16 x 1,799.28 um (2.17:1), channels 29.82 um at most (C1),
       passes; 4,036.32 x 1,855.98 um (2.17:1), channels 29.82 um at most
       (C2), printed before the check stops
   * - current density
     - not run
     - not run
   * - flat timing, port budgets
     - see C3 and C4 below
     - see C3 and C4 below

The spare groups were sized at global route as 2% of the 23,743 instances
then present.  Repair and routing added about 440 more, so the 480 spare
cells came to 1.98% of the final count.  The tie cells of the groups are not
counted as spares.  Sizing the groups with some margin for later repair
would cover it.

The routed partition's GDS is under the kit's density minimums on every metal
and on Activ, although the fill step added shapes to each layer.  The table
compares the merged GDS before fill (18:26) with the filled one (18:28):

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule
     - Before fill
     - After fill
     - Limit
   * - Activ
     - AFil.g
     - 33.64%
     - 33.89%
     - 35%
   * - Metal1
     - M1.j
     - 26.99%
     - 28.28%
     - 35%
   * - Metal2
     - M2.j
     - 11.33%
     - 22.38%
     - 35%
   * - Metal3
     - M3.j
     - 14.21%
     - 23.85%
     - 35%
   * - Metal4
     - M4.j
     - 11.68%
     - 26.69%
     - 35%
   * - Metal5
     - M5.j
     - 16.47%
     - 27.04%
     - 35%
   * - Metal2 to Metal5, worst 800 um window
     - MnFil.h
     - 11.26% (Metal2)
     - 18.98% (Metal2)
     - 25%
   * - TopMetal1
     - TM1.c
     - 5.62%
     - 23.85%
     - 25%

GatPoly (23.64% against 15%) and every maximum pass.  Lines from the check:

::

    M2.j       Metal2     whole partition                22.38% >= 35.0%  FAIL
    M2Fil.h    Metal2     window at (800, 0)             18.98% >= 25.0%  FAIL
    TM1.c      TopMetal1  whole partition                23.85% >= 25.0%  FAIL

``scripts/check_floorplan.py`` stops on the routed partition DEF with a
``KeyError`` (a routing point such as ``229920``), because it takes every
``( A B )`` pair of a net statement as a connection, routing points included.
``scripts/top_check_floorplan.py`` reads the DEF the same way and stops on the
routed top.  Each prints its first figures before it stops: 55.1%
utilization for the partition, inside the 54% target's 3 points, and for the
top the outline, 240 um arms, 29.82 um channels and a 459.90 um strip.  The
verdicts come only at the end, so none is given.  Reading only the part of
each net statement ahead of its first ``+`` would fix it.  Until then the
check counts as failed on routed layouts.

The partition's power check could not run, first in an ``--only power,ir``
run of ours (build/checks/ir_scorer) and then in the partition's first whole
sign-off run (build/signoff_scorer, verdict FAIL), because the workload failed
on the routed netlist (``BENCH FAIL ... scan_out not held low``).  So neither
run wrote a current file in C2.  The second whole run did (C6).  It also
gives the figures that our scripts do not repeat: 2.043 ns of clock insertion
(``clock_latency_ns``), 0.186 ns of skew and 0.062 ns at the port registers,
and 55.27% utilization.

As a trial of the scripts, flat timing was run on the placed netlists with
placement-estimated SPEF and no clock tree.  It ran (13 s a session) and
failed as it should on such data (func, slow: setup -187.249 ns, hold
-530.028 ns, and 4,468 top drivers without parasitics in the estimated
SPEF).  Current density was run on currents that the router's own grid
analysis wrote for the placed partition without the workload's power.  Every
one of 19,150 VDD and 20,671 VSS pieces was found in the DEF, the routed one
too, and the worst ratio was 0.227 (Via1 to Via4).  Neither figure describes
the design.

Flat timing on the routed levels (C3, C4)
-----------------------------------------

Both runs read the partition's whole sign-off run (``build/signoff_scorer``:
``layout/final.v`` and the SPEF of both corners).  For the top, C3 had the
final netlist of 18:34 with a SPEF of our own, extracted with the kit's
nominal rules and given to both corners, because the top had no sign-off run
yet.  C4 had the top's ``--only slack,electrical,clocks`` run of 18:48
(``build/signoff_top_quick``), whose netlist and SPEF are the command's own.

C3 judged every path of the flat design and failed on hold at two top input
ports.  Those paths lie wholly in the top, and their input delays count from
a mean clock arrival that the flat run takes over the copies' registers too.
So the check now judges the paths that start or end in a copy, and prints
the top's own paths beside them.  Those are judged by the top's run, which
gives +0.005 ns of hold in C4's run.  C3 also failed on 2,388 drivers without
parasitics, which were all tie-cell and spare-cell outputs that the
extraction leaves out.  The check now counts only drivers with a load that
are not tie cells, and found none in C3 or C4.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, copies' paths
     - Hold, copies' paths
     - Setup, top's own
     - Hold, top's own
   * - func and bist, slow
     - +0.496
     - +0.135
     - +0.073
     - -0.028
   * - func and bist, fast
     - +4.416
     - +0.018
     - +1.570
     - -0.070
   * - scan_shift, slow
     - +11.713
     - +0.135
     - +9.269
     - -0.028
   * - scan_shift, fast
     - +14.229
     - +0.018
     - +14.229
     - -0.070

These are C4's slacks in ns.  The worst setup path of the copies is the
partition's own (``u_pass1.sum_reference[8]`` to ``u_divider.cross_high[19]``,
the same +0.496 ns as its own run), and the worst hold is a scan input of
``u_scorer_0`` fed from the top's ``scan_in[0]`` (+0.018 ns at the fast
corner).  The top's own hold misses are at its inputs:

::

    scan_in[18] -> u_window_loader.u_response_buffer.g_entry[16].word[23]   -0.028 (slow), -0.070 (fast)
    vec_ready   -> u_vector_output.frame_done                                -0.047 (fast)

The worst boundary paths in func at the slow corner are top to partition
+2.261 ns setup and +0.237 ns hold, partition to top +1.491 ns setup
(``u_scorer_2/score_cost[4]`` to the score arm) and +1.681 ns hold.

The partitions' registers are clocked ahead of the top's.  The mean arrival
at the top's registers is 3.531 ns at the slow corner, and the copies' means
are -0.002, -0.224, -0.197 and -0.457 ns from it (``u_scorer_0`` to
``u_scorer_3``).

The port budgets fail in two places.  In func and bist,
``u_scorer_2/score_cost[4]`` takes 63.3% of the period (4.603 ns) on the
top's side, against 60%.  Its slack is still +1.491 ns, because the
partition's side takes only 21% of the period and its registers are clocked
early.  In scan shift every copy's scan pins take 61.0% to 68.0% on the top's
side.  These pins are joined straight to the top's own scan ports, which give
the tester 60% of the 40 ns period, so the top's side holds the tester's
share as well and the two budgets cannot both be kept.  The budgets for the
scan pins need a decision.  Elsewhere the top's side takes 59.3% at most and
the partition's 22.6%.

Of the partition pins, 27 have no timed path in any mode and are not judged:
``scan_en`` and ``test_mode`` (held by case analysis in every mode),
``blk_x[7:4]`` (constant) and ``score_valid`` of ``u_scorer_1`` to
``u_scorer_3`` (unread by the top).

All checks together (C5)
------------------------

C5 is ``make checks`` with the top's ``--only`` run in place of its whole run
(``TOP_SIGNOFF=build/signoff_top_quick``), on the layouts of 18:50 (partition
DEF), 18:52 (top DEF) and 18:57 (partition GDS, checked again on its own
after the make run had read an earlier one).  It took 3 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing and port budgets
     - fails
     - as C4
   * - current density
     - fails
     - no ``ir/`` current files in either run
   * - decap and spares
     - fails
     - partition 3.20% decap, 2.17% spares, 126.8 um; top 3.07% decap, 460
       spare cells in 92 groups, 1.97% of 23,348 instances, 118.8 um
   * - partition fill
     - fails
     - Metal2 32.02% and Metal3 33.12% (M2.j, M3.j 35%); Activ 35.01%,
       Metal1 40.12%, Metal4 39.03%, Metal5 37.48%, TopMetal1 29.28% and the
       windows (27.21% at least) pass
   * - floorplans
     - fails
     - both scripts stop on the routed DEFs as in C2 (partition
       utilization 55.3%, top channels 29.82 um)
   * - scan shift
     - passes
     - on the partition's signed-off netlist and the top's ``--only`` one
   * - reset X
     - passes
     - the same

Latest figures (C6)
-------------------

C6 ran the checks on the partition's second whole sign-off run
(``build/signoff_scorer``, 19:15, SIGNOFF PASS), the top's ``--only`` run of
19:11 (``build/signoff_top_quick``, setup -0.147 ns there), the partition DEF
of 19:17 and the top DEF of 19:07.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - passes on the copies' paths
     - setup +0.742 ns (slow), hold +0.048 ns (fast); the top's own paths
       -0.148 ns setup and -0.089 ns hold
   * - port budgets
     - fails
     - ``u_scorer_2/score_offset[6]`` 61.8% on the top's side in func and
       bist; scan pins 62.0% to 66.7% in scan shift
   * - current density, partition
     - passes
     - worst Metal1 at 0.206 of 70% of its limit (0.258 at 1.25 times)
   * - current density, top
     - not run
     - the top has no whole sign-off run yet
   * - decap and spares
     - passes
     - partition 3.20% decap, 2.17% spares, 126.8 um; top 3.07% decap,
       2.13% spares (480 cells in 96 groups), 122.8 um
   * - partition fill
     - fails
     - as C5 (GDS of 18:57)

The flat run gives the top's own paths the same slack as the top's run
(-0.148 against -0.147 ns, ``u_window_loader.draining`` to a response-buffer
clock gate), which shows that the partitions' netlists and SPEF join the
top's as they should.  Likewise the copies' worst setup path is the
partition's own, with the +0.742 ns of its run.  The copies' registers are
clocked ahead of the top's
(mean 3.767 ns at the slow corner), by 0.043, 0.296, 0.252 and 0.543 ns for
``u_scorer_0`` to ``u_scorer_3``.

Current density in the partition, from 153,111 VDD and 154,085 VSS pieces,
all found in the run's DEF:

::

    layer           limit  70% of it      worst   ratio at 1.25x  where
    Metal1          1.000      0.700     0.1442   0.206    0.258  VDD (128.65, 253.26) mA/um
    Via1            0.400      0.280     0.0093   0.033    0.042  VDD (64.38, 238.14) mA/cut
    Metal4          2.000      1.400     0.0064   0.005    0.006  VSS (860.08, 601.93) mA/um
    Metal5          2.000      1.400     0.0054   0.004    0.005  VDD (593.58, 566.65) mA/um
    TopVia1         1.400      0.980     0.0233   0.024    0.030  VDD (64.38, 238.14) mA/cut
    TopMetal1      15.000     10.500     0.0000   0.000    0.000  VDD (1576.38, 652.34) mA/um

Via2 to Via4 read as Via1.  TopMetal1 carries no current here because every
TopMetal1 strap is a pin that the run feeds.  The current through the TopVia1
cuts adds up to 20.2 mA, which matches the run's 24.2 mW at 1.2 V.  The
solver's file also holds pieces inside the cells' own supply pins, some of
them diagonal, so the check reads the cells' pin shapes from the cell LEF as
well.  Such a piece gets the narrowest shape at its two ends.

Seen to fail
------------

``make check-cases`` writes the bad inputs with
``tests/cases/checks/make_inputs.py`` and expects each check to fail on them
and to pass on the good ones.  It needs the partition's sign-off run, or
stand-ins named on the command line (``CASE_RUN``, ``CASE_RUN_DEF``,
``SCORER_SIGNOFF``, ``TOP_SIGNOFF``).  In C1 it was run with the stand-ins
above, and again in C6 on the partition's sign-off run and the top's
``--only`` run, where every case failed for the reason it was made for.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - partition fill
     - a partition-sized GDS with 20% stripes on every owned layer
     - fails AFil.g, AFil.g2, M1.j to M5.j, M1Fil.h to M5Fil.h and TM1.c (20%
       against 35% and 25%); the same file at 45% passes
   * - decap and spares
     - the placed partition DEF, which has neither
     - fails (0.00% decap, no spare cells)
   * - decap and spares
     - that DEF with decap and 26 spare groups on a 200 um grid, less the group
       nearest the first flop
     - fails (flop 193.3 um from a group); with every group, 3.11% decap, 2.15%
       spares and 126.8 um at most, it passes
   * - current density
     - the partition's sign-off currents (C6) multiplied by 40
     - fails (Via1 to Via4 at 1.33 times 70% of their limit, Metal1 higher);
       the currents as they are pass
   * - flat timing
     - the functional SDC at 4 ns (``tests/cases/checks/flat_tight_func.sdc``)
     - fails with -2.776 ns of setup slack on the C4 data, where 7.272 ns
       gives +0.496 ns

The checks were also seen to fail on missing inputs: current density on a
sign-off run without ``ir/`` files, decap and spares on the top before its
final DEF existed, and flat timing before the top's sign-off files existed.

Still to run
------------

The top's GDS is not checked here, since its density is judged by the
command.  Each open figure stands in signoff/pending.  The checks of C8 ran
on the whole runs of R2 (layout T13), not on T14, whose ECO routed a few
nets again.

Run times: decap and spares under 2 s a level, current density about a
minute on the partition's 307,000 pieces, ``check-cases`` 3 minutes, partition fill
1.5 minutes on the routed partition's GDS, the floorplan checks 2 s each,
and flat timing about 22 s a session on the routed levels (six sessions, two
at a time, 70 s in all).

Flat timing of T9 (C7)
----------------------

C7 ran ``make check-flat-timing TOP_SIGNOFF=build/signoff_top_t9`` on the
netlist and parasitics of T9's partial sign-off run, with the partition's
whole run P7, after the partition's scan pins got 75% of the period outside in
scan shift and the check took each port's share from the partition's
configuration.  Paths of the copies meet (setup +0.742 ns at the slow corner),
and every scan pin is within its budget (at most 65.8% on the top's side).  One
port still misses: ``u_scorer_2/score_gain[1]`` takes 61.5% of the period on
the top's side in func and bist, against 60%.

Checks of the clean build (C8)
------------------------------

C8 is ``make checks`` as ``make signoff`` ran it in run R2, from a clean
checkout, on the whole sign-off runs of the partition (SIGNOFF PASS) and of
the top's layout T13.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing
     - FAIL: setup and hold meet (+0.742 and +0.175 ns on the copies'
       paths, +0.157 and +0.138 ns on the top's own, func slow), but
       ``u_scorer_2/score_gain[1]`` takes 61.9% and
       ``u_scorer_0/score_cost[4]`` 60.4% of the period on the top's side,
       against 60%
     - 57 s
   * - current density
     - PASS at both levels; the top's worst is Metal1 at 0.476 of 70% of its
       limit (0.595 at 1.25 times the power), near the south-west VSS tap
     - 1,496 s
   * - decap and spares
     - PASS; the top has 495 spare cells in 99 groups, 2.14% of 23,124
       instances, its farthest flop 119.6 um from a group
     - 6 s
   * - partition fill
     - PASS on every layer the partition owns
     - 87 s
   * - floorplans
     - PASS at both levels
     - 14 s
   * - scan shift
     - FAIL in R2: the tracer stopped at each partition chain's scan-out AND
       gate.  With the tracer fixed, the same netlists pass: 4,093 bits
       through the partition's 4 chains and 7,380 through the top's 4 chains
       and the 16 partition ports, no mismatch
     - 2 s (5 s after the fix)
   * - reset X check
     - PASS on the RTL and the netlists of both levels, seeds 1 to 3
     - 23 s

The current density check took 25 minutes at the top, where the solver's
files hold 1.95 million pieces.


Checks of the release build (C9)
--------------------------------

C9 is ``make checks`` on the layouts of R3, the clean checkout of commit
24167f6 that ``make signoff`` built and signed off.  Its first pass, inside
``make signoff``, failed on the top's floorplan check alone: R3's clock tree
uses pairs of inverters, and the check stopped at the first inverter and took
its output for the chains' clock::

    FAIL chain 16 is clocked by ['clk', 'clkbuf_6_0_0_clk/Y', ...], not clk

The check now follows the tree through inverters and counts their parity.  It
fails on a copy of R3's DEF in which one chain flop takes its clock from the
tree's first inverter (``chain 16 is clocked by ['clk', 'clk inverted']``).
C9 is the whole ``make checks`` run again at commit f5ebc3e on the same
build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing
     - PASS: +0.742 and +0.175 ns on the copies' paths (func slow); every
       port within its budget at both corners, worst 53.7% on the top's side
       at the slow corner (``u_scorer_2/cand_dy[3]``), 67.3% in scan shift
     - 58 s
   * - current density
     - PASS at both levels; the top's worst is Metal1 at 0.395 of 70% of its
       limit (0.493 at 1.25 times the power), the partition's Metal1 at 0.206
     - 1,171 s
   * - decap and spares
     - PASS; the top's decap is 77.36% of its cell area, and 455 spare cells
       in 91 groups are 2.04% of 22,275 instances, the farthest flop 112.9 um
       from a group
     - 3 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.60%, Metal3 38.52%)
     - 47 s
   * - floorplans
     - PASS at both levels; the top's chains are 1,529, 1,529, 1,528 and 338
       flops on ``clk`` and ``ring_clk``
     - 9 s
   * - scan shift
     - PASS: 4,093 bits through the partition's 4 chains and 7,376 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 3 s
   * - reset X check
     - PASS on the RTL and the netlists of both levels
     - 8 s

``make reports`` on R3 and C9 wrote the excerpts in runs/reports_r3: slack of
every mode at the slow and fast corners with the worst paths, static drop on
each rail, and current density on every layer.


Flat timing against the top's own references, and hand-off SDCs by corner (C10)
-------------------------------------------------------------------------------

C10 ran on a copy of R3's build, whose layouts and views stayed byte for byte
as they were: the SHA-256 of every stage's database, DEF, netlist, GDS, SPEF,
Liberty, LEF and stamp was the same before and after, and the hand-off
manifest gives R3's digests for every file but the SDCs.  The flat check ran
at commit 1a7d893 and ``make handoff HANDOFF_RUN=R3`` at commit 8fe9221.

At the fast corner flat timing read -0.048 ns of hold in func from
``scan_in[18]`` to ``u_window_loader.u_response_buffer.g_entry[20].word[23]``,
where the top's sign-off run reads +0.116 ns on that path and +0.076 ns at
its worst.  The top's run times each copy by its Liberty view, so
``at_mean_arrival`` takes the mean over the top's own 4,586 ``clk``
registers and references ``g_partition[0].u_score_foot.q[21]`` at 1.669 ns
(its timing folder's constraints and figures).  In the flat session the same
procedure of the sign-off command took every register of the flat design, 16,100 of them inside the
copies, which are clocked up to 0.33 ns earlier at the fast corner.  It chose
``u_scorer_2/u_reference.gen_row[7].current_value[42]``, at 1.422 ns, so
every budget that counts from the mean arrival started 0.25 ns early:

::

       0.000    1.422 ^ u_scorer_2/u_reference.gen_row[7].current_value[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.000    1.422 v input external delay
               -0.048   slack (VIOLATED)

The flat session now replaces that ``at_mean_arrival`` once the SDC has
sourced it, and picks the register nearest the mean of the top's own
registers at its one corner, with macros and clock gates left out as the top's
run leaves them out.  It prints the reference, which is 3.843 and 1.670 ns
for ``clk`` and 1.010 and 0.446 ns for ``ring_clk`` at the slow and fast
corners, against the top run's 3.842, 1.669, 1.009 and 0.445 ns.  The
``scan_in[18]`` path now reads +0.116 ns, as in the top's run.  The check
also judges every path of the flat design, no longer those of the copies
alone, and fails on any line of ``check_setup`` (unconstrained endpoints,
unclocked registers, loops).  Each copy's mean arrival for its port budgets
now leaves out the copy's two banks too, as the partition's own run does.

Slack of the flat design (``make check-flat-timing``, build/checks/flat_timing,
in ns).  The copies' paths start or end in a copy, and the top's own paths do
neither.  ``bist`` reads as ``func``, and no ``check_setup`` line was found in
any session.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Before, setup / hold
     - Copies' paths, setup / hold
     - Top's own, setup / hold
     - Top's sign-off run (R3)
   * - func and bist, slow
     - +0.112 / +0.175
     - +0.742 / +0.175
     - +0.112 / +0.263
     - +0.112 / +0.264
   * - func and bist, fast
     - +1.420 / -0.048
     - +4.471 / +0.048
     - +1.420 / +0.076
     - +1.420 / +0.076
   * - scan_shift, slow
     - +8.526 / +0.175
     - +12.206 / +0.175
     - +8.526 / +0.263
     - +8.525 / +0.264
   * - scan_shift, fast
     - +14.420 / -0.048
     - +14.375 / +0.048
     - +15.004 / +0.076
     - +14.345 / +0.076

"Before" is the same check with the old resolution, on the same data
(build/c10_before), over the whole flat design.  The top's own paths match
its sign-off run to within a picosecond, except in scan shift at the fast corner,
where the run's worst setup path (+14.345 ns, ``scan_in[14]`` to
``u_scorer_3/scan_in[2]``) ends at a partition pin and reads +14.375 ns flat
as a path of the copies.  The worst paths of the flat design:

::

    setup, func slow   +0.112  u_window_loader.ref_req_addr[22]$_DFFE_PN0P_/Q -> ref_req_addr[22]
    hold, slow         +0.175  u_scorer_1/u_bist.bist_addr[0]$_DFF_PN0_/Q -> u_scorer_1/u_bank_1.u_macro/A_BIST_ADDR[0]
    hold, fast         +0.048  u_scorer_2/u_bist.bist_write$_DFF_PN0_/Q -> u_scorer_2/u_bank_1.u_macro/A_BIST_WEN
    top's own hold     +0.076  g_partition[0].u_score_arm.q[46]$_DFF_PN0_/Q
                                   -> u_window_loader.u_response_buffer.g_entry[6].word[52]$_DFF_P_/SCD

Nothing misses, so no path is listed as a miss.  The fast hold of +0.048 ns is
the partition's own (its run reads +0.048302 ns).

The partition port budgets, worst pin of the four copies, before and after.
The limit is 60% of the period on the top's side and 40% on the partition's,
and 75% and 25% for the scan pins in scan shift.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Inputs, top's side
     - Outputs, top's side
     - Partition's side, in / out
   * - func and bist, slow
     - 53.7% / 53.7% (``u_scorer_2/cand_dy[3]``)
     - 53.2% / 53.2% (``u_scorer_1/score_cost[0]``)
     - 22.2% / 30.3%, unchanged
   * - func and bist, fast
     - 21.4% / 23.9% (``u_scorer_3/scan_in[3]``)
     - 22.4% / 22.4%
     - 9.7% / 10.6%, unchanged
   * - scan_shift, slow
     - 65.6% / 66.3% (``u_scorer_3/scan_in[3]``)
     - 67.3% / 66.6% (``u_scorer_0/scan_out[2]``)
     - 3.3% / 3.8%, unchanged
   * - scan_shift, fast
     - 62.1% / 62.5%
     - 63.0% / 62.6%
     - 1.6% / 1.4%, unchanged

The scan pins follow the top's scan ports, whose delays now count from the
later reference: inputs take up to 2.5 points more of the period on the top's
side and outputs up to 0.7 less.  27 partition pins have no timed path in any
mode and are not judged, as in C4.  The six sessions took 82 s, two at a time.

The hand-off SDCs had fixed the budgets to the slow corner's tree: each mode's
file named the register nearest the slow corner's mean.  ``make handoff`` now
writes each mode at each corner in a session of its own (18 files for the two
levels) and reads each back into the open timer with the hand-off netlist,
SPEF and Liberty of its corner.  All 18 read without a message, and every
reference lay within 2 ps of its clock's mean (build/handoff/latencies.txt):

::

    latency motion_estimator_func_slow.sdc clk u_window_loader.u_response_buffer.g_entry[7].word[54]$_DFF_P_/CLK 3.8301 mean 3.8299 of 4586 registers +0.0002
    latency motion_estimator_func_typ.sdc clk u_top_bist.u_field_bist.issuing$_DFFE_PN0P_/CLK 2.3872 mean 2.3872 of 4586 registers -0.0000
    latency motion_estimator_func_fast.sdc clk u_window_loader.field_row_base[13]$_DFFE_PN0P_/CLK 1.5846 mean 1.5846 of 4586 registers -0.0000
    latency motion_estimator_bist_slow.sdc ring_clk u_ring_slave.ref_base[23]$_DFFE_PN0P_/CLK 0.9922 mean 0.9942 of 338 registers -0.0020
    latency candidate_scorer_func_fast.sdc clk u_best.best_gain[1]$_DFFE_PN0P_/CLK 0.8087 mean 0.8087 of 4023 registers -0.0000

The slow files are byte for byte R3's.  The means with the hand-off views lie
below the sign-off run's (3.842, 2.448 and 1.669 ns for ``clk``), by 12 ps
at the slow corner and 85 ps at the fast one, because the hand-off SPEF and
Liberty come from the layout flow's own extraction.  Sessions of the layout
tool with the same libraries, one on each extraction, gave the same gaps
(3.830 against 3.843, 2.387 against 2.449 and 1.585 against 1.670 ns).  The
whole ``make handoff`` took 2 min 44 s.

``make handoff`` at this commit would have remade both GDS files, since commit
0dba6d0 changed the GDS scripts that their stamps hash.  To keep R3's
layouts, it ran with ``SCORER_FINAL_TARGET=build/scorer/final.odb`` and
``TOP_FINAL_TARGET=build/top/final.def``, and copied R3's GDS.

Both checks were seen to fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat timing
     - ``tests/cases/checks/flat_tight_func.sdc`` (func at 4 ns), as
       ``make check-cases`` runs it
     - fails with -3.160 ns of setup slack at the slow corner on a path of
       the top's own (``ref_req_addr[22]``), which the check did not judge
       before; the copies' paths read -2.530 ns
   * - flat timing
     - an SDC that creates ``clk`` alone (build/c10_cases/clk_only.sdc)
     - fails on ``check_setup`` (338 unclocked register pins of the ring),
       although every path it timed met (+0.733 ns of setup at the slow
       corner)
   * - hand-off SDC
     - ``motion_estimator_func_slow.sdc`` read with the fast corner's views
     - fails: the ``clk`` reference lies 17.7 ps after the fast mean, over 5 ps
   * - hand-off SDC
     - ``motion_estimator_func_fast.sdc`` with one more line, which names a
       port ``pix_dta[0]``
     - fails on the timer's warning that the port is not found

The two inputs in build/c10_cases were made by hand for C10 and are not
committed.  The summary line of each flat session keeps the form that the
checklist reads, with the top's own paths where the whole design's slack
stood before, and the whole design's slack follows on the next line.  A trial
checklist on C10 read every row, but its limit text still says that the
top's own paths are left to the top's run, and doc/checklist.rst was not
written again.

Not run in C10: the other checks of ``make checks`` and the whole of
``make check-cases``, since neither their scripts nor their inputs changed,
so C9 stands for them.  The paragraph of How the checks measure that leaves
the top's own paths to the top's run no longer holds.


Checks of the release 1.1 build (C11)
-------------------------------------

C11 is ``make checks`` inside ``make signoff`` on the layouts of R5, the clean
checkout of commit 56b0e23, with the bench-run template and the BIST fault
cases that release 1.1 added.  Every check passed on its first pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing
     - PASS: every path of the flat design in func, bist and scan_shift at
       both corners; func at the slow corner +0.742 / +0.175 ns of setup /
       hold on the copies' paths and +0.083 / +0.254 ns with the top's own,
       at the fast corner +4.471 / +0.048 and +1.438 / +0.092 ns.  Every port
       within its budget, worst 54.5% on the top's side at the slow corner
       (``u_scorer_0/score_dy[1]``), 68.0% in scan shift
       (``u_scorer_0/scan_out[2]``)
     - 36 s
   * - current density
     - PASS at both levels; the top's worst is Metal1 at 0.382 of 70% of its
       limit (0.478 at 1.25 times the power), the partition's Metal1 at 0.206
     - 784 s
   * - decap and spares
     - PASS; the top's decap is 77.55% of its cell area, and 490 spare cells
       in 98 groups are 2.25% of 21,816 instances, the farthest flop 112.7 um
       from a group; the partition's as in C9
     - 4 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.60%, Metal3 38.52%)
     - 47 s
   * - floorplans
     - PASS at both levels; the top's chains are 1,529, 1,529, 1,528 and 338
       flops on ``clk`` and ``ring_clk``
     - 8 s
   * - scan shift
     - PASS: 4,093 bits through the partition's 4 chains and 7,376 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 4 s
   * - reset X check
     - PASS on the RTL and the netlists of both levels
     - 9 s
   * - BIST fault runs on the final netlists
     - PASS: a coupling fault in the current field row's SRAM (site 3) sets
       ``BIST_RESULT`` 0x08 at the top, a transition fault in partition 2's
       bank 1 (site 9) sets 0x40 at the partition, each with the failed bit
       of ``STATUS`` (0x18); the fault-free runs before and after read
       ``STATUS`` 0x08 and ``BIST_RESULT`` 0
     - 4 s

The func slow setup with the top's own paths reads +0.083 ns flat, 3 ps
under the top's sign-off run (+0.086 ns), and the fast hold +0.092 ns, as in
that run.  ``make check-cases`` was not run on R5.

Checks of release 1.2 (C12)
---------------------------

C12 is ``make checks`` inside ``make signoff`` on the layouts of R6, ECO 1 on
release 1.1, from a clean checkout of commit 6159dfa.  The checks take the
ECO's final layouts, its sign-off runs and netlists, and the patched copy's
reset X bench and BIST fault bench.  The spare check counts only the spares
that the ECO left free, from each level's patch record.  Every check passed
on its first pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing
     - PASS with C11's figures: func at the slow corner +0.742 / +0.175 ns of
       setup / hold on the copies' paths and +0.083 / +0.254 ns with the
       top's own, at the fast corner +4.471 / +0.048 and +1.438 / +0.092 ns.
       Worst port 54.5% on the top's side at the slow corner
       (``u_scorer_0/score_dy[1]``), 68.0% in scan shift
       (``u_scorer_0/scan_out[2]``)
     - 43 s
   * - current density
     - PASS at both levels; Metal1 at 0.382 of 70% of its limit at the top
       and 0.206 in the partition, as in C11
     - 720 s
   * - decap and spares
     - PASS; the partition keeps 527 free spares (2.17%, one in use), the
       farthest flop 126.8 um from a group; the top keeps 487 (2.23%, three
       in use), the farthest flop 110.2 um from a group, against 112.7 um in
       C11, since group 48's centre moved with the cells it gave
     - 4 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.61%, Metal3 38.52%)
     - 48 s
   * - floorplans
     - PASS at both levels, with C11's chains
     - 7 s
   * - scan shift
     - PASS: 4,093 bits through the partition's 4 chains and 7,376 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 4 s
   * - reset X check
     - PASS on the patched RTL and the changed netlists of both levels, with
       the patched bench that reads ``ID`` as 0x4D450002
     - 8 s
   * - BIST fault runs on the final netlists
     - PASS, as in C11: ``BIST_RESULT`` 0x08 at the top and 0x40 at the
       partition with the fault, 0 without
     - 4 s

``make check-cases`` then ran on R6's build (1 min 19 s), which now builds
the placed DEF that it reads, and every case passed or failed as made.
``make top-route-congestion`` ran there too and fails, as it must, on the
route stage's overflow that signoff/pending lists (11 tracks in the arms, as
in R4 and R5), since ECO 1 keeps release 1.1's route.

Checks of both products in R7 (C13, C14)
----------------------------------------

R7 is ``make signoff`` from a clean checkout of commit 0ecace2, which runs
``make checks`` once for each product.  C13 judged release 1.2 (ECO 1
rebuilt on release 1.1's rebuilt layouts, both GDS files equal to R6's) and
gave C12's figures on every check, in the same times within a few seconds.
C14 judged the 150 MHz grade on its own layouts, sign-off runs and netlists,
with the grade's copy of the reset X bench and BIST fault bench at 6.667 ns,
and the spare check asking every top group for all eight types.  Every check
of both passed on its first pass.

.. list-table::
   :header-rows: 1

   * - Check
     - C14, the 150 MHz grade
     - Time
   * - flat timing
     - PASS: func at the slow corner +0.467 / +0.136 ns of setup / hold on
       the copies' paths and +0.089 / +0.181 ns with the top's own, at the
       fast corner +4.010 / +0.038 and +1.273 / +0.024 ns.  Worst port 48.3%
       on the top's side at the slow corner (``u_scorer_3/scan_in[2]``, in
       functional use), 66.7% in scan shift (``u_scorer_0/scan_out[2]``)
     - 31 s
   * - current density
     - PASS at both levels; Metal1 at 0.389 of 70% of its limit at the top
       and 0.220 in the partition
     - 534 s
   * - decap and spares
     - PASS; the partition 3.20% decap and 540 free spares (2.21%), the
       farthest flop 125.7 um from a group; the top 76.40% decap and 648
       spares in 81 groups (2.87%), each group with all eight types, the
       farthest flop 134.6 um from a group
     - 2 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.45%, Metal3 38.51%)
     - 31 s
   * - floorplans
     - PASS at both levels: the partition 55.5% utilized on release 1.2's
       core, arms of 260.16 um, channels of 29.82 um, four chains in the
       partition and 16 plus four at the top
     - 5 s
   * - scan shift
     - PASS: 4,093 bits through the partition's 4 chains and 7,575 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 3 s
   * - reset X check
     - PASS on the grade's RTL and final netlists of both levels, at
       6.667 ns
     - 6 s
   * - BIST fault runs on the final netlists
     - PASS at 6.667 ns: ``BIST_RESULT`` 0x08 at the top and 0x40 at the
       partition with the fault, 0 without
     - 2 s

Checks of the three products in R8 (C15, C16, C17)
--------------------------------------------------

R8 is ``make signoff`` from a clean checkout of commit d39b2a4, which runs
``make checks`` once for each product.  C15 judged release 1.2 and C16 the
150 MHz grade on layouts equal to R6's and R7's, and each gave the figures of
C13 and C14.  C17 judged the four-column derivative on its own layouts,
sign-off runs and netlists, with the derivative's reset X bench at
``BENCH_COLUMNS=4``, the spare check asking every top group for all eight
types, and the floorplan checks holding the derivative's settings (the top's
ratio range of 1.8 to 2.2).  Every check of the three passed.

.. list-table::
   :header-rows: 1

   * - Check
     - C17, the four-column derivative
     - Time
   * - flat timing
     - PASS: func at the slow corner +0.584 / +0.144 ns of setup / hold on
       the copies' paths and +0.256 / +0.177 ns with the top's own, at the
       fast corner +4.388 / +0.040 and +1.461 / +0.011 ns.  Worst port 53.0%
       on the top's side at the slow corner (``u_scorer_2/score_cost[4]``),
       66.6% in scan shift (``u_scorer_3/scan_in[0]``)
     - 31 s
   * - current density
     - PASS at both levels; Metal1 at 0.522 of 70% of its limit at the top
       and 0.191 in the partition
     - 494 s
   * - decap and spares
     - PASS; the partition 3.20% decap and 462 free spares (2.24%), the
       farthest flop 131.2 um from a group; the top 74.85% decap and 608
       spares in 76 groups (2.85%), each group with all eight types, the
       farthest flop 134.3 um from a group
     - 3 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.88%, Metal3 38.60%)
     - 35 s
   * - floorplans
     - PASS at both levels: the partition 55.8% utilized on its core of
       1,609.44 x 646.38 um, the top 2.08:1 with arms of 260.16 um,
       channels of 29.82 um and a strip of 453.6 um, four chains in the
       partition and 16 plus four at the top
     - 6 s
   * - scan shift
     - PASS: 3,747 bits through the partition's 4 chains and 7,342 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 4 s
   * - reset X check
     - PASS on the derivative's RTL and final netlists of both levels, at 4
       columns
     - 7 s
   * - BIST fault runs on the final netlists
     - PASS: the injected fault shows in ``BIST_RESULT`` at both levels, and
       not without it
     - 3 s

Before R8, the same checks on the working build (CC1, on CS3's and CS4's
layouts, which R8 equals) had failed the partition's floorplan on a core
taken from the rows' extent; runs/col4.rst gives the fix.

Checks of the four products in R13 (C18 to C21)
-----------------------------------------------

R13 is ``make signoff`` from a clean checkout of commit 48374f1, which runs
``make checks`` once for each product.  C18 judged release 1.2, C19 the
150 MHz grade and C20 the four-column derivative, on layouts equal to R6's,
R7's and R8's; each gave the figures of C15, C16 and C17 (the grade's worst
port 48.3% in ``func`` and 66.7% in scan shift, the derivative's 53.0% and
66.6%, the same decap and spare counts and scan bits).  C21 judged the
low-power part on its own layouts, sign-off runs and netlists: the part's
RTL with its reset X bench, its configurations' limits and partition pin
budgets, the spare check asking every top group for all eight types, and
the floorplan checks holding release 1.2's settings.  Every check of the
four passed.

.. list-table::
   :header-rows: 1

   * - Check
     - C21, the low-power part
     - Time
   * - flat timing
     - PASS: func at the slow corner +0.235 / +0.147 ns of setup / hold on
       the copies' paths and +0.151 / +0.228 ns with the top's own, at the
       fast corner +4.280 / +0.046 and +1.427 / +0.043 ns.  Worst port
       54.6% on the top's side at the slow corner
       (``u_scorer_2/score_cost[13]``), 67.3% in scan shift
       (``u_scorer_3/scan_in[2]``)
     - 59 s
   * - current density
     - PASS at both levels; Metal1 at 0.479 of 70% of its limit at the top
       and 0.224 in the partition
     - 1,198 s
   * - decap and spares
     - PASS; the partition 3.22% decap and 528 free spares (2.26%), the
       farthest flop 130.1 um from a group; the top 76.07% decap and 640
       spares in 80 groups (2.92%), each group with all eight types, the
       farthest flop 134.3 um from a group
     - 6 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.98%, Metal3 39.08%)
     - 85 s
   * - floorplans
     - PASS at both levels: the partition 54.6% utilized on its core of
       1,747.68 x 657.72 um, the top's die 4,076.16 x 1,878.66 um (2.17:1)
       with arms of 260.16 um, channels of 29.82 um and a strip of 480.06
       um, four chains in the partition and 16 plus four at the top
     - 14 s
   * - scan shift
     - PASS: 4,093 bits through the partition's 4 chains and 7,382 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 6 s
   * - reset X check
     - PASS on the part's RTL and final netlists of both levels
     - 12 s
   * - BIST fault runs on the final netlists
     - PASS: ``BIST_RESULT`` 0x08 at the top and 0x40 at the partition with
       the fault, 0 without it and after the faults are cleared
     - 6 s

Checks of the QHD part in R14 (C22)
-----------------------------------

``make signoff`` ran the project's checks on the part after both sign-offs
(build/qhd/checks), on release 2.0's partition and the part's top.

.. list-table::
   :header-rows: 1

   * - Check
     - C22, the QHD part
     - Time
   * - flat timing
     - PASS: func at the slow corner +0.467 / +0.136 ns of setup / hold on
       the copies' paths and +0.124 / +0.212 ns with the top's own, at the
       fast corner +4.010 / +0.038 and +1.291 / +0.027 ns.  Worst port
       46.2% on the top's side at the slow corner
       (``u_scorer_3/scan_in[2]``), 66.0% in scan shift (the same pin)
     - 53 s
   * - current density
     - PASS at both levels; Metal1 at 0.591 of 70% of its limit at the top
       and 0.220 in the partition
     - 1,037 s
   * - decap and spares
     - PASS; the partition 3.20% decap and 540 free spares (2.21%), the
       farthest flop 125.7 um from a group; the top 74.94% decap and 672
       spares in 84 groups (2.81%), each group with all eight types, the
       farthest flop 149.8 um from a group against 150 um
     - 7 s
   * - partition fill
     - PASS on every layer the partition owns (Metal2 37.45%, Metal3 38.51%)
     - 102 s
   * - floorplans
     - PASS at both levels: the partition 55.5% utilized on its core of
       1,747.68 x 657.72 um, the top's die 4,076.16 x 1,878.66 um (2.17:1)
       with arms of 260.16 um, channels of 29.82 um and a strip of 480.06
       um; each field row's 32 capture registers within 39.7 and 35.9 um of
       their pins
     - 18 s
   * - scan shift
     - PASS: 4,093 bits through the partition's 4 chains and 7,780 through
       the top's 4 chains and the 16 partition ports, no mismatch
     - 8 s
   * - reset X check
     - PASS on the part's RTL and final netlists of both levels, with ``+qhd``
     - 17 s
   * - BIST fault runs on the final netlists
     - PASS: ``BIST_RESULT`` 0x08 at the top (a coupling fault at word 330
       of the current field row) and 0x40 at the partition with the fault,
       0 without it and after the faults are cleared
     - 9 s
