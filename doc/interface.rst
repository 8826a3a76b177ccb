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
ports is given here or in the formats of ``doc/specification.rst``
(triangle word, record format, register map and arithmetic).

2. Triangle port
================

2.1 Transfer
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

2.2 Throughput
--------------

With ``rec_ready`` high and records spread evenly over the faces, the block
takes one triangle every cycle while the lanes have capacity for the faces
that the triangles reach (``NUM_LANES`` face setups a cycle). A triangle
that reaches k faces occupies the dispatcher for ceil(k / ``NUM_LANES``)
cycles when every face holds a credit.

3. Record port
==============

3.1 Transfer
------------

A record is taken at a rising edge of ``clk`` at which ``rec_valid`` and
``rec_ready`` are both high. Once ``rec_valid`` is high, it and
``rec_data`` hold until the record is taken. ``rec_valid`` falls without a
transfer only when the core enters reset.

3.2 Order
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

3.3 Back-pressure
-----------------

``rec_ready`` may be low for any number of cycles. The caches then fill, the
faces run out of credits, the dispatcher stops and ``tri_ready`` falls when
the triangle buffer is full. No record is lost or reordered. Back-pressure
alone never closes a batch, because the idle timer counts only while the
pipeline is empty.

4. Register port
================

4.1 Transfer
------------

The request, acknowledge and data timing is given in section 6.1 of the
specification. The acknowledge comes exactly two ``clk_reg`` cycles after
every request that is not ignored, for reads and writes alike.

4.2 Configuration writes
------------------------

A configuration write is acknowledged as soon as the register holds the new
value. It reaches the core later, by the handshake of section 7.2 of the
specification, and is applied only when the pipeline is empty. Software
reads ``STATUS.pending`` until it is 0 before it offers a triangle that
needs the new value. Triangles taken before the configuration was applied
use the old value, whatever the order of the register write and the
triangle transfer.

5. Requests that meet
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
     - The read returns the latest copy sent from the core, which never
       decreases and is at most 2 us old.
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
     - It is acknowledged two cycles later and reads the default values.
   * - Reset of one domain during a configuration handshake
     - The handshake returns to idle on both sides. After ``rst_n`` alone
       the core asks for the configuration again. After ``rst_reg_n`` alone
       the register domain sends its defaults.

6. Resets as seen at the ports
==============================

While the core is in reset, ``tri_ready`` and ``rec_valid`` are low. While
the register domain is in reset, ``reg_ack`` is low and requests are
ignored. The effect of each reset on the contents of the block is given in
section 7.3 of the specification.

7. Pin order
============

The triangle and record pins sit on the south edge in the order of the
neighbouring channel of the geometry pipe, which routes both buses. The order
is frozen with the RTL and is defined below, west to east. The pin script
(``flow/pin_order.tcl``) holds the same lists.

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
