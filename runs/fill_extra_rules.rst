Fill and the kit's extra DRC rules (X1 to X15)
==============================================

Sign-off runs the kit's KLayout deck without its extra rules
(``[decks] extra_rules = false``), as at a release of a block of over 10,000
cells.  The closing note of the record "Partition fill density" (section What
was not checked) read two of the extra rules,
M1Fil.d and M2Fil.d, as a 1 um keep-out of metal fill around gates, and
counted 3,664 Metal1 and 25,879 Metal2 fill boxes of the partition within
1 um of GatPoly over Activ.  We read the rules, ran the deck with the extra
rules on the partition before and after a change to the fill and on the top,
and looked at the top's decap cells for M1.b.

What the extra rules ask of fill
--------------------------------

With the extra rules, sign-off runs 862 KLayout rules instead of 590.  The
272 extra ones are the kit's extra rule set, which the kit's Klayout-DRC
guide, in its note on the rule sets, describes as not verified or tested.  Those on fill are:

* Activ:filler width, space and maximum width, and its space to PWell:block
  (AFil.a, AFil.a1, AFil.b, AFil.i).
* GatPoly:filler width, space and maximum width, its end cap over Activ
  filler, and its space to TRANS (GFil.a, GFil.b, GFil.c, GFil.j, GFil.f).
* Metal1 to Metal5 filler width, space, and space to TRANS (MnFil.a1,
  MnFil.b, MnFil.d), and the same for TopMetal1 and TopMetal2 (TM1Fil.a,
  .b, .d and TM2Fil.a, .b, .d).

The main rules already hold the fill's space to drawn shapes of its own layer
(MFil.c, AFil.c1) and the front-end keep-outs around the cells' devices
(AFil.c, AFil.d, GFil.d, GFil.e), which the fill scripts meet by keeping
Activ and GatPoly fill off every cell outline.  Fill-to-fill space on the
metals (MnFil.b) is only in the extra set.

TRANS is not the gate.  It is layer 26/0, which the SG13G2 Layout Rules
(Rev. 0.4, section 2, Layer Table) describe as the layer that identifies
bipolar transistor areas.  In the kit only the npn13G2 devices draw it.
MFil.d (section 5.18) keeps metal fill 1.0 um from it, TM1Fil.d and TM2Fil.d
(sections 5.23 and 5.26) 4.9 um, AFil.e 1.0 um and GFil.f 1.1 um.  No rule of
either set keeps metal fill away from a MOS gate, so the Metal1 and Metal2
boxes beside the gates are legal.  Neither the partition's merged GDS nor the
top's has a shape on TRANS, on a nofill datatype (23) or on NoMetFiller
(160/0).

A keep-out around every gate would also cost density that the partition does
not have.  In X4 a scratch copy of the fill script kept Metal1 and Metal2
fill 1.08 um from every gate.  The Metal2 fill fell from 26.3% to 17.6% of
the die, and ``check_partition_fill.py`` failed::

    M2.j       Metal2     whole partition                28.87% >= 35.0%  FAIL
    M2Fil.h    Metal2     window at (800, 0)             23.31% >= 25.0%  FAIL

Changes
-------

Both fill scripts now keep their fill off the kit's exclusion areas, with the
spacings read from the kit's rule values at run time.  Metal fill stays clear
of TRANS by MFil.d, TopMetal1 fill by TM1Fil.d and the top's TopMetal2 fill
by TM2Fil.d.  Activ fill stays clear of it by AFil.e and GatPoly fill by
GFil.f, each with the scripts' usual margin of 0.08 um.  No fill goes on a
layer's nofill datatype, and no metal fill on NoMetFiller.

We tested this on a cut-out of the partition (x from 340 to 940 um, y from
480 um to the top edge) with three TRANS boxes, a NoMetFiller box, a Metal2
nofill box and an Activ nofill box added.  A scratch KLayout check found 101
places where the old partition script's fill came closer to TRANS than the
rule or lay on an exclusion layer, 82 for the old top script, and none for
either new script.  On the real partition there is nothing to avoid.  The new
script's fill is the old one's in every shape (an XOR of each fill layer found
no difference), and ``check_partition_fill.py`` passes with the same
densities (Metal2 37.60%, Metal3 38.52%).

