# SESSION

set ::clock_tree_built 1
source flow/common.tcl
open_stage $::env(EXTRACT_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]

proc timing_line {label} {
    return [format "%-16s setup slow %7.1f ps  hold slow %7.1f ps  hold fast %7.1f ps" $label \
        [sta::worst_slack -scene slow -max] [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
}

proc worst_hold {} {
    return [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
}

# CLOCK NETWORK

# Found from the clk pin through its buffers and gates. It keeps its flavour, LVT by the Vt plan.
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

# CELLS AND TWINS

# Spare cells keep their flavour: no stage may size them (flow/spares.tcl).
proc twin {inst flavour} {
    if {[string match spare_* [$inst getName]]} {
        return NULL
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base]} {
        return NULL
    }
    if {[regexp {^(TAP|FILL|DECAP|ICG)} $base] || [dict exists $::clock_cells $inst]} {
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

# Worst slack at a cell's outputs: setup at the slow corner, hold over both.
proc cell_slack {inst {kind setup}} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$iterm getName]] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slack at any of a cell's signal pins. For a flop the data and scan inputs carry the paths that end there, which a
# slower twin's longer setup time shortens, while its outputs show only the paths that start there.
proc pin_slack {inst {kind setup}} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set slack [get_property [sta::find_pin [$iterm getName]] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells that may change flavour and that have a pin below a slack limit. In run full-8 the Vt repair stopped at -0.9 ps
# on a path whose cells were all SLVT but for the flop at its end, whose outputs had slack to spare. Reading pins, and
# not the timer's path objects, matters: in run full-6 reading the points of paths from find_timing_paths crashed the
# session (signal 11 in PathExpanded).
proc cells_below {limit kind} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[twin $inst SL] eq "NULL"} continue
        if {[pin_slack $inst $kind] < $limit} {
            lappend cells $inst
        }
    }
    return $cells
}

# Vt shares by unit name, taps and fill aside.
proc flavour_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(TAP|FILL|DECAP)} $master_name]} continue
        if {![regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
        set unit [expr {[regexp {^(u_\w+)\.} [$inst getName] -> unit] ? $unit : "unnamed"}]
        foreach key [list "all $flavour" "$unit $flavour" "all cells" "$unit cells"] {
            dict incr counts $key
        }
    }
    return $counts
}

proc share {counts unit flavour} {
    set cells [expr {[dict exists $counts "$unit cells"] ? [dict get $counts "$unit cells"] : 0}]
    set count [expr {[dict exists $counts "$unit $flavour"] ? [dict get $counts "$unit $flavour"] : 0}]
    return [expr {$cells ? 100.0 * $count / $cells : 0.0}]
}

proc write_report {name lines} {
    set channel [open $::env(FLOW_DIR)/reports/$name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc refill {} {
    remove_fillers
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
}
