Top global route (T5 to T7)
===========================

The design review asked for the arms to carry the partitions' buses without
overflow at global route.  ``make top-congestion`` routes the placed top
globally and sorts the router's congested gcells by region: the two arms,
the south strip, the channels, the partitions and the north margin.  It fails
on any overflow in the arms.

Measure
-------

Up to T6 the check took the overflow of a gcell as its usage less its
capacity.  The router's report also gives its own overflow of each gcell
(``congestion:N``), which counts the layer adjustments, and the two differ:
in the runs below most marked gcells show a usage one track under the raw
capacity and an overflow of one.  The check now sums the router's figure,
which agrees with its summary line (``GRT-9010``).  The T5 and T6 figures
below are in the old measure and undercount.

Cause
-----

In T6 the arms' overflow was vertical, at the foot of each arm and beside
the lower partitions' pin columns (y of 450 to 700 um), and the strip's was
horizontal at its west end, where the window and current-block buses leave
the loader.  The nets in the arms' overflowed gcells were almost all
broadcast stages: the arm stage of the shared bus (``g_arm[*].u_shared_arm``)
on its way to the upper partition, the pin stages of the lower partition
(``u_shared_pin``, ``u_candidate_pin``) and the score stages
(``u_score_arm``, ``u_score_foot``).  Each arm's foot carries the shared bus
twice (160 bits to the lower partition's pin stage and 160 to the upper one),
both partitions' candidates and scores, the ring and the partitions' scan
ports.  A gcell of 7.2 um gives 11 to 19 vertical tracks after the Metal2
adjustment of 0.65, and the pin stages of the lower partition sit in the
same columns, so single gcells beside the pin columns run one track over.

Runs
----

All runs below route the placed design before the clock tree, so ``clk`` is
still one net.  Figures are tracks of overflow.  The first block used the
placed partition's views, the second the routed partition's hand-off views.

.. list-table::
   :header-rows: 1

   * - Arm (um)
     - Strip (um)
     - Placement
     - West arm
     - East arm
     - Strip
     - All (GRT-9010)
   * - 150
     - 400
     - as T6 (old measure)
     - 38
     - 14
     - 251
     -
   * - 200
     - 400
     - as T6
     - 23
     - 31
     - 338
     - 392
   * - 200
     - 440
     - as T6
     - 3
     - 5
     - 62
     - 70
   * - 200
     - 440
     - broadcast stages held in regions at the feet and beside the pins
     - 27
     - 22
     - 181
     - 230
   * - 220
     - 460
     - the same regions
     - 8
     - 20
     - 27
     - 55
   * - 220
     - 460
     - pin stages alone held beside the pins
     - 37
     - 39
     - 35
     - 111
   * - 220
     - 460
     - as T6
     - 0
     - 1
     - 31
     - 32
   * - 240
     - 460
     - partial blockage (30%) in a 60 um band beside each pin column
     - 14
     - 47
     - 38
     - 99
   * - 150
     - 400
     - as T6, hand-off views
     - 6
     - 332
     - 88
     - 426
   * - 220
     - 460
     - as T6, hand-off views (T7 before port buffers)
     - 2
     - 3
     - 18
     - 23
   * - 260
     - 460
     - port buffers, hand-off views
     - 35
     - 40
     - 51
     - 126
   * - 220
     - 460
     - port buffers, hand-off views
     - 29
     - 41
     - 36
     - 106
   * - 240
     - 480
     - port buffers, hand-off views (T7)
     - 0
     - 0
     - 4
     - 4

Holding the broadcast stages in regions packs their pins more densely and
made the arms worse, and so did thinning the cells beside the pin columns.
Widening the arms alone does not help either (260 um, 75 tracks), since the
overflow lies in single gcells beside the pin columns and not across the arm.
The strip's overflow, in contrast, fell from 338 to under 40 tracks with the
taller strip, and the taller strip also relieves the arms' feet, where the
shared bus turns north.  T7 uses arms of 240 um and a strip of 480 um, and the
outline is 4,076 x 1,879 um (2.17:1).

Note that the placement stays near the edge of the arms' capacity: with
arms of 220 um and a strip of 460 um the same netlist gave 5 tracks before the
ports got buffers and 70 after, with no change near the arms.  The route
stage's own global route, after the clock tree, the partitions' antenna diodes
and repair, is given in the record of that run (top_route.rst).
