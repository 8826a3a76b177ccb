.. ===========================================================================
.. 01_first_synthesis.rst  First synthesis of the full design
.. ===========================================================================

==============================
Run 01: First Full Synthesis
==============================

1. Purpose
==========

The first synthesis of the whole top level sets the cell count, the number
of lanes and the outline. It ran at SS (RVT and LVT, 0.63 V, 100 C) against
``constraints/csu_func.sdc`` with the register policy that keeps every
register under its source name. The RTL was the working tree at commit
``a21446a``, with ``rtl/csu_lane.sv`` still being edited.

2. Cell Count by Lane Count
===========================

The lane count was swept once, because the lane decides the size. Cells are
those of the synthesis report, area is the Liberty area, and the slack is
the synthesis estimate with ideal clocks.

=========  =======  =========  ===================  ================
Lanes      Cells    Registers  Liberty area (um2)   Worst slack (ps)
=========  =======  =========  ===================  ================
1          126,910  36,780     39,482               -190
2          205,055  54,665     50,961               -260
3          275,539  66,928     61,123               -306
=========  =======  =========  ===================  ================

A lane takes about 75,000 cells and 15,000 flops, against 28,000 in the
plan. Even one lane puts the block above the 110,000 cells that sign-off is
known to handle in one level, and two lanes give nearly twice that. The flow
now builds one lane, as the RTL default does.

3. Cells by Unit
================

The units below are those of one lane, from the netlist's instance names
(``build/flow/floorplan/units.rpt``). Area is the LEF area of the placed
cells, which is what the outline is sized by. It is about half of the
Liberty area above, whose ASAP7 cell areas are not the drawn ones.

================  =======  ======  =========
Unit              Cells    Flops   Area (um2)
================  =======  ======  =========
g_lane[0]         74,986   15,145  10,863
u_emitter         22,578   10,432   4,494
g_face[0..5]      21,230    8,190   3,509
u_tri_buffer       3,372    1,939     635
u_core_ctrl        1,403      478     212
u_dispatch           942      391     149
u_regs               881      360     153
top and syncs      1,501        6     111
total             126,893  36,941  20,126
================  =======  ======  =========

4. Outline
==========

With 20,126 um2 of cells and 19,844 um2 of macros at 63% utilisation, the
core is 354.24 x 177.12 um and the die 356.40 x 179.28 um. The outline is
not frozen yet (``flow/outline.tcl`` does not exist), so it follows the
netlist at every run.

5. Open Points
==============

* The count is 1.5 times the planned 85,000 cells at one lane. The RTL or
  the plan must change, not the flow.
* The synthesis estimate misses 680 ps by 35 ps (FLOW-044) before layout
  repair. The worst paths lie in the lane's area and reciprocal stages.
* No equivalence proof of this netlist was run.
