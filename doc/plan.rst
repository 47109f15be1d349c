Motion estimator plan
=====================

The motion estimator finds one motion vector, a gain and an offset for every
8x8 luma block of a 1080p frame, for the interpolator of a frame-rate
converter.  It runs recursive block matching: for each block the top proposes
twelve candidate vectors from the winners around it and from the previous
frame, four identical partitions score three candidates each against their own
copy of the search window, and the top keeps the cheapest.  Removing the
block means makes the SAD and the census insensitive to a change of offset
between the frames, and the census to a change of gain as well; the SAD grows
with a change of gain, so a gain step, such as a flash's end, can move a
block's winner on smooth texture by a pixel or two.  The design is in IHP
SG13G2 and runs at 137.5 MHz (7.272 ns) at the slow corner (1.08 V, 125 C).

The ports, registers and arithmetic are specified in the interface document
(Motion estimator interfaces).  This page is the plan behind them: units,
schedule, memories, clocks, floorplan and the budgets that set them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``motion_estimator``
     - one
   * - partition
     - ``candidate_scorer``
     - ``u_scorer_0`` to ``u_scorer_3``, one layout placed four times

Top units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - block sequencer
     - frame, row and block progress; starts a block when its inputs are in
       place; knows which cycles leave the window banks free
   * - candidate generator
     - twelve candidates a block from the winners, both field rows and an LFSR,
       limited to the search range and the frame
   * - window loader
     - fetch requests, the 24-word response buffer, the outstanding count,
       window writes broadcast to the partitions, the previous field row
   * - current-block buffer
     - pixel beats into two 256x64 SRAMs, one block per SRAM in turn; each
       block sent to the partitions in 8 beats
   * - field rows
     - two 256x32 SRAMs, the previous frame's and this frame's vector words of
       one block row, cleared after a reset and after BIST
   * - winner select and vector output
     - the cheapest of four partition results, two output entries
   * - register-ring slave
     - ring protocol on ``ring_clk``, registers, commit handshake into the core
   * - memory BIST
     - March C- of the four top SRAMs, and the partitions' own controllers

Partition units: pin registers, window write port, aligner, pass-1
multiply-accumulate, reference buffer, pass-2 SAD and census, divider, cost and
local best, schedule controller and a March C- controller for the two window
banks.

Rate
----

A partition handles ``COLUMNS`` pixels a cycle.  It is set in the partition's
package (``candidate_scorer_pkg``) and never overridden by an instance.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - pass
     - candidate slot
     - candidates per partition
     - block slot
     - blocks per second
   * - 8
     - 8
     - 16
     - 3
     - 48
     - 2.86 M
   * - 4
     - 16
     - 32
     - 2
     - 64
     - 2.15 M

1080p60 needs 240 x 135 = 32,400 blocks a frame, 1.944 M blocks/s, and a frame
lasts 137.5 MHz / 60 = 2,291,667 cycles.  At 48 cycles a block the blocks take
1,555,200 of them, which leaves 5,455 cycles for each of the 135 block rows.
A row's overhead is its drain (the last block's latency, under 80 cycles), the
previous field row (120 words) and the first 16 window columns (384 words).
At 24 credits and a 40-cycle round trip the port delivers 0.6 words a cycle,
so the 504 words take about 840 cycles.  The overhead is therefore under a
fifth of the spare time.  At 4 columns the spare time is 1,612 cycles a row,
still above the overhead.

Inside a row the window needs one new word column (24 words) per block.  At 8
columns the banks are free for 24 cycles of each 48-cycle slot, exactly the
need, so the loader has no slack there.  It starts each row with the whole
128-pixel window loaded, ten word columns ahead of the first block's need, so
a write slot that it misses costs lookahead and not a block slot.  The fetch
needs 24.5 words a block, 0.51 a cycle, and 24 credits carry 0.6 a cycle at a
40-cycle round trip.

Block schedule
--------------

All four partitions run the same block slot in the same cycle.  Every route
from a top unit to a partition pin has three register stages (the unit's own
output register, one stage in the routing arm, and the partition's pin
register), so a partition pin sees a top signal two cycles after the unit
drives it, for all four copies alike.  The score route back has two stages,
and the winner register is the third.

The table counts cycles from ``blk_start`` at the partition pins (``B``), at 8
columns.  Candidate slot ``k`` reads block row ``r`` in pin cycle ``B + 16k +
r``; the pin register and the bank input register put the access two cycles
later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - B + 16k + r
     - read of slot ``k``, row ``r`` at the pins
   * - + 2
     - bank access (both banks)
   * - + 4
     - capture registers at the macro pins, current row read
   * - + 5
     - aligned row, reference buffer write
   * - + 6 to + 8
     - products, half sums, accumulators
   * - S = B + 16k + 15
     - sums of slot ``k`` ready (15, 31, 47)
   * - S + 1 to S + 8
     - pass 2, one row a cycle
   * - S + 2 to S + 9
     - divider, eight quotient bits
   * - S + 13
     - cost, gain and offset
   * - B + 61
     - block best
   * - B + 62
     - ``score_valid`` at the pins (``SCORE_LATENCY``)
   * - B + 65
     - winner registered at the top

So a block's winner is registered 65 cycles after its first window read,
15 cycles inside the 80-cycle limit.  Pass 2 of slot ``k`` overlaps pass 1 of
slot ``k + 1`` and reads each reference-buffer row six cycles before the next
candidate rewrites it, so one buffer suffices.  An assertion in the block
sequencer checks the latency of every block.

The block sequencer starts a block when all of these hold:

* its eight current rows and its candidates have been sent;
* the window holds its row and the word columns up to ``bx + 2`` (the whole
  first 16 columns for ``bx = 0``);
