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

**Status: release 1.2 signed off.** `make signoff SIGNOFF_RECORD=1` from a
clean checkout of the release commit `198d607`, with the locked limits
found and an empty home folder, ended with `SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and 10 own checks passed, with the clocks check open as listed
(run 14, `runs/11_landing_select.rst`, section 4). Release 1.2 changes the
RTL after the freeze, for one reason: the per-face landing-record select
took the lane's valid bit, which synthesis shared across the six faces as
one 483-bit bus that fell to zero after every record, and that bus took
8.1 mW at both full load and half rate (the top-level row of the power
table). Releases 1.1 (commit `56d00d2`) and 1.0.1 (commit `4e11848`) are
kept. The open items, the missed targets of 1.2 among them, are listed
below.

## Targets and results

The figures below are those of release 1.2, from the whole sign-off run 14
of commit `198d607` and its own checks, unless another run is named.
Release 1.1's figures stand beside them in `runs/11_landing_select.rst`,
section 4, and in `runs/10_power_area_recovery.rst`, section 5. The runs
are recorded in `runs/` (`runs/runs.csv`, and `runs/signoff.csv` for the
sign-off runs). The outline is frozen in `flow/outline.tcl` at 356.40 x
179.28 um (63,895 um2), inside the locked goal of 63,890 to 63,900 um2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 680 ps, WNS >= 0 | +0.8 ps at SS (TT +109.0, FF +142.9) | run 14 |
| Hold at SS and FF | WNS >= 0, 8 ps uncertainty | +0.85 ps at FF and +6.4 ps at SS, both modes | run 14 |
| Shift mode setup | 10 ns, WNS >= 0 | +496 ps at SS | run 14 |
| Record port, sustained workload | at least 95% of cycles | 97.35% | bench run `workload`, run 14 |
| Single-face bound | 1/(2s) of cycles | 48.8% over the long run | bench run `oneface`, run 14 |
| Size | planned 85,000 cells, limit 170,000 | 121,436 synthesised, 141,956 routed | run 14 |
| Hold buffers | at most 4,300 | 1,132 (1.1: 2,438) | `make report-hold-buffers`, flow of run 14 |
| Outline | 2:1, 63% at start, die area 63,890 to 63,900 um2 | 63,895.4 um2; 71.0% placed and routed | `make check-utilisation`, run 14 |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router markers, DRC and LVS clean | run 14 |
| SLVT share | at most 25% of cells | 0% (RVT 84.5%, LVT 15.5%) | `make check-vt`, run 14 |
| Clock-gated flops | at least 90% | 95.7% of 37,403 | `make check-gating`, run 14 |
| Clock skew at SS | at most 20 ps launch after capture | 25.8 ps on 207 of 32,234 paths: missed | `make check-clocks`, run 14 |
| Coverage | 90% lines and branches | 100% and 100% | run 14 |
| Mutants | 85% of all, 70% of control | 27 of 30, 17 of 20 (1.1: 28 of 30, 17 of 20) | run 14 |
| Scan | 16 chains, every flop | 16 chains shift through in 4,972 cycles | `make check-scan-shift`, run 14 |
| Reset, four-state | no unknown control output | none | `make check-reset-x`, run 14 |
| Reset from random state | every bench run, named seeds | 12 runs under 8 seeds pass | `make check-random-start`, CI of `198d607` |
| Equivalence | routed netlist equals RTL | proved | `make check-equiv`, CI of `198d607` |
| Equivalence with 1.1's RTL | ports equal cycle by cycle | undecided | `make check-equiv-rtl` |
| Power at TT, workload | lower than 1.1's 202.89 mW | 200.92 mW (SRAMs 69.51 mW) | run 14 |
| Power at TT, half rate | lower than 1.1's 128.28 mW | 122.75 mW | run 14 |
| Power at TT, idle | lower than 1.1's 29.175 mW | 29.31 mW: missed by 0.14 mW | run 14 |
| Power ratios at TT | idle cells <= 15%, half rate <= 60% | idle 5.1%; half rate 55.1% | `make check-power`, run 14 |
| Cells and cell area | no higher than 1.1's 142,930 and 24,680.6 um2 | 141,956 and 24,533.3 um2 | run 14 |
| Static IR drop | at most 3% a rail | 2.02% (14.1 mV), 1.2 mW a SRAM | run 14 |

## Margins

All from run 14.

* Setup at SS: +0.8 ps in `func` (TT +109.0 ps, FF +142.9 ps); the flow's own figure after the ECO stage is
  +0.1 ps.
* Hold at FF: +0.85 ps in `func` and in `shift`, on top of the 8 ps hold uncertainty; at SS +6.4 ps. By kind of endpoint at FF (`make
  report-hold-split`): SRAM inputs +23.5 ps, flop data pins +0.85 ps, scan inputs +1.3 ps, clock-gate enables +45.4 ps, output ports +47.2 ps.
* Half-rate power ratio: 55.12% of the full load with the specification's
  1.2 mW counted for each SRAM active in the load (7 of 17), 56.70% with no
  1.2 mW for any SRAM, and 61.10% with 1.2 mW for every SRAM, as the
  sign-off power figure counts it (1.1: 57.31%, 59.118% and 63.228%). The
  limit of 60% holds for the first two and not for the third.
* Static IR drop: 2.02% of the supply (14.1 mV), with 1.2 mW for each SRAM, against 3%.

## Closed and open

Closed: the RTL freeze and the locked outline goal; the hold-buffer
classification and the fixes of release 1.0 (`runs/07_hold_buffers.rst`);
the counter-refresh rule and its bench check (mutant 97 caught); reset
tests from random initial state in CI; the flow-to-sign-off slack
correlation (`runs/07_hold_buffers.rst`, section 5); the hand-off set, the
view check and the integration datasheet (`doc/integration.rst`); the
clock-pin insertion delay and the bench run `reg_reset` of release 1.0.1.
Since release 1.0.1 (`runs/10_power_area_recovery.rst`): the power table
by group, kind and unit (`make report-power-groups`); port buffers kept out
of delay-cell sizing; SRAM taps sized in the tree stage, so that both named
ECO edits are gone; hold repair that pads only the ends that miss, and the
removal of delay cells that the extracted wires do not need (8,670 hold
buffers down to 2,438); LVT-to-RVT recovery on the routed block (32.1% LVT
down to 15.6%); `make check-clocks` judged by sink class against the
specification's bars; the Makefile's sign-off include comment; repeaters
on SRAM tap nets longer than 150 um, which cleared run 12's clock slew of
0.350 ns and its 49.5 ps SRAM lead; release 1.1 itself (run 13). In
release 1.2 (`runs/11_landing_select.rst`): the net-level power report
(`make report-power-nets`), the landing-record select that holds between
records (top-level row 8.11 to 3.12 mW at full load and 8.09 to
1.59 mW at half rate), the named ECO edits for the two ends that
sign-off found on the first 1.2 layout, the split of sign-off's hold
slack by kind of endpoint (`make report-hold-split`), and release 1.2
itself (run 14).

Open:

* Half-rate power ratio with 1.2 mW for every SRAM: 61.10% against the aim
  of 60%, on the third attempt (clock gating in 1.0, flow recovery in 1.1,
  RTL activity in 1.2). It was 63.23% in 1.1. What holds it up: the SRAM
  figure of 20.4 mW, counted in both loads, the idle floor of 8.9 mW, and
  the triangle-buffer macros, which follow the triangles (0.67 of full
  load at half rate) rather than the face setups (0.50).
* Idle power is 29.31 mW against 29.175 mW in 1.1, where 1.2 was to be
  lower. The RTL change does not touch idle. The clock tree rebuilt on the
  new placement takes 0.25 mW more at idle in its ungated part, and the
  SRAM taps 0.11 mW less. Moving each SRAM clock gate beside its tap saved
  0.415 mW at idle on 1.1's placement (flow run 14t), but cut the lead at
  the macro clock pins of faces 1 and 2 to 23 ps at FF against the 60 ps of
  specification 8.3, so it was not taken (`runs/11_landing_select.rst`,
  section 3.2).
* Clock skew: `make check-clocks` finds 207 register paths with the launch
  clock more than 20 ps after the capture clock at SS (worst +25.8 ps), in
  the lane's stage gates and at the landing registers. The step stands in
  `signoff/pending` under `clocks`; sign-off's setup and hold checks pass on
  these paths. A tighter skew limit for the tree builder, no skew on
  purpose and a bounded repair of the tree each left the tree unchanged.
* Mutants: 27 of 30 are caught over all modules, one fewer than in 1.1,
  since the draw now takes mutant 19 from the new select: bit 0 of
  `lane_record_face` stuck at 1. It changes only what face 1's inputs show
  in cycles in which its landing register does not load, so no port shows
  it, and the sign-off command's proof did not settle it. Mutants 102 and
  109 survive as before. The lane's clock-enable rule is asserted in
  `rtl/csu_lane.sv` and the assertion fails on both mutants in RTL
  simulation, but sign-off simulates netlists written without assertions,
  where the mutants change only the clocking of the stage-27 and stage-28
  carry registers and no port. Mutants 17, 27 and 91 are equal to the
  design (`runs/06_whole_signoff.rst`, section 5).
* The equivalence checker could not decide 1.2's RTL against 1.1's
  (`make check-equiv-rtl`, which prints FAIL): the new `lane_record_face`
  registers have no partner, and the landing registers' data pins rest on
  them. A netlist of 1.2 is proved equal to 1.2's RTL, and a copy with one
  landing bit inverted is found different (`tools/README.rst`).
* The ECO stage chooses the ports' reference register when it reads the
  constraints, before any wire is extracted, so it can see a few ps more
  hold on port paths than its own final report and sign-off do. On 1.2 a
  named edit mends the one end that this left short (tri_data[227]);
  reading the constraints after extraction (flow run 14b) is the better
  cure, but its setup repair then ended 1.4 ps short.
* Known weaknesses of the bench, which is locked: a register reset alone
  cannot show a missing reset of `count_copy` at the ports, so only
  `reg_reset` with the core held in reset catches it; the bench's own bit
  and integer variables are not randomised by the random-start runs; the
  behavioural stand-in `tests/bench/csu_stub.sv` fails bench runs `regs`,
  `oneface` and `mixed_guard`; the lane assertion and the counter check
  were seen failing only on scratch copies of the RTL. No port-level test
  can see a mutant of the landing select's held arm.
* Hand-off views: the stand-alone SDCs are exact only for setup at SS and
  hold at FF; the views' clock-to-output arcs carry no derate (the view
  check applies 0.95 and 1.05); the view writer drops exceptions given with
  `-to` alone.
* The SRAM views are typical only, so paths into and out of the macros are
  estimates at SS and FF, and the SRAM power is the Liberty figure plus
  1.2 mW. At FF the worst SRAM input keeps 23.5 ps of hold above the
  view's 50 ps and the 8 ps uncertainty, so the view's hold time may be
  that much short before an SRAM input fails.
* The ECO stage takes about 10 minutes with the recoveries, and `make` runs
  the three power runs (about 40 minutes) after every layout change.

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
| `flow/` | floorplan, pins, macros, grid, scan, placement, clock tree, routing |
| `tools/` | synthesis script, tool command lines and hooks |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator and Python 3, all installed on the build machine.

| Command | Result |
|---|---|
| `make ci` | the test command: RTL checks, flow through routing and the ECO, equivalence of the routed netlist, early sign-off, floorplan checks |
| `make` | every stage to GDS and the hand-off views in `build/handoff/` |
| `make signoff` | the above, then the whole sign-off and the own checks (`SIGNOFF_RECORD=1` records the figures) |
| `make report-power-groups` | power by group, kind and unit at the three loads, from the sign-off power runs |
| `make report-power-nets` | the cells and nets of chosen power rows one by one, at the three loads |
| `make report-hold-split` | sign-off's worst hold slack by kind of endpoint, SRAM inputs apart |
| `make check-equiv-rtl` | equivalence of the RTL with an earlier release's (undecided on 1.2) |
| `tests/bench/run.sh` | the testbench runs in Verilator |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. On a
clean clone of commit `198d607` (release 1.2), with an empty home folder,
it took 53 minutes and closed with 8 passed, 0 failed; its slack step
read +0.8 ps of setup at SS and +0.85 ps of hold at FF on the ECO stage's
layout. The later commits change only records and documents.
