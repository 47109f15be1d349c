Antennas of the final GDS (AN1 to AN9, RL22 to RL27, R19, X39 to X42)
=====================================================================

A report on R18's layouts gave one antenna fault in release 4.0's top GDS
that sign-off does not show: the D input of
``g_arm[1].u_shared_arm_window.q[67]$_DFF_PN0_`` (net ``net10786``) at 239
of the limit of 200 on TopMetal1, measured on the GDS with the wires and
gates inside the macros, a driver or diode counting only from the metal that
joins it.  The layout's own check (``check_antennas``) reads a hardened block
by its abstract alone, and the kit's antenna deck counts a driver that only
a higher metal joins, so neither sees such a gate.

The check (AN1 to AN4)
----------------------

``make antenna-gds`` (flow/antenna.mk) makes a run-time copy of the kit's
antenna deck with the reported changes: every gate is held to the limit
without a diode, and a driver or diode protects it only from the metal layer
that joins it on.  The copy's Ant.b and Ant.d rules also list every gate from
75% of their limit up, so that the margin can be read.
scripts/check_antenna_gds.py fails on any gate at or over a limit, on any
marker of the other rules, on a rule missing from the report, on a ratio it
cannot read and on a log that stops short of the deck's last rule, and names
the instance at each fault and the worst gate under the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - AN1
     - the reported deck, unchanged, on R18's release 4.0 top GDS (SHA-256
       57025024, rebuilt here byte for byte from a clean checkout of
       2ad0847's sources)
     - no marker; 28 minutes, 4.2 GB.  The reported gate reads 193.9 of 200
       at TopMetal1 in a run on a clip around the net that lists gates from
       100 up, the same figure as the layout's ``check_antennas -net
       net10786`` (193.93, of which 58.84 on TopMetal1).  The figure of 239
       was not reproduced here.  The net runs 1,250 um from its driver at x
       2,379 um to the flop at x 3,630 um, over TopMetal2, and reaches the
       flop on Metal5 and Metal4 below TopMetal1 jumps, so the gate's side
       has no diffusion until TopMetal2.
   * - AN2
     - ``make lp-antenna-gds-top`` on the same GDS
     - PASS, no gate at the limit, but 607 gates from 150 up, the worst at
       199.8 (``g_partition[1].u_shared_pin.q[127]$_DFF_PN0_`` D, Metal4).
       Any new route can move such a gate over the limit.
   * - AN3
     - ``make antenna-gds-scorer`` on each released partition (the files
       that make compares with the releases' SHA-256)
     - PASS on all four: release 1.2's partition 40 gates from 150 up, the
       worst 199.7 (``load_slew5613`` A, Metal4); release 2.0's (and 5.0's)
       49, the worst 199.5 (``write_data[50]`` D, Metal4); release 3.0's 62,
       the worst 195.8 (``rebuffer661`` A, Metal3); release 4.0's 60, the
       worst 195.8 (``rebuffer3480`` A, Metal3).  Their GDS files also hold
       the partitions' side of every net across their edges.
   * - AN4
     - ``make antenna-gds-cases``: one gate whose polysilicon a contact
       joins to a Metal1 wire of 200 x 0.3 um, without and with a diode
       joined on Metal1, written at run time by scripts/antenna_case.py
     - FAIL on the first (Ant.b_Metal1 461.5 of 200), PASS on the second,
       as they must; in CI since commit 568311f

Layouts (RL22 to RL27)
----------------------

Each run laid out all five tops from synthesis in one build and read the
flow's own routed timing (setup at the slow corner, hold at the fast one).

* RL22: a diode just outside each SRAM input's pin and beside each gate of
  the top that a hardened block drives, placed before the global route, and
  a repair of the detailed routes with diodes alone at each ECO round's end,
  to 45% below the limits.  Release 4.0's top kept its timing (+0.176 /
  +0.150), but the partitions of the other products had been changed by
  then (RL23), and their tops were not judged.
* RL23: the partitions of releases 2.0, 3.0 and 4.0 with a diode at each
  bank input and a repair of their detailed routes.  Diodes alone left gates
  at 194.7 to 199.2 (AN runs on those partitions), since the decap fills the
  rows; metal bridges cured them, and no gate read 150 or more.  But every
  top is then laid out again on new partition views, and release 3.0's top
  stopped at its scan_en tree check (worst fanout 9 of 8).  The partitions
  stay as released (AN3).
* RL24: the routed repair at the start of each ECO round, ahead of its
  timing repairs, on RL23's partitions: release 2.0's top fell to -2.92 ns
  after the first round and -2.07 after the second, on the core reset's
  recovery paths into a partition's pin stages, which the design repair had
  buffered anew.
* RL25: the same on the released partitions, with metal bridges before
  diodes: releases 4.0 and 1.2 kept their timing (+0.187 / +0.144, +0.139 /
  +0.132), release 2.0 fell to -0.230 (an input path from ``pix_valid``)
  and release 3.0 to -0.334 and a fast hold miss of -0.030; the first ECO
  round's repair read +0.264 where its routes then gave -0.334.
* RL26: the diodes of RL22 before the global route alone: release 2.0
  +0.037, release 3.0 +0.074 with a fast hold miss of -0.029.
