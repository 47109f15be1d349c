Top placement (T1 to T6)
========================

The top was placed with the four partitions as hard blocks, timed by their
slow views.  The first placement (T1) missed by 2.7 ns in the layout's SDC,
and every failing endpoint started at a test port or at the fetch port.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Layout WNS / TNS (ns)
     - func WNS (ns)
   * - T1
     - first placement
     - -2.697 / -1212.6
     - -0.532
   * - T2
     - repair continues past the test-port paths, every port keeps its own
       buffer
     - -2.875 / -532.1
     - -0.287
   * - T3
     - RTL update (scan-port paths now worst)
     - -1.895 / -583.6
     - -0.995
   * - T4
     - scan pins grouped by partition side, chains loop back to the south
       edge
     - -1.694 / -467.6
     - -0.465
   * - T5
     - the 90 fetch-port registers held in a region beside their west pins
     - -1.687 / -27.3
     - +0.176
   * - T6
     - scan ports keep 10% of the period outside at the functional period
     - +1.004 / 0
     - +1.004

After T5 all 153 failing endpoints in the layout's SDC started at
``test_mode`` (141) or ``scan_en`` (12):

::

    test_mode -> u_scorer_2/rst_n    -1.69
    test_mode -> u_scorer_3/rst_n    -1.67
    scan_en   -> u_scorer_3/scan_en  -1.32

These ports had 60% of 7.272 ns outside, which leaves about 2.5 ns to cross
2 to 3.9 mm from the south edge into a partition pin.  In the functional mode
both are held by case analysis, and in scan shift the period is 40 ns, so no
mode needs that budget at the functional period.  The functional mode's worst
path was then partition 2's scan chain out to ``scan_out[9]``.  For T6 the
scan ports keep 60% of the period outside in scan shift and 10% in the
functional and BIST modes, where they carry no data, and the layout times them
to the same 10%.  The functional mode then meets with +1.004 ns, scan shift
with +12.05 ns, and hold with +0.058 ns.  Tried and dropped on the way:
routability-driven placement (no change), a placement density of 0.35
(func -1.21 ns) and padding around the broadcast registers.

The partitions measure 1,763 x 673 um, so the die is 3,896 x 1,799 um (2.17:1)
against the plan's 3,650 x 1,750 um: two arms of about 170 um, channels of
29.8 um and a south strip of 400 um.  The fetch-port registers are placed in a
region beside their pins for the pin-referenced budget.  Nothing was routed,
so the clock tree, the partitions' early clock pins and hold at the fast
corner are still to come.
