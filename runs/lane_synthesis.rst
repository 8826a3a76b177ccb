.. ===========================================================================
.. lane_synthesis.rst  Synthesis of the setup lane alone
.. ===========================================================================

=========================
Setup Lane Synthesis Runs
=========================

1. Set-up
=========

The lane (``csu_lane``, latency 29) was synthesized alone at SS with the
project's synthesis script ``tools/synth.tcl`` and the RVT and LVT libraries
and don't-use list of ``flow/config.mk``, four threads, medium effort. The
script keeps registers and their polarity and keeps the module hierarchy.
The constraints were written for the run only and are not committed.

.. code-block:: tcl

   create_clock -name clk -period 600 [get_ports clk]
   set_clock_uncertainty -setup 20 [all_clocks]
   set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
   set_output_delay 100 -clock clk [all_outputs]
   set_load 4 [all_outputs]

The 600 ps clock leaves 80 ps of the 680 ps core period for layout. Slack
below is the synthesis estimate of the layout (FLOW-040), which counts wires,
the clock tree and the buffers that are left to layout. The worst slack of
the path report is given as well, but it is timed before repair and is
pessimistic on high fan-out nets.

2. Result
=========

The last run on the committed RTL reported the following.

.. code-block:: text

   cells 91833
   registers 18642
   area 13059.714
   the clock of 600 ps is missed by 36 ps, by an estimate of the layout
   worst slack -89.2654   (path report, before repair)

The lane therefore reaches about 636 ps, which misses the 600 ps goal by
36 ps but leaves about 44 ps of the 680 ps period. Of the 18,642 registers,
all but the valid bits and the two output flags are behind the 71 clock
gates (99.7% of the register bits in the register record).

The cells are shared out as follows.

==========================  =========  =======
Part                        Instances  Cells
==========================  =========  =======
FP32 multiply               15         42,780
Carry, control, edges       1          24,119
Reciprocal                  4          10,462
FP32 subtract               4          5,330
Area                        1          4,223
Fixed-point conversion      6          2,473
Others                      6          2,359
==========================  =========  =======

About a quarter of the cells are inverters: the kit has only QN flip-flops
and the script keeps register polarity, so every register bit costs a
flip-flop and an inverter. The carry pipeline alone holds 288 bits of clip
record for 28 stages.

3. Changes
==========

The first run had the configuration ports feeding the fixed-point and
bounding-box logic directly, a reciprocal of five stages whose Newton
product ended in a full-width adder, and FP32 multipliers built from four
24x6 slice products each with its own carry chain. The configuration is now
sampled into registers with every grant, with one copy for each user, the
products are radix-4 Booth carry-save trees with one carry chain at the end,
the Booth digits of the reciprocal seed are stored in the seed table, the
reciprocal has six stages, the fixed-point range check reads the exponent
field directly, and the multiply takes its exponent from values prepared a
stage earlier.

The table compares the runs at 600 ps.

=============================================  =======  ===========  =========
Run                                            Cells    Registers    FLOW-040
=============================================  =======  ===========  =========
First RTL, latency 27                          94,120   15,476       -161 ps
Configuration registered                       95,032   15,532       -68 ps
Booth trees, reciprocal in six stages, L = 29  92,920   18,164       -85 ps
Seed index by its own face copy                92,756   18,170       -35 ps
Last RTL                                       91,833   18,642       -36 ps
Last RTL, hierarchy flattened                  81,720   18,642       -38 ps
=============================================  =======  ===========  =========

Each change moved the latest path to another unit, so the figure moves by
a few tens of picoseconds from run to run as the tool trades paths.

4. Open points
==============

* The 600 ps goal is not met. The latest paths lie in the area tree, the
  FP32 subtract's alignment stage, the fixed-point shifter and the first
  multiplier stage, most of them driven by registers with a high fan-out
  across module borders. Each further stage on the critical chain costs
  about 700 cells of carry.
* Synthesized at 680 ps, the same RTL misses by 27 ps because the tool
  recovers area once a clock looks reachable. The block should be
  synthesized against a tighter clock than 680 ps.
* A flat synthesis of the lane gave 10,000 fewer cells at the same speed.
* No layout, equivalence check or gate-level simulation of the lane was
  run.
