Motion estimator integration
============================

The motion estimator (``motion_estimator``) is a hard block of 4,076.16 x
1,878.66 um in IHP SG13G2, with its origin at the lower-left corner.  It
contains four placed copies of the candidate-scoring partition
(``candidate_scorer``) and twelve SRAMs, and it runs its core at 137.5 MHz
from ``clk`` and its register ring at 20 MHz from ``ring_clk``.  Every signal
pin lies on the die edge: the pixel input, fetch port, clock and two resets on
the west edge, the vector output on the east edge, the ring at the west end of
the north edge and the test pins on the south edge.  The chip grid feeds the
block on TopMetal2.  The ports, registers and behaviour are specified in the
interface document (Motion estimator interfaces), and these notes give what the
chip team needs to place and join the block.  Each figure names the run that
made it, as listed in Runs.  The tops of run R19 are those of run R18 with
the antenna stage added after their last ECO round (antenna diodes and metal
bridges, runs/antennas.rst), and a figure named R18 is of R18's layouts.
Pin and supply positions are those of release 1.1's signed-off top (run
R5).  Release 1.2's own top keeps them, and sign-off's frozen check holds
its outline, pins and ports against release 1.1's final DEF (run R19).

Release 1.2 (ECO 1)
-------------------

Release 1.2 changes the function of release 1.1.  A block is flat when ``d <
16384`` instead of ``d < 4096``, and ``ID`` reads 0x4D450002 instead of
0x4D450001.  Software tells the parts apart by ``ID``, and the chip team by the
GDS digests of the hand-off manifest.

The partition is ECO 1 on release 1.1's partition, made with metal and vias
alone.  Its cells, pins, clock tree and grid are release 1.1's, and only
Metal2 to Metal4 and Via1 to Via3 differ from release 1.1's partition GDS (run
R6).  runs/eco1.rst gives the patch, the nets and the comparison.

The top is a layout of its own, made from synthesis of release 1.2's RTL, so
its cells, clock trees, scan chains and wiring are new.  It keeps release
1.1's outline, every pin at the same place and layer, and the six supply taps
of each rail at the same points, so the chip's floorplan, pin routes and grid
serve either release.  Its placement differs from release 1.1's, so a chip
that moves to release 1.2 needs new base and metal masks over the block, and
not only the partition's seven.  The figures below are release 1.2's.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 GDS (SHA-256)
     - Release 1.2 GDS (SHA-256)
   * - ``candidate_scorer``
     - 7fdc0959...
     - 67f653cd... (R6)
   * - ``motion_estimator``
     - 145c5a97...
     - 626af9f7... (R19)

Release 2.0 (150 MHz grade)
---------------------------

Release 2.0 is a faster speed grade of release 1.2: the same function with
``clk`` at up to 150 MHz (6.667 ns) at the slow corner, signed off at that
period, where release 1.2 is signed off at 137.5 MHz (7.272 ns).  Both levels
were laid out afresh, but the top keeps release 1.2's outline, every pin at
the same place and layer, and the six supply taps of each rail at the same
points, so the grade is a drop-in part: the chip's floorplan, pin routes and
grid serve either release.  The partition keeps its outline too.  Sign-off's
frozen check holds the top's outline, pins and ports against release 1.1's
final DEF, whose places release 1.2 keeps, and the partition's outline
against release 1.2's (run R19).

Both releases read ``ID`` 0x4D450002, so software cannot tell them apart and
need not.  The chip team tells them apart by their hand-off: release 2.0's
views are made by ``make grade-handoff`` into a folder of their own
(build/g150/handoff), with a manifest that names the run, the commit and the
SHA-256 of every file, and the GDS digests differ from release 1.2's: the
partition's is c8f0d70a... (run R7) and the top's aa9d7daf... (run R19).  The
cell names are the same (``motion_estimator`` and ``candidate_scorer``), so
the chip's netlist instantiates either.  A chip clocked above 137.5 MHz must
take release 2.0's views and constraints, whose port delays are the shares of
6.667 ns below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.2 (7.272 ns)
     - Release 2.0 (6.667 ns)
   * - ``ref_*``, from the clock pin
     - 4.73 ns
     - 4.333 ns
   * - ``pix_*``, from the mean clock arrival
     - 3.27 ns
     - 3.0 ns
   * - ``vec_*``, from the mean clock arrival
     - 3.64 ns
     - 3.333 ns
   * - ``ring_*``
     - 20 ns
     - 20 ns

