include = "signoff/upupa_rvb.limits.toml"
name = "upupa_rvb-eco"
design = "design.json"

# The hold ECO on the frozen design's final database (eco/hold.tcl). Modes, port budgets, macros, scan and faults are those
# of signoff/upupa_rvb.toml.
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[mode]]
name = "func"
sdc = ["constraints/upupa_rvb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upupa_rvb.shift.sdc"]

# The locked budgets of the stream ports name the func mode only. In shift the neighbours run the same clock, so the
# ports keep their functional budgets in absolute time.
[[timing.port]]
name = "rv_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bev_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In func mode the scan inputs reach only SI pins, which scan_en = 0 deselects, and the SDC gives them no budget of
# their own ([0, 0] against the mean clock arrival); the driver is the locked one of the shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into eight chains after it, and each scan_out is driven from the last flop of its chain, ANDed with scan_en, instead of the tie cell"

[[fault]]
patch = "tests/faults/late_write_slot.patch"
command = "bash scripts/assert_bench.sh"
says = "Assertion failed"

# The ECO's hand-off views (eco/views/) equal those that make eco has just written.
[[rebuilt]]
committed = "eco/views/upupa_rvb.lef"
built = "build/eco/views/upupa_rvb.lef"

[[rebuilt]]
committed = "eco/views/upupa_rvb_*.lib"
built = "build/eco/views/upupa_rvb_*.lib"

[[rebuilt]]
committed = "eco/views/upupa_rvb_views.sdc"
built = "build/eco/views/upupa_rvb_views.sdc"
