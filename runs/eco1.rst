ECO 1 (E1, R6)
==============

ECO 1 changes the function of release 1.1 at both levels with metal and vias
alone.  A block is flat when ``d < 16384`` instead of ``d < 4096``, and the
ring's ``ID`` reads 0x4D450002 instead of 0x4D450001 (Motion estimator
interfaces, Releases).  The start is release 1.1's routed and filled layout of
each level, rebuilt by ``make signoff`` from the unchanged sources and proved
equal to R5's GDS by its SHA-256 before the ECO begins (``make eco-base``).

E1 was the first pass, made in a copy of R5's build, with whole sign-off runs
of both changed levels.  R6 is ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 6159dfa, which rebuilt release 1.1, applied ECO 1 and
signed it off.  Every figure below is R6's, and E1 gave the same.

How the ECO is made
-------------------

The patched RTL (eco/rtl.patch on a copy of the sources) is synthesized with
release 1.1's script, and that netlist is what sign-off's equivalence check
proves the changed layout against.  Comparing the fan-in cones of the changed
registers in the two syntheses shows what the patch has to do
(scripts/eco_cones.py).

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Release 1.1 synthesis
     - ECO 1 synthesis
   * - partition
     - ``u_divider.flat``
     - 10 gates: inv 2, nand2 1, nand4 1, nor4 5, o21ai 1
     - 10 gates: inv 2, nand2 1, nand4 1, nor2 1, nor4 4, o21ai 1
   * - top
     - ``u_ring_slave.read_bytes[0]`` and ``[1]``
     - 68 gates
     - 66 gates, the read multiplexer restructured

In the partition the resynthesized cone differs by one gate.  The flat test is
a NAND4 of four NOR4s over divisor bits 12 to 27, and the NOR4 of bits 12 to
15 becomes a NOR2 of bits 14 and 15.  The patch is that NOR2 on a spare
``nor2_2``, and the old NOR4 stays in place without a load.

At the top the resynthesized read multiplexer differs in many gates, and the
top's spare groups hold only ``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_1`` and
``mux2_1`` with a tie-low.  So the patch reuses the existing decode of
address 0 in the cycle that loads ``read_bytes`` (net ``_01182_``), clears bit
0 of the loaded word through a MUX2 whose other input stays on its group's
tie-low, and sets bit 1 through a NOR2 and an inverter.  No old cell loses its
load.

The gates are written in eco/candidate_scorer_gates.tcl and
eco/motion_estimator_gates.tcl.  flow/eco_layout.tcl reads the routed
database, holds every cell and net, takes for each gate the nearest free
spare of its type, rewires the pins, and routes only the nets whose pins
changed, on Metal2 to Metal4.  It then checks the router's violations and the
antennas, and writes the database, DEF, netlist and SPEF.  The GDS and fill
are made as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Spare used
     - Distance from its cells' centre
   * - partition
     - NOR2 of divisor bits 14 and 15
     - ``spare_11_cell_17`` (``nor2_2``)
     - 103.5 um
   * - top
     - bit 0, MUX2 to tie-low
     - ``spare_48_4`` (``mux2_1``)
     - 59.0 um
   * - top
     - bit 1, NOR2
     - ``spare_48_1`` (``nor2_1``)
     - 46.0 um
   * - top
     - bit 1, inverter
     - ``spare_48_2`` (``inv_1``)
     - 1.7 um

The partition's group ``spare_11`` keeps 21 of its 22 cells, and its other 23
groups keep all 22 (527 free spares, 2.17% of the instances).  The top's group
``spare_48`` keeps its ``nand2_1`` and ``buf_1``, and its other 97 groups keep
all five (487 free spares, 2.23%).  ``make checks`` counts only free spares.

A top patch mapped to the partition's types would need cells that the top's
groups don't hold.  ``make eco-spare-types-check`` runs the top's ECO with an
A21OI in its gate script (tests/cases/eco/top_partition_types.tcl), and the
script stops with "no free spare a21oi" before it writes anything.

Changed nets
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Change
   * - partition
     - ``u_divider.divisor[14]``, ``u_divider.divisor[15]``
     - gain the NOR2's inputs
   * - partition
     - ``eco1_flat_upper``
     - new, NOR2 to the NAND4's B input
   * - partition
     - ``_14061_``
     - loses the NAND4 and its wire, the old NOR4 drives nothing
   * - partition
     - ``spare_11_low_4``
     - loses the NOR2's inputs
   * - top
     - ``_01044_``, ``_01060_``
     - old data of ``read_bytes[0]`` and ``[1]``, now into the MUX2 and NOR2
   * - top
     - ``_01182_``
     - address 0 decode, gains the MUX2 select and the NOR2 input
   * - top
     - ``eco1_read_bit_0``, ``eco1_read_bit_1_n``, ``eco1_read_bit_1``
     - new
   * - top
     - ``spare_48_low``
     - loses the MUX2's select and first input, keeps its second