Release 2.0 offers each vector word one cycle later than release 1.2
(interface document, section Releases).  Its figures of power, drop, clock
arrival and skew are its own and stand in the checklist under the grade's
configurations; the sections below give release 1.2's.  Note that release
2.0's top is not signed off.  In runs R18 and R19 it failed sign-off's
static drop check alone, with 1.08% on ``VDD`` against the 1% limit.

Release 3.0 (four-column derivative)
------------------------------------

Release 3.0 is a smaller part for converters that need no more than 1080p60.
Each partition scores 4 pixel columns a cycle instead of 8, so a block has
eight candidates instead of twelve and takes 64 cycles instead of 48: 2.148 M
blocks/s at 137.5 MHz, against the 1.944 M that 1080p60 needs.  ``ID`` reads
0x4D450003, so software can tell it from releases 1.2 and 2.0.  The clock,
ports, resets, modes, pin edges and layers, the timing budgets of every port,
and the count, ports and clocks of the scan chains are release 1.2's, and the
ports behave as the interface document gives for 4 columns (section
Releases).  The cell names are the same (``motion_estimator`` and
``candidate_scorer``).

The layout is new at both levels, so the chip's floorplan must be made for it:
it is no drop-in part for release 1.2 or 2.0.  The top is 3,799.68 x 1,829.52
um (2.08:1, 6.95 mm2, against release 1.2's 4,076.16 x 1,878.66 um) and the
partition 1,624.8 x 661.5 um.  The pins keep their edges, layers, order and
pitch, but their places differ, and so do the supply taps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Release 1.2 and 2.0
     - Release 3.0
   * - ``pix_valid`` to ``ref_rsp_data[63]``
     - west, Metal3, x = 0.36 um
     - y = 241.08 to 375.48 um
     - y = 227.64 to 362.04 um
   * - ``vec_valid`` to ``vec_data[31]``
     - east, Metal3
     - x = 4,075.80 um, y = 294.00 to 322.56 um
     - x = 3,799.32 um, y = 280.56 to 309.12 um
   * - ``ring_clk`` to ``ring_out_frame``
     - north, Metal4, x = 131.04 to 149.28 um
     - y = 1,878.30 um
     - y = 1,829.16 um
   * - ``scan_en``, ``test_mode``
     - south, Metal4, y = 0.36 um
     - x = 1,615.68 and 1,616.64 um
     - the same
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south, Metal4, y = 0.36 um
     - x = 795.36 to 3,724.32 um
     - x = 795.36 to 3,447.84 um

Each west pin lies 13.44 um lower than in release 1.2, and each east pin
13.44 um lower on the new east edge.  The taps of each rail stand at a sixth,
a half and five sixths of the new width, on the rail's northmost and
southmost TopMetal2 straps, and the straps keep release 1.2's pitch and
width from the die's south edge.

The chains were stitched by placement in each of release 3.0's layouts, so
their lengths and the order of their flops differ from release 1.2's.  The
chip's patterns must be generated from release 3.0's netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.2, flops a chain
     - Release 3.0, flops a chain
   * - 0 to 15, four in each partition
     - ``clk``
     - 1,006, 1,006, 1,006 and 1,005
     - 919, 919, 919 and 916
   * - 16 and 17
     - ``clk``
     - 1,532
     - 1,525
   * - 18
     - ``clk``
     - 1,531
     - 1,523
   * - 19
     - ``ring_clk``
     - 392
     - 392

The chain lengths are those of the scan checks of run R18 (C33 and C35).

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - x (um)
     - y (um)
   * - ``VDD``
     - TopMetal2
     - 633.0, 1,900.0, 3,166.0
     - 1,747.56 (north) and 67.56 (south)
   * - ``VSS``
     - TopMetal2
     - 633.0, 1,900.0, 3,166.0
     - 1,787.56 (north) and 27.56 (south)

On the same workload (the bench's ``workload`` run of the same case, made
again for 4 columns) the top draws 111.4 mW at the typical corner, of which
each partition takes 20.5 mW, against 126.7 mW and 24.2 mW in release 1.2
(the tops in run R18, the partitions in CS3 and R6).  The saving is
almost all in the partitions, 15% each: their datapath switches less, but
most of a partition's power is in its registers and clock tree (10.8 and
4.4 mW), and the block stores and the reference buffer keep their size at 4
columns.  The top's own cells and SRAMs draw 29.2 mW, against 29.9 mW in
release 1.2.  The static drop at that power is 0.57% on ``VDD`` and 0.62% on
``VSS`` at the top (R18) and 0.063% and 0.051% in a partition (CS3), within
the 1.0% and 0.6% shares.

Release 3.0's hand-off views are made by ``make col4-handoff`` into
build/col4/handoff, with a manifest as for the other releases.  Its other
figures of power, clock arrival and skew stand in the checklist under the
derivative's configurations; the sections below give release 1.2's.

