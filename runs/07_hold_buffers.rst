.. ===========================================================================
.. 07_hold_buffers.rst  Hold buffers: cause, fixes and flow run 7
.. ===========================================================================

==========================
Run 7: Hold Buffers
==========================

1. Cause
========

The routed block of flow run 5 (``runs/05_eco_flow.rst``) held 17,678 hold
buffers: 12,339 added behind the tree, 2,224 at global routing and 3,115 by
the ECO stage, out of 158,367 cells. ``make report-hold-buffers`` counts
them by the endpoint that each chain protects, then takes them out and
times hold again on the placement estimates, per mode and corner. On run 5
it printed:

.. code-block:: text

   hold buffers: 17678 matching 'hold*'
     cell      BUFx2_ASAP7_75t_R                         11465
     cell      BUFx4_ASAP7_75t_R                          6213
     endpoint  flop data                                  8522
     endpoint  logic                                      8142
     endpoint  scan input                                  814
     endpoint  sram fakeram7_64x256                         54
   without hold buffers mode func corner ss: 373 endpoints below 0
     flop data                                   358
     scan input                                   15
   without hold buffers mode func corner ff: 3473 endpoints below 0
     flop data                                   741
     scan input                                  120
     sram fakeram7_64x256                       2501
     sram fakeregfile_64x64                      111

The shift mode gives the same counts within two endpoints, because the SI
and D pins of the scan flop are checked in both modes. Reading the worst
paths of the flop misses without buffers (with ``report_checks`` on the same
database, grouped by register name) gave three sources besides the SRAMs,
in rough counts at FF: the lane's stage registers, D and SI, whose stage
gates' branches lie 40 to 50 ps apart (about 430 endpoints); the port input
registers of ``tri_data``, ``reg_wdata`` and ``reg_addr``, whose minimum
input delay of 0 refers to the mean arrival while they sit on later leaves
(about 360, and nearly all of the SS misses); and the triangle buffer's
delay stages (about 60).

The SRAM class decided the count: most of its buffers sat ahead of the
write-data and address muxes (the "logic" endpoints of the count), four or
five to a pin. The first-layout record was right about the cause; the
scan-shift paths between gated branches are a class of about 800 buffers.

2. Fixes
========

* SRAM clock taps (``flow/cts.tcl``). Each SRAM clock gate takes its clock
  from a ``BUFx4_ASAP7_75t_L`` tap beside the driver of a higher level of
  its branch, chosen so that its early arrival at FF leads the tree's by at
  least 60 ps (``SRAM_CLOCK_ADVANCE``, derived in specification 8.3). The
  taps gave leads of 40 to 62 ps at FF (the tap's own delay was estimated
  at 15 ps). Moving the gates onto the tree's nets without a tap, the first
  try, loaded the upper branches and cost 10 ps of setup at the tree.
* Delay cells for hold (``HOLD_CELLS``). The kit's ``HB1xp67`` to
  ``HB4xp67`` stay out of synthesis and placement, and hold repair may use
  them from the tree on.
* Hold margin of the tree from correlation. ``make
  report-hold-correlation`` on run 5 read the placement estimate against
  extraction for the 36,961 endpoints within 30 ps of hold at FF:

  .. code-block:: text

     corner ff: 36961 endpoints under 30 ps extracted; estimate minus extraction (ps):
       p0.1 -6.0 p1.0 -3.9 p5.0 -2.2 p50.0 -0.2 p95.0 2.1 p99.0 4.8 p99.9 8.8

  The margin went from 10 to 5 ps, the 99th percentile. Global routing now
  mends only hold misses (``ROUTE_HOLD_MARGIN`` 0), and the ECO stage keeps
  its 5 ps on extracted wires. No endpoint reaches 10 ps below the
  estimate, and the uncertainty of 8 ps stays in every check.
* Tree evening (``tools/tree.tcl``). The router's own tree repair, by skew,
  took the estimated skew of ``clk`` from 41.8 to 34.4 ps.
* Hold left to the ECO stage (run 7f). Global routing repairs no hold
  (``ROUTE_HOLD_REPAIR`` 0): its estimate of the routed clock and data
  wires has not been correlated with extraction, and in run 7 it added
  4,567 buffers of which the ECO stage, timing extracted wires, would have
  needed only part. The ECO stage repairs hold to its 5 ps margin on
  extracted wires.
