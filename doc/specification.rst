.. ===========================================================================
.. specification.rst  Copperhead-CSU block specification
.. ===========================================================================

==================================
Copperhead-CSU Block Specification
==================================

1. Design
=========

Copperhead-CSU is the cube-map triangle setup unit of a GPU geometry front
end. It accepts up to one triangle per cycle in cube-centred FP32
coordinates, finds the cube faces that the triangle reaches, sets the
triangle up once for each reached face in one of ``NUM_LANES`` setup lanes,
and stores the 512-bit setup records in per-face plane caches. Closed
batches of records leave face by face on the record port to the rasterizer.
One unit sits in each geometry front end, eight to a chip, and draws shadow
and environment cube maps in one pass.

The block is one flat hard macro in ASAP7. It runs the core clock ``clk`` at
1.47 GHz (0.680 ns) at the SS corner (0.63 V, 100 C) and the register port on
its own asynchronous clock ``clk_reg`` at 100 MHz. It holds twelve
single-port 64x256 SRAMs (the plane caches) and five two-port 64x64 SRAMs
(the triangle buffer).

The data flow is one pipeline. A triangle enters the triangle buffer, is
classified against the six faces, waits in the dispatcher's head register
until every reached face is granted to a lane, and is set up in the lanes.
Each record is written into its face's plane cache. The emitter reads closed
batches out to the record port.

1.1 Parameters
--------------

The block has one parameter.

=============  =======  =======  =================================================
Parameter      Default  Range    Meaning
=============  =======  =======  =================================================
``NUM_LANES``  1        1 to 3   setup lanes, each one face setup a cycle at peak
=============  =======  =======  =================================================

The first synthesis of the whole block gave 81,000 cells a lane and 52,500
cells for the rest, so the block is built with one lane, the value in range
nearest the planned 85,000 cells. The lane was then made smaller, and the
planned size is corrected to the synthesised count of the frozen RTL,
121,000 cells, of which 69,000 are the lane and 22,800 the emitter.

2. Ports
========

The ports, the triangle word, the cull modes and the handshakes are given in
section 2 of the interface guide, ``doc/interface.rst``, which holds every
rule that can be seen at the block's pins and registers.

3. Operation
============

3.1 Triangle buffer
-------------------

Triangles are written into a 64-entry buffer held in five two-port 64x64
SRAMs (320 bits an entry). ``tri_ready`` is high while the buffer has a free
entry after counting the triangles in flight to it, the block is enabled, and
no flush or configuration is waiting (section 3.8). The buffer is read in
order into the operand register, which feeds only the six face classifiers.
A delay line as deep as the classifiers carries the triangle to the
dispatcher's head register, where it arrives with its face and clip masks.
The buffer read, the operand register and the delay line advance together
whenever the head register is empty or its last remaining face is granted,
so one triangle can be taken every cycle.

3.2 Face frames
---------------

Each face has a frame (u, v, d) taken from the vertex (x, y, z) by the
standard cube-map axis and sign table. Only swizzles and sign changes are
used, so the frames are exact. Face pixel coordinates are X = u/d * S/2 and
Y = v/d * S/2 with the origin at the face centre, where S is the face size.

====  ======  ======  ======  ======
Face  Name    u       v       d
====  ======  ======  ======  ======
0     +X      -z      -y      +x
1     -X      +z      -y      -x
2     +Y      +x      +z      +y
3     -Y      +x      -z      -y
4     +Z      +x      -y      +z
5     -Z      -x      -y      -z
====  ======  ======  ======  ======

Before the table is applied, a denormal coordinate is replaced by +0. A
negation flips the sign bit, so a zero coordinate can become -0.

3.3 Classification
------------------

Each of the six classifiers decides, for its face, whether the triangle is
culled, gets a clip record or gets a setup. Comparisons are ordered FP32
comparisons in which -0 equals +0. Nothing in the classifier rounds.

A triangle with an infinite or NaN coordinate reaches no face. Otherwise the
face is culled when all three vertices lie strictly outside one of its five
planes:

* u > d for every vertex, or u < -d for every vertex,
* v > d for every vertex, or v < -d for every vertex,
* d < n for every vertex, where n is the programmed near distance.