Release 4.0 (low-power part)
----------------------------

Release 4.0 is release 1.2 at less power, as a drop-in part.  Its function,
``ID`` (0x4D450002), clock, modes, resets, ports, timing budgets, outline,
pin places and layers, and its six supply taps a rail are release 1.2's, so
the converter chip takes it in release 1.2's place with no change to its
floorplan, its routes to the block or its software: nothing that software
can read tells release 4.0 from releases 1.2 and 2.0.  In ``func`` and
``bist`` every output port matches release 1.2 in every cycle after the
power-on reset (``make lp-identity``, over the bench's twelve runs).
Sign-off's frozen check holds the top's outline, pins and ports against
release 1.1's final DEF, whose places release 1.2 keeps, and the partition's
outline, pins and ports against release 1.2's (run R19).

Scan is not identical.  Both levels were laid out afresh and the chains
stitched again by placement, so the chain count, the scan ports and the
clocks that each chain shifts on are release 1.2's, but the order of the
flops in each chain is new, and the top's chains 16 and 17 each hold one more
flop (the two registers that mark a field-row read a cycle later).  Release
1.2's scan patterns fail on good release 4.0 parts: the chip's patterns must
be generated again from release 4.0's netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.2, flops a chain
     - Release 4.0, flops a chain
   * - 0 to 15, four in each partition
     - ``clk``
     - 1,006, 1,006, 1,006 and 1,005
     - 1,006, 1,006, 1,006 and 1,005
   * - 16 and 17
     - ``clk``
     - 1,532
     - 1,533
   * - 18
     - ``clk``
     - 1,531
     - 1,531
   * - 19
     - ``ring_clk``
     - 392
     - 392

The chain lengths are those of the scan checks of run R18 (C33 and C36).

Power on the workload at the typical corner (``func``, the bench's
``workload`` run), against release 1.2, in mW: partition 24.20 to 13.53 each
(R6 against R13), top 126.66 to 77.94 (both R18).  Of release 4.0's
top, sign-off's classes give 7.96 mW to the clock tree, 12.18 to registers,
1.66 to logic, 0.10 of leakage and 56.14 to the blocks (the four partitions at
the 13.52 mW of their own R18 run, and the SRAMs).  runs/power_r9_lp.rst gives
the classes by unit for R9's layouts.

At 2.8646 M blocks/s the block takes 27.2 nJ a block, against 44.2 nJ in
release 1.2.  The static drop at the new power is 0.42% at the top
(sign-off's ``ir`` check, R18), and the supply taps and straps are release
1.2's.

Release 4.0's hand-off views are made by ``make lp-handoff`` into
build/lp/handoff from its own sign-off's parasitics, with a manifest as for
the other releases.

Release 5.0 (QHD part)
----------------------

Release 5.0 is release 2.0 for frames up to 2560 x 1440 (320 x 180 blocks)
as well as 1080p, at up to 150 MHz.  Its partition is release 2.0's hardened
``candidate_scorer``, the same GDS, LEF, Liberty and netlist as R7's, and
only the top was laid out again, on release 2.0's outline with every pin at
the same place and layer and the six supply taps of each rail at the same
points.  Sign-off's frozen check holds the top's outline, pins and ports
against release 2.0's final DEF (run R19), so the part fits release 2.0's
chip floorplan.  Its clock, modes, resets, port budgets (release 2.0's shares
of 6.667 ns) and partition pin budgets are release 2.0's.

Software must set it up differently for QHD, and it reads ``ID`` 0x4D450004:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 2.0
     - Release 5.0
   * - ``FRAME_SIZE``
     - bits 7:0 ``W`` (1 to 240), bits 15:8 ``H`` (1 to 135)
     - bits 7:0 ``W[7:0]``, bit 16 ``W[8]`` (``W`` 1 to 320), bits 15:8
       ``H`` (1 to 180); QHD is 0x1B440
   * - ``REF_STRIDE``, ``FIELD_STRIDE`` for QHD
     -
     - 320 and 160 words
   * - ``ID``
     - 0x4D450002
     - 0x4D450004

The reset value of ``FRAME_SIZE`` stays 0x87F0 (240 x 135), and bit 16 reads
0 after reset, so software written for 1080p runs the part unchanged.  The
field-row clear after a core reset or a BIST run takes 1,024 cycles instead of
256, and ``pix_ready`` stays low through it.

The two field rows are the kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x
191.34 um, in the middle of the south strip on the die's south edge, where
release 2.0 has its 256x32s.  Their read at the slow corner takes more than a
period, so a read is captured at the second edge after it and each SRAM is
idle for one cycle after every access, in ``func`` and in BIST; the
constraints hold a multicycle path of 2 for setup and 1 for hold from each
field row's clock pin to its capture registers, in ``func`` and ``bist``.
Memory BIST of a field row makes one access every other cycle over 512 words.
``BIST_RESULT`` keeps its bits.

Frame rate at 150 MHz, from the bench's ``slow_fetch`` run at the fetch
port's 40-cycle round trip (QB1): a QHD block row takes 16,394 cycles, 320 x
48 for its blocks and 1,034 of overhead, so a QHD frame takes 180 x 16,394 =
2,950,920 cycles and the part runs 50.8 QHD frames a second against 50.  A
1080p block row takes 240 x 48 = 11,520 cycles plus the same overhead, about
12,550 cycles, or about 88 frames a second; that figure is derived from the
QHD row's measured overhead, not measured at 1080p.  The block rate inside a
row is release 2.0's, 3.125 blocks/us.

Power on the workload at the typical corner (``func``), by class, against
release 2.0, in mW (both R18): clock tree 11.00 to 10.51, registers 19.65 to
21.21, logic 1.88 to 2.91, SRAMs 2.23 to 3.26, clock gates and leakage 0.17
in both, and the four partitions 106.48 in both, for 141.41 to 144.53 mW.
The part's workload includes QHD frames, but each partition counts at its
own sign-off run's 26.62 mW on release 2.0's 1080p workload, so only the
top's own classes are measured on QHD.  At 3.1248 M blocks/s the block takes
46.3 nJ a block, against 45.3 nJ in release 2.0.  The static drop is 1.05% on
VDD and 0.82% on VSS at the top (run R18; 1.05% and 0.80% in R19), and
summed with the partition's and scaled to 1.25 times the power, 1.44% and
1.12% (R18).  The top's 1.05% on VDD is over sign-off's 1% limit, so in R18
and R19 the top failed the static drop check alone and is not signed off.

Release 5.0's hand-off views are made by ``make qhd-handoff`` into
build/qhd/handoff: the top's from its own sign-off parasitics, and the
partition's from release 2.0's partition as release 2.0's sign-off judged it,
with R7's GDS, LEF, netlist and Liberty.

Scan is laid out again at the top, with the same ports and clocks.  The
partitions' chains are release 2.0's.  The top's chains are longer by the
9-bit counts, the field rows' access spacing and the BIST addresses, and the
chip's patterns must be generated from release 5.0's netlists:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 2.0, flops a chain
     - Release 5.0, flops a chain
   * - 0 to 15, four in each partition
     - ``clk``
     - 1,006, 1,006, 1,006 and 1,005
     - 1,006, 1,006, 1,006 and 1,005
   * - 16 and 17
     - ``clk``
     - 1,572
     - 1,613
   * - 18
     - ``clk``
     - 1,572
     - 1,611
   * - 19
     - ``ring_clk``
     - 392
     - 394

The chain lengths are those of the scan checks of run R18 (C34 and C37).

Outline and layers
------------------

The block takes every metal of the kit.  Its signals are routed on Metal2 to
TopMetal2, and the routed layout also holds 49 mm of Metal1 wire (run R18).
Its grid has Metal1 rails and straps on Metal5, TopMetal1 and TopMetal2.  The
abstract obstructs all seven layers over the whole outline, so no chip wire may
cross the block.  Signal pins are 0.72 x 0.2 um shapes at the die edge, on
Metal3 on the west and east edges and on Metal4 on the north and south edges,
two tracks apart.  The supply pins are the TopMetal2 straps of the block's grid
(see Power).

Antennas
--------

Every input of an SRAM in the top has an antenna diode (``sg13g2_antennanp``)
just outside its pin, every gate of the top that an SRAM or a partition
drives has one beside it, and every partition input has one inside the
partition beside its pin.  A chip wire never joins the block's nets, so the
chip's own antenna check needs nothing from the block.  The block's final
GDS, read with the wires and gates inside its SRAMs and partitions and with
a driver or diode counted only from the metal layer that joins it, holds no
gate at the kit's antenna limits (``make antenna-gds``, runs/antennas.rst,
figures in the table of the README).

Ports and timing budgets
------------------------

The block is signed off with the budgets below outside its pins, which the
chip's logic must keep.  An input budget is the latest time, after the clock
edge it counts from, at which the input may arrive at the pin, and an output
budget is the time that the chip's logic needs after the pin.  In the
sign-off constraints each input is driven by ``sg13g2_buf_4`` and each output
drives 10 fF, with 0.22 ns of setup and 0.05 ns of hold uncertainty and
5% derates, early and late.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - func and bist
     - scan_shift
     - Counted from
   * - ``ref_req_ready``, ``ref_rsp_valid``, ``ref_rsp_data[63:0]``
     - in
     - clk
     - 4.73 ns
     - 4.73 ns
     - the clock edge at the ``clk`` pin
   * - ``ref_req_valid``, ``ref_req_addr[23:0]``
     - out
     - clk
     - 4.73 ns
     - 4.73 ns
     - the clock edge at the ``clk`` pin
   * - ``pix_valid``, ``pix_start``, ``pix_data[63:0]``, ``pix_ready``
     - in, out
     - clk
     - 3.27 ns
     - 3.27 ns
     - the mean clock arrival at the port registers
   * - ``vec_ready``, ``vec_valid``, ``vec_start``, ``vec_data[31:0]``
     - in, out
     - clk
     - 3.64 ns
     - 3.64 ns
     - the mean clock arrival at the port registers
   * - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``,
       ``ring_out_frame``
     - in, out
     - ring_clk
     - 20 ns
     - 20 ns
     - the mean clock arrival at the port registers
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - clk
     - 10% (0.727 ns)
     - 60% (24 ns)
     - the mean clock arrival at the port registers
   * - ``scan_in[19]``, ``scan_out[19]``
     - in, out
     - ring_clk
     - 10% (5 ns)
     - 60% (24 ns)
     - the mean clock arrival at the port registers
   * - ``rst_n``, ``por_n``
     - in
     - clk
     - one period (7.272 ns)
     - one period (40 ns)
     - the ideal clock edge, without clock latency
   * - ``ring_rst_n``
     - in
     - ring_clk
     - one period (50 ns)
     - one period (40 ns)
     - the ideal clock edge, without clock latency

In functional use and BIST the fetch, pixel, vector and ring budgets are the
specification's limits.  In scan shift the functional ports keep their
functional delays, and the scan budgets are the project's.  The frame-buffer
arbiter sits across the die, so the fetch port keeps 65% of the period outside
and counts it from the ``clk`` pin.  Inside the block its registers hang on an
early branch of the clock tree beside the west pins.  The other budgets count
from the mean clock arrival at the block's port registers, which at the slow
corner is 3.904 ns after the edge at the ``clk`` pin and 1.137 ns after the
edge at the ``ring_clk`` pin (run R18).  For example, ``pix_data`` may reach
its pin up to 3.27 ns after the clock reaches the block's pixel registers, that
is up to 7.17 ns after the edge at the ``clk`` pin at the slow corner.  The
port registers of each clock lie within 0.083 ns of their mean arrival
(``port_skew_ns``, run R18).  The mean arrival differs from corner to corner
(see Clocks), so the hand-off gives each mode's SDC for each corner (see
Constraints for each corner).

