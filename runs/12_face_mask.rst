.. ===========================================================================
.. 12_face_mask.rst  FACE_MASK by functional ECO, release 1.3
.. ===========================================================================

=========================================
Run 15: FACE_MASK by Functional ECO
=========================================

1. Change
=========

Release 1.3 adds one function, the per-face enable register ``FACE_MASK``
(interface guide 5.3, specification 3.3, 3.8 and 7.3), and it is the only
RTL change after the freeze. The register has a register-domain copy, a
snapshot, a core holding copy and a core applied copy of six bits each, as
``NEAR`` has. The applied bit of face f is a term of the input of that
face's classifier register ``reach``, so the dispatcher's grant, mask
update, advance, ``load`` and ``dropped`` keep their registered inputs. In
release 1.2's sign-off (run 14) the six ``reach`` data pins had +421.6 ps
(face 1) to +458.3 ps (face 2) of setup at SS, so the extra AND term had
room. No timing exception was added.

The layout is not built again. ``make start`` rebuilds release 1.2's final
database from commit ``198d607`` of this repository, in a clean
environment, and stops unless its sha256 begins ``351f8d8a2f91f450``. It
came out byte for byte in every build so far (flow run 15a, the CI run of
``a82b7c7`` and run 15). ``make patch`` then applies the patch of the new
RTL to it, and ``make final`` fills it and writes the netlist, parasitics
and GDS as before.

2. Patch
========

2.1 How it is computed
----------------------

``flow/eco_patch.py`` reads the resynthesised netlist and the start's
netlist with the Liberty functions of their cells, and gives every register
output, macro output and input port the same random value in both, by
register name, over 65,536 patterns. End points are the data inputs of
registers, clock gates and macros, and the output ports but the scan
outputs. An end point whose value differs, or which is new, is patched: its
cone in the new netlist is copied into the start, down to nets whose values
equal a start net's, which are taken from the start instead. A net that is
1 (or 0) in fewer than 512 patterns is never taken from the start. At
4,096 patterns the script missed ``pending``, whose change needs a write
to address 0x06 (1 pattern in 1,024), so the count was raised to 65,536.
A missed end point cannot pass unseen: sign-off's ``equiv`` compares the
result with the new netlist register by register.

``flow/eco_apply.tcl`` makes the edits on the database, then removes every
start cell that no longer drives a reader, back through the old cones, and
keeps cells that were unread in the start already (the lane's stage-28
setup gate). Each new register is the scan twin of its synthesised flop,
takes the clock net of the nearest register behind the same clock gate
and is stitched into the chain just ahead of that register. The new cells
start at the mean place of their neighbours. ``tools/patch.tcl`` takes the
fill out, locks every placed start cell, has the router's own commands place
the new cells on free sites and route the changed nets, reads the port
budgets again on the extracted clock wires and repairs what misses, with the
port buffers and tie cells held.

2.2 What it holds
-----------------

The patch has 39 end points, listed in the table below. No cone of the
dispatcher is among them.

=========================================  ========  ===========================
End points                                 Kind      Cells added in the unit
=========================================  ========  ===========================
``g_face[0..5].u_classify.reach``          changed   63 in the six classifiers
``u_regs.reg_rdata[0..5]``, ``dirty``,     changed   89 in ``u_regs``, with the
``pending``, ``u_config_gate`` enable                two rows below
``u_regs.face_mask``, ``cfg_face_mask``    new (12)  in ``u_regs`` above
``u_core_ctrl.hold_face_mask``,            new (12)  24 in ``u_core_ctrl``
``u_core_ctrl.face_mask``
=========================================  ========  ===========================

The configuration gate's enable is in the patch because its decode now
includes 0x06. Without it a write to ``FACE_MASK`` would set ``pending``
but never clock the register (review finding R20). Of the 176 cells
added, 24 are registers and 152 are logic (53 inverters), and 61 nets were
taken from the start. The sweep removed 88 start cells, 54 in the
classifiers and 34 in the register file. The repair added 9 hold buffers.
The picture ``runs/csu_patch.png`` shows where the cells went (registers
red, logic blue): beside the register file and the classifiers in the
lower left of the block.

The plan's estimate of 400 to 600 cells assumed whole cones. Taking the
nets that the start already computes kept the patch at 176 cells added
and 88 removed.

2.3 Scan and clocks
-------------------

The 24 registers joined chains 4 and 5 (core, 3 and 9 registers) and
chain 15 (``clk_reg``, 12 registers), each behind the clock gate that
synthesis gave it: ``u_regs.u_config_gate`` and ``u_snapshot_gate``,
``u_core_ctrl.u_hold_gate`` and ``u_apply_gate``. ``make check-scan-shift``
passes with 16 chains in 4,990 cycles (4,972 in 1.2). The clock-gated
share is 95.7% of 37,427 registers.

3. Frozen figures
=================