A face that is not culled gets a clip record when some but not all vertices
have d < n (the triangle crosses the near plane), or when a vertex lies
outside the guard band. A vertex with d >= n lies inside the guard band when
both ``|u|`` and ``|v|`` are strictly less than d * 2^(15 - F), where F is the
programmed face size exponent (S = 2^F). The test is exact: it compares the
magnitude's bit pattern with d's bit pattern plus (15 - F) in the exponent
field, and a sum that reaches the infinity pattern counts as inside. The
guard band is therefore +/-16384 pixels from the face centre at every face
size, and every edge term of the setup record fits in signed 16.8 fixed
point.

Every other face gets a setup if it is enabled. Bit f of the applied
``FACE_MASK`` (section 3.8) enables face f, numbered as in section 3.2. A
face whose bit is 0 is not reached, whatever the tests above give. It gets
no setup or clip record, takes no credit or cache position, and counts in
no counter, so it adds nothing to ``REC_COUNT``, ``CLIP_COUNT`` or
``CULL_COUNT``. A triangle that reaches no enabled face is dropped and
counted in ``DROP_COUNT``, and ``TRI_COUNT`` still counts it as accepted.
Under a mask of 0 every triangle is dropped and no record is made.

The enable is a term at the input of the classifier's last-stage reach
register, which is set when the coordinates are finite, the face is not
culled and the face is enabled. The reach registers feed the dispatcher
with no register between, so an enable applied after them would add a term
to the grant, mask update and advance, which section 8.3 keeps to
registered inputs. Applied at their input, it leaves those paths unchanged.

3.4 Dispatch and credits
------------------------

The dispatcher holds one triangle in its head register with its mask of
remaining faces. Each cycle it grants the lowest-numbered remaining faces
that hold a credit, up to one a lane, in face order: lane 0 takes the lowest
granted face, lane 1 the next. A face that has no credit blocks the faces
after it, so every face receives its records in primitive order. The grant,
the mask update and the advance use registered inputs only.

Each face keeps a count of reserved cache positions. A grant adds one. A read
of a record from the cache, and a back-face or degenerate cull of one of the
face's setups, take one away. When a batch closes short with n records, the
32 - n positions that it leaves unused are added, and they are taken away
again when that batch has been read out. A face holds a credit while its
count is below 64. Records in a lane or in a face's landing register are
therefore counted until they are read.

3.5 Setup lanes
---------------

A lane never stalls. It takes the head triangle and the granted face's
number in the grant cycle and delivers that face's record, clip record or
cull exactly L = ``CSU_LANE_LATENCY`` cycles later (section 4.5). The records
of one grant cycle belong to different faces, so no face receives two
records in a cycle. A lane that is not granted sees no operand change.
The lane's record output holds its last record between records. Only its
face number and clip bit, which also carry the face of a cull, change with
a culled setup.

3.6 Plane caches
----------------

Each face has two single-port 64x256 SRAMs. Macro A holds record bits
[255:0] and macro B bits [511:256]; both are accessed together at one
address. The 64 positions form a ring of two 32-position batch areas
(positions 0 to 31 and 32 to 63). A face fills one batch at a time from the
start of an area. A batch closes when its 32nd record is written, or at a
flush or idle close if it holds at least one record. The next batch then
starts at the start of the next area, behind the read pointer, so a batch
can fill the positions that the batch before it in the same area has
already given up.

A cache is either read or written in a cycle. Reads take priority. A record
that arrives while its face is being read waits in the face's landing
register and is written in the next cycle in which the face is not read. If
a record arrives while the landing register is full, the read of that cycle
is not made and the landing register is written, so no record is ever lost.

Each face receives the lane's record through a select of its own, and a
face whose select is off receives zero. The select is on in a cycle in
which the lane's record is for the face. In a cycle in which no record is
for the face, it is on while the lane sends no record and the last record
that the lane sent went to this face. The select therefore never changes
with the lane's valid bit alone, and the record bus and the selected face's
inputs hold between records. The landing register loads only in a cycle in
which a record for its face arrives, and holds otherwise.

