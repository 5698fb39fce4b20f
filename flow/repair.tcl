source flow/common.tcl
open_stage

# REPAIR

estimate_parasitics -placement
# Routed slews came out up to 28% over the estimate in run full-2 (222 pins over the 320 ps limit at SS after routing,
# the worst at 410 ps), so the repair aims 20% below the limit.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
# fakeram inputs need about 50 ps of hold at every corner, more than the flops' own.
repair_timing -hold -hold_margin 10

check_supplies floorplanning
check_constraints
report_stage placement
save_stage
