Partition synthesis and placement (S1, P1, S2, P2)
==================================================

The first synthesis of ``candidate_scorer`` at ``COLUMNS = 8`` (S1) gave
18,134 cells, 17,367 without buffers and ties, against the plan's 17,000.  At
4 columns the multipliers, adder trees and row registers halve, which would
put the count well below 17,000, so 8 columns came nearest the plan and was
kept.  The partition's datapath is written for 8 columns only, so the
4-column count was estimated and not synthesized.

The outline was then set from the synthesized area so that cells and macros
fill 54% of the core, with 10% of growth allowed for repair, the clock tree
and hold buffers: 1,762 x 673 um, against the plan's 1,640 x 625 um, because
the cells came out larger than the estimate (334,857 um2 of cells and
186,361 um2 of banks).

P1 placed it at 52.3% utilization with +0.426 ns of setup slack.  The worst
paths were inside the datapath, each a single stage:

::

    u_aligner.aligned_data[57] -> u_pass1.product_cross[127]   +0.426
    u_pass1.sum_reference[10]  -> u_divider.square_high[19]    +0.499
    u_divider.remainder[0]     -> u_divider.remainder[20]      +0.507

The bank read path had +0.822 ns.  Placement put the aligner's registers
146 um east and 145 um south of the middle of the bank edge, and the
multipliers 221 um east and 266 um south.  No region was needed.

S2 and P2 followed the change of each reset synchronizer's test bypass to a
kit mux (sg13g2_mux2_1), so that synthesis cannot build it from gates that
could pulse a reset.  The proof of the placed netlist against the RTL had
stopped undecided on such a pulse with ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS (ns)
     - Hold (ns)
   * - P1
     - 18,134
     - 52.3%
     - +0.426
     - +0.059
   * - P2
     - 18,207
     - 52.5%
     - +0.715
     - +0.043

In P2 the worst setup path is ``test_mode`` into the divider's reset pins
(recovery, +0.720 ns with 60% of the period outside), and the datapath sits
just above it.  Hold is without a clock tree, so it is not yet a sign-off
figure.  Nothing here was routed.
