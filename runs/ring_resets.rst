Ring slave after a power-on reset, and the held copy's load (RB2, RD2, R16)
===========================================================================

Two faults of the ring slave were left by the first reset mends, on every
product (releases 1.2, 2.0, 3.0, 4.0 and 5.0).  Both were mended in
eco/rtl_resets.patch (commit cdcdd17), with the QHD and four-column patches
rebased on it, and every top was laid out again from synthesis in run R16.
The partitions don't change.

Power-on reset and the frame start (RB2)
----------------------------------------

``frame_previous`` tells the parser that ``ring_in_frame`` was already high.
The first mends cleared it with the ring's power-on reset, which releases at
the same ``ring_clk`` edge as the ring reset, because both synchronizers take
``por_n``.  After ``por_n`` the first cycle out of reset saw it at 0 and took
the tail of another node's frame as a frame start.  After ``ring_rst_n``
alone it had kept sampling, so the ring reset tests passed.  The flop now has
no reset, so after either reset it holds ``ring_in_frame`` of the last cycle
in reset.

tb/reset_crossing_tb.sv gained three tests, which pull ``por_n`` and
``rst_n`` low with ``ring_rst_n`` high and raise them so that a chosen byte
is the first that the node samples out of reset:

.. list-table::
   :header-rows: 1

   * - Test
     - Input and check
     - Commit 3d0b2be's RTL
     - Commit cdcdd17's RTL
   * - ``por_tail_read``
     - node 3's write 0x23 0x10 0x41 0x00 0x5A 0xA5, first byte out 2, then
       1, 3, 4 and 5: no tail byte leaves as a frame, ``REF_STRIDE`` keeps its
       reset value
     - fails on all five: byte 2 on leaves as 0xC1 0x00 0x02 0x00 (0x03 on
       release 3.0, 0x04 on release 5.0), a read of ``ID``
     - passes on all five
   * - ``por_tail_write``
     - node 3's ten-byte frame, first byte out 2
     - fails on all five: 0xA1 0x14 0x34 0x12 0x00 0x00 0x55 0x55 leaves,
       and ``REF_STRIDE`` reads 0x1234 instead of 240
     - passes on all five
   * - ``por_first_frame``
     - a write and a read whose byte 0 is the first byte out of ``por_n``:
       both are taken
     - passes on all five, a guard of the mend
     - passes on all five

The bench then ran 40 runs (8 tests, 5 products) in the simulator and in
Verilator: before the mend 10 failed in each, after it none.  The ring
monitor also requires ``ring_out_frame`` low while ``por_n`` is low.  The
bench's fetch port is idle, so it does not check that ``por_n`` clears the
outstanding count, and after ``por_n`` it checks only ``REF_STRIDE`` of the
register set.

The held copy's load and the ring reset (RD2)
---------------------------------------------

The held copy's clock gate and its registers loaded on ``held_load =
commit_write && !commit_pending``.  The ring reset cleared ``commit_pending``
and the frame parser at once, with different delays, so a reset in byte 5 of
a ``COMMIT`` written while another was pending could pulse the enable and
load a mix of the set and its reset values, which a frame start within two
core cycles could take.  The reset crossing listing had found the path, and
its open entry had accepted it.

The load now comes only from registers that change on ``ring_clk`` edges:
``commit_armed``, taken with byte 4 of a ``COMMIT`` write to node 1,
``commit_pending``, and ``ring_enable``, a two-stage synchronizer of the ring
reset.  The register set and ``commit_pending`` see the ring reset through
``ring_enable``, at the second or third edge, and ``commit_request`` still
falls at once.  A ``COMMIT`` still reaches the core one ring cycle after byte
5, as the interface specification gives.  A zero-delay simulation can't show
the fault, so the listing is its test:

.. list-table::
   :header-rows: 1

   * - RTL and accepted entries
     - ``make reset-crossings``
   * - commit 3d0b2be, with the open entry of the held copy's enable removed
     - fails on all five products: 36 pairs into ``held_*`` from
       ``address``, ``byte_index``, ``commit_pending``, ``for_node``,
       ``write_bytes[0]`` and ``write_frame``, taken by no entry
   * - commit cdcdd17, with the three new entries
     - passes on all five: 333 to 382 pairs, none taken by no entry, one
       entry open (``bist_refused``, below)

