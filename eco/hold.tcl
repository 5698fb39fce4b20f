source flow/vt_common.tcl
source flow/gate.tcl
source flow/reroute.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0

# TARGET

# Sign-off's goal is 6 ps of hold at every corner. At the data pins of u_quantizer0.column the flow's timer read hold
# 1.9 and 2.6 ps better than sign-off did (column[0] on release 1.1, 4.6 against 2.7 ps; column[11] after a first ECO
# to 9 ps, 10.0 against 7.4 ps), while scan inputs agreed. The ECO works to 10.5 ps.
set target 10.5
set setup_room 20.0
# A capture flop whose endpoint gets no buffer (below) may take slower twins down to the ECO stage's setup margin.
set capture_margin 3.0
set buffer_cell BUFx2_ASAP7_75t_R
set units [$block getDbUnitsPerMicron]

# ENDPOINTS

proc report_text {args} {
    sta::redirect_string_begin
    report_checks {*}$args
    return [sta::redirect_string_end]
}

# Endpoints below the target at either corner, worst first, with their hold slack at each corner.
proc endpoints_below {limit} {
    set found {}
    foreach scene {fast slow} {
        set text [report_text -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $limit -format end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
                dict set found $pin 1
            } elseif {[regexp {^(\S+) \(output\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
                dict set found $pin 1
            } elseif {[regexp {(MET|VIOLATED)} $line]} {
                error "unparsed endpoint line: $line"
            }
        }
    }
    set rows {}
    foreach pin_name [dict keys $found] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports $pin_name]
        }
        lappend rows [list $pin_name [endpoint_hold $pin fast] [endpoint_hold $pin slow] [get_property $pin slack_max]]
    }
    return [lsort -real -index 1 $rows]
}

proc endpoint_hold {pin scene} {
    set text [report_text -to $pin -path_delay min -scenes $scene -format end]
    if {![regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "no hold path to [get_full_name $pin] at $scene"
    }
    return $slack
}

# The database keeps the escapes of bus brackets in instance names, which the timer's names lack.
proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc endpoint_class {pin_name} {
    if {[string first / $pin_name] < 0} {
        return port
    }
    if {[[[db_inst [file dirname $pin_name]] getMaster] isBlock]} {
        return "SRAM input"
    }
    if {[file tail $pin_name] eq "SI"} {
        return "scan SI hop"
    }
    return "register to register"
}

# Cells of the data path of the worst hold path to a pin at the fast corner, launch flop first. The report's text is
# read, since reading the timer's path objects crashed the session (signal 11 in getProperty).
proc data_path_cells {pin_name} {
    set text [report_text -to [get_pins $pin_name] -path_delay min -scenes fast -format full]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
        error "no startpoint for $pin_name"
    }
    set cells {}
    # A path from an input port (a chain head behind scan_in) has no launch flop, so its data path starts at once.
    set from_port [expr {[llength [get_ports -quiet $start]] > 0}]
    set in_data $from_port
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {![regexp {[\^v] (\S+)/(\S+) \((\S+)\)$} $line -> inst_name pin master]} continue
        if {$inst_name eq $start} {
            set in_data 1
        }
        if {$in_data && [lsearch -exact $cells $inst_name] < 0} {
            lappend cells $inst_name
        }
    }
    if {![llength $cells] && !$from_port} {
        error "no data path cells found for $pin_name"
    }
    return $cells
}

proc electrical_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    return [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
}

proc endpoint_table {label rows} {
    set lines [list "$label: [llength $rows] endpoints below $::target ps at either corner"]
    foreach row $rows {
        lassign $row pin_name fast slow setup
        lappend lines [format "  %-62s %-22s hold fast %6.2f slow %7.2f  setup %7.1f ps" $pin_name \
            [endpoint_class $pin_name] $fast $slow $setup]
    }
    return $lines
}