The top's run X3 found the only DRC markers of this work, 90 MnFil.b markers in
the top's own fill.  ``top_fill.py`` fits the fill pattern to each piece of
free area on its own and keeps only a margin around the boxes of earlier
passes, so boxes of neighbouring pieces can come closer than the 0.42 um of
MnFil.b.  The three places we looked at had boxes 0.36 to 0.41 um apart, two
of them diagonal across a corner.  In X6 a scratch copy of ``top_fill.py``
whose ``fill_tiles`` places footprints that carry half the fill spacing on
every side, as ``fill_gds.py`` does, filled a copy of build/top/merged.gds in
5 min 32 s on 3 workers.  A scratch check of the fill-to-fill space, which
gives the same 90 on X3's GDS as the deck did, found none, and every fill
layer covered as much of the die as before or slightly more (Metal2 13.5%
against 13.4%).  In X7 the same trial script filled R3's merged top again,
and sign-off's DRC with the main rules (``--only drc``) failed it on rule 3.1
alone, 8,192 Metal1 pin shapes off the 5 nm grid inside ``u_scorer_3``, the
partition placed at R180, where the committed script's fill of the same
layout passed every rule in R3.  We did not look into the cause.  The change
is therefore not in the flow: release 1.0 is built and signed off with the
committed ``top_fill.py``, whose fill passes the main rules and density (R3)
and breaks the extra rule MnFil.b as in X3.

``scripts/fill_gds.py`` and ``scripts/top_fill.py`` take the same arguments
as before, so the Makefile and flow/top.mk need no change.

Runs
----

The sign-off runs used ``signoff run ... --only drc -j 3`` from scratch copies
of the sign-off configurations with absolute paths and ``extra_rules =
true``, on copies of the GDS in build/fill_v.  The partition runs took the
DEF from build/scorer/final.def.  X3 took build/top/final.gds and its DEF as they
were after a rebuild of the top by the flow while this work ran, with the
TRANS change of ``top_fill.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Rules
     - Markers
     - Time
   * - X1
     - partition, build/scorer/final.gds (old fill)
     - 590 main and 272 extra
     - 0
     - 34 min 18 s
   * - X2
     - partition, the same merged GDS with the new fill
     - 590 main and 272 extra
     - 0
     - 32 min 48 s
   * - X3
     - top, build/top/final.gds
     - density and 93 of the extra rules (stopped)
     - 90 (MnFil.b)
     - 67 min, stopped
   * - X4
     - partition, gate keep-out trial
     - density (``check_partition_fill.py``)
     - M2.j and M2Fil.h fail
     - 4 min 23 s fill
   * - X5
     - top, Metal1 around its decap cells
     - M1.b alone
     - 0 at a decap
     - 5 min 20 s
   * - X6
     - top, a copy of build/top/merged.gds with a trial top fill
     - fill-to-fill space (MnFil.b, TM1Fil.b, TM2Fil.b) and density
     - 0
     - 5 min 32 s fill
   * - X7
     - top, R3's merged layout with the trial fill of X6
     - 590 main rules and density (sign-off's DRC)
     - 8,192 (3.1 metal1_pin_Offgrid, inside ``u_scorer_3``)
     - 38 min 31 s

Counts per rule group:

.. list-table::
   :header-rows: 1

   * - Rules
     - X1
     - X2
     - X3
   * - MnFil.a1 and MnFil.d (n = 1 to 5)
     - 0
     - 0
     - 0
   * - MnFil.b
     - 0
     - 0
     - 1, 45, 8, 28, 7 on Metal1 to Metal5
   * - TM1Fil.a, .b, .d and TM2Fil.a, .b, .d
     - 0
     - 0
     - TM1Fil.b 1, others 0
   * - AFil.a, .a1, .b, .i and GFil.a, .b, .c, .f, .j
     - 0
     - 0
     - not run
   * - the other extra rules
     - 0 of 242
     - 0 of 242
     - 0 of 72, 170 not run
   * - the 590 main rules
     - 0
     - 0
     - not run
   * - density
     - not run
     - not run
     - 0

From X2::

    Rule M1Fil.d: 0 error(s)
    Rule M2Fil.d: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 1965 s

From X3, the part with the metal and filler rules::

    Rule M2Fil.b: 45 error(s)
    Rule M4Fil.b: 28 error(s)
    KLayout DRC run for maximum ruleSet completed in 974.21 seconds

Sign-off splits the extra rules into six KLayout jobs of one thread each.  On
the partition the largest, with the front-end, device, pad and seal-ring
rules, took 1,631 s in X1 and 1,524 s in X2, and the five others 282 to
946 s.  The largest process held about 1.9 GB.  On the top, the density
table took 2,093 s and the five smaller extra jobs 732 to 1,472 s each.

Decap cells and M1.b
--------------------

The top has 131,240 decap_8 and 4,566 decap_4 in its own rows.  The kit's
decap cells have Metal1 fingers 0.13 um (decap_4) and 0.155 um (decap_8)
inside their outline, so a neighbour with Metal1 closer than 0.05 um to its
own edge at the same height would break M1.b (0.18 um).  In X5 we ran M1.b's
space check on all Metal1 within 0.5 um of every decap of the top.  No marker
touched a decap.  The same check found both markers on a scratch layout in
which two decap_4 overlap by 0.1 um.  The check also leaves markers farther
from the decaps, where the collection window cuts a cell's Metal1 short: 142
with a window of 0.5 um and 43 with one of 3 um, none of them within 0.5 um
of a decap.  The partition's 1,241 decap cells passed M1.b in X1 and X2 with
the main rules, and the top's passed it in the sign-off run T14.  No decap of this
layout breaks M1.b, so the decap in the top's rows can stay.

What was not run or checked
---------------------------

* X3 was stopped by hand after 67 minutes, once the density table and five
  of the six extra-rule jobs had finished.  The largest extra job (front-end,
  device, pad, seal-ring and off-grid rules) had run for 48 minutes and the
  main rules had just started.  We stopped it to free the cores for X6 and
  because the time set for this work was spent.  Free memory never fell
  under 18 GB.
* The trial fill of X6 failed sign-off's main rules in X7 on off-grid
  Metal1 pin shapes, whose cause we did not look into, and the extra rules
  were not run on it.  The change stays out of the flow, and the top's fill
  still breaks MnFil.b at 90 places.
* build/scorer and build/top were not rewritten by this work.  The top was
  rebuilt by the flow while this work ran, with the committed ``top_fill.py``.
* The closing note of "Partition fill density", that M1Fil.d and M2Fil.d
  forbid fill near gates, is wrong and should point to this record.

The cause of X7, and the extra rules run to the end (X8 to X10)
---------------------------------------------------------------

X7's markers were not the fill's.  Sign-off takes the partition's cells in
the top's GDS as a black box only when the partition's own report says that
drc and lvs passed on the same GDS file.  In X7 build/scorer/final.gds had
been streamed again after the partition's last sign-off (sha256 f6ec3cb0
against 5d47c7e3 in build/signoff_scorer/report.json), so sign-off checked
the four copies flat, with the kit's SRAMs inside them.  X8 read the two runs'
own ``checked.gds``:

