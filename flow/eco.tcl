source flow/vt_common.tcl
source flow/gate.tcl
source flow/reroute.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0

# VIOLATIONS

# Pins over their max slew at either corner, as the timer's check reports them.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed slew check line: $line"
        }
    }
    return [lsort -unique $pins]
}

proc status_line {label} {
    return [format "%s  %d pins over max slew" [timing_line $label] [llength [slew_violators]]]
}

# The routing report of the database that the stage starts from: detailed routing's for the first round, the first
# round's own for the second (ECO_DRC_REPORT).
if {[info exists ::env(ECO_DRC_REPORT)]} {
    set drc_report $::env(ECO_DRC_REPORT)
} else {
    set drc_report $::env(FLOW_DIR)/reports/5_2_route.drc.rpt
}
if {![file exists $drc_report]} {
    error "no routing report $drc_report"
}
set found_markers [regexp -all -line {^\s*violation type:} [read_file $drc_report]]
set found_setup [sta::worst_slack -scene slow -max]
set found_hold [worst_hold]
set found_slew [llength [slew_violators]]
set report [list [format "%s  %d routing violations" [status_line found] $found_markers]]

# VT TWINS

# Setup misses take the SLVT twin of the cells on their paths, hold misses the next slower twin one cell at a time, and
# the driver of a net over its slew limit its SLVT twin. None of these needs new routing.
set setup_margin 3.0
for {set round 1} {$round <= 3 && [sta::worst_slack -scene slow -max] < $setup_margin} {incr round} {
    set swapped 0
    foreach inst [cells_below $setup_margin setup] {
        if {[flavour $inst] eq "SL"} continue
        $inst swapMaster [twin $inst SL]
        incr swapped
    }
    lappend report [format "%s  %d cells to SLVT" [status_line "setup round $round"] $swapped]
    if {!$swapped} break
}

set steps {SL L L R}
foreach inst [expr {[worst_hold] < 0 ? [cells_below 0.0 hold] : {}}] {
    if {[flavour $inst] in {R ""} || [cell_slack $inst] < 40.0} continue
    set setup_before [sta::worst_slack -scene slow -max]
    set hold_before [worst_hold]
    set original [$inst getMaster]
    $inst swapMaster [twin $inst [dict get $steps [flavour $inst]]]
    if {[sta::worst_slack -scene slow -max] < min($setup_before, $setup_margin) || [worst_hold] < $hold_before} {
        $inst swapMaster $original
    }
}
lappend report [status_line "hold"]

set faster {R SL L SL}
set drivers {}
foreach pin_name [slew_violators] {
    set pin [get_pins $pin_name]
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [$driver getInst] 1
}
set swapped 0
foreach inst [dict keys $drivers] {
    if {[flavour $inst] ni {R L}} continue
    set master [twin $inst [dict get $faster [flavour $inst]]]
    if {$master eq "NULL"} continue
    set hold_before [worst_hold]
    set original [$inst getMaster]
    $inst swapMaster $master
    if {[worst_hold] < min(0.0, $hold_before)} {
        $inst swapMaster $original
    } else {
        incr swapped
    }
}
lappend report [format "%s  %d slew drivers to SLVT" [status_line "slew"] $swapped]
puts [join $report \n]

# RESIZING WITH INCREMENTAL ROUTING

