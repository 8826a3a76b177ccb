.. ===========================================================================
.. 03_reset_hold.rst  Hold on the reset inputs in shift mode
.. ===========================================================================

================================
Run 03: Reset Inputs in Shift
================================

1. Cause
========

The shift mode times every port against its clock at 50% of 10 ns, the
reset inputs included. The flow repairs with the functional constraints,
where both resets carry a hold exception, so no repair saw the hold check
from ``rst_n`` and ``rst_reg_n`` to the first synchroniser stages. An
earlier sign-off run listed them at -2 to -8 ps in shift mode
(``signoff/pending``).

2. Fix
======

The flow now reads the functional constraints without the resets' hold
exception and gives both resets a minimum input delay of 0 against their
clocks' mean arrival, the reference that the shift mode uses. A first try
set the delay against the ideal clock edge instead, which asked for the
whole clock latency as hold margin: repair put 23 buffers in front of
``u_rst_sync.sync_stage1`` and broke its 680 ps bound by 81 ps.

.. code-block:: text

   rst_n -> u_rst_sync.sync_stage1$_DFF_P_/D   arrival 738.0  bound 656.6  slack -81.4   (first try)
   rst_n -> u_rst_sync.sync_stage1$_DFF_P_/D                               slack 476.2   (fix)

3. Results
==========

The RTL changed between runs 2e and 3a (the lane's multiply stages), so the
setup figures are not comparable. The table gives both.

======  ======  ======  ========  ========  ===  =======  =========
Run     WNS     TNS     Hold WNS  Overflow  DRC  Cells    Area um2
======  ======  ======  ========  ========  ===  =======  =========
2e      -63.8   -31177  6.7       0         0    152,589  25,234
3a      -70.5   -22517  9.3       0         0    155,113  25,682
======  ======  ======  ========  ========  ===  =======  =========

A sign-off run with ``--only slack,clocks`` was made on the routed layout of
the first try, not on run 3a. Its shift-mode hold list no longer held the
reset inputs, and it showed these misses:

* ``output_setup/func/SS`` at -136 ps on ``rec_valid``, with 490 of 534
  outputs late by 30 ps on average. ``rec_valid`` is forced low from the
  reset synchroniser, whose flop the tree clocks about 140 ps before the
  register that the port budget counts from, so hold repair lengthened the
  path by seven buffers. Moving that flop's clock toward the mean after the
  tree, or taking ``rec_valid`` from a register, would remove them.
* ``hold/func/FF`` and ``hold/shift/FF`` at -3 ps, from ``scan_in[11]`` to
  an SI pin. The flow's estimate left 10 ps there.
* ``setup/func/SS`` at -85 ps inside the lane's area stage.

The first try's 81 ps miss on the reset bound counts in the setup figure of
that run. The clocks check passed there (16 of 16 items, 1,643 s), clock
slew and port-register skew included. No sign-off run was made on run 3a.
