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
