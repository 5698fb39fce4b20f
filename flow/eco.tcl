set ::clock_tree_built 1
source flow/common.tcl
source flow/gate.tcl
open_stage
# ASAP7 has one set of extraction rules, so both corners read the same file.
read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0

set block [ord::get_db_block]
set setup [sta::worst_slack -scene slow -max]
set hold [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
puts [format "extracted: setup %.1f ps, hold %.1f ps" $setup $hold]

# NETS LEFT WITH ROUTING VIOLATIONS

# Detailed routing can end with a few violations it cannot clear. In the first full pass all but one were Rect Only
# markers where the double-width trunk rule meets the narrow clk pin and buffer pins. Each net named in the detailed
# route's last report loses its wires and its non-default rule, and is routed again below.
set drc_report $::env(FLOW_DIR)/reports/5_2_route.drc.rpt
if {![file exists $drc_report]} {
    error "no detailed-route report $drc_report"
}
set drc_nets {}
foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read_file $drc_report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name of $drc_report is not in the database"
    }
    # The supply nets' straps and rails stay; the signal net on the other side of the marker is routed again.
    if {[$net isSpecial]} continue
    dict set drc_nets $name $net
}
puts "[dict size $drc_nets] nets with routing violations after detailed routing"

# REPAIR

# Timing is repaired before this stage, by Vt swaps that need no new routing (flow/vt_swap.tcl): repair_timing on the
# routed database stopped in run full-2 with RSZ-0074 (no global route to build a net's tree from, after
# global_route -start_incremental on a database read from disk). With ECO_REROUTE=1 (make ECO_REROUTE=1; off by default)
# the nets above are routed again; where the router stops with DRT-1231 (a pin without an access point) on a net that
# was not touched, that net loses its wires too and the router starts again. Misses stand in the stage's gate file.
set markers [regexp -all -line {^\s*violation type:} [read_file $drc_report]]
if {![dict size $drc_nets] || !([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE))} {
    puts "the database passes unchanged"
} else {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # Cells that kept their master are locked, so legalization moves only new and resized ones.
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

    # Every net on a new, resized or moved cell loses its wires and is routed again, as do the nets with violations.
    set touched $drc_nets
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $drc_nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts "$name: non-default rule [[$net getNonDefaultRule] getName] removed"
            $net setNonDefaultRule NULL
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "[dict size $touched] nets to route again"
    global_route -end_incremental

    set violations $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).drc.rpt
    # The router can stop in its first pass with DRT-1231 on a pin of a net that was not touched. That net loses its
    # wires too, and the router starts again, at most four times.
    for {set attempt 1} {1} {incr attempt} {
        # The error's own text names only its code; the pin is in the log.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $violations -droute_end_iter 30 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
            error "detailed routing in the ECO failed: $message"
        }
        # The database keeps the escapes of bus brackets in instance names, as the log prints them.
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names $pin_name, which is on no net"
        }
        set net [$iterm getNet]
        puts "DRT-1231 on $pin_name: net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set before_reroute $markers
    set markers [regexp -all -line {^\s*violation type:} [read_file $violations]]
    # On the routed database of run full-2 the reroute of 8 nets (and of the scan-enable branch named by DRT-1231) ended
    # with 106 violations against the 6 it started from. A reroute that leaves more than it found stops the stage, and
    # flow/flow.mk then passes the database on unchanged.
    if {$markers > $before_reroute} {
        error "the ECO reroute left $markers violations, more than the $before_reroute before it"
    }
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
}

stage_gate [expr {$setup >= 0 && $hold >= 0 && $markers == 0}] \
    [format "extracted setup %.1f ps and hold %.1f ps at the stage's input; %d routing violations" $setup $hold $markers]

check_supplies
check_constraints
report_stage
save_stage
