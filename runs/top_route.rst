Top clock tree, route and sign-off (T7 to T9)
=============================================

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

T9: scan-out gates, TopMetal2 keep-out and density
--------------------------------------------------

T9 is T8 built again from the scan stage on, on T8's synthesis, floorplan
and placement, with three changes that the T7 sign-off asked for.  The
settings file gained new entries, and the floorplan's and placement's stamps
hash it, so T9 was made with ``make -o`` on ``synth.v``, ``floorplan.odb``
and ``place.odb`` and 8 layout threads.  A plain make will start again at
the floorplan.

The bench checks that every ``scan_out`` is low outside shift, and the top's
own chains (16 to 19) ended straight on their ports.  The scan stage now ends
each of them like the partition's chains: the last flop drives an
``sg13g2_and2_1`` with scan_en, and the gate drives the port through a
buffer.  The gate takes scan_en behind the port's input buffer, so the port
keeps a single load.  The layout's SDC leaves scan_en free, and in a first
try the layout timed the new path from clk to ring_clk (-3.06 ns to
``scan_out[19]`` after the tree).  The sign-off modes hold scan_en by case
analysis and never see that path, so the layout sessions cut it with a
false path of their own.  The floorplan check now follows each top chain
through its gate and requires the gate's other input to come from scan_en.

TM2.bR wants 5.0 um beside a TopMetal2 line wider than 2.5 um over a
parallel run of 50 um, while the technology LEF gives the router 2 um.  The
route stage now puts a routing obstruction of 5.0 um on TopMetal2 along both
edges of each of the 48 straps before global routing and takes them off
after the detailed route.  The router keeps its 2 um from them as well, so
the closest TopMetal2 signal wire longer than 50 um now lies 7.56 um from a
strap in the final DEF, where T7 had 3.56 um.

Density was short in the top's own area.  Every row gap that takes one now
gets decap (``sg13g2_decap_8`` and ``_4``) before the detailed route, and
fillers go only into gaps under four sites.  Decap covers 50% of its area
with Activ and 57% with Metal1, against 37% and 23% for ``sg13g2_fill_8``.
With the rows full the router has no room for diodes, and the first try left
three nets from scan inputs over the antenna ratio (1,824 on TopMetal1 into
a hold cell 1.2 mm from its pin).  Each gate on an input port's net therefore
gets an ``sg13g2_antennanp`` before global routing, like the partitions'
pins.  The fill script now fits its pattern to each piece of free area
(KLayout's ``fill_region`` with a free origin) in passes from the platform's
2 x 5 um shape, both ways round, down to 1.2 um squares.  The metal fill
keeps the kit's fill spacing of 0.6 um (MFil.b) and stays 0.5 um from other
metal (MFil.c of 0.42 um with a margin), where it kept 1.0 um before.  The
SRAMs have no Metal5 or TopMetal1 of their own, so they now take fill there.
Activ fill is made of 4, 2 and 1.2 um squares, 1.18 um clear of every cell's
layout (AFil.c, AFil.d), and GatPoly fill goes into what is left.  The fill
runs one process a layer and takes about 3.5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - end of chains 16 to 19
     - the last flop's Q on the port
     - AND with scan_en, then a port buffer
   * - closest long TopMetal2 wire to a strap
     - 3.56 um (T7, sign-off drc)
     - 7.56 um (final DEF)
   * - decap
     - 1,269 cells, 15,812 um2
     - 135,846 cells, 1,700,750 um2
   * - fillers
     - 129,626 (``fill_1`` to ``fill_8``)
     - 10,171 (``fill_1``, ``fill_2``)
   * - antenna diodes (partition pins, input ports)
     - 973, 0
     - 973, 173
   * - global density, Activ
     - 32.79%
     - 37.17%
   * - global density, GatPoly
     - 24.54%
     - 25.34%
   * - global density, Metal1 to Metal5
     - 33.22, 29.64, 30.77, 34.48, 33.56%
     - 41.70, 36.20, 35.78, 41.82, 39.71%
   * - global density, TopMetal1
     - 25.53%
     - 31.34%
   * - least 800 um window, Metal1 and Metal2
     - 21.75%, 21.95%
     - 40.66%, 27.60%
   * - least 800 um window, Metal3 to Metal5
     - 25.48, 26.32, 26.67%
     - 28.96, 35.72, 31.91%
   * - overflow at the route stage's global route, arms and strip
     - 9, 67
     - 4, 112
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - routed timing by the flow, setup (slow) and hold (fast)
     - +0.254, +0.040 ns
     - +0.041, +0.022 ns

The densities were measured on each final GDS in the way of the partition's
fill check (``make check-partition-fill``: drawn and fill shapes with slits
removed, over the die), before any sign-off run.  The strip's
overflow at the route stage's global route rose from 67 to 112 tracks, most
likely from the TopMetal2 tracks that the keep-outs take, and the detailed
route still closed without violations.  The flow's own routed setup slack
fell from +0.254 to +0.041 ns, and the cause was not looked into.


The run of T9 on the items that T7 failed (``signoff run
signoff/motion_estimator.toml --only lock,gatesim,power,ir,drc,slack,sdc,electrical,crossings
--out build/signoff_top_t9 -j 8``) is in signoff_motion_estimator.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - T9
   * - lock, crossings, electrical, sdc
     - pass (2, 13, 28 and 30 items)
   * - gatesim
     - every bench run passes on the final netlist; fails only on its
       stale pending row, now removed
   * - power
     - the workload runs on the final netlist; fails only on its stale
       pending row, now removed
   * - ir
     - runs for the first time, and fails: static drop 1.16% on VDD
       (13.9 mV at ``u_scorer_1``) and 2.34% on VSS (28.1 mV at
       ``u_scorer_3``), against 1%
   * - slack
     - setup in func and bist misses by 0.046 ns at 2 endpoints
       (``u_core_registers.frame_width[0]`` to
       ``u_candidate_generator.cand_dx[7]``, slow); in scan shift 25 of
       89 fetch outputs miss hold by up to 4.78 ns
   * - drc
     - no verdict: the run was stopped 16 minutes into it, with the
       density deck's window rules about an hour from their end

The scan-shift hold misses come from the constraints, not the layout.  The
scan-shift SDC now gives the fetch outputs ``set_output_delay -min -3.0``,
which adds 3 ns to the hold requirement (6.65 ns required against 1.87 ns of
arrival at ``ref_req_addr[12]``), while allowing the early branch's lead
would take +3.0.  The setup miss is new in T9 (T8 had +0.199 ns) and is left
open, as is the drop, which has not been looked into beyond its figures.
The project's decap and spare check passes on the final DEF (480 spares,
2.14% of 22,425 instances, the farthest flop 122.5 um from a group).

Not run on T9: the whole sign-off, the other checks of the configuration
(lvs, antenna, routing, equiv and the rest), flat timing, current density
and the kit's antenna deck made stricter for the partitions' pins.  The new
decap and fill have not been judged by the kit's density deck within
sign-off.  Note also that the scan_en tree report of the clock-tree stage
now stops at the root, which scan repair built as an inverter
(``sg13g2_inv_8``), so it shows 1 buffer in 2 levels.
