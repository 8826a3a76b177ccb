.. ===========================================================================
.. integration.rst  Integration data of the csu hard macro
.. ===========================================================================

=====================================
Copperhead-CSU Integration Datasheet
=====================================

1. Design
=========

Copperhead-CSU is one flat ASAP7 hard macro with twelve 64x256 single-port
and five 64x64 two-port SRAMs inside. It runs the core clock ``clk`` at
680 ps and the register port on the asynchronous clock ``clk_reg`` at 10 ns.
It has two timing modes: ``func``, and ``shift`` for scan shift with both
clocks at 10 ns. The ports and their behaviour are given in the interface
guide (``doc/interface.rst``), and the function in the specification
(``doc/specification.rst``).

The figures of this datasheet are those of release 1.4, the layout of
commit ``cbcbb45``, on which the whole sign-off run 16 passed. Figures
marked (H) were written by ``make handoff-figures`` into
``build/handoff/figures.txt``, from the build of run 16 itself (the routed
database's sha256 begins ``a8752673dd82dd7e``). Other figures name their
run. Every (H) figure must be taken again
from a new ``figures.txt`` after any change of the layout.

2. Outline and Pins
===================

2.1 Outline
-----------

The block is a rectangle of 356.4 x 179.28 um (63,895 um2) (H), with its
long edge south. The outline is frozen with the RTL. The standard-cell rows
and the SRAMs lie inside a core that keeps 1.08 um from every edge.

2.2 Signal pins
---------------

Every signal pin lies on the south or the west edge, as the table below
shows (H).

=====  =====  ====  ==========================================================
Edge   Layer  Pins  Contents
=====  =====  ====  ==========================================================
South  M5     836   triangle port at the south-west, record port at the
                    south-east
West   M4     113   clocks, resets, register port, scan ports, ``scan_en``,
                    ``test_mode``
=====  =====  ====  ==========================================================

The order of the south-edge buses is that of the neighbouring channel of the
geometry pipe, which routes both of them. It is given west to east in
section 8 of the interface guide, together with the south-to-north order of
the west-edge pins. The pin script ``flow/pin_order.tcl`` holds the same
lists. Measured between pin centres on the routed layout of release 1.4,
the triangle pins span 24.49 to 116.94 um from the west edge at a pitch of
about 0.29 um, and the record pins 127.45 to 349.02 um at about 0.43 um.

3. Power
========

3.1 Supply pins and straps
--------------------------

The block's supply pins are its M7 straps, which run north to south over the
full core height. They are listed in the table below (H).

=====  =====  ======  ========  =========
Net    Layer  Straps  Width     Pitch
=====  =====  ======  ========  =========
VDD    M7     33      0.544 um  10.80 um
VSS    M7     33      0.544 um  10.80 um
=====  =====  ======  ========  =========

Inside the block the grid has M1 and M2 rails on the rows, M5 straps at a
pitch of 5.4 um, M6 straps at 5.4 um and the M7 straps above
(``flow/pdn.tcl``). The SRAMs take their supply from M5 straps of their
own. The drop of section 3.2 holds only with every M7 strap fed, so the
top-level grid must connect to each of them from M8.

3.2 IR drop
-----------

The static drop of the block at the workload's power, with every strap of
M7 fed, is 2.02% (14.1 mV) on VDD and on VSS (run 16, with 1.2 mW added
for each SRAM). The chip's budget is 3% of the supply on each rail, so the block
takes 2.02 points of it and leaves 0.98 points, or 6.9 mV at 0.7 V, for the
drop from the bumps to the M7 straps. The sign-off IR check of run 16 gave
2.01% on VDD and 2.02% (14.1 mV) on VSS (H), with the worst point at the triangle-buffer SRAM
``u_tri_buffer.g_bank[1]`` near the south-west corner.

4. Routing and Keep-out
=======================

The block routes signals on M1 to M7 and ends its supply on M7. The
abstract LEF (``csu.lef``) marks the block's own shapes on M1 to M7 as
obstructions, with gaps between them, so the top level must put a routing
blockage over the whole outline on M1 to M7 and route over the block on M8
and M9 only. No top-level cell or fill may be placed within the outline.
The south-edge pins are reached on M5 and the west-edge pins on M4 from
outside the outline.

5. Clocks
=========

5.1 Insertion delay
-------------------

The insertion delay of a clock is its mean arrival at the block's registers,
counted from the clock pin, with the derates of the constraints and the
extracted wires. SRAMs and clock gates are not counted. The port budgets
count from this mean. It is measured with the slew that the specification's
port driver (``BUFx4_ASAP7_75t_R``) gives the clock pin, but without that
driver's own delay into the pin's load, which the top-level timer counts in
its arrival at the pin. The table below gives it at each corner (H), with
the early and late arrival at the register nearest the mean.

Sign-off and the hand-off SDCs put the specification's driver on every
port, the clock ports too, so every arrival that they count is later by the
driver's delay (column "Driver"). The last column gives the early and late
arrival of the reference register that sign-off then uses for the port
delays, and that the hand-off SDCs carry as numbers (section 10).

===========  ======  ===============  ================  ======  =================
Clock        Corner  Mean arrival ps  Reference ps      Driver  Sign-off ref. ps
===========  ======  ===============  ================  ======  =================
``clk``      SS      415.52           385.95 to 445.09  5.27    390.45 to 451.14
``clk``      TT      312.18           290.16 to 334.20  3.41    293.15 to 338.03
``clk``      FF      252.53           236.09 to 268.96  2.62    238.43 to 271.87
``clk_reg``  SS      168.98           157.47 to 180.50  6.87    163.59 to 188.12
``clk_reg``  TT      125.40           117.05 to 133.78  4.32    120.95 to 138.52
``clk_reg``  FF      100.52           92.67 to 108.40   3.24    95.62 to 111.93
===========  ======  ===============  ================  ======  =================

The Liberty views also carry the spread of each tree, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``clk_reg``, for a tree builder that reads them.

5.2 Balancing against the port budgets
--------------------------------------

Every port budget of the specification counts from the mean arrival L of
the port's clock at the block's registers. When the top-level tree brings
``clk`` to the block's pin at time C, the block's registers see it at
C + L, and an input with a budget D must reach its pin no later than
C + L + D. The top-level registers that drive the block's inputs or take
its outputs must therefore be clocked at C + L, that is, L after the
block's clock pin. The block's clock pin is an early tap of the top-level
tree by the insertion delay of the corner.

A top-level register clocked s later than C + L moves the port's data by s.
A late register (s > 0) costs input setup and output hold, and an early one
(s < 0) costs input hold and output setup. The Liberty arcs of the views
leave the margins below, in ps, against the budgets at each corner (H).
The clock uncertainty of the constraints is taken off them. The setup and
hold arcs of the views carry the block's derates, and the clock-to-output
arcs do not, so the 5% cell derate that a timer puts on a delay arc is put
on those. The margins bound s for each port group.

==========  ======  ===========  ==========  ============  ===========
Ports       Corner  Input setup  Input hold  Output setup  Output hold
==========  ======  ===========  ==========  ============  ===========
``tri_*``   SS      +65.4        +61.9       +41.4         +199.0
``tri_*``   FF      +229.5       +22.7       +222.5        +88.2
``rec_*``   SS      +57.6        +102.5      +23.4         +83.3
``rec_*``   FF      +175.5       +63.7       +195.8        +32.2
``reg_*``   SS      +4837.9      +36.3       +4556.5       +104.4
``reg_*``   FF      +4910.4      +13.7       +4780.6       +45.3
``scan_*``  SS      +75.0        +39.3       +29.2         +87.7
``scan_*``  FF      +203.5       +13.2       +180.3        +31.0
==========  ======  ===========  ==========  ============  ===========

The budgets are 270 ps on ``tri_*``, 300 ps on ``rec_*``, 5 ns on
``reg_*`` and 340 ps (``clk``) or 5 ns (``clk_reg``) on the scan ports
in ``func``, with 0 ps as their minimum. Because L changes from corner to
corner, a top-level tree of other depth tracks it only in part, and the
difference at each corner must fit within these margins. ``make
check-views`` repeats the comparison on every new view.

These margins count from the mean arrival, as the budgets do. Sign-off
counts the port delays from the reference register of section 5.1, with its
late arrival for setup and its early one for hold (last column, where the
driver's delay reaches the reference and the other registers alike), so its
port slacks are smaller by up to 30 ps at SS and 17 ps at FF.

Up to commit ``cbdecde`` the table of section 5.1 and these margins counted
the arrivals with the driver on the clock pin, so L stood too late by the
"Driver" column and every margin was off by as much (input setup and output
hold too small, input hold and output setup too large). The Liberty views
were not affected: they are the same byte for byte either way.

5.3 Register clock
------------------

``clk_reg`` is asynchronous to ``clk``. Configuration and counters cross
between the two domains by four-phase handshakes with two-stage
synchronisers, and the constraints bound the crossing paths to 680 ps
without a timed edge, so ``clk_reg`` needs no balance against ``clk`` at
the top level. Its own port budgets (5 ns of its 10 ns period) count from
its insertion delay in section 5.1, in the same way as those of ``clk``.

5.4 Clock check
---------------

``make check-clocks`` times the final layout once at SS and once at FF, one
corner a session, on wires extracted from the routed DEF with the
platform's layer and via resistances and with the derates of the
constraints. It follows each clock from its pin and sorts the sinks into
registers, clock gates, SRAM clock gates and SRAM clock pins. For each
class it prints the count and the least, mean and greatest arrival, midway
between early and late and counted from the clock pin, so that its mean
over the registers is the insertion delay of section 5.1. It also prints
that mean with the port's driving cell, which is later by the "Driver"
column of section 5.1. The bars that it judges are given in the table
below. The clock gates' lead over their registers is printed as
information only.

==========================================================  ======  ==========
Bar                                                         Corner  Limit
==========================================================  ======  ==========
Launch minus capture arrival on the register paths          SS      20 ps
Port registers of ``tri_*``, ``rec_*`` and ``reg_*``        SS, FF  30 ps
from their clock's mean arrival
SRAM gate lead over the registers' mean early arrival       FF      60 ps
Plane caches of faces 1 and 2: hold at the macro inputs     FF      0 ps
==========================================================  ======  ==========

On the layout of release 1.4 (run 16) the SRAM gates lead the registers
by 65.4 to 95.8 ps at FF and the port registers keep their bar, but the
register skew bar fails: 207 of 32,241 register paths have the launch
clock more than 20 ps after the capture clock at SS, worst +25.6 ps, in
the lane's stage gates and at the landing registers. Sign-off's setup and
hold checks pass on those paths, and the item stands open.

6. Resets
=========

Both resets are active low and asynchronous at the pins. Each enters a
two-stage synchroniser of its own domain, which asserts and releases the
domain's reset on that domain's clock edges, so the clock must run while the
reset is held. The rules are listed below.

* ``rst_n`` and ``rst_reg_n`` must each be held low for at least 30 ns
  (three ``clk_reg`` periods).
* Either reset may be applied alone or with the other, in any order and at
  any time. A handshake in flight returns to idle on both sides.
* After ``rst_n`` the core asks the register domain for its configuration,
  and ``tri_ready`` stays low until that configuration has been applied.
* The wire from each reset pin to its first synchroniser stage is bounded to
  680 ps, and the reset pins have no port budget.
* ``test_mode`` high holds both synchronised resets released.

7. Scan
=======

Every flop is a scan flop on one of 16 chains, stitched by location after
placement (H). Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``clk_reg``.

=========  ===========  ===================
Chains     Clock        Flops in each chain
=========  ===========  ===================
0          ``clk``      2,471
1 to 3     ``clk``      2,470
4          ``clk``      2,474
5          ``clk``      2,478
6 to 13    ``clk``      2,470
14         ``clk``      2,465
15         ``clk_reg``  371
=========  ===========  ===================

The chains hold 37,429 flops. In ``shift`` mode ``scan_en`` and
``test_mode`` are high, every clock gate passes the clock, and both clocks
run at 10 ns, so a full load of the longest chain takes 2,478 cycles, or
24.78 us. Every port of ``shift`` mode has a budget of 5 ns, half of the
period, counted from the mean arrival of its clock. ``scan_en`` and
``test_mode`` are 0 in ``func`` mode. Run 16 shifted a pattern through all
16 chains of the routed netlist in 4,988 cycles without a wrong bit.

8. Power
========

Power is measured at TT on the routed design, with the activity of the
testbench over a window of each load. The loads are full load (bench run
``workload``, triangles offered every cycle), idle (bench run ``idle``,
clocks running with no traffic) and half rate (bench run ``halfrate``, a
triangle every other cycle, each reaching one face). The specification
counts 1.2 mW for each SRAM that is active in a load, while the sign-off
figure adds it for all 17 in every load. The table below gives both totals
(H). Glitch power is left out, because the activity comes from a simulation
without cell delays. The sign-off power checks of run 16 gave the same
figures on the same layout.

==========  =================  ============  ========  ========  ===========  ==========
Load        Window ns          Active SRAMs  Cells mW  SRAMs mW  Sign-off mW  Counted mW
==========  =================  ============  ========  ========  ===========  ==========
Full        411.7 to 1,947.9   17 of 17      131.57    69.51     201.09       201.09
Idle        793.1 to 2,832.9   0 of 17       6.73      22.59     29.32        8.92
Half rate   213.9 to 756.5     7 of 17       72.54     50.29     122.84       110.84
==========  =================  ============  ========  ========  ===========  ==========

The idle cells take 5.1% of the full load's cell power (at most 15%), and
the half-rate load 55.1% of the full load's counted total (at most 60%), or
61.1% with the 1.2 mW counted for every SRAM (H). The report
``csu_power.txt`` holds the same figures.

9. SRAM Views
=============

The platform's SRAMs have typical-corner Liberty views only. Their delays at
SS and FF are the typical ones with a derate of 10%, twice that of the cells
around them, so every path into or out of an SRAM is an estimate at those
corners, in the block and in its views. The SRAM power is the typical
Liberty figure plus 1.2 mW a macro.

10. Hand-off Files
==================

``make`` writes the hand-off files into ``build/handoff/``, and ``make
handoff-figures`` adds ``figures.txt``. They are listed in the table below.
They are build outputs and are not kept in the repository.

====================  =============================================================
File                  Contents
====================  =============================================================
``csu.gds``           layout with the cells and SRAMs merged
``csu.lef``           abstract of the outline, pins and obstructions
``csu.def``           routed layout
``csu.v``             routed netlist
``csu.spef``          extracted parasitics
``csu_ss.lib``        timing view at SS (0.63 V, 100 C)
``csu_ff.lib``        timing view at FF (0.77 V)
``csu_func.sdc``      constraints of ``func``, with the clock arrivals as numbers
``csu_shift.sdc``     constraints of ``shift``, with the clock arrivals as numbers
``csu_power.txt``     power at the three loads
``figures.txt``       the (H) figures of this datasheet (``make handoff-figures``)
====================  =============================================================

The two SDC files read no other file. Their port delays are the budgets
with the clock arrival at the reference register written in, the late
arrival at SS in every ``-max`` delay and the early arrival at FF in every
``-min`` delay, so they time setup as sign-off does at SS and hold as at FF.
Output paths are timed a few picoseconds tighter, because sign-off credits
the clock path that an output shares with the reference register and a
fixed delay cannot. At TT, or for setup at FF and hold at SS, the delays
must be taken again from the sign-off reference arrivals in section 5.1.
The SDCs keep the specification's driver on every port, clocks included, as
sign-off does, so that they time the block as sign-off did.

11. Registers and Software
==========================

11.1 Register map
-----------------

The register map and the behaviour of each register are given in section 5
of the interface guide. Release 1.3 adds one configuration register,
``FACE_MASK``, to the map of release 1.2. The two addresses that differ are
listed in the table below, and every other address behaves as before.

=======  ======================================  ==================================================
Address  Release 1.2                             Release 1.3
=======  ======================================  ==================================================
0x00     ``ID`` reads 0x43535501                 ``ID`` reads 0x43535502
0x06     unlisted, reads 0 and ignores writes    ``FACE_MASK``, read/write, reset 0x0000003F
=======  ======================================  ==================================================

Software tells the two maps apart by the revision in bits [7:0] of ``ID``.
In release 1.3 a write to 0x06 sets ``STATUS.pending`` like a write to any
other configuration register.

11.2 Changing the face mask
---------------------------

Bit f of ``FACE_MASK`` enables face f (0 +X, 1 -X, 2 +Y, 3 -Y, 4 +Z, 5 -Z).
A new mask is put in force as follows:

1. Write the new mask to ``FACE_MASK``.
2. If the open batches of the faces that the new mask disables must be sent
   at once, also write ``CTRL`` with flush set and enable unchanged
   (0x00000003 while the block is enabled). The two writes may come in
   either order. When one snapshot carries both, the flush is applied
   together with the mask, and otherwise in an apply of its own. Without a
   flush those batches stay open until the next flush or idle close.
3. Read ``STATUS.pending`` until it reads 0. The new mask is then in force
   for every triangle accepted from that point on.

Triangles accepted before the change are processed with the mask that was
in force when they were accepted. ``tri_ready`` is low from the moment the
change reaches the core until the pipeline has drained and the mask has
been applied. A mask of 0 is allowed. The block then takes every triangle
and drops it, counting it in ``DROP_COUNT``, and makes no record.

After a reset of the core alone the programmed mask is sent to the core
again without any action of software. After a reset of the register domain
alone ``FACE_MASK`` reads 0x0000003F and the core returns to every face
enabled, so software that uses another mask writes it again and waits for
``STATUS.pending`` to read 0.