* blocks in flight plus results held in the vector output are fewer than two;
* at least 48 cycles have passed since the previous start, and neither BIST
  nor a field-row clear runs.

The current rows and the candidates of block ``n`` are sent after block ``n -
1`` has started.  Candidates are formed once the winner of block ``bx - 2`` is
registered, which at 65 cycles of latency is 17 cycles into block ``bx - 1``'s
slot.  Window writes go out only in cycles whose offset from the latest block
start is not a read cycle (offset under 40 with ``offset mod 16 < 8``).  Word
column ``c`` of a row, for ``c`` of 16 or more, is loaded only after block ``c
- 13`` has started, because its slot then holds column ``c - 16``, which no
block from ``c - 13`` on reads.  A row's previous field and its first 16
columns are fetched only after the previous row's last winner is registered.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Contents
   * - window bank 0 and 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - each partition
     - 24 lines x 16 words, word ``w`` of line ``l`` in bank ``(w + l) mod 2``
       at ``8l + w div 2``
   * - current block 0 and 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - even and odd blocks, 32 blocks each
   * - field row previous and current
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - top
     - one vector word per block of a block row (240 used)

Because the banks interleave by line and word, a candidate's row read touches
each bank once, and a block's 24 new window words fall 12 into each bank.
Write masks are tied on and ``A_DLY`` is tied high.  Every SRAM output goes
straight into a register placed at the macro's pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.272 ns (137.5 MHz)
     - core, both levels
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - register ring, asynchronous to ``clk``
   * - both, ``scan_shift`` mode
     - 40 ns (25 MHz)
     - driven by the tester

Modes are ``func``, ``scan_shift`` and ``bist``.  In ``bist`` the March
controllers run at the core clock through the SRAMs' BIST ports.  Scan uses
mux-D flops (sg13g2_sdfrbpq_1); clock gates (sg13g2_slgcp_1) take ``scan_en``
at their test enable, and ``test_mode`` bypasses the reset synchronizers.

Three reset pins are asserted asynchronously and released through two-stage
synchronizers: ``rst_n`` for the core, ``ring_rst_n`` for the ring and
``por_n``, the power-on reset, which resets both domains and alone clears the
outstanding fetch count and the core's register set.  The system asserts
``por_n`` only while it resets the frame-buffer arbiter, so no response can be
due for a request from before it.  The fetch request registers are the one
exception to the asynchronous clear.  A core reset reaches them through a
two-stage synchronizer and clears them on a clock edge, because the arbiter
sees ``ref_req_valid`` 4.73 ns late: a valid that fell between edges could
still be taken at the next edge while the count, which samples the handshake
at that edge, missed it.

Every crossing between ``ring_clk`` and ``clk`` is a four-phase request and
acknowledge through two-stage synchronizers, with the data held still by the
sender and taken under an enable that follows from the synchronized request.
The commit carries the register set this way, BIST start goes the same way,
and status and results come back under a synchronized done.

Timing budgets
--------------

SRAM read.  Of the 7.272 ns period the macro takes 5.2 to 5.5 ns from clock to
data at the slow corner, the 5% derate about 0.27 ns and the setup uncertainty
0.22 ns.  About 1.28 ns is left for the wire and the capture register's setup,
so every capture register must sit within about 50 um of its macro pins.  The
aligner has a stage of its own and the multipliers another.

Reference fetch port.  Input and output delays are each 4.73 ns from the clock
pin (65% of the period, because the frame-buffer arbiter sits across the die).
That leaves 7.272 - 4.73 - 0.22 = 2.32 ns inside the block for the port
registers' clock arrival, their clock-to-output and the wire to the west edge.
The fetch registers therefore sit at the west pins on an early branch of the
clock tree, about 1.2 ns of insertion at most at the slow corner.  They are
listed as registers clocked apart for pin timing, with that reason.

Pixel input (3.27 ns), vector output (3.64 ns) and ring (20 ns) count from the
mean clock arrival.

Partition ports.  Every partition port is registered at its pin, so a port's
period is split at the pin: 60% for the top's side (its arm registers and up
to 2 mm of wire) and 40% inside the partition.  In scan shift the partition's
scan pins keep 75% outside, because the top's scan ports already give the
tester 60% of the 40 ns period and the top's route comes on top of that.  The
top's own scan ports have 60% outside in scan shift and 10% in functional use
and BIST, where they carry no data.  Flat timing measures each side against
these shares at both corners.  The top's layout sees the partitions only
through their timing views, so each setup repair also times the top's side
of every partition data pin on its own against the 60%, less 0.4 ns for
outputs and 0.9 ns for inputs, because the partitions' registers are clocked
up to 0.7 ns before the top's.

Broadcast.  From the window loader at the west end to the far partition's pins
is about 4.7 mm.  The route has the same register stages to all four copies,
at most three in the top, so that one schedule serves all of them.

Latency.  From a block's first window read to its winner registered at the
top takes at most 80 cycles (96 at 4 columns), so that a block's winner is
ready as the spatial predictor of the block after next.

Floorplan
---------

Partition.  Both window banks lie side by side along the north long edge (R0,
pins facing south into the logic).  Two banks are 2 x 784.48 = 1,569 um wide.
The outline follows from 54% utilization, counted as cells (without filler
and decap), taps and macros over the core, with 10% of cell growth allowed
for repair, the clock tree and hold buffers.  The first synthesis gave
334,857 um2 of cells (scan flops included) and 186,361 um2 of banks, so the
core is 1,748 x 658 um and the die 1,763 x 673 um, larger than the first
estimate of 1,640 x 625 um.  Placement reached 52.5% (run P2).  The pins are on the west short edge, in the half next to the logic,
with the clock pin among them.  Signals route on Metal1 to Metal5, and the
grid is on Metal5 and TopMetal1, where the top joins it.

