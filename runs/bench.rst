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

Mutant kills and the open tests (B5, M3, M4)
--------------------------------------------

This round answers the three survivors of M1 and M2 and the items that B4 left
unchecked.  B5 is the bench on the RTL in the four-state simulator and in
Verilator, M3 the sign-off command with ``--only
lock,design,bench,coverage,mutants`` on the project, and M4 the same command
(less ``lock``) on a scratch copy of the project whose bench lacks the one
check that fails, so that the other figures could be measured at all.

A miss: FRAME_COUNT during back-to-back frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new power-on part of ``reset_fetch`` reads ``FRAME_COUNT`` in a pause of
a repeat of frame 0.  Three frames have finished since the last core reset,
the third about 660 core cycles (some 95 ring cycles) before the read, but the
register reads 2:

::

    ERROR at 289678.1 ns: FRAME_COUNT 2 during the repeat of frame 0, with 3 frames finished since the last core reset

The ring side copies the core's count only while its synchronized busy bit is
low.  The source offers the next frame's first beat at once, so the core is
idle for a few core cycles, which the two-stage synchronizer on the ring clock
never sees, and the count stays behind for as long as frames follow one
another.  The interface specification (Motion estimator interfaces, Register
ring) defines ``FRAME_COUNT`` as the frames finished since the last core reset
and gives a lag of up to three ring cycles only for the status bits and
``BIST_RESULT``.  Either the RTL or the specification has to change.  The
check stays in, so ``reset_fetch`` fails on the RTL, and with it the sign-off's
bench check.  Coverage and mutants need every run to pass and could not run in
M3:

::

    FAIL  bench        15 of 16 items passed, 134 s
    ERROR coverage     1 of 2 items passed, 129 s
    ERROR mutants      0 of 1 items passed, 134 s
            error run: with no mutant on, run test=reset_fetch of motion_estimator_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

The RTL was fixed after this round, and the check now passes (see FRAME_COUNT
after the crossing fix (B6, M5)).

The three survivors
~~~~~~~~~~~~~~~~~~~

None of the three can be killed from the bench.  The sign-off's design check
refuses a bench that reaches inside the design (item ``bench/inside``, which
matches any ``dut.`` path and any ``bind``), so a check on the SRAMs' BIST pins
or on a partition's score outputs is not open to us.  In the synthesized
netlist the macros do keep their pin names, but they stand under flat escaped
names such as ``\u_field_rows.u_field_current.u_macro``, so an RTL path would
not reach them there either.  Each mutant was therefore judged at the top's
pins, where we find that none can show.  They stay listed as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no pin can show it
   * - ``march_bist.sv:78``, field BIST address bit 0 inverted
     - The reasoning of M1 holds.  The BIST address reaches no pin, the
       kit's SRAM models have no faults, and both field rows are cleared
       after a finished BIST run and after a core or power-on reset that cuts
       one, so no word written through the BIST port is ever read by a block.
   * - ``pass2_cost.sv:39``, ``reading`` never reset in ``u_scorer_2``
     - After the partition's reset is released, the copy runs up to eight
       rows of a pass 2 that was cut.  It ends within about 25 cycles, while
       no block can start before the 256 cycles of the field-row clear are
       over.  A spurious ``score_valid`` of this copy is not used, since the
       top takes the winner on partition 0's, and the next block rewrites the
       score registers and restarts the running best on slot 0.
   * - ``candidate_scorer.sv:83``, ``write_valid`` never reset in
       ``u_scorer_2``
     - While the flop differs from the original, the window port's bank
       registers are held in reset, and the first clock edge in the reset
       loads the cleared pin register.  With ``test_mode`` high and no edge in
       the reset, the interrupted window write completes afterwards, and the
       loader writes that word again before any block reads it.

We tried to make the second and third show, on a scratch bench built with the
sign-off's mutated netlist (experiment E1).  The ``reset_pass2`` flow was cut
17 times at 26 to 42 cycles after a vector word and 51 times at 0 to 50
cycles after words 7, 10 and 15, each sweep with 30-cycle core resets, with
1-cycle resets and with resets between two edges while ``test_mode`` was
high.  In the same sweeps on the RTL, a probe in a scratch copy of the bench
showed ``reading`` high at the reset in each of the eight rows of every
slot's pass 2, and ``write_valid`` high at 15 resets after word 7 and 15 after
word 15.  With mutants 8 and 30 on, every one of these runs gave the same
result as with no mutant, and the logs of the sweeps after words 7, 10 and 15
were identical.  The new tests of B5 do not catch them
either: with the bench of this round, both and the BIST mutant pass every run
but ``reset_fetch``, which fails only on the ``FRAME_COUNT`` check, as it does
with no mutant on.

