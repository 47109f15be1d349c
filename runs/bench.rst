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
     - the March test passes in any address order, and the field rows are
       cleared after BIST, so nothing reaches the pins
   * - ``pass2_cost.sv:39``, ``reading`` never reset in ``u_scorer_2``
     - a second core reset at another phase did not expose it
   * - ``candidate_scorer.sv:83``, ``write_valid`` never reset in
       ``u_scorer_2``
     - likely masked, because the window is reloaded at each block row

An earlier draw, before the long ``vec_ready`` stalls and the high fetch
addresses went into the bench, had two more survivors (bit 15 of the second
output entry, and address bit 17 of the fetch queue), which those changes now
catch.
