.. ===========================================================================
.. design_review.rst  Review findings and their coverage
.. ===========================================================================

===================
Design Review Table
===================

1. Findings of the plan review
==============================

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a failing case, and the plan was changed
where a fix is listed. The last column names the test or run that covers the
finding. Bench runs are named by their tests (``+test=NAME``). Since
release 1.3 a run may hold several tests, each started from both resets,
and the tests ``single`` and ``oneface``, ``mixed_guard`` and ``reconfig``,
and ``regs`` and ``reg_reset`` share a run each, because sign-off takes at
most 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One operand register feeding both the classifiers and the lanes lets
       single-face triangles in only every second or third cycle.
     - Serious
     - The operand register feeds only the classifiers. A delay line as deep
       as the classifiers carries the triangle to the head register, and the
       buffer read, operand register and delay line advance together.
     - Bench run ``single``: asserts one triangle accepted a cycle over a
       window of at least 150 cycles.
   * - R2
     - A lane budget of 28,000 cells cannot hold the lane's arithmetic.
     - Serious
     - Cheap arithmetic chosen in the model (section 4 of the
       specification), the lane synthesised first, ``NUM_LANES`` set from
       the measured count.
     - runs/lane_synthesis.rst and the first full synthesis record.
   * - R3
     - The stage budget assumed an SLVT flop, and the FP add does not fit two
       stages.
     - Serious
     - Budgets from RVT and LVT scan flops, multiply in four stages, add in
       three, SLVT only on named paths.
     - Placed timing at SS with scan flops and clock gates; the Vt mix
       script.
   * - R4
     - The emitter's read-ahead does not reach 95% of cycles, and a
       dominant face caps the port.
     - Serious
     - Two read queues, the 1/(2s) bound stated in section 3.7 of the
       specification, and an even sustained workload.
     - Bench runs ``workload`` (``FIGURE record_rate_pct``, goal at least
       95) and ``oneface`` (asserts at most 51%).
   * - R5
     - Per-record credits lose records after a batch closes short.
     - Serious
     - Reserved positions per face, with the unused positions of a short
       batch held until that batch has been read (section 3.4).
     - Bench run ``flush_idle``: long ``rec_ready`` back-pressure with
       flushes and idle closes, every record checked.
   * - R6
     - A flush, idle close or configuration acts before triangles still in
       flight.
     - Serious
     - Each waits for the empty pipeline and holds ``tri_ready`` low
       meanwhile; the idle timer counts only while the pipeline is empty.
     - Bench runs ``flush_idle`` and ``reconfig``.
   * - R7
     - The two copies of the configuration disagree after either reset
       alone.
     - Serious
     - The core asks for the configuration after its reset, the register
       domain sends its defaults after its reset, and a handshake in flight
       returns to idle on both sides. The minimum reset length is 30 ns.
     - Bench runs ``resets`` and ``reg_reset`` (register reset with a flush
       waiting, and with the core held in reset).
   * - R8
     - A projected vertex overflows signed 16.8 without a clip flag.
     - Serious
     - An exact guard-band test in the classifier gives a clip record
       (section 3.3).
     - Bench run ``mixed_guard`` (cases ``guard_small`` and
       ``guard_large``).
   * - R9
     - Macro clocks on the ungated tree break the half-rate power ratio.
     - Serious
     - Every macro clock is gated by its access in the macro wrappers.
     - Power script at the three loads on the routed design.
   * - R10
     - The cache block does not fit where the first floorplan put it.
     - Serious
     - Two arrangements with real dimensions, chosen from the measured unit
       areas.
     - The first placement run with its congestion map and picture.
   * - R11
     - One shared reciprocal table cannot serve a lane that starts a face
       every cycle.
     - Serious
     - Four reciprocal units a lane, each with its own copy of the table.
     - Bench run ``single`` and the lane synthesis record.
   * - R12
     - The locked cell ceiling allows 255,000 synthesised cells.
     - Serious
     - None. The value is a ceiling at twice the planned size, and the
       sizing rule is held by the synthesis report.
     - Cell count by unit in runs/ at every synthesis.
   * - R13
     - A registered ready can accept a transfer on the reset edge.
     - Minor
     - ``tri_ready``, ``rec_valid`` and ``reg_ack`` are forced low by the
       synchronised reset.
     - Bench run ``resets`` (no transfer completes in reset).
   * - R14
     - Clock gates on port paths can fall outside the port-register skew
       window.
     - Minor
     - Port signals go into flop data inputs, never clock-gate enables.
     - ``signoff run --early`` and the clocks check of the whole run.
   * - R15
     - Hold buffers at the macro inputs were not budgeted.
     - Minor
     - Counted in the as-placed estimate. Each SRAM clock gate takes its
       clock from a tap that leads the register tree (specification 8.3).
     - Post-route cell count; ``make report-hold-buffers``.
   * - R16
     - The cell-area estimate was low.
     - Minor
     - About 15,000 um2 at synthesis, outline fixed at RTL freeze.
     - Synthesis area and the utilisation script.