Up to release 1.1 the select was the lane's valid bit and the face compare.
Synthesis shared the valid term across the six faces as one 483-bit bus
from the lane to the caches, which fell to zero after each record and rose
again with the next. At half rate, where records come in 0.43 of the
cycles, that bus toggled as often as at full load and took 8.1 mW at both
loads, 6% of the half-rate load. This is why the select was changed after
the RTL freeze, in release 1.2.

3.7 Emitter
-----------

Closed batches leave in the order in which they closed, and the records of a
batch leave in the order in which they were written, which is primitive
order. The emitter reads the current batch and, where the next closed batch
belongs to another face, that batch at the same time, each into a queue of
its own, so the record port stays busy across batch boundaries and across
the read cycles that a face gives up to its landing register. ``rec_data``
comes from a register and is held while ``rec_ready`` is low.

A face that receives a share s of all records, with s above one half, limits
the record port to 1/(2s) of the cycles in a long run, because a single-port
cache cannot be filled and read in one cycle. When records are spread evenly
over the six faces the record port carries a record in at least 95% of
cycles while triangles are offered faster than the port drains them. Each
queue holds 8 records with one lane, 12 with two and 14 with three, where a
face that is being read also takes records from several lanes and refuses
more reads to its landing register.

3.8 Flush, idle close and configuration
---------------------------------------

The pipeline is empty when the triangle buffer, the classifiers, the head
register, the lanes and all six landing registers hold nothing. A flush, an
idle close and a new configuration each act behind every triangle accepted
before them:

* A flush request or a new configuration holds ``tri_ready`` low from the
  cycle in which it reaches the core until it has been applied.
* It is applied in the first cycle in which the pipeline is empty. A flush
  closes every open batch that holds a record. A configuration replaces the
  core's copy of every field at once.
* The idle timer counts cycles in which the pipeline is empty and some open
  batch holds a record. When it reaches ``IDLE_TIME`` every open batch that
  holds a record closes and the timer restarts. Any accepted triangle and
  every apply restart it. Back-pressure on the record port alone never
  closes a batch.

Records of triangles accepted before the change always use the configuration
that was in force when they were accepted. This holds for ``IDLE_TIME`` too:
in the cycle in which a new configuration is applied the idle timer is still
compared with the old value, and the new value holds from the next cycle.

As for ``NEAR``, the core keeps two copies of ``FACE_MASK``. The holding
copy is loaded when the core copies a snapshot, and the applied copy is
loaded from it at the apply. The classifiers read only the applied copy.
Because the apply waits for the empty pipeline, every triangle is
classified with the mask that was in force when it was accepted, and the
first triangle accepted after the apply uses the new mask. The outcome
where a mask change meets other activity is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Mask written while triangles wait in the triangle buffer or are in
       the pipeline
     - ``tri_ready`` falls when the snapshot reaches the core. The waiting
       triangles are classified with the old mask. The new mask is applied
       in the first cycle in which the pipeline is empty, and triangles
       accepted after that use it.
   * - Open batches on a face that the new mask disables
     - The apply leaves them as they are. They keep their records and stay
       open, and the next flush or idle close closes them as it closes the
       open batches of every other face. With ``IDLE_TIME`` at 0 only a
       flush closes them. If the face is enabled again first, its next
       records join the open batch. Records made under the old mask count
       in ``REC_COUNT`` when they are sent.
   * - Flush written with a mask change
     - A flush and a mask carried by one snapshot are applied together.
       The flush closes every open batch that holds a record, those
       of the faces that the mask disables included, before any record of a
       triangle accepted after the apply can land. A flush in another
       snapshot is applied in its own apply, and closes the batches open at
       that time.
   * - Idle close due in the cycle of the apply
     - The idle close takes place and closes every open batch that holds a
       record, those of disabled faces included. The apply restarts the idle
       timer.
   * - Mask of 0
     - Every triangle accepted under it is dropped and counted in
       ``DROP_COUNT`` and ``TRI_COUNT``. No record is made and no credit or
       cache position is used. Batches already open are treated as in the
       second row.

4. Arithmetic
=============

4.1 Number format
-----------------

FP32 is IEEE 754 binary32 with these exceptions, which hold for every
operation below:

* A denormal operand is taken as zero of its sign.
* Each result is the exact result rounded to 24 significant bits, to nearest
  with ties to even, with an unbounded exponent. A rounded magnitude below
  2^-126 becomes zero with the sign of the exact result; an exact zero sum is
  +0. A rounded magnitude of 2^128 or more becomes infinity.
