Top closure after the second review (T10 to T14, P8, R1, R2)
=============================================================

The second review of the plan (cases R15 to R19 in the design review) changed
the top's own RTL: a power-on reset pin ``por_n`` and a synchronized stop of
the fetch request registers.  The partition did not change, so its signed-off
layout stands.  From the new synthesis the whole top flow runs to filled GDS
in about six minutes on four threads, which let us judge each change on a
routed layout.

T10: new RTL on T9's flow
-------------------------

Synthesis gave 13,057 lines of cells for the top's own logic, with ``por_n``
on the west edge beside ``rst_n``.  Sign-off's slack check (``--only
lock,slack``) found T9's setup miss gone::

    figures: period_ns=7.272 setup_slack_ns=0.065373 hold_slack_ns=0.020646

The crossing check passed (13 of 13 items) with the new synchronizer of the
core reset in front of the request registers, and a run of sign-off's DRC
alone on T10's filled GDS (38 minutes, with the density deck) found none of
the markers of T7: TopMetal2 spacing beside the straps and every density rule
are clean.  The route stage's global route still overflowed, by 44 tracks in
the arms and 97 in the strip, mostly on Metal3 and Metal5.

T11: global route derates and the order of repair
-------------------------------------------------

The derates of 0.65, 0.5 and 0.15 on Metal2, Metal3 and Metal4 to Metal5 are
shared with the partition, whose detailed route they keep short.  The top's
detailed route takes under a minute, so its route stage now derates Metal3
by 0.3 and Metal4 and Metal5 by 0.05 (Metal2 stays at 0.65: with 0.5 the
repair that followed put chains of buffers on the ``test_mode`` branch of the
reset tree and hold repair did not converge).  That left 1 track in the arms
and 5 in the strip.

The route stage repairs setup, then hold, then setup again, because hold
buffers on the fetch registers' outputs lengthen paths into the core.  The
last setup pass resized 675 cells and took fast hold from +0.101 to +0.029 ns,
and the detailed route took up to 0.07 ns more, so fast hold ended at -0.019
and later -0.035 ns on paths from ``pix_data`` and ``scan_in[16]``.  Hold is
now repaired once more at the end, with a margin of 0.1 ns.  Its buffers bring
the arms back to 22 tracks of overflow and the strip to 8, and the detailed
route is again clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - setup, flow's extraction (slow)
     - +0.090 ns
     - +0.247 ns
   * - hold, flow's extraction (slow / fast)
     - +0.017 / +0.033 ns
     - +0.154 / +0.065 ns
   * - setup / hold, sign-off's slack check
     - +0.065 / +0.021 ns
     - +0.176 / +0.016 ns
   * - route-stage overflow, arms / strip
     - 44 / 97
     - 22 / 8
   * - router violations
     - 0
     - 0

Sign-off's gate-level check (``--only gatesim``) ran every bench run,
``reset_fetch`` included, on T11's final netlist with the partitions' own
netlists in place and passed all 24 items in 80 s.

P8: partition with the new fill
-------------------------------

The partition's fill now fills each tile's free area along the routing
(runs/partition_fill.rst), which raised Metal2 to 37.6% and Metal3 to 38.5%.
Its whole sign-off on the rebuilt GDS (``signoff run
signoff/candidate_scorer.toml --out build/signoff_scorer -j 4``, 17 minutes
on a shared machine) gave the figures of P7 and::

    PASS  drc          3 of 3 items passed, 881 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS candidate_scorer: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

T12: the new grid
-----------------

