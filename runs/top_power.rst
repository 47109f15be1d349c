Top power grid (G1 to G3)
=========================

T9 missed the static drop share of 1.0% on both rails, at 1.16% on VDD and
2.34% on VSS.  We laid out the same netlist three times, one after another
with ``make top-final`` in a build folder of our own, and ran sign-off's
``ir`` check alone on each routed layout.  G1 has T9's grid, G2 and G3 the
new one, G2 with 20 um tap straps and its straps 12 um higher.  All three
draw 127 mW from the workload, like T9.

Cause
-----

The sign-off run feeds each rail at its six taps and draws each partition's
24.2 mW (its own sign-off's figure) through the partition's TopMetal1 pins,
so the drop that it gives at ``u_scorer_N`` is the drop at that partition's
pins.  TopMetal2 runs east to west, so everything that flows north or south
goes through TopMetal1, and the voltage maps of G1 show where that broke.
Worst drop in bins of 500 x 250 um, in mV:

.. list-table::
   :header-rows: 1

   * - Region
     - G1 VDD
     - G1 VSS
     - G3 VDD
     - G3 VSS
   * - north edge row
     - 4.0
     - 21.8 to 22.1
     - 3.4 to 3.8
     - 1.8 to 3.6
   * - upper partitions' pins
     - 6.3
     - 27.8, 28.1
     - 5.9
     - 5.6
   * - lower partitions' pins
     - 13.9
     - 26.3, 26.6
     - 7.7
     - 7.5
   * - arms, y of 500 to 1,000 um
     - 12.4 to 13.2
     - 24.5 to 27.9
     - 7.3 to 7.8
     - 7.2 to 7.6
   * - strip, y of 250 to 500 um, inside the arms
     - 4.5 to 5.7
     - 5.5 to 9.7
     - 5.5 to 5.9
     - 5.5 to 5.6
   * - south edge row
     - 3.1 to 4.3
     - 4.4 to 7.7
     - 3.6 to 4.4
     - 3.7 to 4.4

We found three causes in the layout.

* The VSS taps of the north edge sat on a strap in the north margin
  (1,862.56 to 1,872.56 um), above the upper partitions' pins, which end at
  1,848.63 um.  That strap crossed only the arms' TopMetal1, so the north
  VSS taps fed almost nothing and the north edge row stood at 22 mV.  VDD's
  northmost strap (1,827.56 um) crosses the pins, and VDD's upper
  partitions were at 6.3 mV.
* The lower partitions were not joined to the strip.  The strip's TopMetal1
  ends at the partitions' halo (469.4 um for VSS, 472.6 um for VDD), and the
  partitions' pins start about 7 um inside the outline (487.0 um).  No
  TopMetal2 strap overlapped both, so the current for the lower partitions
  went out to the arms, up their three or four TopMetal1 straps of 2.2 um a
  rail, and back in along TopMetal2.  The strip stood at about 5 mV and the
  partitions above it at 14 mV (VDD) and 26 mV (VSS).
* For the same reason nothing joined the lower partitions' pins (ending at
  1,146.0 um) to the upper ones (starting at 1,189.7 um), and the strap in the
  channel touched neither.

So VSS was fed almost only from the south, and both rails' partitions
through the arms.  The partitions' own TopMetal1 is not at fault.  Once the
seams are bridged their pins sit at 5.6 to 7.7 mV, and the partition's own
run gives 0.07% inside it (P6), so wider partition straps are not needed.

Fix
---

* TopMetal2 straps keep T9's lattice (10 um, 80 um a rail), but
  no strap runs north of the last one that crosses the upper partitions'
  pins.  The northmost straps are now VDD at 1,827.56 um and VSS at
  1,787.56 um, and both cross the pins.
* Each of the 46 pins of a rail in the lower row gets a TopMetal2 bridge
  across the middle seam to the pin above it, and one across the south seam
  to the nearest strip strap of its net, each with a via array of 5 TopVia2
  cuts over 10 um at either end (``bridge_via_length``).  The rows are mirror
  images, so the middle bridges are straight and as wide as a pin (2.2 um).
  The strip's TopMetal1 straps move to an offset of 30 um
  (``strap_offset_topmetal1``), which puts the strap of each net within
  15.5 um of the pins of ``u_scorer_0`` and 9.5 um of those of
  ``u_scorer_1``, so the south bridges are at most 17.7 um wide.
* No TopMetal2 strap runs in either seam, with the 5 um keep-out
  (``strap_keepout``) to the bridges.  The seams are blocked on TopMetal2
  while pdngen builds the grid, because its lane repair otherwise lays a
  20 um VSS strap along the middle seam, across every VDD bridge.
* The floorplan's taps take only straps that span the die, so that a bridge
  is never taken for a strap.  The sources in the sign-off configuration
  follow the floorplan's ``power_sources.toml``.

From the floorplan log of G3::

    grid: 46 VDD pins bridged across both seams
    grid: 46 VSS pins bridged across both seams
    floorplan: VSS taps ["TopMetal2", 679.0, 1787.56], ["TopMetal2", 2038.0, 1787.56], ["TopMetal2", 3397.0, 1787.56], ["TopMetal2", 679.0, 27.56], ["TopMetal2", 2038.0, 27.56], ["TopMetal2", 3397.0, 27.56]

