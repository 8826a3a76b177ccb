.. ===========================================================================
.. interface.rst  Port and register behaviour of the block
.. ===========================================================================

==============================
Copperhead-CSU Interface Guide
==============================

1. Interfaces
=============

The block has two wide valid/ready ports on ``clk``, a register port on
``clk_reg``, two asynchronous resets and the scan ports. The triangle port
takes one triangle a cycle at most, and the record port gives one record a
cycle at most. Every rule that a testbench needs to check the block from its
ports is given here. The arithmetic that produces each record field is
given in section 4 of the specification, ``doc/specification.rst``.

2. Ports
========


The port list below is complete. Every port but the two resets is
synchronous to the clock named in its row.

==============  ===  =====  =========  ==============================================
Port            Dir  Width  Clock      Function
==============  ===  =====  =========  ==============================================
``clk``         in   1                 core clock
``rst_n``       in   1      async      core reset, active low
``tri_valid``   in   1      clk        triangle offered
``tri_ready``   out  1      clk        triangle taken when both are high
``tri_data``    in   320    clk        triangle, section 2.1
``rec_valid``   out  1      clk        record offered
``rec_ready``   in   1      clk        record taken when both are high
``rec_data``    out  512    clk        record, section 4.3, registered
``clk_reg``     in   1                 register clock
``rst_reg_n``   in   1      async      register-port reset, active low
``reg_req``     in   1      clk_reg    register request, one cycle
``reg_write``   in   1      clk_reg    1 write, 0 read
``reg_addr``    in   8      clk_reg    register address
``reg_wdata``   in   32     clk_reg    write data
``reg_ack``     out  1      clk_reg    acknowledge, one cycle
``reg_rdata``   out  32     clk_reg    read data, valid with ``reg_ack``
``scan_en``     in   1                 scan shift enable, 0 in functional mode
``test_mode``   in   1                 1 in scan test, 0 in functional mode
``scan_in``     in   16                scan chain inputs, one a chain
``scan_out``    out  16                scan chain outputs, one a chain
==============  ===  =====  =========  ==============================================

2.1 Triangle word
-----------------

A triangle is three vertices relative to the cube centre, its primitive ID
and its cull mode, packed as follows.

=============  ==========================================
Bits           Field
=============  ==========================================
[31:0]         v0.x, FP32
[63:32]        v0.y
[95:64]        v0.z
[127:96]       v1.x
[159:128]      v1.y
[191:160]      v1.z
[223:192]      v2.x
[255:224]      v2.y
[287:256]      v2.z
[317:288]      primitive ID, 30 bits
[319:318]      cull mode
=============  ==========================================

The cull mode applies to the triangle's winding as seen on each face.

=====  ====================================================
Mode   Setups culled
=====  ====================================================
0      none but degenerate ones
1      negative area (clockwise in face pixel coordinates)
2      positive area
3      every setup
=====  ====================================================

A setup whose area is zero is always culled. The cull mode applies to setups
only, so a clip record is sent in every mode. ``DROP_COUNT`` counts a
triangle that the classifiers remove from every face, and ``CULL_COUNT``
counts each setup culled in step 5 of the setup (specification, section
4.4), mode 3 included.

2.2 Handshakes
--------------

Both wide ports are valid/ready ports. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. ``tri_valid`` must not
depend on ``tri_ready``, and ``tri_data`` must be held while ``tri_valid`` is
high and ``tri_ready`` is low. ``rec_valid`` and ``rec_data`` are held by the
block until the record is taken, and ``rec_valid`` never falls without a
transfer, except in reset.

The register port is described in section 5.

3. Triangle port
================

3.1 Transfer
------------

A triangle is taken at a rising edge of ``clk`` at which ``tri_valid`` and
``tri_ready`` are both high. ``tri_ready`` is a register output and does
not depend on ``tri_valid`` in the same cycle. ``tri_ready`` is low in these
cases:

* the core is in reset, or has left reset and not yet applied its first
  configuration,
* ``CTRL.enable`` is 0 in the applied configuration,
* a flush or a configuration has reached the core and is not yet applied,
* the triangle buffer has no free entry after counting the triangles already
  taken.

3.2 Throughput
--------------