2. Findings of the second review
================================

A second reading of the plan gave four more cases. Each holds for the plan
as first written, and each was fixed in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A record waiting in a landing register when a flush or idle close
       finds the rest of the pipeline empty is written behind the closed
       batch and never leaves, and the credit count misses it.
     - Serious
     - The landing registers are part of the empty pipeline, and a
       reserved position is only returned when its record is read
       (sections 3.4 and 3.8).
     - Bench runs ``flush_idle`` and ``stalls`` (every record checked
       per face after flushes under back-pressure).
   * - S2
     - Software cannot tell when a configuration write is in force, so
       triangles sent after the acknowledge use the old value.
     - Serious
     - ``STATUS.pending`` is set by every configuration write and cleared
       when a later snapshot has been applied.
     - Bench runs ``regs`` and ``reconfig``.
   * - S3
     - Returning credits a whole batch at a time stalls the head triangle
       once per 384 records in the even workload and keeps the record port
       near 93%.
     - Serious
     - A position returns as each record is read, and the next batch fills
       behind the drain (section 3.4).
     - Bench run ``workload`` (``FIGURE record_rate_pct``).
   * - S4
     - A second register write replaces a flush that is still waiting in the
       core, so the batches are never closed.
     - Serious
     - A snapshot is acknowledged only after the core has applied it, and
       ``CTRL.flush`` stays set until a snapshot carrying it is applied.
     - Bench run ``flush_idle`` (a write of ``IDLE_TIME`` right after a
       flush under back-pressure).

3. Results on the routed design
===============================

Every finding was run again on the routed layout of flow run 7f, in the
whole sign-off run 8 (``make signoff`` from a clean checkout of commit
``2ccce33``, ``runs/08_whole_signoff.rst``), and the timing rows on the
layout of commit ``c0ee5bb``, which differs from 7f by seven resized cells,
in sign-off's slack check alone (run 9a). The bench runs passed on the RTL
(bench, 15 of 15 items) and on the synthesised and routed netlists
(gatesim, 22 of 22 items). The whole sign-off run 10 (commit ``cb400d1``,
``runs/09_clock_pin_views.rst``) rebuilt the layout of ``c0ee5bb`` byte for
byte and passed every check again, with the bench run ``reg_reset`` added
(bench, 16 of 16 items; gatesim, 24 of 24 items). The result of each
finding's test or run is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - ID
     - Test or run
     - Result on the routed design
   * - R1
     - Bench run ``single``
     - 150 of 150 triangles accepted in the window, RTL and netlists.
   * - R2
     - Cell count by unit
     - 121,242 synthesised cells, of which the lane holds 69,302, with
       ``NUM_LANES`` = 1.
   * - R3
     - Routed timing at SS with scan flops and clock gates; Vt mix
     - Setup slack +4.5 ps at SS, hold +9.9 ps at FF (run 9a); SLVT 0% of
       cells (run 8).
   * - R4
     - Bench runs ``workload`` and ``oneface``
     - Record port busy in 97.35% of cycles (at least 95%); one face at
       48.8% over the long run (at most 51%).
   * - R5
     - Bench run ``flush_idle``
     - Passed, every record checked, RTL and netlists.
   * - R6
     - Bench runs ``flush_idle`` and ``reconfig``
     - Passed, RTL and netlists.
   * - R7
     - Bench runs ``resets`` and ``reg_reset``
     - Passed, RTL and netlists (``reg_reset`` in run 10).
   * - R8
     - Bench run ``mixed_guard``
     - Passed, RTL and netlists.
   * - R9
     - Power check at the three loads
     - 7 of 17 SRAMs active at half rate and none when idle; half rate
       57.3% of full load, idle cells 4.8%.
   * - R10
     - Placement, congestion and routing
     - No global-route overflow against the real track capacity, no router
       marker, DRC and LVS clean.
   * - R11
     - Bench run ``single``
     - Passed, a triangle a cycle through the four reciprocal units.
   * - R12
     - Size check
     - 121,242 synthesised and 149,822 routed cells, under the 170,000 of
       the limits.
   * - R13
     - Bench run ``resets``; four-state reset check
     - No transfer in reset; ``tri_ready``, ``rec_valid`` and ``reg_ack``
       known after reset.
   * - R14
     - Clocks check of the whole run
     - 16 of 16 items passed; port registers within 10.1 ps.
   * - R15
     - Post-route cell count
     - 149,822 cells with 8,670 hold buffers (4,292 behind the tree and
       4,378 in the ECO stage, none at global routing), against 17,678 in
       flow run 5; no SRAM input misses hold without them
       (``make report-hold-buffers``, ``runs/07_hold_buffers.rst``).
   * - R16
     - Synthesis area and the utilisation script
     - 63.5% of the outline at synthesis, 70.0% placed, 71.9% routed.
   * - S1 to S4
     - Bench runs ``flush_idle``, ``stalls``, ``regs``, ``reconfig``,
       ``workload``
     - Passed, RTL and netlists.

