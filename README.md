# Upupa-RVB

Upupa-RVB is the range-view to bird's-eye-view scatter unit of a multi-view lidar fusion SoC. It takes a work unit of 512 range-view pixels (16 signed INT8 channels each) and up to 512 lidar points on a 128-bit AXI4-Stream, quantizes each point into a cell of a 32 x 32 BEV tile, merges the point's pixel feature into that cell with a channel-wise signed max, and sends each point's cell feature, the whole tile and a status beat on a 256-bit AXI4-Stream. Two scatter lanes with merge windows feed four BEV SRAM banks. The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight SRAM macros, as a 4:1 strip between the two backbones.

![Routed layout, run full-6](doc/images/routed.png)

*Routed layout of run full-6 (a fresh clone, commits ebff16e and 088dd4b), drawn by `flow/picture.py` from `make route`. Macros (blue) stand along the south edge with their pin channels facing the centre; ingress pins are on the north edge, egress pins on the south edge.*

**Status: not signed off.** `make signoff RECORD=1` has run from fresh clones with empty build folders through GDS, the views, the full `signoff` run in both modes and the project's checks: run full-3 (commit b8906d5) in one go, and run full-6 (commit ebff16e, brought to 088dd4b when its leakage stage had to run again) as the run of record. In full-6 routing is clean, LVS and DRC pass, and setup (+1.4 ps at SS by sign-off) and hold (+2.9 ps at FF) are met after a Vt repair on the routed database. The verdict of its sign-off run, with the pending list brought up to date and its views committed, is **SIGNOFF OPEN**: 28 checks pass and the two open ones are listed. Two sign-off items stay open in `signoff/pending`: clock-pin slew (77.3 ps at TT, limit 60, 16 of 7,637 pins) and signal slew (14 pins over 0.32 ns at SS, worst 0.327 ns); the project's clock report also puts the slowest port register at 354.3 ps of insertion (limit 350).

## RTL freeze

