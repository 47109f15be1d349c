Reset mends of every product's top: bench, listing, layouts and sign-off (RB1, RD1, RL1 to RL11, R15)
======================================================================================================

Three faults of the top's RTL, carried by every product (releases 1.2, 2.0,
3.0, 4.0 and 5.0), were mended together in the top alone: a ring frame that
began while the ring was in reset was taken from its third byte on as a frame
of its own; the fetch request queue loaded from logic that the core reset
clears asynchronously; and the ring's copies of ``FRAME_COUNT`` and
``BIST_RESULT`` loaded from registers that the core reset clears
asynchronously to ``ring_clk``.  The mends are eco/rtl_resets.patch, applied
to every product's sources after ECO 1's patches, with the QHD patch rebased
on it and the low-power and four-column patches regenerated on the new base.
The partitions don't change, and every product's top was laid out again from
synthesis on the mended RTL.  Timing below is at the slow corner with 5%
derates and 0.22 ns of uncertainty, and hold at the fast corner.  "Flow" is
the layout's own extraction and report (build/PRODUCT/top/reports/final.txt).

Reset crossing bench (RB1)
--------------------------

tb/reset_crossing_tb.sv is a testbench of its own beside the locked bench,
with five tests, each run on every product's tree (``make reset-bench``, and
``make reset-bench RESET_BENCH_WITH=verilator`` for the same runs in
Verilator, as sign-off builds a bench).  Each product's sign-off
configuration runs it as an extra bench, and CI runs it in ``make ci-resets``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it drives and checks
     - Before the mends (commit 15f54e5)
     - After (commit 83a6be1)
   * - ``ring_tail_read``
     - node 3's write 0x23 0x10 0x41 0x00 0x5A 0xA5, whose tail reads as a
       read of ``ID`` for node 1, with the ring reset ending before each of
       bytes 1 to 5 in turn: no byte of the tail may leave as a frame or be
       acted on, and ``ring_out_frame`` stays low until ``ring_in_frame`` has
       been low
     - fails on all five products (0x41 0x00 taken as a read of ``ID``)
     - passes on all five
   * - ``ring_tail_write``
     - node 3's ten-byte frame whose tail reads as a write of
       ``REF_STRIDE``: the register must keep its reset value 240
     - fails on all five (``REF_STRIDE`` reads 0x1234)
     - passes on all five
   * - ``ring_first_frame``
     - a write and a read of ``REF_STRIDE`` for node 1 whose byte 0 arrives
       in the first ring cycle after the reset ends: both must be taken
     - passes on all five (the old parser takes it too)
     - passes on all five
   * - ``ring_frame_in_reset``
     - a frame sent wholly inside a ring reset: not acted on, and
       ``ring_out_frame`` low
     - passes on all five: the old RTL holds the parser and
       ``ring_out_frame`` in reset, so this test can't fail on it and stands
       as a guard of the mended parser
     - passes on all five
   * - ``bist_result_reset``
     - a BIST run with one SRAM fault injected, then a core reset, with
       reads of ``STATUS`` and ``BIST_RESULT`` whose byte 1 arrives at the
       first to fourth ring edge after ``rst_n`` falls: whenever ``STATUS``
       shows done, ``BIST_RESULT`` must show the failing SRAM
     - fails on all five (``BIST_RESULT`` read 0 while ``STATUS`` read done
       and failed)
     - passes on all five

Before the mends 15 of the 25 runs failed, and after them all 25 passed, in
both simulators.  The locked bench passed all twelve runs on every product
after the mends (``signoff run --only lock,design,bench`` on each top's
configuration).  The QHD row figure stays at 16,394 cycles, and release
1.2's ``workload`` takes 38,377 cycles, 27 more than before, from the
frame-start register that the request walk now reads.

Faults 2 and 3b, a core reset inside the setup or hold window of a clock
edge, can't show in a zero-delay simulation, and no test of this bench
claims them.  The reset crossing listing below shows them.

Reset crossing listing (RD1)
----------------------------