4. Findings on release 1.0.1
============================

Release 1.0.1 was rebuilt from a clean checkout and its reports were read
again. The findings are listed in the table below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - ``make signoff`` from a clean checkout of the release commit rebuilt
       the final database of the datasheet and passed every check.
     - None
     - No fix needed.
     - Whole sign-off of each release.
   * - V2
     - ``make check-clocks`` printed a latency range and skews that took in
       the SRAM taps and clock gates, named no sinks, disagreed with the
       datasheet's insertion delay, and failed only on an unread report.
       The timer of the check had also read no extracted wires.
     - Moderate
     - The check sorts the sinks into registers, clock gates, SRAM gates and
       SRAM clock pins, judges the bars of specification sections 8.1 to 8.3
       on wires that the timer reads, one corner a session, and prints
       which sinks and reference each figure counts. Its mean arrival at
       the registers agrees with section 5.1 of the integration datasheet.
     - Cases ``clock_skew``, ``sram_tap`` and ``port_gated`` of ``make
       check-cases``; the clocks step of ``make signoff``.
   * - V3
     - The Makefile named a sign-off include that does not exist.
     - Minor
     - The comment names ``scripts/signoff.mk``, which ``scripts/ci.mk``
       includes, and the dead include is gone.
     - ``make -n signoff-checks``.

5. Findings on the release 1.3 plan
===================================

