A ring reset shorter than a ring cycle and the pending commit (RB3, RL19 to RL21, R18, X34 to X38)
==================================================================================================

The commit mend of runs/ring_resets.rst (commit cdcdd17) made the held
copy's clock gate and load depend only on registers that change on
``ring_clk`` edges, with ``commit_pending`` cleared through ``ring_enable``,
the ring reset taken through a two-stage synchronizer.  ``commit_request``
still fell at once with the ring's synchronized reset.  A ring reset that
falls and rises between two ring edges releases that reset at the second
edge, and ``ring_enable`` clears ``commit_pending`` at the third edge at the
earliest.  At that third edge ``commit_pending && !commit_acknowledge_sync``
raised the request again, and the next frame start took the commit that the
reset had cleared, with ``STATUS`` bit 0 already reading 0.  A ``COMMIT``
whose byte 5 was sampled while the ring's synchronized reset was low still
found ``commit_armed`` set and nothing else in ``held_load`` aware of the
reset, so it loaded the held copy, set ``commit_pending``, and was requested
in the same way.  Every product carried the fault.

The mend (commit e45443b, in eco/rtl_resets.patch) adds ``request_allowed``,
a register on the ring's synchronized reset that is set again only at an edge
at which ``commit_pending`` reads 0.  ``commit_request`` rises only while it
is set.  After a ring reset of any width it stays low until ``ring_enable``
has cleared ``commit_pending``, whichever edge each synchronizer takes the
reset at, because the only loads that can still happen after the reset falls
do so at the first two edges, before the ring leaves reset.  The held copy's
gate and load are unchanged, and so is the ``COMMIT`` latency.  A held-copy
load by a cut ``COMMIT`` can still happen, but the copy is only taken with a
request, and the next ``COMMIT`` loads it again.

Tests (RB3)
-----------

The reset testbench now drives the pixel, fetch and vector ports.  Each run
commits set A, lets a 2 x 1 block frame take it, writes set B and checks
that every fetch request of the next frame is a word of set A:

