# Upupa-RVB

Upupa-RVB is the range-view to bird's-eye-view scatter unit of a multi-view lidar fusion SoC. It takes a work unit of 512 range-view pixels (16 signed INT8 channels each) and up to 512 lidar points on a 128-bit AXI4-Stream, quantizes each point into a cell of a 32 x 32 BEV tile, merges the point's pixel feature into that cell with a channel-wise signed max, and sends each point's cell feature, the whole tile and a status beat on a 256-bit AXI4-Stream. Two scatter lanes with merge windows feed four BEV SRAM banks. The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight SRAM macros, as a 4:1 strip between the two backbones.

![Routed layout, run full-13](doc/images/routed.png)

*Routed layout of run full-13, drawn by `flow/picture.py` from `make route`: SRAM macros (blue) with their pin channels (hatched) at both ends of the strip, standard cells (grey) in the centre, pins in red (ingress on the north edge, egress on the south edge, clock, reset and scan on the west edge).*

## Releases

| Release | Commit | Run | Verdict | Open items |
|---|---|---|---|---|
| 1.2 | 79aaea6 | full-14 | SIGNOFF PASS (`make signoff` at 79aaea6, both configurations, and `signoff run signoff/upupa_rvb_eco.toml --release`) | none |
| 1.1 | 255735a | full-13 | SIGNOFF PASS (`make signoff` and `signoff run --release` at 255735a in run full-13's build folder) | none |
| 1.0 | 41295cb | full-7 | SIGNOFF OPEN (`signoff run --release`: SIGNOFF FAIL) | routing, lvs, clocks, electrical |

Each release is rebuilt from its own commit: a fresh clone checked out at the commit in the table, an empty `build/`, and `make signoff` (release 1.1: the frozen configuration; release 1.2: the same, then the hold ECO and its configuration). Later commits change neither, since every stage reads only the files of the checkout it runs in.

Release 1.2 is release 1.1 with a hold ECO on its final database (`eco/`), which gives every hold endpoint at least 6 ps at every corner for the SoC's flat timing. Its hand-off views are in `eco/views/`; release 1.1's stay in `views/`. Release 1.1 is the first signed-off hand-off: the layout and views of run full-13 with no flow, constraint or RTL change. The release notes are in `runs/release.rst`, and the ECO's record in `runs/hold_eco.rst`.

## Status

**Main is ahead of the releases: its flow puts spare cells into the base layout, and release 1.3 is not made yet.** A stage after global placement (`flow/spares.tcl`) places 666 spare cells and 78 tie cells in 39 islands for metal-only ECOs, and `make check-spares` checks them on the final layout (`runs/spares.rst`). Run full-16 (`runs/clean_run.rst`) is `make signoff` of main's flow in the build folder of run full-15 (a clean checkout of 8eb38ea), redone from the ECO stage on at 818cf73 through the frozen design's sign-off and its checks; the hold ECO and its checks and a second `signoff run` of the frozen design ran at 4daf5c7, and the hold ECO's `signoff run` at 6fabad4; the commits after 818cf73 change only the hold ECO, `signoff/pending` and records. The frozen design with spares gave **SIGNOFF OPEN** (30 passed; open: `rebuilt`, since the committed views are still releases 1.1 and 1.2's): setup +2.5 ps at SS, hold +20.9 ps at SS, +14.7 ps at TT and +3.2 ps at FF, the worst slew 0.3106 ns, port skew 35.6 ps at SS against 44.45 ps, routing, LVS and DRC clean, and every project check passed, the latest port register at 339.9 ps against 350 ps among them. The hold ECO on it gave **SIGNOFF OPEN** with its own configuration (31 passed, `frozen` and the 6 ps hold goal among them; open: `rebuilt`): setup +2.5 ps at SS, hold +20.9 ps at SS, +17.7 ps at TT and +9.96 ps at FF, with 135 cells to a slower twin and 9 hold buffers, and every project check passed on its layout. The two items that clean checkouts of 8eb38ea failed are met in this run: the M2 short between `_03565_` and `_48880_` under the M5 strap pair (the ECO stage moves the cell off the pair and routes its nets again, and a second ECO round on a new extraction repairs the slew that this reroute broke), and the hold ECO's setup miss at the enable of `u_feature_fetch.lanes[1].entries[1].u_skid_gate.u_icg` (its cause was the reroute of a setup-critical net for a hold buffer; the hold ECO now puts no buffer on a net whose driver has under 20 ps of setup). Release 1.2 stays the hand-off until release 1.3 is made.