The data-side entry of the held copy is gone, because the set is no longer
cleared asynchronously.  The new entries cover the parser into the set and
into ``commit_armed``, and the commit request and its synchronized
acknowledge into ``commit_pending``, each with its reason in
constraints/reset_crossings.toml.  The locked bench passed on all five
products (sign-off's ``bench`` check, 16 of 16 items each), as did release
1.2's patched-RTL runs (``make eco-bench``, 18 runs).  Sign-off's mutant
check on the new RTL listed the same survivors as R15 on every product.

The ring's read of ``bist_refused`` across a core reset stays accepted as
open.

Release run (R16)
-----------------

R16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 3e7d0ec, started at 22:39, in a build that began empty.  The sources,
release 1.1's layouts and every partition came out as their releases'
SHA-256, and every partition signed off.  Of the tops, only release 1.2's
passed:

.. list-table::
   :header-rows: 1

   * - Top
     - R16 sign-off
     - What failed
   * - ``motion_estimator_eco1``
     - SIGNOFF PASS
     -
   * - ``motion_estimator_150``
     - SIGNOFF FAIL
     - ``slack``: setup -0.104 ns from ``frame_height[2]`` to the window
       loader's ``line_address[6]`` (9 ends); flat timing also gave
       ``u_scorer_2/cand_dy[1]`` 62.9% of the period on the top side, against
       60%
   * - ``motion_estimator_col4``
     - SIGNOFF FAIL
     - ``slack``: hold -0.031 ns from partition 2's candidate pin register to
       ``u_scorer_2/cand_slot[1]``; ``electrical``: a rebuffer driving 325.8
       fF against 300
   * - ``motion_estimator_lp``
     - SIGNOFF FAIL
     - ``slack``: setup -0.140 ns from ``frame_width[0]`` into the candidate
       generator (3 ends); flat timing gave ``u_scorer_2/score_cost[11]``
       61.0% on the top side
   * - ``motion_estimator_qhd``
     - SIGNOFF FAIL
     - ``slack``: recovery -0.514 ns from the core reset synchronizer into
       partition 2's pin stage (6 ends), hold -0.011 ns into a field row's
       ``A_DIN``

Release 3.0's lane was stopped at 23:21 by a kill of ours, meant for an
extra-rule DRC run beside it, whose pattern also matched the lane's make.
Its product target ran again in the same build from 23:21, and gave the
result above.  The lock check read N/A in the runs that started before
23:47, because the clone's folder had no copy of the locked files beside it;
the runs after that compared them.

The four misses all lay on paths that the flow had read as met or had left
to a repair that spent its effort elsewhere.  The tops were the first
layouts of the new RTL, whose few added registers moved every placement.

Closure (RL12 to RL18)
----------------------

Each change was judged on the flow's routed timing on sign-off's extraction
of the DEF, before a sign-off was run on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Product
     - Change
     - Flow setup / hold after the ECO (ns)
     - Outcome
   * - RL12
     - release 2.0
     - the ECO and final stages extract the routed DEF, as releases 4.0 and
       5.0 do (commit 6172c9c)
     - -1.351 / -0.021
     - not kept: ``test_mode`` paths read up to 1.35 ns short and took the
       setup repair, the request walk stayed 0.85 ns short, and hold repair
       put in 1,416 cells
   * - RL13
     - release 2.0
     - a layout SDC with ``test_mode`` bounded at the 40 ns shift period and
       the reset bypasses cut, as releases 1.2 and 4.0 have (96836bb)
     - -0.959 / +0.045
     - not kept: delay cells on the fetch response bits into the response
       buffer
   * - RL14
     - release 2.0
     - the QHD part's pin stage boxes, no buffer removal in the ECO's setup
       repair, and hold repair at missed ends only (1179f06)
     - -0.032 / -0.013
     - a field BIST path and a field-row BIST address pin short
   * - RL15
     - release 2.0
     - RL14 with the ECO aiming at 0.4 ns and 0.15 ns
     - -0.036 / -0.022
     - not kept: the same two ends, 888 more hold cells
   * - RL16
     - release 3.0
     - sign-off's extraction and a layout SDC as RL13 (96836bb)
     - +0.212 / +0.121
     - kept
   * - RL17
     - releases 4.0 and 5.0
     - release 4.0's hold repair at missed ends only; the QHD part's own
       layout SDC as RL13 (1179f06)
     - -0.143 / +0.051 and -0.033 / -0.054
     - release 4.0 came out of the ECO's routing 0.31 ns worse than it went
       in (+0.167 ns before, after power recovery resized 1,549 cells)
   * - RL18
     - releases 2.0, 4.0 and 5.0
     - a second ECO round on the first round's database, without power
       recovery (``TOP_ECO_ROUNDS = 2``, commit 23cd421)
     - +0.124 / +0.081 on release 2.0, 124 nets routed again
     - kept

The first ECO round repairs on its estimate and then routes again every net
that it touched.  On these tops the rerouting left a few ends short that
the round had counted as mended.  The second round reads the routed result
on sign-off's extraction, mends what is left and routes only those nets.
Releases 1.2 and 3.0 keep one round.  Release 1.2's top, rebuilt at commit
23cd421 with the changed ECO and final scripts, came out byte for byte as
R16's (GDS f94e7054, netlist 665bb21f).

Product runs (R17)
------------------

R17 runs each product's own target with ``SIGNOFF_FLAGS=--record`` in a
build that began empty from a clean checkout and was updated to the commit
below before the target ran.  Release 2.0's build began at commit 6172c9c
and release 3.0's at 18d3c45.  Releases 4.0 and 5.0 ran in R16's build.
Each rebuilt its partition as its release's SHA-256, signed it off (the QHD
part took the verdict of release 2.0's partition sign-off in R16's build),
laid the top out from synthesis, signed it off and ran the project's checks.
Every top passed, and so did its eight checks (C28 to C32,
runs/checks.rst):

