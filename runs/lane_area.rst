.. ===========================================================================
.. lane_area.rst  Cell count of the setup lane
.. ===========================================================================

===========================
Setup Lane Cell Count Runs
===========================

1. Set-up
=========

The lane (``csu_lane``) was synthesized alone at SS with ``tools/synth.tcl``,
the RVT and LVT libraries and the don't-use list of ``flow/config.mk``, two
threads and medium effort, as in ``runs/lane_synthesis.rst``. Each version
was run against a 680 ps clock (the core period) and a 640 ps clock (margin
for layout), with 20 ps of uncertainty, 100 ps of input and output delay and
a load of 4 on the outputs. The constraints were written for the runs only.
Slack is the synthesis estimate of the layout (FLOW-040). Every version
passed the lane testbench (5,015 vectors from the lane model) before it was
synthesized.

2. Result
=========

The last run at 680 ps on the committed RTL reported the following.

.. code-block:: text

   cells 71089
   registers 13979
   area 10581.333
   the clock of 680 ps is met with 3 ps to spare, by an estimate of the layout
   the latest path runs from u_depth_0/partial_0[2][1] to u_depth_0/high_1[23]

The lane drops from 86,596 to 71,089 cells (18%) and from 18,642 to 13,979
registers, and its layout estimate at 680 ps moves from 27 ps short to 3 ps
to spare. The latency stays at 29 cycles. The goal of about 60,000 cells is
not reached. The fifteen multiplies still take 36,180 cells (2,412 each) and
the four reciprocals 10,603.

The table compares the versions, each step on top of the one before.

============================================  ======  =========  ========  =======  =======  =======
Version                                       Cells   Registers  Area      680 ps   640 ps   Latency
============================================  ======  =========  ========  =======  =======  =======
Before (clip record with the frame)           86,596  18,642     12,440.2  -27 ps   -30 ps   29
Carry u, v, w0, X and Y only                  78,442  15,074     11,146.5  -14 ps   -14 ps   29
Complement at every other carry stage         73,225  15,074     10,921.0  -4 ps    -5 ps    29
Multiply with three rows and one high half    71,621  13,979     10,669.1  -6 ps    -72 ps   29
Booth code on the lighter operand             71,089  13,979     10,581.3  +3 ps    -62 ps   29
============================================  ======  =========  ========  =======  =======  =======

3. Changes
==========

A clip record now holds only the primitive ID, the face and the clip flag,
so the carry no longer holds 288 bits of face-frame vertices for 28 stages.
The lane carries u and v to the multiplies, w0 to the depth product and the
output, and the six 16.8 coordinates to the end. X0, Y0, the edges and the
bounding box are formed in the last two stages and cleared for a clip
record.

The kit has only QN flip-flops and synthesis keeps register polarity, so a
register that feeds only the next register cost a flop and an inverter. The
carries of the primitive ID, face, cull mode, sign, u and v, w0, X and Y and
the delay stages of g, the numerators and the slopes now store the complement
at every other stage, and the true value is restored where it is read.

The multiply's first stage now reduces the Booth rows to three (144 bits in
place of 192), and the second stage adds the low half and selects the high
half by its carry, so it registers 24 bits in place of two 24-bit vectors.
The third stage rounds with an incrementer. The first stage became the
longest path, so each multiply now Booth-codes the operand with the smaller
load (u, v, the numerator, the near distance), which is bit-exact because
the product is symmetric in its operands.

4. What Did Not Help
====================

A two-stage multiply, which reduced the Booth rows to two in the first stage
and added and rounded in the second, brought the latency to 26 and the lane
to 69,560 cells, but missed 680 ps by 91 ps in the first stage (Booth coding
and six carry-save levels). It was not kept.

5. Open Points
==============

* At 640 ps the lane now misses by 62 ps (about 700 ps reached), against
  30 ps before, because the three-row first stage and the second stage of
  the multiply are longer. It meets 680 ps only by the estimate, so the
  margin for layout is smaller than before.
* The cell goal of about 60,000 is not met. The multiplies and reciprocals
  hold most of the remaining cells.
* The top-level testbench was run after the clip record change and after the
  multiply change and printed 0 failed. No layout, equivalence check or
  gate-level simulation of the lane was run.

6. Placement and the Multiply Change
====================================

The block was placed with the narrower multiply. The worst paths at
placement were the lane's multiply and reciprocal first stages, three FAx1
levels behind a Booth cell (about 340 ps of full adders), and placed WNS fell
from -5 ps to -54 ps. The multiply went back to four Booth rows in its first
stage, which costs about 2,100 cells and restores the margin. A trial
synthesis with FAx1 barred met the estimate no better (-42 ps against
-45 ps) and added 11,800 cells, so the adder cell stays.

==================================  ========  =================
Lane multiply                       Cells     Placed WNS
==================================  ========  =================
Four Booth rows in stage one        73,225    -5 ps
Three Booth rows in stage one       71,089    -54 ps
==================================  ========  =================
