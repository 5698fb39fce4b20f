source eco/wire_guard.tcl

# INCREMENTAL REROUTE

# The caller starts incremental global routing before it changes the design. Returns the nets routed again (nets),
# the lines for the ECO report (lines) and the count of problems that the wire guard found (problems).
proc reroute_nets {nets violations guard_report} {
    set block [ord::get_db_block]
    set touched {}
    foreach name $nets {
        dict set touched $name 1
    }
    set lines {}

    set wires_before [wire_snapshot]
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # The detailed router reads routed wires back without their rule and taper marks. It then finds the clock trunk's
    # double spacing broken at pin access shapes that were routed at the default spacing, and reroutes them: in trial
    # eco-5 that left the trunk's first net open, with no message. The rule is taken off every untouched net for the
    # reroute and put back afterwards.
    set ruled_nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set ruled_nets $net [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
        }
    }

    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $violations -droute_end_iter 30 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        # DRT-1231 names a pin without an access point, often on a net that was not touched, and only the log gives
        # the pin. That net loses its wires and the router starts again, at most four times.
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
            error "detailed routing of the ECO failed: $message"
        }
        set net [pin_net $block $pin_name]
        set line "DRT-1231 on $pin_name: net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
        puts $line
        lappend lines $line
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    dict for {net rule} $ruled_nets {
        $net setNonDefaultRule $rule
    }
    lappend lines "clock rule off [dict size $ruled_nets] nets during the reroute"

    # Every net that changed, every touched net and every clock net must still join its pins.
    set problems [wire_guard $wires_before [dict keys $touched] {CLOCK} $guard_report]
    set guard_lines [split [string trim [read_file $guard_report]] \n]
    lappend lines [lindex $guard_lines 0] [lindex $guard_lines end]
    return [dict create nets [dict keys $touched] lines $lines problems $problems]
}

# The router's log keeps the escapes of bus brackets in instance names, which the database may or may not have.
proc pin_net {block pin_name} {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set bare [string map {\\ {}} $inst_name]
    foreach candidate [list $inst_name $bare [string map {[ \\[ ] \\]} $bare]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} break
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is on no net"
    }
    return [$iterm getNet]
}
