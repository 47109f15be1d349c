Design review
=============

The plan was reviewed once, before any design work, by reviewers who had no
part in it and who had only the requirements and the plan.  Each worked
concrete cases through it and reported only faults that it could show.  The
table keeps each finding, its fix and the test or run that covers it.
Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 16 requests outstanding the fetch port delivers 16/L words a
       cycle; at a 48-cycle round trip a block takes 72 cycles, below 1080p60.
     - serious
     - 24-word response buffer, requests outstanding plus words buffered never
       above 24, full rate stated up to a 40-cycle round trip; each row starts
       with the whole window loaded, so a missed write slot costs lookahead
     - ``workload`` and ``slow_fetch`` (40-cycle round trip), both printing
       the block interval
   * - R2
     - Untagged responses held longer than a core reset are taken as answers
       to new requests, shifting every later window word.
     - serious
     - outstanding count cleared only by the power-on reset; responses that
       arrive during or after a core reset count it down and are dropped, and
       no request leaves until it is zero
     - ``reset_core`` (reset with responses in flight longer than the reset,
       then a frame checked against the model)
   * - R3
     - Base addresses change in separate ring writes, and a frame start
       between them runs on a mixed set; a ring reset would hand the next
       frame the defaults.
     - serious
     - commit bit and a held copy; the core takes the whole set at the first
       frame start after a commit; a ring reset clears a pending commit and the
       core keeps its set
     - ``ring`` (writes straddling a frame start) and ``reset_ring`` (ring
       reset alone in mid-frame)
   * - R4
     - Near-flat blocks, fades from black and flashes give gains of -1, 5 or
       30, a gain of 2.0 that wraps to 0, and offsets outside 9 bits.
     - serious
     - a denominator under 4,096 is flat (gain 1.0); otherwise the gain is
       clamped to 0 to 255/128, and the offset is taken from the clamped gain
       and saturated to 9 bits
     - ``clamps`` (one block for each rule) and ``workload`` (fade from black
       and a flash)
   * - R5
     - A pixel beat accepted during BIST is written to SRAMs that ignore it,
       and an access next to the BIST enable change breaks the datasheet's
       rule.
     - serious
     - core busy from BIST start until one cycle after the BIST enable falls,
       and BIST ends with the field-row clear of a core reset
     - ``bist`` (pixel traffic offered during BIST and in the first cycle
       after it, then a frame checked)
   * - R6
     - 100 + 1,640 + 30 + 1,640 + 100 um exceeds the planned width, and a
       100 um arm has about 250 tracks for over 300 signals.
     - serious
     - arms of at least 150 um, outline about 3,650 x 1,750 um derived from the
       measured partition, candidate and score buses may be sent over several
       cycles
     - the top's floorplan check and its global-route congestion report
   * - R7
     - The partition owns no TopMetal2, so a density check at the partition
       always fails TM2.c.
     - serious
     - density is judged only on the top's filled GDS; the partitions are
       filled on every layer they own
     - the top's full sign-off with density, and a project check of the
       partition's fill (first full layout pass)
   * - R8
     - The ``cells`` limits are twice the planned sizes, so a partition three
       times the estimate would pass.
     - serious
     - none: they are ceilings, since synthesis settings alone move a count by
       half; the sizing record holds the planned size
     - the cell counts recorded in runs/ at each synthesis
   * - R9
     - Pass 2 of the last candidate was planned before its sums existed.
     - minor
     - pass 2 starts once the sums are ready and overlaps the next
       candidate's pass 1
     - every run's comparison of vector words with the model
   * - R10
     - A pixel write and a scheduled read can meet on one current-block SRAM.
     - minor
     - the scheduled read wins, and ``pix_ready`` is low, from a register, in
       those cycles
     - ``pixel_burst`` (bursts that fill the buffer while blocks are scored)
   * - R11
     - Sixteen one-bit divider steps and operand forming exceed the 16-cycle
       slot.
     - minor
     - operands in their own stage and eight quotient bits, with the clamps
       decided alongside
     - the latency assertion in the block sequencer (every run) and the
       ``workload`` block interval
   * - R12
     - After a mid-frame reset, a source holding a beat without
       ``pix_start`` waits forever if ``pix_ready`` is low.
     - minor
     - after reset ``pix_ready`` is high and beats are dropped until one with
       ``pix_start``
     - ``reset_core`` (beats without ``pix_start`` offered after the reset)
   * - R13
     - Two blocks are in flight when ``vec_ready`` falls.
     - minor
     - two result entries, and a block starts only with room for its result
     - ``backpressure`` (random ``vec_ready``, no lost or repeated word)
   * - R14
     - A throughput floor of 2.14 blocks/us admits 64.25 cycles a block.
     - minor
     - floor of 2.148 blocks/us
     - the ``workload`` run's ``FIGURE cycles_per_block`` against the goal