``[frozen]`` in ``signoff/csu.toml`` names the start's DEF and keeps
placement, pins, pin order, outline and the clock tree. Its except list
names the 88 removed cells and the 24 new registers, as the patch record
gives them, and the patch stage fails if the list and the record differ
(``flow/frozen_except.py``; it was seen to fail on the empty list). The
figures of the check are given in the following table.

=================  =======
Figure             Value
=================  =======
cells_added        185
cells_removed      88
cells_resized      0
cells_moved        0
nets_rerouted      991
=================  =======

Of the 991 rerouted nets, about 300 carry the patch. The others are
neighbours that the router moved.

4. Timing
=========

The patch kept the start's margins. The flow's own figures after the patch
were +0.1 ps of setup and +5.1 ps of hold (with its 5 ps margin).

The named ECO edits of release 1.2 (``tools/eco_edits.tcl``) stay in the
start build. The 1.3 stage reads the ports' reference register after
extraction, which is the cure that 1.2 lacked for ``tri_data[227]``. No
run was made without those edits, so whether the 1.3 stage alone would
have mended the two ends was not measured.

The register-skew check (``make check-clocks``) still fails: 207 of 32,240
register paths at SS have the launch clock more than 20 ps after the
capture clock, worst +25.6 ps (1.2: 207 paths, +25.8 ps). Of them 154 run
from the lane's stage-28 face registers (``face_q[84..86]``, three
registers on the stage-28 control gate, which hangs on a leaf of the main
tree at 412 ps) to the faces' landing registers, 34 from ``near_q`` (a
BUFx4 leaf of the lane's input gate) to the depth unit, and the rest are
single paths. Sign-off's setup check passes on all of them (the worst
such path has 16.7 ps of setup slack).

The cause was tried in the patch stage, with named edits of start cells
ahead of the repair (``PATCH_EDITS``), in flow runs 15b and 15c. Both start
from the same patch, and neither was taken. The results are listed in the
following table.

======  =================================================  =====  ========
Run     Edits                                              Paths  Worst ps
======  =================================================  =====  ========
15a     none (the release layout)                          207    +25.6
15b     stage-28 control gate ICGx3 to ICGx5, the          17     +24.9
        ``near_q`` leaf BUFx4 to BUFx8
