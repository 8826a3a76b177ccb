.. ===========================================================================
.. 11_landing_select.rst  Landing-record select, release 1.2
.. ===========================================================================

==========================================
Runs 14 and 15: Landing-Record Select
==========================================

1. Where power does not follow the work in release 1.1
=======================================================

Release 1.1's power table (``runs/10_power_area_recovery.rst``, section 5)
has one large row whose power hardly changes between the full load and the
half-rate load: the top level, 8.107 mW at full load and 8.086 mW at half
rate, while records fall from 0.973 to 0.432 a cycle. ``make
report-power-nets`` was run on the routed layout of release 1.1 (run 13),
with the parasitics, port loads and activity of run 13's own sign-off power
runs. It reports each cell of the chosen rows with the net that it drives.

The row holds 4,096 cells. Apart from 436 output buffers of ``rec_data``
(0.389 mW), they are 3,660 cells on 483 nets from the lane's record
registers to the six plane caches, with 48.5 pF in all and a pin-box
length of about 130 um a net. At the root of each bit is a top-level gate
whose inputs are one record register of the lane and the lane's
``out_valid`` register. Synthesis took the valid term out of the six faces'
selects (``lane_valid`` and the face compare in 1.1's ``rtl/csu.sv``) and
put it on the shared bus, so the whole bus fell to zero in every cycle
without a record and rose again with the next one. The lane's own record
registers toggle 0.455 times a cycle at full load and 0.232 at half rate,
but the gated bus toggled about 0.49 times a cycle at both.

The table below lists the 20 cells of the row with the most power at full
load. Each drives a net of the gated record bus; the toggles are output
transitions per ``clk`` cycle.

===============  =======================  ====  =====  ============  ============  ===========
Cell             Record bit at the root   fF    um     Toggles full  Toggles half  uW full
===============  =======================  ====  =====  ============  ============  ===========
rebuffer23850    ``front[156]``           49.5  140.9  0.483         0.481         9.77
rebuffer33843    ``box[45]``              47.0  127.6  0.494         0.500         9.43
rebuffer25373    ``front[189]``           47.9  127.7  0.469         0.471         9.31
rebuffer25052    ``w0[28][6]``            49.0  137.9  0.478         0.490         9.29
rebuffer58767    ``box[0]``               46.5  126.0  0.474         0.457         9.21
load_slew22489   ``w0[28][7]``            45.4  147.6  0.498         0.505         9.19
rebuffer29269    ``slope[28][0][9]``      47.0  127.1  0.481         0.490         9.16
rebuffer17467    ``slope[28][1][6]``      48.2  174.1  0.506         0.514         9.12
rebuffer29291    depth 0 bit 10           44.8  139.2  0.485         0.500         9.04
rebuffer23858    (a buffered root)        45.5  127.7  0.485         0.466         8.97
rebuffer58814    ``front[29]``            42.3  133.5  0.502         0.446         8.95
rebuffer58771    ``slope[28][0][13]``     43.4  121.2  0.504         0.452         8.95
rebuffer6740     ``slope[28][0][3]``      43.3  130.8  0.503         0.490         8.93
rebuffer58894    ``front[145]``           42.1  122.6  0.505         0.470         8.93
_7386_           ``slope[28][1][3]``      44.0  138.2  0.490         0.500         8.88
rebuffer18916    ``box[46]``              47.4  140.9  0.494         0.500         8.82
rebuffer6631     ``w0[28][8]``            44.4  138.9  0.508         0.512         8.71
load_slew22531   ``w0[28][10]``           43.4  149.7  0.475         0.485         8.69
rebuffer25331    ``front[23]``            39.6  147.1  0.522         0.479         8.62
rebuffer29382    ``front[58]``            39.5  126.9  0.494         0.504         8.57
===============  =======================  ====  =====  ============  ============  ===========

Every one of these nets reaches three to six faces. At full load a record
leaves the lane in 97% of the cycles, so the valid term rarely falls and
the bus toggles about as often as the record registers. At half rate the
records come in 43% of the cycles, and each one takes the bus from zero to
the record and back, which is twice the toggles of a change from one
record to the next. The half-rate load also sends every record to face 2
(``g_face[2]`` is the only landing register with a clock there), so its
cycles without a record are the whole cause.

Two other rows take power where their units do little:

* Register port and core control: 0.052 mW at full load and 0.124 mW at
  half rate. Its largest nets are the triangle count's clock-gate enable
  and the ``tri_accepted`` fan-out, which toggle 0.40 times a cycle at full
  load and 1.00 at half rate, because triangles then arrive in alternate
  cycles and the enable follows each one. The counter counts exactly the
  accepted triangles in both loads. The row is 0.1% of the half-rate load,
  so it was left as it is.
* SRAM clock taps: 0.546 mW at every load, idle included. The 22 taps and
  five repeaters stand above the SRAMs' clock gates and toggle at every
  edge, with nets of 12 to 31 fF (37 to 135 um). Section 3.2 gives what
  was judged for them.

2. The change
=============

The select of each face no longer contains the lane's valid bit. A face's
select is on in a cycle in which the lane's record is for it, and in other
cycles while the lane sends no record and the face of the last record that
it sent is this face. That face is kept in three flops per lane
(``g_record_face[*].lane_record_face``) behind a clock gate enabled by
``lane_valid``. ``land_valid`` and ``land_cull`` are unchanged, and each
landing register still loads through its clock gate only with a record for
its face. Specification sections 3.5 and 3.6 state what the record bus, the
select and the landing registers hold in a cycle without a record.

The lane's record registers already load only with a kept result (the
carry gates of stage L - 1), except the face number and the clip bit, which
follow every setup because a cull needs its face. These four bits were left
as they are.