* Infinities follow IEEE 754. Every NaN result is 0x7FC00000.

The operations are ``fmul(a, b)``, ``fsub(a, b)``, ``fadd(a, b)``,
``itof(k)`` (a signed integer to FP32, rounded as above) and ``recip(a)``.
Scaling by a power of two, written ``* 2^k``, is exact in every use below.

4.2 Reciprocal
--------------

``recip`` uses a 256-entry seed table and one Newton step in integer
arithmetic. For a normal operand a = (-1)^s * M * 2^(e - 23), with M the
24-bit significand (2^23 <= M < 2^24):

* If M = 2^23 the result is (-1)^s * 2^-e, flushed to zero when below 2^-126.
* Otherwise i = M[22:15] and the seed is
  Y0 = floor((2^20 + q) / (2q)) with q = 513 + 2i (a 10-bit value from 512
  to 1022, standing for Y0 / 2^10).
* P = M * Y0, E = 2^34 - P, E' = floor(E / 2^10), Y1 = Y0 * E'.
* The result is (-1)^s * Y1 * 2^(-33 - e), rounded to FP32 as in 4.1.

Zero gives infinity of its sign, infinity gives zero of its sign and NaN
gives 0x7FC00000. The relative error of ``recip`` is below 2^-16.

4.3 Fixed point
---------------

Pixel coordinates are signed 16.8 fixed point in 24 bits. ``tofix(x)`` is
x * 2^(F - 1 + 8) rounded to the nearest integer with ties to even and
saturated to [-(2^22 - 1), 2^22 - 1]. Infinities saturate and NaN gives 0.

4.4 Setup
---------

For a face with setup, the lane computes the following, in this order, from
the face-frame vertices (u_i, v_i, d_i), the programmed near distance n and
face size exponent F. Integer values are exact.

====  ==================================================================
Step  Operation
====  ==================================================================
1     w_i = recip(d_i) for i = 0, 1, 2
2     X_i = tofix(fmul(u_i, w_i)), Y_i = tofix(fmul(v_i, w_i))
3     dX1 = X1 - X0, dY1 = Y1 - Y0, dX2 = X2 - X0, dY2 = Y2 - Y0
4     area = dX1 * dY2 - dX2 * dY1 (49-bit signed, in 2^-16 pixels squared)
5     cull by area and cull mode (interface guide, section 2.1)
6     edges A_i = Y_{i+1} - Y_{i+2}, B_i = X_{i+2} - X_{i+1}, indices mod 3
7     bounding box (interface guide, section 4.5)
8     r = recip(itof(area) * 2^-16)
9     g1 = fsub(w1, w0), g2 = fsub(w2, w0)
10    fx1 = itof(dX1) * 2^-8, and likewise fy1, fx2, fy2
11    wdx = fmul(fsub(fmul(g1, fy2), fmul(g2, fy1)), r)
12    wdy = fmul(fsub(fmul(g2, fx1), fmul(g1, fx2)), r)
13    z0 = fmul(n, w0), zdx = fmul(n, wdx), zdy = fmul(n, wdy)
====  ==================================================================

The 1/w plane is w(x, y) = w0 + wdx * (x - x0) + wdy * (y - y0) in pixels,
with (x0, y0) the first vertex, and the depth plane is z = n * w with z0,
zdx and zdy. The lane thus uses four reciprocals, fifteen multiplies and
four subtractions in FP32 and two 24x24 signed integer products for the area.

4.5 Lane latency
----------------

``CSU_LANE_LATENCY`` is L = 29 cycles from the grant to the record's arrival at
its face. It is a constant of the RTL and does not change with
``NUM_LANES``.

5. Record format
================

The setup record, the clip record and the bounding box are given in section 4
of the interface guide. Section 4 above gives the arithmetic behind each
field.

6. Registers
============

The register port and the register map are given in section 5 of the
interface guide. The configuration fields reach the core by the handshake of
section 7.2.

7. Clocks and resets
====================

7.1 Clocks
----------

The two clocks are asynchronous.

