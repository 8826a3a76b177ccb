.. ===========================================================================
.. 08_whole_signoff.rst  Whole sign-off runs 8 and 9 on the layout of run 7f
.. ===========================================================================

==================================================
Runs 8 and 9: make signoff from Clean Checkouts
==================================================

1. Run 8: Commit 2ccce33
========================

A fresh clone of commit ``2ccce33``, with an empty home folder and its own
build folder, was taken through ``make signoff SIGNOFF_RECORD=1``. Make
rebuilt every stage from the committed files (synthesis 23 s, tree 122 s,
ECO 34 s) and wrote an ECO-stage DEF and a final DEF identical, byte for
byte, to those of flow run 7f (``runs/07_hold_buffers.rst``). Sign-off took
4,778 s at ``-j 3``. Its verdict:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1643 s
           fail setup/func/SS: -0.002614 ns (at least 0), scan_in[10] to u_core_ctrl.hold_idle_time[0]$_DFF_P_/SI; 1 of 77406 endpoints miss, by 0.002614 ns in all
   SIGNOFF FAIL csu (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the die-area goal among them (``goals``, 3 of 3
items), and so did the ten own checks of ``make signoff``. The clone stood
in a folder from which the locked limits could not be found, so ``lock``
was not applicable; run 9 was taken from a clone where they are found.

1.1 The setup miss
------------------

The one failing endpoint is the first flop of scan chain 10, whose SI pin
takes ``scan_in[10]`` from the west edge. Hold repair had turned the port's
input buffer into a delay cell (``HB1xp67``), which drives 9.9 fF of wire
with a 230 ps slew, followed by one ``HB2xp67``. Sign-off read the port
buffer at 121.3 ps and the path at -2.6 ps; the flow's extraction read
8.5 fF, 106.7 ps and +15.6 ps. The 18 ps between them is the widest
difference between the two extractions found on this layout, and lies on a
long net behind a weak cell, where the wire's capacitance decides the delay.

1.2 The thin hold margin
------------------------

Hold passed at +0.8 ps at FF, on the write-data inputs of face 1's first
plane-cache SRAM (``g_face[1].u_cache.u_ram_a``), and the next endpoints
of that macro read up to +3.5 ps. Its clock gate is one of the six whose
tap leads the register tree by less than the 60 ps of specification 8.3
(38 to 50 ps in the tree stage of run 7f). The ECO stage had kept its
5 ps of hold margin on these paths on the flow's extraction for timing;
the final stage's extraction after fill, like sign-off's, read them about
6 ps lower.

1.3 Edits
---------

Both were mended by named edits at the end of the ECO stage
(``tools/eco_edits.tcl``, commit ``6a1e456``), which the layout tool places
and routes on the routed database; each edit names the cell and master
that it expects and stops the stage on any other layout.

* ``scan_in[10]``: the port buffer ``input19205`` goes back from
  ``HB1xp67`` to ``BUFx2``. The flow then reads +104.3 ps of setup at SS
  and +6.7 ps of hold at FF on the path.
* SRAM taps: the taps of the six gates with short leads (faces 0 and 5,
  memory a; faces 1 and 2, memories a and b) go from ``BUFx4`` to
  ``BUFx12``, so that the gates are clocked earlier. Face 1's write data
  then read +18.2 ps of hold at FF in the flow.

The edits change no cell count (149,822 cells, 8,670 hold buffers) and
leave router markers at 0. ``signoff run signoff/csu.toml --only slack``
on the edited layout (its own output folder, 1,029 s) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1029 s
   figures: period_ns=0.68 setup_slack_ns=0.004541 hold_slack_ns=0.009917

2. Run 9: Commit c0ee5bb
========================

A fresh clone of commit ``c0ee5bb``, placed where the locked limits are
found, with an empty home folder and its own build folder, was taken
through ``make signoff SIGNOFF_RECORD=1``. Make rebuilt every stage; the
ECO stage applied the seven edits. Sign-off took 4,508 s at ``-j 3`` and
the own checks passed. The clone's ``runs/signoff.csv`` is committed as
the record of this run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 4157 s
   PASS  mutants      3 of 3 items passed, 4492 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Before and After
===================

Run 6 signed off the layout of flow run 5, before the hold-buffer work;
run 9 signs off the layout of commit ``c0ee5bb``. Power is at TT with the
sign-off figure's 1.2 mW for every SRAM; the counted half-rate total takes
it only for the 7 SRAMs active in that load.

===================================  ====================  ====================
Figure                               Run 6 (flow run 5)    Run 9 (c0ee5bb)
===================================  ====================  ====================
Verdict                              PASS, 28 passed       PASS, 28 passed
Hold buffers                         17,678                8,670
Routed cells                         158,367               149,822
Cell area                            26,037.5 um2          25,049.0 um2
Utilisation, routed                  73.4%                 71.9%
Setup slack at SS, ``func``          +9.2 ps               +4.5 ps
Hold slack at FF, both modes         +10.0 ps              +9.9 ps
Power, full load                     208.97 mW             205.09 mW
Power, idle                          28.99 mW              29.17 mW
Power, half rate                     131.50 mW             129.60 mW
Half-rate ratio, counted             57.2%                 57.3%
Idle cells of full-load cells        4.6%                  4.9%
Static IR drop, worst rail           2.04% (14.3 mV)       2.04% (14.3 mV)
Mutants, all and control             28 of 30, 15 of 20    28 of 30, 17 of 20
Port registers within                10.8 ps               10.1 ps (run 8)
===================================  ====================  ====================

Setup at SS lost 4.7 ps: the lane's worst paths read +4.5 ps, where run 6
had +9.2, since hold repair moved from global routing to the ECO stage,
whose setup repair stopped at +2.2 ps on the flow's extraction. Hold at FF
is unchanged in sign-off. The cell power at full load fell by 3.9 mW with
the 8,545 fewer cells; idle power rose by 0.2 mW.

4. Own Checks of Run 9
======================

=====================  ==================================================  ======
Check                  Result                                              Status
=====================  ==================================================  ======
Floorplan and scan     16 chains, outline, pins, keep-outs                 pass
Utilisation            63.5% synthesised, 70.0% placed, 71.9% routed       pass
Clocks                 ``clk`` 124.9 to 316.3 ps, ``clk_reg`` 149.3 to     pass
                       185.3 ps at SS
Vt mix                 RVT 67.9%, LVT 32.1%, SLVT 0%                       pass
Clock-gated flops      95.7% of 37,400                                     pass
Scan shift             16 chains in 4,972 cycles, no wrong bit             pass
Four-state reset       ``tri_ready``, ``rec_valid``, ``reg_ack`` known     pass
Power ratios           idle cells 4.9%, half rate 57.3%                    pass
IR drop                2.04% VDD, 2.04% VSS                                pass
Hand-off views         949 pins, arcs within the port budgets              pass
=====================  ==================================================  ======

5. What Was Not Checked
=======================

* The SRAM views are typical only, so paths into the macros are estimates at
  SS and FF, and their power is the Liberty figure plus the 1.2 mW.
* Power activity comes from a run without cell delays, so glitch power is
  left out.
* Sign-off's equivalence check compared 909 of 116,060 points on 20,000
  random cycles rather than by proof. The project's own proof of the routed
  netlist against the RTL (``make check-equiv``) passed on this layout.
* Mutants 17, 27, 91, 102 and 109 survived (section 5 of
  ``runs/06_whole_signoff.rst``); mutant 97 is now caught.