.. list-table::
   :header-rows: 1

   * - Test
     - Ring reset
     - RTL of commit bee1181 (cdcdd17's)
     - RTL of commit e45443b
   * - ``ring_short_pending``
     - 23.3 ns, falling 20.8 ns after an edge, with set B's commit pending
     - fails on all five products: first request 0xA27373, set B's
       ``FIELD_BASE``, and 17 of 17 requests outside set A
     - passes on all five
   * - ``ring_short_commit``
     - 12.3 ns, falling 18 ns after the edge that samples byte 4 of a
       ``COMMIT``
     - fails on all five, the same way
     - passes on all five
   * - ``ring_long_pending``
     - 73.3 ns, across one edge, commit pending
     - passes on all five, a guard
     - passes on all five
   * - ``ring_long_commit``
     - 62.3 ns, across the edge that samples byte 5
     - passes on all five, a guard
     - passes on all five

With the eight earlier runs, the bench made 60 runs in the simulator and 60
in Verilator on each RTL: 50 passed before the mend and 60 after, in both.
``STATUS`` bit 0 read 0 after the short pulse before the mend as well, so
only the frame's requests show the fault.  The bench does not check that the
ring registers read their reset values after a short reset.

The reset crossing listing passes on all five products with the same pairs
as before (333 to 382, one entry open).  ``request_allowed`` adds no pair:
its source, ``commit_pending``, is cleared only by ``por_n``, which also
resets the ring.  The reasons of the three ring entries now give the edges
for a reset of any width.  One gap is stated there and left alone: where the
reset is shorter than a ring cycle and ``ring_enable`` takes it an edge
late, a read whose byte 1 arrives at the second edge after the ring leaves
reset sees the register set as it was before the reset.

Layout (RL19 to RL21)
---------------------

The added register moves every top's placement, so each top was laid out
again from synthesis, with its product's settings, and judged by sign-off's
``slack`` and ``electrical`` checks on the routed DEF before the release run:

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Change
     - Sign-off setup / hold (ns)
     - Outcome
   * - RL19
     - releases 1.2, 2.0, 3.0 and 5.0
     - none, the mended RTL at commit e45443b
     - +0.080 / +0.027, +0.059 / +0.081, +0.178 / +0.126, +0.167 / +0.081
     - kept
   * - RL19
     - release 4.0
     - none
     - -0.013 / -0.063
     - not kept: the winner word short of setup, a field row's ``A_ADDR[6]``
       short of hold at every corner, two rebuffers over 300 fF
   * - RL20
     - release 4.0
     - paths from ``scan_en`` to the scan outputs bounded by the shift period
       in the layout SDC
     - flow -0.012 / +0.024
     - not kept: the winner word 0.012 ns short
   * - RL21
     - release 4.0
     - RL20 with the ECO's setup repair pricing period at 20 after power
       recovery (commit a67c8f4)
     - +0.183 / +0.144, 77.94 mW
     - kept

Release 4.0's first top had paths from ``scan_en`` through each partition's
scan-out gate to the ``scan_out`` ports, 0.34 ns short at the functional
period after routing.  Sign-off never times them, because ``scan_en`` is
held in every mode, but the ECO's setup repair worked on them in both
rounds.  With them bounded, the second round stopped 0.012 ns short at the
winner word, on a path with a ``buf_2`` into 264 fF and an ``o21ai_1`` at
1.17 ns of slew, because the repair priced 1% of the period at 2.4% of area
in a core with three times its cells' area free.  The 150 MHz grade prices
period at 20 in every stage for the same reason; release 4.0 does so only in
the ECO after power recovery, so that recovery keeps its savings.  On
releases 2.0 to 5.0, whose ECO and final stages use sign-off's extraction,
the flow's routed timing read within 3 ps of sign-off's.  Release 1.2's own
extraction read setup 16 ps and hold 38 ps better than sign-off.

Release run (R18)
-----------------

R18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 57a2b2e under /work, with the locked files beside it, in a build that
began empty.  It ran from 04:55 to 07:13, 138 minutes.  The sources, release
1.1's layouts and every partition came out as their releases' SHA-256, and
every top as the SHA-256 recorded in the product makes, which RL19 to RL21
had laid out in another build.  Every partition signed off.  Of the tops,
releases 1.2, 3.0 and 4.0 passed, and releases 2.0 and 5.0 failed sign-off's
``ir`` check alone:

.. list-table::
   :header-rows: 1

   * - Top
     - R18 sign-off
     - Setup / hold (ns)
     - Power (mW)
     - Static drop, worse rail
     - GDS / netlist SHA-256
   * - ``motion_estimator_eco1``
     - SIGNOFF PASS, 31 checks
     - +0.080 / +0.027
     - 126.66
     - 0.71%
     - 7faf053a / c1279785
   * - ``motion_estimator_150``
     - SIGNOFF FAIL: ``ir``
     - +0.059 / +0.081
     - 141.41
     - 1.08% VDD, over 1%
     - cd5ed62c / f660bc4e
   * - ``motion_estimator_col4``
     - SIGNOFF PASS, 30 checks
     - +0.178 / +0.126
     - 111.38
     - 0.62%
     - d583e629 / 9dea93fe
   * - ``motion_estimator_lp``
     - SIGNOFF PASS, 31 checks
     - +0.183 / +0.144
     - 77.94
     - 0.42%
     - 57025024 / 569385dc
   * - ``motion_estimator_qhd``
     - SIGNOFF FAIL: ``ir``
     - +0.167 / +0.081
     - 144.53
     - 1.05% VDD, over 1%
     - 4e93a483 / 7a387bce

The two failures, from the tops' sign-off logs::

    FAIL  ir           1 of 2 items passed, 2429 s
            fail drop/VDD: 1.0817 % (at most 1), 13 mV at clkbuf_9_4_0_clk (3832.08, 517.352)
    FAIL  ir           1 of 2 items passed, 1976 s
            fail drop/VDD: 1.0496 % (at most 1), 12.6 mV at clkbuf_leaf_294_clk (248.14, 517.368)

Releases 2.0 and 5.0 share the outline, grid and supply taps.  On release
2.0's top the worst points stand in a row of clock tree buffers at the foot
of the east arm: ``clkbuf_9_4_0_clk`` and ``clkbuf_leaf_9_clk`` (both
``buf_16``), ``clkbuf_10_6_0_clk``, ``clkbuf_11_27__f_clk`` and ten more
of four levels and the leaves, 0.30 mW of the tree's power within 61 x 9
um.  Outside that spot the east arm's worst point reads 8.4 mV and the
west arm's 11.2 mV, at another clock buffer.  Release 5.0's worst point lies
at the same height at the foot of the west arm.  The tops of R16 and R17
read 0.84% and 0.90% (release 2.0) and 0.94% (release 5.0 in R17), so the
arms had little margin before, and the new placement of the tree used it up.
Two attempts were made on release 2.0 in another build, four sites of
placement padding on each side of every clock buffer: at the tree stage's
last legalization, after repair, and then at its first, right after the tree
is built, so that repair sees the buffers where they stay.  The flow's routed
timing then read the core reset's recovery into the pin stages 0.87 ns and
0.95 ns short (into partition 3's pin stage, and into the west arm's shared
stage through a long chain of ``buf_16`` buffers), and neither was kept.  Their
static drop was not measured, and the cause of the recovery misses was not
looked into further.  Both misses stand in signoff/pending
with their figures.

Every product's eight checks passed (C33 to C37, runs/checks.rst).  The
lock check passed in every sign-off.  The mutants that survive at the tops
are those of R15 to R17 on every product, and no mutant of
``request_allowed`` survives.  runs/signoff.csv holds R18's figures, as
``--record`` wrote them (commit 6ba1b06), and the hand-off views were made
from that commit with ``HANDOFF_RUN=R18`` (runs/handoff_manifest_r18*.txt),
each SDC read back within 0.4 ps of its mean clock arrival.

Extra DRC rules and release bars (X34 to X38)
---------------------------------------------

The kit's extra DRC rules ran on R18's top GDS files after the run, at most
two at a time beside other runs, since four at once had run the machine out
of memory before:

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Result
   * - X34
     - release 1.2, in another build on the same GDS (7faf053a)
     - PASS, 0 markers, 29 minutes
   * - X35
     - release 2.0
     - PASS, 0 markers, 41 minutes
   * - X36
     - release 4.0
     - PASS, 0 markers, 61 minutes
   * - X37
     - release 5.0
     - PASS, 0 markers, 41 minutes
   * - X38
     - release 3.0
     - PASS, 0 markers, 40 minutes

A first start of X35 in the other build failed at once, because the
extra-rule configuration reads the partition's sign-off report, which that
build did not hold for release 2.0, and a first start of X36 there was
stopped to keep memory for R18.  Both ran again in R18's build.  The partitions' extra-rule runs stay those of R15 (X26 to
X30).  The release bars passed on the tops of releases 1.2 (32 checks), 3.0 (31
checks) and 4.0 (32 checks), in 46, 41 and 34 minutes, with the record check comparing
R18's runs/signoff.csv.  They were not run on the tops of releases 2.0 and
5.0, which fail the static drop, nor on the partitions.
