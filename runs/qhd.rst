The QHD part: bench, trials and closure of the top (QB1 to QS6)
==============================================================

The part builds release 2.0's function for frames up to 320 x 180 blocks
from a copy of release 2.0's sources with the part's patches (``make
qhd-source``).  Its partition is release 2.0's, built by the grade's make in
build/g150, and only its top is laid out again, with release 1.2's top scripts
and the part's own constraints, settings and build folder (``make
qhd-TARGET``).  Timing below is at the slow corner with 5% derates and 0.22 ns
of uncertainty, and hold at the fast corner.  "Flow" is the layout's own
extraction and "sign-off" the ``slack`` and ``electrical`` checks of ``signoff
run --only`` on the same layout.  Every layout used 8 threads and took about
5.5 minutes from synthesis to filled GDS.

Bench and RTL (QB1, QM1)
------------------------

The part's bench patch (qhd/bench.patch) was written from the specification
and the plan, apart from the RTL patch, and run on both RTLs (QB1):

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Result
     - Twelve runs
   * - the patch without ``+qhd``, release 2.0's RTL (``make
       qhd-bench-release20``)
     - all twelve pass, with the reset X bench and the four fault kinds
     - 14.6 s
   * - the patch with ``+qhd``, release 2.0's RTL
     - fails as it should: ``ID``, ``FRAME_SIZE`` bit 16, the 320-wide frames
       from block 63 and 64 on, and the March bound
     -
   * - the part's design file (``+qhd`` in every run), the part's RTL
       (``make qhd-bench``; sign-off's bench check in Verilator)
     - all twelve pass, with the reset X bench and four fault kinds;
       ``FIGURE qhd_row_cycles 16394`` from ``slow_fetch``
     - 23.9 s (25.5 s in sign-off)

At 6.667 ns, 16,394 cycles a block row give 1e9 / 6.667 / (180 x 16,394) =
50.8 frames a second, 1.7% over the goal of 50.  The row overhead is 1,034
cycles, since the credit loop of the 40-cycle round trip comes to about 44
cycles, which fetches about 0.55 words a cycle.  The RTL lets the next row's
requests leave once the row's last block has started (the words wait in the
response buffer): that saved 44 cycles a row against 16,438.

``make qhd-model-copies`` builds two copies of the part's RTL with the
simulator's assertions left out: one whose field-row capture registers load
at the first edge after the read, and one that makes an access in the idle
cycle.  With the bench's 512x32 model each copy fails all twelve runs on wrong
vector words (for example "frame 0 block 2 expected 8074003f got 5074003f"
for the first); with the kit's model both pass every run, so the bench's model
is what catches them.  The unmodified tree passes.

Top synthesis gave 13,790 cells of the top's own, against release 2.0's
13,414 (+376), and 13,203 without buffers and ties against 12,837 (+366).

Sign-off's coverage and mutant checks on the part's RTL before layout (QM1,
``--only coverage,mutants``, 135 s and 775 s):

.. list-table::
   :header-rows: 1

   * - Check
     - All benches
     - The design's own bench
   * - lines, branches
     - pass
     - 99.3%, 98.4%
   * - mutants, all modules (bar 26 of 30)
     - pass
     - 27 of 30 (90.0%)
   * - mutants, control (bar 14 of 20)
     - pass
     - 17 of 20 (85.0%)

The survivors:

* ``u_scorer_2.u_pass2.reading`` without its reset and
  ``u_ring_slave.frame_toggle_seen`` stuck at 0, as in release 2.0;
* the BIST read issue of the current field row stuck at 1: the capture
  register then loads in every BIST cycle, also in the idle cycle, but its last
  load before the compare is the right word, so only the RTL's
  ``current_capture_timing`` assertion sees it, and mutants run without
  assertions;
* ``current_accessed`` stuck at 0 in the winner write's condition: the held
  winner could then be written in the idle cycle after a read, but in every
  run the held write leaves in the cycle after the winner arrives, when the
  current row is idle;
* ``frame_start`` stuck at 1 in the window loader's request walk, in the logic
  of ``request_columns_done``, and the consumer's end-of-column compare stuck
  at 0 in the logic of ``consume_columns_done``.