The resets carry no hold check.  Each is bounded only by one period of its
clock without clock latency, because it is asserted asynchronously and
released through a synchronizer (see Resets).  In functional use and BIST the
scan ports carry no data and ``scan_en`` and ``test_mode`` must be held low.
They keep 10% of the period outside, because 60% would leave 2.9 ns for a
route of 3.9 mm inside the block.

The Liberty views of the hand-off (see Hand-off views) give the setup, hold
and output arcs at the pins for each corner, with the block's own clock tree
inside them, and they are the views to time the chip with.  The budgets above
say what the block is signed off against.

Pins
----

Positions are the centres of the pin shapes along their edge, in um from the
lower-left corner.  A bus runs from bit 0 at the first position to its top bit
at the last, 0.84 um a bit on the west and east edges and 0.96 um a bit on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``pix_valid``, ``pix_ready``, ``pix_start``
     - west
     - Metal3
     - y = 241.08, 241.92, 242.76
   * - ``pix_data[63:0]``
     - west
     - Metal3
     - y = 243.60 to 296.52
   * - ``rst_n``, ``por_n``, ``clk``
     - west
     - Metal3
     - y = 297.36, 298.20, 299.04
   * - ``ref_req_valid``, ``ref_req_ready``
     - west
     - Metal3
     - y = 299.88, 300.72
   * - ``ref_req_addr[23:0]``
     - west
     - Metal3
     - y = 301.56 to 320.88
   * - ``ref_rsp_valid``
     - west
     - Metal3
     - y = 321.72
   * - ``ref_rsp_data[63:0]``
     - west
     - Metal3
     - y = 322.56 to 375.48
   * - ``vec_valid``, ``vec_ready``, ``vec_start``
     - east
     - Metal3
     - y = 294.00, 294.84, 295.68
   * - ``vec_data[31:0]``
     - east
     - Metal3
     - y = 296.52 to 322.56
   * - ``ring_clk``, ``ring_rst_n``
     - north
     - Metal4
     - x = 131.04, 132.00
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - north
     - Metal4
     - x = 132.96 to 139.68, 140.64
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - north
     - Metal4
     - x = 141.60 to 148.32, 149.28
   * - ``scan_in``, ``scan_out`` of ports 0 to 3 and 8 to 11
     - south
     - Metal4
     - x = 795.36 to 809.76, ``scan_in[k]`` then ``scan_out[k]``
   * - ``scan_en``, ``test_mode``, ``scan_in[16]``, ``scan_out[16]``
     - south
     - Metal4
     - x = 1,615.68, 1,616.64, 1,617.60, 1,618.56
   * - ``scan_in[17]``, ``scan_out[17]``, ``scan_in[19]``, ``scan_out[19]``
     - south
     - Metal4
     - x = 2,589.60, 2,590.56, 2,591.52, 2,592.48
   * - ``scan_in``, ``scan_out`` of ports 4 to 7, 12 to 15 and 18
     - south
     - Metal4
     - x = 3,708.00 to 3,724.32, ``scan_in[k]`` then ``scan_out[k]``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion to the registers, slow / typ / fast (R18)
   * - ``clk``
     - west edge, Metal3, y = 299.04
     - 7.272 ns (137.5 MHz), 40 ns in scan shift
     - 3.904 / 2.460 / 1.648 ns
   * - ``ring_clk``
     - north edge, Metal4, x = 131.04
     - 50 ns (20 MHz), 40 ns in scan shift
     - 1.137 / 0.711 / 0.473 ns

