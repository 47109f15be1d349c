Verification runs (V1 to V8)
============================

These runs measure the testbench against the sign-off bars for coverage and
mutants, and add the project's own scan shift and reset checks.  They ran on
the RTL, on the partition's placed and stitched netlist
(build/scorer/placed.v), on its first routed netlist with a clock tree
(build/scorer/final.v) and on the top's placed netlist (build/top/placed.v).
The top has no routed netlist yet.

Coverage (V1 to V3)
-------------------

V1 and V2 ran the sign-off coverage check on the bench as it stood.  The top
passed with room to spare.  The partition's configuration failed, because its
bench runs only ``workload``, in which no BIST runs, so the partition's March
controller was never exercised:

::

    FAIL  coverage     2 of 3 items passed, 63 s
            fail branches: 85.075 % (at least 90), 114 of 134 covered; not
            rtl/gain_divider.sv:150 (if), rtl/march_bist.sv:124 (elsif), ...

The fix adds ``bist`` to the partition's bench runs.  Five branches that no
input can reach are excluded, each with its reason in the sign-off
configuration:

* the offset clamp at 255, since an 8-bit mean less a product that is never
  negative cannot exceed 255,
* the March read mismatch, which only a faulty memory gives, while the SRAM
  models keep every write,
* the four-column candidate table, since ``COLUMNS`` is 8,
* a block start in the cycle of a winner with two blocks in flight, since
  blocks start at least 48 cycles apart and a winner comes within 82 cycles
  of its start (the block sequencer's latency assertion),
* a winner pushed into a full vector output queue, since a block starts only
  while the blocks in flight and the words held number under two.

The bench also gained two checks: a pair of ``BIST_START`` writes one ring
cycle apart (one run, the second refused) and the ``reset_pass2`` run
described under mutants.  V3 is the coverage check on the final bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before (V1, V2)
     - Lines after (V3)
     - Branches before (V1, V2)
     - Branches after (V3)
   * - top
     - 98.971 % (1250 of 1263)
     - 99.840 % (1248 of 1250)
     - 98.406 % (494 of 502)
     - 99.393 % (491 of 494)
   * - partition
     - passed, figure not kept
     - 100 % (427 of 427)
     - 85.075 % (114 of 134), failed
     - 100 % (130 of 130)

Three branches stay uncovered at the top.  An input can reach each, so none is
excluded:

* ``ring_slave.sv:304`` is a ``BIST_START`` write while the previous start is
  still crossing to the core.  The four-phase handshake ends in fewer than
  seven ring cycles, the soonest that the next frame's last byte can arrive,
  as the new pair of starts showed.  Only a core held in reset reaches it.
* ``ring_slave.sv:221`` and ``:260`` are the hold arms of the two register
  sets, whose clock gates open only for a write or a reset.  Only ``scan_en``
  held high in functional use reaches them.

Mutants (V4, V8)
----------------

V4 ran the sign-off mutants on the final bench (615 s on 4 cores).  The
counts are those of M1, with the same three survivors:

::

    PASS  mutants      2 of 2 items passed, 615 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
            note: survivor 1 (all): rtl/march_bist.sv:78: u_top_bist.u_field_bist.bist_addr[0] inverted
            note: survivor 8 (all): rtl/pass2_cost.sv:39: u_scorer_2.u_pass2.reading is never reset
            note: survivor 30 (all): rtl/candidate_scorer.sv:83: u_scorer_2.write_valid is never reset

The three survivors of M1 were studied at the pins.  None of them has an
observable effect, for the reasons given in the table of the testbench record
(Testbench runs, M1).  V8 checked the strongest case by simulation.  A copy of
the RTL with the reset of ``reading`` taken out of one partition copy ran a
new bench run, ``reset_pass2``, whose core reset falls 33 cycles after a
vector word is taken, which is inside pass 2 of a block's last candidate slot
when blocks run back to back.  A probe in that copy showed ``reading`` high
with slot 2 held in every copy at the reset.

.. list-table::
   :header-rows: 1

   * - Copy without the reset
     - Result of ``reset_pass2``
   * - none (RTL)
     - passes
   * - ``u_scorer_0``
     - fails: a vector word 22 cycles after the release, inside the field-row
       clear, then the watchdog
   * - ``u_scorer_2``
     - the pins are unchanged and the bench prints BENCH PASS; only the top's
       lockstep assertion on the four ``score_valid`` fires

The top qualifies the winner with partition 0's ``score_valid`` alone, and
the spurious result of another copy is overwritten by the next block's result
before the winner register reads it.  The mutated design that the sign-off
command simulates carries no assertions, so this survivor stays.  The
``reset_pass2`` run is kept in the bench, because it catches the same fault in
partition 0 and, on the RTL, in any copy through the lockstep assertion.

Scan shift (V5)
---------------

``make scan-check`` traces each chain in the netlist from its ``scan_in``
port, through buffers, delay cells, inverters and assigns, from each flop's
Q to the next flop's scan data pin, until it reaches the ``scan_out`` port,
and follows each flop's clock back through buffers and clock gates to its
port, so that a chain on two clocks or none fails.  It then shifts a
pseudo-random pattern of twice the longest chain plus 16 bits into every
chain at once in the simulator, with the kit's cell and SRAM models, a 40 ns
period on both clocks, ``scan_en`` and ``test_mode`` high and both resets
high, and compares ``scan_out`` with the pattern from the chain's
length on.  At the top, whose partitions are black boxes, it shifts the top's
own chains 16 to 19 and checks that ports 0 to 15 reach the partition
instances' scan ports through buffers alone.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains (flops)
     - Shifts
     - Bits compared
     - Result
   * - partition, placed
     - 0 to 3 (1006, 1006, 1006, 1005), all 4,023 flops
     - 2,028
     - 4,093
     - pass
   * - top, placed
     - 16 to 18 on ``clk`` (1528, 1528, 1527), 19 on ``ring_clk`` (335), all
       4,918 flops; ports 0 to 15 reach ``u_scorer_0`` to ``u_scorer_3``
     - 3,072
     - 7,374
     - pass
   * - partition, routed
     - as placed, restitched (1006, 1006, 1006, 1005)
     - 2,028
     - 4,093
     - pass

The check was seen to fail on two copies of the partition's netlist that the
script's ``--break`` option makes.  With the scan data pin of flop 503 of
chain 0 tied low, tracing stops:

::

    FAIL chain 0 is broken after 503 flops: nothing behind
    \u_reference.gen_row[6].current_value[41]$_DFF_P_ reaches a scan data pin or scan_out[0]

With that flop's scan enable tied low instead, the chain traces whole and the
simulation fails from the first compared bit on:

::

    MISMATCH chain 0 after shift 1006: scan_out x, expected 0
    scan shift: 4093 bits checked, 1023 mismatches

The simulation runs without delays.  On a netlist with a clock tree, a flop
whose clock passes more buffers than its neighbour's could take the
neighbour's new value in the same edge, which would show as lost bits.  The
routed partition, whose tree is built of inverters, lost none.

Reset X check (V6, V7)
----------------------

``make x-check`` runs a four-state bench of its own (tb/reset_x_tb.sv) in the
simulator, with registers and SRAMs starting unknown, once for each of three
seeds.  Both resets are low from time 0, and every other input is unknown for
four cycles and random afterwards.  The top's run then releases the resets,
reads ``ID``, sets a frame of 2 by 2 blocks with a commit, sends its 32 beats
and takes the 4 vector words.  The partition's run fills both banks, scores 8
blocks and runs BIST.  From cycle 8 on, an unknown control output fails the
run, and so does an unknown data output while its valid is high.

.. list-table::
   :header-rows: 1

   * - Design
     - Control outputs
     - Result
   * - top RTL
     - ``pix_ready``, ``ref_req_valid``, ``vec_valid``, ``vec_start``,
       ``ring_out_frame`` (and ``vec_data``, ``ref_req_addr`` and
       ``ring_out_data`` while valid)
     - pass, 4 vector words in 920 to 930 cycles
   * - partition RTL
     - ``score_valid``, ``bist_done``, ``bist_fail`` (and the score data while
       valid)
     - pass, 8 results, BIST done without a fail, 3,724 cycles
   * - partition, placed netlist
     - as the partition RTL
     - pass, the same counts
   * - partition, routed netlist
     - as the partition RTL
     - pass, the same counts
   * - top, placed netlist with the partition's placed or routed netlist in
       its boxes
     - as the top RTL
     - pass, the same counts with either

V7 is the check's own test: ``--break-reset`` runs it on a copy of
vector_output.sv (in build/verify) with ``vec_valid <= 1'b0`` taken out of the
reset branch.

::

    ERROR at 58.2 ns, cycle 8: vec_valid unknown
    0 vector words, 6040 cycles
    ERROR: tb/reset_x_tb.sv:406: X check failed with 6034 errors

The same option at the partition takes the reset of ``score_valid`` out of a
copy of candidate_scorer.sv, and that run failed from cycle 8 on as well.

Run times
---------

The eleven bench runs simulate 1,546 us together, against 1,471 us for the ten
runs before (the pair of BIST starts adds 22 us to ``bist``, and
``reset_pass2`` takes 53 us).  Their wall time was 7.0 s in the last bench
check and 17.1 s in a busier one, with the machine's load average between 11
and 17, against the limit of 40 s.  The partition's two runs took 1.9 s.
``make scan-check`` took 14 s, and ``make x-check`` 13 s for its three seeds.

What was not checked
--------------------

* The top has no routed netlist yet, so its scan shift and X checks ran on
  the placed netlist, without a clock tree.  Every netlist ran without
  delays.
* The X check drives one stimulus with three seeds.  It shows that the reset
  reaches every control output, not that no input sequence can bring an
  unknown back later.
* The ``reset_pass2`` run aims its reset from a delay measured on the RTL.  A
  change to the block schedule would move the pass, and the run would still
  pass without hitting it.
