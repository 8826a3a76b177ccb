.. ===========================================================================
.. 06_whole_signoff.rst  make signoff from a clean checkout, layout of run 5
.. ===========================================================================

==============================================
Run 6: make signoff from a Clean Checkout
==============================================

1. What Was Run
===============

A fresh clone of commit ``ad48d1f``, with an empty home folder and its own
build folder, was taken through ``make signoff SIGNOFF_RECORD=1``. Make
rebuilt every stage from the committed files (synthesis 27 s, placement
45 s, tree 138 s, routing 110 s, ECO 35 s, fill 22 s, views 17 s) and wrote
a final DEF identical, byte for byte, to that of flow run 5. It then ran
``signoff run signoff/csu.toml -j 3 --record`` in both modes and the
project's own checks. Sign-off took 5,393 s and the own checks 2,254 s, of
which 2,227 s were the three power runs. The clone's ``runs/signoff.csv``
is committed as the record of this run.

The last lines of the sign-off report are quoted below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 4998 s
   PASS  mutants      3 of 3 items passed, 5375 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six checks without an item are not applicable to this block: nothing is
frozen, ASAP7 has no antenna rules, no rebuilt view, hardened level or
planted fault is listed, and ``record`` wrote its 27 figures in place of
comparing them.

2. Sign-off Figures
===================

The main figures of the run are listed below, against run 4 on the layout of
flow run 3c.

==============================  ==================  ==========================
Figure                          Run 4 (flow 3c)     Run 6 (flow 5)
==============================  ==================  ==========================
Verdict                         FAIL, 24 passed     PASS, 28 passed
Setup slack, SS, ``func``       -74.7 ps            +9.2 ps
Setup slack, TT and FF          +109.7, +122.1 ps   +96.3, +113.4 ps
Hold slack, worst corner        +3.7 ps (FF)        +10.0 ps (FF)
Clock latency at SS             385 ps              409 ps
Clock skew                      52 ps               36 ps
Port-register skew              12.8 ps             10.8 ps
Placed cells                    154,695             158,367
Utilisation                     72.9%               73.4%
Power at TT, workload           209.1 mW            209.0 mW
Static IR drop                  2.04%               2.04% (14.3 mV)
DRC, LVS, router markers        clean               clean
Mutants, all and control        27 of 30, 15 of 20  28 of 30, 15 of 20
Coverage, lines and branches    100%, 100%          100%, 100%
==============================  ==================  ==========================

Seven mutants survived the bench, two of the 30 and five of the 20 control
mutants. They, and the test that followed, are given in section 5.

3. Own Checks
=============

The project's own checks ran after sign-off on the same layout. Their results
are given in the table below.

===========================  ===============================================  ======
Check                        Result                                           Status
===========================  ===============================================  ======
Floorplan and scan targets   16 chains, outline, pins, keep-outs              pass
Utilisation                  63.5% synthesised, 70.0% placed, 73.4% routed    pass
Clocks                       ``clk`` 199 to 314 ps, ``clk_reg`` 149 to 186    pass
Vt mix                       RVT 68.7%, LVT 31.3%, SLVT 0%                    pass
Clock-gated flops            95.7% of 37,400                                  pass
Scan shift                   16 chains in 4,972 cycles, no wrong bit          pass
Four-state reset             ``tri_ready``, ``rec_valid``, ``reg_ack`` known  pass
Power ratios                 idle cells 4.6%, half rate 57.2%                 pass
IR drop                      2.04% VDD, 2.04% VSS                             pass
Hand-off views               949 pins, FF below SS, outline                   pass
===========================  ===============================================  ======

The power at the three loads, in mW at TT, is given below. The counted total
takes the 1.2 mW of each SRAM only where the SRAM is active in the load.

==========  =======  =======  ======  ==============  =======
Load        Total    Cells    SRAMs   Active SRAMs    Counted
==========  =======  =======  ======  ==============  =======
Workload    208.97   139.18   69.79   17 of 17        208.97
Idle        28.99    6.39     22.59   0 of 17         8.59
Half rate   131.50   81.10    50.40   7 of 17         119.50
==========  =======  =======  ======  ==============  =======