The insertion figures are the mean arrival at the registers.  The two clocks
are asynchronous to each other, and every crossing between them inside the
block is a four-phase handshake through two-stage synchronizers, so the chip
need not relate them.  In scan shift the tester drives both through the same
pins at 40 ns (25 MHz).  The block builds its own tree from each pin, so the
chip delivers one clock net to each pin.  Clock slew at the registers is
57.9 ps at the typical corner (run R18).

Resets
------

All three resets are active low, asserted asynchronously and released through
a two-stage synchronizer in each clock domain that they reach, so the clocks
must run for a release to take effect.

* ``rst_n`` resets the core.  The fetch request registers stop at the second
  or third ``clk`` edge after it falls, and after release the core clears its
  field rows for 256 cycles, with ``pix_ready`` low.
* ``ring_rst_n`` returns the ring's registers to their reset values and
  clears a pending commit or BIST start.  The core keeps its register set and
  runs on.
* ``por_n`` resets both domains, and it alone clears the count of
  outstanding fetches and returns the core's register set to its reset
  values.

``rst_n`` and ``ring_rst_n`` may be asserted in any order and may overlap.
``por_n`` must be asserted only together with a reset of the frame-buffer
arbiter, when no response can still arrive for an earlier request (see the
interface document, section Resets).  The arbiter must answer every request
that it takes, also across a core reset, because the core counts those
responses down and drops them.  At power-on the testbench holds ``por_n`` and
``rst_n`` low together and releases both together, and the chip should do the
same while it resets the arbiter.