Top.  The four partitions form a 2x2 array with 30 um channels:
``u_scorer_0`` R0 at the lower left, ``u_scorer_1`` MY at the lower right,
``u_scorer_2`` MX at the upper left and ``u_scorer_3`` R180 at the upper
right.  So every partition's pins face an outer edge, and the two rows' SRAM
strips face each other across the middle channel.  A strip of top logic about
400 um high runs along the south edge with the four top SRAMs on the die's
south edge, pins up.  Routing arms run up the west and east sides to the
partitions' pins and hold the broadcast pipeline registers.  Arms of 170 um
and a strip of 400 um overflowed at global route (run T6), so the arms are
260 um from the die edge (240 um of arm and a 20 um margin) and the strip is
480 um high.  From the measured partition the width is 260 + 1,763 + 30 +
1,763 + 260 = 4,076 um and the height 480 + 673 + 30 + 673 plus a 20 um north
margin, 1,879 um after rounding to rows, so the outline is 2.17:1 (run T7).  The plan's first figure,
3,650 x 1,750 um, came from the estimated partition.  Data flows from west to east: pixel input, fetch
port, loader and current-block buffer at the west end, candidate generator and
field rows in the middle, winner select and vector output at the east end.
Ring pins are on the north edge at the west corner, the test pins on the
south edge.

Partition clock tree, decap and spares
--------------------------------------

The kit's Liberty limits every pin to a fanout of 8, clock pins included, so
the partition's tree is built with leaf clusters of at most 8 registers, and
repair holds ``scan_en``'s buffer tree (about 4,000 scan flops and clock
gates) to the same fanout.  Once the tree stands, the SDC is read again so
that the port budgets count from the tree's mean arrival, and timing is
repaired at the slow and fast corners together.  Hold into the window banks
is repaired to 0.1 ns beyond the 50 ps hold uncertainty, because the banks'
pins have the shortest hold margin at the fast corner and the router's
wires can take some of it.

Decap must be at least 3% of the standard-cell area, counted on the final
design with the decap itself.  The cells go in after the tree, before global
routing, where the kit's Metal1 spacing rule stays clean, and the fillers
that follow are plain fill cells.  With about 446,000 um2 of cells at that
point, 3% is 13,400 um2, some 1,840 cells of ``sg13g2_decap_8`` (7.26 um2
each).  The flow asks for 10% more, because repair after global routing adds
cells to the area that the share is counted on.  Run P6 placed 14,864 um2,
3.20% of the final cell area.

Spare cells must total 2% of the instances, with none farther than 150 um
from any flop.  The groups stand on a grid over the flops with a pitch of at
most 200 um, so that no flop is farther than 200 / sqrt(2) = 141 um from a
group's centre.  Each group holds a mix of NAND, NOR, inverter, buffer, mux,
AOI, OAI and XOR cells with their inputs tied low, a tie cell to every eight
inputs so that the fanout limit holds.  The count is also taken 10% above
the share.  Run P6 has 528 cells in 24 groups, 2.17% of the instances, and
its farthest flop is 126.8 um from a group.  No spare flop is placed,
because a flop added after the tree would need a clock tap that an ECO
can't give without touching the tree.

Power
-----

Each rail has six taps on TopMetal2 from the chip grid, three on the north
edge and three on the south, at a sixth, a half and five sixths of the die's
width.  The static drop limit of 2% holds at 1.25 times the fade-and-pan
power.  Drop scales with current, so at the workload's own power the two
levels share 2% / 1.25 = 1.6%: 1.0% at the top (taps to partition pins and top
cells) and 0.6% in each partition (its TopMetal1 pins to its cells).  The
first estimate was 150 mW for the whole estimator.  The workload gives
127 mW (runs T9 and G3), 106 mA a rail at 1.2 V, and the four partitions draw
97 mW of it.

The top's grid has TopMetal2 straps of 10 um across the die, with VSS and VDD
alternating every 40 um, TopMetal1 straps of 2.2 um every 75.6 um a rail in
the strip, arms and channels, and Metal5 straps and Metal1 rails in the top's
own rows.  TopMetal2 runs east to west, so current goes north and south only in
TopMetal1, which is the top's own straps beside the partitions and the
partitions' supply pins over them.  The TopMetal2 straps reach those pins by
vias where they cross them.  The taps sit on the northmost and southmost
strap of each rail, and no strap runs north of the last one that crosses the
upper partitions' pins, so the north taps of both rails feed those partitions
directly.

The partitions' pins end about 7 um inside their outlines and the top's
TopMetal1 stops at the 10 um halo, so TopMetal1 alone joins neither the strip
to the lower partitions nor the lower partitions to the upper ones.
TopMetal2 bridges close both seams, with five TopVia2 cuts at each end.
Every pin of a lower partition is bridged to the pin above it in the upper
partition, which lines up because the rows are mirror images, and to the
nearest strip strap of its net.  The strip's straps are offset by 30 um so
that this strap is at most 16 um to the side.  No TopMetal2 strap runs in a
seam, and the seams are blocked on TopMetal2 while the grid is built,
because the grid builder's repair of the lanes between the partitions would
otherwise lay a strap there across the other rail's bridges.  Without the
bridges the partitions drew their current through the arms' few TopMetal1
straps, and the drop was 1.16% on VDD and 2.34% on VSS (run T9).

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop at 127 mW (run G3)
     - Worst place
   * - VDD
     - 0.65% (7.8 mV)
     - east arm beside ``u_scorer_1``
   * - VSS
     - 0.63% (7.6 mV)
     - east arm beside ``u_scorer_1``