With the 1.2 mW counted for every SRAM, as the sign-off figure does, the
half-rate load is 62.9% of full load. The hand-off view check was not yet a
step of ``make signoff`` at ``ad48d1f``; it was run by hand on the clone's
``build/handoff`` and passed (worst clock to output 980.5 ps at SS and
508.3 ps at FF, on ``rec_data[75]``).

4. What Was Not Checked
=======================

* The SRAM views are typical only, so paths into the macros are estimates at
  SS and FF, and their power is the Liberty figure plus the 1.2 mW.
* Power activity comes from a run without cell delays, so glitch power is
  left out.
* Sign-off's equivalence check compared 909 of 116,060 points on 20,000
  random cycles rather than by proof. The project's own proof of the routed
  netlist against the RTL (``make check-equiv``) passed on this layout.

5. Surviving Mutants
====================

Both mutant bars were met, but each mutant below was missed by every bench
run and needs a better test. The locations are those of the report.

=========  ========  ====================================================
Mutant     Set       Change
=========  ========  ====================================================
17         all       ``csu_tri_buffer.sv:116``, bit 0 of ``stored``
                     inverted in ``stored >= 2`` (``more_than_one``)
27         all       ``csu_lane_pkg.sv:22``, ``~(middle & low)`` stuck at 1
                     in the Booth digit of the gap (``gap_digits_n``)
91         control   ``csu_tri_buffer.sv:77``, ``occupancy <= 64`` stuck
                     at 1 (``room_after_hold``)
95         control   ``csu_core_ctrl.sv:249``, ``cfg_apply`` stuck at 1 in
                     the idle-time update
97         control   ``csu_regs.sv:298``, ``copy`` stuck at 1
102        control   ``csu_lane.sv:72``, ``valid[26]`` stuck at 1 in
                     ``kept``
109        control   ``csu_lane.sv:72``, ``cull_now[27]`` stuck at 0 in
                     ``kept``
=========  ========  ====================================================

After run 6, one test was added to bench run ``flush_idle``: ``IDLE_TIME``
is changed from 1 to 0 while triangles stall in the pipeline behind record
back-pressure, the open batches of the triangles taken before the write must
close in the first empty cycle without a flush, and the records of the
triangle taken after it must wait for the flush. It catches mutant 95, whose
core takes the new idle time before the configuration is applied.
``signoff run signoff/csu.toml --only bench,mutants`` on that bench caught 28
of 30 and 16 of 20 mutants, with bench 15 of 15 items. The bench was not yet
run on the netlists (gatesim) with this test.

No test was found for the other six, for the reasons below. Each was worked
out from the RTL and the documents; mutant 27 was also simulated.

* 17: whether a 7-bit count is at least 2 does not depend on bit 0, so the
  mutant is equal to the design.
* 27: for the operand bits 111 the mutant gives a Booth digit of minus zero;
  the row loses one and the next row's free bit gains it, so the sum of the
  rows, and the product, are unchanged. 20 million random operand pairs
  through two copies of ``csu_fp_mul``, one with the mutated digits, gave no
  difference.
* 91: ``tri_ready`` is high only at an occupancy of 63 or less, so the
  occupancy never exceeds 64 and the compare is always true.
* 102 and 109: the mutants only give stage 27 and stage 28 carry registers
  extra clock edges, and every value read from them is loaded again at the
  same edge or read only while ``out_valid`` is high. They change power,
  never a port.
* 97: the counter copies follow the core's snapshot at every ``clk_reg``
  cycle instead of once a handshake, so reads are about two cycles fresher.
  The interface guide bounds a copy's age at 2 us and requires that it
  never decreases, which the mutant meets, so a test of exact cycles would
  test the RTL rather than the documents.

The same work found that a counter read in the first cycle after
``rst_reg_n`` returns the core's count, where the interface guide said that
such a read returns the default values. The guide and the specification now
say that a counter reads the latest copy from the core, which may already
have been refreshed. No bench run reads a counter in that cycle.
