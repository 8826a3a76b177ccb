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
found, with an empty home folder and its own build folder, is taken
through ``make signoff SIGNOFF_RECORD=1``. Its result is given in the
README once it has ended; until then this layout is signed off by no
whole run.
