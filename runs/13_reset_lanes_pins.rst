.. ===========================================================================
.. 13_reset_lanes_pins.rst  Three faults of release 1.3 mended, release 1.4
.. ===========================================================================

==============================================
Run 16: Handshake, Queue Depth and Pin Order
==============================================

1. Faults and fixes
===================

Release 1.4 mends three faults of release 1.3 (review rows D1 to D3). The
RTL and the flow are changed once, and the layout is built by the patch
flow of release 1.3 on release 1.2's routed database, as before.

**D1, flush applied twice after a core reset.** The core raises
``cfg_want`` in its first cycle out of reset and ignores a configuration
request that was already up when it left reset. The register domain read a
rise of the synchronised ``cfg_want`` seen while it waited for an
acknowledge as "the core ignored this request", withdrew the request and
sent it again. ``cfg_want`` and ``cfg_ack`` cross by separate
synchronisers, so the rise could arrive first although the core had taken
the request, and a flush was applied a second time, behind the triangles
taken after the reset. The core now answers a stale request with a level of
its own, ``cfg_stale``, and only that answer makes the register domain
withdraw a request (specification 7.2). ``cfg_want`` only starts a snapshot
while the register domain is idle. The register ``u_regs.want_seen`` is
gone, and ``u_core_ctrl.cfg_stale`` and its two synchroniser stages are new.

**D2, record rate below 95% with three lanes.** With more than one lane, a
face whose batch is being read takes records from several lanes and
refuses the emitter's read whenever a record arrives while its landing
register is full. The emitter's queues of 8 did not cover the refused
reads. The queues now hold 12 records with two lanes and 14 with three.
With one lane they keep 8, and the synthesised netlist of the block, which
has one lane, is byte for byte the one before the change (sha256 begins
``cbeadfdeb6576b59``).

**D3, interleaved south-edge pins.** ``flow/pins.tcl`` spread the record
row from the west edge of the cache block, 101.52 um, while the triangle
row runs to the end of the triangle-buffer row, 118.95 um, so 66 pins
alternated between 105.3 and 116.9 um. The record row now starts 2.16 um
(``PIN_GROUP_GAP``) or more east of the triangle row, in the flow and in
the patch, which places it again on the start by the same rule
(``flow/eco_pins.tcl``) and routes the 514 record nets to the new pins. The
floorplan check holds the south edge to the order of interface section 8,
with the two groups at least 2.16 um apart.

2. Tests
========

Each test was run on the release 1.3 RTL or layout and on the mend.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Release 1.3
     - Release 1.4
   * - Bench ``reset_flush`` (run ``resets``), flush written in a core
       reset, released 0 to 35 ns after ``reg_ack``
     - 16 of 20 offsets miss (all 20 records leave, 72 to 91 ns after the
       release)
     - 0 of 20
   * - Same, core reset 5 to 40 ns after the ``NEAR`` snapshot is applied
     - 77 of 80 delays miss
     - 0 of 80
   * - Same, both resets released up to 30 ns apart
     - 29 of 121 offsets miss (``tri_ready`` falls again 64 to 84 ns after
       the later release)
     - 0 of 121
   * - ``make check-rate``, two and three lanes, 3 seeds, random and dealt
       draws
     - 34 of 36 fail; three lanes 94.1% to 94.3% (edge, random) and 91.7%
       to 91.8% (corner, dealt)
     - 36 of 36 pass; three lanes at least 98.2% (random) and 96.5%
       (corner, dealt)
   * - Floorplan check, south-edge order
     - fails: 66 pins out of order, record row from 11.62 um west of the
       last triangle pin
     - passes

The bench's 12 runs pass in 16.2 s in Verilator, with the record rate of
``workload`` unchanged at 97.35%. The rate test at one lane gives 97.0% to
97.7% on both releases. The floorplan check's new cases ``pin_order`` and
``pin_gap`` fail with their expected words.

3. Patch
========

The patch of the new RTL on release 1.2's routed database covers 47 end
points: the 27 new registers (24 of ``FACE_MASK``, ``cfg_stale`` and its
two synchroniser stages), the six ``reach`` inputs and six read-data bits
of release 1.3, and ``cfg_req``, ``dirty``, ``pending``,
``flush_rewritten``, the two ``send_state`` bits and the enables of the
configuration and snapshot gates of the register domain. No emitter or
dispatcher cone is in it. ``want_seen`` is retired: the register after it
in its chain takes its scan input, and it is swept with its cone.
``cfg_stale`` and the synchroniser stages sit on ungated clocks and join
the leaf of their nearest register on the same clock.

