.. ===========================================================================
.. 02_first_layout.rst  First layouts from placement to GDS
.. ===========================================================================

=============================
Run 02: First Layouts to GDS
=============================

1. Purpose
==========

These runs took the full design through the flow for the first time, first
with two lanes and then with one. They decided how the SRAM clocks join the
tree, the width of the macro channels and the scan order. All figures are
at SS for setup and over SS and FF for hold, with 5% derates, 10% on the
SRAMs, and 20 ps (setup) and 8 ps (hold) of uncertainty. Setup and hold
figures rest on the SRAMs' typical-only views and are estimates.

2. Two Lanes
============

With two lanes the netlist held 205,000 to 211,000 cells. Placement met the
clock within 35 ps (5% of the period), but the tree cost another 80 ps:

.. code-block:: text

   placement  setup_wns -35.1  setup_tns -5238.6   hold_wns -2.7   cells 232028
   tree       setup_wns -117.6 setup_tns -134460.6 hold_wns 0.3    cells 275203

The worst path ran from ``g_lane[0].u_lane.delta`` into
``u_area.partial_0``, with 631 ps of adders in one stage. Its launch and
capture clocks sat behind different lane clock gates, and the 5% derate on
530 ps of latency took about 50 ps on the branches that they did not share.
The tree was rebuilt from LVT buffers, which brought the latency to 466 to
483 ps.

The SRAM clock pins were first taken off their gates during the tree build
and put back afterwards. The builder then padded each childless gate with a
chain of BUFx4 delay cells, and the SRAMs were clocked 285 ps after their
registers:

.. code-block:: text

   clkbuf_leaf_203_clk/Y                                 627.2
   g_face[1].u_cache.u_ram_a.u_clock_gate.u_icg/GCLK     712.2
   g_face[1].u_cache.u_ram_a.u_macro/clk                 718.4   (registers 433)

Hold at the SRAM write inputs then missed by 156 ps after routing, and
repair gave up. With the SRAM pins left on their own clock gates through the
build, the builder balanced them as gated sinks of the register tree, and
hold closed. Each gate is moved beside its macro's clock pin and sized to
ICGx3 before the build.

The table below compares the runs. The overflow is against the real track
capacity. DRC is the router's count after detailed routing.

======  ==============================  =========  ======  ======  ========  ===  =======  =========
Run     Change                          Stage      WNS     TNS     Hold WNS  DRC  Cells    Area um2
======  ==============================  =========  ======  ======  ========  ===  =======  =========
2a      first layout, RVT tree          tree       -117.6  -134461  0.3      -    275,203  43,054
2b      LVT tree, SRAMs off the build   route      -128.2  -84414  -156.0    0    241,664  39,116
2c      SRAMs on their gates            tree       -57.9   -38987   0.7      -    260,613  40,435
======  ==============================  =========  ======  ======  ========  ===  =======  =========

3. One Lane
===========

The RTL default moved to one lane, which uses arrangement A (two rows of
three face pairs along the north edge). Scan chains were ordered by clock
gate inside each band, so fewer links cross between gated branches.

======  ==========  ======  ======  ========  ========  ===  =======  =========
Run     Stage       WNS     TNS     Hold WNS  Overflow  DRC  Cells    Area um2
======  ==========  ======  ======  ========  ========  ===  =======  =========
2d      placement   -5.1    -22     -5.9      -         -    139,213  23,882
2d      tree        -44.4   -17833  0.3       -         -    149,386  24,981
2d      route       -39.1   -9061   5.1       0         0    156,121  25,625
2d      final       -46.6   -9387   5.1       0         0    156,121  25,625
======  ==========  ======  ======  ========  ========  ===  =======  =========

The final row is timed on extracted parasitics with the functional
constraints as written. Synthesis through GDS and views took 5 minutes on
6 threads (placement 71 s, tree 65 s, routing 93 s).

The placement picture showed no cells in the channel of face 0 and in the
two triangle-buffer channels. Each macro position had been snapped down on
its own, which left those channels 16.0 um wide, and the rows beside them,
13.8 um after the halos, were dropped as too short for taps. The clock gates
of those SRAMs could then not sit beside their pins, and the tree reported a
sink slew of 122 ps. The B macro of a pair and each bank after a channel are
now snapped up from the macro before them (run 2e). All channels then hold
cells, and the largest sink slew fell to 43 ps.

======  ==========  ======  ======  ========  ========  ===  =======  =========
Run     Stage       WNS     TNS     Hold WNS  Overflow  DRC  Cells    Area um2
======  ==========  ======  ======  ========  ========  ===  =======  =========
2e      placement   -53.9   -22627  -6.4      -         -    135,068  23,360
2e      tree        -75.9   -47316  7.8       -         -    148,453  24,767
2e      route       -58.9   -30800  6.7       0         0    152,589  25,234
2e      final       -63.8   -31177  6.7       0         0    152,589  25,234
======  ==========  ======  ======  ========  ========  ===  =======  =========

Runs 2d and 2e differ only by macro shifts of 0.43 um, yet placement slack
moved from -5 to -54 ps. The worst paths are the same lane stages in both
(``u_recip`` products, ``u_cross`` and ``u_area`` partial sums,
``u_mul_y``), each near 600 ps of logic, so they sit at the edge of the
period and move with every placement. They have to be shortened in the RTL.

4. Not Checked
==============

* No sign-off run was made on these layouts, so clock-pin slew, port skew,
  IR drop and the shift mode are unjudged. The tree reported a largest slew
  of 122 ps at a sink, which is above the 60 ps that sign-off allows at
  typical for ASAP7 if that sink is a register or an SRAM.
* Setup still misses by about 40 to 47 ps in the lane (``u_area`` and the
  reciprocal and multiply stages), beyond the 34 ps allowed.
* About 10,000 hold buffers went in, most at the SRAM inputs, whose hold
  time is 50 ps.
