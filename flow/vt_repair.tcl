source flow/vt_common.tcl

# REPAIR BY VT

# Extracted slack at the routed database fell 77 ps below the global-route estimate in run full-2 (-66.8 ps setup at SS,
# -5.0 ps hold at FF), and timing repair there needs new cells and new routing. A cell and its Vt twins share one
# footprint and one pin layout, so a swap needs neither: setup misses take the SLVT twin of every cell on their paths, and
# hold misses the next slower twin of the cells on theirs, where setup through the cell allows.
set setup_target 5.0
set hold_floor [expr {min(0.0, [worst_hold])}]
set report [list [timing_line "before repair"]]
set faster 0
for {set round 1} {$round <= 6 && [sta::worst_slack -scene slow -max] < $setup_target} {incr round} {
    # Slacks are all read before any swap.
    set swapped {}
    foreach inst [cells_below $setup_target setup] {
        if {[flavour $inst] eq "SL"} continue
        dict set swapped $inst [$inst getMaster]
        $inst swapMaster [twin $inst SL]
    }
    # A faster cell can break hold on another path: cells on paths below the hold floor go back.
    set back 0
    for {set pass 0} {$pass < 4 && [worst_hold] < $hold_floor} {incr pass} {
        foreach inst [cells_below $hold_floor hold] {
            if {[dict exists $swapped $inst] && [$inst getMaster] ne [dict get $swapped $inst]} {
                $inst swapMaster [dict get $swapped $inst]
                incr back
            }
        }
    }
    incr faster [expr {[dict size $swapped] - $back}]
    lappend report [format "%s  %d cells to SLVT, %d taken back" [timing_line "setup round $round"] [dict size $swapped] $back]
    puts [lindex $report end]
    if {![dict size $swapped]} break
}

# One cell at a time, and kept only where worst setup and hold both hold: in a first version that swapped a round's cells
# together, 44 swaps took setup from +5.9 to -960 ps with no swapped cell's own output below 0.
set slower 0
set steps {SL L L R}
for {set round 1} {$round <= 4 && [worst_hold] < 0} {incr round} {
    set selected {}
    foreach inst [cells_below 0.0 hold] {
        if {[flavour $inst] in {R ""} || [cell_slack $inst] < 40.0} continue
        lappend selected $inst [twin $inst [dict get $steps [flavour $inst]]]
    }
    set kept 0
    set back 0
    foreach {inst master} $selected {
        set setup_before [sta::worst_slack -scene slow -max]
        set hold_before [worst_hold]
        set original [$inst getMaster]
        $inst swapMaster $master
        if {[sta::worst_slack -scene slow -max] < min($setup_before, $setup_target) || [worst_hold] < $hold_before} {
            $inst swapMaster $original
            incr back
        } else {
            incr kept
        }
    }
    incr slower $kept
    lappend report [format "%s  %d cells one Vt slower, %d taken back" [timing_line "hold round $round"] [expr {$kept + $back}] $back]
    puts [lindex $report end]
    if {!$kept} break
}
lappend report [format "Vt repair: %d cells faster, %d slower" $faster $slower]
write_report vt_repair.txt $report

check_constraints
report_stage
save_stage