* SRAM tap delay estimate 25 ps (run 7f). The tap search climbs one more
  level where the branch allows. The leads at FF became 60.8 to 83.5 ps for
  the triangle buffer's gates and 38.3 to 74.3 ps for the plane caches'
  (faces 1 and 2 stay at 38 to 46 ps, since their branches end one level
  above the gate).

3. Runs
=======

Each try was judged at the tree and carried through the ECO stage when it
gained. Counts are hold buffers; slacks are the flow's own at SS (setup)
and FF (hold), in ps.

======  =======================================  =======  ======  ======  =======  =========  ==========
Run     Change                                   Tree     Route   ECO     Cells    ECO setup  ECO hold
======  =======================================  =======  ======  ======  =======  =========  ==========
5       before                                   12,339   14,563  17,678  158,367  +5.6       +11.3
7a      gates moved onto tree nets, HB cells     4,474    --      --      --       --         --
7b      tap buffers in place of the move         4,066    --      --      --       --         --
7c      7b, tree hold margin 5 ps                3,928    --      10,581  151,252  -0.3       +11.7
7d      7c, global routing mends misses only     3,928    8,523   10,691  151,360  -0.4       +9.4
7       7d, tree evened by skew                  4,073    8,640   10,657  151,028  +2.8       +10.3
7e      7, tap correction pass after the tree    5,361    5,363   9,647   --       -5.5       +9.6
7f      7, no hold repair at global routing,     4,292    4,292   8,670   149,822  +2.2       +6.8
        tap delay estimate 25 ps
7g      7f with the tap delay estimate of 15 ps  4,073    4,073   4,073   144,442  -4.6       +2.0
======  =======================================  =======  ======  ======  =======  =========  ==========

Setup at the tree was -13.0 ps in run 5, -23.1 ps in 7a, -2.9 ps in 7b and
-6.8 ps in 7 and 7g and -13.6 ps in 7f. Flow run 7 is the layout of commit
359adae (RTL frozen at 33d04b5, with simulation-only changes since that
leave the netlist byte for byte the same).

Run 7e re-timed each SRAM tap after the tree and moved it where its lead
fell short; the moves upset the tree's balance, setup missed by 5.5 ps at
the ECO stage, and the pass was taken out again. In run 7g the routed
block read -6.6 ps of setup and +2.0 ps of hold; the ECO stage's hold round
(4,226 cells) cost setup and was undone, so the block missed setup by 4.6 ps
and kept only 2 ps of hold margin. In run 7f the higher taps cost setup at
the tree, which the tree's and global routing's setup repair won back
(-0.4 ps at global routing), and the ECO stage met setup with +2.2 ps and
lifted hold from +4.3 to +6.8 ps with 4,378 delay cells. Run 7f, the
layout of commit 2ccce33, is the one that the whole sign-off run 8 rebuilt
and checked; seven cells resized by the ECO stage's named edits make the
layout of commit c0ee5bb, with the same hold buffers
(``runs/08_whole_signoff.rst``).

``make report-hold-buffers`` on run 7:

.. code-block:: text

   hold buffers: 10657 matching 'hold*'
     cell      HB1xp67_ASAP7_75t_R                        9673
     cell      HB2xp67_ASAP7_75t_R                         583
     cell      HB3xp67_ASAP7_75t_R                         157
     cell      HB4xp67_ASAP7_75t_R                         186
     endpoint  flop data                                  8828
     endpoint  scan input                                  804
     endpoint  sram fakeram7_64x256                        611
   without hold buffers mode func corner ss: 342 endpoints below 0
   without hold buffers mode func corner ff: 817 endpoints below 0
     flop data                                  1553
     scan input                                  196

(The FF line counts 1,749 endpoints below the 5 ps margin, of which 817
below 0.) No SRAM input misses hold without buffers any more.