**Status: SIGNOFF PASS, release 1.2, run full-14 at commit 79aaea6.** Run full-14 is `make signoff` from a fresh clone: started at 90560bb with an empty build folder, stopped during detailed routing by a script of ours, and resumed from a fresh clone of 79aaea6 at the same path with the same build folder, with no change to the checkout from there on (`runs/release.rst`). The frozen design repeated run full-13 and gave **SIGNOFF PASS** (31 passed, record 21 of 21). The hold ECO gave **SIGNOFF PASS** with its own configuration (32 passed: frozen, rebuilt, the 6 ps hold goal and record among them), every project check passed on both layouts, and `signoff run signoff/upupa_rvb_eco.toml --release` in the same folder gave **SIGNOFF PASS**. The ECO took hold at FF from +2.7 to +9.95 ps, and setup from +3.3 to +2.6 ps (`runs/hold_eco.rst`).

The frozen design under the ECO is release 1.1. **Release 1.1: SIGNOFF PASS, run full-13 at commit 5331c4c.** Run full-13 is `make signoff RECORD=1` from a fresh clone of 5331c4c with an empty build folder and no change to the checkout during the run. It gave **SIGNOFF PASS** in both modes (30 passed, the record check not applicable since that run wrote `runs/signoff.csv`), with every project check passing, and rebuilt the committed views exactly. With its figures and these documents committed (c19e72e), `make signoff` in the same build folder rebuilt nothing and gave **SIGNOFF PASS** again (31 passed, the record check comparing `runs/signoff.csv` item by item), every project check passing. Its flow leaves the port registers' clock leaves as built, and its ECO stage sized two cells for the one setup miss that the Vt twins left (`runs/closure_3.rst`). The previous run of record, full-9, also signed off, and run full-12 repeated it from a clean checkout (`runs/closure_2.rst`). Release 1.0 (commit 41295cb, run full-7) stays as released, with its four open items.

## RTL freeze