Second review
-------------

A second reading of the plan against the requirements, with nothing run,
gave five more cases.  Each now has a directed run in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - ``rst_n`` falls 2 ns before an edge at which a request is offered and
       taken.  The request register clears at once, but the arbiter sees the
       pin 4.73 ns late and takes the request, which the outstanding count
       never sees; its response later wraps the count or shifts the window.
     - serious
     - the request queue and port register are cleared by the power-on reset
       and, on a clock edge, by a synchronized copy of the core reset, so
       valid falls only on an edge that the count also samples
     - ``reset_fetch`` (a core reset at five points from 0.3 to 6.9 ns before
       an edge with a request taken, the arbiter seeing the pins 4.73 ns late
       and driving its own 4.73 ns after the edge; the request pins change
       only at an edge in every run)
   * - R16
     - Both resets low together counted as power-on and cleared the count,
       though the arbiter was not reset: 20 responses then arrive into a
       zero count after a ring reset and an overlapping core reset.
     - serious
     - a power-on reset pin, ``por_n``, asserted only with the arbiter's
       reset, alone clears the count; any mix of ``rst_n`` and
       ``ring_rst_n`` keeps it
     - ``reset_fetch`` (a ring reset with 20 or more fetches due, then an
       overlapping core reset; later the power-on reset alone with 16 or more
       fetches due and the arbiter reset with it; the next frames checked
       against the model)
   * - R17
     - A BIST start in a pause of the pixel input inside a frame would
       overwrite window data that the frame's later blocks read.
     - serious
     - none needed in the design: the core is busy from a frame's first beat
       to its last vector word, so the start is refused; the specification
       now defines idle that way
     - ``bist`` (a start after block 8 of a paused frame is refused, and the
       frame's later vectors match the model)
   * - R18
     - Software commits set A and starts writing set B before the frame that
       takes A; the frame could run on a mix of the two.
     - minor
     - none needed in the design: the commit takes a held copy, which later
       writes don't change; the specification now gives the example and
       the pending bit
     - ``ring`` (set A pending, set B's base written before the frame start;
       the frame fetches inside A and matches the model)
   * - R19
     - A source that holds ``pix_start`` over the first block's eight beats
       starts a frame on beat 3 when a core reset ends after beat 2.
     - minor
     - the specification now requires ``pix_start`` on the first beat only;
       the core already drops beats until one with ``pix_start``
     - ``reset_core`` (a reset that ends after beats 0 to 2; the frame is
       dropped whole), ``edges`` (``pix_start`` also on rows 1 to 7 of the
       first block and on other later beats of every frame, which the core
       ignores) and the bench's assertion on ``pix_start``

Release 1.1
-----------

Release 1.0's records left checks that had not run and behaviour that no test
reached.  We worked through them, and each case below now has a run.  Only
R24 changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - The top's fill fitted its pattern to each piece of free area on its
       own, so boxes of neighbouring pieces came 0.36 to 0.41 um apart,
       under the 0.42 um of MnFil.b in the kit's extra rules (90 markers).
     - minor
     - each fill box's footprint carries half the fill spacing on every
       side
     - X10 and X11, and X12 and X13 on release 1.1's final GDS of both
       levels: sign-off's DRC with the main and extra rules (and density at
       the top)
   * - R21
     - No run had shown BIST catching a faulty memory.  A partition whose
       BIST never started reported done and passed, and every run still
       passed.
     - serious
     - none needed in the design: an SRAM model with one injectable fault
       stands in every simulation, and the mismatch branch is no longer left
       out of coverage
     - the fault bench's four runs (a stuck-at, transition, address and
       coupling fault in each of the twelve SRAMs) and ``make
       bist-faults`` on the final netlists
   * - R22
     - The hand-off SDCs held the slow corner's mean clock arrival at every
       corner, so a chip team timing hold at the fast corner counted the
       inputs from a reference 17.7 ps late.
     - minor
     - one SDC for each mode and corner, each read back with that corner's
       views
     - ``make handoff`` (C10, and R5)
   * - R23
     - Flat timing took the mean clock arrival over every register, the
       partitions' earlier-clocked ones too, and read -0.048 ns of hold on a
       scan input that the top's own run judged at +0.076 ns.
     - minor
     - the reference is taken over the top's own registers at each corner,
       as in sign-off, and every path of the flat design is judged
     - ``make check-flat-timing`` (C10, C11)
   * - R24
     - A ring reset alone in the middle of a frame cleared the ring's busy
       synchronizer, which then read idle for two ring edges.  The ring took
       the core's count at once at any parity, where the specification gives
       0 at an even count, and sampled it while the core could change it.
     - serious
     - the busy and frame-toggle synchronizers are cleared by the power-on
       reset alone, so the count is loaded only at a frame's end or, at an
       odd count, at once
     - ``reset_ring`` (a ring reset at block 7 of frames 1 and 2, with a
       read in the first ring cycle after it, later in the frame and after
       each frame)
   * - R25
     - The testbench assumed core resets of at least three clock edges, so
       one- and two-edge resets were never applied.
     - minor
     - none needed in the design, which stretches any core reset through its
       synchronizer; the testbench now counts the requests taken up to the
       third edge as due
     - ``reset_core`` (resets across one and two edges, each with requests
       queued, and the frame sent again)
   * - R26
     - The four-state reset bench drove the fetch port's inputs 1 ns after
       the edge, not at the port's 4.73 ns input delay.
     - minor
     - the bench drives them at 4.73 ns, and fails on any other timing
     - ``make x-check``

