Partition clock tree, routing and sign-off (P3 to P6)
=====================================================

From the stitched database of ``candidate_scorer`` the flow now builds the
clock tree and repairs timing at the slow and fast corners (``make cts``),
places the port diodes, spare groups and decap and routes globally
(``make global-route``), fills the rows and routes in detail (``make
route``), streams and fills the GDS (``make scorer-final``) and writes the
views for the top (``make scorer-handoff``).  Each stage saves its database
under build/scorer.  On 8 threads the whole chain from synthesis to the views
takes about 8 minutes, 5 of them in the fill.

Bank read data (P3)
-------------------

The first routed run met timing, but every stage reported 128 capacitance
violations, all on the banks' ``A_DOUT`` pins::

    u_bank_0.u_macro/A_DOUT[53]             0.00    0.01   -0.01 (VIOLATED)

The banks' Liberty gives these pins ``max_capacitance : "6.4e-14"`` against a
unit of 1 pF, a limit that no load meets, and repair after global routing put
132 buffers on the read data to chase it, on the path that the plan leaves
only about 1.2 ns.  The flow now reads run-time copies of the banks' Liberty
under build/kit with 0.064 pF there, the top of the pins' own delay tables.
For sign-off the SDC sets the same limit on the pins, and the configuration
lists them under ``[[timing.macro_pin]]``.  P4 is the rebuild with the copies.

First whole sign-off (P4)
-------------------------

The first whole sign-off run failed on seven checks (the report's lines are
in signoff_candidate_scorer.txt):

* structure: ``blk_x[7:4]`` are never read.  Only the word column of the
  block position selects anything in the window, so the four bits are listed
  under ``[[allow]]`` with that reason.
* gatesim, power and ir: the testbench checks every cycle that ``scan_out``
  is low, as the RTL holds it, and the netlist drove the ports from the last
  flop of each chain.  The workload failed, so power and drop could not run.
  The scan stitch now ends each chain in an AND with ``scan_en``
  (``scan_out_gate_N``), so the ports stay low outside shift.
* electrical: six ports (``rst_n``, three scan outputs, ``score_cost[9]``
  and one more) met logic without a buffer.  The scan stage now buffers every
  port.
* drc and lvs: 54 markers of MnFil.c and four shorts.  The fill script looked
  for existing metal only 2 um past each tile, but a fill box that starts in a
  tile reaches up to 5 um past it, so boxes at the tile edges landed on wires.
  The search now reaches the box size plus the clearance.
* record: no row in runs/signoff.csv yet, written by the next run with
  ``--record``.

Scan-out gate without an exception (P5)
---------------------------------------

With the gates in, the flow's own SDC timed a path from the ``scan_en`` port
through each gate to its ``scan_out`` port, with 60% of the period outside
on both sides.  Routed setup slack fell to -2.262 ns (TNS -9.041 ns).  The
path never carries a captured transition, because ``scan_en`` is static in
every mode, and the sign-off modes remove it by case analysis.  The SDC now
drops it as a false path in the layout only, with that reason, under a guard
that keeps it out of the sign-off sessions.

Fill density and margins (P6)
-----------------------------

P6 also sizes the spare groups and decap 10% above their shares, because
repair after global routing adds cells to the count they are judged
against, and fills with the kit's spacing rules (MFil.b, MFil.c, AFil.b,
AFil.c and their TopMetal1 and GatPoly counterparts) in place of the
platform's wider defaults.  Passes of smaller squares follow the platform's
shapes, one of them centred in the rows over the filler cells on Metal1.
The whole sign-off run then passed.

Results
-------

Timing is from sign-off's own extraction where a sign-off run was made (P4,
P6), otherwise from the flow's extraction after routing.  Hold is at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
     - DRV
     - Router, DRC, LVS
     - Verdict
   * - P3
     - +0.800 (flow)
     - +1.878 (flow)
     - +0.050 (flow)
     - 128 capacitance
     - 0 router markers
     - not run
   * - P4
     - +0.497
     - +2.320
     - +0.034
     - 0 (6 ports unbuffered)
     - 0, 54, 4 shorts
     - FAIL
   * - P5
     - -2.262 (flow)
     - -1.924 (flow)
     - +0.028 (flow)
     - 0
     - 0 router markers
     - not run
   * - P6
     - +0.743
     - +2.147
     - +0.048
     - 0
     - 0, 0, clean
     - PASS

Other figures of P6:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - P6
   * - utilization
     - 54% (within 3 points)
     - 55.3%, 448,997 um2 of cells
   * - decap
     - 3% of the standard-cell area
     - 1,241 cells, 14,864 um2, 3.20%
   * - spare cells
     - 2% of instances, every flop within 150 um
     - 528 cells in 24 groups, 2.17%, farthest flop 126.8 um
   * - antenna
     - none
     - 0 after detailed routing, 186 diodes at the input ports
   * - static drop
     - 0.6% per rail
     - 0.071% (0.85 mV) at 24.2 mW
   * - clock
     -
     - 2.04 ns latency, 0.186 ns skew, 68 ps slew at typical
   * - scan_en tree
     - fanout 8
     - 818 cells in 13 levels, widest fanout 8

The worst setup path at the slow corner runs from the reference sum into the
divider (``u_pass1.sum_reference[11]`` to ``u_divider.cross_high[19]``,
+0.743 ns).  The worst hold end is a BIST write enable of bank 1 at the fast
corner (+0.048 ns), where repair had aimed 0.1 ns higher.

What stays open
---------------

The kit's extra DRC rules were not run (``extra_rules = false``, as at a
release of a block over 10,000 cells), and sign-off does not judge density at
this level.  The project's fill check reads Metal2 at 32.0% and Metal3 at
33.1% against the kit's minimum of 35%, with every other owned layer above
its minimum (Activ 35.0%, Metal1 40.1%, TopMetal1 29.3%).  The routing
leaves too few gaps of the least fill width on those two layers.  The timing
views are written from one SPEF of nominal extraction for all three corners,
while sign-off scales the capacitance by 1.12 and 0.88 at the slow and fast
corners.  No spare flop is placed, since a flop added after the tree would
need a clock tap.