Synthesis of the changed RTL (flow run 14a) gives 121,436 cells against
121,242 for 1.1 (+194): the three flops and their gate, and a two-way
select per face in place of the AND terms.

2.1 Verification of the changed RTL
-----------------------------------

The locked bench, its model and its test cases are unchanged. The figures
below are from the sign-off command's function checks on commit
``e2008e3`` and from the project's own targets.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Bench, 16 runs                         16 of 16 pass, record rate 97.35% (1.1: 97.35%)
Coverage                               100% of 982 lines, 100% of 353 branches
Mutants, all                           27 of 30 caught (1.1: 28 of 30), bar 26
Mutants, control                       17 of 20 caught (1.1: 17 of 20), bar 14
Reset from random state                12 runs under 8 seeds pass, case check fails as it should
=====================================  ==============================================

The new survivor is mutant 19, bit 0 of ``lane_record_face`` stuck at 1 in
the compare of face 1's select. It makes face 1 keep the lane's record on
its inputs while the last record went to face 0 as well. Face 1's landing
register does not load in those cycles, so nothing reaches a port and only
power changes. The sign-off command's proof could not settle it within its
time, so it stays a survivor, like mutants 102 and 109 in the lane's carry
gates. The bench is locked for this release, and no port-level test can
see the mutant.

Every mutant of the new logic falls in one of two groups:

* Mutants of the select in a cycle with a record for the face (the
  ``land_valid`` arm, ``land_hit`` and ``lane_valid`` in it) change the
  record that lands, and the bench's record compare sees them.
* Mutants of the held arm (``~lane_valid``, the compare with
  ``lane_record_face``) and of the record-face clock gate's enable change
  only what a face's inputs show in cycles in which its landing register
  does not load. They change power only.

3. Layout
=========

Outline, pins, macro placement, power grid, constraints, derates,
uncertainties and margins are those of release 1.1. Flow run 14a built the
changed RTL from synthesis to the ECO stage in about 15 minutes. The table
below compares its stages with release 1.1 (flow run 13a); slack is the
flow's own, in ps.

=================  ===================  ===================
Stage              1.1 (run 13a)        1.2 (run 14a)
=================  ===================  ===================
Synthesis cells    121,242              121,436
Placement          setup +1.4           setup -6.7
Tree stage         setup +1.9, hold     setup -10.1, hold
                   +5.1                 +5.2
Global route       setup -0.7           setup -3.9
ECO stage          setup +4.2, hold     setup +1.6, hold
                   +5.1                 +0.3 (final report)
Cells              142,930              141,956
Cell area um2      24,680.6             24,533.3
=================  ===================  ===================

