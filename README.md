# Upupa-RVB

Upupa-RVB is the range-view to bird's-eye-view scatter unit of a multi-view lidar fusion SoC. It takes a work unit of 512 range-view pixels (16 signed INT8 channels each) and up to 512 lidar points on a 128-bit AXI4-Stream, quantizes each point into a cell of a 32 x 32 BEV tile, merges the point's pixel feature into that cell with a channel-wise signed max, and sends each point's cell feature, the whole tile and a status beat on a 256-bit AXI4-Stream. Two scatter lanes with merge windows feed four BEV SRAM banks. The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight SRAM macros, as a 4:1 strip between the two backbones.

![Routed layout, run full-7](doc/images/routed.png)

*Routed layout of run full-7 (release 1.0), drawn by `flow/picture.py` from `make route`: SRAM macros (blue) with their pin channels (hatched) at both ends of the strip, standard cells (grey) in the centre, pins in red (ingress on the north edge, egress on the south edge, clock, reset and scan on the west edge).*

**Status: not signed off. Release 1.0 is commit 41295cb**, the layout of run full-7, released with four sign-off items open. Run full-7 is `make signoff RECORD=1` from a fresh clone with an empty build folder: at 49c25ed through the Vt stages, and from the ECO stage on at 176393d (the stages before it kept their content stamps). 41295cb adds only that run's views. In the same build folder, `make signoff` at 41295cb rebuilt nothing and gave **SIGNOFF OPEN**, and `signoff run --release` failed on the open items and on `runs/signoff.csv`, which at 41295cb still held run full-6's figures and was renewed by that run (`runs/release.rst`). Setup (+3.8 ps at SS) and hold (+1.5 ps at FF) are met, clock-pin slew passes (48.0 ps at TT), and DRC, IR drop and the project's own checks pass. Open: two routing violations at x = 146.5 um and the LVS short that they make, port skew at SS (56.2 ps, bar 44.45 ps), and 3 pins over the slew limit at SS.

## RTL freeze

The RTL is frozen at commit e5d78b5 (`WINDOW_DEPTH` 6, 53,515 cells at synthesis). At 53% starting utilization of cells and macros it gives a core of 348.678 x 88.020 um (30,690.6 um2, 3.96:1) inside a die of 352.998 x 92.340 um (32,595.8 um2), with 2.16 um between core and die on every side. From the freeze on, CI runs the coverage check too, and a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures from run full-7; sign-off figures from its `signoff run` at 41295cb (`runs/signoff.csv`), which matched the run at 176393d item for item apart from the views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 889 ps | +3.8 ps (`u_scatter.u_crossbar.returns[0].data_q[80]` to a window entry); -66.1 ps before the Vt repair, +10.2 ps at global route; the flow's own final report reads the same +3.8 ps | `signoff`, run full-7 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +14.6 ps (SS), +1.5 ps (FF) | `signoff`, run full-7 |
| Unit throughput, sustained workload | at most 2,000 cycles | 1,561 cycles | bench `test=workload` |
| Size | about 50,000 cells | 48,228 cells at sign-off's count (buffers and ties aside); 58,228 placed, taps and fill aside | `signoff`, run full-7 |
| Outline | die at most 32,596 um2, about 4:1, 53% starting utilization | die 352.998 x 92.340 um (32,595.8 um2), core 3.96:1, 53.0% at floorplan, 58.0% at the end | `make check-utilization`, run full-7 |
| Routing | no overflow, no violation | 0 overflow at global route; 2 violations after detailed routing (open) | `signoff`, run full-7 |
| Clock insertion delay at the port registers | at most 350 ps at SS | 272.6 to 347.5 ps at the project's 427 port registers; mean register arrival 319.1 ps | `make check-clock`, `signoff`, run full-7 |
| Port skew | sign-off bar 44.45 ps | 56.2 ps at SS (open), 41.8 ps at TT, 33.4 ps at FF | `signoff`, run full-7 |
| Clock-pin slew | at most 60 ps at TT (sign-off bar) | 48.0 ps, 0 of 7,637 pins over | `signoff`, run full-7 |
| Signal slew | at most 0.32 ns | 3 pins over at SS (worst 0.331 ns, open), none at TT or FF | `signoff`, run full-7 |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 2.7%, LVT 45.4%, RVT 51.9% | `make check-vt`, run full-7 |
| TT leakage before and after recovery | recorded | cells 182.75 uW on the timing-clean database, 72.96 uW after recovery (-60.1%); macros 1,031.2 uW (estimate) | `doc/vt_leakage.rst`, run full-7 |
| Power on the workload at TT | recorded | 52.22 mW (estimate: SRAM views are typical only) | `signoff`, run full-7 |
| Static IR drop | within 3% per rail | 1.10% VDD, 1.19% VSS (estimate) | `signoff`, run full-7 |
| DRC and LVS | clean | DRC clean; LVS one short, from the routing violation (open) | `signoff`, run full-7 |