Test
----

Full scan uses mux-D flops.  The floorplan step swaps every flop for its scan
twin, and the chains are stitched by location after a first placement: four
in each partition on ``scan_in[3:0]`` and ``scan_out[3:0]``, and four of the
top's own, three on ``clk`` and one on ``ring_clk``, on ports 16 to 19.
Partition ``p``'s chains use the top's ports ``4p`` to ``4p + 3``.  No chain
mixes clocks or ends on a synchronizer's first stage.  The scan ports stand in
the RTL with their outputs held low, so that the partition's LEF and RTL
agree.  In the partition's layout each chain reaches its ``scan_out`` through
an AND with ``scan_en``, so the port stays low outside shift, as in the RTL.  In scan shift both clocks run at 40 ns.

Memory BIST is started by a ring register while the core is idle.  The top's
two March controllers test the current-block and field-row SRAMs at the core
clock through their BIST ports, and each partition's controller tests its two
banks.  A March C- run is 2,560 accesses, and the field-row clear of 256
cycles follows.

Verification
------------

The reference model (``model/motion_model.py``) computes every candidate,
winner and vector word from the interface document, and
``model/make_cases.py`` writes the test cases under tests/cases.  The
testbench (``tb/motion_estimator_tb.sv``) drives the top's ports, answers
fetches from the case's memory image with a programmable round trip, runs the
ring, and compares every vector word with the model.

The partition is tested where it stands, by the top's testbench, for three
reasons.  Its ports follow the top's block schedule, which a bench of its own
would have to model again.  Its power must be that of the fade-and-pan
workload, which only the top's bench produces.  And every copy is exercised,
since all four score each block.  The partition's own sign-off configuration
names the copy ``dut.u_scorer_0`` of the top's bench.

Sizing record
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis (runs S1, S2, T5)
   * - partition at ``COLUMNS = 8``
     - 17,000 cells
     - 18,134 cells (17,367 without buffers and ties), then 18,207
   * - top's own logic
     - 13,000 cells
     - 12,815 cells (12,270 without buffers and ties), 4,918 flops

At 8 columns the partition comes within 7% of the plan.  At 4 columns its
multipliers, adder trees and row registers halve, which would leave it well
below 17,000, so ``COLUMNS`` is 8.  The partition's datapath is written for 8
columns only; the top and the package follow ``COLUMNS`` for both values.

RTL freeze
----------

The RTL is frozen at commit cb7bdba, the last change to rtl/ (the partition's
assertions wait for the reset pin).  With it the top's outline is fixed at
4,076.16 x 1,878.66 um (2.17:1): arms of 240 um with a 20 um margin, channels of
29.8 um and a south strip of 480 um, derived from the measured partition as the
floorplan section shows.  That die area, 7,657,719 um2, and the 8-column
rate of 2.86 blocks/us stand as goals in the top's sign-off configuration.
A later change to the RTL needs a reason from a report, a review or a failing
test, and is recorded in runs/.

The second review of the plan (cases R15 to R19 in the design review) gave
the only change since: the power-on reset pin ``por_n`` in place of both reset
pins low together (R16), and the synchronized stop of the fetch request
registers (R15).  Both are in the top's own logic, so the partition and its
signed-off layout are unchanged, and the outline stands.

The 150 MHz grade (release 2.0)
-------------------------------

Release 2.0 is a faster speed grade of release 1.2: the same function at
150 MHz (6.667 ns) at the slow corner, as a drop-in part for the same chip.
Both levels are synthesized and laid out afresh, from a copy of release 1.2's
sources with the grade's own patches applied after ECO 1's (grade150/).
Release 1.2 stays as it is and keeps being rebuilt with its recorded GDS.
The grade keeps release 1.2's levels, instances, clocks, modes, resets,
ports, outlines, pins and supply taps, and reads ``ID`` 0x4D450002.

Budgets at 6.667 ns.  The chip's neighbours run on the same clock, so every
port keeps its share of the period: the fetch port 65% from the clock pin
(4.333 ns), the pixel input 45% (3.0 ns) and the vector output 50% (3.333 ns)
from the mean clock arrival, the ring 20 ns, and the partition pins 60% (75%
for the scan pins in shift).  The grade's constraints
(constraints/\*_150\*.sdc) set the period and these delays over release
1.2's files.  The uncertainties, corners and 5% derates are release 1.2's.

Fetch port.  2.33 ns remain inside for the port registers' clock arrival,
their clock to output and the pin buffer.  The request outputs need the
registers' clock by about 1.45 ns at the slow corner, and every picosecond
before the core's mean arrival (about 3.9 ns) is hold to pad on the paths
from these registers into the core.  The fetch branch aims at 1.28 ns and
arrives at 1.34 to 1.35 ns on the routed top (run GT8).  Run GT5, at 1.20 ns,
left the paths into the response buffer's write pointer with +0.02 ns behind
their hold cells, and run GT2, at 1.39 ns, the request outputs at -0.01 ns.

SRAM read.  The macro's clock to output is 5.15 to 5.46 ns at the slow
corner, so with 0.22 ns of uncertainty about 0.9 ns is left for the wire and
the capture register's setup.  Every capture register sits at its macro's
pins, as in release 1.2, and the banks' read paths kept +0.64 ns at the
partition's placement (run GP1), so no SRAM is clocked early.

RTL changes.  The grade's RTL patch changes what the routed trial of release
1.2's RTL at 6.667 ns (run GT1) showed the layout can't close, and nothing
that the ports see except that a vector word leaves one cycle later.

