source flow/vt_common.tcl

# LEAKAGE RECOVERY

# The database comes in timing-clean from the Vt repair. Each round moves cells one Vt slower (SLVT to LVT, LVT to RVT)
# where their own output slack exceeds the round's floor, then takes back swapped cells on paths below the margin until
# setup holds the margin again. The margin covers the difference between this session's timing and sign-off's on the
# same database: with the extraction read ahead of the constraints, run full-6's worst setup read 1.55 ps here against
# sign-off's 1.42. A round that still misses after eight passes is undone whole. On run full-6's routed database every
# round was kept (trial vt-3: RVT 55.8 to 82.8 %, TT cell leakage 173.2 to 47.8 uW, setup 5.6 to 3.2 ps).
set margin 3.0
# Slack is read at every signal pin of a cell, not at its outputs alone. In run full-7 every LVT-to-RVT round was undone,
# since setup stayed under the margin with nothing left to take back: a flop swapped to RVT has a longer setup time,
# which the paths ending at its data pin pay, while its outputs kept their slack.
set start_setup [sta::worst_slack -scene slow -max]
set setup_limit [expr {min($start_setup, $margin)}]
set hold_limit [expr {min(0.0, [worst_hold])}]
set report [list [timing_line "start"]]
set steps {SL L L R}
foreach {from floor} {SL 150 L 150 SL 80 L 80 SL 40 L 40 SL 20 L 20} {
    # Slacks are all read before any swap, since each swap makes the timer update again.
    set selected {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[flavour $inst] ne $from} continue
        set master [twin $inst [dict get $steps $from]]
        if {$master eq "NULL"} continue
        if {[pin_slack $inst] > $floor} {
            lappend selected $inst $master
        }
    }
    set swapped {}
    foreach {inst master} $selected {
        lappend swapped $inst [$inst getMaster]
        $inst swapMaster $master
    }
    set restored 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set setup_short [expr {[sta::worst_slack -scene slow -max] < $setup_limit}]
        set hold_short [expr {[worst_hold] < $hold_limit}]
        if {!$setup_short && !$hold_short} break
        set back {}
        foreach {inst original} $swapped {
            if {[$inst getMaster] eq $original} continue
            if {($setup_short && [pin_slack $inst] < $margin) || ($hold_short && [pin_slack $inst hold] < 0)} {
                lappend back $inst $original
            }
        }
        if {![llength $back]} break
        foreach {inst original} $back {
            $inst swapMaster $original
            incr restored
        }
    }
    set label [format "%s to %s, %3.0f ps" $from [dict get $steps $from] $floor]
    if {[sta::worst_slack -scene slow -max] < $setup_limit || [worst_hold] < $hold_limit} {
        foreach {inst original} $swapped {
            $inst swapMaster $original
        }
        lappend report "[timing_line $label]  [expr {[llength $swapped] / 2}] swapped, round undone"
        puts [lindex $report end]
        continue
    }
    set counts [flavour_counts]
    lappend report [format "%s  %d swapped, %d taken back, RVT %.1f %%, SLVT %.1f %%" [timing_line $label] \
        [expr {[llength $swapped] / 2}] $restored [share $counts all R] [share $counts all SL]]
    puts [lindex $report end]
}

# SHARES

set counts [flavour_counts]
set rvt [share $counts all R]
set slvt [share $counts all SL]
lappend report ""
lappend report "Vt shares of [dict get $counts "all cells"] cells, taps and fill aside. Flat synthesis names only"
lappend report "registers by unit, so gates and the cells that the flow added count as unnamed; scripts/vt_mix.tcl"
lappend report "gives each cell the unit of the registers that it feeds."
lappend report [format "%-18s %7s %7s %7s %7s" unit cells RVT LVT SLVT]
set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
foreach unit [concat all [lsearch -all -inline -not $units all]] {
    lappend report [format "%-18s %7d %6.1f%% %6.1f%% %6.1f%%" $unit [dict get $counts "$unit cells"] \
        [share $counts $unit R] [share $counts $unit L] [share $counts $unit SL]]
}

# SLACK HISTOGRAM

set bins {}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
    set slack [get_property $path slack]
    dict incr bins [expr {$slack < 0 ? -1 : min(int($slack / 50), 8)}]
}
lappend report "" "Setup slack at SS, [llength $paths] endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
    set label [expr {$bin < 0 ? "below 0" : ($bin == 8 ? "400 and over" : "[expr {50 * $bin}] to [expr {50 * $bin + 50}]")}]
    lappend report [format "%-14s ps %6d" $label [dict get $bins $bin]]
}
write_report vt_mix.txt $report

if {$rvt < 30.0 || $slvt > 35.0} {
    error [format "Vt mix missed: RVT %.1f %% (30 at least), SLVT %.1f %% (35 at most)" $rvt $slvt]
}

# FILL AGAIN

# A swapped cell can now stand beside filler of another implant, so the filler is placed again to match.
refill

check_constraints
report_stage
save_stage
