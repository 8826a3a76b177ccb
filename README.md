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

**Status: release 1.0.1, signed off.** `make signoff SIGNOFF_RECORD=1` from
a clean checkout of commit `cb400d1`, with the locked limits found, ended
with `SIGNOFF PASS csu: 28 passed` and every own check passed (run 10,
`runs/09_clock_pin_views.rst`); `signoff/pending` lists nothing. The RTL is
frozen at commit `33d04b5`, and run 10 rebuilt the layout of release 1.0
(run 9 of `c0ee5bb`, `runs/08_whole_signoff.rst`) byte for byte. The open
items are listed below.

## Targets and results

The figures below come from the whole sign-off run 9 of commit `c0ee5bb`
and its own checks, unless another run is named; run 10 of commit
`cb400d1`, on the same layout, gave every one of them again. The runs are
recorded in `runs/` (`runs/runs.csv`, and `runs/signoff.csv` for runs 9
and 10, which recorded the same figures). The outline
is frozen in `flow/outline.tcl` at 356.40 x 179.28 um (63,895 um2), inside
the locked goal of 63,890 to 63,900 um2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 680 ps, WNS >= 0 | +4.5 ps at SS (TT +105.7, FF +121.3) | run 9 |
| Hold at SS and FF | WNS >= 0, 8 ps uncertainty | +9.9 ps at FF and +16.1 ps at SS, both modes | run 9 |
| Shift mode setup | 10 ns, WNS >= 0 | +515 ps at SS | run 9 |
| Record port, sustained workload | at least 95% of cycles | 97.35% | bench run `workload`, run 9 |
| Single-face bound | 1/(2s) of cycles | 48.8% over the long run | bench run `oneface`, run 9 |
| Size | planned 85,000 cells, limit 170,000 | 121,242 synthesised, 149,822 routed | run 9 |
| Hold buffers | at least half of run 5's 17,678 gone | 8,670 (51.0% fewer) | flow run 7f and run 9, `runs/07_hold_buffers.rst` |
| Outline | 2:1, 63% at start, die area 63,890 to 63,900 um2 | 63,895.4 um2; 63.5% at synthesis, 70.0% placed, 71.9% routed | `make check-utilisation`, run 9 |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router markers, DRC and LVS clean | run 9 |
| SLVT share | at most 25% of cells | 0% (RVT 67.9%, LVT 32.1%) | `make check-vt`, run 9 |
| Clock-gated flops | at least 90% | 95.7% of 37,400 | `make check-gating`, run 9 |
| Coverage | 90% lines and branches | 100% and 100% | run 9 |
| Mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 | runs 9 and 10 |
| Scan | 16 chains, every flop | 16 chains shift through in 4,972 cycles, `clk_reg` on chain 15 | `make check-scan-shift`, run 9 |
| Reset, four-state | no unknown control output | none | `make check-reset-x`, run 9 |
| Reset from random state | every bench run, named seeds | 12 runs under 8 seeds pass | `make check-random-start`, CI |
| Equivalence | routed netlist equals RTL | proved | `make check-equiv` on the layout of `c0ee5bb` |
| Power at TT, workload | measured | 205.1 mW (SRAMs 69.8 mW) | run 9 |
| Power ratios at TT | idle cells <= 15%, half rate <= 60% | idle 4.9%; half rate 57.3% | `make check-power`, run 9 |
| Static IR drop | at most 3% a rail | 2.04% (14.3 mV), 1.2 mW a SRAM | run 9 |

## Margins

All from run 9.

* Setup at SS: +4.5 ps in `func`, on a lane slope register (TT +105.7 ps,
  FF +121.3 ps); the flow's own final figure on the same layout is +2.7 ps.
* Hold at FF: +9.9 ps in `func` and in `shift`, on top of the 8 ps hold
  uncertainty of the constraints; at SS +16.1 ps in both modes.
* Half-rate power ratio: 57.3% of the full load with the specification's
  1.2 mW counted for each SRAM active in the load (7 of 17), 59.1% with no
  1.2 mW for any SRAM, and 63.2% with 1.2 mW for every SRAM, as the
  sign-off power figure counts it. The limit of 60% holds for the first two
  and not for the third.
* Static IR drop: 2.04% of the supply (14.3 mV) on VSS and 2.04% on VDD,
  at the triangle-buffer SRAM `u_tri_buffer.g_bank[1]`, with 1.2 mW for
  each SRAM, against 3%.

## Closed and open

Closed: the RTL freeze and the locked outline goal; the hold-buffer
classification and the fixes that took half of them out
(`runs/07_hold_buffers.rst`); the counter-refresh rule and its bench check
(mutant 97 caught); reset tests from random initial state in CI; the
flow-to-sign-off slack correlation (`runs/07_hold_buffers.rst`, section 5);
the hand-off set with its power report, stand-alone SDCs of both modes and
the view check; the integration datasheet (`doc/integration.rst`). Since
release 1.0: the clock insertion delay of the datasheet and the view
check count from the clock pins, leaving out the port driver's own delay
(4.7 ps on `clk` and 13.2 ps on `clk_reg` at SS, run 10), and the bench run
`reg_reset` catches the removed resets of `ctrl_flush` and `count_copy`
(`runs/09_clock_pin_views.rst`).

Open:

* Mutants 102 and 109 survive in sign-off. The lane's clock-enable rule is
  asserted in `rtl/csu_lane.sv` and the assertion fails on both mutants in
  RTL simulation, but sign-off simulates netlists written without
  assertions, where the mutants change only the clocking of the stage-27
  and stage-28 carry registers and no port. Mutants 17, 27 and 91 are equal
  to the design (`runs/06_whole_signoff.rst`, section 5).
* Known weaknesses of the bench: a register reset alone cannot show a
  missing reset of `count_copy` at the ports (the core's next snapshot
  refreshes the copies first), so only `reg_reset` with the core held in
  reset catches it; the bench's own bit
  and integer variables are not randomised by the random-start runs; the
  behavioural stand-in `tests/bench/csu_stub.sv` fails bench runs `regs`,
  `oneface` and `mixed_guard`, so those runs are not shown to pass on a
  model other than the RTL; the lane assertion and the counter check were
  seen failing only on scratch copies of the RTL.
* Hand-off views: the stand-alone SDCs are exact only for setup at SS and
  hold at FF; the views' clock-to-output arcs carry no derate (the view
  check applies 0.95 and 1.05); the view writer drops exceptions given with
  `-to` alone.
* The SRAM views are typical only, so paths into and out of the macros are
  estimates at SS and FF, and the SRAM power is the Liberty figure plus
  1.2 mW.
* `make` runs the three power runs (about 19 minutes) after every layout
  change, and fails when a power ratio fails.

## Release 1.0.1

Release 1.0.1 is the commit that adds this section. Its design, flow and
bench files are those of commit `cb400d1`, from a clean checkout of which
the whole sign-off run 10 passed; the commits after `cb400d1` change only
records and documents.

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
| `tests/bench/run.sh` | the testbench runs in Verilator |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. On a
clean clone of commit `2b1d97e` (the design, flow and bench files of
`cb400d1`), with an empty home folder, it took 43 minutes and closed with
8 passed, 0 failed, the random-start step among them. The later commits
change only records and documents.
