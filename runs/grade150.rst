The 150 MHz grade: trial and closure (GP1 to GT11)
====================================================

The grade builds release 1.2's function at 6.667 ns from a copy of release
1.2's sources with the grade's patches (``make grade-source``), with the same
scripts as release 1.1 and the grade's constraints, settings and build
folders (``make grade-TARGET``).  Timing below is at the slow corner with 5%
derates and 0.22 ns of uncertainty, and hold at the fast corner.  "Flow" is
the layout's own extraction, "func" the sign-off mode's constraints timed on
it, and "sign-off" the ``slack`` check of ``signoff run`` on the same layout.
Every run used 8 threads; a top layout from synthesis to filled GDS took 3 to
4 minutes, and the partition 70 s.

Trial at 6.667 ns
-----------------

The partition (GP1) synthesized to 18,208 cells, as in release 1.2, and
placed on release 1.2's core (1,747.68 x 657.72 um, 53.8% expected
utilization) with +0.343 ns of setup and +0.059 ns of hold, the worst a
recovery path from ``test_mode``.  Its SRAM read paths kept +0.64 ns at the
capture registers.  The plan's concern, the pass-1 sums into the divider's
operand stage, did not show among the worst paths, so the partition needed
no change.  Routed (GP2), the flow read +0.469 ns setup and +0.030 ns hold.

The top on release 1.2's RTL (GT1) placed at +0.341 ns in the layout's
constraints and +0.374 ns in func, with 18,701 cells (13,071 without buffers
and ties).  Placement uses ideal clocks, so it could not show the paths that
the tree and the routed wires make long, and we took GT1 through the route:

::

    func slow setup -0.039 fast hold 0.098
    u_winner_select.winner_word[8]/D             10.43   10.46   -0.04 (VIOLATED)
    u_candidate_generator.cand_dx[8]/D           10.17   10.20   -0.03 (VIOLATED)
    ref_req_addr[10] (output)                     2.11    2.13   -0.02 (VIOLATED)

The winner path runs from ``g_partition[0].u_score_foot`` at the foot of the
west arm through the four-way compare to the east end, 5.2 ns of data path.
The candidate path starts at ``u_core_registers.frame_width`` and subtracts
the block position before the clamp, with a 1.1 ns wire at its end.  The
fetch outputs missed because the fetch branch reached its registers at 1.41
to 1.43 ns.  The first two became the RTL patch (the plan's section on the
grade gives both), the third the fetch branch's target.

Closure of the top
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Fetch registers (ns)
     - func setup, flow (ns)
     - Worst end
     - Sign-off slack (ns)
   * - GT1
     - release 1.2's RTL
     - 1.41 to 1.43
     - -0.039
     - ``winner_word``
     -
   * - GT2
     - winner select side stage; period priced at 20% of area; fetch
       target 1.3
     - 1.39 to 1.41
     - -0.031
     - ``u_scorer_2/rst_n``
     -
   * - GT3
     - fetch target 1.25, ECO setup margin 0.15, all spare types
     - 1.26 to 1.27
     - -0.318
     - ``u_scorer_2/rst_n``, behind a 0.67 ns hold cell on the reset's trunk
     -
   * - GT4
     - fetch target 1.28; the ECO takes hold cells off missing paths
     - 1.34 to 1.35
     - +0.026
     - ``u_scorer_3/rst_n``
     -
   * - GT5
     - reset synchronizer held at the middle of the strip; fetch 1.25
     - 1.20 to 1.21
     - -0.070
     - ``cand_dx[1]``
     - +0.007 / +0.060
   * - GT6
     - candidate generator's margins registered; fetch 1.28
     - 1.34 to 1.35
     - +0.082
     - fetch outputs
     - +0.089 / -0.016
   * - GT8
     - GT6 with the ECO's hold margin at 0.08 ns
     - 1.34 to 1.35
     - +0.087
     - fetch outputs
     - +0.092 / +0.022
   * - GT11
     - GT8 with input port buffers made again in the ECO
     - 1.34 to 1.35
     - +0.087
     - fetch outputs
     - +0.089 / +0.024

