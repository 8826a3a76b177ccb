.. ===========================================================================
.. 10_power_area_recovery.rst  Power and area recovery, release 1.1
.. ===========================================================================

==============================================
Runs 11 to 13: Power and Area Recovery
==============================================

1. Where the power goes in release 1.0.1
========================================

``make report-power-groups`` times the routed layout of release 1.0.1
(run 10) at TT once for each load, on the parasitics, port loads and
activity of that load's sign-off power run, and adds up the power of each
instance by group. The groups add up to sign-off's Liberty total to
0.005 mW at every load, and the sign-off figure is 20.4 mW higher, the
1.2 mW that it adds for each of the 17 SRAMs. The table below gives the
totals by row in mW. Cells that repair added without a unit in their names
(19,424 cells, 17.7 mW at full load) are counted with the unit that drives
them, and "top level" is the landing-record select of the top module with
what it drives.

==========================  =========  ======  =========  =========
Row                         Full load  Idle    Half rate  Half/full
==========================  =========  ======  =========  =========
Clock tree buffers          19.372     3.022   11.427     0.59
Clock gates                 1.399      0.147   0.938      0.67
SRAM clock taps             0.487      0.487   0.487      1.00
Flop clock pins             36.318     2.836   20.020     0.55
Hold buffers                1.719      0.000   0.942      0.55
Flops, less clock pins      25.496     0.015   14.220     0.56
Triangle buffer control     0.624      0.000   0.485      0.78
Classifiers                 2.015      0.003   1.257      0.62
Dispatcher                  0.124      0.000   0.056      0.45
Lane                        33.711     0.050   18.397     0.55
Plane caches                2.829      0.003   1.647      0.58
Emitter                     3.215      0.007   1.424      0.44
Register port and control   0.050      0.001   0.117      --
Top level                   7.828      0.004   7.701      0.98
Port inputs                 0.089      0.000   0.065      0.73
Triangle buffer SRAMs       31.108     0.644   20.948     0.67
Plane-cache SRAMs           18.306     1.547   9.064      0.50
Total, Liberty              184.686    8.767   109.192    0.59
==========================  =========  ======  =========  =========

By kind, the full load takes 125.4 mW internal, 57.0 mW switching and
2.3 mW leakage power, the idle load 4.4, 2.1 and 2.3 mW, and the half-rate
load 72.4, 34.5 and 2.3 mW. Leakage is 1.2% of the full load at TT, so a
threshold swap saves little power there.