The RTL is frozen at commit e5d78b5 (`WINDOW_DEPTH` 6, 53,515 cells at synthesis). At 53% starting utilization of cells and macros it gives a core of 348.678 x 88.020 um (30,690.6 um2, 3.96:1) inside a die of 352.998 x 92.340 um (32,595.8 um2), with 2.16 um between core and die on every side. From the freeze on, CI runs the coverage check too, and a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures from run full-6 unless marked; sign-off figures from its `signoff run` (`runs/signoff.csv`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 889 ps | +1.4 ps, at `u_egress.u_port_gate` from `bev_tready` (the flow's own extraction: -86.5 ps before the Vt repair, +5.6 ps after it; +4.0 ps at global route) | `signoff`, run full-6 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +19.8 ps (SS), +2.9 ps (FF) | `signoff`, run full-6 |
| Unit throughput, sustained workload | at most 2,000 cycles | 1,561 cycles | bench `test=workload` |
| Size | about 50,000 cells | 48,228 cells at sign-off's count (buffers and ties aside); 62,381 placed, taps and fill aside | `signoff`, run full-6 |
| Outline | about 4:1, 53% starting utilization | core 348.678 x 88.020 um (3.96:1), 53.0% at floorplan, 58.9% at the end | `make check-utilization`, run full-6 |
| Routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing | run full-6 |
| Clock insertion delay at the port registers | at most 350 ps at SS | 315.7 to 354.3 ps (spread 38.6 ps; sign-off's port-skew bar 44.5 ps passes) | `make check-clock`, run full-6 |
| Clock-pin slew | at most 60 ps at TT (sign-off bar) | 77.3 ps, 16 of 7,637 pins over | `signoff`, run full-6 |
| Signal slew | at most 0.32 ns | 14 pins over at SS (worst 0.327 ns), 7 at TT, 18 at FF | `signoff`, run full-6 |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 20.0%, RVT 55.8% | `flow/vt_swap.tcl`, run full-6 |
| TT leakage before and after recovery | recorded | cells 0.160 mW before the leakage stage, 0.170 mW after it (the Vt repair's SLVT swaps; every recovery round was taken back); macros 1.030 mW | run full-6 |
| Power on the workload at TT | recorded | 52.41 mW | `signoff`, run full-6 |
| Static IR drop | within 3% per rail | 1.10% VDD, 1.19% VSS | `signoff`, run full-6 |
| DRC and LVS | clean | clean | `signoff`, run full-6 |

The run table and records are in `runs/`. The specification is in `doc/specification.rst`, the port-level behaviour in `doc/interface.rst`, the review findings in `doc/design_review.rst` and the protocol models in `doc/merge_model.rst`.

## What is closed and what is open

Closed:

* Specification, interface note and design review table.
* Murphi models of the merge-window protocol (`make model`), with ten seeded faults that each fail.
* Python reference model and case generator, and the self-checking testbench of twelve runs; all pass on the RTL, with every RTL assertion live in `make bench-assert`, and on the synthesized and the final netlist (`signoff` gatesim).
* Full RTL of every unit, frozen (above); lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20.
* Constraints for the `func` and `shift` modes, and the flow from the RTL to GDS and the views in scripted stages: floorplan, pins, grid to M9, scan swap, placement, scan stitching (eight chains of 954 or 955 flops), clock tree with leaf splitting, global and detailed routing, fill, the leakage stage with a Vt repair of setup and hold on the routed database, the ECO stage, final database, GDS and views (`views/`, compared by sign-off's `[[rebuilt]]`).
* A full `make signoff` from a fresh clone through GDS and the full report in both modes (runs full-3 and full-6, `runs/second_pass.rst`).
* From `signoff` in run full-6: routing, LVS, DRC, slack, sdc, rebuilt, equivalence and RTL match, structure, crossings, placement, macros, grid, IR drop, power, corners, parasitics, constraints and exceptions, gate-level simulation, coverage, mutants, faults and goals.
* The project's own checks on the final layout (`make checks`): four-state simulation with every control output defined after reset, scan shift through all eight chains, Vt mix and utilization, each shown failing on a faulty input.

Open (each in `signoff/pending`):

* Clock-pin slew 77.3 ps at TT on a few gated leaves whose tree buffers stand 25 to 52 um from their registers; the fix tried (moving those buffers, trial leaf-1 and run full-4) cost 43 ps of setup at global route and left 243.7 ps after routing, and was taken back.
* Signal slew just over 0.32 ns on 14 pins at SS: no design repair after routing.
* Insertion delay at the slowest port register, 354.3 ps at SS by the project's clock report (limit 350).
* Leakage recovery: every round was taken back, so TT leakage after the leakage stage is the Vt repair's (0.170 mW of cells against 0.160 before).
* The ECO stage's reroute (`make ECO_REROUTE=1`) left more violations than it found on the database of run full-2 (trial eco-1) and is off; timing repair by new cells after routing stopped with RSZ-0074 and is replaced by the Vt repair.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the assertion bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan checks, the floorplan check on a faulty copy, and `signoff run --early` on the placed database. It prints `ci: N passed, N failed`.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make bench-assert` | the testbench with every RTL assertion live (Verilator `--assert`) |
| `make model` | the Murphi models (needs Debian's `rumur`); `make model-fault` runs the seeded faults |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make ci` | the CI sequence |
| `make checks` | the project's own checks on the final layout |
| `make route`, `make views` | the back-end stages through GDS, and the hand-off views in `build/views/` |
| `make signoff` | rebuilds everything from the RTL through the views, then the full `signoff` run in both modes and the own checks; `RECORD=1` renews `runs/signoff.csv` |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes. A flow gate (global route within 20 ps of setup, no routing violation left) writes `reports/STAGE.gate.txt` and lets the flow go on to GDS; `FLOW_GATE=strict` stops on a miss instead. `make ECO_REROUTE=1` lets the ECO stage route again the nets that detailed routing left with violations (off by default).

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and `rumur` for the protocol models.