We ranked the fixes before running the flow, with the flow's own
``analyze_power_grid`` on T9's routed DEF, its grid rebuilt each time and fed
at the taps with T9's instance powers.  This estimate reads up to 6% above
sign-off (14.1 and 29.9 mV for T9's own grid, against 13.9 and 28.1 mV).
From the second step on, the straps lay 12 um higher than in G3, and from
the south-seam bridges on, the strip's offset was 3 um lower.  On G3's own
grid the estimate gives 8.5 and 7.7 mV, within 0.1 mV of the step with both
bridges.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - T9's
     - 14.1
     - 29.9
   * - northmost VSS strap over the pins
     - 14.1
     - 17.8
   * - and middle-seam bridges
     - 10.5
     - 11.3
   * - and south-seam bridges
     - 8.6
     - 7.6
   * - and 20 um tap straps
     - 7.3
     - 6.5
   * - and 20 um straps over the partitions
     - 7.3
     - 6.5
   * - G3's grid
     - 8.5
     - 7.7

Wider straps over the partitions gain nothing, so they were left out.  The
20 um tap straps went into G2 and gained about 1 mV a rail, but the
project's current density check could not place the solver's via pieces on
them (below), so G3 goes back to 10 um.

Results
-------

Sign-off's ``ir`` check alone, limit 1%:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - T9
     - T9's
     - 1.16% (13.9 mV), ``u_scorer_1``
     - 2.34% (28.1 mV), ``u_scorer_3``
   * - G1
     - T9's
     - 1.157% (13.9 mV), ``u_scorer_1``
     - 2.343% (28.1 mV), ``u_scorer_3``
   * - G2
     - bridged, 20 um tap straps
     - 0.578% (6.94 mV), west arm
     - 0.551% (6.61 mV), east arm
   * - G3
     - bridged
     - 0.652% (7.82 mV), east arm
     - 0.634% (7.61 mV), east arm

From G3's run::

    pass drop/VDD: 0.65158 % (at most 1), 7.82 mV at clkbuf_leaf_353_clk (3834.7, 524.928)
    pass drop/VSS: 0.63442 % (at most 1), 7.61 mV at g_arm[1].u_shared_arm.q[57]$_DFF_PN0_ (3834.18, 778.982)
    fail pending/drop/*: nothing fails under the pending row motion_estimator:ir:drop/*: remove the row

The worst cells are now in the arms, at their inner edge beside the lower
partitions, where the arm's own TopMetal1 straps are the nearest feed.  At
0.65% the power can rise by half before the share is spent.

Current density
---------------

``make check-current-density`` with ``TOP_SIGNOFF`` set to each run:

* G1 fails before it judges a layer.  The DEF writes a via array of one cut
  without ``+ ROWCOL``, and the script reads that via
  (``via6_7_2200_2500_1_1_1960_1960``) as undefined.  T9's grid has such vias
  too, and G3 has none.
* G2 judges every layer within 70% of its limit, but 538 via pieces between
  TopMetal1 and TopMetal2 fail as "not in the DEF".  All of them lie on the
  20 um tap straps, where the solver joins the two layers at points more than
  1 um from the via's centre.
* G3 passes at both levels::

      top VDD: 865743 pieces read, 0 not found in the DEF
      top VSS: 1085875 pieces read, 0 not found in the DEF
      Metal1          1.000      0.700     0.3315   0.474    0.592  VSS (140.77, 280.08) mA/um
      TopVia2        10.000      7.000     0.6626   0.095    0.118  VSS (680.28, 27.56) mA/cut
      TopMetal2      16.000     11.200     1.0180   0.091    0.114  VSS (664.74, 1787.56) mA/um
      top current density within 70% of the DC limits on every layer

Routing
-------

Overflow of the route stage's global route in tracks, by region
(``make top-route-congestion``), and the router's own last line.  All three
runs routed with no router or antenna violations.  G3's route stage already
had the later hold repair and hold margin of 0.1 ns, G1 and G2 did not.

.. list-table::
   :header-rows: 1

   * - Run
     - West arm
     - East arm
     - Strip
     - Router's total
   * - G1
     - 0
     - 1
     - 5
     - 11 tracks on 10 gcell edges
   * - G2
     - 6
     - 16
     - 8
     - 14 tracks on 14 gcell edges
   * - G3
     - 5
     - 3
     - 4
     - 11 tracks on 11 gcell edges

The grid leaves the arms' TopMetal1 straps as many as before, and it gives
global routing slightly more TopMetal1 and TopMetal2 (82,990 and 114,818
tracks in G3 against 82,041 and 104,196 in G1), since the channel strap and
the straps in the seams are gone.  Metal2 to Metal5 keep their tracks within
0.4%.  The spread between the runs is that of placement, which T7 to T9
showed as well.  The route stage treats each bridge as a strap and puts its
5 um keep-out above and below it (452 keep-outs in G3 against 96 in G1).
These patches are small, and the south seam's lie at the strip's top edge.

Flow timing at the slow corner was +0.161 ns in G1, +0.246 ns in G2 and
-0.195 ns in G3.  G3's worst path runs from ``scan_en`` through
``u_scorer_0`` to ``scan_out[1]``, through hold cells that the route stage's
last hold repair added after the partition's output.  The grid does not
enter it.

Not checked
-----------

Only the ``ir`` check of sign-off ran on G1 to G3.  Its drc, lvs, grid,
routing and timing checks did not.  On G3's GDS we ran the kit's DRC deck in
KLayout for the TopMetal1, TopVia1, TopVia2 and TopMetal2 tables alone
(13 rules, TM2.bR among them), which found nothing.  The deck's other
tables, density and LVS were not run on the bridges.  The flow's
``check_power_grid`` found every shape of both rails connected at the
floorplan and the final stage, and so did the sign-off solver.  The ``ir``
check fails only on the pending row for the drop, which must go.  The grid
estimates above are not sign-off figures.
