source flow/common.tcl

# TYPICAL CORNER

# Leakage is reported at TT, in a session that loads that corner alone.
set typical_libraries [lmap library $::slow_libraries {string map {_SS_ _TT_} $library}]
define_corners typical
foreach library $typical_libraries {
    read_liberty -corner typical $library
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints constraints/upupa_rvb.func.sdc

# POWER

# Leakage does not depend on parasitics or activity, so neither is loaded and only the leakage columns are kept.
set json $::env(FLOW_DIR)/reports/leakage_$::env(LEAKAGE_LABEL).json
report_power -format json -digits 4 > $json
set text [read_file $json]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp "\"$group\": \{\[^\}\]*\"leakage\": (\[-0-9.e+\]+)" $text -> watts]} {
        error "no leakage for $group in $json"
    }
    dict set leakage $group $watts
}
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
set line [format "%-7s cells %8.2f uW  macros %8.2f uW  total %8.2f uW  (%s)" $::env(LEAKAGE_LABEL) \
    [expr {1e6 * $cells}] [expr {1e6 * [dict get $leakage Macro]}] [expr {1e6 * [dict get $leakage Total]}] \
    [file tail $::env(STAGE_INPUT)]]
puts $line
set channel [open $::env(FLOW_DIR)/reports/leakage_$::env(LEAKAGE_LABEL).txt w]
puts $channel $line
close $channel