The bench patch is locked since it landed, so these stay listed.

Trials of the floorplan (QT1 to QT3)
------------------------------------

Before the RTL patch, the part's floorplan and grid ran on release 2.0's RTL
with the two field rows changed to the 512x32 in a scratch tree.  The
512x32s sit in the middle of the south strip where the 256x32s were, on the
die's south edge with their pins up, 72.56 um taller.  With the grade's route
derates the route stage's global route ended 14 tracks over at the feet of
the arms, and with the Metal2 and Metal3 derates of releases 3.0 and 4.0 (0.4
and 0.25) it ended with none, so the part takes those.

Closure of the top (QL1 to QL5)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Sign-off setup / hold (ns)
     - What failed
   * - QL1
     - first layout of the part's RTL
     - +0.082 / +0.054 (QS1)
     - flat timing: ``u_scorer_2/cand_dx[3]``'s top side took 63.8% of the
       period against 60%, because its pin stage stayed beside the candidate
       generator, 2.8 mm from the pins
   * - QL2
     - the candidate pin stages held in boxes beside each partition's pins
     - -0.048 / -0.082 (QS2)
     - recovery -0.098 ns into ``g_partition[3].u_shared_pin``, setup on
       the loader's ``line_address``, hold into a current-block SRAM's
       ``A_DIN``: the clock tree stage broke a ``test_mode`` and reset
       tree, which later repair left ragged
   * - QL3
     - the shared pin stages held too
     - -0.009 / +0.063 (QS3)
     - setup into ``u_window_loader.queue_count[0]``, and a 302.4 fF load on
       ``rebuffer864``, a score stage left at the winner select
   * - QL4
     - the score stages held too
     - -0.041 / +0.055 (QS4)
     - setup on ``u_window_loader.line_address[23]``: the final repair had
       added 0.65 ns of hold cells on paths that needed none
   * - QL5
     - hold repair only at ends that miss, as in release 4.0, and no buffer
       removal in the final repair
     - +0.124 / +0.027 (QS5, QS6)
     - nothing

QL5 was built again in build/qhd/top with the same GDS (QS6).  On it:

* the flow's func timing: setup +0.110 ns (fetch outputs) and hold +0.207
  ns at the slow corner, setup +1.306 ns and hold +0.053 ns at the fast
  corner; the field-row reads keep +5.71 and +5.82 ns of setup and +2.21 ns of
  hold under their multicycle paths;
* sign-off's slack and electrical checks passed: setup +0.124 ns on the
  ``ref_req_addr[17]`` output, +0.224 ns register to register, hold +0.027
  ns, recovery +1.56 ns, electrical 28 of 28;
* sign-off's sdc, exceptions and constrained checks passed: each multicycle
  path matches the 32 capture registers of its field row, and no exception
  lacks a reason or matches no path; the clocks, crossings and frozen checks
  passed;
* flat timing with the partition pin budgets passed at both corners: the top
  side of a partition pin took at most 46.2% of the period on inputs and 31.5%
  on outputs;
* the route stage's own global route ended with no overflow in any region
  (``make qhd-top-route-congestion``), after one track over at the last
  iteration before its final pass;
* 84 spare groups, each of all eight types, 2.81% of instances; the spare
  check puts the farthest flop 149.8 um from a group's nearest cell against
  150 um (``g_partition[3].u_shared_pin.q[147]``), where the route stage,
  measuring to the group's place, reads 146.9 um;
* the floorplan check: both 512x32s on the south edge with their pins up, and
  every capture register within 39.7 um of the pin that feeds it, through its
  load enable's mux; ``make qhd-floorplan-case`` sees it fail on a capture
  register moved 325.1 um away and on a field row turned pins down;
* 19,676 cells after placement, 13,781 without buffers and ties.

The tightest path of the part is the loader's ``line_address`` adder, which
synthesis left with 0.006 ns and which moved by about 0.15 ns from layout to
layout.  Hold at the fast corner, +0.027 ns, is the thinnest margin.