The run table and records are in `runs/` (`runs/closure.rst` for this run). The specification is in `doc/specification.rst`, the port-level behaviour in `doc/interface.rst`, the integration notes for the SoC team in `doc/integration.rst`, the Vt mix and leakage in `doc/vt_leakage.rst`, the review findings in `doc/design_review.rst` and the protocol models in `doc/merge_model.rst`.

## What is closed and what is open

Closed:

* Specification, interface note, integration notes and design review table.
* Murphi models of the merge-window protocol (`make model`), with ten seeded faults that each fail.
* Python reference model and case generator, and the self-checking testbench of twelve runs; all pass on the RTL, with every RTL assertion live in `make bench-assert`, and on the synthesized and the final netlist (`signoff` gatesim).
* Full RTL of every unit, frozen at e5d78b5; lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20.
* Constraints for the `func` and `shift` modes, and the flow from the RTL to GDS and the views in scripted stages: floorplan, pins, grid to M9, scan swap, placement, scan stitching (eight chains of 954 or 955 flops, put in leaf order after the clock tree), clock tree with leaf clustering, repeaters at long leaves and delay buffers taken off the port registers' paths, global and detailed routing, Vt repair and leakage recovery on the routed database, the ECO stage, final database, GDS and views (`views/`, compared by sign-off's `[[rebuilt]]`).
* From `signoff` in run full-7: slack in both modes at every corner, clock-pin slew, parasitics, DRC, IR drop, power, sdc, rebuilt, equivalence and RTL match, structure, crossings, placement, macros, grid, corners, constraints and exceptions, gate-level simulation, coverage, mutants, faults and goals.
* The project's own checks on the final layout (`make checks`): four-state simulation, scan shift through all eight chains, the clock report (insertion at most 347.5 ps at the port registers, clock-pin slew 47.9 ps at TT), Vt mix, utilization and the views against the outline, pin sides and port budgets, each shown failing on a faulty input.

Open (each in `signoff/pending`):

* Routing: two violations under the M5 VDD strap at x = 146.5 um (the spot of runs full-2 and full-3), and the LVS short that one of them makes. Routing those three nets again in the ECO stage cleared both but left the clock trunk's first net open, so that reroute is off.
* Port skew 56.2 ps at SS against sign-off's 44.45 ps: the repeaters at long register leaves add their delay to occupancy-row registers that sign-off counts among its 436 port registers, while the flow's own list of 427 leaves them out.
* Signal slew: 3 pins just over 0.32 ns at SS on long nets that need a repeater; the ECO stage's new cells are off.
* Leakage recovery kept only the SLVT-to-LVT rounds in run full-7; every LVT-to-RVT round was undone (`doc/vt_leakage.rst`).
* Leaving the port registers' leaves as built (run full-7) gave 338.1 ps at global route where one repeater there gave 322.4 ps (trial leaf-g); the flow keeps the worse rule.
* The lock's cells figure (100,000) is twice the requirement's estimate, its quantizer corner -65,536 cannot occur with 16-bit operands, and it gives the stream ports no shift-mode budget; these are listed, not changed.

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

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes. A flow gate (global route within 20 ps of setup, no routing violation left) writes `reports/STAGE.gate.txt` and lets the flow go on to GDS; `FLOW_GATE=strict` stops on a miss instead. `make ECO_REROUTE=1` lets the ECO stage route again the nets that detailed routing left with violations and add cells for slew misses (off by default). `make check-views` compares the hand-off views with the outline and port budgets.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and `rumur` for the protocol models.
