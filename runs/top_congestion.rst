Top global route (T5, T6)
=========================

The design review asked for the arms to carry the partitions' buses without
overflow at global route.  They do not yet.

.. list-table::
   :header-rows: 1

   * - Region
     - T5 overflow
     - T6 overflow
   * - west arm
     - 4
     - 38
   * - east arm
     - 44
     - 14
   * - strip
     - 125
     - 251
   * - channels and partitions
     - 0
     - 0

In T5 the east arm's overflow is vertical, at the foot of the arm (y about
450 um) and beside ``u_scorer_1``'s pins (y about 650 um), and the strip's is
horizontal at the west end above the current-block SRAMs, where the window and
current-block buses leave the loader.  The arms are 162 um wide inside the
core.  Candidates for the next run are wider arms, sending the candidate and
score buses over several cycles of the block slot as the plan allows, and
moving the broadcast stages' first registers out of the strip's west end.
The scripted check (``make top-congestion``) fails on this overflow, and it is
listed in signoff/pending.