The open tests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Stimulus
     - Result on the RTL
   * - ``por_n`` alone after power-on
     - ``reset_fetch``, last part, case ``power_on``
     - Frame 0 is sent again and paused after block 5.  Set B is written and
       committed (pending), and a refused ``BIST_START`` sets ``STATUS`` bit
       8.  The frame goes on, and with 16 fetches outstanding ``por_n`` falls
       alone, 0.45 of a period after an edge, for 20 cycles.  The arbiter is
       reset with it and drops all that is in flight.  In the first cycle
       after the release the source offers frame 1's first beat, with no
       commit, and the ring reads every register from its first cycle out of
       reset.  Frame 1 runs on the reset values (240 by 135 blocks from
       address 0), is cut by a core reset at block 20, and set B is then
       written again and frame 2 sent whole.
     - pass, but for the ``FRAME_COUNT`` miss above: ``STATUS`` 0x103 before
       and bits 0, 3, 4 and 8 clear after, every ring register at its reset
       value, the first beat taken 259 cycles after the release, the first
       20 words of frame 1 and all of frame 2 match, so fetching went on
       without waiting for the dropped responses
   * - core reset at several phases
     - ``reset_fetch``, five cuts of frame 1
     - The cut of R15 at 0.3, 2.0, 3.6, 5.0 and 6.9 ns before the edge at
       which a request is taken, so before and after the 1 ns drive of the
       other inputs and the 4.73 ns points of the fetch port.
     - pass: at each, the request at that edge was taken and counted, 9 or
       10 responses due were dropped, and frame 1 matches
   * - ``pix_start`` inside a frame
     - ``edges``, every frame
     - ``pix_start`` is high on rows 1 to 7 of the first block, on the first
       row of the second block, on the last beat and on 4% of the other
       beats.  The bench's ``pix_start`` check allows exactly these beats.
     - pass: 237 such beats taken in Verilator and 274 in the four-state
       simulator, all 643 words match
   * - arbiter outputs at the input delay
     - every run
     - ``ref_req_ready``, ``ref_rsp_valid`` and ``ref_rsp_data`` change 4.73 ns
       after the edge.  A bench check fails if the first two move at any
       other time while ``por_n`` is high.
     - pass in all twelve runs

The bench's checks on the core reset now also hold for the power-on reset:
``pix_ready``, ``vec_valid`` and ``ref_req_valid`` must be low at every edge
while ``por_n`` is low, the ports stay idle until the field-row clear after it
ends, and the ring checks treat it as a ring reset.  A core reset that falls
after the arbiter drives its pins now takes the response decided at the last
edge as due, since the core samples it in the reset.  The case ``power_on``
comes from the model through its own script in the case folder.  The model
scores frame 1 at two block rows, and the script checks that block row 0
comes out the same at three.

Each new check was seen to fail once, on scratch copies of the RTL or of the
bench in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - First failing lines
   * - outstanding count not cleared by a later ``por_n``
     - ``reset_fetch``
     - ``watchdog: run reset_fetch stopped at cycle 55752, last transfer at
       cycle 40751 (frame 1 word 0, 0 fetches due)``
   * - core register set not returned to the reset values by ``por_n``
     - ``reset_fetch``
     - ``fetch address 5a1140 outside frame 1``
   * - pending commit not cleared by a later ``por_n``
     - ``reset_fetch``
     - ``register 08 read 00000001, expected 00000000 (mask 00000119)``
   * - refused start not cleared by a later ``por_n``
     - ``reset_fetch``
     - ``register 08 read 00000100, expected 00000000 (mask 00000119)``
   * - core reset taken from ``rst_n`` alone
     - ``reset_fetch``
     - ``pix_ready, vec_valid or ref_req_valid high during power-on reset``
   * - bench without the refused start
     - ``reset_fetch``
     - ``STATUS 00000003 before the power-on reset, expected commit pending,
       busy and start refused``
   * - a frame start on any beat with ``pix_start``
     - ``edges``
     - ``frame 0 block 0 (0,0): expected 04700800 start 1, got 04780000
       start 1``
   * - bench with no later ``pix_start``
     - ``edges``
     - ``pix_start taken on 0 later beats, fewer than the 61 fixed ones``
   * - arbiter's ready driven 1 ns after the edge
     - ``workload``
     - ``bench drove ref_req_ready or ref_rsp_valid 1.000 ns after a clock
       edge``