set start_setup [sta::worst_slack -scene slow -max]
set start_hold [worst_hold]
set found [endpoints_below $target]
set report [list [timing_line found]]
lappend report {*}[endpoint_table found $found]
foreach class {"SRAM input" "scan SI hop" "register to register" port} {
    lappend report [format "  %-22s %d" $class [llength [lsearch -all -index 0 -inline \
        [lmap row $found {list [endpoint_class [lindex $row 0]]}] $class]]]
}

# SLOWER VT TWINS

# Each cell of an endpoint's data path, the launch and capture flops included, takes its next slower flavour where its
# pins keep the setup room and the block's worst setup does not drop. A twin keeps its footprint and pins, so no wire
# changes. The delays are computed again in full after each swap: with incremental updates alone, a swap and its undo
# once left the worst setup at -1036 ps in the same session, a value that a new session did not repeat.
set slower {SL L L R}
set twins {}
foreach row $found {
    set pin_name [lindex $row 0]
    foreach inst_name [data_path_cells $pin_name] {
        set inst [db_inst $inst_name]
        if {[flavour $inst] ni {SL L} || [twin $inst R] eq "NULL"} continue
        if {[endpoint_hold [get_pins $pin_name] fast] >= $target && [endpoint_hold [get_pins $pin_name] slow] >= $target} break
        if {[pin_slack $inst setup] < $setup_room} continue
        set hold_before [worst_hold]
        set electrical_before [electrical_misses]
        set endpoint_before [endpoint_hold [get_pins $pin_name] fast]
        set original [$inst getMaster]
        $inst swapMaster [twin $inst [dict get $slower [flavour $inst]]]
        sta::delays_invalid
        if {[sta::worst_slack -scene slow -max] < $start_setup || [worst_hold] < $hold_before ||
            [electrical_misses] > $electrical_before || [endpoint_hold [get_pins $pin_name] fast] <= $endpoint_before} {
            $inst swapMaster $original
            sta::delays_invalid
        } else {
            lappend twins "$inst_name [$original getName] -> [[$inst getMaster] getName]"
        }
    }
}
lappend report [format "%s  %d cells to a slower twin" [timing_line "slower twins"] [llength $twins]]
foreach line $twins {
    lappend report "  $line"
}

# HOLD BUFFERS

# Endpoints still below the target take a buffer in front of the capture pin, in free sites next to it. Fill is taken
# out only around each buffer, every start cell stays locked while the buffers are legalized, and the gaps are filled
# again afterwards.
set left [endpoints_below $target]
if {[llength $left]} {
    global_route -start_incremental
}
set touched {}
set buffers {}
set index 0
foreach row $left {
    set pin_name [lindex $row 0]
    if {[endpoint_class $pin_name] eq "port"} {
        error "hold buffers at ports are not handled: $pin_name"
    }
    set capture [db_inst [file dirname $pin_name]]
    for {set count 0} {$count < 3 && [endpoint_hold [get_pins $pin_name] fast] < $target} {incr count} {
        set iterm [$capture findITerm [file tail $pin_name]]
        set net [$iterm getNet]
        # A buffer takes the capture pin off its net, and the reroute then routes that whole net again from its driver.
        # A net whose driver has less than the setup room keeps its pins, and the endpoint stays below the target.
        set driver [$net getFirstOutput]
        set driver_setup [expr {$driver eq "NULL" ? 1e30 : [get_property [sta::find_pin [$driver getName]] slack_max]}]
        if {$driver_setup ne "" && $driver_setup < $setup_room} {
            lappend report [format "  %s: no buffer, its net %s has %.1f ps of setup at its driver %s" $pin_name \
                [$net getName] $driver_setup [$driver getName]]
            # Its capture flop takes slower twins instead while its pins keep the margin. A twin keeps its pins and
            # wires, so the timer reads all that it changes.
            while {[endpoint_hold [get_pins $pin_name] fast] < $target && [flavour $capture] in {SL L}} {
                set master [twin $capture [dict get $slower [flavour $capture]]]
                if {$master eq "NULL"} break
                set original [$capture getMaster]
                set setup_before [sta::worst_slack -scene slow -max]
                set hold_before [worst_hold]
                set electrical_before [electrical_misses]
                set endpoint_before [endpoint_hold [get_pins $pin_name] fast]
                $capture swapMaster $master
                sta::delays_invalid
                if {[pin_slack $capture setup] < $capture_margin || [sta::worst_slack -scene slow -max] < $setup_before ||
                    [worst_hold] < $hold_before || [electrical_misses] > $electrical_before ||
                    [endpoint_hold [get_pins $pin_name] fast] <= $endpoint_before} {
                    $capture swapMaster $original
                    sta::delays_invalid
                    break
                }
                lappend twins "[$capture getName] [$original getName] -> [$master getName]"
                lappend report [format "  %s: capture flop to %s, hold fast %.2f ps, its setup %.1f ps" $pin_name \
                    [$master getName] [endpoint_hold [get_pins $pin_name] fast] [pin_slack $capture setup]]
            }
            set count -1
            break
        }
        dict set touched [$net getName] 1
        lassign [$capture getLocation] x y
        set name eco_hold_[incr index]
        # insert_buffer appends a number to the names that it is given, so the buffer is taken from its result.
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] -location \
            [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $name -net_name $name]]
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isOutputSignal]} {
                dict set touched [[$buffer_pin getNet] getName] 1
            }
        }
        set name [$buffer getName]
        lappend buffers $name
    }
    if {$count >= 0 && [endpoint_hold [get_pins $pin_name] fast] < $target} {
        lappend report "  $pin_name stays below $target ps after $count buffers"
    }
}
lappend report [format "%s  %d hold buffers" [timing_line "hold buffers"] [llength $buffers]]

