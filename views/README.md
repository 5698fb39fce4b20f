# Hand-off views

The views in this folder are generated files. `make views` writes them to `build/views/` from the final database
(`build/flow/6_final.odb`) and its extraction, and the committed LEF, Liberty models and views SDC are those of release
1.1, made by run full-13 (a fresh clone of commit 5331c4c). The LEF and the views SDC are the same as in runs full-6, full-7 and full-9,
and the Liberty models changed with run full-13's layout. Do not edit them. `signoff run` rebuilds them and compares
each with the copy here (`[[rebuilt]]`), so a committed view that no longer matches the layout fails sign-off.

| File | What it is | How it is made |
|---|---|---|
| `upupa_rvb.lef` | abstract: outline, signal pins on M4 and M5, supply pins on M9, obstructions | `write_abstract_lef -bloat_occupied_layers`, in the slow session |
| `upupa_rvb_slow.lib` | timing model at SS (0.63 V, 100 C) | `write_timing_model`, in a session with the slow corner alone |
| `upupa_rvb_fast.lib` | timing model at FF | `write_timing_model`, in a session with the fast corner alone |
| `upupa_rvb_views.sdc` | the func-mode constraints that both models were written from | a copy of `constraints/upupa_rvb.func.sdc` in which `set_driving_cell` leaves out clk |

Each Liberty corner has a session of its own because a model written with both corners loaded takes the slow
clock-to-output at the fast corner too. The views' SDC leaves the clock port out of the driving cell, since the model
would otherwise count the driver's delay on clk into every arc (about 25 ps) and flatter hold at the top level.

## Built only

These are written by `make views` to `build/views/` and are never committed, because the repository holds no netlist,
GDS or parasitics.

| File | What it is |
|---|---|
| `upupa_rvb.gds` | layout, the final DEF merged with the standard-cell layouts by KLayout (132 MB in run full-13). The platform's fakeram macros have no layout and stand in it as empty cells |
| `upupa_rvb.v` | final netlist without fill and tap cells (`write_verilog -remove_cells`) |
| `upupa_rvb.slow.spef`, `upupa_rvb.fast.spef` | extracted parasitics at each corner (150 MB each in run full-13). ASAP7 has one set of extraction rules, so the two files are the same |
| `upupa_rvb.func.sdc`, `upupa_rvb.shift.sdc` | the constraints of each mode, as in `constraints/` |

## Limits of these views

* The SRAM macros have timing views at the typical corner only. The SS and FF models, and any figure that rests on
  a path through a macro, are estimates. The SDC doubles the derate on the macros' cells to cover this.
* The Liberty models are written in func mode, in which scan_en is held low. scan_en and scan_out therefore carry no
  arcs, and shift mode must be timed from the netlist and SPEF.
* The models give the late clock-to-output only, so hold at the neighbours' inputs is not in them.
* `scripts/view_table.py` compares the views in a build folder with the outline, the pin sides and the port budgets.

Release 1.2 is a hold ECO on this layout, and its views are in `eco/views/`, written by `make eco` into `build/eco/views/` and compared by the ECO's own sign-off configuration (`signoff/upupa_rvb_eco.toml`). These views are release 1.1 and come from a signed-off layout. Sign-off at commit 5331c4c (run full-13) gave SIGNOFF PASS in both modes,
and its rebuilt check found each of the four committed views equal to the one it rebuilt (run record *Third closure
pass: setup sizing in the ECO stage, port leaves left as built*, section *Run full-13*).