.. list-table::
   :header-rows: 1

   * - Change
     - Path and slack that asked for it
     - Cost
   * - The winner select compares partitions 0 and 2 (west pins) and 1 and
       3 (east pins) first and registers each side's cheaper result, then
       compares the two sides into the winner register
     - ``g_partition[0].u_score_foot`` to ``u_winner_select.winner_word``,
       4 mm from the foot of the west arm to the east end through the
       four-way compare, -0.04 ns with the flow's extraction (GT1); +0.086 ns
       at 7.272 ns in release 1.2's sign-off
     - 102 flops; the winner is registered 66 cycles after the block's first
       window read instead of 65, of the 80 allowed, and the block
       sequencer's latency assertion counts one more cycle
   * - The candidate generator registers the right and bottom margins of the
       block (frame size less block position) instead of subtracting them
       in the path to the candidate registers
     - ``u_core_registers.frame_width`` to ``u_candidate_generator.cand_dx``,
       -0.03 ns (GT1) and -0.07 ns (GT5)
     - 18 flops; the margins settle at least four cycles before the first
       slot of a block reads them, so no result changes

The partition needed no change.  Its worst path at placement was +0.34 ns
(GP1), and its routed sign-off +0.467 ns setup and +0.026 ns hold (GS2).
The plan's estimate of about +0.14 ns for the pass-1 sums into the divider's
operand stage did not show: that path is no longer among the worst.

Floorplan and layout.  The partition keeps release 1.2's core of 1,747.68 x
657.72 um (flow/candidate_scorer_150.tcl sets it), and the top keeps its
outline, pins and supply taps, which the grade's sign-off holds with a frozen
table against release 1.2's final DEF of each level.  The top's layout
differs from release 1.2's in four places, each from a grade run:

* The core reset's synchronizer is held in a 60 x 40 um box at the middle of
  the strip's north edge.  At the west pin it lay 5.1 mm from
  ``u_scorer_3``'s ``rst_n``, which held +0.03 ns in GT4 and -0.32 ns in
  GT3, where a hold cell had landed on the reset's trunk.
* The ECO stage takes hold cells off paths that miss setup where every hold
  check through the cell keeps the hold margin without its delay, before it
  repairs setup.  GT3's 0.67 ns cell on the reset trunk had over 1 ns of
  hold slack behind it.
* Timing repair prices 1% of the period at up to 20% of cell area instead of
  the tool's 1.2%, because repair stopped with misses left while the top's
  cells fill under a quarter of its core.
* Every spare group holds all eight spare types of the top's list (release
  1.2's held five), 81 groups of eight, laid down at most 135 um apart.

The ECO's hold repair aims at 0.08 ns, because sign-off read the hold of a
current-block SRAM's BIST data pin 0.025 ns worse than the flow (GT6).

The route stage's own global route still ends over the derated capacity at
two gcells (GT8), one beside the west pin edge and one where the strip meets
the west arm, against 11 and 5 tracks in release 1.2.  Three attempts at
its cause did not remove it (runs/grade150.rst), and it stays open in
signoff/pending.

Power.  Dynamic power grows with the clock.  On the workload R7 measured
140.8 mW at the top and 26.6 mW in a partition, against 126.6 and 24.2 mW in
release 1.2 (R6), about 10% more.  The static drop at the workload's power
was 0.77% (VDD) and 0.73% (VSS) at the top and 0.103% and 0.082% in the
partition, within the 1.0% and 0.6% shares, and the two levels' drops summed
and scaled to 1.25 times that power give 1.09% and 1.01% against the 2%
limit.

The four-column derivative (release 3.0)
----------------------------------------

Release 3.0 is a smaller part for converters that need no more than 1080p60.
Each partition scores 4 pixel columns a cycle (``COLUMNS = 4``), so it takes
two candidates a block, a block has eight candidates, and a block slot is 64
cycles: 2.148 M blocks/s at 137.5 MHz against the 1.944 M that 1080p60 needs.
The clock, ports, modes, resets, memories, pin edges, layers, supply taps and
every limit are release 1.2's, and ``ID`` reads 0x4D450003.  The interface
document's Releases section gives what the ports see.  Both levels are
synthesized and laid out afresh in build/col4 (``make col4-TARGET``), from a
copy of release 1.2's sources with the derivative's patches (col4/) applied
after ECO 1's.  rtl/ is untouched, and releases 1.2 and 2.0 are still rebuilt
with their recorded GDS.

Sizing.  The first synthesis at 4 columns replaces the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Ceiling in the lock
     - First synthesis (runs CP1, CT1)
   * - partition at ``COLUMNS = 4``
     - about 12,000 cells
     - 24,000
     - 14,830 cells (14,828 in the floorplan's count), 3,673 flops
   * - top's own logic
     - about 13,000 cells
     - 26,000
     - 12,492 cells, 4,902 flops

The top comes within 4% of its estimate, and the partition lands 24% above
its own.  The estimate halved the multipliers, adder trees and row registers,
but two stores keep a whole block whatever the column count.  The reference
buffer holds one candidate's 16 aligned beats with their current beats, 16 x
(32 + 32) = 1,024 flops, because pass 2 reads the block again after pass 1.
The current-block store holds two 8 x 64-bit buffers, another 1,024 flops.
Both levels stay well under their ceilings.

Partition outline.  The first floorplan took the plan's shape of about 1,635
x 510 um and grew it to the area that 54% asks for, with 287,822 um2 of cells,
53,314 um2 more for the scan flops, 10% growth and 186,361 um2 of banks.  The
die came out 1,860.48 x 582.12 um (CP1).  With two of those side by side the
top would be 4,271 um wide, and 8.3 mm2 at 2.2:1, over the 7,000,000 um2
limit.  The plan's shape is now narrower than the two banks (1,625 x 700 um in
flow/candidate_scorer_col4.tcl), so the banks set the width and the core
grows north to the same area: core 1,609.44 x 646.38 um, die 1,624.8 x 661.5
um, 54.0% expected utilization (CP2).  The pins stay on the west short edge
next to the logic.