===========  =========  =====================================================
Clock        Period     Domain
===========  =========  =====================================================
``clk``      0.680 ns   core, SRAMs, both wide ports
``clk_reg``  10 ns      register file, register port
===========  =========  =====================================================

In scan shift every clock runs at 10 ns.

7.2 Crossings
-------------

Configuration crosses from the register domain to the core by a four-phase
request/acknowledge handshake. The register domain takes a snapshot of every
configuration field and the flush request into a held register and raises
its request. The snapshot holds ``CTRL.enable``, ``CTRL.flush``, ``NEAR``,
``FACE_SIZE``, ``IDLE_TIME`` and ``FACE_MASK``. The core synchronises the
request, copies the snapshot into its holding register, applies it as in
3.8 and then raises its acknowledge. The snapshot fields are qualified
crossings and need no synchronisers of their own, because they are held for
the whole handshake and the core copies them only after its synchronised
request. The register domain sends a new snapshot when a write has been
made since the last one was taken. Counters cross back to the register
domain by a second handshake of the same kind. Every synchroniser has two
stages.

After a reset the core raises a configuration-wanted level until its first
apply, and the register domain takes a snapshot when it sees that level. A
request that is already high when the core leaves reset belongs to a
handshake from before the reset, and the core answers it with a stale level
in place of the acknowledge. The register domain ends a handshake on either
answer: it counts the request as applied when it sees the acknowledge, and
when it sees only the stale level it withdraws the request and sends the
current register values again. A request gets both answers only when a
reset of the core clears its acknowledge before the register domain has
seen it. The register domain then sees only the stale level and sends the
snapshot again, and the core applies it, a flush included, a second time
after the reset, before it takes a triangle. In every case the first apply
after a reset of the core carries the current values, a pending flush
included.

The core takes a snapshot of its five counters when its synchronised
counter acknowledge is low and the previous handshake has ended, and raises
its counter request in the next cycle. The register domain refreshes all
five counter copies at once, at the ``clk_reg`` edge that follows the first
cycle in which it sees the synchronised request high, and raises its
acknowledge at that same edge. The copies are refreshed at no other edge, so
each handshake refreshes them once and they hold the snapshot until the next
handshake. Because the request passes two synchroniser stages first, a
refresh comes more than two ``clk_reg`` periods after the snapshot that it
copies. The age limits that follow at the register port are given in
section 5.3 of the interface guide.

7.3 Resets
----------

Each reset is synchronised in its own domain by a two-stage synchroniser,
for assertion and release alike, and drives synchronous resets of control registers only. A domain
is in reset from the clock edge at which its synchronised reset is asserted
until the edge at which it is released. ``tri_ready`` and ``rec_valid`` are
low while the core is in reset, and ``reg_ack`` is low while the register
domain is in reset, so no port completes a transfer on that side.

A reset of the core alone empties the triangle buffer, the pipeline and the
caches, and clears the core counters. Records not yet sent are lost. When it
ends, the core asks the register domain for the configuration and keeps
``tri_ready`` low until a snapshot has arrived and been applied.

A reset of the register domain alone restores the register defaults and
clears the counter copies, which the next snapshot from the core refreshes,
possibly in the first cycle after the reset. When it ends, the register domain sends its
defaults to the core as a new configuration, which the core applies behind
the triangles already accepted. A snapshot that the core has already copied
is still applied first.

``FACE_MASK`` follows these rules like every other field. After a reset of
the register domain alone it reads 0x0000003F, and that value reaches the
core with the other defaults. After a reset of the core alone the core asks
for the configuration, and the register domain sends the current register
values, mask included, so the programmed mask is applied before the first
triangle is taken. After both resets together the mask is 0x3F on both
sides.

If the register domain is reset while the core holds a copied snapshot
that carries a new mask, the core applies that snapshot first, behind the
triangles already accepted, and then applies the defaults with a mask of
0x3F. A mask written after that snapshot was taken is lost with the reset,
and so is one in a snapshot that the core had not yet copied.

A handshake in flight when either reset arrives returns to idle on both
sides. Each reset must be held low for at least 30 ns (three ``clk_reg``
periods) and may be applied alone or together with the other, at any time.
In scan test (``test_mode`` high) both synchronised resets are held released.

8. Timing budgets
=================

8.1 Core stage
--------------