Release 1.3 adds the ``FACE_MASK`` register by a functional ECO on the
routed database of release 1.2. Its plan was reviewed against the
requirements, the specification, the RTL and run records of release 1.2,
and the sign-off command's notes on ECOs. Each finding below was shown with
a failing case, and the plan was changed before the RTL change. The
findings are listed in the table below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R17
     - A mask applied after the classifiers' reach registers lands on the
       dispatcher's load, remaining-face update and drop paths, which take
       registered inputs only. The patch would then replace the grant and
       advance cones on a layout with +0.8 ps of setup slack.
     - Serious
     - The enable is a term at the input of each classifier's last-stage
       reach register, from the core's applied copy (specification 3.3).
     - The list of patched cones in runs/12_face_mask.rst, with no
       dispatcher cone. Sign-off's slack check on the ECO layout.
   * - R18
     - With one core copy of the mask, a write of 0x01 while 20 triangles
       wait in the buffer takes faces 1 to 5 from triangles accepted before
       the write. With an applied copy loaded from the register domain, a
       register reset alone during the core's hold applies the old
       ``NEAR`` with the default mask, from an unsynchronised register.
     - Serious
     - A holding copy and an applied copy in the core, as for ``NEAR``. The
       classifiers read the applied copy (specification 3.8 and 7.3).
     - Bench runs ``mask_change`` (a mask write while triangles wait in the
       buffer) and ``mask_resets`` (a register reset alone during the
       configuration handshake with a mask write behind it).
   * - R19
     - New flops on existing gated clocks and the incremental router's
       moves shift start paths, and a start path left at -0.5 ps of hold
       with no delay cell cannot be mended by resizing.
     - Serious
     - After the patch every missing path is repaired by resizing or by
       cells added in free space, with the start cells locked.
     - Sign-off's slack check in both modes at SS and FF on the ECO layout.
       Sign-off's frozen check.
   * - R20
     - The configuration write gate decodes 0x01 to 0x04. A patch of new and
       changed registers with their cones leaves its enable as it was, so a
       write to 0x06 sets ``STATUS.pending`` but never clocks the new
       register, which then reads and sends 0x3F.
     - Serious
     - The patch includes every clock-gate enable whose function changes,
       or the new register gets a gate of its own.
     - Bench run ``face_mask`` (reset value, read-back and
       ``STATUS.pending``). Sign-off's equiv and rtl checks.
   * - R21
     - The new snapshot field is an unlisted crossing until the sign-off
       configuration names it.
     - Minor
     - The field joins the qualified crossing of the snapshot
       (specification 7.2).
     - Sign-off's crossings check.
   * - R22
     - Three register checks of the release 1.2 bench fail by design. They
       expect reads of 0 and no ``STATUS.pending`` at 0x06, and ``ID`` =
       0x43535501.
     - Minor
     - Only those checks are changed, and the runs ``face_mask``,
       ``mask_change`` and ``mask_resets`` are added.
     - The bench diff against release 1.2 (the ``ID`` check, 0x06 leaving
       the unlisted addresses), summarised in runs/12_face_mask.rst.
   * - R23
     - The first size estimate of the patch, under 300 cells, was low,
       because whole cones are replaced.
     - Minor
     - The plan's estimate is corrected to 400 to 600 cells. The measured
       patch is given by the ECO record.
     - The frozen figures ``cells_added``, ``cells_removed`` and
       ``cells_resized`` in runs/12_face_mask.rst.

6. Faults of release 1.3
========================

Three faults of release 1.3 are mended in release 1.4. Each has a test
that fails on the release 1.3 RTL or layout and passes on the mend. They
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - A flush pending at a core reset is applied twice, the second time
       behind triangles taken after the reset. The register domain read a
       rise of the synchronised configuration-wanted level, seen ahead of
       the acknowledge, as a request that the core had ignored, withdrew
       it and sent it again.
     - Serious
     - The core answers a request that was up when it left reset with a
       stale level in place of the acknowledge, and only that answer makes
       the register domain withdraw it (specification 7.2). The crossing
       entry lists the two core levels apart from the handshakes.
     - Bench test ``reset_flush`` in the ``resets`` run: on release 1.3, 16
       of 20, 77 of 80 and 29 of 121 cases miss; none on the mend.
       Sign-off's crossings, equiv and rtl checks.
   * - D2
     - With three lanes the record port carries a record in 94.1% to 94.9%
       of cycles on records spread evenly over the faces, below the 95% of
       specification 3.7.
     - Serious
     - The emitter's queues hold 12 records with two lanes and 14 with
       three. One lane keeps 8, so the ``NUM_LANES`` = 1 netlist keeps its
       emitter.
     - ``make check-rate`` at ``NUM_LANES`` = 3, 2 and 1, with triangles
       drawn at random and dealt from pools of edge, corner and mixed
       triangles. On release 1.3, 34 of the 36 cases at two and three lanes
       fail.
   * - D3
     - The triangle and record pin rows overlap on the south edge, where
       66 pins alternate between 105.3 and 116.9 um.
     - Serious
     - The record row starts 2.16 um or more east of the triangle row, in
       the flow and by the patch on the release database.
     - The floorplan check's south-edge order, with cases ``pin_order`` and
       ``pin_gap``. On release 1.3 it fails with 66 pins out of order.