With ``test_mode`` high the synchronizers are bypassed and the pins drive the
flops' resets directly, so all three must be held high while the chains shift.

Scan test
---------

Every flop is a mux-D scan flop (``sg13g2_sdfrbpq_1``), and the clock gates
take ``scan_en`` at their test enable.  The block has 20 chains, each from
``scan_in[k]`` to ``scan_out[k]``.  Ports 0 to 15 pass straight through the
top's buffers to the partitions, port ``4p + c`` to chain ``c`` of
``u_scorer_p``.  Ports 16 to 19 are the top's own chains.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops a chain
   * - 0 to 15
     - chains 0 to 3 of each partition
     - ``clk``
     - 1,006, 1,006, 1,006, 1,005 for chains 0 to 3
   * - 16, 17, 18
     - the top's own
     - ``clk``
     - 1,532, 1,532, 1,531
   * - 19
     - the top's own
     - ``ring_clk``
     - 392

The lengths are those of the scan check of run R18 (C33).  The longest chain
takes 1,532 shifts, 61.3 us at 40 ns.  No chain mixes clocks or ends on a
synchronizer's first stage.

To shift, hold ``test_mode`` and ``scan_en`` high and all three resets high,
and run both clocks at 40 ns.  Each ``scan_out`` passes through an AND with
``scan_en``, so it stays low whenever ``scan_en`` is low, as it is in the
RTL.  In functional use both ``scan_en`` and ``test_mode`` must be tied or
driven low.  The sign-off modes are ``func``, ``scan_shift`` and ``bist``, so
capture with ``scan_en`` low and ``test_mode`` high is not timed as a mode of
its own, and the hand-off holds no test patterns.