Sign-off's slack and electrical checks on run 14a's ECO layout passed
electrical and missed slack at two ends:

.. code-block:: text

   fail setup/func/SS: -0.000917 ns, g_lane[0].u_lane.g_slope[0].u_slope.y[23]$_DFF_P_/QN
        to g_lane[0].u_lane.g_depth[0].u_depth.exp_0[8]$_DFF_P_/D
   fail hold/func/FF: -0.00165 ns, tri_data[227] to u_tri_buffer.in_data[227]$_DFF_P_/D

The setup end is launched behind lane stage 25's setup gate, which the tree
clocks about 80 ps after stage 26's gate at SS, and the register skew check
(section 3.1) lists the same pair. The hold end is a triangle input: the ECO
stage reads the ports' reference register when it loads the constraints,
before any extraction, and that register arrives about 5 ps later than the
extracted mean, so the ECO stage saw 5 ps more hold on the ``tri_data``
paths than its own final report (+0.3 ps) and sign-off did.

Both ends were mended by named edits in the ECO stage
(``tools/eco_edits.tcl``): the delay cell on ``tri_data[227]`` from HB3 to
HB4, and the two inverters behind ``y[23]`` from RVT to LVT. With the edits
the flow reads setup +0.1 ps and hold +3.9 ps, and sign-off's slack and
electrical checks pass with setup +0.8 ps at SS and hold +0.85 ps at FF.

Flow run 14b read the constraints after extraction instead. Its ECO stage
and final report then agreed on hold (+5.1 ps), but its setup repair ended
1.4 ps short, so the change was not taken. A correct reference at the start
of the ECO stage remains the better cure for the hold end.

3.1 Register skew
-----------------

``make check-clocks`` fails on run 14a: 202 of 32,234 register paths have
a launch clock more than 20 ps later than the capture clock at SS, worst
+25.4 ps, against 17.6 ps on release 1.1. With the named edits, in sign-off run 14,
the count is 207 and the worst +25.8 ps. The pairs are, by count:

=========================================================  =====  =========
Launch to capture                                          Paths  Worst ps
=========================================================  =====  =========
Lane ``face_q`` (last stage) to the landing registers      156    21.5
Lane ``near_q`` to the depth product's first stage         29     25.4
Cache ``credit_q`` to the triangle buffer and dispatcher   5      24.8
Reset synchroniser to the triangle buffer's write pointer  5      20.8
Lane ``slope`` and ``clip_q`` to the landing registers     3      23.0
Slope unit to the lane's slope carries                     2      25.0
Classifier stages                                          2      23.1
=========================================================  =====  =========

The tree builder reports a skew of 22.4 ps on run 14a's placement, against
17.6 ps on 1.1's, and reserves about 49 ps for routing. A skew limit of
20 ps for the tree builder, a tree without skew spent on purpose, and a
repair of the built tree bounded at 20 ps each gave the same tree (flow
runs 14b and 14c), and a repair of the routed tree on extracted wires kept
none of its rounds, since the SRAM taps' lead of 173 ps dominates the
tool's measure of the clock's skew. The step is listed in
``signoff/pending`` under ``clocks``. Sign-off's setup and hold checks
pass on these paths.

3.2 SRAM clock gates at the taps
--------------------------------

A separate flow run on release 1.1's placement (flow run 14t) moved each
SRAM clock gate beside its tap, so that the tap wire and its repeaters
carry the gated clock. The gate became ICGx5 LVT, stepping to ICGx8DC where
the macro pin led by less than 60 ps. The table below gives what was
measured. Idle and half rate are from sign-off power runs on that layout,
and full load applies 1.1's full-load activity to it.

==============================================  ============  ============
Figure                                          1.1           Run 14t
==============================================  ============  ============
Taps, repeaters and SRAM gates, idle mW         0.581         0.168
Taps, repeaters and SRAM gates, half rate mW    0.760         0.425
Taps, repeaters and SRAM gates, full load mW    0.873         0.581 (est.)
Idle, sign-off figure mW                        29.175        28.760
Setup at SS, sign-off                           +6.8 ps       +2.8 ps
Hold at FF, sign-off                            +2.4 ps       +2.5 ps
Lead at the macro clock pins, FF                32.9-85.8 ps  22.8-77.4 ps
Lead at the macro pins of faces 1 and 2, FF     32.9-42.3 ps  22.8-25.8 ps
Worst clock slew at an SRAM pin, SS             about 35 ps   149 ps
==============================================  ============  ============

