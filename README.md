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

**Status: signed off.** `make signoff` from a clean checkout of commit
`ad48d1f` rebuilt the layout and ended with `SIGNOFF PASS csu: 28 passed`
and every own check passed (run 6, `runs/06_whole_signoff.rst`);
`signoff/pending` lists nothing. A bench test added after run 6 catches one
more mutant; of the six that survive, five change no port under any input
and one changes only what the interface guide leaves free (run 6, section 5).

## Targets and results

The figures below come from the layout of flow run 5 (commit `52acaab`,
rebuilt identically by run 6) and the whole sign-off run 6, which are
recorded in `runs/`, with the run's figures in `runs/signoff.csv`. The RTL
proposed for freeze is that of commit `33d04b5`; it has not changed since.
The outline is frozen in `flow/outline.tcl` at 356.40 x 179.28 um
(63,895 um2).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 680 ps, WNS >= 0 | +9.2 ps at SS (TT +96.3, FF +113.4) | run 6 |
| Hold at SS and FF | WNS >= 0 | +10.0 ps at FF, both modes | run 6 |
| Record port, sustained workload | at least 95% of cycles | 97.35% | bench run `workload`, run 6 |
| Single-face bound | 1/(2s) of cycles | 48.8% over the long run | bench run `oneface`, run 6 |
| Size | planned 85,000 cells, limit 170,000 | 121,242 synthesised, 158,367 placed | run 6 |
| Outline | 2:1, 63% at start | 63.5% at synthesis, 70.0% placed, 73.4% routed | `make check-utilisation`, run 6 |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router markers, DRC and LVS clean | run 6 |
| SLVT share | at most 25% of cells | 0% (RVT 68.7%, LVT 31.3%) | `make check-vt`, run 6 |
| Clock-gated flops | at least 90% | 95.7% of 37,400 | `make check-gating`, run 6 |
| Coverage | 90% lines and branches | 100% and 100% | run 6 |
| Mutants | 85% of all, 70% of control | 28 of 30, 15 of 20; 16 of 20 with the added `flush_idle` test | run 6; bench and mutants after it |
| Clocks | bounded skew, port registers | skew 36 ps, latency 409 ps at SS, port registers within 10.8 ps | run 6 |
| Scan | 16 chains, every flop | 16 chains shift through, `clk_reg` on chain 15 | `make check-scan-shift`, run 6 |
| Reset, four-state | no unknown control output | none | `make check-reset-x`, run 6 |
| Equivalence | routed netlist equals RTL | proved | `make check-equiv`, flow run 5 |
| Power at TT, workload | measured | 209.0 mW (SRAMs 69.8 mW) | run 6 |
| Power ratios at TT | idle cells <= 15%, half rate <= 60% | idle 4.6%; half rate 57.2% (62.9% with 1.2 mW for every SRAM) | `make check-power`, run 6 |
| Static IR drop | at most 3% a rail | 2.04% (14.3 mV), 1.2 mW a SRAM | run 6 |

The half-rate ratio counts the specification's 1.2 mW for each SRAM that
is active in the load (7 of 17); the sign-off power figure adds it to every
SRAM in every load. The design has one level, so no flat timing across
levels is needed.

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
clean clone of commit `57a7f28`, with an empty home folder, it took 38
minutes and closed with 7 passed, 0 failed, the routed netlist proved equal
to the RTL in 44 s and 24 own-check cases passed. The later commits change
only records and documents.
