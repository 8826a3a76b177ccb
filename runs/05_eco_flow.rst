.. ===========================================================================
.. 05_eco_flow.rst  Flow run 5: extraction-rule estimates and the ECO stage
.. ===========================================================================

==================================================
Run 5: Wire Estimates and the Routed-Database ECO
==================================================

1. Cause
========

Flow run 3c (commit ``bb1fb75``) met setup at placement (+8.7 ps) and
missed it by 82.6 ps after detailed routing; whole sign-off run 4 read
-74.7 ps. The worst paths were read on the routed database with the layout
tool's failing-path report:

* ``near_q[1][7]`` into the first carry-save stage of the depth multiply
  ``g_depth[0]`` (-82.6 ps): 78 um apart, 153.7 ps of wire and 117.4 ps of
  buffers, 30.9 ps of clock skew against the path.
* the slope multiply's Booth digits ``y_digits_n[33]`` into the same stage
  (-58.3 ps): 169 um apart, 109.7 ps of wire.

The wire delay on these long nets was about 90 ps more than the estimates
of placement and the tree had priced, so repair there aimed at the wrong
paths. At global routing the estimate read -145 ps on another path, and the
setup repair at that stage was taken back because its hold buffers cost
slack (route log of run 3c).

2. Changes
==========

* Every stage's wire estimates follow the platform's extraction rules
  (``tools/estimate.tcl``, sourced by ``flow/lib.tcl``).
* A new stage ``eco`` repairs setup and hold on the extracted routed wires,
  legalises, routes only the touched nets and undoes a round that does not
  gain (``tools/eco.tcl``); ``final`` reads its database.

The netlist, floorplan, constraints and every other setting are those of
run 3c.

3. Results
==========

Flow run 5 was made by ``make all`` at six threads (commit ``52acaab``;
the row in ``runs/runs.csv`` names ``a6cfde4``, whose flow files are the
same). Slack in ps at SS for setup and at FF for hold, from each stage's
``figures.txt``:

===========  ========  =========  =========  ========  ========
Stage        Cells     Setup WNS  Setup TNS  Hold WNS  Util. %
===========  ========  =========  =========  ========  ========
place        136,758   +1.4       0          -6.3      70.0
cts          151,390   -13.0      -1,495     +0.9      72.4
route        155,252   -0.7       -0.7       +8.0      73.1
eco          158,367   +5.6       0          +11.3     73.4
final        158,367   +0.3       0          +2.2      73.4
===========  ========  =========  =========  ========  ========

Global routing left no overflow against the real track capacity, and
detailed routing and the ECO left no router marker. The ECO kept one round
(-0.8 to +1.1 ps), undid one for too little gain, and then moved the clocks
of 24 late registers (+5.6 ps). The stages took 23 s (synthesis), 43 s
(place), 140 s (cts), 114 s (route), 33 s (eco) and 23 s (final).

``signoff run signoff/csu.toml --only slack,electrical`` on this layout read
setup slack +9.2 ps and hold slack +10.0 ps; electrical passed 13 of 13
items. The slack check failed only on the stale pending row for setup, which
was then removed.

Hold repair added 12,265 buffers behind the tree and 2,221 at global
routing, so the routed cell count rose from 154,695 (run 3c) to 158,367.

4. Equivalence
==============

``make check-equiv`` proved the netlist of this layout's ECO stage equal to
the RTL in about a minute, with the job described in ``tools/README.rst``.
The same job on a copy of that netlist with one AND2 changed to an OR2
ended not equivalent (exit 1).
