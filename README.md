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

**Status: release 1.1 signed off.** `make signoff SIGNOFF_RECORD=1` from
a clean checkout of the release commit `56d00d2`, with the locked limits
found and an empty home folder, ended with `SIGNOFF PASS csu: 28 passed`
and 11 own checks passed (run 13, `runs/10_power_area_recovery.rst`,
section 5). The RTL is frozen at commit `33d04b5` and unchanged in 1.1,
which recovers power and area in the flow alone. Release 1.0.1 (commit
`4e11848`) is kept and still rebuilds its own layout. Two targets of 1.1
are missed by small amounts, and the open items are listed below.

## Targets and results

The figures below are those of release 1.1, from the whole sign-off
run 13 of commit `56d00d2` and its own checks, unless another run is
named. Release 1.0.1's figures are in `runs/09_clock_pin_views.rst` and
beside these in `runs/10_power_area_recovery.rst`, section 5. The runs are recorded in
`runs/` (`runs/runs.csv`, and `runs/signoff.csv` for the sign-off runs).
The outline is frozen in `flow/outline.tcl` at 356.40 x 179.28 um
(63,895 um2), inside the locked goal of 63,890 to 63,900 um2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 680 ps, WNS >= 0 | +6.8 ps at SS (TT +106.8, FF +153.6) | run 13 |
| Hold at SS and FF | WNS >= 0, 8 ps uncertainty | +2.4 ps at FF and +4.2 ps at SS, both modes | run 13 |
| Shift mode setup | 10 ns, WNS >= 0 | +518 ps at SS | run 13 |
| Record port, sustained workload | at least 95% of cycles | 97.35% | bench run `workload`, run 13 |
| Single-face bound | 1/(2s) of cycles | 48.8% over the long run | bench run `oneface`, run 13 |
| Size | planned 85,000 cells, limit 170,000 | 121,242 synthesised, 142,930 routed | run 13 |
| Hold buffers | at most 4,300 (half of 1.0.1's 8,670) | 2,438 | flow of run 13, `runs/10_power_area_recovery.rst` |
| Outline | 2:1, 63% at start, die area 63,890 to 63,900 um2 | 63,895.4 um2; 63.5% at synthesis, 70.0% placed, 71.3% routed | `make check-utilisation`, run 13 |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router markers, DRC and LVS clean | run 13 |
| SLVT share | at most 25% of cells | 0% (RVT 84.4%, LVT 15.6%) | `make check-vt`, run 13 |
| Clock-gated flops | at least 90% | 95.7% of 37,400 | `make check-gating`, run 13 |
| Coverage | 90% lines and branches | 100% and 100% | run 13 |
| Mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 | run 13 |
| Scan | 16 chains, every flop | 16 chains shift through in 4,972 cycles | `make check-scan-shift`, run 13 |
| Reset, four-state | no unknown control output | none | `make check-reset-x`, run 13 |
| Reset from random state | every bench run, named seeds | 12 runs under 8 seeds pass | `make check-random-start`, CI of `56d00d2` |
| Equivalence | routed netlist equals RTL | proved | `make check-equiv`, CI of `56d00d2` |
| Power at TT, workload | lower than 1.0.1's 205.09 mW | 202.89 mW (SRAMs 69.83 mW) | run 13 |
| Power at TT, idle | lower than 1.0.1's 29.17 mW | 29.18 mW (29.175 against 29.168): missed by 0.007 mW | run 13 |
| Power ratios at TT | idle cells <= 15%, half rate <= 60% | idle 4.9%; half rate 57.3% | `make check-power`, run 13 |
| Cell area | lower than 1.0.1's 25,049 um2 | 24,680.6 um2 | run 13 |
| Static IR drop | at most 3% a rail | 2.04% (14.3 mV), 1.2 mW a SRAM | run 13 |

## Margins

All from run 13.

* Setup at SS: +6.8 ps in `func` (TT +106.8 ps, FF +153.6 ps); the flow's own
  figure after the ECO stage is +4.2 ps.
* Hold at FF: +2.4 ps in `func` and in `shift`, on top of the 8 ps hold
  uncertainty; at SS +4.2 ps. This is 7.5 ps less than in 1.0.1, since the
  hold recovery takes delay cells out down to the flow's 5 ps margin.
* Half-rate power ratio: 57.31% of the full load with the specification's
  1.2 mW counted for each SRAM active in the load (7 of 17), 59.12% with no
  1.2 mW for any SRAM, and 63.23% with 1.2 mW for every SRAM, as the
  sign-off power figure counts it. The limit of 60% holds for the first two
  and not for the third. Against release 1.0.1 the first two readings are
  lower by 0.02 and 0.005 points and the third is higher by 0.04 points
  (63.228% against 63.189%), because most of the power taken out of 1.1
  came off the lane at full load.
* Static IR drop: 2.04% of the supply (14.3 mV), with 1.2 mW for each SRAM,
  against 3%.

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
0.350 ns and its 49.5 ps SRAM lead; release 1.1 itself (run 13).

Open:

* Half-rate power ratio with 1.2 mW for every SRAM: 63.23% against
  63.19% in release 1.0.1 (a target of 1.1 is no worse) and the aim of
  60%. The other two readings are no worse than in 1.0.1. The top-level
  landing-record select takes about 8 mW at both loads; gating it would
  need an RTL change, which was not tried
  (`runs/10_power_area_recovery.rst`, section 2.7).
* Idle power is 29.175 mW against 29.168 mW in 1.0.1, where 1.1 was to be
  lower. Leakage at idle fell by 0.031 mW, but the SRAM clock taps take
  0.546 mW against 0.487 mW: the taps sized up in the tree stage and the
  five tap repeaters toggle at every edge whatever the load
  (`runs/10_power_area_recovery.rst`, section 5). Run 12, without the
  repeaters, read 29.158 mW but failed sign-off on the slew that they
  mend.
* Mutants 102 and 109 survive in sign-off. The lane's clock-enable rule is
  asserted in `rtl/csu_lane.sv` and the assertion fails on both mutants in
  RTL simulation, but sign-off simulates netlists written without
  assertions, where the mutants change only the clocking of the stage-27
  and stage-28 carry registers and no port. Mutants 17, 27 and 91 are equal
  to the design (`runs/06_whole_signoff.rst`, section 5).
* Known weaknesses of the bench, which is locked: a register reset alone
  cannot show a missing reset of `count_copy` at the ports, so only
  `reg_reset` with the core held in reset catches it; the bench's own bit
  and integer variables are not randomised by the random-start runs; the
  behavioural stand-in `tests/bench/csu_stub.sv` fails bench runs `regs`,
  `oneface` and `mixed_guard`; the lane assertion and the counter check
  were seen failing only on scratch copies of the RTL.
* Hand-off views: the stand-alone SDCs are exact only for setup at SS and
  hold at FF; the views' clock-to-output arcs carry no derate (the view
  check applies 0.95 and 1.05); the view writer drops exceptions given with
  `-to` alone.
* The SRAM views are typical only, so paths into and out of the macros are
  estimates at SS and FF, and the SRAM power is the Liberty figure plus
  1.2 mW.
* The ECO stage takes about 10 minutes with the recoveries, and `make` runs
  the three power runs (about 19 minutes) after every layout change.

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
* Missed targets: idle power and the third reading of the half-rate ratio,
  under "Open" above.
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
| `tests/bench/run.sh` | the testbench runs in Verilator |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. On a
clean clone of commit `56d00d2` (release 1.1), with an empty home folder,
it took 43 minutes and closed with 8 passed, 0 failed; its slack step read
+6.8 ps of setup at SS and +2.4 ps of hold at FF on the ECO stage's
layout. The later commits change only records and documents.