Memory BIST
-----------

The block tests all its SRAMs by March C- on request over the register ring:
the four top SRAMs and the two window banks of each partition, at the core
clock through their BIST ports.  The estimator is node 1 of the ring.  A ring
frame is six bytes in consecutive ``ring_clk`` cycles with ``ring_in_frame``
high: byte 0 holds ``ack`` (bit 7), ``op`` (bits 6:5, 1 write, 2 read) and the
node (bits 4:0), byte 1 the register address and bytes 2 to 5 the data, least
significant byte first.  The node sets ``ack`` as the frame passes, and a
read returns the register in bytes 2 to 5.

.. list-table::
   :header-rows: 1

   * - Step
     - Bytes into ``ring_in_data``
     - What comes back
   * - start BIST (``CONTROL`` bit 1)
     - 0x21, 0x04, 0x02, 0x00, 0x00, 0x00
     - the frame with byte 0 at 0xA1
   * - poll ``STATUS``
     - 0x41, 0x08, then four bytes
     - byte 0 at 0xC1, then the register with bit 2 running, bit 3 done,
       bit 4 failed and bit 8 start refused
   * - read ``BIST_RESULT``
     - 0x41, 0x24, then four bytes
     - bits 3:0 the failed top SRAM (current block 0 and 1, field row
       previous and current), bits 7:4 the failed partition 0 to 3
   * - clear a refused start (``STATUS`` bit 8, write 1 to clear)
     - 0x21, 0x08, 0x00, 0x01, 0x00, 0x00
     - the frame with byte 0 at 0xA1

The start is taken only while the core is idle: after a reset, or once a
frame's last vector word has been taken and before the next beat with
``pix_start``, with no BIST run or field-row clear under way.  A pause of the
pixel input inside a frame is not idle.  A start at any other time is refused
and sets ``STATUS`` bit 8.  A run takes 2,560 accesses, one a cycle, and the
field-row clear of 256 cycles follows, about 20.5 us at 137.5 MHz.  Throughout
it ``pix_ready`` and ``ref_req_valid`` stay low, so a pixel beat offered then
waits.  Status and results reach the ring through synchronizers, up to three
ring cycles behind the core, and ``BIST_RESULT`` is stable whenever ``STATUS``
shows done.  The registers are specified in the interface document, section
Register ring.

Power
-----

The block has two supply nets, ``VDD`` (1.2 V) and ``VSS``.  Its TopMetal2 grid
runs east to west across the whole width in straps of 10 um, the two rails
alternating every 40 um, and each strap is a supply pin over its full length.
There are 21 straps a rail.  ``VDD`` straps are centred at y = 67.56 + 80k um
(67.56 to 1,827.56) and ``VSS`` straps at y = 27.56 + 80k um (27.56 to
1,787.56).  No strap runs in the two seams, between the south strip and the
lower partitions and between the two partition rows, so ``VDD`` has none at
467.56 and 1,187.56 and ``VSS`` none at 507.56 and 1,147.56.

The chip grid feeds each rail at six taps on TopMetal2, three on the rail's
northmost strap and three on its southmost, at a sixth, a half and five sixths
of the die's width.  These are the points at which the block's sign-off fed
the rails as ideal supplies.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - x (um)
     - y (um)
   * - ``VDD``
     - TopMetal2
     - 679.0, 2,038.0, 3,397.0
     - 1,827.56 (north) and 67.56 (south)
   * - ``VSS``
     - TopMetal2
     - 679.0, 2,038.0, 3,397.0
     - 1,787.56 (north) and 27.56 (south)