The setup budget of one ``clk`` stage at SS is derived below from the
period. Scan flops are RVT or LVT; SLVT cells are kept for named paths.
Once the block is routed, every LVT cell outside the clock network that
has more than 20 ps of setup slack on the extracted wires is tried as RVT,
and kept where no setup or hold slack falls below the ECO margins.

=========================================  ========
Item                                       ps
=========================================  ========
Period                                     680
Setup uncertainty                          -20
Clock skew between launch and capture      -20
Clock-to-output and setup of a scan flop   -100 to -140
Derate of 5% on the data path              -25
Logic and wire                             about 480
=========================================  ========

A clock gate is clocked about 100 ps before the registers behind it and its
enable has 55 to 62 ps of setup, so an enable path has about 360 ps. An FP32
multiply takes four stages, an add three and a 24-bit integer product two to
three.

8.2 Ports
---------

The port budgets are the specification's external delays, counted from the
mean clock arrival at the block's registers.

==================  ==========  ==========  =======================================
Ports               Input       Output      Inside the block
==================  ==========  ==========  =======================================
``tri_*``           270 ps      270 ps      about 330 ps from pin to flop data input
``rec_*``           300 ps      300 ps      about 240 ps from register to pin
``reg_*``           5 ns        5 ns        register file at 10 ns
every port, shift   5 ns        5 ns        scan shift at 10 ns
==================  ==========  ==========  =======================================

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The
resets are asynchronous and have no budget. Registers on port paths are
clocked within 30 ps of the mean clock arrival, so the port registers of
``tri_valid``, ``tri_data``, ``rec_ready`` and ``rec_data`` take their clock
from the register tree and never from a clock gate.

8.3 Paths fixed by the architecture
-----------------------------------

These paths set the clock and are built into the RTL.

=============================================  ===========================================================
Path                                           Structure
=============================================  ===========================================================
Grant, mask update and advance                 registered inputs only, one cycle
Operand register to the six classifiers         no logic before each classifier's first register
Head register to the lanes' first stages       no logic before the first register
``tri_valid`` into the input register          flop data inputs, not clock-gate enables
``rec_ready`` into the output stage            flop data inputs through one mux level
Macro read to the emitter queues               registered at the face, then a two-stage 6:1 selection
=============================================  ===========================================================

Hold is checked at SS and FF with 8 ps of uncertainty, and the layout keeps
5 ps more where it still estimates wires, which is the 99th percentile of
how far the placement estimate reads hold above the extracted routed wires
at FF (flow run 5). The ECO stage keeps the same 5 ps on the extracted
wires. Hold repair pads only the ends that miss the margin, and the ECO
stage takes out again every delay cell whose ends keep the margin at SS
and FF without it. The SRAMs ask 50 ps of hold at every input and corner.
A write or address register launches through ``SDFHx1`` in about 38 ps at
FF, and an SRAM's clock gate adds about 19 ps behind its clock pin, so a
gate clocked level with the registers leaves the macro inputs about 40 ps
short of hold, which took half of all hold buffers in run 5. Each SRAM
clock gate therefore takes its clock from a tap higher on its branch of the
tree, chosen to lead the register tree by at least 60 ps of early arrival
at FF and by about 1.6 times as much at SS. A tap that falls short of the
lead after placement is sized up, from ``BUFx4`` through ``BUFx8`` to
``BUFx12``. A tap stands by its level's driver, which can lie far from
the gate: a tap net longer than 150 um from tap to gate (x plus y) is cut
into equal pieces by ``BUFx12`` repeaters placed outside the macros, since
in sign-off run 12 one tap wire of 257 um gave its gate's clock pin 0.350
ns of slew at SS, over the 0.32 ns limit, and 11 ps less lead at FF than
the placement estimate showed. Where a branch ends too close to the gate
for that lead (the plane caches of faces 1 and 2), hold buffers at the
macro inputs make up the rest. The write and address paths give
that time from more than 235 ps of setup slack at SS, and the read paths
into the emitter gain it.

9. Floorplan
============

9.1 Outline
-----------

The block is a 2:1 rectangle with its long edge south. The outline is sized
for 63% starting utilisation with the macros counted, from the synthesised
netlist's cell area, and is frozen with the RTL. Routing uses M1 to M7, the
supply straps end on M7, and the block's supply pins are its M7 straps.

