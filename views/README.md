# Hand-off views

Generated files: written by `make views` (`flow/views.tcl`, one OpenROAD session for each corner) from the final
database of run full-6 (a fresh clone of commit ebff16e, its leakage stage and later from 088dd4b), and copied here. Do not edit them; rebuild with `make views`.

| File | What it is |
|---|---|
| `upupa_rvb.lef` | abstract (`write_abstract_lef -bloat_occupied_layers`) |
| `upupa_rvb_slow.lib`, `upupa_rvb_fast.lib` | timing models at SS and FF (`write_timing_model`), each from a session with its corner alone |
| `upupa_rvb_views.sdc` | the func-mode constraints the models were written from, with clk left out of `set_driving_cell` |
| `upupa_rvb.v.gz` | final netlist without fill and taps (`write_verilog`), gzip-compressed |

The mode constraints are `constraints/upupa_rvb.func.sdc` and `constraints/upupa_rvb.shift.sdc`. The GDS (130 MB) and
the SPEF (146 MB) are not committed for their size: `make views` writes them to `build/views/`.

`signoff run` compares the LEF, both Liberty views and the view SDC with those just built (`[[rebuilt]]`).

These views come from a layout that is not signed off: sign-off's clock-pin slew (77.3 ps at TT, limit 60) and signal
slew (14 pins over 0.32 ns at SS) are open (see `runs/second_pass.rst`).