The copy of B4 that clears the request queue and port register at once on
``rst_n`` was run with one phase at a time.  At every phase the request pins
move between edges, which the edge check reports.  At 0.3, 2.0 and 3.6 ns
before the edge the arbiter still sees the request and takes it, the count
misses it and the run stops at the watchdog.  At 5.0 and 6.9 ns the arbiter
sees the pin fall first, and the run reports ``0 requests taken at the edge
after the core reset, expected 1``.

B5 ran all twelve runs in the four-state simulator with seed 1, four at a
time, and again in Verilator with the same outcome.  Wall times include each
run's own compile.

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
     - 2.9
   * - ``slow_fetch``
     - pass
     - 47,309
     - 344.0
     - 2.7
   * - ``backpressure``
     - pass
     - 18,121
     - 131.8
     - 1.9
   * - ``pixel_burst``
     - pass
     - 15,247
     - 110.9
     - 1.7
   * - ``edges``
     - pass
     - 39,622
     - 288.1
     - 2.2
   * - ``clamps``
     - pass
     - 4,879
     - 35.5
     - 0.9
   * - ``reset_core``
     - pass
     - 18,850
     - 137.1
     - 2.1
   * - ``reset_pass2``
     - pass
     - 7,237
     - 52.6
     - 0.8
   * - ``reset_ring``
     - pass
     - 8,365
     - 60.8
     - 1.0
   * - ``ring``
     - pass
     - 12,490
     - 90.8
     - 1.3
   * - ``bist``
     - pass
     - 12,284
     - 89.3
     - 1.5
   * - ``reset_fetch``
     - fail (``FRAME_COUNT``)
     - 46,064
     - 335.0
     - 2.0

``backpressure`` is shorter than in B3 because the arbiter's new timing draws
its random stalls in another order.  ``reset_fetch`` grew from 15,928 cycles
to 46,064 with the four new cuts and the power-on part.

The figures of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (M2)
     - M3 (project)
     - M4 (scratch copy)
   * - bench runs passed
     - 12 of 12
     - 11 of 12
     - 12 of 12
   * - lines
     - 99.841% (1253 of 1255)
     - not run
     - 99.841% (1253 of 1255)
   * - branches
     - 99.394% (492 of 495)
     - not run
     - 99.394% (492 of 495)
   * - mutants, general draw
     - 27 of 30
     - not run
     - 27 of 30
   * - mutants, control logic
     - 20 of 20
     - not run
     - 20 of 20
   * - simulation of the twelve runs
     - 7.1 s
     - 12.5 s
     - 13.9 s

In M4 the uncovered branches are still the three of V3 in ring_slave.sv, and
the survivors are the same three.  One mutant of each draw was set aside by the
command's rule and redrawn (26 and 95), and two of the control draw were proved
equivalent, as in M2.  The mutants check took 555 s on 4 cores.  The
partition's sign-off with ``--only lock,design,bench,coverage`` passed all
four checks, with 100% of its lines and branches.

Not checked:

* The ``FRAME_COUNT`` miss was fixed in the RTL after this round (see
  FRAME_COUNT after the crossing fix (B6, M5)).  The M4 figures are of a copy
  without that check.
* The bench's reset model assumes a core reset that lasts at least three
  clock edges.  With 1-cycle resets in E1 it reported errors on the RTL too
  (``port active 0 cycles after core reset``), because the port may still
  offer queued requests at the second and third edge after ``rst_n`` falls,
  which the specification allows, and a reset that short has ended by then.
* ``por_n`` falls at one phase and rises at one.  No BIST ran before it, so
  the clearing of ``STATUS`` bit 3 and of ``BIST_RESULT`` by ``por_n`` is
  not shown by a change.
* Frame 1 on the reset values is checked for its first 20 blocks only.
* The four-state reset bench still drives the arbiter's pins 1 ns after the
  edge.