.. list-table::
   :header-rows: 1

   * - Run
     - cells
     - ``metal1_pin`` polygons
     - ``candidate_scorer`` in the checked layout
   * - R3, sign-off of the top
     - 59
     - 78,859
     - no (black box, "passed in build/signoff_scorer/report.json")
   * - X7
     - 263
     - 477,591
     - yes, with the SRAMs' own cells (``RM_IHPSG13_1P_BLDRV$2`` and others)

The first marker, at (3687.72, 1274.87) in the top, lies at (128.28, 580.69)
in ``u_scorer_3``, inside the window bank ``u_bank_0``.  The off-grid shapes
are the kit SRAM's own pin shapes, which sign-off never checks inside a black
box.  An XOR of every layer of R3's top GDS and X7's found differences only
on the fill datatype (22).

The spaced fill of X6 is now ``scripts/top_fill.py``.  The merged and filled
GDS of both levels are written without the write time, so that the same
layout gives the same bytes: the partition's GDS streamed and filled twice,
with 8 and with 3 fill workers, gave the same sha256 (7fdc0959).  An
extra-rules run is tied to a sign-off run by that hash.

``make drc-extra`` runs sign-off's DRC with ``extra_rules = true`` from
signoff/candidate_scorer_extra.toml and signoff/motion_estimator_extra.toml,
each with its own ``--out`` and six jobs at a time.  The partition's run
has no density rules, because the top fills TopMetal2 over the whole die and
its run judges density there.  X9 and X10 ran on R3's routed databases with
the new scripts, in a scratch checkout of 0dba6d0 whose partition report came
from ``--only drc,lvs`` on the new partition GDS (both passed).  The fix of
R24 then changed the top's RTL, so X11 ran on the top's layout as laid out
again from it (the layout of R4), in a scratch build with the same partition
GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X9
     - partition (7fdc0959)
     - 590 main and 272 extra
     - 0
     - 30 min 48 s
   * - X10
     - top, R3's layout (4ca2e6f7)
     - 590 main and 272 extra, density
     - 0
     - 57 min 26 s
   * - X11
     - top, R4's layout (145c5a97)
     - 590 main and 272 extra, density
     - 0
     - 61 min 42 s

