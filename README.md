# Copperhead-CSU

Copperhead-CSU is the cube-map triangle setup unit of a GPU geometry front
end. It takes up to one triangle a cycle in cube-centred FP32 coordinates,
classifies it against the six cube faces, sets it up once for each reached
face (perspective divide, signed 16.8 vertices, edge equations, bounding box,
depth and 1/w planes) and sends 512-bit setup records, batched per face, to
the rasterizer. It is one flat hard macro in ASAP7 with one setup lane,
twelve 64x256 single-port and five 64x64 two-port SRAMs, a 1.47 GHz core
clock and a 100 MHz register port.

![Routed layout](runs/csu_routed.png)

**Status: release 1.4 signed off.** `make signoff SIGNOFF_RECORD=1` from a
clean checkout of the release commit `cbcbb45`, with the locked limits
found and an empty home folder, ended with `SIGNOFF PASS csu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` and 10 own checks passed, with the clocks check open as listed
(run 16, `runs/13_reset_lanes_pins.rst`). Release 1.4 mends three faults
of release 1.3: a flush pending at a core reset was applied twice, the
record port fell below 95% of cycles with three lanes, and the triangle and
record pin rows overlapped on the south edge (review rows D1 to D3). Like
1.3 it is built by a functional ECO on release 1.2's routed database: `make
start` rebuilds release 1.2's layout from this repository's history and
`make patch` applies the patch of the present RTL and the moved record row
to it with the start cells locked. Releases 1.3 (commit `148e943`), 1.2
(commit `198d607`), 1.1 (commit `56d00d2`) and 1.0.1 (commit `4e11848`) are
kept. The open items, the missed targets among them, are listed below.

## Targets and results

The figures below are those of release 1.4, from the whole sign-off run 16
of commit `cbcbb45` and its own checks, unless another run is named.
Release 1.3's figures (run 15) stand beside them where they changed, and
the runs are recorded in `runs/` (`runs/runs.csv`, and `runs/signoff.csv`
for the sign-off runs). Die area is that of release 1.2: 356.40 x 179.28 um
(63,895 um2) in `flow/outline.tcl`, inside the locked goal of 63,890 to
63,900 um2. The record pins moved east of the triangle pins in 1.4.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 680 ps, WNS >= 0, both modes | +0.83 ps at SS in `func` (TT +101.2, FF +142.9); 1.3: +0.83 | run 16 |
| Hold at SS and FF | WNS >= 0, 8 ps uncertainty, both modes | +0.91 ps at FF and +6.35 ps at SS, both modes; 1.3: +0.79 and +6.35 | run 16 |
| Shift mode setup | 10 ns, WNS >= 0 | +466.5 ps at SS; 1.3: +500.3 | run 16 |
| ECO frozen checks | placement, pins, pin order, outline, clock tree kept | passed, with the 103 removed cells, the 27 new registers and the 538 south-edge pins that the record row's move changed listed under except | run 16 |
| Equivalence of the patched netlist | `equiv` with the resynthesised netlist, `rtl` with the RTL | both passed (`rtl` rests 909 of 116,147 points on 20,000 random cycles) | run 16 |
| Patch size | plan: 400 to 600 cells | 211 added, 103 removed, 0 resized, 0 moved, 1,831 nets rerouted (1.3: 185, 88, 991) | run 16 (`frozen`) |
| Record port, sustained workload | at least 95% of cycles, mask at reset | 97.35% | bench run `workload`, run 16 |
| Record port at two and three lanes | at least 95% of cycles (specification 3.7) | at least 96.5% at three lanes and 96.9% at two, on every stream and draw (1.3: 91.7% to 95.0%) | `make check-rate` |
| South-edge pin order | interface section 8, groups apart | triangle pins 24.49 to 116.94 um, record pins 127.45 to 349.02 um (1.3: 66 pins interleaved) | `make check-floorplan`, run 16 |
| Size | no higher than 1.2's 141,956 cells and 24,533.3 um2 plus the patch | 142,064 cells, 24,549.4 um2 (1.3: 142,053 and 24,547.7) | run 16 |
| Hold buffers | at most 4,300 | 1,143 (1.3: 1,141) | `make report-hold-buffers`, run 16's build |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router markers, DRC and LVS clean | run 16 |
| SLVT share | at most 25% of cells | 0% (RVT 84.5%, LVT 15.5%) | `make check-vt`, run 16 |
| Clock-gated flops | at least 90% | 95.7% of 37,429 | `make check-gating`, run 16 |
| Clock skew at SS | at most 20 ps launch after capture | 25.6 ps on 207 of 32,241 paths: missed, as in 1.3 | `make check-clocks`, run 16 |
| Coverage | 90% lines and branches | 100% and 100% | run 16 |
| Mutants | 85% of all, 70% of control | 27 of 30, 17 of 20 (as in 1.3) | run 16 |
| Scan | 16 chains, every flop | 16 chains shift through in 4,988 cycles | `make check-scan-shift`, run 16 |
| Reset, four-state | no unknown control output | none | `make check-reset-x`, run 16 |
| Reset from random state | every bench run, named seeds | 12 runs under 8 seeds pass | `make check-random-start` on `476e3b1` (RTL and bench of `cbcbb45`) |
| Equivalence, own proof | patched netlist equals RTL | proved | `make check-equiv` on `476e3b1` (layout of run 16) |
| Power at TT, workload | no higher than 1.2's 200.92 mW plus the patch | 201.09 mW (1.3: 200.93) | run 16 |
| Power at TT, half rate | no higher than 1.2's 122.75 mW plus the patch | 122.84 mW (1.3: 122.76) | run 16 |
| Power at TT, idle | no higher than 1.2's 29.31 mW plus the patch | 29.32 mW (1.3: 29.31) | run 16 |
| Power ratios at TT | idle cells <= 15%, half rate <= 60% | idle 5.1%; half rate 55.1% (61.1% with every SRAM) | `make check-power`, run 16 |
| Static IR drop | at most 3% a rail | 2.02% (14.1 mV), 1.2 mW a SRAM | run 16 |

## Margins

All from run 16.

* Setup at SS: +0.83 ps in `func` (TT +101.2 ps, FF +142.9 ps); the flow's own figure after the patch stage is +0.1 ps.
* Hold at FF: +0.91 ps in `func` and in `shift`, on top of the 8 ps hold uncertainty; at SS +6.35 ps.
* Half-rate power ratio: 55.1% of the full load with 1.2 mW counted for each SRAM active in the load, 61.1% with 1.2 mW for every SRAM, as the sign-off power figure counts it. The limit of 60% holds for the first and not for the second.
* Static IR drop: 2.02% of the supply (14.1 mV), with 1.2 mW for each SRAM, against 3%.
* The moved record row lengthened the record nets: wire length rose from 1.5317 to 1.5367 m and power at full load by 0.16 mW against 1.3.

## Closed and open

Closed in release 1.4 (`runs/13_reset_lanes_pins.rst`): the flush applied
twice after a core reset (the core's stale answer, specification 7.2, bench
test `reset_flush`); the record rate with two and three lanes (emitter
queues of 12 and 14 records, `make check-rate`); the interleaved south-edge
pins (the record row east of the triangle row, the floorplan check's order
and gap); ten places of the specification and interface guide where a
reader had to guess, among them `STATUS.pending` after a register reset
alone, which was open since 1.2; the hand-off figures' scan chain lengths,
now traced on the patched layout; release 1.4 itself (run 16). Earlier
releases closed what their sections below list.

Open:

* Clock skew: `make check-clocks` finds 207 register paths with the launch
  clock more than 20 ps after the capture clock at SS (worst +25.6 ps), as
  in 1.3; in run 15, 154 of them ran from the lane's stage-28 face
  registers to the landing registers. The step stands in `signoff/pending`
  under `clocks`; sign-off's setup and hold checks pass on these paths.
  Resizing the late leaves in the patch stage (flow runs 15b and 15c) took
  the count to 16 paths at up to +24.7 ps and was not taken
  (`runs/12_face_mask.rst`, section 4).
* Half-rate power ratio with 1.2 mW for every SRAM: 61.1% against the aim
  of 60%, as in 1.2 (what holds it up: `runs/11_landing_select.rst`).
* Idle power is 29.32 mW, against 29.175 mW in 1.1, which 1.2 was to
  undercut.
* Mutants 17, 19, 27, 91, 101 and 108 of run 16's draw survive, the sites
  of 1.3's survivors, and 19, 101 and 108 are seen by no port test. The
  draw simulates a netlist without scan chains, so shifting registers out
  after traffic is not available to it. No mutant of the draw lies in the
  new logic.
* The handshake mend is tested at discrete offsets of the resets at one
  phase of the two clocks; no formal proof of it was made, and sign-off's
  crossings check judges structure only. The reported double apply of the
  defaults at power-up was reproduced only by the sweep of the two reset
  releases, not at the bench's own power-on phase.
* `make check-rate` draws from pools of 240 triangles, so the face counts
  of a random draw differ by up to 5.1%, above the 4% of the fault report;
  the dealt draw keeps them equal. The two- and three-lane blocks were
  simulated only: their synthesis, area and timing were not run.
* The patch tells changed end points apart by random patterns;
  sign-off's `equiv` proves the result. Whether the patch stage alone
  would have mended the two ends of 1.2's named ECO edits was not measured.
* The power of the patch's own cells by group (`make report-power-groups`)
  was not read for 1.3 or 1.4; the totals rose by 0.17 mW at full load
  since 1.2, 0.16 mW of it with the moved record row.
* Bench weaknesses: the applied copy loaded from the register snapshot
  (review finding R18) shows only with a register reset that outlasts the
  pipeline drain; no test keeps offering across a mask write; the waits
  for the snapshot and the defaults have no bound in the documents; the
  stand-in `tests/bench/csu_stub.sv` fails the mask runs and, as before,
  `regs`, `oneface` and `mixed_guard`, and cannot run the rate tests;
  four pairs of tests share a run, as sign-off takes at most 12.
* `make check-equiv-rtl` was not run against 1.3's RTL; against 1.1 it was
  undecided on 1.2.
* Hand-off views: the stand-alone SDCs are exact only for setup at SS and
  hold at FF; the views' clock-to-output arcs carry no derate; the view
  writer drops exceptions given with `-to` alone.
* The SRAM views are typical only, so paths into and out of the macros are
  estimates at SS and FF.
* A clean build spends about 17 minutes rebuilding release 1.2's layout,
  and `make` runs the three power runs after every layout change.

## Release 1.4

Release 1.4 is commit `cbcbb45`. The whole sign-off run 16 was made from a
clean checkout of it, with the locked limits found, an empty home folder
and an empty build folder: `SIGNOFF PASS csu: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`, in 5,755 s at `-j 3`, with
`frozen`, `equiv` and `rtl` judged, and 10 own checks passed, with the
clocks check open as listed. Its figures are in `runs/signoff.csv`. The
routed database's sha256 begins `a8752673dd82dd7e`.

* RTL changes: the core answers a configuration request that was up when
  it left reset with `cfg_stale`, and only that answer makes the register
  domain withdraw it (`u_regs.want_seen` is gone, `cfg_stale` and its
  synchroniser are new); the emitter's queues hold 12 records with two
  lanes and 14 with three. The synthesised one-lane netlist is byte for
  byte unchanged by the second.
* Layout: release 1.2's final database rebuilt by `make start`, with the
  patch of the present RTL (47 end points, 1 register retired) and the
  record row placed again 10.5 um east of the triangle row, its 514 nets
  routed to the moved pins. 211 cells added, 103 removed, none moved or
  resized; 513 record pins moved. Outline, macros, grid, triangle and west
  pins, constraints and margins are those of 1.3.
* No script of release 1.3's patch became unneeded: the same stages build
  1.4 from release 1.2's database.
* Tests: bench test `reset_flush` in the `resets` run, `make check-rate`
  (a step of `make ci`), the floorplan check's south-edge order with the
  cases `pin_order` and `pin_gap`; each fails on release 1.3.
* Hand-off set: written by `make` into `build/handoff/` from the 1.4
  layout; `doc/integration.rst` gives the (H) figures of run 16's build.
* Missed targets: the clock-skew bar and the third reading of the
  half-rate ratio, under "Open" above.

## Release 1.3

Release 1.3 is commit `148e943`. The whole sign-off run 15 was made from a
clean checkout of it, with the locked limits found, an empty home folder
and an empty build folder: `SIGNOFF PASS csu: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`, in 5,975 s at `-j 3`, with
`frozen`, `equiv` and `rtl` judged, and 10 own checks passed, with the
clocks check open as listed. Its figures are in `runs/signoff.csv`. The
routed database's sha256 begins `9511b46a00aeb524`.

* RTL change after the freeze (commit `dad2fb2`), its reason the new
  register `FACE_MASK`: interface guide 5.3, specification 3.3, 3.8, 7.2
  and 7.3, integration section 11, review rows R17 to R23.
* Layout: release 1.2's final database (sha256 `351f8d8a2f91f450`),
  rebuilt by `make start` from commit `198d607`, with the functional patch
  of `make patch` (`flow/eco_patch.py`, `flow/eco_apply.tcl`,
  `tools/patch.tcl`): 39 end points, 185 cells added, 88 removed, none
  moved or resized. Pins, outline, macros, grid, constraints, uncertainties,
  derates and margins are those of 1.2.
* Bench: two 1.2 checks changed where the specification did (the `ID`
  value and address 0x06); runs `face_mask`, `mask_change` and
  `mask_resets` added (`runs/12_face_mask.rst`, section 5).
* Hand-off set: written by `make` into `build/handoff/` from the 1.3
  layout; `doc/integration.rst` gives the (H) figures of run 15's build.
* Missed targets: the clock-skew bar and the third reading of the
  half-rate ratio, under "Open" above.

## Release 1.2

Release 1.2 is commit `198d607`. The whole sign-off run 14 was made from a
clean checkout of it, with the locked limits found, an empty home folder
and an empty build folder: `SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, in 5,657 s at `-j 3`, and
10 own checks passed, with the clocks check open as listed. Its figures are in `runs/signoff.csv`. The routed database's sha256
begins `351f8d8a2f91f450`.