.. list-table::
   :header-rows: 1

   * - Top
     - Run, commit
     - Result
     - Setup / hold (ns)
     - Power (mW)
     - Static drop, worse rail
     - GDS / netlist SHA-256
   * - ``motion_estimator_eco1``
     - R16, 3e7d0ec
     - SIGNOFF PASS, 30 checks
     - +0.212 / +0.111
     - 127.20
     - 0.70%
     - f94e7054 / 665bb21f
   * - ``motion_estimator_150``
     - R17, 23cd421
     - SIGNOFF PASS, 31 checks
     - +0.124 / +0.077
     - 140.87
     - 0.90%
     - f51837ee / 08c9b7df
   * - ``motion_estimator_col4``
     - R17, 96836bb
     - SIGNOFF PASS, 30 checks
     - +0.215 / +0.121
     - 111.51
     - 0.61%
     - c36d39c9 / 7a6bfd48
   * - ``motion_estimator_lp``
     - R17, 23cd421
     - SIGNOFF PASS, 31 checks
     - +0.198 / +0.150
     - 77.95
     - 0.52%
     - 6c8587bc / 788ade2d
   * - ``motion_estimator_qhd``
     - R17, 23cd421
     - SIGNOFF PASS, 31 checks
     - +0.099 / +0.079
     - 144.37
     - 0.94%
     - 2e963a78 / b072ed7d

Release 3.0's top, rebuilt at commit 23cd421, came out byte for byte as
R17's, as release 1.2's did.  Release 2.0's top came out the same in R16's
build, where the QHD part's target rebuilt it, as in its own.  The QHD part
still makes 50.83 QHD frames a second (16,394 cycles a block row).  The
mutants that survive at the tops are those of R15 on every product
(runs/resets.rst).  The ring's scan chain is three flops longer on every
product (391 on releases 1.2 to 4.0, 393 on release 5.0).

Sign-off's ``lock`` check read N/A in R16's sign-offs of release 1.2's two
levels and of release 2.0's partition, whose verdict the QHD part took,
because R16's checkout had no copy of the locked files beside it.  ``signoff
lock`` on the repository passed (59 files).  runs/signoff.csv holds every
configuration's R16 or R17 figures.  Hand-off views: ``make handoff
HANDOFF_RUN=R16``, and ``grade-handoff``, ``col4-handoff``, ``lp-handoff`` and
``qhd-handoff`` with ``HANDOFF_RUN=R17`` (runs/handoff_manifest_r16.txt and
runs/handoff_manifest_r17_*.txt), whose GDS digests are the recorded ones.
The manifests say "with uncommitted changes" because the runs' checkouts
held the runs/signoff.csv that ``--record`` had written.

Not done or not finished:

* The release bars (``--release``) were not run to the end on any new top.
  Release 1.2's run was killed by the kernel when the machine's memory ran
  out beside four extra-rule DRC runs, and release 3.0's was then stopped.
* The kit's extra DRC rules passed on release 1.2's top GDS (X31, no
  marker, 32 minutes).  On release 3.0's top the kernel killed the largest
  deck when the memory ran out (2 of 3 items passed), and a second run alone
  passed (X33, no marker, 24 minutes).  The kernel killed the same deck on
  release 2.0's top at the same time, and the runs on releases 4.0 and 5.0
  were stopped to free memory.  The
  partition GDS files, unchanged, passed them in R15's build (X26 to X30).
* The static drop at 1.25 times the workload's power is summed in
  doc/checklist.rst, section Static drop at 1.25 times the power, for every
  product.
* Faults of the held copy's load and the frame count against a reset inside
  a clock edge's window rest on the reset crossing listing. No netlist
  simulation with timing was run.
