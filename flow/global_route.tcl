set ::clock_tree_built 1
source flow/common.tcl
source flow/gate.tcl
open_stage
set_wire_rc -clock -layer M5

# LAYERS

# M1 carries pins only and M8 and M9 the grid. The clock stays on M5 to M7, which the tree's wire estimate assumed.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
# With 0.25 everywhere, 2,900 gcells overflowed by a track or two, all horizontal (M4 and M6 most) and all between
# x = 60 and 90 um, where the west SRAMs' wires cross BEV1 into the centre. Over a macro M6 is the only horizontal
# layer left to signals, and with 0.10 on it 400 overflows remained there. M5 and M7 were under a fifth used, so only
# the horizontal layers get more of their tracks.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0

# GLOBAL ROUTE

set congestion $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        write_db [file rootname $::env(STAGE_OUTPUT)]-failed.odb
        error "global route overflows, see $report"
    }
}
check_overflow $congestion

# Gcells whose horizontal or vertical layers together are over 75 % used, with the macros, as boxes for
# flow/picture.py. A single layer misleads where a strap or a macro leaves it a track or two.
proc write_congestion {path} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "no gcell grid after global routing"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set tech [ord::get_db_tech]
    set directions [list [lmap name {M2 M4 M6} {$tech findLayer $name}] [lmap name {M3 M5 M7} {$tech findLayer $name}]]
    set channel [open $path w]
    set die [$block getDieArea]
    puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    set counts {busy 0 crowded 0 full 0}
    set used 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set worst 0.0
            foreach layers $directions {
                set capacity 0.0
                set usage 0.0
                foreach layer $layers {
                    set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
                    set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
                }
                set used [expr {$used + $usage}]
                if {$capacity > 0} {
                    set worst [expr {max($worst, $usage / $capacity)}]
                }
            }
            if {$worst < 0.75} continue
            set kind [expr {$worst >= 1.0 ? "full" : ($worst >= 0.9 ? "crowded" : "busy")}]
            dict incr counts $kind
            puts $channel "$kind [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]"
        }
    }
    close $channel
    if {$used == 0} {
        error "the gcell grid holds no usage"
    }
    puts "gcells over 75 % used: $counts"
}
write_congestion $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).congestion.boxes

# REPAIR WITH ROUTED PARASITICS

estimate_parasitics -global_routing
# 30% below the slew limit: detailed routing adds detours that the global route does not show.
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10
unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

# Timing repair resizes and buffers after the slew repair, and in run full-7 it left 19 pins outside the SRAMs over the
# 30% margin. One of them, on net10764 (a BUFx5 driving 12 loads over 114 um), read 237 ps here and 331 ps at
# sign-off, where its wire extracted 25% more capacitance than the estimate. The slew repair runs once more.
estimate_parasitics -global_routing
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion
check_placement -verbose

# GATE TO DETAILED ROUTE

# The slow corner's estimate is kept beside the database, where the project's clock report reads it. The tool adds the
# corner's name to the file name.
set spef [file rootname $::env(STAGE_OUTPUT)]
estimate_parasitics -global_routing -spef_file $spef.spef
file rename -force ${spef}_slow.spef $spef.slow.spef
file delete ${spef}_fast.spef
report_checks -path_delay max -group_path_count 5 -scenes slow -format end > $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).paths.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).paths.txt
check_supplies
check_constraints
report_stage

# Detailed routing should start only from a design within 20 ps of setup and clean in hold.
set setup [sta::worst_slack -scene slow -max]
set hold [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
stage_gate [expr {$setup >= -20 && $hold >= 0}] [format "setup %.1f ps (gate -20), hold %.1f ps (gate 0) with global-route parasitics" $setup $hold]
save_stage