The top's fill with the spaced footprints (build/top/fill_gds.log, R3's
layout)::

    top_fill: Metal1 19313 shapes, 2.3% of the die
    top_fill: Metal2 137790 shapes, 13.4% of the die
    top_fill: Metal3 102071 shapes, 10.4% of the die
    top_fill: Metal4 148558 shapes, 14.7% of the die
    top_fill: Metal5 111706 shapes, 11.2% of the die
    top_fill: TopMetal1 15709 shapes, 10.2% of the die

Against R3's fill that is 6,446 more Metal2 boxes and the same or slightly
more area on every layer (Metal2 13.3% before).

X9 and X11 judged the final GDS of R4: R4's clean checkout streamed the
partition's GDS with sha256 7fdc0959 and the top's with 145c5a97, the files
that X9 and X11 read, and its top DEF equals the scratch build's (9816d2a3).
doc/checklist.rst compares the hashes of each level.  From X11, the sign-off summary::

    PASS  drc          3 of 3 items passed, 3702 s
            note: black boxes, not checked inside: candidate_scorer (passed in build/signoff_scorer/report.json)

and from X10::

    PASS  drc          3 of 3 items passed, 3441 s
            note: black boxes, not checked inside: candidate_scorer (passed in build/signoff_scorer/report.json)

In X10 and X11 every one of the ten KLayout jobs (the main rules in three,
density, and the extra rules in six) reported 0 markers, MnFil.b and
TM1Fil.b among them.  The jobs ran six at a time on a machine
shared with other runs, so the times are not those of an idle machine.


Release 1.1's final GDS (X12, X13)
----------------------------------

The machine was replaced after R4, and with it the build that held X9's and
X11's reports.  R5, ``make signoff`` from a clean checkout of commit 56b0e23,
streamed the partition's GDS with sha256 7fdc0959 and the top's with
145c5a97, the same bytes as R4's.  ``make drc-extra-scorer`` (X12) and
``make drc-extra-top`` (X13) ran on R5's build with six jobs each, X12 once
the partition's sign-off had ended and X13 beside the end of the top's
sign-off and its release.  Each run's report.json names the GDS that it
judged, with the hashes above.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X12
     - partition, R5 (7fdc0959)
     - 590 main and 272 extra
     - 0
     - 16 min 32 s
   * - X13
     - top, R5 (145c5a97)
     - 590 main and 272 extra, density
     - 0
     - 36 min 27 s