The activity per ``clk`` cycle over each load's window is given in the
table below (triangles from ``u_tri_buffer.accepted``, face setups from the
lane's stage-0 valid, records from ``u_core_ctrl.sent_step``, SRAM accesses
from the macros' enables, summed over the macros).

==============================  =========  ====  =========
Activity per cycle              Full load  Idle  Half rate
==============================  =========  ====  =========
Triangles accepted              0.756      0     0.500
Face setups                     0.985      0     0.496
Records sent                    0.973      0     0.432
Triangle buffer SRAM reads      3.765      0     2.500
Triangle buffer SRAM writes     3.780      0     2.500
Plane-cache SRAM reads          1.953      0     0.872
Plane-cache SRAM writes         1.977      0     0.952
==============================  =========  ====  =========

The full load is bound by the single lane at 0.985 face setups a cycle
from 0.756 triangles (1.3 faces each), while the half-rate load carries
0.66 times the triangles but only 0.50 times the face setups. The rows that
follow the face setups (lane, flops, flop clock pins, emitter, plane
caches) scale by 0.44 to 0.56, those that follow the triangles (triangle
buffer and its SRAMs) by 0.67 to 0.78, and the idle floor of 8.8 mW and
the top-level select (0.98) hardly at all. Power taken out in the same
amount from every load lowers the ratio, and power taken out of the lane
and record path at full load alone raises it.

2. Causes and fixes
===================

2.1 Port buffers sized down to delay cells
------------------------------------------

Of the 951 port nets of release 1.0.1, 892 were driven or loaded by a delay
cell in place of their port buffer (320 on ``tri_data``, 476 on
``rec_data``, 31 on ``reg_wdata``, 9 on ``scan_in``). Setup repair behind
the tree had the delay cells in its list of buffers and sized the port
buffers with slack down to them. One of them, on ``scan_in[10]``, drove the
long west-edge wire with a 230 ps slew, which needed the named ECO edit of
run 8. The delay cells are now kept out of setup repair (``repair_setup``
in ``flow/lib.tcl``), the port buffers are held as they are during every
hold repair and the routed repair, and hold delay goes in beside the
registers. No port buffer is a delay cell after the fix.

2.2 SRAM clock taps short of the lead
-------------------------------------

Six SRAM taps led the register tree by less than the 60 ps of
specification 8.3 and were sized up by a named ECO edit after sign-off.
The tree stage now measures each tap's lead after the taps are placed and
steps a short tap up from ``BUFx4`` to ``BUFx8`` and ``BUFx12``, two rounds
at most. Both named edit lists are empty, and the stage that reads them
does nothing.

2.3 Hold buffers
----------------

Two causes kept the hold buffers at 8,670 in release 1.0.1.

* Hold repair, in the tree stage and the ECO stage alike, also padded ends
  that already met the 5 ps margin. The layout tool's option that limits it
  to the ends that miss (``LAYOUT_HOLD_ARGS`` in ``tools/tools.mk``) took
  the tree stage from 4,776 to 2,524 hold buffers and the ECO stage's
  repair from 4,595 to 262 (flow run 11e).
* The tree stage pads on placement estimates, and the extracted wires
  leave many of its delay cells with slack to spare. ``flow/hold_recovery.tcl``
  takes a delay cell out where the worst hold slack behind it at SS and at
  FF, less the cell's own delay at that corner, stays above the 5 ps ECO
  margin and a 3 ps guard, one cell a chain a pass. On release 1.0.1 the
  hold slack at the output of most hold buffers was 20 to 35 ps.

The margins themselves are unchanged: 8 ps of hold uncertainty, 5 ps on
placement estimates and 5 ps on extracted wires.

2.4 Threshold recovery
----------------------

Release 1.0.1 held 48,037 LVT cells (32.1%). After the routed repair,
``flow/vt_recovery.tcl`` tries every LVT cell outside the clock network
with more than 20 ps of setup slack as RVT, 2,000 at a time from the most
slack down, and keeps a batch where no worst or total negative slack of
setup or hold gets worse with the margins laid on the uncertainties, else
halves it. The swaps keep outlines and pins, so nothing is routed again.
The setup margin of the swaps is 15 ps: with 5 ps, sign-off read long,
widely loaded nets (``rec_ready`` into the emitter, the lane's
``out_valid`` into the landing registers) up to 11 ps slower than the
flow's extraction (flow run 11g).

2.5 Timing closure of the new flow
----------------------------------

Two further changes came from the sign-off slack check of flow run 11g,
which missed setup by 5.4 ps on 31 endpoints where the flow read +5.5 ps.

* Sign-off refers the port budgets to the late arrival of the register
  nearest the mean, and its own extraction put that register 11.8 ps later
  than the flow's choice on the ``rec_ready`` paths. The ECO stage now
  meets every maximum port delay 10 ps early (``ECO_PORT_MARGIN``).
* The ECO stage extracts every net exactly. Its selective extraction had
  read most nets quickly, about 2% off, which is harmless where only a few
  paths are near the margin and misleading once the Vt swaps bring many
  there.

Placement aims at 0 ps of setup slack again. At 5 ps the tree builder made
2,656 clock buffers in place of 1,694 (flow run 11g), and the clock
network took 23.41 mW at full load in place of 21.26 mW.

2.6 SRAM tap wires
------------------

Sign-off run 12 failed on one clock pin (section 4): the tap of
``g_face[5].u_cache.u_ram_a`` stood by the driver of the tree's second
level and drove 257 um of wire to the gate. The tree stage now cuts each
tap net longer than 150 um (x plus y, ``SRAM_CLOCK_TAP_REACH``) into equal
pieces with ``BUFx12`` repeaters, each moved out of any macro that its
point falls in, and sizes the tap itself as before. On the placement of
run 12 this put one repeater on that gate's net and one on each of the
four gates of faces 1 and 2, whose taps stood 168 to 182 um away (flow run
13a). Judged on the routed layout of 13a:

* the gate of face 5 ``u_ram_a`` leads the registers by 82.3 ps at FF, in
  place of 49.5 ps, and ``make check-clocks`` passes at SS and FF;
* the four gates of faces 1 and 2 lead by 52.9 to 63.2 ps at FF, in place
  of 58.5 to 70.7 ps, with hold at their macro inputs +20.5 to +31.8 ps
  (specification 8.3 lets hold buffers make up their lead);
* sign-off's ``electrical`` check passes, and its ``slack`` check reads
  +6.8 ps of setup at SS and +2.4 ps of hold at FF.

A reach of 200 um put in the one repeater of face 5 alone (flow run 13b).
Its tree stage then ended at -14.8 ps of setup on lane paths where 13a
read +1.9 ps, and its ECO stage at -6.0 ps, so 13a was taken.

2.7 Not done
------------

* RTL changes for activity. The row that hardly scales is the top-level
  landing-record select (7.8 mW at full load, 7.7 mW at half rate), whose
  cells toggle 178 times a cycle at half rate against 237 at full load.
  Gating it would need an RTL change under the freeze, with the bench,
  coverage, mutants and the routed proof run again; it was not tried in
  this release.
* The lane's stage gates were not moved or paired, since the two causes
  of section 2.3 took the hold buffers under the aim.

3. Flow runs
============

Each try was judged at the tree or the ECO stage. Slacks are the flow's own
at SS (setup) and FF (hold) after the ECO stage, in ps.

======  ==================================================  =======  =======  =========  =====  ====
Run     Change                                              Hold     Cells    Area um2   Setup  Hold
======  ==================================================  =======  =======  =========  =====  ====
10      release 1.0.1                                       8,670    149,822  25,049.0   +2.7   +10.1
11a     port buffers held from the tree on, Vt swaps        9,157    149,689  25,008.9   -1.7   +9.1
        ahead of the routed repair
11b     delay cells out of setup repair, Vt swaps after     9,371    149,604  25,054.6   -0.3   +11.1
        the routed repair
11c     11b, tree hold repair without HB1 (or HB1, HB2)     4,592    --       --         --     --
        at the tree
11d     11b, hold recovery then a second routed repair      --       --       --         --     --
11e     11d, repair pads only ends that miss                2,336    141,784  24,569.3   -5.2   +5.1
11f     11e, setup margin 10 ps from placement on           2,827    143,708  24,737.3   -4.2   +5.1
11g     11e, setup margin 5 ps from placement on            1,882    143,102  24,732.5   -0.2   +5.1
11h     11g, port margin 10 ps, exact extraction            1,882    143,102  24,732.5   -0.2   +5.1
12      11h, placement at 0 ps, Vt margin 15 ps             2,236    142,749  24,683.9   +3.8   +2.9
13a     12, repeaters on SRAM tap nets over 150 um          2,438    142,930  24,680.6   +4.2   +5.1
13b     12, repeaters on SRAM tap nets over 200 um          2,480    142,881  24,648.8   -6.0   +5.1
======  ==================================================  =======  =======  =========  =====  ====

In 11c the tree stage put in 4,592 hold buffers with HB2 to HB4 and 4,575
with HB3 and HB4, against 4,776, for more area, and was dropped. In 11d
the hold recovery took 5,525 delay cells out, and the second routed repair
put 4,453 back in, because it also padded the ends that met the margin; this
led to 11e. The first version of 11d took the cell's delay at FF alone,
left ends below 0 at SS, and was replaced by the check at both corners.
The layouts of 11b and 11g went through the sign-off power runs of
stopped whole runs (full load 203.89 and 205.02 mW, idle 29.11 and
28.82 mW, half rate 128.78 and 129.28 mW), and 11g through sign-off's
slack check alone (setup -5.4 ps on 31 endpoints, hold +2.0 ps).

4. Sign-off Run 12 of the 1.1 Candidate
=======================================

Commit ``b911833`` holds the flow of flow run 11h with placement at 0 ps
and a 15 ps setup margin for the Vt swaps. A clean clone of it, with the
locked limits found and an empty home folder, went through ``make signoff
SIGNOFF_RECORD=1`` (run 12). The tree stage left 2,493 hold buffers and
global routing 2,499. The first routed repair put in 235, the hold
recovery took 504 out in two passes, and the second repair put in 6, so
that the final layout holds 2,236. The Vt recovery then swapped 28,430 of
42,517 candidates to RVT. The flow read +3.8 ps of setup and +2.9 ps of
hold after the ECO stage. Sign-off took 5,873 s at ``-j 3`` and ended:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1938 s
           fail slew/func/SS: 1 pins over; worst g_face[5].u_cache.u_ram_a.u_clock_gate.u_icg/CLK 0.3497 ns (at most 0.32)
   SIGNOFF FAIL csu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six failing items are that one pin in both modes at SS, TT and FF.
Every other check passed, setup at SS with +6.7 ps and hold at FF with
+2.3 ps among them (``slack``, 36 of 36 items), and so did nine of the ten
own checks. ``make check-clocks`` failed on the same gate, whose lead over
the register tree is 49.5 ps at FF against 60 ps.

The tap of that gate, ``clkbuf_sram_20``, climbed to the second level of
the tree (net ``clknet_2_0_0_clk``) and was placed beside that level's
driver at (156.7, 21.9) um, while the gate stands at (306.7, 128.8) um by
its macro. The ``BUFx12`` tap drives 257 um of wire, hence the slew and the
late gate. The tap search of the tree stage bounds the lead but not the
wire that the tap leaves; the repeaters of section 2.6 answer it. Both
items stood in ``signoff/pending`` until that fix, and release 1.1 was not
declared on run 12.

Section 5 compares release 1.0.1 (run 10) with the 1.1 candidate (run 12)
and with release 1.1 (run 13).

5. Sign-off Run 13: Release 1.1
===============================

Commit ``56d00d2`` holds the flow of run 12 with the tap repeaters of
section 2.6. A clean clone of it, with the locked limits found, an empty
home folder and an empty build folder, went through ``make signoff
SIGNOFF_RECORD=1`` (run 13). The flow rebuilt flow run 13a's ECO layout
byte for byte. The tree stage's layout held 2,466 instances named
``hold*`` and global routing's 2,474; in the ECO stage the routed repairs
put in 283 in three rounds and the hold recovery took 317 out in two
passes, and the final layout holds 2,438. The Vt recovery swapped 23,872 of 38,292 candidates to RVT.
The flow read +4.2 ps of setup and +5.1 ps of hold after the ECO stage.
Sign-off took 5,148 s at ``-j 3`` and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1582 s
   PASS  slack        36 of 36 items passed, 1594 s
   PASS  mutants      3 of 3 items passed, 5130 s
   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 11 own checks passed, ``check-clocks`` among them. ``make
handoff-figures`` and ``make report-power-groups`` were run on the same
build. ``.ci/run`` on a clean clone of ``56d00d2`` with an empty home
folder closed with 8 passed, 0 failed in 2,604 s.

The table below compares release 1.0.1 (run 10), the 1.1 candidate
(run 12) and release 1.1 (run 13). Power is at TT, in mW, from the
sign-off power run of each load and ``make report-power-groups``.

===============================  ===========  ===========  ===========
Figure                           1.0.1        Run 12       1.1
===============================  ===========  ===========  ===========
Cells                            149,822      142,749      142,930
Cell area um2                    25,049.0     24,683.9     24,680.6
Hold buffers                     8,670        2,236        2,438
LVT cells                        48,037       22,840       22,298
LVT share                        32.1%        16.0%        15.6%
SLVT share                       0%           0%           0%
Full load, sign-off figure       205.09       203.12       202.89
Idle, sign-off figure            29.168       29.158       29.175
Half rate, sign-off figure       129.60       128.42       128.28
Full load, clock network         57.58        57.55        57.56
Full load, SRAM clock taps       0.487        0.524        0.546
Full load, hold buffers          1.72         0.45         0.48
Full load, lane logic            33.71        32.75        32.41
Full load, top level             7.83         8.12         8.11
Full load, SRAMs (Liberty)       49.41        49.43        49.43
Idle, cells                      8.767        8.758        8.775
Leakage, idle                    2.285        2.254        2.254
Half rate, counted (7 SRAMs)     57.34%       57.32%       57.31%
Half rate, no SRAM figure        59.123%      59.117%      59.118%
Half rate, every SRAM            63.189%      63.223%      63.228%
Idle cells of full load          4.8%         4.9%         4.9%
Setup at SS                      +4.5 ps      +6.7 ps      +6.8 ps
Hold at FF                       +9.9 ps      +2.3 ps      +2.4 ps
IR drop                          2.04%        2.04%        2.04%
Sign-off                         PASS         FAIL         PASS
===============================  ===========  ===========  ===========

The clock network row counts the tree buffers, gates, SRAM taps and
repeaters, and flop clock pins. Against release 1.0.1, release 1.1 meets
the targets of cells, cell area, full-load power, hold buffers, SLVT share,
gated flops, IR drop and slack, and misses two by small amounts:

* Idle power is 0.007 mW higher (29.175 against 29.168 mW). Leakage at idle
  fell by 0.031 mW, but the SRAM clock taps take 0.059 mW more: the taps
  sized up in the tree stage (0.037 mW, run 12) and the five tap
  repeaters (0.022 mW). Both toggle at every edge in every load, since the
  SRAM clock gates stand behind them.
* The half-rate ratio with 1.2 mW for every SRAM is 0.04 points higher
  (63.228% against 63.189%), because the power taken out came mostly off
  the lane and its hold buffers at full load, which the half-rate load
  runs about half as often, and the taps add the same power to every load.
  The other two readings are no worse than in 1.0.1. The aim of 60% on
  that reading is missed by 3.2 points; the rows that hold it up are the
  SRAM figure of 20.4 mW in both loads, the idle floor of 8.8 mW, and the
  top-level select, which takes 8.1 mW at both loads (section 2.7).

6. Not checked
==============

* The hold-buffer classification of ``make report-hold-buffers`` was not
  run on the release layout; the count above is of the instances named
  ``hold*`` in the final DEF.
* The Vt recovery and the hold recovery were judged on the flow's exact
  extraction. Sign-off's own hold slack on the routed layout is the only
  check of the guard of 3 ps.
* Glitch power is left out of every power figure, as in 1.0.1.
