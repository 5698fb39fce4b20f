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

# CELLS AT ROUTING VIOLATIONS

# A violation that a reroute leaves can sit at the pins of a cell under a VDD and VSS strap pair on M5, whose via stacks
# to the M2 rails take M3 tracks that the cell's pins need. Each cell whose box holds a violation, that has a pin on one
# of its nets and that lies within $clearance um of an M5 strap moves along its row to the nearest free sites at least
# $clearance um clear of every M5 strap, and its nets and the violation's nets are routed again. Returns the lines for
# the ECO report, the names of the nets to route again and the count of cells moved. The caller has taken the fillers
# out and started incremental global routing.
proc move_off_straps {violations clearance} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set markers {}
    set text [read_file $violations]
    foreach {-> srcs x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        set nets {}
        foreach {-> name} [regexp -all -inline {net:(\S+)} $srcs] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "net $name of $violations is not in the database"
            }
            if {![$net isSpecial]} {
                lappend nets $net
            }
        }
        lappend markers [list [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] \
            [expr {round($y2 * $units)}] $nets]
    }
    if {[regexp -all -line {^\s*violation type:} $text] != [llength $markers]} {
        error "unparsed violation in $violations"
    }

    # The M5 straps of the supply nets, as x ranges.
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {![llength $straps]} {
        error "no M5 strap of VDD or VSS found"
    }
    set margin [expr {round($clearance * $units)}]

    # The cells whose box holds a marker and that have a pin on one of its nets.
    set cells {}
    foreach marker $markers {
        lassign $marker x1 y1 x2 y2 nets
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
                if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
                dict set cells [$inst getName] $inst
            }
        }
    }

    set lines {}
    set nets {}
    set moved 0
    dict for {name inst} $cells {
        set box [$inst getBBox]
        set under 0
        foreach strap $straps {
            if {[lindex $strap 1] > [$box xMin] - $margin && [lindex $strap 0] < [$box xMax] + $margin} {
                set under 1
            }
        }
        if {!$under} {
            lappend lines "  $name at a violation is not under a strap: not moved"
            continue
        }
        set row [row_at $block $box]
        set site_width [[$row getSite] getWidth]
        set width [expr {[$box xMax] - [$box xMin]}]
        set row_box [$row getBBox]
        # Cells of the row, as x ranges, the moved cell aside.
        set taken {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
        set found ""
        for {set step 1} {$step <= 200 && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set x [expr {[$box xMin] + $sign * $step * $site_width}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                set clear 1
                foreach strap $straps {
                    if {[lindex $strap 1] > $x - $margin && [lindex $strap 0] < $x + $width + $margin} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                foreach range $taken {
                    if {[lindex $range 1] > $x && [lindex $range 0] < $x + $width} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found $x
                    break
                }
            }
        }
        if {$found eq ""} {
            lappend lines "  $name at a violation: no free sites clear of the straps within 200 sites, not moved"
            continue
        }
        lassign [$inst getLocation] old_x old_y
        set offset [expr {$found - [$box xMin]}]
        $inst setLocation [expr {$old_x + $offset}] $old_y
        incr moved
        lappend lines [format "  %s (%s) moved by %.3f um along its row, off the strap pair" $name \
            [[$inst getMaster] getName] [expr {double($offset) / $units}]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach marker $markers {
        foreach net [lindex $marker 4] {
            dict set nets [$net getName] 1
        }
    }
    return [dict create lines $lines nets [dict keys $nets] moved $moved]
}

proc row_at {block box} {
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            return $row
        }
    }
    error "no row holds the box at [$box xMin] [$box yMin]"
}