Release 1.2 (ECO 1)
-------------------

ECO 1 changes the flat limit of the gain fit and the ``ID`` value on release
1.1's layout, with metal and vias alone.  We worked the plan of the change
through before any of it was built, and each case below has a run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - At ``d`` = 4095 and 16384 both releases give the same result, so a
       test of the new limit there passes on release 1.1 as well.  Only
       ``d`` = 4096 and 16383 with ``n`` other than ``d`` tell the releases
       apart.
     - serious
     - the bench checks all four values of ``d`` in every range of ``n``,
       and a target runs it on release 1.1's RTL and requires the failures
       exactly where the releases differ
     - ``flat_rule`` and ``clamps`` on the patched RTL (B15 to B18), ``make
       eco-bench-release11`` on release 1.1's RTL
   * - R28
     - The top's spare groups hold only five of the eight listed types, so a
       top patch mapped to the partition's types needs new cells and fails
       the frozen check.
     - serious
     - the top's patch is built from its own five types and reuses the
       existing decode of address 0, and the ECO script takes spares of the
       named type only and stops if there is none
     - ``make eco-spare-types-check``, and the frozen check of R6 at the
       top with no cell added
   * - R29
     - The top's synthesis hashes the partition's views, so a new view
       recipe in place before release 1.1's top is rebuilt changes release
       1.1's GDS.
     - serious
     - release 1.1's views keep their recipe and folder, and the ECO's
       views from sign-off's parasitics go to a folder of their own that
       only the changed top's sign-off reads
     - ``make eco-base`` in R6, which compares both rebuilt GDS files with
       R5's SHA-256 before the ECO starts
   * - R30
     - ``make top-route-congestion`` reads the top's placed DEF, not the
       partition's, and neither it nor ``make check-cases`` could run on a
       build made by ``make signoff`` alone, which writes no placed DEF.
     - minor
     - each target now builds the placed DEF that it reads
     - both targets on R6's build
   * - R31
     - The partition's hand-off views came from the flow's extraction, whose
       mean clock arrival is up to 70 ps earlier at the fast corner than
       sign-off's, which is most of the hold margin a chip team would time
       against.
     - minor
     - ECO 1's views of both levels are written from the parasitics that
       their sign-off runs judged
     - ``make handoff`` on R6

Release 2.0 (150 MHz grade)
---------------------------