* No run was made on the netlists.

FRAME_COUNT after the crossing fix (B6, M5)
-------------------------------------------

The RTL now also loads the core's frame count on the ring side when a toggle,
which the core flips at each frame's end, has changed in its synchronizer since
the last ring cycle.  The count therefore follows the core also when the next
frame starts at once and the synchronized busy bit never falls, which was the
miss of B5.  B6 is the bench on this RTL in the four-state simulator with seed
1, and M5 the sign-off command with ``--only
lock,design,bench,coverage,mutants`` on the project.  M5a is the same command
on the fixed RTL before the check below was added.

The check of B5 reads ``FRAME_COUNT`` once, at a count of 3.  ``workload`` now
also reads it in each of frames 1 to 7, while the source offers all eight
frames back to back.  Each read starts four ring cycles after the previous
frame's last vector word is taken and must return the number of frames
before it, so the even counts 2, 4 and 6 are read as well as the odd ones.  A
read that ends after its frame is an error.  The reads run alongside the
frames, and the run still takes 38,350 cycles.

On a scratch copy of the RTL that loads the count only while the synchronized
busy bit is low, as before the fix, ``workload`` fails at five of the seven
reads.  The busy bit's short fall between frames was caught by the ring clock
before frames 5 and 6 only.  The first error line:

::

    ERROR at 38828.1 ns: FRAME_COUNT 0 early in frame 1, with 1 frames finished since the last core reset

The check does not catch the new survivor ``ring_slave.sv:329``, which ties
the toggle's last seen value to 0.  On a scratch copy with that change all
twelve runs pass.  With the flop at 0, the ring side loads the count in every
cycle in which the synchronized toggle is 1.  After a frame that leaves an odd
count, that is the whole time until the next frame ends.  After a frame that
leaves an even count, the synchronized toggle is still 1 for two ring cycles
while the core already holds the new count, so the mutant loads it then.  It
only follows the core sooner than the RTL.  A probe in a scratch copy of the
bench showed the ring's count of ``workload`` reach 2 at 36 ns after the
core's with the mutant and at 136 ns with the RTL, and reach 4 at 19 ns and
119 ns.  At the odd counts the two were the same.  The specification (Motion
estimator interfaces, Register ring) gives four ring cycles as the longest
lag, so a check at the pins cannot tell the mutant from the RTL, and it stays
listed as a survivor with the three of B5.  The control draw's
``frame_toggle_seen is never reset`` was proved equivalent in both M5a and M5.

B6 gave the same result as B5 in every run but ``reset_fetch``, which now
passes.  The cycles and simulated times are those of B5.  The figures of the
sign-off command:

::

    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     8 of 8 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 581 s
            note: survivor 14 (all): rtl/ring_slave.sv:329: u_ring_slave.frame_toggle_seen stuck at 0

.. list-table::
   :header-rows: 1

   * - Figure
     - M4 (scratch copy)
     - M5a
     - M5
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines
     - 99.841% (1253 of 1255)
     - 99.841% (1257 of 1259)
     - 99.841% (1257 of 1259)
   * - branches
     - 99.394% (492 of 495)
     - 99.394% (492 of 495)
     - 99.394% (492 of 495)
   * - mutants, general draw
     - 27 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - simulation of the twelve runs
     - 13.9 s
     - 12.8 s
     - 13.3 s

The survivors of M5 are those of M5a: ``march_bist.sv:78``,
``pass2_cost.sv:39``, ``ring_slave.sv:329`` and ``candidate_scorer.sv:83``.
The uncovered lines and branches are still those of V3 in ring_slave.sv.  One
mutant of each draw was set aside by the command's rule and redrawn (26 and
95), and three of the control draw were proved equivalent.  M5's verdict was
SIGNOFF PARTIAL with all five checks passed, and its mutants check took 581 s
on 4 cores.

Not checked:

* No read of ``FRAME_COUNT`` falls within four ring cycles of a frame's end,
  so the longest lag that the specification allows is not measured.
* The new reads are in ``workload`` only, at one phase of the ring clock
  against each frame's end.
* ``FRAME_COUNT`` after a ring reset alone in the middle of a frame is not
  read.

Short core resets and FRAME_COUNT after a ring reset (B9 to B11, M8, M9)
------------------------------------------------------------------------