Counts per rule group, the same in both runs: each of the 292 rule lines
that the six extra jobs print (AFil and GFil, M1Fil to M5Fil, TM1Fil and
TM2Fil, the seal-ring, pad, device, latch-up and slot rules among them) gave
0 errors, and the markers files of the main rules (front, back, wells), the
six extra jobs and, at the top, density hold no item.  From X13::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for density table completed in 1293.57 seconds
    PASS  drc          3 of 3 items passed, 2187 s
            note: black boxes, not checked inside: candidate_scorer (passed in build/signoff_scorer/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

and from X12::

    PASS  drc          3 of 3 items passed, 992 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Both ran in about half of X9's and X11's time on the new machine, with
R5's top sign-off or release beside them.  Inside the kit's SRAMs no rule
was checked, as in every run here.

Release 1.2's final GDS (X14, X15)
----------------------------------

R6, ``make signoff`` from a clean checkout of commit 6159dfa, rebuilt
release 1.1's GDS with R5's bytes and streamed ECO 1's partition with sha256
67f653cd and its top with 9f3909ce.  The ECO changed wires and fill on Metal1
to Metal4 alone (runs/eco1.rst).  ``make drc-extra-top`` (X15) ran on R6's
build with six jobs beside ``make checks`` and ``make release``, and ``make
drc-extra-scorer`` (X14) after it, beside the end of the release.  Each run's
report.json names the GDS that it judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X14
     - partition, R6 (67f653cd)
     - 590 main and 272 extra
     - 0
     - 16 min 33 s
   * - X15
     - top, R6 (9f3909ce)
     - 590 main and 272 extra, density
     - 0
     - 35 min 27 s

In X14 and X15 each of the six extra jobs reported 0 errors for the maximum
rule set, and sign-off's drc check passed in 991 s and 2,124 s.  At the top
the partitions are black boxes, so X14 is the run that judges the
partition's new wires and fill against the extra rules.

Release 2.0's final GDS (X16, X17)
----------------------------------

R7, ``make signoff`` from a clean checkout of commit 0ecace2, built the 150
MHz grade's partition with GDS sha256 c8f0d70a and its top with 5a765401.
``make grade-drc-extra-scorer`` (X16) ran on R7's build beside the grade's
checks and release run, and ``make grade-drc-extra-top`` (X17) after it,
beside the top's release run.  Each run's report.json names the GDS that it
judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X16
     - partition, R7 (c8f0d70a)
     - 862 main and extra
     - 0
     - 10 min 17 s
   * - X17
     - top, R7 (5a765401)
     - 862 main and extra, density
     - 0
     - 23 min 9 s

Sign-off's drc check passed in 616 s and 1,386 s, with the GDS and the
database agreeing on every shape and cell.  At the top the partitions are
black boxes, so X16 is the run that judges the partition against the extra
rules.  Inside the kit's SRAMs no rule was checked.

Release 3.0's final GDS (X18, X19)
----------------------------------

``make col4-drc-extra`` ran on the derivative's final layouts in the working
build, made with the committed settings from commit d39b2a4's flow (runs CS3
and CS4), while R8 was running beside it: the partition's GDS has sha256
b95970e7 and the top's d004235d.  R8, ``make signoff`` from a clean checkout,
wrote the same two files byte for byte (runs/col4.rst), so these runs judge
release 3.0's GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X18
     - partition (b95970e7)
     - 862 main and extra
     - 0
     - 8 min 22 s
   * - X19
     - top (d004235d)
     - 862 main and extra, density
     - 0
     - 22 min 9 s

Sign-off's drc check passed in 502 s and 1,329 s, with the GDS and the
database agreeing on every shape and cell.  The partitions are black boxes at
the top, and no rule was checked inside the kit's SRAMs.

Release 4.0's final GDS (X20, X21)
----------------------------------

The kit's extra rules ran with sign-off's drc check alone (``signoff run``
on the part's ``_extra`` configurations with ``--only drc -j 3``, the
command that ``make lp-drc-extra`` runs with six jobs) on the part's final
layouts in R11's build: the partition of R10 and R11 (GDS sha256 f2408446)
and the top of LP16 (8b2b22c7).  R12, ``make signoff`` from a clean
checkout, wrote the same two files byte for byte, so these runs judge
release 4.0's GDS.  Both ran while R12 was running beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X20
     - partition (f2408446)
     - 862 main and extra
     - 0
     - 42 min 0 s
   * - X21
     - top (8b2b22c7)
     - 862 main and extra, density
     - 0
     - 115 min 27 s

Sign-off's drc check passed in both, with the GDS and the database agreeing
on every shape and cell.  The partitions are black boxes at the top, and no
rule was checked inside the kit's SRAMs.

Release 4.0's GDS in R13's build (X22, X23)
-------------------------------------------

The same commands as X20 and X21 (``make lp-drc-extra-scorer`` and ``make
lp-drc-extra-top`` with ``DRC_EXTRA_CORES=3``, under ``nice -n 19``) ran on
R13's build, on the GDS files that R13 wrote from a clean checkout (the
partition f2408446 and the top 8b2b22c7, equal to R12's), while R13 and the
part's release bars ran beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (GDS sha256)
     - Rules
     - Markers
     - Time
   * - X22
     - partition (f2408446)
     - 862 main and extra
     - 0
     - 40 min 59 s
   * - X23
     - top (8b2b22c7)
     - 862 main and extra, density
     - 0
     - 116 min 51 s

Sign-off's drc check passed in both, with the GDS and the database agreeing
on every shape and cell.  The partitions are black boxes at the top, and no
rule was checked inside the kit's SRAMs.