The record row moves east by up to 22.2 um (``rec_valid`` from 105.3 to
127.45 um) and by 2.5 um west at its east end, which changes the place of
513 record pins (``rec_data[458]`` stays) and the west neighbour of 25
triangle pins that had stood between record pins. The [frozen] except list
names them with the 103 removed cells and the 27 new registers. On the
routed layout the triangle pins span 24.49 to 116.94 um and the record pins
127.45 to 349.02 um, 10.5 um apart.

Flow run 16a (commit ``79e53c0``) added 191 cells and removed 103, and
ended at +0.1 ps setup and +5.1 ps hold with no router marker.

Before the whole run, sign-off's checks were run one group at a time on
flow run 16a's build: ``slack`` and ``electrical`` (+0.83 ps setup at SS,
+0.91 ps hold at FF), ``routing``, ``crossings``, ``equiv``, ``rtl``,
``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` passed,
and ``frozen`` failed ``pins`` (513 changes) and ``pin_order`` (51) until
the except list named the moved pins. The first ``design`` check failed
``bench/parameters``, because the rate test had given the testbench a
``NUM_LANES`` parameter passed to the block, and the mutant draw could not
build the bench. ``make check-rate`` now builds from a copy of
``rtl/csu.sv`` with the default changed.

4. Sign-off run 16
==================

Run 16 is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of
``cbcbb45``, with the locked limits found, an empty home folder and an empty
build folder. It ended ``SIGNOFF PASS csu: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` in 5,755 s at ``-j 3``, and 10
own checks passed, with the clocks check open as before. From the report::

    PASS  frozen       6 of 6 items passed, 401 s
            note: placement: frozen.except allows 103 changes
            note: pins: frozen.except allows 513 changes
            note: pin_order: frozen.except allows 51 changes
            note: clock_tree: frozen.except allows 28 changes
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 2411 s
    PASS  gatesim      24 of 24 items passed, 4249 s
    PASS  mutants      3 of 3 items passed, 5733 s

The gate-level runs took longer than in run 15, because ``resets`` now
carries ``reset_flush`` (about 535 s of simulation a start on the final
netlist, against 36 s on the synthesised one).

The table below compares run 16 with run 15 of release 1.3.

==============================  ==================  ==================
Figure                          Run 15 (1.3)        Run 16 (1.4)
==============================  ==================  ==================
Setup at SS, TT, FF (ps)        +0.83, +108.4,      +0.83, +101.2,
                                +142.9              +142.9
Hold at FF, SS (ps)             +0.79, +6.35        +0.91, +6.35
Shift setup at SS (ps)          +500.3              +466.5
Cells, cell area (um2)          142,053, 24,547.7   142,064, 24,549.4
Frozen: added, removed          185, 88             211, 103
Nets rerouted                   991                 1,831
Wire length (m)                 1.5317              1.5367
Hold buffers                    1,141               1,143
Power at TT (mW), full, half,   200.93, 122.76,     201.09, 122.84,
idle                            29.31               29.32
IR drop                         2.02% (14.1 mV)     2.02% (14.1 mV)
Clock-gated flops               95.7% of 37,427     95.7% of 37,429
Scan shift (cycles)             4,990               4,988
Skew paths above 20 ps          207, +25.6 ps       207, +25.6 ps
Mutants (all, control)          27/30, 17/20        27/30, 17/20
Record rate, ``workload``       97.35%              97.35%
==============================  ==================  ==================

The record row's nets are longer, which adds 4.9 mm of wire and 0.16 mW at
full load, and the record outputs' setup margin at SS fell from +31.9 to
+23.4 ps (``rec_valid``, hand-off views). The shift-mode setup margin fell
by 33.8 ps and stays above 466 ps.

5. Not checked
==============

* The handshake is tested by the bench at discrete offsets (1 ns steps for
  a flush written in reset, 0.44 ns for a reset behind a waiting flush,
  0.5 ns between the two resets), at one phase of the two clocks. No formal
  proof of the mended handshake was made, and sign-off's crossings check
  judges structure only.
* ``reset_flush`` reproduces the reported core-reset case in 77 of 80
  delays on release 1.3, not in the reported 24 of 80, because its
  sequence differs in detail. The reported double apply of the defaults at
  power-up (at 85 and 136 ns) was not reproduced at the bench's power-on
  phase; the sweep of the two reset releases found it at 29 of 121
  offsets. Records are watched for 1,000 cycles after the last triangle,
  and ``CTRL`` and ``STATUS`` are read once, after that window.
* ``make check-rate`` draws triangles from pools of 240, so the spread of
  the face counts is not held under the 4% of the fault report (2.5% to
  5.1% on random draws, none on dealt ones). The model checker does not
  read the rate pools, and the stand-in ``tests/bench/csu_stub.sv`` cannot
  run them.
* The two- and three-lane blocks with their deeper queues were simulated
  only. Their synthesis, area and timing were not run, as the released
  block has one lane.