* RL27, kept: the ECO rounds run as before, and an antenna stage after the
  last one (flow/top_antenna.tcl) does all the work with the rows free of
  decap: the diodes of RL22 (864 at SRAM inputs, 868 in release 5.0, and 421
  at gates that hardened blocks drive), placed with every other cell locked
  and joined by the detailed route, then the routed repair of
  flow/antenna_repair.tcl to 45% below the limits, metal bridges first
  (about 460 nets a top) and diodes for what they leave (2 to 9), every
  other net keeping its wires.  The tops keep R18's timing in the flow:
  +0.183 / +0.147 (release 4.0), +0.058 / +0.081 (2.0), +0.178 / +0.126
  (3.0), +0.164 / +0.081 (5.0) and +0.097 / +0.081 (1.2), with no router
  violation.  The layout's wiring check then finds four Metal1 wire loops
  (one in release 3.0's top, two in release 1.2's) and no open.  The
  repair's own count read no gate over its margin after each pass, but the
  final routes keep some: the check of the GDS (below) and the layout's
  ``check_antennas -net`` read the same 187.2 on TopMetal1 for release 3.0's
  ``g_arm[0].u_shared_arm.q[69]`` D, where the repair aimed at 110.

The check on the tops (AN5 to AN9)
----------------------------------

``make antenna-gds-top`` and each product's, on RL27's top GDS files, each
36 to 42 minutes beside other runs; runs/antenna_r19.txt holds the check's
summaries of these and of AN3.  R19 rebuilt every one of them byte for
byte (same SHA-256).  Gates are counted from 150 (75% of the limit) up; the
partitions' gates are the released partitions' own (AN3).

.. list-table::
   :header-rows: 1

   * - Run
     - Top (GDS SHA-256)
     - Verdict
     - The top's own gates from 150 up, the worst
     - Partition gates from 150 up, the worst
   * - AN5
     - release 1.2 (626af9f7)
     - PASS, no gate at a limit
     - 3; 195.0, ``g_arm[1].u_shared_arm.q[76]`` D, TopMetal1
     - 40; 199.7
   * - AN6
     - release 2.0 (aa9d7daf)
     - PASS
     - 2; 194.9, ``rebuffer8086`` A, Metal5
     - 49; 199.5
   * - AN7
     - release 3.0 (05b5f04d)
     - PASS
     - 3; 187.2, ``g_arm[0].u_shared_arm.q[69]`` D, TopMetal1
     - 62; 195.8
   * - AN8
     - release 4.0 (963facc5)
     - PASS
     - 16; 196.4, ``clkbuf_leaf_3_clk`` A, TopMetal1; six of the 16 are
       clock buffers' inputs, and all 16 reach their gate on TopMetal1
     - 60; 195.8
   * - AN9
     - release 5.0 (5bbd6985)
     - PASS
     - 4; 193.2, ``hold21758`` A, Metal3
     - 49; 199.5

Against R18's release 4.0 top (AN2: 607 gates from 150 up, the worst 199.8),
the top's own gates from 150 up fell to 16, but the worst of them are still
within 2% of the limit: clock nets and long nets that reach their gate on
TopMetal1 and meet their driver only on TopMetal2.  The check passes
on every level; the thin margins stand in the README's open list.

R19
---

R19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit b057648, in a build of its own under /var/cache beside the lock, 153
minutes.  Every partition was its release's file (make compared each with
its SHA-256) and every top was laid out from synthesis with the antenna
stage; each top GDS came out byte for byte as RL27's, which AN5 to AN9
judged.

.. list-table::
   :header-rows: 1

   * - Product
     - Partition
     - Top
     - Top setup / hold (ns)
     - Power, static drop
   * - release 1.2
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.079 / +0.026
     - 126.67 mW, 0.71%
   * - release 2.0
     - SIGNOFF PASS
     - SIGNOFF OPEN, ``ir`` alone: 1.0821% on VDD (R18 1.0817%)
     - +0.059 / +0.081
     - 141.43 mW
   * - release 3.0
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.178 / +0.126
     - 111.38 mW, 0.62%
   * - release 4.0
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.183 / +0.147
     - 77.94 mW, 0.42%
   * - release 5.0
     - release 2.0's verdict
     - SIGNOFF OPEN, ``ir`` alone: 1.0517% on VDD (R18 1.0496%)
     - +0.167 / +0.081
     - 144.55 mW on the QHD workload

Sign-off's own antenna check, DRC and LVS pass on every top.  The project's
checks pass on every product (C38 to C42, runs/checks.rst).  The kit's extra
DRC rules ran on R19's tops of releases 1.2 (X39), 3.0 (X40), 4.0 (X41) and
2.0 (X42), each with ``-j 3`` beside other runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Result
   * - X39
     - release 1.2
     - PASS, no marker, 42 minutes
   * - X40
     - release 3.0
     - PASS, no marker, 41 minutes
   * - X41
     - release 4.0
     - PASS, no marker, 48 minutes
   * - X42
     - release 2.0
     - PASS, no marker, 40 minutes

Release 5.0's R19 top did not run them.  The release bars were not run on
R19's tops, and doc/checklist.rst was not written again from R19's runs.
The hand-off views of every product were gathered from R19's build at
commit 07864e6, which holds R19's runs/signoff.csv, with a clean work tree
(``make handoff HANDOFF_RUN=R19`` and each product's;
runs/handoff_manifest_r19*.txt).  Every SDC read back within 0.4 ps of the
mean clock arrival at the block's registers.