Top outline.  The array, orientations, 240 um arms with their 20 um margin,
30 um channels, pin edges and data flow are release 1.2's.  The width follows
from the arms, partitions and channel, 2 x 260 + 2 x 1,624.8 + 30 = 3,799.6
um, 3,799.68 um on the grid.  The height is the strip plus 2 x 661.5 + 30 um
and a 20 um north margin, so the strip sets the ratio.  For 2.2:1 the die
must be at least 1,727 um high, a strip of 355.32 um in whole rows, and the
area limit allows at most 1,842 um, a strip of about 469 um.  The strip takes
453.6 um (120 rows), which gives the top's logic the most room under the
limit with 0.7% to spare, since its route overflow sat in the strip in
release 1.2.  The die is 3,799.68 x 1,829.52 um, 2.08:1 and 6,951,591 um2,
9% under release 1.2's 7,657,719 um2, against the plan's figure of about
3,820 x 1,737 um.  The supply taps stand at x = 633, 1,900 and 3,166 um on the
north and south edges.  Both outlines stand as goals in the derivative's
sign-off configurations.

Strip straps.  Each pin of a lower partition is bridged on TopMetal2 to the
nearest strip strap of its net, which must lie within 18.9 um, a quarter of
the 75.6 um pitch.  The strap offset counts from the core's west edge, 7.68
um in from the die's.  ``u_scorer_0``'s VDD pins (R0 at x = 260.16 um) lie
22.14 um past a pitch, and those of the mirrored ``u_scorer_1`` (at 1,914.72
um) 73.14 um past one, so a VDD strap's centre must lie 3.24 to 16.44 um past
a pitch.  Release 1.2's offset of 30 um puts it at 37.68 um, and the first
floorplan stopped:

::

    grid: no VDD strap of the strip within 18.9 um of x = 1963.14 um

An offset of 8.0 um (centre at 15.68 um) builds the grid, but one strap's via
stacks then stood at x = 242.5 um in the gcell at the west arm's foot, the
last one over capacity (CT3).  The straps now sit 6.0 um past a pitch, an
offset of 73.92 um (one pitch on from -1.68 um), which moves that strap to x =
232.8 um, out of the gcell.

Route derates.  The route stage's global route keeps part of Metal2 and
Metal3 for the detailed router.  With release 1.2's 0.65 and 0.3 it ended 15
tracks over at the arms' feet and in the strip (CT1), with 0.5 and 0.25, as
in release 1.2's T19, 11 tracks over (CT2), and with Metal2 at 0.4 one track,
at the west arm's foot (CT3).  The derivative keeps 0.4 and 0.25, and with
the straps moved the route stage ends with no overflow (CT4).  Every detailed
route was clean.

Latency.  After the last slot's last read come 7 cycles to its pass-1 sums,
PASS_CYCLES + 5 = 21 cycles through pass 2, the local best and the two pin
registers, so ``SCORE_LATENCY`` is (SLOTS - 1) x SLOT_CYCLES + 2 x PASS_CYCLES
+ 14, which is 78 cycles at 4 columns and release 1.2's 62 at 8.  The bench
measured the winner 81 cycles after the block's first window read (CB2),
against the 96 allowed and the plan's estimate of about 81.

RTL changes.  The derivative's RTL patch (col4/rtl.patch) writes the
partition's datapath for ``COLUMNS`` and sets the package to 4.  The top
already followed ``COLUMNS``, and its only change is the ``ID`` value.

.. list-table::
   :header-rows: 1

   * - Change
     - At 4 columns
   * - A pass takes one beat a cycle (``BEAT_BITS``, ``BEAT_WIDTH``)
     - half a block row, 4 pixels or 32 bits, and 16 beats a pass; the
       schedule gives 16-cycle passes and 32-cycle slots
   * - The window port reads the bank word pair that holds the beat and
       works out a byte rotate over the pair while the banks are read; the
       aligner takes ``COLUMNS`` bytes from it
     - the beat's first pixel is the candidate's ``dx`` plus 0 or 4, so the
       row's shift and swap of release 1.2 become one 4-bit rotate
   * - Pass 1 has 2 x ``COLUMNS`` multipliers (``r*r`` and ``c*r``), an
       adder tree in groups of four, and accumulators that restart on beat 0
     - 2 x 4 multipliers, one group; the sums are ready after beat 15
   * - The current-block store, reference buffer and pass 2 read beats
     - pass 2 handles 4 pixels a cycle, and its cost is registered
       PASS_CYCLES + 5 = 21 cycles after its start
   * - The gain fit starts PASS_CYCLES - 8 cycles after the sums are ready
     - 8 cycles, because the divider takes 13 cycles against pass 2's 21;
       a new assertion ("block start while the gain fit waits for its
       sums") checks that no block start replaces the current block's sum
       before the divider takes it
   * - ``SCORE_LATENCY`` from the formula above
     - 78 cycles
   * - ``ID`` in the ring slave
     - 0x4D450003

Timing.  The partition placed at its first outline with +0.624 ns of setup
and +0.061 ns of hold (CP1).  Routed at its final outline, the flow read
+0.238 ns setup, +0.139 ns hold at the slow corner and +0.038 ns at the fast
corner (CP2), and its sign-off +0.594 ns and +0.039 ns with SIGNOFF PASS
(CS3).  The top placed at +0.662 ns in the layout's constraints (CT1), and
the routed top of CT4 reads +0.237 ns setup, at a fetch request output as in
release 1.2, and +0.029 ns of hold at the fast corner with the flow's
extraction.  Its sign-off read +0.256 ns of setup at the same output and
+0.011 ns of hold at a current-block SRAM's BIST address pin (CS4, and again
in R8).