This round adds three cases that the specification (Motion estimator
interfaces, Resets and Register ring) states and no run had shown: a read of
``FRAME_COUNT`` just after a ring reset alone in the middle of a frame, core
resets that span one and two clock edges, and the arbiter of the four-state
reset bench at the fetch port's input delay.  B9 is the bench on the RTL in the
four-state simulator and in Verilator with seed 1, B10 the scratch copies on
which each new check was seen to fail, and B11 the reset X check.  M8 is the
sign-off command with ``--only lock,design,bench,coverage,mutants`` on the
project, and M9 the same command (less ``lock``) on a scratch copy of the
project whose bench lacks the two reads that fail.

A miss: FRAME_COUNT after a ring reset at an even count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification says that a ring reset alone clears the ring's copy of the
count, and that while a frame runs the copy is loaded again only at the
frame's end or, if the count is odd, at once.  ``reset_ring`` now asserts the
ring reset for three ring cycles at block 7 of frame 1 (count 1) and of frame
2 (count 2), with the core running, and starts a read of ``FRAME_COUNT`` in
the ring's first cycle out of reset, as the run's earlier part reads the
other registers.  At count 1 the read must return 1.  At count 2 it must
return 0, and so must a second read from block 18 on, and after each frame a read
four ring cycles after its last vector word must return the new count.  The
read at count 1 and both reads after the frames pass.  The two reads at count
2 fail in both simulators:

::

    FRAME_COUNT 2 in the first ring cycle after a ring reset at block 7 of frame 2
    ERROR at 47628.1 ns: FRAME_COUNT 2 just after a ring reset in frame 2, expected 0
    ERROR at 55278.1 ns: FRAME_COUNT 2 at block 19 of frame 2 after a ring reset, expected 0

The ring side loads the count in every ring cycle in which its synchronized
busy bit is low (ring_slave.sv line 341).  That bit's synchronizer is cleared
by the ring reset, so for the first two ring edges after the release it reads
0 although the core is busy, and the count is loaded at once at any parity.
The toggle path, which the specification's odd case describes, comes two
edges later and is never the one that answers the first read.  Two scratch
copies of the RTL show this in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - busy synchronizer cleared to 1 by the ring reset
     - in ``reset_ring`` the reads at count 2 pass, and the read at count 1 fails
       (``FRAME_COUNT 0 just after a ring reset in frame 1, expected 1``),
       because the toggle has not yet come through when byte 1 arrives
   * - busy and toggle synchronizers cleared by the power-on reset only
     - every read passes, and so do the other eleven runs: the synchronizers
       keep the core's busy bit and toggle over the ring reset, so the
       toggle's change since the cleared ``frame_toggle_seen`` loads an odd
       count at the first edge, and the busy bit holds an even one back

Either the RTL or the specification has to change.  The check stays in, so
``reset_ring`` fails on the RTL, and with it the sign-off's bench check, as
in M3.  We also find by reasoning, not by simulation, that the RTL's load in
those two ring cycles samples the core's 16-bit count with nothing to qualify
it.  A frame that ends in those cycles can be caught half-changed, and if it
leaves an even count and the next frame starts at once, neither the busy bit
nor the toggle loads the copy again before that frame ends.

Core resets of one and two clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives no shortest core reset, and the RTL stretches any
core reset through its synchronizer, so the core stays in reset until the
third clock edge after ``rst_n`` falls.  The fetch port stops at that third
edge whatever the reset's length, so after a short reset it can still offer
queued requests while ``rst_n`` is already high again.  The bench took every
request made with ``rst_n`` high as a new one, and that is why it reported
errors on the RTL with 1-cycle resets in E1.  Its rules now follow the
specification:

* A request taken at one of the first three edges after ``rst_n`` falls is
  due like those from before the reset, also when ``rst_n`` is high again, and
  the check on requests while old responses are due starts after those edges.
* ``ref_req_valid`` may be high up to the third edge, and is checked low from
  the fourth edge on until the field-row clear ends.  The check that a request
  is held until taken starts from the fifth edge, since the stop may withdraw
  one.