# With ECO_REROUTE=1, slew misses that Vt twins left are repaired by stronger drivers and buffers, and the nets on new,
# resized or moved cells are routed again together with the nets that detailed routing left with violations. A reroute
# that the wire guard rejects, or that leaves more routing violations than it found, stops the stage, and flow/flow.mk
# then runs it again with ECO_NO_ROUTE set, which keeps only the Vt twins.
set markers $found_markers
set drc_nets {}
# The second round counts the violations that the first round's reroutes left and does not route their nets again
# (ECO_ROUTE_VIOLATIONS=0).
set route_violations [expr {![info exists ::env(ECO_ROUTE_VIOLATIONS)] || $::env(ECO_ROUTE_VIOLATIONS)}]
foreach {-> name} [regexp -all -inline -line {net:(\S+)} [expr {$route_violations ? [read_file $drc_report] : ""}]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name of $drc_report is not in the database"
    }
    if {![$net isSpecial]} {
        dict set drc_nets [$net getName] $net
    }
}
# In run full-7 two violations at x = 146.5 um came out clean when their three nets were routed again (trials eco-4
# and eco-5), but the reroute left the clock trunk's first net open at the port buffer's M1 output, and sign-off then
# failed LVS, parasitics and setup (-0.2 ps). The router had read the trunk's wires back without their clock rule, so
# the rule now comes off untouched nets for the reroute and the wire guard checks for such opens.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
set new_cells [expr {$reroute && [llength [slew_violators]]}]
# A setup miss that the Vt twins left, such as run full-10's path into a clock gate's enable (its path all SLVT, the
# gate's flavour kept by the Vt plan), takes stronger drivers or buffers from repair_timing. Setup margin 2 ps: the final
# stage's timer read run full-9's worst setup as sign-off did (+3.2 ps).
set eco_setup_margin 2.0
set sized [expr {$reroute && [sta::worst_slack -scene slow -max] < 0}]
# Hold below the margin after the slower twins takes hold buffers. In trial spare-2 the chain heads behind scan_in[6]
# read +10 ps at global route and -11.9 ps at FF once routed, on paths of RVT buffers, which have no slower twin. The
# 3 ps margin covers the 1.9 to 2.6 ps by which this timer read FF hold better than sign-off on release 1.1, and trial
# spare-4 left the stage at +0.2 ps when only misses below zero were repaired.
set eco_hold_margin 3.0
set held [expr {$reroute && [worst_hold] < $eco_hold_margin}]
if {[info exists ::env(ECO_NO_ROUTE)] || !$reroute || (![dict size $drc_nets] && !$new_cells && !$sized && !$held)} {
    lappend report "no reroute: ECO_REROUTE is off, nothing is left for it, or it was refused before"
    # The stage's routing report names what its database has, which is then the starting database's.
    file copy -force $drc_report $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).drc.rpt
    refill
} else {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    # The SPEF stands for every net that repair leaves alone; its own nets are estimated from placement (EST-0027).
    if {$new_cells} {
        repair_design -slew_margin 0
    }

    # Far loads of a long net can exceed the slew limit while its driver's slew is low, and repair_design does not
    # act on them. In trial spare-2 seven loads of net9916 read up to 326 ps at SS with 93 ps at its driver. Each such
    # net gets a buffer halfway between its driver and those loads, which then drives them.
    set far_loads {}
    foreach pin_name [slew_violators] {
        set pin [get_pins $pin_name]
        if {[get_property $pin direction] eq "input"} {
            dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin_name
        }
    }
    set slew_buffers 0
    set units [$block getDbUnitsPerMicron]
    dict for {net_name pin_names} $far_loads {
        set driver [[sta::sta_to_db_net [get_nets $net_name]] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] -> driver_x driver_y
        set load_x 0.0
        set load_y 0.0
        foreach pin_name $pin_names {
            lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] -> x y
            set load_x [expr {$load_x + $x / [llength $pin_names]}]
            set load_y [expr {$load_y + $y / [llength $pin_names]}]
        }
        set location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]]
        incr slew_buffers
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $pin_names] -location $location \
            -buffer_name eco_slew_$slew_buffers -net_name eco_slew_$slew_buffers
    }
    if {$slew_buffers} {
        lappend report [format "%s  %d buffers at far loads (parasitics of their nets are estimates)" [status_line "far loads"] $slew_buffers]
        set sized [expr {$sized || [sta::worst_slack -scene slow -max] < 0}]
    }

    if {$sized} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning -max_passes 20
        lappend report [format "%s  after setup sizing" [status_line "sized"]]
    }
    if {[worst_hold] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
        lappend report [format "%s  after hold repair" [status_line "hold repair"]]
    }

    # Cells that kept their master and place are locked, so legalization moves only new and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched $drc_nets
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
            if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
            # A Vt twin keeps its pins, so its nets keep their wires.
            if {[regsub {_ASAP7_75t_\w+$} [lindex [dict get $before $name] 0] {}] eq [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]} continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Touched nets are routed again at the default rule.
    dict for {name net} $touched {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    puts "$changed new, resized or moved cells, [dict size $touched] nets to route again"

    set violations $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).drc.rpt
    set guard_report $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).wire_guard.txt
    set outcome [reroute_nets [dict keys $touched] $violations $guard_report]
    if {[dict get $outcome problems]} {
        lappend report {*}[dict get $outcome lines]
        write_report $::env(STAGE_NAME).eco.txt $report
        error "the wire guard found [dict get $outcome problems] problems after the reroute, see $guard_report"
    }
    set markers [regexp -all -line {^\s*violation type:} [read_file $violations]]
    lappend report "reroute of [llength [dict get $outcome nets]] nets: $markers routing violations, $found_markers before"
    lappend report {*}[dict get $outcome lines]
    # Violations that the reroute leaves under a strap pair take one more round: their cells move along the row off the
    # pair, and the nets of those cells and of the violations are routed again. The router's report after that round can
    # still name a violation at a moved cell's former place, where neither net has a wire any more; the stage counts it.
    if {$markers} {
        global_route -start_incremental
        set escape [move_off_straps $violations 0.3]
        lappend report {*}[dict get $escape lines]
        if {[dict get $escape moved]} {
            check_placement -verbose
            set outcome [reroute_nets [dict get $escape nets] $violations $guard_report]
            if {[dict get $outcome problems]} {
                lappend report {*}[dict get $outcome lines]
                write_report $::env(STAGE_NAME).eco.txt $report
                error "the wire guard found [dict get $outcome problems] problems after the second reroute, see $guard_report"
            }
            set markers [regexp -all -line {^\s*violation type:} [read_file $violations]]
            lappend report "second reroute of [llength [dict get $outcome nets]] nets after [dict get $escape moved] cells moved: $markers routing violations"
            lappend report {*}[dict get $outcome lines]
        } else {
            global_route -end_incremental
        }
    }
    # On the routed database of run full-2 a reroute of 8 nets ended with 106 violations against the 6 it started from.
    if {$markers > $found_markers} {
        puts [join $report \n]
        error "the ECO reroute left $markers routing violations, more than the $found_markers before it"
    }
    refill
    # The new wires are not in the SPEF read above, so the figures after the reroute come from the final stage.
    lappend report "timing after the reroute: see the final stage's report, which reads a new extraction"
}

set left_setup [sta::worst_slack -scene slow -max]
set left_hold [worst_hold]
set left_slew [llength [slew_violators]]
lappend report [format "%s  %d routing violations" [status_line left] $markers]
write_report $::env(STAGE_NAME).eco.txt $report

stage_gate [expr {$left_setup >= 0 && $left_hold >= 0 && $left_slew == 0 && $markers == 0}] \
    [format "found setup %.1f ps, hold %.1f ps, %d slew pins, %d routing violations; left setup %.1f ps, hold %.1f ps, %d slew pins, %d routing violations" \
        $found_setup $found_hold $found_slew $found_markers $left_setup $left_hold $left_slew $markers]

check_supplies
check_constraints
report_stage
save_stage
