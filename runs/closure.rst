Closure of the top: views, port budgets, congestion, repeatability (T15 to T21)
===============================================================================

T14 left the top at SIGNOFF OPEN with two partition pins over their 60% budget
in flat timing, global-route overflow at the route stage, and timing views of
the partition that came from one nominal SPEF.  The runs below took each of
these in turn.  T15 to T21 are layouts of the top in the main build, timed by
``signoff run ... --only parasitics,slack`` and the project's flat timing
(``make check-flat-timing`` on those parasitics) unless noted.  The clean
rebuild from a checkout that closes this work is R3 (runs.rst).

Timing views and parasitics of each corner
------------------------------------------

Sign-off extracts the routed layout once and times the slow corner with the
capacitance at 1.12 of the extraction and the fast corner at 0.88, with the
resistance as extracted.  We read this off the ``*C_UNIT`` lines of its
corner SPEFs (run P8).  The partition's Liberty for all three corners had come
from the route stage's nominal SPEF.  Now scripts/spef_corner.py writes a copy
of the extraction for each corner with the same scaling, and each view is
written from its own copy in a session of its own.  The top's views, the
top's ECO and its final report read the same copies.  Flat timing already
read sign-off's own corner SPEFs of both levels and is unchanged.

The partition's clock-to-output of ``score_gain[1]`` at the smallest load
went from 2.515 to 2.598 ns in the slow view and from 1.061 to 1.030 ns in the
fast one.  The top's slack at the partition pins on the T21 layout, with the
old views and with the new (``make interface-slack``, functional mode, setup
at the slow corner and hold at the fast one, in ns):

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - ``u_scorer_0``
     - +1.277 / +1.286
     - +2.368 / +2.294
     - +0.276 / +0.293
     - +0.455 / +0.432
   * - ``u_scorer_1``
     - +0.889 / +0.899
     - +2.258 / +2.110
     - +0.409 / +0.427
     - +0.750 / +0.706
   * - ``u_scorer_2``
     - +0.738 / +0.749
     - +2.885 / +2.802
     - +0.358 / +0.376
     - +0.514 / +0.489
   * - ``u_scorer_3``
     - +0.621 / +0.631
     - +2.603 / +2.513
     - +0.498 / +0.473
     - +0.797 / +0.753

The outputs lose up to 0.148 ns of setup slack and 0.045 ns of hold slack,
the direction in which the single nominal view had flattered them.  With the
corner copies in the ECO, the flow's view of the long top-side wires moved
too.  On the same routed database the ECO's starting setup slack at the slow
corner went from +0.104 ns (T16, nominal) to -0.079 ns (T17), and the ECO
then repaired to the corner figures.  Sign-off read +0.054 ns for T16 and
+0.195 ns for T17.

Port budgets on the top's side
------------------------------

In R2 (layout T13) ``u_scorer_2/score_gain[1]`` took 61.9% and
``u_scorer_0/score_cost[4]`` 60.4% of the period on the top's side.  With the
partitions as timing views, the top's flow saw only whole paths, so the top's
side of a pin could take whatever the partition left of the period, and
nothing held it to its share.  The placer then put the score registers of the
far partitions where the wirelength was least, between the pins and the
winner select.  In T14 the arm registers of ``u_scorer_2`` lay at a median of
x = 1,965 um, 2.4 mm along the strip from their pins at x = 260 um.

We first held the pin registers in regions beside the pins (100 x 284 um a
partition).  The placed timing fell from +0.506 to -0.369 ns, because the
foot registers were then left midway and the winner select behind them missed,
and the arms overflowed by 22 tracks at placement, so this was dropped.  A
single region for all score foot registers at the middle of the strip drew
the winner select together but left 32 to 54 tracks of overflow there, and
was dropped too.