``reset_core`` then cuts frame 2 twice more, once with a reset across one
clock edge and once across two, each 0.3 of a period before an edge at which
the port offers a request with its queue full behind it, and sends the frame
again whole after each cut.  For the two-edge reset the arbiter stalls at the
second edge, so that a request is left in the queue which a later stop would
offer at the fourth.  A check fails the run if no request was taken after the
reset had ended, and ``FRAME_COUNT`` must read 0 four ring cycles after the
release.  On the RTL:

::

    core reset of 1 edges at block 16 of frame 2, 10 responses due, 3 requests taken in the fetch stop, 2 of them after the release
    old responses back: 13
    core reset of 2 edges at block 24 of frame 2, 10 responses due, 2 requests taken in the fetch stop, 1 of them after the release
    old responses back: 12

The design takes both resets as the specification states, so the
specification's reset rules stay as they are.  With the old rules in a
scratch copy of this bench, the RTL fails at the one-edge cut with ``fetch
request while 11 responses from before the core reset are still due`` and
``port active 0 cycles after core reset``, the errors of E1.  In M8a, the first sign-off run
of this round, the ``FRAME_COUNT`` read after the one-edge reset started a
few core cycles after the release and failed in Verilator
(``FRAME_COUNT 1 after a core reset of 1 edges``), because the ring took
the register value before the cleared count had crossed.  The read now waits
four ring cycles, the lag that the specification gives for the count.

Arbiter timing in the four-state reset bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch model of tb/reset_x_tb.sv now drives ``ref_req_ready``,
``ref_rsp_valid`` and ``ref_rsp_data`` 4.73 ns after the edge, as the main
bench does, and a new check fails the run if any of them moves at another
time after the inputs become known.  ``vec_ready`` and the other inputs stay
at 1 ns.

Each new check failing once
~~~~~~~~~~~~~~~~~~~~~~~~~~~

B10 ran scratch copies of the RTL or the benches in the four-state simulator.
None was kept.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - First failing line of the new check
   * - none (the RTL)
     - ``reset_ring``
     - ``FRAME_COUNT 2 just after a ring reset in frame 2, expected 0``, then
       the read at block 19
   * - busy synchronizer cleared to 1 by the ring reset
     - ``reset_ring``
     - ``FRAME_COUNT 0 just after a ring reset in frame 1, expected 1``
   * - ring side loads the count four ring cycles later than the RTL
     - ``reset_ring``
     - ``FRAME_COUNT 0 just after a ring reset in frame 1, expected 1``, then
       ``FRAME_COUNT 1 after frame 1 ended, expected 2``; with two cycles
       later the reads after the frames still pass
   * - core reset taken only once ``rst_n`` has been low at two edges
     - ``reset_core``
     - at the one-edge cut ``fetch request while 13 responses from before the
       core reset are still due`` and ``port active 2 cycles after core
       reset``; the earlier cuts fail too (``ref_req_valid high after the
       third clock edge of a core reset (edge 4)``)
   * - fetch stop one edge later
     - ``reset_core``
     - at the two-edge cut ``fetch request while 12 responses from before
       the core reset are still due`` and ``port active 1 cycles after core
       reset``; every other cut passes, since the queue is empty by the
       fourth edge there
   * - frame count cleared only by the power-on reset
     - ``reset_core``
     - ``FRAME_COUNT 4 after a core reset of 1 edges``, after the older check
       (``FRAME_COUNT 1 after core reset``)
   * - bench whose arbiter stalls from the second to the fifth edge
     - ``reset_core``
     - ``no request taken after a core reset of 1 edges had ended``
   * - reset X bench driving the arbiter 1 ns after the edge
     - X check, top RTL
     - ``fetch port inputs driven 1.000 ns after a clock edge`` at cycle 5

The figures
~~~~~~~~~~~