In GT3 the route stage's first hold repair, on global-route parasitics, put
``hold20621`` (a 0.67 ns delay cell) right after the reset bypass mux, on the
trunk that feeds every register of the top and all four partitions' ``rst_n``
pins.  On the routed database every hold check through it had over 1 ns of
slack.  GT4's ECO removes such cells first (9 of them), and GT5 holds the
synchronizer in a 60 x 40 um box at the middle of the strip's north edge,
3 mm from the farthest ``rst_n`` pin instead of 5.1 mm.

The fetch branch trades the request outputs against the hold of the paths
from the fetch registers into the core, which launch about 2.6 ns before the
core's registers capture.  At 1.20 ns (GT5) the outputs had +0.13 ns at
sign-off, but ``u_window_loader.u_response_buffer.write_pointer[3]`` kept
only +0.02 ns, because the hold cells that its fetch-launched inputs need sit
at its D pin, where the core's own paths pass them too.  1.28 ns (1.34 ns
routed) keeps both.

GT6's one hold miss at sign-off was a current-block SRAM's BIST data pin:

::

    fail hold/func/fast_1p32V_m40C: -0.0164 ns (at least 0),
        u_top_bist.u_block_bist.bist_write_data[19]$_DFF_PN0_/Q to
        u_current_block_buffer.g_block_sram[1].u_block.u_macro/A_BIST_DIN[19]

The flow read +0.009 ns there, so the ECO's hold repair aims at 0.08 ns from
GT8 on (0.05 ns in release 1.2).

GT8's whole sign-off (GS6) failed its electrical check alone:

::

    fail port_buffers: 3 ports meet logic with no buffer or pad between:
        pix_start, pix_valid, rst_n

The route stage's setup repair, pricing period at 20% of area, had taken out
the buffers behind these three inputs (``rebuffer729`` behind ``rst_n``
among them) and joined the ports to logic.  The ECO now buffers again every
input port whose net reaches anything but one buffer, inverter or delay
cell, antenna diodes aside.  It found the three in GT11, and none in release
1.1's route database, whose ``scan_en`` drives an inverter.  GT11's sign-off
slack and electrical checks passed (GS7).

The layouts were compared at the same flow settings, so the sign-off column
shows how far sign-off's extraction differs from the flow's here: setup read
0.005 to 0.08 ns better at sign-off, and hold up to 0.025 ns worse.

Route congestion
----------------

The route stage's own global route ended over the derated capacity at 2
gcell edges by 2 tracks in GT6, GT8 and GT11, against 11 tracks in the arms
and 5 in the strip in release 1.2.  Both edges lie at x = 252 to 259 um, the
last column before the west partitions' halo: one where the strip meets the
west arm (y = 475 um, horizontal, 18 tracks) and one beside the pin edge (y =
727 um, vertical, 21 tracks).  The nets there are the west arm's broadcast
stages and the winner select's west side stage.  We tried three changes at
that cause, each judged at the route stage's global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Arms
     - Strip
   * - GT8
     - none
     - 1
     - 1
   * - GT7
     - cell density held to 30% in the 40 um of each arm beside the pin
       edge during global placement, so that the pin stages spread into the
       arm
     - 15
     - 6
   * - GT9
     - the winner select's side stages held in 100 x 60 um boxes at the feet
       of the arms, in the strip
     - 7
     - 16
   * - GT10
     - no TopMetal1 strap in the 80 um of each arm beside the pin edge above
       the strip, since the straps' via stacks take 9 of 21 upright tracks
       in their gcell column
     - 3
     - 4