15c     15b and four more leaves one size up               16     +24.7
        (``credit_q`` of faces 2 and 5, the slope unit's
        stage-25 leaf, face 3's classifier leaf)
======  =================================================  =====  ========

The two edits of 15b cleared both clusters. What was left is 17 single
paths from seven different leaves, each a few ps over the bar: the
``credit_q`` registers of all six faces into the triangle buffer's and the
dispatcher's control registers, the slope unit's stage 25 into stage 26,
face 3's classifier stages 2 into 3, the stage-28 slope registers into face
3's landing registers, and the core reset synchroniser into the buffer's
write pointer. Each leaf made faster in 15c moved the worst path onto a
neighbour on another face. Clearing the bar this way would take edits
across the whole tree, each of which moves clock arrivals under a layout
with +0.8 ps of setup, so the release keeps 1.2's tree and the check stays
in ``signoff/pending`` as ``clocks``.
Sign-off's slack check on the layout of 15c read +2.4 ps of setup and
+0.80 ps of hold, so the six edits cost no slack.

5. Bench
========

Every run of release 1.2 is kept and passes. Only two checks of the 1.2
bench changed, both where the specification changed (review finding R22):
``IdValue`` in ``tb/csu_tb.sv`` is now 0x43535502 (four ID checks of
``regs`` and ``resets``), and address 0x06 left the list of unlisted
addresses (the unlisted read and write checks and the ``STATUS`` check
after them). On the 1.3 RTL the unchanged 1.2 bench failed these checks
alone (``regs`` 5 errors, ``resets`` 1). The model takes the mask as a
fourth setting, and it rewrote the ten 1.2 cases byte for byte.

Sign-off takes at most 12 bench runs, and 1.2 had 12. A run may now list
several tests, each started from both resets held together for 40 ns, and
the 1.2 tests ``single`` and ``oneface``, ``mixed_guard`` and ``reconfig``,
and ``regs`` and ``reg_reset`` share a run each. Every 1.2 figure is
unchanged (record rate 97.35%, ``halfrate`` 50.06%, 4,213 bench cycles).
Three runs were added. They are checked record by record against the model
and at the register port.

* ``face_mask``: reset value and read-back with bits 31 to 6, address 0x07
  still unlisted, ``STATUS.pending`` set by the write and held behind a
  stalled pipeline, the first triangles after the apply under the new mask,
  and 17 cases of one set of 146 triangles under each face disabled alone,
  0x00, each face alone, 0x15, 0x2A, 0x0C and 0x3F, with the five counters
  compared exactly.
* ``mask_change``: changes under record back-pressure with open batches on
  the faces disabled, which stay open until the flush; a write next to a
  flush and next to an idle close; a write of 0x01 while 24 triangles wait
  behind the dispatcher, which keep every face. Nothing is offered between
  a mask write and the clearing of ``STATUS.pending``, so each check is
  exact.
* ``mask_resets``: with a mask programmed, each reset alone in mid-traffic
  and during the configuration handshake, both together, every reset at the
  specification's 30 ns, a register access in the first cycle after each
  reset, and a register reset alone while the core holds a copied write of
  0x0C (review finding R18), once with both legal outcomes accepted for the
  one triangle offered at the reset and once with the register domain held
  in reset until the pipeline drained, so that 0x0C is checked alone.

Eight faulty copies of the RTL were built in a scratch folder, one fault
each (classifiers reading the holding copy, the applied copy loaded from
the register snapshot, the write decode without 0x06, no mask reset, face 3
stuck enabled, a read-data bit stuck, reset value 0x3E, holding copy never
loaded). Each failed at least one of the three new runs.

Sign-off's mutant draw caught 27 of 30 over all modules and 17 of 20 in
control logic, with the same six survivors as 1.2 (17, 27 and 91 equal to
the design; 19, 102 and 109). None of the 50 mutants lies in the new logic.
Mutant 19 changes only the arm of face 1's landing select used when no
record for face 1 arrives, which reaches no port because the landing
registers load only with a record. Mutants 102 and 109 only add clock edges
to carry registers of the lane, whose values are loaded again before they
are read. The draw simulates a netlist that the sign-off command
synthesises from the mutated RTL, which has no scan chains, so shifting the
registers out after traffic is not available to it. The three stay listed.

6. Sign-off
===========

Run 15 was made from a clean checkout of commit ``148e943`` with the locked
limits found, an empty home folder and an empty build folder (``make
signoff SIGNOFF_RECORD=1``). The start was rebuilt byte for byte, and the
final database's sha256 begins ``9511b46a00aeb524``. The whole run ended
``SIGNOFF PASS csu: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` in 5,975 s at ``-j 3``, with ``frozen``, ``equiv`` and
``rtl`` judged and passing (``rtl`` rests 909 of 116,141 compare points on
20,000 random cycles, as its note says). Ten own checks passed, and the
clocks step is open as listed in section 4. The table below sets run 15
against release 1.2's run 14.

==============================  ==================  ==================
Figure                          Run 14 (1.2)        Run 15 (1.3)
==============================  ==================  ==================
Setup at SS, TT, FF (ps)        +0.8, +109.0,       +0.83, +108.4,
                                +142.9              +142.9
Hold at FF and SS (ps)          +0.85, +6.4         +0.79, +6.35
Shift setup at SS (ps)          +496                +500.3
Cells, cell area (um2)          141,956, 24,533.3   142,053, 24,547.7
Hold buffers                    1,132               1,141
Power at TT, full (mW)          200.92              200.93
Power at TT, half rate (mW)     122.75              122.76
Power at TT, idle (mW)          29.31               29.31
Half-rate ratio, counted        55.12%              55.1%
Half-rate ratio, every SRAM     61.10%              61.1%
Idle cells against full load    5.1%                5.1%
IR drop                         2.02% (14.1 mV)     2.02% (14.1 mV)
LVT share, SLVT share           15.5%, 0%           15.4%, 0%
Clock-gated registers           95.7% of 37,403     95.7% of 37,427
Scan shift cycles               4,972               4,990
Register skew paths over 20 ps  207, +25.8 ps       207, +25.6 ps
Mutants (all, control)          27/30, 17/20        27/30, 17/20
Coverage (lines, branches)      100%, 100%          100%, 100%
==============================  ==================  ==================

The patch costs 0.01 mW at full load and at half rate, within the rounding
of the idle figure, and the SRAM powers are unchanged (69.51 mW at full
load). ``make report-power-groups`` was started on run 15's build, but its
table was not read before this record was written, so the power of the
patch's own cells by group is not given here. ``.ci/run`` passed 8 of 8
on a clean clone of ``079b86e`` in about 55 minutes, whose patch database
was byte for byte the one of run 15.

7. What failed or went unchecked
================================

* The register-skew own check fails as in 1.2 (section 4); it stands in
  ``signoff/pending`` as ``clocks``.
* The patch's change detection rests on random patterns. Sign-off's
  ``equiv`` proves the result, so a missed end point would fail there.
* No run was made without release 1.2's named ECO edits, so whether the
  1.3 stage alone would have mended those two ends is not known.
* The three 1.2 survivors of the mutant draw (19, 102, 109) stay, and the
  draw holds no mutant of the new logic.
* Bench weaknesses: the second fault of review finding R18 (the applied
  copy loaded from the register snapshot) shows only when the register
  domain stays in reset past the pipeline drain; no test keeps offering
  triangles across a mask write; the waits for the snapshot to reach the
  core and for the defaults to be applied (300 to 1,000 ns) have no bound
  in the documents; the stand-in ``tests/bench/csu_stub.sv`` fails the mask
  runs.
* After a register reset alone, ``STATUS.pending`` reads 0 while the
  defaults are still on their way to the core, as it has since release 1.2.
  The specification does not say so; integration section 11 tells software
  to write the mask again and wait for ``pending``.
* ``make check-equiv-rtl`` was not run against release 1.2's RTL.