B9 gave the same result in both simulators: eleven runs pass and
``reset_ring`` fails on the two reads above.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles, four-state
     - Cycles, Verilator
     - Simulated (us)
   * - ``workload``
     - pass
     - 38,350
     - 38,350
     - 278.9
   * - ``slow_fetch``
     - pass
     - 47,309
     - 47,309
     - 344.0
   * - ``backpressure``
     - pass
     - 18,713
     - 18,121
     - 136.1
   * - ``pixel_burst``
     - pass
     - 15,247
     - 15,247
     - 110.9
   * - ``edges``
     - pass
     - 39,628
     - 39,649
     - 288.2
   * - ``clamps``
     - pass
     - 4,886
     - 4,892
     - 35.5
   * - ``reset_core``
     - pass
     - 29,459
     - 29,707
     - 214.2
   * - ``reset_pass2``
     - pass
     - 7,237
     - 7,237
     - 52.6
   * - ``reset_ring``
     - fail (``FRAME_COUNT``)
     - 9,039
     - 9,039
     - 65.7
   * - ``ring``
     - pass
     - 12,490
     - 12,490
     - 90.8
   * - ``bist``
     - pass
     - 12,284
     - 12,291
     - 89.3
   * - ``reset_fetch``
     - pass
     - 46,064
     - 46,112
     - 335.0

Simulated times are the four-state simulator's.  ``reset_core`` grew from
18,850 cycles to 29,459 with the two cuts, and ``reset_ring`` from 8,365 to
9,039.  In the four-state simulator ``backpressure``, ``edges`` and
``clamps`` draw their random stalls in another order than in B5, although no
random draw changed; the bench at the commit before this round still gives
18,121 and 39,622 cycles there.  Together the twelve runs simulate 2,041 us,
against 1,955 us in B5.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5
     - M8 (project)
     - M9 (scratch copy)
   * - bench runs passed
     - 12 of 12
     - 11 of 12
     - 12 of 12
   * - lines
     - 99.841% (1257 of 1259)
     - not run
     - 99.841% (1257 of 1259)
   * - branches
     - 99.394% (492 of 495)
     - not run
     - 99.394% (492 of 495)
   * - mutants, general draw
     - 26 of 30
     - not run
     - 26 of 30
   * - mutants, control logic
     - 20 of 20
     - not run
     - 20 of 20
   * - simulation of the twelve runs
     - 13.3 s
     - 14.8 s
     - 14.0 s

M8's lines:

::

    FAIL  bench        15 of 16 items passed, 205 s
            fail run/test=reset_ring: BENCH FAIL, after: ERROR at 47628.1 ns: FRAME_COUNT 2 just after a ring reset in frame 2, expected 0
    ERROR coverage     1 of 2 items passed, 212 s
    ERROR mutants      0 of 1 items passed, 305 s

In M9 the uncovered lines and branches are still those of V3 in
ring_slave.sv, and the four survivors are those of M5, with
``ring_slave.sv:329`` (``frame_toggle_seen`` stuck at 0) among them: after
the ring reset the busy path loads the count before the toggle path could, so
the new reads do not reach it either.  One mutant of each draw was set aside
by the command's rule and redrawn (26 and 95), and three of the control draw
were proved equivalent.  M9's verdict was SIGNOFF PARTIAL with all four
checks passed, and its mutants check took 869 s on 5 cores.  The partition's
sign-off with ``--only lock,design,bench,coverage`` passed all three checks
that apply (``lock`` is N/A in a clone), with 100% of its 427 lines and 130
branches, since its runs (``workload`` and ``bist``) pass.

``make -k ci`` on the branch ran the model's test, the flow of the
partition through placement and scan with its equivalence proof (equivalent),
and the early sign-off of both levels (SIGNOFF PARTIAL, all checks passed).
Its function step failed as M8 did, on ``reset_ring``, and so did not reach
the partition's sign-off, which was run on its own as above.

B11 is ``make x-check`` with the routed netlists of R3 (the top's and the
partition's ``final.v``): all twelve runs passed, the top's RTL and netlist
with 4 vector words in 921 to 932 cycles and the partition's with 8 block
results, at seeds 1 to 3.  The ``--break-reset`` copy of the top still fails
from cycle 8 on (``vec_valid unknown``).

Not checked:

* The ``FRAME_COUNT`` miss at even counts is open until the RTL or the
  specification changes.  The figures of coverage and mutants are those of
  M9's copy, without those two reads.
* The half-changed count after a ring reset is found by reasoning only.  An
  RTL simulation has no bit skew across a crossing and cannot show it.
* The ring reset falls at one phase and rises 13 ns after a ring edge, at
  blocks 7 of frames 1 and 2 only.
* Each short reset falls at one phase, 0.3 of a period before the edge.  No
  reset shorter than a clock period without an edge inside it was applied.
* The X check ran on R3's netlists.  The RTL has not changed since R3, but
  no netlist was simulated with the main bench.
