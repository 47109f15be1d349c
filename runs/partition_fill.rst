Partition fill density
======================

The filled GDS of ``candidate_scorer`` is made by ``scripts/fill_gds.py``,
which adds metal, Activ and GatPoly fill to the merged GDS in 200 um tiles,
as flat shapes on datatype 22 of the top cell.  Fill keeps 0.5 um from the
layer's own shapes (MFil.c plus a margin of 0.08 um), 3.08 um on TopMetal1,
and stays off the banks.  ``scripts/check_partition_fill.py`` then measures
every layer the partition owns against the kit's density rules.  On the GDS
of the signed-off partition (build/scorer/final.gds) it failed two rules::

    M2.j       Metal2     whole partition                32.02% >= 35.0%  FAIL
    M3.j       Metal3     whole partition                33.12% >= 35.0%  FAIL

Cause
-----

The script laid each fill shape on one raster for the whole die: the
platform's shape at its own pitch, 2 um squares at two phases, 1.2 um squares
at one phase and, on Metal1, squares centred in the rows.  A box was kept only
where the raster happened to put it clear of every wire.  In the
standard-cell area the gaps between Metal2 and Metal3 wires are a few um wide
and run along the routing, so the raster rarely lined up with them.  The
platform's shapes also lie across the routing on every layer (5 x 2 um on
Metal2, which routes vertically, and 2 x 5 um on Metal3, which routes
horizontally), so the largest shape hardly ever fitted between wires.

The gaps were there.  In the 200 um tile at (600, 200), 49.5% of the area
was free of Metal2 and its keep-out, and 35.1% could hold pieces 2 um wide,
but the fill covered 12.4%.  Over the die the Metal2 fill covered 20.7% out of
52.5% free.  Metal4 and Metal5 passed only because they carry less routing
over the cells.

Fix
---

``fill_gds.py`` now fills the free area of each tile with KLayout's
``fill_region`` and no global origin, so that the pattern is aligned to each
piece of free area on its own.  The sizes are tried largest first, each in
what the larger ones left:

* Metal1 to Metal5: the platform's shape turned so that its long side runs
  along the layer's routing (2 x 5 um), the 2 um square of MFil.a1, then
  strips and squares 1.2 um wide (1.2 x 5, 1.2 x 2 and 1.2 x 1.2 um).
* TopMetal1: 5 x 10 um along its routing, then 5 um squares.
* Activ and GatPoly: the same squares as before (4, 2 and 1.2 um on Activ,
  1.2 um on GatPoly), with the same keep-outs.

Each footprint carries half the fill spacing (MFil.b, TM1Fil.b, AFil.b or
GFil.c) on every side and stays inside its tile, so boxes of different
pieces, sizes and tiles keep that spacing.  Boxes that reach outside the free
area are dropped.  The keep-outs, margins and bank exclusion are unchanged.
The Metal1 row pass is no longer needed, so the DEF's rows are not read, and
``--def`` is only accepted because the Makefile passes it.

The script runs one process for each metal layer and one for the front end,
at most ``--workers`` at a time.  The Makefile passes ``$(LAYOUT_THREADS)``
(8).  The runs below used ``--workers 4``.

Results
-------

The runs were made by hand on copies of build/scorer/merged.gds and
final.def in build/fill5, with the Makefile's arguments.  "Before" is
build/scorer/final.gds, which is identical in every shape to the old script's
output in build/fill5/original.gds.  "After" is build/fill5/final.gds from the
new script.  Densities are from ``check_partition_fill.py``, and the window
figures are the worst 800 um window against the minimum.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global limit
     - Before
     - After
     - Window limit
     - Before
     - After
   * - Activ
     - 35% to 55%
     - 35.01%
     - 35.66%
     - 25% to 65%
     - 34.87%
     - 35.55%
   * - GatPoly
     - at least 15%
     - 23.46%
     - 23.47%
     -
     -
     -
   * - Metal1
     - 35% to 60%
     - 40.12%
     - 45.23%
     - 25% to 75%
     - 39.65%
     - 44.09%
   * - Metal2
     - 35% to 60%
     - 32.02% FAIL
     - 37.60%
     - 25% to 75%
     - 27.21%
     - 33.04%
   * - Metal3
     - 35% to 60%
     - 33.12% FAIL
     - 38.52%
     - 25% to 75%
     - 28.82%
     - 34.70%
   * - Metal4
     - 35% to 60%
     - 39.03%
     - 46.24%
     - 25% to 75%
     - 34.90%
     - 42.79%
   * - Metal5
     - 35% to 60%
     - 37.48%
     - 43.59%
     - 25% to 75%
     - 32.23%
     - 38.36%
   * - TopMetal1
     - 25% to 70%
     - 29.28%
     - 37.25%
     -
     -
     -

The densest window is at most 46.47% (Metal4) and Activ's at most 36.70%, so
no maximum comes near its limit.  The check now ends with::

    the partition meets the kit's density rules on every layer it owns

The fill itself covers this share of the die (from the script's log):

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - Metal1
     - 13.0%
     - 18.1%
   * - Metal2
     - 20.7%
     - 26.3%
   * - Metal3
     - 18.9%
     - 24.3%
   * - Metal4
     - 27.4%
     - 34.6%
   * - Metal5
     - 21.0%
     - 27.1%
   * - TopMetal1
     - 23.7%
     - 31.6%
   * - Activ
     - 1.3%
     - 2.0%

On 4 workers the old script took 5 min 30 s and the new one about 1 min 20 s
(two runs, with identical output).  The check takes about a minute.

DRC
---

We ran the kit's DRC on build/fill5/final.gds through sign-off alone, from a
scratch copy of signoff/candidate_scorer.toml whose ``gds`` points to that
file (``signoff run build/fill5/candidate_scorer.toml --only drc -j 4 --out
build/fill5/signoff_drc``)::

    PASS  drc          3 of 3 items passed, 428 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The deck ran 590 rules and left no marker (``drc_violations`` 0).  No
shape of the routed database was missing from the GDS and no cell differed.
The run took 7 min 11 s.

What was not checked
--------------------

* build/scorer/final.gds was not rewritten.  The next ``make scorer-final``
  makes it with the new script.  No LVS, whole sign-off run or check of the
  top with the new partition GDS was made.
* The kit's extra rules were not run.  A scratch KLayout measurement found
  every fill box at least 1.0 um wide, at least the fill spacing from other
  fill, no more than 5 um (10 um on TopMetal1) after merging, on the 5 nm
  grid and off the banks, before and after.  The same measurement finds fill
  within 1.0 um of a gate (GatPoly over Activ): 849 Metal1 boxes and 17,948
  Metal2 boxes before, and 3,664 and 25,879 after.  We read M1Fil.d and
  M2Fil.d as forbidding that, which was wrong.  They keep fill away from
  TRANS, the bipolar device layer, and the kit's extra rules later passed
  this fill with no marker (runs X1 and X2, fill_extra_rules.rst).