The fix that stayed gives the flow the budget itself.  flow/top_budgets.tcl
times the top's side of every partition data pin as a path of its own, held
to 60% of the period less a margin, during every setup repair (placement,
clock tree, route stage and ECO), and takes the budgets off again before each
hold repair, because such a path also cuts the pin's hold paths.  Sign-off
and flat timing time the whole paths as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst input (top side)
     - Worst output (top side)
   * - R2 (T13)
     - none
     - 57.1%, ``u_scorer_2/cand_dx[1]``
     - 61.9%, ``u_scorer_2/score_gain[1]``
   * - T15
     - budgets at placement only, 0.4 ns margin
     - 53.0%, ``u_scorer_2/cand_dx[0]``
     - 77.6%, ``u_scorer_2/score_cost[4]``
   * - T16
     - budgets in every setup repair
     - 60.2%, ``u_scorer_2/cand_dx[3]``
     - 55.2%, ``u_scorer_0/score_cost[3]``
   * - T17
     - T16 with the corner parasitics in the ECO
     - 60.2%, ``u_scorer_2/cand_dx[3]``
     - 48.7%, ``u_scorer_2/score_cost[3]``
   * - T18
     - inputs with a 0.9 ns margin
     - 53.7%, ``u_scorer_2/cand_dy[3]``
     - 53.2%, ``u_scorer_1/score_cost[0]``

In T15 one arm register of ``u_scorer_2``, ``q[38]``, had been drawn into the
east arm beside ``u_scorer_3`` together with its foot register and the
comparators of the winner select, 4.5 mm from its pin.  Its path shows the
wire behind six weak buffers:

::

    u_scorer_2/score_cost[4]$_DFFE_PN0P_/CLK                   3.679
    rebuffer9555/X (sg13g2_buf_2)          slew 1.026           7.342
    rebuffer10602/X (sg13g2_buf_2)         slew 0.797           9.519
    g_partition[2].u_score_arm.q[38]$_DFF_PN0_/D                9.658
    slack (MET)                                                 0.634

The whole path met, so no repair touched it.  With the budget in the later
repairs it did not recur.  The inputs that stayed near 60% in T16 and T17 have
a second cause.  The partitions' registers are clocked 0.25 to 0.70 ns before
the mean of the top's (flat timing of T16), which the flat check counts
against the top's side of an input and in favour of an output, while the
budgets ignore clock latency.  In T16 ``g_partition[2].u_candidate_pin.q[12]``,
an ``sg13g2_sdfrbpq_1``, drove 0.186 pF with a 1.17 ns slew.  Inputs now keep
a margin of 0.9 ns and outputs 0.4 ns (flow/top_settings.tcl), and in T18
repair sized and buffered those drivers.

T18 meets every budget at both corners in every mode (flat timing, slow and
fast): 53.7% at the slow corner and 22.4% at the fast one in func and bist,
and 67.3% of the 75% in scan shift.  Sign-off read +0.112 ns setup and
+0.076 ns hold for T18.

Global-route overflow at the route stage
----------------------------------------

The route stage routes globally twice, after the spare cells and port diodes
and again after repair, with the top's own derates (Metal2 0.65, Metal3 0.3,
Metal4 and Metal5 0.05).  Every edge over its derated capacity still had free
tracks, and every detailed route was clean.  The overflow sits in single
gcells: at the two corners where the strip meets the arms beside the lower
partitions (x = 223 to 266 um and 3,808 to 3,830 um, y = 460 to 540 um), along
the partitions' pin columns, in the halo at the bottom corner of
``u_scorer_1``, and over the field-row BIST's write data in the strip.  It is
on Metal2 (vertical) and Metal3 (horizontal), while Metal4 and Metal5 stay
under 25% used.  Some of the arm gcells have a vertical capacity of 11 to 13
tracks against 21 beside them, where the grid's via stacks drop to the rails.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First pass (edges, tracks)
     - After repair: arms, strip
     - Setup at sign-off
   * - T14
     - none
     - 8, 8
     - 8, 4
     - +0.064
   * - T15
     - budgets at placement
     - 14, 14
     - 11, 9
     - +0.107
   * - T15b
     - no diodes at the partition pins
     - 21, 24
     - 11, 4
     - not run
   * - T16
     - budgets in every repair
     - 4, 4
     - 6, 5
     - +0.054
   * - T18
     - input margin 0.9 ns
     - 21, 22
     - 12, 9
     - +0.112
   * - T19
     - T18 with Metal2 at 0.5 and Metal3 at 0.25
     - 0, 0
     - 0, 0
     - -1.191
   * - T20
     - T18 with Metal2 at 0.5
     - 2, 2
     - 0, 5
     - not run