T12 is T11's flow with the grid of run G3 (runs/top_power.rst): the north
VSS taps on a strap over the upper partitions, and TopMetal2 bridges across
the two seams between the rows.  It was built at the flow's pinned eight
threads, and a clean checkout built exactly the same route stage (the same
slack figures at every step).  A partial sign-off run (``--only
lock,slack,ir,drc,lvs -j 4``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - T12
   * - ir
     - VDD 0.65%, VSS 0.63% (limit 1%)
   * - lvs
     - pass, 12 of 12 items, the bridges included
   * - slack
     - setup met; fast hold -0.006 ns at one endpoint,
       ``u_top_bist.u_block_bist.bist_write_data[47]`` to the block SRAM's
       ``A_BIST_DIN[47]``, in every mode
   * - electrical (in the first ``make signoff`` run)
     - seven outputs over their load limit, ``rebuffer799/X`` the worst at
       352 fF against 300 fF

The flow's own figures read the hold path 0.022 ns better (+0.016 ns).  The
overloaded outputs are ``sg13g2_buf_1`` cells that the route stage's setup
passes had sized down.  Three attempts to fix both in the route stage itself
(run in a scratch build) each moved other endpoints by as much: a wider hold
margin on the SRAMs' pins gave a setup miss of 0.041 ns elsewhere, and a
setup margin of 0.15 ns with load repair after the setup passes left setup
paths from the fetch response registers 0.09 ns short.  So the last misses
are repaired by an ECO.

T13: ECO on the routed database
-------------------------------

The ECO stage (flow/top_eco.tcl) reads T12's routed database, takes out the
decap and fill in the row gaps, and repairs load and slew limits, setup and
hold on our own extraction of the routed wires.  Its margins cover the gap to
sign-off's extraction that T9 and T12 showed: 0.1 ns of setup, 0.05 ns of
hold and 20% of load and slew.  The nets whose pins changed, 187 of them,
lose their wires and are routed again, and the gaps are filled with decap
once more::

    eco: before, setup -0.193 ns slow, hold 0.018 ns slow, 0.014 ns fast
    eco: 187 nets to route again
    eco: after, setup 0.102 ns slow, hold 0.234 ns slow, 0.087 ns fast

The slow setup figure before the ECO is a path from ``scan_en`` to a scan
output, which only the flow's SDC times, since every sign-off mode holds
``scan_en`` constant.  The router and the antenna check found no violations.
Sign-off's slack, electrical, antenna and equivalence checks pass on T13
(``--only slack,electrical,routing,antenna,equiv``).

make signoff from a clean checkout (R1, R2)
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran twice in a fresh clone of the
repository, with an empty build folder.

R1 (at the commit of the new grid) built the partition to GDS with its views
(137 s) and passed its whole sign-off (715 s, SIGNOFF PASS), then built the
top to GDS and stopped there, since ``make signoff`` named a target for the
top's hand-off views that did not exist (``No rule to make target
'top-handoff'``).  The top's sign-off that followed reproduced T12's figures
exactly (fast hold -0.006266 ns at the same pin) and found the overloaded
``buf_1`` outputs.  It was stopped once the ECO and the hand-off target were
written.

R2 (with the ECO and the top's views) gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - pass, 149 s
   * - partition sign-off
     - SIGNOFF PASS, 657 s
   * - top to GDS and views (T13)
     - pass, 295 s
   * - top sign-off
     - SIGNOFF FAIL, 3,108 s: 27 checks pass, sdc open on its pending
       rows, drc fails on one TM2.bR marker at (159.92, 314.78), and record
       fails only on its stale pending row after writing the top's figures
   * - flat timing (``make checks``)
     - setup and hold meet (+0.742 and +0.175 ns on the copies' paths,
       +0.157 and +0.138 ns on the top's own, func slow), but two partition
       pins take more than the top's 60% of the period:
       ``u_scorer_2/score_gain[1]`` 61.9% and ``u_scorer_0/score_cost[4]``
       60.4%

R2's top figures: setup +0.0037 ns, hold +0.076 ns, 126.6 mW, 2.865
blocks/us.  The TM2.bR marker lies on a net that the ECO routed again: the
route stage keeps signal wires 5 um off the TopMetal2 straps with routing
obstructions, and the ECO's routing had none.  It now sets the same
keep-outs.

T14: the ECO with the keep-outs
-------------------------------

T14 is T13 with the keep-outs in the ECO's routing.  The route stage is the
same (the same figures at every step), and the ECO again routed 187 nets
with no router or antenna violations::

    eco: after, setup 0.104 ns slow, hold 0.234 ns slow, 0.087 ns fast

Its whole sign-off run (``make signoff-top SIGNOFF_FLAGS=--record``, 54
minutes, excerpt in signoff_motion_estimator.txt) gave SIGNOFF OPEN: 29
checks pass, and sdc is open on its two pending rows, the fetch port's
budgets in scan shift, which the locked limits name for func and bist only::

    PASS  drc          3 of 3 items passed, 3092 s
    PASS  routing      6 of 6 items passed, 3244 s
    figures: ... power_mw=126.64 period_ns=7.272 setup_slack_ns=0.064389 hold_slack_ns=0.076048 ...
    SIGNOFF OPEN motion_estimator (not signed off): 29 passed; open: sdc; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T12
     - T13 (R2)
     - T14
   * - setup, sign-off (slow)
     - +0.068 ns
     - +0.004 ns
     - +0.064 ns
   * - hold, sign-off (fast)
     - -0.006 ns
     - +0.076 ns
     - +0.076 ns
   * - outputs over their load limit
     - 7
     - 0
     - 0
   * - static drop VDD / VSS
     - 0.65% / 0.63%
     - within 1%
     - 0.65% / 0.63%
   * - DRC markers
     - 0
     - 1 (TM2.bR)
     - 0
   * - LVS
     - clean
     - clean
     - clean

The run recorded the top's figures in runs/signoff.csv.  The project's checks
(C8) ran on T13, not on T14.