The outline at RTL freeze is derived in the table below.

===========================================  ==============
Item                                         Value
===========================================  ==============
Standard-cell area after synthesis           20,016 um2
SRAM area, 17 macros                         19,844 um2
Core at 63%                                  354.24 x 177.12 um
Die, with a 1.08 um margin                   356.40 x 179.28 um (63,895 um2)
===========================================  ==============

9.2 Arrangement
---------------

With one lane the caches take two rows of three face pairs along the north
edge, east of x = 97 um. A face pair is the face's two cache macros with
their pin edges facing a channel of 16.4 um, which holds the face's write
select, landing register and read register. Macro A of each face is
mirrored so that its pins face east, and macro B keeps its pins west.

The five triangle-buffer macros stand in a row just north of the triangle
pins at the south-west, in pairs whose pin edges face shared channels. The
classifiers, dispatcher and register file fill the west column between the
buffer and the caches, and the lane and the emitter take the band under the
caches, with the emitter beside the record pins at the south-east.

Macros are placed by script from queries on their instance names, on a
0.432 x 2.16 um grid common to the sites, rows and tracks, with a halo of
1.08 um. Rows shorter than 14 um beside a macro are left out, because they
cannot hold taps.

10. Clocks, power and test
==========================

10.1 Clock structure
--------------------

``clk`` enters at the west edge and drives one tree that reaches every
register, clock gate and SRAM clock gate of the core. ``clk_reg`` has its
own small tree for the register file. Clock gating has two levels: a gate
for each unit or pipeline stage, enabled by that stage's valid or load
signal, and a gate for each SRAM, enabled by its access. A macro's clock pin
therefore sees an edge only in a cycle in which the macro is read or
written. The SRAM clock gates are clocked ahead of the register tree, as
derived in 8.3. The registers of the triangle and record ports take their clock
from the ungated tree, close to the mean arrival.

Each stage s of a setup lane holds three groups of registers behind gates of
their own. A group loads at a ``clk`` edge only when stage s - 1 (the grant,
for stage 0) held the item given in the table below in the cycle that the
edge ends.

==========  ===================================================  ==========================================
Group       Item held by stage s - 1                             Contents
==========  ===================================================  ==========================================
Control     a valid item                                         face, clip, cull-mode and cull bits
Carry       a valid item that is not culled in stage s - 1       primitive ID, values carried to the record
Setup       a valid setup that is neither a clip record nor      operands and results of the setup
            culled in stage s - 1
==========  ===================================================  ==========================================

The area decides the cull in stage 14, so a culled setup clocks no carry or
setup register from stage 15 on, and an idle lane clocks none. Assertions in
the lane RTL check the carry rule at every stage from 15 to L - 1 in
simulation, reading the valid and cull bits of the stage before rather than
the gate enable. Synthesis leaves them out.

10.2 Power
----------

Power is measured at TT on the routed design with the activity of the
testbench. The loads are defined in the table below.

==============  ===========================================================
Load            Traffic
==============  ===========================================================
Full            the sustained workload, triangles offered every cycle
Idle            clocks running, no traffic
Half rate       a triangle every other cycle, each reaching one face
==============  ===========================================================

Idle standard-cell power must be at most 15% of the full load's
standard-cell power, and the half-rate load's total power at most 60% of the
full load's. Each SRAM counts 1.2 mW while active. A macro is active in a
load when its clock pin sees an edge in the load's window, that is, when it
has Liberty internal or switching power there; the ratio check
(``make check-power``) counts the 1.2 mW for these macros alone, while the
sign-off power figure adds it to every macro in every load, and both totals
are printed. SLVT cells are at most 25% of the cells. Static IR drop is at
most 3% of the supply on each rail, with 1.2 mW for each macro.

10.3 Test
---------

Every flop is a scan flop on one of 16 chains, which are stitched by
location after placement. The ``clk_reg`` flops form a chain of their own,
and no chain ends on the first stage of a synchroniser. ``scan_en`` drives
the test enable of every clock gate, so every register shifts, and
``test_mode`` holds both synchronised resets released. In ``shift`` mode
both clocks run at 10 ns.