One reviewer read the requirements, the grade's plan and draft limits, and
the project at release 1.2 with its runs and the kit's SRAM Liberty, and
worked cases through them.  Four faults (G1 to G4) were fixed in the plan or
the lock before it was handed on.  R32 to R36 are the cases that the grade's
trial and closure met.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The released bench cuts the core reset in the fetch reset run at
       leads of up to 6.9 ns before an edge and waits ``period_ns - lead``,
       which is negative at 6.667 ns, and its fetch model answers 4.73 ns
       after the edge whatever the period.
     - serious
     - the grade's one bench patch gives the five leads and the fetch
       delay as shares of the period from their released values at
       7.272 ns; it removes and loosens nothing, and the reset X bench takes
       ``+period_ns`` too
     - the grade's bench at 6.667 ns in every sign-off and CI run, and
       ``make grade-bench-release12``: the patched bench passes all twelve
       runs at 7.272 ns on release 1.2's RTL, and the released bench's
       ``reset_fetch`` fails at 6.667 ns (GB2)
   * - G2
     - The stimulus and expected vectors are the committed cases, so a grade
       that changed a winner could write them again and pass.
     - serious
     - the case folders are locked with the bench, and no patch of the
       grade touches the model or a case
     - ``signoff lock`` in CI, and ``make grade-cases-check``: the grade's
       patches name no file under model/ or tests/, and its tree's cases
       and model equal the ECO tree's, which ``make eco-cases-check``
       compares with their generators
   * - G3
     - The ``die_area_um2`` goals alone let a 4,000 x 1,914 um top or a
       1,800 x 659 um partition pass, which would break the chip's routes to
       the pins and taps.
     - serious
     - each grade configuration has a frozen table against release 1.2's
       final DEF of its level: outline at the partition, outline, pins and
       ports at the top; the top's power sources are release 1.2's six a
       rail
     - sign-off's frozen check in GS2 and GS6 and in R7
   * - G4
     - make compared only release 1.1's rebuilt GDS with R5's, so an input
       that only ECO 1's steps read could change release 1.2's masks unseen.
     - serious
     - both ECO 1 GDS files are compared with R6's SHA-256 after the ECO
       stages (``make eco-release12``), inside ``make signoff``
     - R7
   * - R32
     - At 6.667 ns the far partitions' score route, 4 mm from the foot of
       the west arm to the winner select at the east end through a four-way
       compare, missed setup by 0.04 ns with the flow's extraction (GT1).
     - serious
     - each side's pair is compared and registered first, and the two
       sides are compared into the winner register; the winner comes 66
       cycles after the first window read, of the 80 allowed
     - the block sequencer's latency assertion in every bench run, and
       GT2 on, where the route no longer shows among the worst paths
   * - R33
     - The frame clamp of the candidate generator subtracted the block
       position from the frame size on the path to the candidate
       registers, -0.03 to -0.07 ns (GT1, GT5).
     - minor
     - the right and bottom margins are registered; they settle at least
       four cycles before a block's first slot reads them
     - the bench's ``edges`` and ``clamps`` runs against the model, and the
       mutants on the grade's RTL (GB1)
   * - R34
     - The core reset's synchronizer sat beside the west pin, 5.1 mm from
       ``u_scorer_3``'s ``rst_n``, and a hold cell that repair left on the
       reset's trunk made it -0.32 ns (GT3).
     - serious
     - the synchronizer is held at the middle of the strip's north edge,
       and the ECO stage takes hold cells off missing setup paths where the
       hold checks behind them keep their margin
     - GT5 and GT8, where no reset path is among the worst, and the
       grade's sign-off
   * - R35
     - Release 1.2's top spare groups hold five of the eight listed types
       (E2 of ECO 1's review).
     - minor
     - every group of the grade's top holds all eight types
     - ``check-decap-spares`` with ``--every-type`` in the grade's checks,
       which fails on release 1.2's top
   * - R36
     - The grade's SDCs source release 1.2's, so removing the
       ``set_driving_cell`` lines from the file itself left them in the
       views' SDC.
     - minor
     - the views' SDC is written with each sourced SDC of the project in
       place before the lines come out; release 1.2's views SDC is
       unchanged by it
     - the views of R7 (in GT8 the views came out the same either way)

Release 3.0 (four-column derivative)
------------------------------------

One reviewer read the requirements, the derivative's plan and the project at
release 2.0 (specification, RTL, bench, model, runs and the locked limits),
and worked cases through them.  Five faults (D1 to D5) were fixed in the plan
before it was handed on.  R37 to R40 are the cases that the derivative's
trial and closure met, and R41 the check that its layout broke.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - ``reset_pass2`` resets the core 33 cycles after a vector word.  At 4
       columns, with the winner at about 81 cycles, that falls between slot
       0's and slot 1's pass 2 of the next block for any latency from 72 to
       83, so the run passes without a reset in pass 2.  The gaps of
       ``pixel_burst`` (58 to 74 cycles) stop short of the 4-column latency
       in the same way.
     - serious
     - the bench measures the winner latency and takes from it and the
       column count the cycles in which partition 0's last-slot pass 2 runs
       (30 to 37 after a word at 8 columns, 38 to 53 at 4); the reset falls
       in their middle, and the run fails without the measurement; the
       ``pixel_burst`` sweep runs from 7 cycles below the latency to 9 above
     - ``reset_pass2`` and ``pixel_burst`` at both column counts (CB2);
       the reset moved just outside the window, to 29 or 38 cycles at 8
       columns and 37 or 54 at 4, makes ``reset_pass2`` fail; with the
       reset of pass 2's ``reading`` taken out, ``reset_pass2`` fails at 4
       columns on the partition's own assertion (CB3), though sign-off's
       mutant runs, which leave assertions out, keep it as a survivor
       (runs/col4.rst)
   * - D2
     - The reset X bench expects ``ID`` 0x4D450002 and writes the window 8
       to 15 and 40 to 47 cycles after ``blk_start``, which are 4-column read
       cycles, so the top reads a wrong ``ID`` and the partition's "window
       write in a scheduled read cycle" assertion fires.
     - serious
     - the bench patch covers the reset X bench: ``ID`` from the column
       count, window writes outside ``B + 32k + j`` and two candidates a
       block; the derivative's make gives it ``BENCH_COLUMNS=4``
     - the reset X check of ``make col4-checks`` on the derivative's RTL
       and netlists at both levels (CC1)
   * - D3
     - The specification's 4-column table gives candidate 7 as index 3
       (previous field at (bx, by)), while the model and the candidate
       generator take the current field at (bx+1, by-1), as index 4.
     - serious
     - the model is the reference and is locked, so the derivative's
       specification patch makes row 7 "as index 4"
     - ``make col4-cases-check``: the 4-column cases against their
       generators, and candidate 7 of block 10 of the ``small`` case's frame
       1 at (4, 1), which is (-2, 1) as index 4 (word 0x7003F07E) and (3, 2)
       as index 3 (0x4073303E), against the model's table; the same case
       changed to index 3 must fail
   * - D4
     - The latency budget left out pass 2 of slot 1, which reads 16 half
       rows after its sums, and gave 6 cycles from the partition pin to the
       winner where the design has 3.
     - minor
     - about 81 cycles (cost at 76, ``score_valid`` at 78), against 96
     - the bench's latency measurement at the top's ports, which fails
       above 96 cycles, in every run: 81 cycles at 4 columns (CB2)
   * - D5
     - A 1,635 x 510 um partition with a 650 um strip gives a 3,821 x
       1,720 um die, 2.22:1, outside the plan's own range of 1.8 to 2.2.
     - serious
     - the strip is derived from the measured partition so that the ratio
       is at most 2.2, under the 7,000,000 um2 limit
     - the top's floorplan, which stops on an outline outside the settings'
       ratio range of 1.8 to 2.2 and prints the lowest strip for 2.2:1, and
       the top's floorplan check, which reads the same range; the outline
       is 2.08:1 (CT4); a 300 um strip stops the floorplan at 2.269:1, and
       a range narrowed to 1.8 to 2.0 fails the check on the final DEF
   * - R37
     - The first bench patch observed partition 0's pins inside the top
       for the score latency and the pass-2 window, and sign-off's design
       check refused it at both levels (bench/inside, 6 places); at the top
       the gate-level, power and mutant runs could not build the bench
       against the netlist.
     - serious
     - the bench observes the top's ports only: it measures the winner
       latency from a release of ``vec_ready`` with both output entries
       full, 5 cycles less than the release to the next word as measured on
       release 1.2's RTL, and derives the reset window and the sweep from
       it
     - sign-off's lock, design and bench checks at both levels with no
       fail, and all twelve runs at both column counts (CB2); the
       whole sign-off of both levels, SIGNOFF PASS in CS3 and CS4
   * - R38
     - The plan's partition shape gave a 1,860.48 x 582.12 um die, which
       makes the top 4,271 um wide and 8.3 mm2 at 2.2:1 (CP1).
     - serious
     - the plan's shape is narrower than the banks, so the banks set the
       width: 1,624.8 x 661.5 um at 54%
     - CP2, and the top's ``die_area_um2`` goals of at most 7,000,000 um2 in
       the lock and 6,951,591 um2 in its configuration
   * - R39
     - At release 1.2's offset of 30 um the strip's TopMetal1 VDD straps
       lay more than a quarter pitch from the lower partitions' pins of
       their net, and the floorplan stopped.
     - serious
     - the strap phase is derived from the pins of both lower partitions:
       6.0 um past a pitch (offset 73.92 um)
     - the floorplan's bridge search, which stops where a pin has no strap
       of its net within 18.9 um, and sign-off's grid and IR checks in CS4
       (0.58% and 0.64% drop)
   * - R40
     - The route stage's global route ended over the derated capacity at
       the arms' feet and in the strip: 15 tracks with release 1.2's
       derates (CT1), 11 with Metal2 at 0.5 and Metal3 at 0.25 (CT2), and 1
       with Metal2 at 0.4, in the gcell at the west arm's foot under a
       strip strap's via stacks (CT3).
     - minor
     - Metal2 0.4 and Metal3 0.25, and the strip straps moved off the
       foot
     - CT4, whose route stage ends with no overflow, and ``make
       col4-top-route-congestion`` (0 in every region); the ECO's
       incremental global route still ends 11 tracks over on 10 edges,
       all with free tracks
   * - R41
     - The partition's floorplan check took the core from the rows' extent.
       The derivative's banks fill the core's width, so no row reaches its
       north edge, and the check read 70.2% utilization and the banks off
       the core's edge (CC1).
     - minor
     - the core is the die less the margin on the site and row grid, and
       a row outside it fails
     - ``make col4-checks`` (55.8%), the same figures as before on release
       1.2's and 2.0's partitions, and a settings copy with a 20 um margin,
       which fails


Release 4.0 (low-power part)
----------------------------

One reviewer read the requirements, the whole plan with the low-power
section, the locked limits, sign-off's help on function, layout, levels and
timing, and the project at release 3.0 (RTL of the ports, aligner, passes
and BIST, the SDCs, configurations, bench runs, run records and the cell
Liberty of the clock gate and scan flop), and worked cases through them.
Five faults (L1 to L5) were fixed in the plan before it was handed on.  R42
to R51 are the cases that the part's trials and its first release run met
(runs/lowpower.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The mutant bars have no room: R6's top caught 26 of its 30 drawn
       mutants.  A power-only enable stuck at "load" behaves as release 1.2
       does, and new reset-cleared enable registers add "never reset"
       mutants of the kind that already survive.
     - serious
     - one bench patch that only adds checks, passes on release 1.2's RTL
       and is aimed first at release 1.2's survivors; enables from the
       existing valid and schedule bits; the mutants of the low-power RTL
       run before layout
     - the bench patch's FRAME_COUNT check kills release 1.2's
       ``frame_toggle_seen`` stuck at 0 in five runs (``make
       lp-bench-mutants``); ``make lp-bench-release12``; sign-off's mutant
       check on both levels before layout (LM1) and in the whole sign-offs:
       partition 26 of 30 and 15 of 20, top 28 of 30 and 19 of 20
   * - L2
     - The power figure could be met by a setting: release 1.2 unchanged
       would read about 101 to 103 mW at the slow corner, and a
       ``macro_mw`` for the partition would move the top's figure too.
     - serious
     - the locked limits set ``workload``, ``mode = "func"`` and the
       typical corner; the configurations' ``[power]`` tables hold only the
       supply sources
     - ``make lp-power-table-check``: ``signoff validate`` refuses a copy
       of the top's configuration that sets the slow corner, and the
       project's table check refuses one with a partition ``macro_mw``,
       which sign-off itself accepts
   * - L3
     - Clock gates on the slimmest paths: the fetch registers (early
       branch, +0.11 ns at the request outputs) and the winner select on the
       far score route (+0.086 ns) would lose 0.22 to 0.36 ns to a gate.
     - serious
     - the fetch registers, partition pin registers, the score route's arm
       and foot stages and the winner select stay ungated and save only by
       held data; every other gate heads its own sub-tree, its enable from a
       register of its own unit
     - flat timing and the port budgets at sign-off, and the clock report
       of each run (gated against ungated mean arrival, +0.09 to +0.15 ns)
   * - L4
     - The SRAM capture registers also carry the March controllers' reads
       in ``bist``; gated on the functional read alone, the controllers
       would compare stale words.
     - serious
     - their gates open on the functional read or for the whole BIST run,
       with nothing between the macro and the register; the SRAMs' BIST
       pins and clock are untouched
     - the ``bist`` run at both levels, the port identity of the ``bist``
       run, and the fault bench on the final netlists of both levels
       (``make lp-checks``); a copy without the BIST term fails the ``bist``
       run
   * - L5
     - "Identical in every mode" is false in scan shift: the part is
       stitched afresh, so chain lengths and order change.
     - minor
     - identity is claimed in ``func`` and ``bist``; the integration notes
       give the new chain lengths and say that the chip's patterns must be
       generated again
     - the scan shift check on the part's final netlists (``make
       lp-checks``) and the chain table in the integration notes
   * - R42
     - Cutting ``test_mode`` from the partition's layout timing (LB1) left
       the partition's reset tree 2 ns slower, since ``rst_n`` carries no
       input delay and only ``test_mode``'s path through the bypass held
       that tree to a budget.  The partition's view then gave ``rst_n`` a
       setup time of 2.73 ns against release 1.1's 0.74 ns, and the top's
       core reset route missed by up to 1.46 ns.
     - serious
     - the partition's layout constraints are release 1.2's, unchanged
     - LB2 onwards: the top's core reset routes meet, and the partition's
       view gives ``rst_n`` release 1.2's order of setup time
   * - R43
     - At the top, ``scan_en`` into the ring domain's scan flops (under the
       one-core-period crossing bound, counted from a later mean arrival),
       ``rst_n`` through the reset bypasses, and ``test_mode`` into the
       partitions' reset bypasses missed by up to 0.21 ns at the functional
       period (LP1, LP4), though none of these paths toggles in the mode it
       is timed in.  Cutting ``scan_en`` left 4,986 scan-enable pins
       unconstrained, which the flow's check refuses (LP2), and an input
       delay from the ideal edge dropped the hold delays (LP3).
     - serious
     - the part's top layout SDC bounds ``scan_en`` into the ring domain by
       one ring period and ``test_mode`` by the scan shift period, and
       leaves the bypass inputs out at the functional period; sign-off
       times every mode with both held by case analysis
     - LP5 onwards: the flow's final timing meets, the flow's
       ``check_setup`` finds no unconstrained endpoint, and sign-off's
       ``slack`` passes in all three modes
   * - R44
     - From a random start (sign-off's gate-level runs, seeds 2 and 3) the
       registers behind the new gates kept their start values, since their
       resets act on the reset's falling edge or on a clock edge, and a
       gated clock gave none: ``FRAME_COUNT`` read 0x5B6C where 7 was
       expected (LS1).
     - serious
     - every new gate whose registers have an asynchronous reset also opens
       in reset, as release 1.2's register-set gates do
     - sign-off's gate-level runs of both levels from zeros, ones and three
       random starts (LS2 onwards); the twelve runs from two-state random
       starts in the simulator, which fail on the earlier RTL with seed 2
   * - R45
     - The partition's design file listed thirteen runs, and sign-off
       allows twelve (LS1).
     - minor
     - the partition runs the top's twelve without the ring run, which
       touches no partition logic, and with the flat-rule run
     - sign-off's design check (LS2 onwards); the partition's mutants with
       ``reset_pass2`` in the list catch pass 2's ``reading`` without reset
       (26 of 30, against 25 with release 1.2's three runs)
   * - R46
     - Setup repair split the partition's ``rst_n`` between a buffer and
       the synchronizer's first stage, which sign-off's electrical check
       refuses (LS2).
     - minor
     - the power recovery stage buffers each input port again whose net
       reaches more than one buffer, as the top's ECO does
     - sign-off's ``port_buffers`` item (LS3)
   * - R47
     - With release 1.2's strip strap offset of 30 um a strap stands in the
       gcell at each arm's inner edge, and the route stage's global route
       ended 1 track over at the east arm's foot (LP6).
     - minor
     - release 3.0's remedy was tried: the straps moved one gcell clear of
       both arms' edges, at an offset of 23 um, put a VSS strap into the
       east arm and ended 1 and 3 tracks over (LP8, LP9), so release 1.2's
       offset stays; at it the route stage ended with no overflow in LP4,
       LP5, LP9b and LP13
     - ``make lp-top-route-congestion`` on the final layout
   * - R48
     - The top now holds the candidate bus still between valid slots, so
       two partition mutants that reload a held candidate (a candidate slot
       gate's test enable stuck at 1, ``candidate_valid`` stuck at 1)
       change nothing at any port.
     - minor
     - none in the design; no port check can reach them, and they stay
       survivors within the bar (26 of 30)
     - sign-off's mutant check of the partition (runs/lowpower.rst lists
       every survivor)
   * - R49
     - Sign-off read the far score route into the winner select 0.155 ns
       worse than the flow's extraction and missed by 0.070 ns (LS4 on
       LP10).  With the ECO aiming higher and free to take buffers out, the
       nets that it rebuilt read worse still at sign-off: 2.95 ns of slew
       into a score route stage and the core reset route 0.013 ns short
       (LS5 on LP12).
     - serious
     - the part's ECO aims 0.25 ns of setup (0.4 ns since R53) and 0.12 ns
       of hold (0.15 ns since LP15), power recovery keeps 0.4 ns, and
       neither takes buffers out
     - sign-off's ``slack`` and ``electrical`` checks on LP13 (LS6: +0.202
       ns setup, +0.028 ns hold) and the whole sign-off in R9
   * - R50
     - The partition's power recovery took every decap cell out with the
       fill and put back fill alone, so the release run's decap check found
       0.00% of the cell area against 3% (R9).
     - serious
     - power recovery takes out only the fill cells, locks the decap cells
       through its placement, and stops if decap falls under its share
     - the stage's own decap figure (3.22%, LP14), the partition's DRC in
       LS7, and ``make checks`` on the part in R10
   * - R51
     - ``make signoff``'s two lanes passed their job slots on to each
       product's steps, so the grade's and the derivative's GDS hash checks
       ran beside the top layouts that they check and failed (R9).
     - serious
     - each lane runs its products with ``-j1``
     - R10
   * - R52
     - The top's ECO ran power recovery before it set the partition pin
       budgets, so recovery judged each path through a partition pin as a
       whole, where the partition's view leaves the top's side more than
       its 60% share, and slowed ``u_scorer_2/score_cost[10]``'s top side
       to 60.5% of the period (R10's flat timing check).
     - serious
     - the ECO holds the pin budgets during recovery, as during setup
       repair
     - the flat timing check: 52.8% at worst in R11 and 54.6% on LP16
       (runs/lowpower.rst)
   * - R53
     - With the ECO's setup repair aiming at 0.25 ns, sign-off read the
       core reset route into ``u_scorer_2/rst_n`` 0.136 ns below the flow's
       extraction and missed by 0.009 ns (R11).
     - serious
     - the ECO's setup repair aims at 0.4 ns, the margin that power
       recovery keeps
     - sign-off's ``slack`` on LP16 (LS10: +0.137 ns) and the release run
   * - R54
     - In R12 sign-off's routing check of release 1.2's top stopped on its
       time-out ("openroad had not finished after 30 minutes"), with R12's
       two lanes, the part's release run and the extra-rule DRC sharing 15
       cores at a load above 20.
     - minor
     - beside ``make signoff`` only the part's partition release bars on
       four threads; the extra-rule DRC at the lowest priority, and the
       part's top release bars after the lanes' tops had signed off
     - R13: the same check passed on the same GDS in 3,745 s, and all eight
       configurations got SIGNOFF PASS

Release 5.0 (QHD part)
----------------------

One reviewer read the requirements, the whole plan with the QHD section, the
part's locked limits, sign-off's help on timing, function and levels, and the
kit's views, datasheet model and Liberty of the 256x32 and 512x32 SRAMs, and
worked cases through them.  Three serious and two minor faults (Q1 to Q5)
were fixed in the plan before it was handed on.  The reviewer also
recomputed the 1,306-cycle row budget (1,305 at 6.667 ns), the 990-cycle row
overhead at 0.6 words a cycle, the SRAM sizes and the 289 um left in the
strip, and the 7.02 ns derated clock-to-output, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - The bench's 512x32 model, as first planned, showed the complement of
       the read word until the second edge after the read.  A register that
       captures at that edge samples just before it, so it takes the
       complement: every run that reads a field row, and the March test,
       would fail on a correct design, and a copy that captures one cycle
       early would prove nothing.
     - serious
     - the model shows the complement from the read edge until the first
       edge after it, then the word until the next read or write-through;
       an access in the idle cycle replaces the output with the complement
       of its own word, and a write there is lost
     - the twelve runs pass on the part; ``make qhd-model-copies``: a copy
       that captures at the first edge and a copy that reads in the idle
       cycle each fail all twelve runs on wrong vector words with the
       assertions left out, and pass with the kit's model
   * - Q2
     - The loader's column count and its compare with ``W`` stayed at 8
       bits.  In a 320-wide row the loader, about ten columns ahead of the
       scored block, wraps at 255 near block 245, or a compare against
       ``FRAME_SIZE[7:0]`` reads ``W`` as 64 and block 64 waits for its
       window forever.
     - serious
     - every count and compare that holds a block column, a frame word
       column or ``W`` is 9 bits: the block column, the loader's fetch and
       consumer columns and their end-of-row tests, the fill count, the
       field-row addresses and the generator's clamps
     - the 320-wide frames of ``workload``, ``slow_fetch`` and ``clamps``
       checked against the model to the last block of each row, with the
       right-edge clamps at ``bx`` 318 and 319 and field-row entries above
       255
   * - Q3
     - An access could start before the SRAM had finished the last one.
       Its slow-corner clock-to-output is about the whole period and
       neither the Liberty nor the datasheet gives a cycle time, so no
       sign-off check sees it.  March (r0, w1) writes an address in the
       cycle after it reads it.
     - serious
     - ``A_MEN`` is low for one cycle after every access in ``func`` and
       ``bist``; the field words are fetched among the first 16 window
       columns so that storing them (four cycles a word) overlaps the fetch
     - the RTL's assertions (``access_gap`` in each SRAM wrapper, the
       capture timing and gap assertions in ``field_rows``) in every bench
       run; the bench model's idle-cycle case on a copy; ``qhd_row_cycles``
       at sign-off
   * - Q4
     - The bench already has twelve runs, the most that sign-off takes, and
       QHD cases as new runs would make fourteen or more.
     - minor
     - the part's design file passes ``+qhd`` to the existing runs, which
       take their QHD content besides their 1080p content
     - sign-off's design and bench checks on the part, with the twelve runs
       under 40 seconds together
   * - Q5
     - The row figure depended on the bench's fetch round trip.  Release
       2.0's workload fetch answers in the next cycle, which would give
       about 52 frames a second on a fetch that the chip doesn't have.
     - minor
     - ``qhd_row_cycles`` is printed only by ``slow_fetch``, which checks
       that every response came at the 40-cycle round trip
     - the goal ``qhd_frames_per_s`` at sign-off
