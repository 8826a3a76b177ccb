# Copperhead-CSU

Copperhead-CSU is the cube-map triangle setup unit of a GPU geometry front
end. It takes up to one triangle a cycle in cube-centred FP32 coordinates,
classifies it against the six cube faces, sets it up once for each reached
face (perspective divide, signed 16.8 vertices, edge equations, bounding box,
depth and 1/w planes) and sends 512-bit setup records, batched per face, to
the rasterizer. It is one flat hard macro in ASAP7 with one setup lane,
twelve 64x256 single-port and five 64x64 two-port SRAMs, a 1.47 GHz core
clock and a 100 MHz register port.

![Routed layout](runs/csu_place.png)

**Status: not signed off.** The whole sign-off runs and lists its misses in
`signoff/pending`; routed setup at SS misses by 75 ps inside the lane.

## Targets and results

The figures below come from the layout of commit `bb1fb75` (flow run 3c)
and the runs named in the last column, which are recorded in `runs/`. The
RTL proposed for freeze is that of commit `33d04b5`, which differs from
`bb1fb75` only in how the lane declares its pipeline carries; its synthesised
netlist is proved equal to the RTL. The outline is frozen in
`flow/outline.tcl` at 356.40 x 179.28 um (63,895 um2).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 680 ps, WNS >= 0 | WNS -74.7 ps routed, 102 endpoints; +8.7 ps placed | whole sign-off run 4; flow run 3c |
| Hold at SS and FF | WNS >= 0, 8 ps uncertainty | +3.7 ps at FF, both modes | whole sign-off run 4 |
| Record port, sustained workload | at least 95% of cycles | 97.35% | bench run `workload` |
| Single-face bound | 1/(2s) of cycles | 48.8% over the late run | bench run `oneface` |
| Size | planned 85,000 cells | 121,259 synthesised, 154,695 routed | flow run 3c |
| Outline | 2:1, 63% at start | 356.40 x 179.28 um, 63.5% at synthesis, 70.0% placed | flow run 3c |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router markers, DRC and LVS clean | whole sign-off run 4 |
| SLVT share | at most 25% of cells | 0% (RVT 70.4%, LVT 29.6%) | `make check-vt` |
| Clock-gated flops | at least 90% | 95.7% of 37,400 | `make check-gating` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 | sign-off, mutants |
| Clocks | skew, latency, port registers | skew 52 ps, latency 385 ps at SS, port registers within 12.8 ps | whole sign-off run 4 |
| Scan | 16 chains, every flop | 16 chains shift through, clk_reg on chain 15 | `make check-scan-shift` |
| Reset, four-state | no unknown control output | none | `make check-reset-x` |
| Power at TT, workload | measured | 209.1 mW (SRAMs 69.8 mW) | whole sign-off run 4 |
| Power ratios at TT | idle <= 15%, half rate <= 60% | idle cells 4.6%; half rate 62.8% (missed) | `make check-power` |
| Static IR drop | at most 3% a rail | 2.04% (14.3 mV), 1.2 mW an active SRAM | whole sign-off run 4 |

Open items, each with its cause, are in `signoff/pending`. The design has
one level, so no flat timing across levels is needed.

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
| `make ci` | the test command: RTL checks, flow to detailed routing, equivalence, early sign-off, floorplan checks |
| `make` | every stage to GDS and the hand-off views in `build/handoff/` |
| `make signoff` | the above, then the whole sign-off and the own checks |
| `tests/bench/run.sh` | the testbench runs in Verilator |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. On a
clean clone of commit `956ba0d` it took 60 minutes and closed with 7 passed,
0 failed; the proof of the routed netlist against the RTL ran out its
30-minute budget undecided and stands open in `signoff/pending`, while the
synthesised netlist is proved equal to the RTL in the flow's equivalence
stage.
