Top clock tree, route and sign-off (T7, T8)
===========================================

The top is routed from its placed, stitched database in three new stages
(``make top-cts``, ``make top-route``, ``make top-final``), each saving its
database.  The first builds the clock trees and repairs timing at the slow
and fast corners, the second adds the partitions' antenna diodes, spare cells
and decap and routes, and the third writes the final database, DEF and
netlist, times them on extracted wires and streams the GDS with the
partitions' own filled GDS and the top's fill.  The partition is linked by
the hand-off views of its routed database (``make scorer-handoff``).

Congestion
----------

Arms of 240 um and a strip of 480 um leave the arms without overflow at the
placed design's global route (0 tracks in the arms, 4 in the strip, against
338 and 88 for the committed floorplan on the same netlist).  The causes and
the other floorplans that were tried are in top_congestion.rst.  The route
stage's own global route, after the clock tree, the diodes and repair, gave
1 track in the west arm and 40 in the strip in T7, and 9 in the arms and 67
in the strip in T8 (``make top-route-congestion`` fails on it).  The detailed
route closed with no violations both times.

Clock tree
----------

The partitions' clock pins must lead the top's registers by the partition's
own insertion delay (its views' ``max_clock_tree_path``: 1.913 ns slow,
0.820 ns fast).  The tree builder balances every sink it is given, so the four
partition pins and the fetch port registers come off the clock before the
tree is built, and each gets a branch of its own from the clock port.  The
clock then has three parts:

* the tree of the top's own registers, with at most 8 sinks a leaf and a
  bound of 0.15 ns on skew;
* a branch to each partition's clock pin, of ``sg13g2_buf_16`` every
  1,000 um along the strip and up the arm on TopMetal1 and TopMetal2;
* a branch of 14 buffers to the 94 fetch port registers in their region beside
  the west pins.

The east partitions' branches are over 5 mm long, and they arrive later than
the top's tree less the insertion delay.  So delay cells go ahead of the
tree's root until the latest branch is on target, and then the other
branches get delay cells ahead of their last buffer.  The fetch branch is
delayed to 1.4 ns, the latest that its output budget allows with margin,
since every picosecond that it leads the core is hold to pad on its paths
into the core.  Its inputs carry no minimum delay, and hold repair leaves the
nets at the pins alone, so each fetch input gets delay cells right after its
pin until its registers hold.  The constraints are then read again against
the built tree, and setup and hold are repaired at both corners.

Arrivals of the clock's rising edge after the tree, from
``build/top/reports/clock_tree.txt`` (placement parasitics, run T7):

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow (ns)
     - Target, slow (ns)
     - Fast (ns)
     - Target, fast (ns)
   * - top registers, mean
     - 3.660
     -
     - 1.726
     -
   * - ``u_scorer_0/clk``
     - 1.810
     - 1.747
     - 0.794
     - 0.906
   * - ``u_scorer_1/clk``
     - 1.702
     - 1.747
     - 0.889
     - 0.906
   * - ``u_scorer_2/clk``
     - 1.738
     - 1.747
     - 0.844
     - 0.906
   * - ``u_scorer_3/clk``
     - 1.667
     - 1.747
     - 0.967
     - 0.906
   * - fetch port registers
     - 1.394 to 1.412
     -
     - 0.602 to 0.615
     -

The branches are matched at the slow corner on placement parasitics, and
they are within 80 ps of their targets there.  The routed result is in the
flat check below.  At the fast corner the partitions' insertion delay
shrinks less than the top's tree, so the pins are 112 ps early to 61 ps late.
The 94 fetch registers are listed under ``[[timing.offset]]``.  The
``scan_en`` tree that placement repair built has 888 buffers in 24 levels,
with at most 8 loads a net.

Route
-----

.. list-table::
   :header-rows: 1

   * - Item
     - T8
   * - antenna diodes beside partition pins and driven gates
     - 973
   * - spare groups, cells (for 19,658 instances)
     - 96 groups of 5 cells and a tie, 480 cells (2.4%)
   * - farthest flop from a spare group
     - 122.8 um (limit 150)
   * - decap
     - 15,812 um2, 3.20% of 494,299 um2 of cells
   * - router violations
     - 0
   * - antenna violations (check_antennas)
     - 0

T7 had the same diodes and spares and 3.20% of decap (15,696 um2).  The
project's own check (``make check-decap-spares``) counts every cell but the
fillers, diodes and decap included, and on T8 gives::

    top decap 1269 cells, 15812 um2, 3.07% of 515533 um2 of standard cells without fillers (limit 3%)
    top spares 480 cells in 96 groups (96 tie cells), 2.13% of 22588 instances (limit 2%)
    top farthest of 4918 flops from a spare group: 122.6 um (g_partition[2].u_score_foot.q[46]$_DFF_PN0_), limit 150 um

The diodes stand beside each partition input and each gate that a partition
output drives, because the partition's abstract has no antenna areas.  Spare
groups are laid greedily, a new group wherever a flop has none within
120 um, so that legal placement keeps every flop within 150 um.  Decap is
inserted after global route and before the detailed route.

Timing
------

Worst slack by the sign-off command, on its own extraction with 5% derates
(T7 from its whole run, T8 from a run of slack, electrical and clocks alone).
The bist mode uses the functional constraints and gives the same figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - T7 setup (ns)
     - T7 hold (ns)
     - T8 setup (ns)
     - T8 hold (ns)
   * - func, slow
     - -0.147 (14 endpoints, 0.971 in all)
     - +0.155
     - +0.199
     - +0.148
   * - func, fast
     - +1.460
     - +0.020
     - +1.452
     - +0.022
   * - scan shift, slow
     - +9.685
     - +0.155
     - +9.741
     - +0.148
   * - scan shift, fast
     - +14.401
     - +0.020
     - +14.372
     - +0.022

