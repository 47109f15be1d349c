Testbench runs (B1 to B4, M1, M2)
=================================

B1 ran the ten bench runs on the first complete RTL under the sign-off
command's bench check.  Nine passed.  ``bist`` failed on the first block of
the frame after BIST:

::

    ERROR at 35723.7 ns: frame 1 block 0 (0,0): expected 01f25800 start 1, got b1d27840 start 1
    ERROR at 44231.9 ns: pixel beat taken 2562 cycles after BIST_START, before a March C- run and the clear could end

The core counted as busy while BIST ran and while the field-row clear ran,
but the clear starts one cycle after the BIST finish pulse, and in that cycle
the core was idle.  The waiting pixel input took the frame start there, and
the frame's candidates read field rows that the clear was still writing.  The
fix holds the core busy on the finish pulse too.  B2 passed all fourteen bench
items, with the workload at 48 cycles a block (2.865 blocks/us against the
floor of 2.148).

M1 ran the sign-off mutants on the RTL with all ten runs: 27 of 30 caught in
the general draw and 20 of 20 in control logic, against bars of 26 and 14.
Three survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``march_bist.sv:78``, field BIST address bit 0 inverted
     - Inverting bit 0 swaps neighbouring words, so each up element still
       runs in one order and each down element in exactly its reverse, which
       is again a March C-.  The SRAM models have no faults, so every read
       matches and ``BIST_RESULT`` and ``STATUS`` come out the same.  The rows
       end at zero and are cleared after the run, and the SRAMs ignore their
       BIST address while BIST is off.  No test at the pins can catch it.
   * - ``pass2_cost.sv:39``, ``reading`` never reset in ``u_scorer_2``
     - A core reset during pass 2 of the last slot leaves ``reading`` set, so
       the copy raises a spurious ``score_valid`` about 20 cycles after the
       release.  The top takes the winner on partition 0's ``score_valid``
       alone, and the next block's result overwrites the copy's score
       registers before they are read, so the pins do not change.  Only the
       top's lockstep assertion sees it, and the mutated design has no
       assertions.  Run V8 aimed a reset at that pass and confirmed this.
   * - ``candidate_scorer.sv:83``, ``write_valid`` never reset in
       ``u_scorer_2``
     - The top's pin stage in front of it is cleared by the same core reset,
       and the partition's synchronizer holds its logic in reset for two more
       clock edges, in which ``write_valid`` takes that 0.  Only with
       ``test_mode`` high and no clock edge during the reset could an
       interrupted window write complete afterwards, with the same word and
       address, which the loader rewrites before any block reads it.  No test
       at the pins in functional use can catch it.

An earlier draw, before the long ``vec_ready`` stalls and the high fetch
addresses went into the bench, had two more survivors (bit 15 of the second
output entry, and address bit 17 of the fetch queue), which those changes now
catch.

Power-on reset pin and the second review (B3, B4, M2)
-----------------------------------------------------

The RTL gained a power-on reset pin, ``por_n``, and the interface
specification (Motion estimator interfaces) changed in its sections on the
pixel input, the reference fetch port, the register set, resets and memory
BIST.  The bench now drives ``por_n`` low with ``rst_n`` at power-on and
releases both together.  Its fetch model stands for the frame-buffer arbiter.
It drops every request and response in flight while ``por_n`` is low, and in
every run it sees ``ref_req_valid`` and ``ref_req_addr`` through a 4.73 ns
transport delay, the port's output delay, so a pin that moved between two
edges still shows the arbiter its old value at the second edge.  The
four-state reset bench (tb/reset_x_tb.sv) holds ``por_n`` low from time 0
with the other two resets, and its fetch model keeps ``ref_req_ready`` low
and empties its queue while ``por_n`` is low.