Power.  On the workload a partition drew 20.5 mW at sign-off (CS3), against
24.2 mW in release 1.2 (R6).  Candidates a second halve, but the partition's
power does not follow them, since of the 20.5 mW the clock tree draws 4.4 mW
and the banks 3.1 mW, and its registers, which the block stores and the
reference buffer keep at release 1.2's count, 10.8 mW.  The partition's
static drop was at most 0.06%, within its 0.6% share.  The top drew 112.0 mW
against release 1.2's 126.6 mW, the whole saving in the partitions, with a
static drop of 0.58% on VDD and 0.64% on VSS from the six taps a rail, within
the 1.0% share (CS4).  The two levels' drops summed and scaled to 1.25 times
that power give 0.80% and 0.87% against the 2% limit.

The low-power part (release 4.0)
--------------------------------

Release 4.0 is release 1.2 at less power: the same function, clock, modes,
ports, ``ID`` (0x4D450002), outline, pins and supply taps, so the converter
chip takes it as a drop-in, at most 107.6 mW on the workload at 137.5 MHz
(typical corner, ``func``) against release 1.2's 126.6 mW (R6).  Both levels
are synthesized and laid out afresh in build/lp (``make lp-TARGET``) from a
copy of release 1.2's sources with the part's patches (lowpower/) applied
after ECO 1's.  rtl/ and every file that builds releases 1.1 to 3.0 keep
their content, apart from flow steps that run only where a layout's settings
ask for them.  The part's constraints and layout settings are files of its
own.

Baseline.  Sign-off's power of release 1.2's layouts, taken from R6's
sign-off runs (power/instances.tsv, with the netlist for the cells that carry
no unit in their names), summed by ``make lp-power-baseline``
(scripts/power_breakdown.py).  Leakage is a class of its own, so the other
classes hold internal and switching power.  A clock buffer counts with the
unit that holds most of the registers it clocks, and a logic cell with the
unit of the registers that its output reaches first; most of the clock
tree's power sits in buffers shared by units (2.8 of 4.8 mW in the
partition, 6.1 of 8.6 mW at the top), so the clock column of a unit is
rough.  Figures in mW:

.. list-table:: Release 1.2 by class (R6)
   :header-rows: 1

   * - Class
     - Partition (each of four)
     - Top's own
   * - clock tree
     - 4.770
     - 8.602
   * - clock gates
     - 0.065
     - 0.054
   * - registers
     - 12.999
     - 17.502
   * - logic
     - 3.247
     - 1.534
   * - SRAMs
     - 3.111
     - 2.049
   * - leakage
     - 0.007
     - 0.113
   * - total
     - 24.198
     - 29.854 (126.648 with the four partitions)

.. list-table:: Release 1.2 by unit, largest first (R6): flops, clock tree, registers, logic and SRAMs, total
   :header-rows: 1

   * - Level
     - Unit
     - Flops
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Total
   * - partition
     - pass 1 (``u_pass1``)
     - 423
     - 1.062
     - 2.925
     - 1.524
     -
     - 5.512
   * - partition
     - pass 2 (``u_pass2``)
     - 314
     - 0.648
     - 1.814
     - 0.370
     -
     - 2.834
   * - partition
     - gain divider (``u_divider``)
     - 262
     - 0.677
     - 1.324
     - 0.337
     -
     - 2.339
   * - partition
     - window port (``u_window_port``)
     - 242
     - 0.475
     - 1.546
     - 0.068
     -
     - 2.089
   * - partition
     - reference buffer (``u_reference``, gated)
     - 1,024
     - 0.309
     - 1.458
     - 0.299
     -
     - 2.088
   * - partition
     - pin registers
     - 228
     - 0.485
     - 1.219
     - 0.054
     -
     - 1.758
   * - partition
     - current-block store (``u_current``, gated)
     - 1,129
     - 0.496
     - 0.940
     - 0.221
     -
     - 1.692
   * - partition
     - two window banks
     -
     - 0.015
     -
     - 0.160
     - 3.111
     - 3.287
   * - partition
     - March controller, local best, aligner
     - 289
     - 0.545
     - 1.693
     - 0.207
     -
     - 2.446
   * - top
     - window loader (mostly gated)
     - 1,983
     - 1.973
     - 3.241
     - 0.605
     -
     - 5.876
   * - top
     - broadcast pin stages (``u_shared_pin``)
     - 640
     - 1.793
     - 3.559
     - 0.200
     -
     - 5.552
   * - top
     - current-block buffer
     - 292
     - 0.722
     - 1.491
     - 0.100
     - 2.027
     - 4.342
   * - top
     - broadcast arm stages (``u_shared_arm``)
     - 320
     - 0.782
     - 1.855
     - 0.471
     -
     - 3.109
   * - top
     - score route, arm and foot
     - 426
     - 0.814
     - 2.150
     - 0.034
     -
     - 3.000
   * - top
     - candidate generator
     - 182
     - 0.413
     - 0.975
     - 0.059
     -
     - 1.447
   * - top
     - March controllers (``u_top_bist``)
     - 186
     - 0.306
     - 1.098
     - 0.002
     -
     - 1.406
   * - top
     - candidate arm and pin stages
     - 144
     - 0.094
     - 0.862
     - 0.012
     -
     - 0.968
   * - top
     - register set, winner select, field rows, vector output, block sequencer
     - 407
     - 0.961
     - 2.122
     - 0.034
     - 0.022
     - 3.139