set markers_found 0
if {[llength $buffers]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set fill_removed 0
    foreach name $buffers {
        set buffer [$block findInst $name]
        lassign [$buffer getLocation] x y
        set left_edge [expr {$x - 3 * $units}]
        set right_edge [expr {$x + 3 * $units}]
        set bottom [expr {$y - 2 * $row_height}]
        set top [expr {$y + 3 * $row_height}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
            set box [$inst getBBox]
            if {[$box xMax] <= $left_edge || [$box xMin] >= $right_edge || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix ECOFILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    lappend report "$fill_removed fill cells taken out around the buffers and the gaps filled again"

    # REROUTE

    set violations $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).drc.rpt
    set guard_report $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).wire_guard.txt
    set outcome [reroute_nets [dict keys $touched] $violations $guard_report]
    if {[dict get $outcome problems]} {
        write_report $::env(STAGE_NAME).eco.txt [concat $report [dict get $outcome lines]]
        error "the wire guard found [dict get $outcome problems] problems after the reroute, see $guard_report"
    }
    set markers_found [regexp -all -line {^\s*violation type:} [read_file $violations]]
    lappend report "reroute of [llength [dict get $outcome nets]] nets: $markers_found routing violations, $::env(ECO_FOUND_VIOLATIONS) before"
    lappend report {*}[dict get $outcome lines]
    if {$markers_found > $::env(ECO_FOUND_VIOLATIONS)} {
        write_report $::env(STAGE_NAME).eco.txt $report
        error "the hold ECO's reroute left $markers_found routing violations, more than the $::env(ECO_FOUND_VIOLATIONS) before it"
    }
    lappend report "timing after the reroute: see the final stage's report, which reads a new extraction"
}

# RESULT

sta::delays_invalid
set left [endpoints_below $target]
lappend report [timing_line left]
lappend report {*}[endpoint_table left $left]
write_report $::env(STAGE_NAME).eco.txt $report

stage_gate [expr {[sta::worst_slack -scene slow -max] >= 0 && [worst_hold] >= $target && $markers_found == 0}] \
    [format "found setup %.1f ps, hold %.1f ps; left setup %.1f ps, hold %.1f ps, %d slower twins, %d hold buffers, %d routing violations" \
        $start_setup $start_hold [sta::worst_slack -scene slow -max] [worst_hold] [llength $twins] [llength $buffers] $markers_found]

global_connect
check_supplies
check_constraints
report_stage
save_stage