T7 missed setup on paths from the fetch response registers into the
response buffer::

    u_window_loader.response_data[41]$_DFF_P_/CLK    1.449  (early branch)
    ... 11 hold cells (sg13g2_dlygate4sd3_1 and kin)
    u_window_loader.u_response_buffer.g_entry[3].word[41]$_DFF_P_/D  10.436
    data required time                                                 10.289
    slack (VIOLATED)                                                   -0.147

The fetch branch leads the core's registers by 2.2 ns, so hold repair pads
these paths, and repairs at the clock tree and at global route stacked their
cells to over 6 ns of delay.  T8 repairs setup once more after the hold
repair at global route, which took the extra cells out again: setup then
meets with +0.199 ns and hold with +0.022 ns.  A third try, which moved the
response registers from the early branch onto the tree, needed 522 delay
cells at the fetch inputs and then missed setup on the inputs themselves
(-0.223 ns by the layout's own timing), so it was dropped.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T8
   * - die (um)
     - 3,896 x 1,799
     - 4,076 x 1,879
   * - arms' overflow at placement (tracks)
     - 52 (old measure), 338 on the T8 netlist
     - 0
   * - stage reached
     - placed, global route
     - routed, filled GDS
   * - setup slack, func, slow (ns)
     - +1.004 (placement, ideal clocks)
     - +0.199 (sign-off)
   * - hold slack, func (ns)
     - +0.058 (placement, slow)
     - +0.148 slow, +0.022 fast (sign-off)

Flat timing
-----------

The project's flat check (``make check-flat-timing``) timed the whole
sign-off run's T7 netlist and parasitics with the partition's own, in all
three modes at both corners.  The partitions' registers sit close to the
top's mean arrival, which is what the early clock pins are for.  They come
out early by up to 0.54 ns, partly because the views' insertion delay is the
partition's latest register and not its mean (mean arrival of each copy's
registers against the top's, in ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top mean (ns)
     - ``u_scorer_0``
     - ``u_scorer_1``
     - ``u_scorer_2``
     - ``u_scorer_3``
   * - slow
     - 3.767
     - -0.043
     - -0.296
     - -0.252
     - -0.543
   * - fast
     - 1.620
     - -0.060
     - -0.197
     - -0.161
     - -0.290

Paths that touch the copies meet with +0.742 ns of setup and +0.048 ns of
hold (fast).  The top's own paths showed the T7 setup miss (-0.148 ns) and
hold of -0.043 ns (slow) and -0.089 ns (fast), which the sign-off command,
timing the partitions by their views, did not show.  The check also failed on
port budgets that its own pending rows already list (``score_offset[6]`` of
``u_scorer_2`` at 61.8% of the period on the top's side, and the partitions'
scan pins in scan shift).  It has not been run on T8.

Sign-off
--------

The whole run of T7 (``signoff run signoff/motion_estimator.toml --out
build/signoff_top -j 8``, 68 minutes) is summarized in
signoff_motion_estimator.txt.  Its verdict was SIGNOFF FAIL with 23 checks
passed: lock, design, size, structure, placement, grid, equiv, bench,
antenna, coverage, parasitics, electrical, corners, rtl, routing, exceptions,
constrained, clocks, macros, mutants, lvs, levels (on the partition's own
passing run of the same GDS) and goals.  Its failures and what became of
them:

.. list-table::
   :header-rows: 1

   * - Check
     - T7
     - Now
   * - slack
     - setup -0.147 ns at 14 endpoints in func and bist (slow)
     - T8 meets (+0.199 ns), by the run of slack, electrical and clocks
   * - crossings
     - 29 crossings from the core's status into the ring had no entry
     - four entries added; ``--only crossings`` passes (13 of 13)
   * - sdc
     - the fetch ports in scan shift were held to the mean arrival
     - an entry against the clock pin added; ``--only sdc`` passes (30 of 30)
   * - gatesim
     - every bench run on the final netlist stops at 4 ns on the
       partition's assertion ``cost and gain results out of step``
     - open, cause not found; the synthesized netlist passes
   * - power, ir
     - the workload fails on the final netlist (``scan_out not held low``)
     - open: the bench checks the scan outputs, which the stitched chains
       drive
   * - drc
     - TM2.bR (53 markers), and global density under 35% on Activ (32.8%)
       and Metal1 to Metal5 (33.2, 29.6, 30.7, 34.6 and 33.6%), with two
       800 um windows of Metal1 and five of Metal2 under 25%
     - open
   * - record
     - runs/signoff.csv has no rows for the top
     - open: to be recorded by a whole run that passes the rest

TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 2.5 um over a
parallel run of 50 um.  Signal wires on TopMetal2 run 3.56 um from the 10 um
straps in the strip and the east arm, and the router's LEF has no such rule.
A routing blockage of 5 um on TopMetal2 along each strap would keep them off.
The density misses come from the top's own area: its rows are full of empty
filler cells, so Activ and Metal1 fill has little room, and Metal fill stays
out of the SRAMs.  TopMetal1 (25.6%), TopMetal2 (36.0%) and GatPoly (24.5%)
pass.

The kit's extra DRC rules ran for about 50 minutes on one core each and found
nothing, and they are now left out, as at a release.  What was not run: the
whole sign-off of T8, its KLayout decks, flat timing and current density
(which needs the power run's current files), and the kit's antenna deck made
stricter for the partitions' pins.  T8 was built with 4 layout threads, to
match the copy that the sign-off timed; the flow's pinned count is 8, and a
build with 8 threads was not checked.