GT7 spread the cells but not the wires, which still have to reach the pins,
and the longer routes crossed more gcells at the column.  GT9 brought the
side stages' 102 input bits down the arm and through the corner instead of
their 51 output bits.  GT10 left the first global route with no overflow at
all, but the repair after it added hold cells at the same corners, and the
route stage ended with 7.  None was kept, and the grade's layout is GT8's.
A global-route experiment on GT6's clock-tree database with the Metal2
adjustment lowered in the partitions' halos alone gave 13 tracks against 1,
so the router's region adjustment does not lend tracks back there.  The item
stays in signoff/pending.  The detailed route was clean in every run.

Partition
---------

The partition's whole sign-off on GP2's layout (GS1) failed only its record
check, since runs/signoff.csv had no row for ``candidate_scorer_150``.  GS2,
the same run with ``--record``, gave SIGNOFF PASS: setup +0.467 ns, hold
+0.026 ns, 26.6 mW, the frozen outline kept.

Sign-off from a clean checkout (R7)
-----------------------------------

R7 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0ecace2, on 15 cores with the stages pinned at 8 threads.  It first made
release 1.2 as R6 did: release 1.1's layouts of both levels with R5's GDS
(7fdc0959 and 145c5a97), ECO 1 on them with R6's GDS (67f653cd and
9f3909ce, compared by ``make eco-release12``), SIGNOFF PASS for both
``_eco1`` configurations and the checks C13.  It then built the grade:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition layout, synthesis to filled GDS
     - as GP2
     - 47 s
   * - partition sign-off
     - SIGNOFF PASS ``candidate_scorer_150``, 29 checks, frozen outline
       kept; setup +0.467 ns, hold +0.026 ns, 26.6 mW, drop 0.103% / 0.082%
     - 311 s
   * - top layout, synthesis to filled GDS
     - as GT11
     - 150 s
   * - top sign-off
     - SIGNOFF PASS ``motion_estimator_150``, 30 checks, frozen outline,
       pins and ports kept; setup +0.089 ns, hold +0.024 ns, 140.8 mW, drop
       0.77% / 0.73%, coverage 99.84% / 99.41%, mutants 26 of 30 and 20 of
       20, 3.125 blocks/us
     - 1,247 s
   * - checks (C14)
     - 8 of 8 pass (runs/checks.rst)
     - 615 s

The whole run took 89 minutes.  The worst setup path of the grade's top at
sign-off is a fetch request output (``ref_req_addr[9]``, +0.089 ns), and the
worst hold at the fast corner the BIST data pin of a current-block SRAM that
GT6 missed (+0.024 ns).  The
summed drop of both levels at 1.25 times the workload's power is 1.09% on
VDD and 1.01% on VSS, against 2%.  runs/signoff_candidate_scorer_150.txt
and runs/signoff_motion_estimator_150.txt hold both sign-off logs, and
runs/reports_r7_grade/ the report excerpts.

Release runs on R7's build
--------------------------

On the build that R7 made, ``make grade-release`` gave SIGNOFF PASS with the
release bars for ``candidate_scorer_150`` (30 checks) and
``motion_estimator_150`` (31 checks) in 24 minutes
(runs/release_r7_grade.txt), and the kit's extra DRC rules found no marker
at either level (X16, X17, runs/fill_extra_rules.rst).  ``make
grade-top-route-congestion`` failed there on the overflow that
signoff/pending lists (1 track in the west arm, 1 in the strip), and ``make
check-cases`` passed, with the spare check that asks for all eight types
failing on release 1.2's top as made.

The first ``make grade-handoff`` on R7's build stopped before writing any
view: to point ECO 1's view recipe at the grade's layouts it redefined ECO
1's layout targets, and make then tried to build the grade's synthesis
through ECO 1's recipe.  The recipe now takes the layouts it reads from
variables of its own, and ``make grade-handoff HANDOFF_RUN=R7`` from commit
d8186da then passed on the same build in 79 s:
each level's GDS, abstract, Liberty of three corners from the parasitics of
its own sign-off, netlist, SPEF and the SDC of each mode at each corner at
6.667 ns, every SDC read back with its reference pin within 0.8 ps of the
mean clock arrival (runs/handoff_manifest_r7_grade.txt).
