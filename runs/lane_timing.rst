.. ===========================================================================
.. lane_timing.rst  Setup lane timing margin for placement
.. ===========================================================================

===========================
Setup Lane Timing Margin
===========================

1. Set-up
=========

The lane (``csu_lane``) was synthesized alone at SS with ``tools/synth.tcl``,
the RVT and LVT libraries and don't-use list of ``flow/config.mk``, two
threads and medium effort, against a 600 ps clock (680 ps less 80 ps for
placement) and the 680 ps core clock. Uncertainty, input and output delay
and output load are those of ``runs/lane_synthesis.rst``, and the
constraints were written for the runs only. Slack is the synthesis estimate
of the layout (FLOW-040). Every version passed the lane testbench (5,015
vectors) and the committed one passed the top-level bench (0 failed).

2. Cause
========

Placed paths ended in the first stage of a multiply behind another unit's
result register. That register fed the consumer's Booth digit coding and
other logic, so the path held a high fan-out net, the digit coding, the
Booth selection and four full-adder levels. The reciprocal's two trees and
the area's second stage had four and three full-adder levels in front of
an adder.

3. Changes
==========

The producers now register the Booth digits of their result for each
multiply behind them, stored inverted so that the flops' QN gives them
true. This holds for the reciprocals (two copies each), the slope
multiplies, the w0 carry and the g delay. The cross products now code g in
place of the step value, which is bit-exact because the product is
symmetric.

The sign constant of the Booth rows is folded into the rows' free bits
(``{~s, s, s}`` on the first row, a one above the sign on the others), so
the constant row is gone. The multiply's first stage reduces 13 rows to
four in three levels instead of four, and both reciprocal trees reduce six
rows in three levels. The reciprocal adds its seed term to the high rows in
stage 4, which lies above the rounding bits. The area's second stage now
registers the two rows, and its third stage forms the area and its
negation in full width.

The table compares the runs on the lane alone.

=========================================  ======  =========  =======  =======  =======
Version                                    Cells   Registers  600 ps   680 ps   Latency
=========================================  ======  =========  =======  =======  =======
Before                                     78,268  15,074     -23 ps   -4 ps    29
Digits at producers, constant folded       75,830  15,503     -50 ps   \-       29
Cross products code g                      74,782  15,659     -32 ps   \-       29
Reciprocal seed term in stage 4            74,752  15,699     -53 ps   -2 ps    29
Area adds in full width in stage 2         74,875  15,696     -4 ps    +3 ps    29
=========================================  ======  =========  =======  =======  =======

Cell counts are those of the 600 ps run. At 680 ps the last version has
71,314 cells against 73,225 before. The 622 added registers are the digit
copies (39 bits each), less those saved in the area, and the folded
constant row more than pays for their cells.

.. code-block:: text

   the clock of 600 ps is missed by 4 ps, by an estimate of the layout
   the latest path runs from g_slope[1].u_slope/high_sum_1[10] to
   g_slope[1].u_slope/y_digits_n[22]

4. Open Points
==============

* The 600 ps goal is missed by 4 ps. The latest path is now the slope
  multiply's last stage, which codes the digits after rounding and packing.
  Coding them from the rounded mantissa alone (the other cases are decided
  by the consumer's class flags) was not tried.
* The multiply's first stage still has three full-adder levels behind the
  Booth cells and the area's first stage four, so the two-level rule is
  not met. Two levels in the multiply would register seven rows in place
  of four and add about 4,000 cells over fifteen multiplies.
* Intermediate versions moved the worst estimate between the reciprocal
  trees, the area's second stage and the multiplies, by 20 to 30 ps from
  run to run, so single figures are not firm.
* No placement of the block was run, so no placed WNS was measured.
