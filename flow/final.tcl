set ::clock_tree_built 1
source flow/common.tcl
open_stage $::env(EXTRACT_SPEF)

# DATABASE, DEF AND NETLIST

global_connect
save_stage
write_def [file rootname $::env(STAGE_OUTPUT)].def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] [file rootname $::env(STAGE_OUTPUT)].v

# TIMING WITH EXTRACTED PARASITICS

set paths $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).paths.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $paths
report_clock_skew -setup -scenes slow >> $paths
report_clock_skew -hold -scenes fast >> $paths
report_clock_latency -scenes slow >> $paths

check_supplies
check_constraints
report_stage