The slew stays far under run 12's 0.350 ns and the 0.32 ns limit. The lead
does not hold: specification 8.3 asks each SRAM clock gate to lead the
registers by 60 ps at FF, and with the gate at the tap the lead that
protects the macro inputs is the one at the macro pin, which falls by
about 10 ps, to 23 ps for faces 1 and 2. Hold at those macro inputs stayed
positive (+9.6 ps on the flow's extraction against +20.5 ps in 1.1), but
``make check-clocks`` measures the lead at the gate's clock pin and would
need to move to the macro pin with a bar derived anew. Three SRAM enables
closed only in the routed ECO stage. The change was therefore not taken
into 1.2; the idle saving of 0.415 mW it showed is the largest left.

4. Sign-off Run 14: Release 1.2
===============================

Commit ``198d607`` holds the changed RTL, the named ECO edits and the
``clocks`` row of ``signoff/pending``. A clean clone of it, with the locked
limits found, an empty home folder and an empty build folder, went through
``make signoff SIGNOFF_RECORD=1`` (run 14). The flow rebuilt the ECO
layout of flow run 14a with its edits byte for byte. Sign-off took 5,657 s at ``-j 3`` and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1847 s
   PASS  gatesim      24 of 24 items passed, 3874 s
   PASS  mutants      3 of 3 items passed, 5637 s
   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Ten own checks passed, and ``check-clocks`` failed on 207 paths, worst
+25.8 ps (section 3.1), and stands open in ``signoff/pending``. The
routed database's sha256 begins ``351f8d8a2f91f450``. ``.ci/run`` on a
clean clone of ``198d607`` with an empty home folder closed with 8 passed,
0 failed in about 53 minutes.

The table below gives power at TT in mW by row at each load, from the
sign-off power runs and ``make report-power-groups`` on run 14's build,
against release 1.1 (run 13). Since the record bus is now driven by the
lane's registers without a top-level gate in between, its repair buffers
are counted with the lane (section 1 of ``runs/10_power_area_recovery.rst``
counts such cells with the unit that drives them), so the lane and top
level rows are also given together.

===============================  ========  ========  ========  ========  ========  ========
Row                              1.1 full  1.2 full  1.1 idle  1.2 idle  1.1 half  1.2 half
===============================  ========  ========  ========  ========  ========  ========
Clock tree buffers               19.316    18.526    3.014     3.264     11.395    11.125
Clock gates                      1.387     1.519     0.138     0.138     0.927     0.995
SRAM clock taps                  0.546     0.435     0.546     0.435     0.546     0.435
Flop clock pins                  36.306    36.291    2.833     2.831     20.012    20.003
Hold buffers                     0.479     0.224     0.000     0.000     0.272     0.132
Flops, less clock pins           25.451    25.226    0.015     0.014     14.194    14.016
Triangle buffer control          0.631     0.695     0.000     0.000     0.476     0.485
Classifiers                      1.983     2.236     0.002     0.002     1.238     1.413
Dispatcher                       0.124     0.178     0.000     0.000     0.061     0.127
Lane                             32.412    36.445    0.028     0.028     17.341    18.951
Plane caches                     2.895     2.953     0.001     0.002     1.662     1.513
Emitter                          3.204     3.286     0.004     0.004     1.419     1.479
Core control                     0.052     0.044     0.001     0.001     0.124     0.085
Top level                        8.107     3.116     0.002     0.000     8.086     1.587
Lane and top level together      40.519    39.561    0.030     0.028     25.427    20.538
Port inputs                      0.164     0.179     0.001     0.001     0.111     0.116
Triangle buffer SRAMs            31.121    30.800    0.644     0.644     20.957    20.746
Plane-cache SRAMs                18.307    18.314    1.547     1.547     9.061     9.146
Total, Liberty                   182.481   180.510   8.775     8.912     107.879   102.352
Internal                         124.106   123.494   4.413     4.541     71.622    70.603
Switching                        56.139    54.783    2.108     2.120     34.019    29.513
Leakage                          2.236     2.234     2.254     2.252     2.237     2.236
Sign-off figure                  202.89    200.92    29.175    29.31     128.28    122.75
===============================  ========  ========  ========  ========  ========  ========

The record bus now toggles 0.47 to 0.52 times a cycle at full load and
0.22 to 0.27 at half rate, as the lane's record registers do, and the
half-rate load is 5.53 mW lower, 4.89 mW of it in the lane and top level
together. At full load the saving is 0.96 mW there. Switching power at half
rate fell from 34.02 to 29.51 mW.

The next table gives the other figures of the two releases.

===============================  ===============  ===============
Figure                           1.1 (run 13)     1.2 (run 14)
===============================  ===============  ===============
Cells                            142,930          141,956
Cell area um2                    24,680.6         24,533.3
Hold buffers (``hold*``)         2,438            1,132
LVT share                        15.6%            15.5%
SLVT share                       0%               0%
Half rate, counted (7 SRAMs)     57.31%           55.12%
Half rate, no SRAM figure        59.118%          56.701%
Half rate, every SRAM            63.228%          61.097%
Idle cells of full load          4.9%             5.1%
Leakage, idle                    2.254 mW         2.252 mW
Setup at SS                      +6.8 ps          +0.8 ps
Hold at FF                       +2.4 ps          +0.85 ps
IR drop                          2.04%            2.02%
Clock skew at SS, worst          +17.6 ps         +25.8 ps
Sign-off                         PASS             PASS
===============================  ===============  ===============

The change itself adds 194 cells at synthesis (three flops, their gate and
the two-way select of each face), and the routed block has 974 fewer cells
than 1.1's, 147.3 um2 less cell area, because repair took a different
course on the new placement.

``make report-hold-buffers`` on the release layout counts 1,132 instances
named ``hold*``: 482 HB1, 258 HB2, 334 HB3, 57 HB4 and one BUFx2. 1,005
protect flop data inputs, 119 scan inputs, five both and three logic, and
one chain starts at an input port (``tri_data[227]``, the named edit).
Without them 461 ends would miss hold at FF and 374 at SS in ``func``.

Sign-off's worst hold slack at FF by kind of endpoint (``make
report-hold-split`` on run 14's timing tables) is given below, in ps.

=====================  ========  ========  =====================================================
Endpoint               FF        SS        Worst end at FF
=====================  ========  ========  =====================================================
SRAM input pins        +23.52    +106.31   ``g_face[2].u_cache.u_ram_b.u_macro/wd_in[44]``
Flop data pins (D)     +0.85     +6.35     ``g_lane[0].u_lane.raw_0[4]``
Flop scan pins (SI)    +1.32     +16.05    ``g_lane[0].u_lane.raw_0[112]``
Clock-gate enables     +45.39    +112.64   ``g_lane[0].u_lane.g_gate[4].u_gate_ctrl.u_icg/ENA``
Output ports           +47.18    +106.68   ``rec_data[467]``
=====================  ========  ========  =====================================================

The ``shift`` mode gives the same figures.

The SRAM views are typical only, with twice the cells' derate
(specification 8.3 and ``doc/integration.rst``, section 9). The worst SRAM
input keeps 23.5 ps above its 50 ps hold time and the 8 ps
uncertainty at FF, so the estimate of the macro's hold time can be that
far short before an input fails. The flop ends nearest zero are not SRAM
inputs and are timed on the kit's own FF views.

5. Not checked
==============

* The register skew check fails (section 3.1) and stands in
  ``signoff/pending``.
* The equivalence of 1.2's RTL with 1.1's was not decided
  (``make check-equiv-rtl``); the routed netlist is proved equal to 1.2's
  RTL by ``make check-equiv``.
* Mutant 19 and the held arm of the select are seen by no test (section
  2.1).
* The SRAM gates at the taps (section 3.2) were judged on 1.1's placement
  only, without a whole sign-off, and the full-load figure there is an
  estimate.
* Glitch power is left out of every power figure, as in 1.1.