scripts/reset_crossings.py elaborates a top's RTL and lists every path from
a register that a top reset clears into a register that the same reset does
not clear, against constraints/reset_crossings.toml, whose entries carry the
reason for each accepted crossing.  It fails on a crossing that no entry
takes, on an entry that matches nothing, and on any tool or parse failure.
``make reset-crossings`` runs it on every product, and ``make
reset-crossings-case`` sees it fail on tests/cases/reset_crossings, once on
its crossing and once on a stale entry.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.2 before the mends (commit 491ce35's tree)
     - fails: 310 pairs, 14 taken by no entry, all from the two faults (the
       request queue loading from ``draining``, the walk and the buffer count,
       and the ring's ``FRAME_COUNT`` and ``BIST_RESULT`` copies loading from
       the core), with their copies in the queue and the ring
   * - every product after the mends
     - passes: 337 to 386 pairs, none taken by no entry, 37 taken by the two
       entries marked open below

Two entries mark findings of the listing that the mends don't cover, left
open with their reasons in constraints/reset_crossings.toml:

* the ring reads the core's sticky BIST refusal (``bist_refused``) in the
  ring cycle in which the synchronized acknowledge is high, and a core reset
  in that cycle can leave the ring's ``bist_start_refused`` set or clear, or
  metastable for that cycle;
* the clock gate of the ring's held copy of the register set is enabled from
  frame-parsing registers that the ring reset clears: a ring reset in byte 5
  of a COMMIT written while a commit is pending can pulse the enable.

Layouts (RL1 to RL11)
---------------------

Every top was laid out from synthesis of the mended RTL to filled GDS with
its product's settings, partition views and outline, at 8 threads, in 3 to
10 minutes each.  The partitions were rebuilt and compared with their
releases' SHA-256 (R6, R7, R8, R13) before any top was built on them.

.. list-table::
   :header-rows: 1

   * - Run
     - Product
     - Change
     - Flow setup / hold (ns)
     - Outcome
   * - RL1
     - release 1.2
     - release 1.1's top settings, with the partition views of ECO 1
     - not kept
     - sign-off's ``slack`` failed recovery by 0.700 ns, from the core
       reset's synchronizer beside the west pin to ``u_scorer_3``'s
       ``rst_n`` through 30 buffers: the miss that releases 2.0 to 5.0 avoid
       with the synchronizer held at the middle of the strip
   * - RL2
     - release 1.2
     - flow/top_settings_eco1.tcl: release 1.1's settings with the
       synchronizer's box, and the top ECO's setup repair aimed at 0.4 ns
       without buffer removal, as release 4.0 has on the same outline
     - see R15
     - kept
   * - RL3
     - release 5.0
     - as R14's settings
     - not kept
     - the route stage stopped: a flop 166 um from the nearest spare group
       (limit 150), group 102 having been legalized 74 um out of partition
       3's pin stage box; a 120 um reach gave 161.4 um
   * - RL4
     - release 5.0
     - spare groups laid down in a pin stage box join the box
       (``spare_in_pin_stage_boxes``, set only for this part): 9 groups
       joined, farthest flop 133.6 um
     - -0.305 / +0.011; every setup miss is on a path that only
       ``test_mode`` at 1 opens, which no sign-off mode times
     - kept
   * - RL5
     - release 3.0
     - as R8's settings
     - -0.173 / not kept
     - a score route from partition 2's foot register to the winner select
       (0.24 pF on the stage's output), which the ECO had estimated at
       +0.140 ns against its 0.1 ns aim
   * - RL6
     - release 3.0
     - the ECO's setup repair aimed at 0.4 ns, as release 4.0's
     - +0.132 / +0.018
     - kept

Release 2.0's and 4.0's tops laid out with their own settings unchanged:
+0.043 / +0.022 and +0.115 / +0.039 in the flow.  Other products don't set
``spare_in_pin_stage_boxes``: release 2.0's top, laid out before and after
that change, gave the same GDS and netlist byte for byte.

Closure against sign-off (RL7 to RL11)
--------------------------------------

The first round of R15 signed off all five tops side by side on RL2, RL4,
RL6 and the unchanged layouts of releases 2.0 and 4.0, beside three runs of
the kit's extra rules.  Releases 2.0 and 3.0 passed.  The machine's 48 GB ran
out, and the kernel killed the sign-off runs of releases 1.2 and 5.0 in
their power check, so their ``slack`` check never ran.  The project's flat
timing check then ran on the parasitics that they had written.  Each miss
below lay on a path that our own extraction had read as met.

.. list-table::
   :header-rows: 1

   * - Run
     - Product
     - Seen
     - Change
   * - RL7
     - release 1.2 (RL2's layout)
     - sign-off killed; flat timing -0.011 ns, recovery from the core reset
       synchronizer into partition 2's pin stage
     - see RL10
   * - RL8
     - release 4.0
     - sign-off's ``slack``: setup -0.091 ns from the core reset synchronizer
       to ``u_scorer_2/rst_n``, hold -0.025 ns from the fetch branch's
       ``response_data`` into the response buffer (7 ends)
     - the ECO and final stages extract the routed DEF in the open tools
       (``extract_from_def``)
   * - RL9
     - release 5.0
     - sign-off killed; flat timing setup -0.240 ns from ``frame_width`` into
       the request walk, hold -0.038 ns into the response buffer
     - as RL8
   * - RL10
     - release 1.2
     - with RL8's change: setup -0.17 ns into ``u_scorer_3/rst_n`` in our
       open-tools timing of the func mode, while paths from ``test_mode``
       missed by up to 1.04 ns in the layout's SDC and took the repair's
       effort; with the layout SDC of release 4.0's bounds as well, the hold
       repair strung eight delay cells on the response buffer's inputs
       (-0.270 ns)
     - a layout SDC of its own (constraints/motion_estimator_eco1.sdc:
       ``test_mode`` bounded at the 40 ns shift period and the reset bypasses
       cut, as release 4.0's), our extraction, the ECO's hold repair at 0.1
       ns and a buffer for an input port that repair joined to logic: +0.15
       ns setup and +0.0007 ns hold (an SRAM BIST data pin) in the open-tools
       timing of the func mode
   * - RL11
     - release 4.0 with RL8's change
     - sign-off's ``slack``: hold -0.041 ns from ``scan_in[17]`` and
       ``scan_in[18]``, whose delays count from the register nearest the mean
       clock arrival: the SDC, read before extraction, had picked one whose
       clock came later than the register that sign-off picks
     - the ECO and final stages read the SDC again after extraction
       (``constraints_after_extraction``)

The open-tools timing above is our own check on the way, not sign-off: the
routed DEF extracted by flow/extract_def.tcl, both corners, the func mode's
SDC, in OpenROAD.  On RL8's second layout it showed RL11's two misses as
sign-off did.  Releases 2.0 and 3.0 keep our extraction and were not laid out
again; built again after these flow changes, their GDS and netlists came out
byte for byte the same.

Sign-off (R15)
--------------

R15 is the whole sign-off of every product's partition and new top with
``SIGNOFF_FLAGS=--record``, run by the per-product targets of ``make
signoff`` (``signoff-release12`` and the rest) on the working build, not
from a clean checkout.  The first round ran all five products side by side
from 15:54; releases 2.0 and 3.0 and the four partitions passed there.  The
tops of releases 1.2, 4.0 and 5.0 were signed off again on the layouts of
RL10, RL11 and RL9 with their checks and views, the last at 19:51.  Every
configuration's figures went into runs/signoff.csv by ``--record``.  The
four partitions, rebuilt byte for byte as their releases, gave their
releases' slack, and their power read up to 0.06% lower than the recorded
figures on the same GDS.  ``make release-hashes`` then found every recorded
file OK: release 1.1's, the partitions' and the five new tops'.

.. list-table::
   :header-rows: 1

   * - Top
     - Result
     - Setup / hold (ns)
     - Power (mW)
     - Static drop, worse rail
     - GDS / netlist SHA-256
   * - ``motion_estimator_eco1``
     - SIGNOFF PASS, 31 checks
     - +0.153 / +0.001
     - 126.41
     - 0.69%
     - feb2a9b7 / f586386b
   * - ``motion_estimator_150``
     - SIGNOFF PASS, 31 checks
     - +0.072 / +0.009
     - 140.09
     - 0.84%
     - 82e0394a / 180dc4fe
   * - ``motion_estimator_col4``
     - SIGNOFF PASS, 31 checks
     - +0.164 / +0.020
     - 111.20
     - 0.62%
     - 35f698f1 / 8bf5fca7
   * - ``motion_estimator_lp``
     - SIGNOFF PASS, 31 checks
     - +0.138 / +0.043
     - 77.82
     - 0.49%
     - 340cf69f / 964c4314
   * - ``motion_estimator_qhd``
     - SIGNOFF PASS, 31 checks
     - +0.044 / +0.043
     - 144.60
     - 0.92%
     - b70ce196 / 3ef4408b

The project's checks passed 8 of 8 on every product (C23 to C27,
runs/checks.rst).  Hand-off views: ``make handoff``, ``grade-handoff``,
``col4-handoff``, ``lp-handoff`` and ``qhd-handoff`` with
``HANDOFF_RUN=R15`` (runs/handoff_manifest_r15*.txt).  The kit's extra DRC
rules ran again on the five partition GDS files (``drc-extra-scorer`` of each
product, 43 to 77 minutes each at low priority beside the sign-offs) and
passed, but were not run on R15's top GDS files.  The release bars were not
run on R15's layouts.

Mutants that survive at R15's tops, as sign-off's mutant check lists them
(runs/signoff_motion_estimator_*.txt):

* every product: ``u_ring_slave.result_done`` without its reset, a register
  of the mended ring slave that only the power-on reset clears;
* every product but release 5.0: the field BIST address bit 0 inverted;
* releases 1.2, 2.0, 3.0 and 5.0: pass 2's ``reading`` without reset, and
  releases 1.2 and 2.0 also ``write_valid`` without reset;
* release 4.0: ``u_scorer_1.candidate_valid`` stuck at 1 (a control mutant);
* release 5.0: the current field row's BIST read issue stuck at 1, and the
  control mutants ``current_accessed`` stuck at 0, ``request_columns_done``
  without reset, a loader line condition stuck at 0, and ``start_seen``
  stuck at 1 as the walk's condition to start, a register of the mended
  window loader.

``result_done`` and ``start_seen`` are new with the mends.  Why they survive
was not analysed here, and no test was added for them: they stay open for a
better test.  Every top still meets the mutant bars of its limits.

Thin margins: hold +0.001 ns at release 1.2's top (an SRAM BIST data pin,
which the ECO's hold repair did not take), +0.009 ns at release 2.0's, and
setup +0.044 ns at release 5.0's.
