.. ===========================================================================
.. 09_clock_pin_views.rst  Clock drivers in the hand-off views, bench run
..                         reg_reset, and whole sign-off run 10
.. ===========================================================================

=========================================================================
Clock Drivers in the Hand-off Views, Bench Run reg_reset, Sign-off Run 10
=========================================================================

1. The Question
===============

The constraints of both modes put the specification's port driver,
``BUFx4_ASAP7_75t_R``, on every input, and ``[all_inputs]`` holds the clock
ports ``clk`` and ``clk_reg`` too. Sign-off times the block so, and its port
delays count from a reference register whose arrival then includes that
driver's delay. The views stage wrote the Liberty views and the clock
arrivals of the integration datasheet with the same constraints. Two things
were measured on the routed layout of sign-off run 9 (database sha256
``af99e93fca972b82``), a corner a session:

* whether the Liberty views' arcs carry the clock driver's delay, and
* how much of the measured insertion delay is the driver's own delay into
  the clock pin's load, which a top-level timer counts in its own arrival
  at the block's pin.

2. What Was Measured
====================

2.1 Liberty arcs
----------------

The views stage was run at SS and FF with a scratch copy of ``func``'s
constraints in which the driving cell reaches every input but the two clock
ports. Both Liberty views came out the same, byte for byte, as those of the
unchanged constraints. The arcs are tables over the slew at the clock pin
and do not include the driver's delay, so the views needed no change.

2.2 Clock arrivals
------------------

A driving cell on the clock port adds its delay into the pin's load to every
arrival behind the pin. To see it apart from the slew that it gives, the
arrivals were measured a second time with the clock ports' driving cell
replaced by an input transition equal to the slew it gave (17.96 to
19.98 ps on ``clk`` and 32.95 to 39.50 ps on ``clk_reg`` at SS). Within one
session, neither ``set_input_transition`` nor ``set_drive 0`` after the
constraints' driving cell changed the arrivals, so the second measurement
takes a session of its own, with the driving cell kept off the clock ports
while the constraints are read. Mean arrivals at the registers, in ps:

===========  ======  ===========  ========  ======
Clock        Corner  With driver  From pin  Driver
===========  ======  ===========  ========  ======
``clk``      SS      412.65       407.94    4.71
``clk``      TT      311.31       308.20    3.11
``clk``      FF      253.86       251.42    2.44
``clk_reg``  SS      205.90       192.72    13.18
``clk_reg``  TT      150.33       142.73    7.60
``clk_reg``  FF      119.32       114.01    5.31
===========  ======  ===========  ========  ======

With the slew set to 0 instead, ``clk`` read 402.37 ps and ``clk_reg``
182.44 ps at SS, so the pin's slew is worth about 5 and 10 ps of the
insertion delay as well and is kept.

3. The Change
=============

* ``flow/views.tcl`` runs in two passes a corner, each a session of its own
  (``VIEW_PASS``). The driver pass writes the views and the arrivals with
  the driver, as before, which the hand-off SDCs use, so that they time the
  block as sign-off does. The pin pass reads the constraints with the
  driving cell kept off ``clk`` and ``clk_reg``, puts the driver pass's
  slews on those pins, checks that the slews match, and appends the
  arrivals from the pin (``pin_arrival`` lines). It stops when the
  constraints drive other than exactly the two clock ports.
* ``make check-views`` compares the arcs with the budgets counted from the
  arrival from the pin, and fails on a ports file without it (new bad case
  ``views_no_pin_arrival`` in ``tests/cases/checks/views``; ``make
  check-cases``: 30 passed).
* ``make handoff-figures`` gives the arrival from the pin as the insertion
  delay, with the driver's delay and the sign-off reference beside it, and
  ``doc/integration.rst`` (section 5) takes them.

4. Effect on the Datasheet Margins
==================================

The margins that the views' arcs leave against the port budgets (``make
check-views``, ps), before (arrivals with the driver, commit ``cbdecde``)
and after (from the pin, commit ``ba101dd``), on the same layout and views:

==========  ======  =================  ===============  =================  ===============
Ports       Corner  Input setup        Input hold       Output setup       Output hold
==========  ======  =================  ===============  =================  ===============
``tri_*``   SS      +36.6 / +41.4      +82.7 / +77.9    +104.9 / +100.2    +138.5 / +143.2
``tri_*``   FF      +203.9 / +206.3    +38.0 / +35.5    +242.0 / +239.6    +61.6 / +64.0
``rec_*``   SS      +46.3 / +51.0      +82.3 / +77.6    +56.2 / +51.5      +94.7 / +99.4
``rec_*``   FF      +173.0 / +175.4    +47.4 / +45.0    +207.6 / +205.2    +38.6 / +41.1
``reg_*``   SS      +4756.3 / +4769.5  +62.6 / +49.4    +4597.0 / +4583.8  +107.7 / +120.9
``reg_*``   FF      +4879.3 / +4884.6  +23.8 / +18.5    +4800.7 / +4795.3  +47.5 / +52.8
``scan_*``  SS      +49.0 / +53.7      +59.4 / +46.2    +57.0 / +52.3      +109.7 / +114.4
``scan_*``  FF      +190.9 / +193.4    +29.1 / +24.7    +176.7 / +174.3    +45.9 / +48.4
==========  ======  =================  ===============  =================  ===============

Every margin moves by the driver's delay of its clock, input hold and output
setup down, input setup and output hold up. The smallest, input hold on
``reg_*`` at FF, falls from +23.8 to +18.5 ps; all stay positive. Sign-off's
own port slacks do not change, since there the driver delays the reference
and the other registers alike.

5. Bench Run reg_reset
======================

Two reset mutations of ``rtl/csu_regs.sv`` were caught by no bench run:
the reset of ``ctrl_flush`` removed, and the reset of ``count_copy``
removed. The mutation runs start from zero, so a removed reset shows only
where the register holds another value when a reset comes. The new run
``reg_reset`` (commit ``cb400d1``) checks two such cases from the interface
guide (sections 5.3 and 6) and the specification (section 7.3):

* With ``rec_ready`` held low the pipeline never empties, so a flush
  written to CTRL waits and CTRL reads 0x3. A register reset then restores
  the default: CTRL must read 0x1 in the first cycle after it and after.
* After traffic of case ``mixed``, with every counter non-zero, both resets
  are applied and the core is held in reset for 500 ns while the register
  domain leaves it after 30 ns. Every counter copy must read 0, since no
  snapshot of the core can bring a count back while it is in reset.

On the RTL the run passes in 0.15 s, on the bench's stand-in model too, and
under the 8 seeds of ``make check-random-start``. With the ``ctrl_flush``
reset removed it fails with CTRL reading 0x3 in both reads; with the
``count_copy`` reset removed it fails on all five counters (TRI_COUNT reads
0x1f4, 500, where 0 is expected). ``flush_idle``, ``regs`` and ``resets``
pass on both mutants.

A register reset alone cannot show the ``count_copy`` mutation at the ports:
a reset of the legal length lasts long enough that the core's next counter
request is pending when the register domain leaves reset, so the copies are
refreshed at the first edge, before any read (40 register resets in traffic,
each with another length and clock phase, gave the same first TRI_COUNT read
on the RTL and the mutant, in a scratch probe not kept). This is allowed by
the interface guide (section 6: a counter read in the first cycle after
``rst_reg_n`` may already hold the core's count), and only the run with the
core held in reset tells the two apart.

6. Whole Sign-off Run 10
========================

A fresh clone of commit ``cb400d1`` (the views change of ``ba101dd`` and
the bench run ``reg_reset``), placed where the locked limits are found,
with an empty home folder and its own build folder, was taken through
``make signoff SIGNOFF_RECORD=1``. Make rebuilt every stage. The routed
database and the final DEF are the same, byte for byte, as those of run 9
(sha256 of the database beginning ``af99e93fca972b82``), and so are the
clock arrivals with the driver. Sign-off took 5,686 s at ``-j 3`` (run 9:
4,508 s), and the eleven own checks passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1403 s
   PASS  slack        36 of 36 items passed, 1402 s
   PASS  gatesim      24 of 24 items passed, 3476 s
   PASS  drc          3 of 3 items passed, 5368 s
   PASS  mutants      3 of 3 items passed, 5669 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench and gate-level items grew by one and two against run 9, the run
``reg_reset`` on the RTL and on both netlists. The recorded figures
(``runs/signoff.csv``) equal those of run 9 line for line: setup
+4.541 ps and hold +9.917 ps, 205.091 mW, 25,049 um2 of cells. Mutants
stay at 28 of 30 and 17 of 20 control, with the same survivors 17, 27, 91,
102 and 109: the two reset mutations that ``reg_reset`` catches are not
among sign-off's mutants. The own checks gave the figures of run 9: idle
cells 4.9%, half rate 57.3% (63.2% with 1.2 mW for every SRAM), SLVT 0%,
16 chains in 4,972 cycles, and the view check passed with the arrivals
from the pin.