The workload draws 126.7 mW at the typical corner, 105.6 mA a rail (run R18),
of which each partition takes 24.2 mW (run R6).  The static drop limit of 2%
holds at 1.25 times that power and is shared between the levels inside the
block, from the taps on, so the chip grid's own drop up to the taps is not
part of it and must be budgeted by the chip.  At the workload the drop is
0.714% on ``VDD`` and 0.625% on ``VSS`` from the taps to the partitions' pins
and the top's cells (run R18), and at most 0.071% inside a partition (run
R6).  A connection that feeds the straps elsewhere, for example only at their
west and east ends, is not covered by these figures.  On the two top layers
the current density peaks at the taps, with 1.02 mA/um on TopMetal2 beside
the north ``VSS`` tap at x = 679 and 0.66 mA a cut in the TopVia2 cuts of the
south-west ``VSS`` tap (check C33, run R18).  Both are under a tenth of 70% of
the LEF's DC limits.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from the final layouts into
build/handoff, one folder a level (``motion_estimator`` and
``candidate_scorer``), with a manifest that lists every file with its kind,
size, SHA-256 digest, commit and run.  For placing the estimator, the top's
folder is the one to use.  The partition's views are needed only to time or
simulate the block flat, since the top's netlist holds the four partitions as
instances of ``candidate_scorer``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``motion_estimator.gds``
     - filled GDS, with the partitions' and the SRAMs' layouts merged in
   * - ``motion_estimator.lef``
     - abstract: outline, pins and obstructions
   * - ``motion_estimator_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``motion_estimator.v``
     - final netlist with the scan chains and spare cells
   * - ``motion_estimator_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner, the extracted capacitance times 1.12, 1
       and 0.88, with the resistance as extracted
   * - ``motion_estimator_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``scan_shift``, ``bist``) at
       each corner (``slow``, ``typ``, ``fast``) as the timer resolves them
       on the routed layout, nine files
   * - ``manifest.txt``
     - in build/handoff, the list of files above for both levels

The ``bist`` mode has the functional constraints, since BIST runs at the core
clock with scan off.

Constraints for each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A budget that counts from the mean clock arrival names a reference pin in its
SDC, the clock pin of the block register whose arrival lies nearest the mean
of the block's own registers (macros and clock gates left out).  The timer
counts the budget from that pin's arrival at whatever corner it times.  The
register nearest the mean is not the same at every corner, so each SDC was
written with one corner's views loaded and must be read with the views of the
same corner.  For example, the slow corner's functional SDC read at the fast
corner put the ``clk`` budgets 18 ps after the fast corner's mean in check
run C10 (on R3's layout), which makes the hold slack of the inputs look 18 ps
better than it is.

.. list-table::
   :header-rows: 1

   * - Timing
     - SDC
     - Block views
     - Kit Liberty
   * - setup, functional use and BIST
     - ``motion_estimator_func_slow.sdc``
     - ``motion_estimator_slow.spef``, ``candidate_scorer_slow.lib``
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAMs ``slow_1p08V_125C``
   * - hold, functional use and BIST
     - ``motion_estimator_func_fast.sdc``
     - ``motion_estimator_fast.spef``, ``candidate_scorer_fast.lib``
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``
   * - setup and hold in scan shift
     - ``motion_estimator_scan_shift_slow.sdc`` and ``_fast.sdc``, as above
     - as above
     - as above
   * - typical, such as for power
     - ``motion_estimator_func_typ.sdc``
     - ``motion_estimator_typ.spef``, ``candidate_scorer_typ.lib``
     - ``sg13g2_stdcell_typ_1p20V_25C``, SRAMs ``typ_1p20V_25C``

The ``bist`` files are the same as the ``func`` files of their corner.  To
time the partitions flat rather than by their Liberty, read
``candidate_scorer.v`` and the partition's SPEF of the same corner once for
each copy (``read_spef -path u_scorer_N``).  The partition's own SDCs follow
the same naming and rule.

``make handoff`` reads every SDC back into the open timer (OpenSTA) with the
hand-off netlist, SPEF and Liberty of its corner.  It fails if the timer
gives any warning or error while reading, or if a reference pin lies more than
5 ps from the mean arrival of its clock.  In run R18 (``make handoff
HANDOFF_RUN=R18``, on release 1.2's top) every file read cleanly, and every
reference lay within 0.2 ps of the mean.  The mean arrivals in run R18's
sign-off of both levels are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``, estimator
     - 3.904 ns
     - 2.460 ns
     - 1.648 ns
   * - ``ring_clk``, estimator
     - 1.137 ns
     - 0.711 ns
     - 0.473 ns
   * - ``clk``, partition
     - 2.043 ns
     - 1.277 ns
     - 0.845 ns

Release 1.2's SPEF, Liberty and SDCs of both levels come from the parasitics
that each level's own sign-off judged, so the hand-off views give these
means, as the Clocks table does for the estimator.  Release 1.1's
partition views came from the layout flow's extraction, whose mean ``clk``
arrival was 23 to 36 ps earlier (2.020, 1.243 and 0.809 ns in run R5), and
release 1.1's top views describe a different layout from release 1.2's top.
A chip team must therefore take release 1.2's views of both levels.  Release
1.1's views keep their recipe, because release 1.1's top is built with them
and must stay byte for byte as released.