With ``rec_ready`` high and records spread evenly over the faces, the block
takes one triangle every cycle while the lanes have capacity for the faces
that the triangles reach (``NUM_LANES`` face setups a cycle). A triangle
that reaches k faces occupies the dispatcher for
max(1, ceil(k / ``NUM_LANES``)) cycles when every face holds a credit.

4. Record port
==============

4.1 Transfer
------------

A record is taken at a rising edge of ``clk`` at which ``rec_valid`` and
``rec_ready`` are both high. ``rec_valid`` and ``rec_data`` are register
outputs and do not depend on ``rec_ready`` in the same cycle. Once
``rec_valid`` is high, it and ``rec_data`` hold until the record is taken.
``rec_valid`` falls without a transfer only when the core enters reset.

4.2 Order
---------

The records of one face leave in primitive order, which is the order in
which their triangles were taken. Records are grouped in batches of one
face, of one to 32 records, and the records of a batch leave without a
record of another face between them. Batches leave in the order in which
they closed. The order between faces is otherwise free: a checker compares
each face's records with that face's expected list.

A batch closes when it holds 32 records, at a flush, and at an idle close.
Records can therefore wait in the caches until one of these happens. A user
that needs every record of a frame sends a flush after the frame's last
triangle.


4.3 Setup record
----------------

A setup record carries the face pixel coordinates of the first vertex, three
edges, a bounding box and two planes.

=============  ===================================================
Bits           Field
=============  ===================================================
[23:0]         X0, signed 16.8
[47:24]        Y0, signed 16.8
[71:48]        A0, signed 16.8
[95:72]        B0
[119:96]       A1
[143:120]      B1
[167:144]      A2
[191:168]      B2
[207:192]      xmin, signed integer pixels
[223:208]      xmax
[239:224]      ymin
[255:240]      ymax
[287:256]      w0, FP32
[319:288]      wdx
[351:320]      wdy
[383:352]      z0
[415:384]      zdx
[447:416]      zdy
[477:448]      primitive ID
[480:478]      face, 0 to 5
[481]          0, setup record
[482]          1 when the area is negative
[511:483]      0
=============  ===================================================

Edge i runs from vertex i + 1 to vertex i + 2. Its equation is
E_i(x, y) = A_i * (x - X_{i+1}) + B_i * (y - Y_{i+1}), and the rasterizer
recovers X1 = X0 + B2, Y1 = Y0 - A2, X2 = X0 - B1 and Y2 = Y0 + A1 from the
record.

4.4 Clip record
---------------

A clip record names the triangle and the face, and a clipper fetches the
triangle again by its primitive ID. It has the following fields.

=============  ===================================================
Bits           Field
=============  ===================================================
[447:0]        0
[477:448]      primitive ID
[480:478]      face
[481]          1, clip record
[511:482]      0
=============  ===================================================

4.5 Bounding box
----------------

The bounding box is in whole pixels and is clamped to the face.
xmin = clamp(floor(min(X_i) / 256), -S/2, S/2) and
xmax = clamp(ceil(max(X_i) / 256), -S/2, S/2), and the same for y.

4.6 Back-pressure
-----------------

``rec_ready`` may be low for any number of cycles. The caches then fill, the
faces run out of credits, the dispatcher stops and ``tri_ready`` falls when
the triangle buffer is full. No record is lost or reordered. Back-pressure
alone never closes a batch, because the idle timer counts only while the
pipeline is empty.

5. Register port
================

5.1 Transfer
------------

A register access is a one-cycle request on ``clk_reg``: ``reg_req`` high with
``reg_write``, ``reg_addr`` and ``reg_wdata`` valid in that cycle. Two cycles
later ``reg_ack`` is high for one cycle, with ``reg_rdata`` holding the read
data (0 for a write). A new request may follow in the cycle after
``reg_ack``. A request made in the cycle after a request or in the cycle of
its acknowledge is ignored and gets no acknowledge. While the register domain
is in reset, requests are ignored and ``reg_ack`` stays low. ``reg_rdata`` is
0 in every cycle without a read acknowledge.

5.2 Configuration writes
------------------------

The configuration registers are ``CTRL``, ``NEAR``, ``FACE_SIZE``,
``IDLE_TIME`` and ``FACE_MASK``. A write to any of them sets
``STATUS.pending``, and their values travel together in one snapshot, so
the core applies every field at once.