``make report-hold-buffers`` on run 7f (the ECO stage's database, both
modes; the shift mode's table of buffers is the same):

.. code-block:: text

   hold buffers: 8670 matching 'hold*'
     cell      BUFx2_ASAP7_75t_R                             5
     cell      BUFx4_ASAP7_75t_R                            35
     cell      HB1xp67_ASAP7_75t_R                        7667
     cell      HB2xp67_ASAP7_75t_R                         622
     cell      HB3xp67_ASAP7_75t_R                         165
     cell      HB4xp67_ASAP7_75t_R                         176
     endpoint  flop data                                  7335
     endpoint  logic                                       297
     endpoint  mixed (flop data, scan input)                90
     endpoint  mixed (logic, scan input)                    12
     endpoint  scan input                                  654
     endpoint  sram fakeram7_64x256                        282
     chain from flop output                               3251
     chain from input port                                   3
     chain from logic                                     2383
     chain from sram output                                378
   without hold buffers mode func corner ss: 401 endpoints below 5 ps, 367 below 0
     flop data                                   387
     scan input                                   14
   without hold buffers mode func corner ff: 1765 endpoints below 5 ps, 836 below 0
     flop data                                  1576
     scan input                                  189
   without hold buffers mode shift corner ss: 401 endpoints below 5 ps, 367 below 0
   without hold buffers mode shift corner ff: 1753 endpoints below 5 ps, 835 below 0

By endpoint, the hold buffers of run 5 and run 7f compare as follows
(the "logic" endpoints of run 5 were nearly all the write-data and address
muxes ahead of the SRAMs):

==========================================  ======  ======
Endpoint class                              Run 5   Run 7f
==========================================  ======  ======
SRAM inputs, directly or through the muxes  8,196   579
Functional flop data                        8,522   7,335
Scan inputs                                 814     654
Mixed scan and functional                   --      102
Other classes, not in the excerpt above     146     0
Total                                       17,678  8,670
==========================================  ======  ======

The "SRAM" row of run 5 counts its 54 direct SRAM endpoints and the 8,142
"logic" endpoints, and that of run 7f its 282 and 297. In run 5 the SRAM
inputs decided the count at FF in both modes (2,612 of 3,473 endpoints
below 0 without buffers); in run 7f no SRAM input misses hold without
buffers, and the functional flop data inputs, mostly at FF, carry the rest.

4. What is left
===============

The aim of removing at least half of the hold buffers is met by run 7f:
8,670 is 51.0% fewer than 17,678, with 8,545 fewer cells, and setup and
hold closed at the ECO stage with the margins of runs 5 to 7 (5 ps of hold
on extracted wires on top of the 8 ps uncertainty). The remaining buffers
sit at flop data inputs, mostly single HB1 cells, and half of them (4,378)
go in at the ECO stage on extracted wires. Of the endpoints that they
protect, 836 miss hold at FF and 367 at SS on placement estimates without
them. Open causes, each with its fix not yet tried:

* Port input registers (the 367 endpoints at SS). The ``tri_data`` and
  ``reg_wdata`` registers sit on leaves later than the mean arrival that
  the port's 0 ps minimum delay refers to. A tap like the SRAMs', for the
  port registers alone, would give them the lead, but the specification
  keeps port registers within 30 ps of the mean arrival (section 8.2), so
  the lead is bounded.
* Lane stage registers across gated branches. With 5% derates on the clock
  paths, two stage gates whose branches part high in the tree differ by up
  to 50 ps at FF. Placing each pair of neighbouring stage gates under one
  driver would shorten the uncommon path.
* SRAM leads of faces 1 and 2 (38 to 46 ps at FF). A tap higher than the
  branch allows would need a branch of its own from the tree's upper level.

5. Flow slack against sign-off
==============================

The flow's final stage read +0.3 ps of setup at SS and +2.2 ps of hold at FF
on the layout of run 6, where sign-off read +9.2 and +10.0 ps. The
script of ``make report-slack-correlation`` timed that layout (commit
ad48d1f, rebuilt byte for byte) three ways with the same constraints, one
corner loaded at a time:

=====================================================  ============  ==========
Parasitics and timer                                   Setup SS      Hold FF
=====================================================  ============  ==========
Layout tool's extraction and timer (the flow)          +0.3          +2.2
Layout tool's extraction, both corners in one session  +0.3          --
OpenROAD's extractor without sign-off's cut values     +25.2         --
Sign-off's SPEF files in OpenROAD's timer              +9.2          +10.0
=====================================================  ============  ==========

Sign-off's own parasitics in OpenROAD's timer give sign-off's figures
exactly, so the timers and constraints agree, and loading both corners
changes nothing. The difference lies in the extraction: the layout tool's
extraction for timing reads the routed wires about 9 ps slower on the
worst setup paths and about 8 ps earlier on the worst hold paths than
sign-off's, which sets the via resistances of every cut layer. The flow's
slack is therefore the more pessimistic one at both corners, and the ECO
decisions taken on it hold at sign-off with that much in hand. Without the
cut resistances, the open extractor reads 16 ps better than sign-off, so
those resistances matter on the long operand wires.

Not checked here: power at the three loads, which the whole sign-off run
reports (run 8).
