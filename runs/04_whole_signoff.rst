.. ===========================================================================
.. 04_whole_signoff.rst  First whole sign-off run of the routed block
.. ===========================================================================

======================================
Run 4: First Whole Sign-off Run
======================================

1. What Was Run
===============

The layout of flow run 3c (commit ``bb1fb75``, one lane, 121,242 synthesised
and 154,695 placed cells) was taken through every stage to GDS and judged by
``signoff run signoff/csu.toml -j 3`` in both modes, ``func`` and ``shift``.
The run took about 75 minutes and stayed under 25 GB of memory. Its verdict was
SIGNOFF FAIL, with 24 checks passed and five failed.

2. Results
==========

The checks that failed, with their cause and what followed, are listed
below.

=============  ===============================================  ===================================================
Check          Report                                           Follow-up
=============  ===============================================  ===================================================
rtl            the RTL reader left seven memories unmapped      the lane's per-stage carries are packed arrays now
               (``$mem_v2``), one write clock per stage
structure      29 constant outputs (``rec_data[511:483]``)      listed under ``[[allow]]``, both by design
               and one unread input (``reg_wdata[31]``)
crossings      ``u_core_ctrl.cfg_want`` not listed              the synchroniser entry names it now
slack          setup at SS -74.7 ps, 102 of 77,406 endpoints;   setup stays in ``signoff/pending``; the stale row
               a stale pending row for shift-mode hold          is gone
record         no ``runs/signoff.csv`` yet                      listed in ``signoff/pending`` until a clean run
=============  ===============================================  ===================================================

The follow-ups above were made after the run and have not been judged by a
second whole run. The RTL change was checked with the lane test, the
testbench and a new read of the RTL with the sign-off's reader script, which
left no memory.

Every other check passed. The main figures are given in the table below.

==============================  ===========================
Figure                          Value
==============================  ===========================
Setup slack, SS, ``func``       -74.7 ps (TT +109.7, FF +122.1)
Hold slack, worst corner        +3.7 ps (FF)
Clock latency, SS               385 ps
Clock skew                      52 ps
Port-register skew              12.8 ps
Power at TT, workload           209.1 mW (macros 69.8 mW, clock 24.6 mW)
Static IR drop                  2.04% (14.3 mV)
DRC, LVS                        no violations; 80,510 stock markers
Router violations               0
Gate simulation                 22 of 22 runs
Mutants                         caught above both bars
==============================  ===========================

3. Setup Miss
=============

All 102 failing endpoints are inside the lane. The worst runs from the
lane's copy of the near distance into the first carry-save stage of a depth
multiply, and the others from the slope's Booth digits into the same stage.
The same layout had +8.7 ps at placement and -14.5 ps after the clock tree,
so the routed wires in the dense lane cost about 60 ps. The next step is to give
the depth multiplies' operands registers of their own at the consumer, as
was done for the other multiplies, and then an ECO on the routed database.

4. Own Checks on the Same Layout
================================

The project's own checks were run on the layout of run 3c after the whole
run. Their results are given in the table below.

===========================  =========================================  ======
Check                        Result                                     Status
===========================  =========================================  ======
Floorplan and scan targets   16 chains, outline, pins, keep-outs        pass
Utilisation                  63.5% at synthesis, 70.0% placed           pass
Vt mix                       RVT 70.4%, LVT 29.6%, SLVT 0%              pass
Clock-gated flops            95.7% of 37,400                            pass
Scan shift                   16 chains, 2,470 flops on the longest      pass
Four-state reset             no unknown control output                  pass
Idle power, cells            6.4 of 139.3 mW, 4.6% (at most 15%)        pass
Half-rate power, total       131.4 of 209.1 mW, 62.8% (at most 60%)     miss
===========================  =========================================  ======

Power was measured at TT on the routed layout with the activity of the
bench runs ``workload``, ``idle`` and ``halfrate`` over the windows that they
print. Each SRAM counts 1.2 mW in every load, which is 20.4 mW of fixed
power, or 9.8% of the full load. In the half-rate load the SRAMs still draw
50.6 mW, because every record of the single face is written to and read from
the same two caches. The half-rate ratio stays open in ``signoff/pending``.