A configuration write is acknowledged as soon as the register holds the new
value. It reaches the core later, by the handshake of section 7.2 of the
specification, and is applied only when the pipeline is empty. Software
reads ``STATUS.pending`` until it is 0 before it offers a triangle that
needs the new value. Triangles taken before the configuration was applied
use the old value, whatever the order of the register write and the
triangle transfer.

5.3 Register map
----------------

Addresses are word addresses. Reads of unlisted addresses return 0 and
writes to them, or to read-only registers, are ignored. The unlisted
addresses are 0x07 and 0x0D to 0xFF. Every write to a configuration
register (0x01 to 0x04 and 0x06) sets ``STATUS.pending``, and a write to an
unlisted address does not. Bits that a register does not list read 0 and
ignore writes, and ``FACE_SIZE`` reads back the clamped value.

=======  ===============  ====  ============  ==============================================
Address  Name             Type  Reset         Function
=======  ===============  ====  ============  ==============================================
0x00     ``ID``           RO    0x43535502    identity in bits [31:8], revision in [7:0]
0x01     ``CTRL``         RW    0x00000001    bit 0 enable, bit 1 flush
0x02     ``NEAR``         RW    0x3DCCCCCD    near distance n, FP32 (0.1)
0x03     ``FACE_SIZE``    RW    0x0000000A    face size exponent F, bits [3:0]
0x04     ``IDLE_TIME``    RW    0x00000100    idle close time in ``clk`` cycles, bits [15:0]
0x05     ``STATUS``       RO    0x00000000    bit 0 pending
0x06     ``FACE_MASK``    RW    0x0000003F    face enables, bit f for face f, bits [5:0]
0x08     ``TRI_COUNT``    RO    0             triangles accepted
0x09     ``REC_COUNT``    RO    0             records sent
0x0A     ``DROP_COUNT``   RO    0             triangles that reached no enabled face
0x0B     ``CLIP_COUNT``   RO    0             clip records made
0x0C     ``CULL_COUNT``   RO    0             setups culled in step 5
=======  ===============  ====  ============  ==============================================

``CTRL.enable`` at 0 holds ``tri_ready`` low once applied. Writing 1 to
``CTRL.flush`` requests a flush; the bit reads 1 until the core has applied
that flush, and writing 0 has no effect on a pending flush. ``NEAR`` stores
bits [30:0] of the written value with the sign bit cleared, and a written
exponent of 0 is stored as 0x00800000. A written exponent of 255 (an
infinity or a NaN) is stored as written. Every vertex then lies behind the
near plane, so every triangle is dropped and counted in ``DROP_COUNT``.
``FACE_SIZE`` takes bits [3:0] of a written value and clamps them to the
range 4 to 12 (S = 16 to 4096). ``IDLE_TIME`` of 0 disables the idle close.

``FACE_MASK`` bit f enables face f, numbered as in section 3.2 of the
specification (0 +X, 1 -X, 2 +Y, 3 -Y, 4 +Z, 5 -Z). A face whose bit is 0 is treated as not reached, with the
effect on records and counters given in section 3.3 of the specification.
Section 3.8 there gives the outcome where a mask change meets open
batches, a flush, an idle close or triangles in flight, and section 7.3
where it meets a reset.

``STATUS.pending`` is set by every configuration write and cleared when the
core has applied a snapshot taken after the last write. Software that needs
a new configuration to apply to the next triangle waits for ``pending`` to
read 0 before it offers that triangle. After a reset of the register domain
alone, ``pending`` reads 0 while the defaults are still on their way to the
core. Software that needs the defaults in force rewrites one configuration
register with its default value and waits for ``pending`` to read 0.

The counters are 32 bits wide and wrap at 2^32. They count in the core and
are copied to the register domain by a handshake that repeats every few
``clk_reg`` cycles. A read returns the latest copy, which is at most 2 us
old and equals the core's count once the core has been idle for 1 us.
During a reset of the core and for 2 us after it ends, a counter read may
return any value. The copies keep the totals from before the reset until
the first handshake after it, and a copy taken during the reset can mix
the bits of different values, because the core reloads its counter
snapshot while it is in reset. From then on the other counter rules hold,
and apart from the wrap a read never returns less than an earlier read made
since that time.

