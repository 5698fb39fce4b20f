set ::clock_tree_built 1
source flow/common.tcl
open_stage
# ASAP7 has one set of extraction rules, so both corners read the same file.
read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set report {}

proc timing_line {label} {
    return [format "%-16s setup slow %7.1f ps  hold slow %7.1f ps  hold fast %7.1f ps" $label \
        [sta::worst_slack -scene slow -max] [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
}

# The clock network, found from the clk pin through its buffers and gates, keeps its flavour.
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [dict exists $clock_cells $inst]} continue
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
puts "[dict size $clock_cells] cells in the clock network"

# Taps and fill keep their flavour too. Every other cell may take the RVT twin of its footprint.
proc candidates {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} continue
        if {[regexp {^(TAP|FILL|DECAP)} $base] || [dict exists $::clock_cells $inst]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL"} continue
        lappend result $inst $twin
    }
    return $result
}

# Worst setup slack through a cell, read at its outputs.
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst hold slack at a cell's inputs.
proc cell_hold {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc flavour_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(TAP|FILL|DECAP)} $master_name]} continue
        if {![regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
        set unit [expr {[regexp {^(u_\w+)\.} [$inst getName] -> unit] ? $unit : "unnamed"}]
        dict incr counts "all $flavour"
        dict incr counts "$unit $flavour"
        dict incr counts "all cells"
        dict incr counts "$unit cells"
    }
    return $counts
}

proc share {counts unit flavour} {
    set cells [expr {[dict exists $counts "$unit cells"] ? [dict get $counts "$unit cells"] : 0}]
    set count [expr {[dict exists $counts "$unit $flavour"] ? [dict get $counts "$unit $flavour"] : 0}]
    return [expr {$cells ? 100.0 * $count / $cells : 0.0}]
}

# REPAIR BY VT

# Extracted slack at the routed database fell 77 ps below the global-route estimate in run full-2 (-66.8 ps setup at SS,
# -5.0 ps hold at FF), and timing repair there needs new cells and new routing. A cell and its Vt twins share one
# footprint and one pin layout, so a swap needs neither: setup misses take the SLVT twin of every cell on their paths, and
# hold misses the next slower twin of the cells on theirs, where setup through the cell allows.

# Cells on the paths below a slack limit are the cells whose own outputs have a worst slack below it. Reading pins, and
# not the timer's path objects, matters: in run full-6 reading the points of paths from find_timing_paths crashed the
# session (signal 11 in PathExpanded) in the third setup round, as it had stopped a first trial on an assertion.
proc cells_below {limit kind} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::clock_cells $inst] || [twin $inst SL] eq "NULL"} continue
        set slack [expr {$kind eq "setup" ? [cell_slack $inst] : [cell_hold_out $inst]}]
        if {$slack < $limit} {
            lappend cells $inst
        }
    }
    return $cells
}

# Worst hold slack at a cell's outputs, over both corners.
proc cell_hold_out {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc twin {inst flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base]} {
        return NULL
    }
    if {[regexp {^(TAP|FILL|DECAP|ICG)} $base]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

proc flavour {inst} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        return ""
    }
    return $flavour
}

proc worst_hold {} {
    return [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
}

set setup_target 5.0
set start_hold [worst_hold]
set hold_floor [expr {min(0.0, $start_hold)}]
lappend report [timing_line "before repair"]
set faster 0
for {set round 1} {$round <= 6 && [sta::worst_slack -scene slow -max] < $setup_target} {incr round} {
    # Slacks are all read before any swap.
    set swapped {}
    foreach inst [cells_below $setup_target setup] {
        if {[flavour $inst] eq "SL"} continue
        set master [twin $inst SL]
        if {$master eq "NULL"} continue
        dict set swapped $inst [$inst getMaster]
        $inst swapMaster $master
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

set slower 0
set steps {SL L L R}
# One cell at a time, and kept only where worst setup and hold both hold: in a first version that swapped a round's cells
# together, 44 swaps took setup from +5.9 to -960 ps with no swapped cell's own output below 0.
for {set round 1} {$round <= 4 && [worst_hold] < 0} {incr round} {
    set selected {}
    foreach inst [cells_below 0.0 hold] {
        if {[flavour $inst] in {R ""} || [cell_slack $inst] < 40.0} continue
        set master [twin $inst [dict get $steps [flavour $inst]]]
        if {$master ne "NULL"} {
            lappend selected $inst $master
        }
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
lappend report ""

# ROUNDS

# Each round swaps every cell with more slack than the round's floor, then takes back swapped cells that fell below the
# margin until setup holds again. Hold only gains from a slower cell, and is rechecked all the same.
set margin 10.0
set start_setup [sta::worst_slack -scene slow -max]
set limit [expr {min($start_setup, $margin)}]
set hold_limit [expr {min(0.0, [sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
lappend report [timing_line start]
foreach floor {200 120 80 50 30} {
    # Slacks are all read before any swap, since each swap makes the timer update again.
    set selected {}
    foreach {inst twin} [candidates] {
        if {[cell_slack $inst] > $floor} {
            lappend selected $inst $twin
        }
    }
    set swapped {}
    foreach {inst twin} $selected {
        lappend swapped $inst [$inst getMaster]
        $inst swapMaster $twin
    }
    set restored 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set setup_short [expr {[sta::worst_slack -scene slow -max] < $limit}]
        set hold_short [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min]) < $hold_limit}]
        if {!$setup_short && !$hold_short} break
        set back {}
        foreach {inst original} $swapped {
            if {[$inst getMaster] eq $original} continue
            if {($setup_short && [cell_slack $inst] < $margin) || ($hold_short && [cell_hold $inst] < 0)} {
                lappend back $inst $original
            }
        }
        foreach {inst original} $back {
            $inst swapMaster $original
            incr restored
        }
    }
    set hold [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
    if {[sta::worst_slack -scene slow -max] < $limit || $hold < $hold_limit} {
        foreach {inst original} $swapped {
            $inst swapMaster $original
        }
        lappend report "[timing_line "floor $floor ps"]  round undone"
        continue
    }
    set counts [flavour_counts]
    lappend report [format "%s  swapped %d, %d taken back, RVT %.1f %%, SLVT %.1f %%" [timing_line "floor $floor ps"] \
        [expr {[llength $swapped] / 2}] $restored [share $counts all R] [share $counts all SL]]
    puts [lindex $report end]
}

# SHARES

set counts [flavour_counts]
set rvt [share $counts all R]
set slvt [share $counts all SL]
lappend report ""
lappend report "Vt shares of [dict get $counts "all cells"] cells, taps and fill aside. Flat synthesis names only"
lappend report "registers by unit, so gates and the cells that the flow added count as unnamed."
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
    set bin [expr {$slack < 0 ? -1 : min(int($slack / 50), 8)}]
    dict incr bins $bin
}
lappend report ""
lappend report "Setup slack at SS, [llength $paths] endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
    set label [expr {$bin < 0 ? "below 0" : ($bin == 8 ? "400 and over" : "[expr {50 * $bin}] to [expr {50 * $bin + 50}]")}]
    lappend report [format "%-14s ps %6d" $label [dict get $bins $bin]]
}

set channel [open $::env(FLOW_DIR)/reports/vt_mix.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

if {$rvt < 30.0 || $slvt > 35.0} {
    error [format "Vt mix missed: RVT %.1f %% (30 at least), SLVT %.1f %% (35 at most)" $rvt $slvt]
}

# FILL AGAIN

# A swapped cell can now stand beside filler of another implant, so the filler is placed again to match.
remove_fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

check_constraints
report_stage
save_stage
