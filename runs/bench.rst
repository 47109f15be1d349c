Testbench runs (B1, B2, M1)
===========================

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