These checks now apply to every run:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - fetch request pins
     - ``ref_req_valid`` or ``ref_req_addr`` changes while ``por_n`` is high
       at any time other than a rising edge of ``clk`` (the flops' own update
       in the edge's time step is allowed)
   * - fetch stop in a core reset
     - ``ref_req_valid`` is high after the third edge of a core reset.  The
       old check wanted it low for the whole reset, which the specification
       no longer asks.
   * - requests in a core reset
     - a request taken while ``rst_n`` is low is due like those from before
       the reset, and a request after the release while any of them is due
       fails the run
   * - ``pix_start``
     - the bench drives ``pix_start`` high on a beat that is not a frame's
       first, or low on a first beat (a bench error)

The five cases R15 to R19 (Design review, Second review) each have a
directed part.  The sign-off command allows twelve bench runs, so they share
one new run, ``reset_fetch``, with new parts at the end of ``reset_core``,
``ring`` and ``bist``.  The figures are those of B3.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stimulus
     - Result on the RTL
   * - R15
     - ``reset_fetch``, first cut of frame 1
     - The arbiter stalls for three edges so that the port's queue fills.
       ``rst_n`` falls 2.000 ns before the next edge, at which
       ``ref_req_valid`` and ``ref_req_ready`` are high, with 10 responses
       due.  The arbiter stalls again from the second to the fifth edge, and
       the held responses return over the reset, the field-row clear and 80
       cycles more.  Frame 1 is then sent again.
     - pass: the request at that edge was taken and counted, 11 responses
       dropped, no request before the last of them, frame 1's 32 words match
   * - R16
     - ``reset_fetch``, second cut of frame 1
     - With 21 fetches outstanding the ring reset falls and the arbiter holds
       every response.  The core reset follows 12 cycles later with 24 due,
       the ring reset is released while the core is still in reset, and the
       core reset lasts 100 cycles.  Frame 1 is sent again, then frame 2
       with its own commit.
     - pass: 5 responses came back during the core reset and 19 after, all
       dropped, frames 1 and 2 match
   * - R17
     - ``bist``, frame 2
     - The source stops after block 8 (2, 1).  Once its 9 words have left and
       no fetch is due, ``BIST_START`` is written.
     - pass: ``STATUS`` 0x10A (busy, done from the earlier run, start
       refused), still refused 300 cycles later, the other 9 words match
   * - R18
     - ``ring``, after frame 2
     - Set A (frame 1's) is written and committed during frame 2, then set
       B's (frame 2's) ``REF_BASE`` is written.  Frame 1 is sent again, and
       then the rest of set B with its commit and frame 2 again.
     - pass: ``STATUS`` bits 1:0 read 11 while A is pending in frame 2, and
       ``STATUS`` read 0x2 eight ring cycles after frame 1 started.  Every
       fetch of frame 1 lay in A's frame, and both frames match.
   * - R19
     - ``reset_core``, third cut of frame 2
     - The source stops after beats 0 to 2 of frame 2 (``pix_start`` on beat 0
       only), the core reset falls with 13 fetches due, and the source then
       goes on with beats 3 to 255.  Frame 2 is then sent again.
     - pass: all 253 beats taken, no vector word, frame 2 matches

Three changes of the bench alter the earlier runs:

* ``edges`` and ``clamps`` no longer set ``pix_start`` on random later beats,
  since the source rule forbids it.  No run now shows that the core ignores
  ``pix_start`` inside a frame, which the specification still states.
* A beat offered between two clock edges now waits for the next edge.  Offered
  less than the 1 ns drive delay before an edge, it was counted as taken at
  that edge while ``pix_valid`` was still low.  This showed when the first
  beat of frame 2 in ``reset_fetch`` was offered from a ring-clock wake-up:
  the core never saw it, dropped the whole frame and the run stopped at the
  watchdog.
* ``pixel_burst`` begins with the output paced.  It takes single words 58 to
  74 cycles apart from a full output, so that one block starts in the cycle
  in which the winner of the block before it is registered
  (block_sequencer.sv line 155).  A sign-off run of the bench before this
  change (99.602% of lines, 99.192% of branches) no longer reached that case,
  because the other changes had moved the random stalls that reached it.  On
  the RTL the start falls at the gap of 66 cycles.

B3 ran all twelve runs in the simulator with seed 1, four at a time.  Wall
times include each run's own compile.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - Simulated (us)
     - Wall (s)
   * - ``workload``
     - pass
     - 38,350
     - 278.9
     - 2.7
   * - ``slow_fetch``
     - pass
     - 47,309
     - 344.0
     - 2.9
   * - ``backpressure``
     - pass
     - 18,740
     - 136.3
     - 2.2
   * - ``pixel_burst``
     - pass
     - 15,247
     - 110.9
     - 2.0
   * - ``edges``
     - pass
     - 39,622
     - 288.1
     - 2.5
   * - ``clamps``
     - pass
     - 4,879
     - 35.5
     - 1.5
   * - ``reset_core``
     - pass
     - 18,850
     - 137.1
     - 2.0
   * - ``reset_pass2``
     - pass
     - 7,237
     - 52.6
     - 1.3
   * - ``reset_ring``
     - pass
     - 8,365
     - 60.8
     - 1.3
   * - ``ring``
     - pass
     - 12,490
     - 90.8
     - 1.5
   * - ``bist``
     - pass
     - 12,284
     - 89.3
     - 1.3
   * - ``reset_fetch``
     - pass
     - 15,928
     - 115.8
     - 0.9

The twelve runs simulate 1,740 us together, against 1,546 us for the eleven
before.  The reset X check passed on the top's RTL with seeds 1 to 3 (4 vector
words in 921 cycles with seed 1) and on the partition's RTL with seed 1, and
its ``--break-reset`` copy still failed from cycle 8 on.