The RTL is frozen at commit e5d78b5 (`WINDOW_DEPTH` 6, 53,515 cells at synthesis). At 53% starting utilization of cells and macros it gives a core of 348.678 x 88.020 um (30,690.6 um2, 3.96:1) inside a die of 352.998 x 92.340 um (32,595.8 um2), with 2.16 um between core and die on every side. From the freeze on, CI runs the coverage check too, and a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of release 1.2 from run full-14 (the hold ECO's sign-off) where the ECO moved them, otherwise of release 1.1 from run full-13, whose figures run full-14 repeated; sign-off figures from the `signoff run` of each configuration (`runs/signoff.csv`). A figure from another run names it. The SRAM macros' setup and hold times are their typical views' at every corner, so the setup and hold slacks, which are the worst over all endpoints with the macro pins among them, are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 889 ps | Estimates. Release 1.2: +2.6 ps (`u_reset.reset_n` to an occupancy-row clock gate), 0.7 ps below release 1.1's +3.3 ps (`u_feature_fetch.lanes[1].staged[13]` to a window entry; +10.8 ps at global route, -2.1 ps after the Vt repair, -1.1 ps after recovery and Vt twins, +3.3 ps after the flow's ECO sizing) | `signoff`, runs full-14 and full-13 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0; release 1.2's own goal 6 ps | Estimates. Release 1.2: +28.4 ps (SS), +19.4 ps (TT), +9.95 ps (FF, `u_quantizer0.column[2]`); release 1.1: +28.4, +16.6 and +2.7 ps | `signoff`, runs full-14 and full-13 |
| Unit throughput, sustained workload | at most 2,000 cycles | 1,561 cycles | bench `test=workload` |
| Size | about 50,000 cells | 48,228 cells at sign-off's count (buffers and ties aside); 58,334 placed in release 1.2 (58,330 in 1.1), taps and fill aside | `signoff`, runs full-14 and full-13 |
| Outline | die at most 32,596 um2, about 4:1, 53% starting utilization | die 352.998 x 92.340 um (32,595.8 um2), core 3.96:1, 53.0% at floorplan, 58.1% at the end | `make check-utilization`, run full-13 |
| Routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed routing, after the flow's ECO reroute and after the hold ECO's reroute of 7 nets | `signoff`, runs full-13 and full-14 |
| Clock insertion delay at the port registers | at most 350 ps at SS | release 1.2: 294.9 to 322.5 ps at sign-off's 436 port registers, mean register arrival 315.7 ps; release 1.1: 296.4 to 324.0 ps, mean 317.1 ps | `make check-clock`, `signoff`, runs full-14 and full-13 |
| Port skew | sign-off bar 44.45 ps | 20.7 ps at SS, 18.2 ps at TT, 17.1 ps at FF | `signoff`, run full-13 |
| Clock-pin slew | at most 60 ps at TT (sign-off bar) | 54.0 ps, 0 of 7,637 pins over | `signoff`, run full-13 |
| Signal slew | at most 0.32 ns | 0 pins over (worst 0.3198 ns at SS) | `signoff`, run full-13 |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 3.6%, LVT 19.7%, RVT 76.7% | `make check-vt`, run full-13 |
| TT leakage before and after recovery | recorded | cells 176.36 uW after the Vt repair (setup -2.1 ps), 53.96 uW after recovery (-69.4%); macros 1,031.2 uW (estimate) | `doc/vt_leakage.rst`, run full-13 |
| Power on the workload at TT | recorded | 52.04 mW (estimate: SRAM views are typical only) | `signoff`, run full-13 |
| Static IR drop | within 3% per rail | 1.10% VDD, 1.19% VSS (estimate) | `signoff`, run full-13 |
| DRC and LVS | clean | clean in both releases | `signoff`, runs full-14 and full-13 |
| Spare cells (main, not released) | about 1% of the placed cells, every type within 37 um of every core site | 666 spares and 78 tie cells in 39 islands, 63 of them flops; 33.2 um at most; every input tied, every output open, no spare resized | `make check-spares`, trial spare-2 |
| Hold ECO changes | start cells kept (`[frozen]`) | 4 buffers added, 14 cells to a slower twin, 0 moved or removed, 9 nets rerouted; logic, placement, clock tree, pins, pin order and outline unchanged | `signoff` frozen, run full-14 |

The run table and records are in `runs/` (`runs/hold_eco.rst` for release 1.2, `runs/closure_3.rst` for run full-13). The specification is in `doc/specification.rst`, the port-level behaviour in `doc/interface.rst`, the integration notes for the SoC team in `doc/integration.rst`, the Vt mix and leakage in `doc/vt_leakage.rst`, the review findings in `doc/design_review.rst` and the protocol models in `doc/merge_model.rst`.

## What is closed and what is open

Closed:

* Specification, interface note, integration notes and design review table.
* Murphi models of the merge-window protocol (`make model`), with ten seeded faults that each fail.
* Python reference model and case generator, and the self-checking testbench of twelve runs; all pass on the RTL, with every RTL assertion live in `make bench-assert`, and on the synthesized and the final netlist (`signoff` gatesim).
* Full RTL of every unit, frozen at e5d78b5; lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20.
* Constraints for the `func` and `shift` modes, and the flow from the RTL to GDS and the views in scripted stages: floorplan, pins, grid to M9 (M5 straps centred on M3 tracks), scan swap, placement, scan stitching (eight chains of 954 or 955 flops, put in leaf order after the clock tree), clock tree with leaf clustering, repeaters at long leaves (the port registers' leaves left as built) and the delay buffers taken off the port registers' paths chosen by their arrival against the mean, global routing with slew repair before and after timing repair, detailed routing, Vt repair and leakage recovery by the slack at every pin, the ECO stage (Vt twins, then sized drivers or buffers with the touched nets routed again, and a cell at a leftover routing violation moved off the M5 strap pair above it), a second ECO round on a new extraction of the first round's database, final database, GDS and views (`views/`, compared by sign-off's `[[rebuilt]]`).
* Sign-off and release 1.1: the `signoff run` of run full-13 passed every check in both modes at every corner, with no pending row (`signoff/pending` holds none).
* Hold ECO and release 1.2 (`eco/`, `runs/hold_eco.rst`): slower Vt twins and hold buffers on the frozen design's final database, no buffer on a net whose driver has under 20 ps of setup (the endpoint's capture flop takes slower twins instead, down to 3 ps of setup at the flop; `runs/clean_run.rst`), the touched nets routed again with the clock rule off and a wire guard after the reroute, its own sign-off configuration (`signoff/upupa_rvb_eco.toml`, `[frozen]` and a 6 ps hold goal) and views (`eco/views/`). Release 1.2, made before the setup guard, took hold at FF from +2.7 to +9.95 ps.
* Spare cells in the base flow (`flow/spares.tcl`, `runs/spares.rst`): logic islands at the medians of 24 equal-count cell groups, edge islands by cover of the rows, 14 types with the flops clocked and scan-stitched, the 37 um distance rule derived in the specification, the island table (`make spare-table`) and `make check-spares` with its fault target, both passing on trial spare-2 and each fault rejected.
* The flow's own ECO stage takes the hold ECO's reroute fix (the clock rule off untouched nets, the DRT-1231 restart and the wire guard, from one procedure in `flow/reroute.tcl`), repairs hold misses that the Vt twins leave, and buffers far loads over the slew limit. A second round (`5_5_eco2`, the same script) times the first round's rerouted wires from a new extraction, takes Vt twins for what they break, reroutes only for what the twins leave, and does not route the first round's leftover violations again. The GDS and views recipes come from one definition for both layouts, and the wire-guard fault target runs on either.
* The two sign-off items that clean checkouts of 8eb38ea failed, met in run full-16 (`runs/clean_run.rst`): the M2 short under the M5 strap pair at x = 146.4 um (routing and LVS pass in both configurations), and the hold ECO's setup miss at a skid gate's enable, whose cause was the reroute of that path's first net for a hold buffer at a scan input (setup +2.5 ps at SS after the ECO).
* The cause of trial eco-5's open clock trunk: the detailed router reads routed wires back without their rule and taper marks, finds the clock trunk's double spacing broken at pin access shapes, and reroutes the trunk's driver end, dropping 34 um of M6 (`runs/hold_eco.rst`).
* The project's own checks on the final layout (`make checks`): four-state simulation, scan shift through all eight chains, the clock report (latest port register 324.0 ps, port registers within 5% of the period of the mean, clock-pin slew at TT), Vt mix, utilization and the views against the outline, pin sides and port budgets, each shown failing on a faulty input.

Open and weak points:

* The worst signal slew is 0.3198 ns against 0.32 ns and setup +2.6 ps in release 1.2 (+3.3 ps in 1.1; estimates), so a small change of the layout can break either. Release 1.1's hold at FF is +2.7 ps, which the SoC's flat timing may not keep; release 1.2 has +9.95 ps (estimates).
* The hold ECO's reroute moved the access stack of the clock port buffer's output net (`clknet_port14675`) by 36 nm even with the clock rule off, which cost 0.7 ps of setup on a path through its two branches; why the router redoes that access was not found. The hold margin inside the SoC was not measured, and why the flow's timer reads hold at the quantizer's column registers 2 ps better than sign-off was not traced.
* Release 1.3 (spares, with the hold ECO on top) is not made, and its views are not committed, so sign-off's `rebuilt` stays open. The base with spares missed the port-register skew in trial spare-2 (56.1 ps against 44.45 ps at SS) and the latest port register in trial spare-4 (357.8 ps against 350 ps); the port step's allowance of 328 ps comes from those trials (`runs/spares.rst`), and run full-16 is the one routed run with it: 35.6 ps of skew and 339.9 ps at the latest port register, with the port registers' spread from global route to the final layout not measured there. The slew and hold repairs of the ECO stages are judged by the flow's extraction; on run full-16's final database it read setup and hold at SS and FF as sign-off did, to 0.1 ps, and no pin over the slew limit, as sign-off found.
* Run full-16 reused run full-15's stages up to the leakage stage, whose inputs had not changed, and ran across several commits (818cf73 to 6fabad4, which change only the hold ECO, `signoff/pending` and records after 818cf73). `make signoff` of main from a clean checkout with an empty build folder has not run end to end since 8eb38ea.
* The ECO stage's move of a cell off a strap pair has run on one set of inputs, run full-15's databases (trial spare-6 and run full-16, which repeated it); sign-off's routing and LVS passed both. After the move the router's report still names the short at the cell's former place, where neither net has a wire, so the ECO stages' gates read one routing violation where sign-off finds none. The second ECO round's own reroute, for misses that Vt twins leave, has not run on any database: in run full-16 one SLVT twin cleared its 9 slew pins. The hold ECO's setup guard and the capture flop's twins have run on one database (trial hold-5 and run full-16 share it), and the guard's 20 ps comes from one case, a reroute that cost 18 ps; the ECO took 68 to 80 minutes on this machine, about 50 of them in its search for endpoints. Right after its buffers go in, before they are legalized, the hold ECO's timer read setup -548.5 ps in trial hold-5 and in run full-16, and +2.5 ps after the full update at its end; that first reading was not traced.
* In the slow view the egress outputs meet their budget up to 27.9 fF (bev_tkeep) and 31.4 fF (bev_tdata) against the budget's 10 fF (`doc/integration.rst`). The SoC's real egress loads were not checked.
* Leakage recovery started from the database after the Vt repair at -2.1 ps of setup, not from a timing-clean one, and kept -2.1 ps as its limit; the ECO stage closed the path afterwards.
* TT cell leakage after recovery is 53.96 uW, against 50.91 uW in run full-9 (SLVT 3.6% against 3.2%). Where the difference comes from was not studied.
* The lock's cells figure (100,000) is twice the requirement's estimate, its quantizer corner -65,536 cannot occur with 16-bit operands, and it gives the stream ports no shift-mode budget; these are listed, not changed.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the assertion bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and the spare stage with the floorplan checks, the floorplan check on a faulty copy, and `signoff run --early` on the placed database. It prints `ci: N passed, N failed`.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make bench-assert` | the testbench with every RTL assertion live (Verilator `--assert`) |
| `make model` | the Murphi models (needs Debian's `rumur`); `make model-fault` runs the seeded faults |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make ci` | the CI sequence |
| `make checks` | the project's own checks on the final layout |
| `make route`, `make views` | the back-end stages through GDS, and the hand-off views in `build/views/` |
| `make eco` | the hold ECO on the final database, with its own final database, GDS and views in `build/eco/` |
| `make check-spares`, `make check-spares-fault` | the spare cells of the final layout against their plan and the distance rule, and the check on two faulty copies |
| `make spare-table SPARE_RUN=name` | writes the island table `doc/spare_islands.rst` from the final layout |
| `make signoff` | rebuilds everything from the RTL through the views and the hold ECO, then the full `signoff` run of each configuration and the own checks on each layout; `RECORD=1` renews `runs/signoff.csv` |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes. A flow gate (global route within 20 ps of setup, no routing violation left) writes `reports/STAGE.gate.txt` and lets the flow go on to GDS; `FLOW_GATE=strict` stops on a miss instead. The ECO stage routes again the nets that detailed routing left with violations and the nets of cells that it added or sized for slew and setup misses; `make ECO_REROUTE=0` keeps it to Vt twins. A second ECO round (`5_5_eco2`) runs the same script on a new extraction of the first round's database, and the final stage reads its result. `make check-views` compares the hand-off views with the outline and port budgets.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and `rumur` for the protocol models.