A read returns the copy as it stands after the ``clk_reg`` edge at which its
request is taken. That copy comes from a core snapshot taken more than two
``clk_reg`` periods (20 ns) before this edge, because a copy is refreshed
only once a handshake, from the snapshot that the handshake carries
(specification, section 7.2). A transfer on the triangle or record port
therefore shows in ``TRI_COUNT`` or ``REC_COUNT`` only in reads whose
request is taken more than 20 ns after the transfer, and in every read whose
request is taken more than 2 us after it. These limits hold from 2 us after
the end of a reset of either domain.

6. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one
register, one cache or one port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Configuration write while triangles are in flight
     - The triangles in flight finish with the old configuration.
       ``tri_ready`` falls when the snapshot reaches the core and rises when
       it has been applied with the pipeline empty.
   * - Two configuration writes in quick succession
     - Both are acknowledged at once. The core may apply the first alone and
       then the second, or only a snapshot holding both. ``STATUS.pending``
       reads 0 only once a snapshot holding the last write has been
       applied.
   * - Flush while a face is being read out
     - The read-out goes on. The flush waits for the empty pipeline, which
       includes records waiting in landing registers, and then closes every
       open batch that holds a record. Those batches leave after every batch
       closed before them.
   * - Flush, then another configuration write before the flush is applied
     - The flush is not lost. ``CTRL.flush`` reads 1 until a snapshot
       carrying the flush has been applied, and every snapshot sent in the
       meantime carries it.
   * - Flush with no open batch holding a record
     - Nothing closes. ``CTRL.flush`` clears when the snapshot is applied.
   * - Register read of a counter that is counting
     - The read returns the latest copy sent from the core, whose age lies
       within the limits of section 5.3 and which follows the counter rules
       given there around a reset of the core and at the wrap.
   * - Read and write of one face's cache in one cycle
     - The read is made and the arriving record waits in the landing
       register. A second arriving record while it waits makes the cache
       skip one read and write the waiting record. No record is lost.
   * - Back-pressure on both ports at once
     - Each port holds its own transfer. No record is lost, reordered or
       duplicated.
   * - Triangle offered in the first cycle after ``rst_n`` ends
     - It is not taken until the core has received and applied a
       configuration.
   * - Register request in the first cycle after ``rst_reg_n`` ends
     - It is acknowledged two cycles later. A configuration register reads
       its default value. A counter reads the latest copy sent from the
       core, which may already hold the core's count.
   * - Reset of one domain during a configuration handshake
     - The handshake returns to idle on both sides. After ``rst_n`` alone
       the core asks for the configuration again. After ``rst_reg_n`` alone
       the register domain sends its defaults.

7. Resets as seen at the ports
==============================

Each domain enters reset at the second rising edge of its own clock after
its reset pin falls, and leaves reset at the second rising edge after the
pin rises. The first cycle after a reset ends, in section 6, is the cycle
that follows this edge. A register request made in the first ``clk_reg``
cycle after ``rst_reg_n`` rises is still made in reset and is ignored.

While the core is in reset, ``tri_ready`` and ``rec_valid`` are low. While
the register domain is in reset, ``reg_ack`` is low and requests are
ignored. The effect of each reset on the contents of the block is given in
section 7.3 of the specification.

8. Pin order
============

The triangle and record pins sit on the south edge in the order of the
neighbouring channel of the geometry pipe, which routes both buses. The order
is frozen with the RTL and is defined below, west to east. Every triangle
pin lies west of every record pin, with at least 2.16 um between the two
groups. The pin script (``flow/pin_order.tcl``) holds the same lists.

=============================  ==============================================
Group                          Order, west to east
=============================  ==============================================
Triangle pins, south-west      ``tri_valid``, ``tri_ready``, ``tri_data[0]`` to ``tri_data[319]``
Record pins, south-east        ``rec_valid``, ``rec_ready``, ``rec_data[0]`` to ``rec_data[511]``
=============================  ==============================================

The remaining pins sit on the west edge, south to north in this order:
``scan_in[0:7]``, ``scan_out[0:7]``, ``rst_n``, ``clk``, ``scan_en``,
``test_mode``, ``rst_reg_n``, ``clk_reg``, ``reg_req``, ``reg_write``,
``reg_addr[0:7]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``,
``scan_in[15]``, ``scan_out[15]``, ``scan_in[8:14]`` and ``scan_out[8:14]``.
South-edge pins are on M5 and west-edge pins on M4.