* RTL change after the freeze (commit `e2008e3`), its reason the
  top-level row of the power table: the landing-record select of each face
  holds on the face of the lane's last record instead of taking the lane's
  valid bit, so the 483-bit record bus from the lane to the faces no longer
  falls to zero between records. Specification 3.5 and 3.6 say what the
  record bus, the select and the landing registers hold in a cycle without
  a record. No other RTL changed, and the bench, its model and its cases
  are those of 1.1.
* Layout: outline, pins, macros, grid, constraints and margins as in 1.1;
  named ECO edits for two ends (`tools/eco_edits.tcl`), each with its reason.
* Changes against 1.1: power at TT 202.89 to 200.92 mW at full load, 128.28
  to 122.75 mW at half rate, 29.175 to 29.31 mW idle; cells 142,930 to
  141,956; cell area 24,680.6 to 24,533.3 um2; hold buffers 2,438 to 1,132.
  The table before and after is in `runs/11_landing_select.rst`, section 4.
* Hand-off set: written by `make` into `build/handoff/` from the 1.2
  layout; `doc/integration.rst` gives the (H) figures of run 14's build.
* Missed targets: idle power, the third reading of the half-rate ratio and
  the clock-skew bar, under "Open" above.

## Release 1.1

Release 1.1 is commit `56d00d2`. The whole sign-off run 13 was made from a
clean checkout of it, with the locked limits found, an empty home folder
and an empty build folder: `SIGNOFF PASS csu: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, in 5,148 s at `-j 3`,
and 11 own checks passed. Its figures are in `runs/signoff.csv`. The
routed database's sha256 begins `36a98d03dae9392d`.

* Changes from release 1.0.1: power and area recovery in the flow alone,
  with the RTL, constraints, bench and margins unchanged
  (`runs/10_power_area_recovery.rst`, which gives the table before and
  after and each fix with its cause). Cells 149,822 to 142,930, cell area
  25,049.0 to 24,680.6 um2, hold buffers 8,670 to 2,438, LVT cells 32.1%
  to 15.6%, power at TT 205.09 to 202.89 mW at full load and 129.60 to
  128.28 mW at half rate; idle 29.17 to 29.18 mW.
* Hand-off set: as in 1.0.1, written by `make` into `build/handoff/` from
  the 1.1 layout; `doc/integration.rst` gives the (H) figures of run 13's
  build.
* Missed targets: idle power (29.175 against 1.0.1's 29.168 mW) and the
  third reading of the half-rate ratio (63.228% against 63.189%); release
  1.2 lowers the second and not the first.
* Open: the items under "Open" above.

## Release 1.0.1

Release 1.0.1 is commit `4e11848`. Its design, flow and bench files are
those of commit `cb400d1`, from a clean checkout of which the whole
sign-off run 10 passed; the commits after `cb400d1` change only records
and documents. `make` on a checkout of `4e11848` with the locked files in
place rebuilt the final database of run 10, sha256 `af99e93fca972b82...`,
on the machine of release 1.1.

* Changes from release 1.0 (the commit that added its section, whose
  design was signed off in run 9 of `c0ee5bb`): the hand-off views stage
  measures the clock arrivals from the clock pins as well (`ba101dd`), so
  that the insertion delay of `doc/integration.rst` and the view check no
  longer count the port driver's delay; the Liberty views, the layout and
  the hand-off SDCs are unchanged. The bench run `reg_reset` is added
  (`cb400d1`). RTL, constraints and layout are those of release 1.0.
* Contents: the frozen RTL (`rtl/`), the constraints of `func` and `shift`,
  the flow that rebuilds the layout from them (`make`), the testbench and
  the own checks.
* Hand-off set, written by `make` into `build/handoff/` and not kept in the
  repository: `csu.gds`, `csu.lef`, `csu.def`, `csu.v`, `csu.spef`,
  `csu_ss.lib`, `csu_ff.lib`, `csu_func.sdc`, `csu_shift.sdc`,
  `csu_power.txt`, and `figures.txt` from `make handoff-figures`
  (`doc/integration.rst`, section 10).
* Sign-off: run 10, `SIGNOFF PASS csu: 28 passed`, figures in
  `runs/signoff.csv`.
* Open: the items under "Open" above.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, clocking, budgets, floorplan |
| `doc/interface.rst` | ports, record format, registers, pin order, outcomes |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `runs/` | run records and the table of runs (`runs/runs.csv`) |
| `tools/README.rst` | the tools of each flow step and their versions |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/macro_models/` SRAM models |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, lane and unit tests, own-check cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, grid, scan, placement, clock tree, routing; the ECO's start and patch |
| `tools/` | synthesis script, tool command lines and hooks |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator and Python 3, all installed on the build machine. The
release layout starts from release 1.2's, which `make start` rebuilds from
commit `198d607` of this repository, so a checkout needs the repository's
history: a shallow clone stops at that step with a message (`git fetch
--unshallow` mends it).