Where it goes.  Registers are 54% of the partition and 59% of the top's own
power, and an ungated flop costs 4.5 to 7 uW at every edge whether it loads
or not (the kit has no enable flop), while one behind a closed gate costs
0.1 to 1.4 uW (the reference buffer and current-block store).  The clock
tree follows the same registers.  So the savings rank as follows, each
estimate from the flops of the unit, the share of the workload's cycles in
which its data is valid, and 4.5 uW a flop:

.. list-table:: Savings ranked from the baseline
   :header-rows: 1

   * - Rank
     - Change
     - Estimate
   * - 1
     - gates on the partition's pass 1, pass 2, divider, local best,
       aligner and window-port capture, open about a third of the cycles
       (pass 1 and the capture) or a twentieth (divider stages, local best)
     - 4.3 mW a partition, 17 mW in all
   * - 2
     - the March controllers' clocks gated while they are idle, which in
       ``func`` is always (partition and top)
     - 0.45 mW a partition, 0.85 mW at the top
   * - 3
     - gates on the top's broadcast arm stages, the SRAM captures, the
       candidate generator, the register set and the vector output
     - 3.5 mW at the top
   * - 4
     - the clock tree below closed gates (partition 4.8 mW, top 8.6 mW)
     - 1 to 2 mW a partition, 1 to 2 mW at the top
   * - 5
     - operands held still while not valid (pass 1's multiplier operands,
       the broadcast and candidate buses at their source)
     - 0.5 to 1 mW a partition, 0.3 mW at the top
   * - 6
     - a window bank enabled only when its word is read (a quarter of the
       reads at no byte shift)
     - 0.4 mW a partition
   * - 7
     - power recovery on the routed layouts (downsizing on paths with slack
       to spare)
     - 0.3 to 0.5 mW a partition
   * - 8
     - no repair on paths that can't toggle in the mode they are timed in
     - small

The partition pin registers, the top's partition pin stages, the score
route's arm and foot stages, the winner select and the fetch port's
registers stay ungated (design review L3) and save only where their data is
held still at its source.  The SRAM capture registers open on the
functional read or on any cycle of a BIST run (L4).

The QHD part (release 5.0)
--------------------------

Release 5.0 is release 2.0's function for a converter that also takes 2560 x
1440 frames at 50 frames a second: frames up to 320 x 180 blocks at 150 MHz.
Its top is built from a copy of release 2.0's sources with the part's patches
(qhd/), and laid out again on release 2.0's outline, pins and supply taps.
Its partition is release 2.0's hardened ``candidate_scorer`` with the views,
GDS and sign-off report of R7's layout, so no partition is laid out for it.
Levels, instances, clocks, modes, resets and ports are release 2.0's, and
``ID`` reads 0x4D450004.

Width.  A QHD block row is 320 vector words, so every count and compare that
holds a block column, a word column of the frame or ``W`` has 9 bits: the
block column, the loader's fetch and consumer columns and their end-of-row
tests, the field-row fill count and addresses, and the generator's clamps.
``W[8]`` goes in ``FRAME_SIZE`` bit 16.  The partition takes ``blk_x[7:0]``
and reads only bits 3:0, so its ports are unchanged.

Field rows.  Each field row is one block row of vector words in the kit's
512x32 (416.64 x 191.34 um).  Its clock to output at the slow corner is 6.38
to 6.69 ns, 6.70 to 7.02 ns with the 5% derate, more than the period with the
uncertainty and the capture register's setup, so a read is captured at the
second edge after it.  The kit gives no cycle time, and the access takes
about the whole period, so we keep each SRAM idle for one cycle after every
access, in ``func`` and BIST.  The RTL asserts both rules, the bench's model
of the SRAM gives wrong data when either is broken, and the constraints hold
a multicycle path of 2 (setup) and 1 (hold) from each SRAM's clock pin to its
capture registers.  Two 256x32s a row were rejected for 24% more SRAM area
and two more BIST rows, and an early clock for the 512x32 because its read
would then rest on the tree's skew at every corner.

Rate.  At 150 MHz a QHD frame lasts 3,000,000 cycles and its blocks take
57,600 x 48 of them, which leaves 1,305 cycles of overhead for each of the 180
block rows.  A row's overhead is its drain (under 80 cycles), its previous
field row (160 fetched words) and its first 16 window columns (384 words),
about 990 cycles at 0.6 words a cycle with 24 credits and a 40-cycle round
trip.  Storing a fetched field word takes four cycles with the idle cycles,
640 a row, which fits inside the fetch only if the field words come among the
window words, at most one in four cycles; fetched as a burst first they would
cost about 1,320 cycles.  The loader therefore fetches the row's field words
among its first 16 columns' window words, in an order that the request and
consumer walks share, and lets the next row's requests leave once the row's
last block has started.  The bench measures the row at the 40-cycle round
trip, and the goal is at least 50 QHD frames a second.

Floorplan.  The field rows stay in the middle of the south strip beside the
candidate generator, on the die's south edge with their pins up.  The strip
is 480 um high, so 289 um of logic remain above them, against 361 um in
release 2.0.  Their capture registers are held at their pins, and the
partitions' pin stages beside the partitions' pins.

Budgets.  Uncertainty, corners, derates, port budgets and partition pin
budgets are release 2.0's.  IR drop keeps the top's share of 1.0%, and with
R7's partition drop summed and scaled to 1.25 times the workload it stays
under 2%.  The top is expected about 400 cells over release 2.0's 13,414.