B4 showed each new check failing once, on scratch copies of the RTL or the
bench that were not kept.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - First failing lines
   * - request queue and port register cleared at once by ``rst_n``, as
       before the fix
     - ``reset_fetch``
     - ``ref_req_valid or ref_req_addr changed 5.272 ns after a clock
       edge``, then the watchdog at cycle 19,833 with the last transfer at
       cycle 4,832 and no fetch due at the arbiter.  The arbiter took the
       request at the edge, the core's count missed it and wrapped on the
       last response, and the core never fetched again.
   * - outstanding count cleared while ``rst_n`` and ``ring_rst_n`` are both
       low
     - ``reset_fetch``
     - the watchdog at cycle 24,025 after the overlapping resets, with the
       last transfer at cycle 9,024: the 24 dropped responses counted down
       from zero
   * - fetch stop one edge later
     - ``reset_fetch``
     - ``ref_req_valid high after the third clock edge of a core reset (edge
       4)``
   * - core idle in a pause once no block, word or fetch is pending
     - ``bist``
     - ``STATUS 00000006 after BIST_START in a pause of frame 2``, then
       ``frame 2 block 9 (3,1): expected 40ab3801 start 0, got 032c0000
       start 0``
   * - core takes the ring's ``REF_BASE`` and not the held copy
     - ``ring``
     - ``fetch address ff0219 outside frame 1`` and ``frame 1 block 0 (0,0):
       expected afe340c0 start 1, got xxxxxxxx start 1``; the run's earlier
       part failed as well (``fetch address 00f0f0 outside frame 2``)
   * - bench that holds ``pix_start`` over the first block
     - ``reset_core``
     - ``bench drove pix_start high on beat 1 of a frame`` from frame 0 on,
       and after the R19 cut ``frame 2 block 0 (0,0): expected a16ad843
       start 1, got 04485000 start 1``, since beat 3 started a frame five
       rows out of step
   * - first beat after a core reset starts a frame without ``pix_start``
     - ``reset_core``
     - ``frame 1 block 0 (0,0): expected 84f00002 start 1, got 02899800
       start 1`` after the first cut, and the R19 cut failed the same way

The first and the sixth copy were also built with Verilator, which the
sign-off command runs the bench in, and failed on the same checks (the edge
check at 31154.9 ns, then the watchdog; ``pix_start`` on beat 1, then frame
2 block 0).

M2 is the sign-off command with ``--only lock,design,bench,coverage,mutants``
on this bench.  Its verdict was SIGNOFF PARTIAL with all five checks passed.
The RTL changed since V3 and V4, so the line and branch counts differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (V3, V4)
     - M2
   * - lines
     - 99.840% (1248 of 1250)
     - 99.841% (1253 of 1255)
   * - branches
     - 99.393% (491 of 494)
     - 99.394% (492 of 495)
   * - mutants, general draw
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20

The uncovered branches are the three of V3 in ring_slave.sv, and the three
survivors are those of M1, with no new one.  The bench check gave 7.1 s of
simulation for the twelve runs, under the command's 40 s.  M2 ran in 8
minutes on 4 cores.

Not checked:

* No run asserts ``por_n`` after power-on, so its clearing of the outstanding
  count and its return of the core's set to the reset values are not seen at
  the pins.
* The arbiter's own outputs (``ref_req_ready`` and the responses) are driven
  1 ns after the edge, without the port's input delay.
* The R15 reset falls at one point, 2.000 ns before the edge.  The other cuts
  of ``reset_core`` fall 0.3 and 0.8 of a period after an edge.
* The R17 pause is at one place, after block 8 in the middle of row 1.
* The X check ran on the RTL only.  The placed and routed netlists predate
  ``por_n``.