A comparison of the DEF files with release 1.1's finds these nets and no
other with a different entry, and no component with a different entry.

.. image:: ../doc/images/eco1_candidate_scorer.png
   :width: 450

.. image:: ../doc/images/eco1_motion_estimator.png
   :width: 450

The changed nets alone of all signal wires (``make eco-pictures``, R6), in the
partition (first, the spare NOR2 at lower left and the divider's registers
above) and at the top (second, group 48's spares at the bottom and the ring's
registers above).

Sign-off's frozen check
-----------------------

Each changed level's sign-off configuration (signoff/candidate_scorer_eco1.toml,
signoff/motion_estimator_eco1.toml) includes the same locked limits and
compares the final layout with release 1.1's rebuilt one.  It keeps the base
layers, placement, pins, outline, ports and clock tree, and holds Metal5,
TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Partition
     - Top
   * - cells added
     - 0
     - 0
     - 0
   * - cells removed
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 5 partition, 7 top
     - 5
     - 7

Slack of the changed paths
--------------------------

The ECO's timing stage (flow/eco_timing.tcl) reads each layout with the
flow's extraction scaled to sign-off's corners and reports the changed
registers and the paths through the new gates, or through the old NOR4 before
the ECO.  Setup is at the slow corner and hold at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - Path
     - R5 setup
     - R5 hold
     - R6 setup
     - R6 hold
   * - to ``u_divider.flat``
     - 4.038
     - 0.265
     - 4.038
     - 0.265
   * - through the NOR4 (R5) or the NOR2 (R6)
     - 4.266
     - 0.436
     - 4.425
     - 0.472
   * - to ``u_ring_slave.read_bytes[0]`` (``ring_clk``)
     - 24.021
     - 0.295
     - 23.620
     - 0.402
   * - to ``u_ring_slave.read_bytes[1]`` (``ring_clk``)
     - 24.097
     - 0.286
     - 23.675
     - 0.389

Masks
-----

scripts/gds_layer_diff.py compares each level's final GDS with release 1.1's,
layer by layer over the whole flattened layout, and fails if a mask other than
Metal1 to Metal4 or Via1 to Via3 differs.  It was seen to fail on the
partition with only Metal1 to Metal4 and Via1 allowed.  The fill changed only
on the metal layers that the new wires touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Masks that differ
     - Fill redone on
   * - partition
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - Metal2, Metal3, Metal4
   * - top, with the changed partitions
     - Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
     - Metal2, Metal3, Metal4

Every base layer, Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 are
release 1.1's at both levels.  The chip's new masks are the seven of Metal1
to Metal4 and Via1 to Via3.  The top's Metal1 change is 0.4 um2 where a new
wire reaches a spare cell's pin.

Views for the changed top
-------------------------

The changed partition's timing views are written from the parasitics that its
own sign-off run judged (its slow and fast SPEF, and the slow one at nominal
capacitance for the typical view), one corner a session, and the changed top
is signed off with them.  Release 1.1's views keep their recipe, because
release 1.1's top synthesis hashes them and a new recipe would change its GDS.
The top's own views come from its sign-off's parasitics in the same way.

The first ``make handoff`` on R6's build failed.  Each SDC was still written
in a session with the flow's own SPEF and read back with the hand-off SPEF,
now sign-off's, and the partition's fast functional SDC named a reference
pin at 0.8361 ns against a mean of 0.8454 ns in the read-back, 9.3 ps apart
where 5 ps is allowed.  Commit 4979a3f writes each SDC with the hand-off SPEF
of its corner, which for release 1.1 is the same file as before.  ``make
handoff HANDOFF_RUN=R6`` from that commit then passed on R6's build, with
every reference within 0.3 ps of its clock's mean (runs/handoff_manifest_r6.txt).
The mean arrivals are now sign-off's own: ``clk`` 3.796, 2.405 and 1.617 ns
at the estimator and 2.043, 1.277 and 0.845 ns at the partition (slow,
typical and fast), against 3.794, 2.361 and 1.548 ns and 2.020, 1.243 and
0.809 ns with release 1.1's views.

Run times
---------

Wall times in R6, on 15 cores with the stages pinned at 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - release 1.1 rebuilt, both levels, and its GDS compared
     - 282 s for both
     -
   * - ECO layout session (patch, route, checks, database, DEF, SPEF)
     - 3 s
     - 4 s
   * - GDS merge and fill
     - 49 s
     - 110 s
   * - synthesis of the patched RTL
     - 4 s
     - 3 s
   * - equivalence of the layout netlist with the patched RTL
     - 18 s
     - not run, sign-off's equiv only
   * - slack of the changed paths, both releases
     - 3 s
     - 3 s
   * - mask comparison
     - 80 s
     - 200 s
   * - whole sign-off
     - 527 s
     - 1,925 s