The 973 antenna diodes beside the partition pins (T15b) were our first
suspect, since they stood in one column at each pin column.  The abstract now
carries each pin's gate and diffusion areas and every partition input has its
own diode, so they were removed, but the overflow did not fall.  The clock
tree adds much of it: the placed database of T15 had none in the arms with
the placement derates, and its clock-tree database 5 tracks in the arms and 9
in the strip with the route stage's.  Letting the router run 100 congestion
rounds on T18's clock-tree database, where it had stopped early, changed
nothing (12 edges, against 12).
With less of Metal2 reserved the overflow went (T19), but the repair then
built a chain of 40 buffers on the core reset's route to ``u_scorer_3``:

::

    fail setup/func/slow_1p08V_125C: -1.1909 ns (at least 0),
        u_core_reset.stage2$_DFF_PN0_/Q to u_scorer_3/rst_n

We kept the derates of T18.  The overflow stays in signoff/pending with the
T18 figures, and its cause at the corners is not removed.

Repeatability
-------------

The layout tool runs with 8 threads at both levels (``LAYOUT_THREADS`` and
``TOP_THREADS``), synthesis with 4, each flat-timing session with 1, the fill
with 8 workers, and whole sign-off runs with ``-j 8``.  T21 rebuilt T18's
settings from the floorplan on and gave the same figures in every stage
report (placement summary, both global routes, route, ECO and final reports
compared with diff).  T19 rebuilt in a second build folder, from synthesis,
gave the same figures as T19.  R3, ``make signoff`` from a clean checkout of
commit 24167f6, wrote a top DEF that is byte for byte T21's, and its
sign-off read the same slack as the partial run on T18 (setup +0.112171 ns
against +0.11217, hold +0.076069 against +0.076069) and the same partition
figures as P8 (setup +0.742532 ns, hold +0.048302 ns, 24.198 mW).

Release 1.1 (R4, R5)
--------------------

The fix of ``FRAME_COUNT`` after a ring reset changed two reset connections
in ring_slave.sv, so the top was synthesized and laid out again with T18's
settings; the partition did not change.  R4, ``make signoff`` from a clean
checkout of commit dacde8d, gave SIGNOFF PASS at both levels: the top's setup
slack is +0.086 ns at the slow corner and its hold +0.092 ns at the fast
corner, with 13,066 cells of its own after synthesis (265 more than R3) and
126.6 mW.  The route stage's global route ended at 21 tracks on 16 gcell
edges by the router's count.  Its congestion report, read by
``top_congestion.py``, gives 11 tracks of overflow in the arms (5 gcells
west, 6 east) and 5 in the strip, against 12 and 9 in R3, and the row
stays in signoff/pending.  The
machine was then replaced, so R4's build was lost before its checks and
release had run.

R5 is ``make signoff`` from a clean checkout of commit 56b0e23, whose design
and flow files are dacde8d's.  Both levels' GDS came out byte for byte R4's
(partition sha256 7fdc0959, top 145c5a97, top DEF 9816d2a3), its global
route ended at the same 21 tracks on 16 edges (11 in the arms and 5 in the
strip by the same report), and ``--record`` wrote
runs/signoff.csv with no change.  The layout stages of both levels took
5 min 5 s, the partition's sign-off 9 min 29 s and the top's 34 min 33 s.
R5's split by region comes from ``top_congestion.py`` run by hand on the
final DEF with the route stage's congestion report, since ``make
top-route-congestion`` reads build/top/placed.def, which ``make signoff``
does not write, and so fails in a build made by ``make signoff`` alone.