| Command | Result |
|---|---|
| `make ci` | the test command: RTL checks, release 1.2's layout and the patch, equivalence of the patched netlist, early sign-off, floorplan checks, check cases, record rate at each lane count, random-start runs |
| `make` | every stage to GDS and the hand-off views in `build/handoff/` |
| `make start`, `make patch` | release 1.2's final database (checked by its sha256), and the functional ECO on it |
| `make signoff` | the above, then the whole sign-off and the own checks (`SIGNOFF_RECORD=1` records the figures) |
| `make report-power-groups` | power by group, kind and unit at the three loads, from the sign-off power runs |
| `make report-power-nets` | the cells and nets of chosen power rows one by one, at the three loads |
| `make report-hold-split` | sign-off's worst hold slack by kind of endpoint, SRAM inputs apart |
| `make check-equiv-rtl` | equivalence of the RTL with an earlier release's (undecided on 1.2) |
| `tests/bench/run.sh` | the testbench runs in Verilator |
| `make check-rate` | the record-rate tests at three, two and one lanes, random and dealt draws |

The stages `floorplan` to `eco` still build a layout of the present RTL
from scratch, which is not the release.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. On a
clean clone of commit `f98aace`, with an empty home folder, it took about
47 minutes and closed with 9 passed, 0 failed. The commits after `cbcbb45`
add one lane count to `make check-rate`, have the hand-off figures read the
scan chains from the patched layout, and add records and documents.
Specification 7.2 and the crossing reason of `cfg_want` and `cfg_stale` in `signoff/csu.toml`
say when one configuration request gets both answers (a core reset that
clears the acknowledge before it has crossed); the reason is text only, and
sign-off's crossings check alone passed 6 of 6 with it.
