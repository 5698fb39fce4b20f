set database $::env(CLOCK_DATABASE)
set report_path $::env(CLOCK_REPORT)
set failures 0

proc item {passed text} {
    lappend ::lines "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    lappend ::lines "[expr {$::failures ? "CLOCK FAIL" : "CLOCK PASS"}] $::failures failed"
    set channel [open $::report_path w]
    puts $channel [join $::lines \n]
    close $channel
    puts [join $::lines \n]
    exit [expr {$::failures ? 1 : 0}]
}

set lines [list "clock report on $database"]
foreach path [list $database $::env(FLOW_DIR)/libraries.tcl] {
    if {![file exists $path]} {
        item 0 "missing $path"
        finish
    }
}

# LIBRARIES BY CORNER

source $::env(FLOW_DIR)/libraries.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set typical_libraries [lmap library $slow_libraries {string map {_SS_ _TT_} $library}]
foreach library $typical_libraries {
    if {![file exists $library]} {
        item 0 "no TT library $library"
        finish
    }
}
set corners [list ss $slow_libraries tt $typical_libraries ff $fast_libraries]
foreach library [lsort -unique [concat $slow_libraries $typical_libraries $fast_libraries]] {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# MODES AND SCENES

set ::clock_tree_built 1
set modes {func shift}

# OpenSTA drops the CLK to GCLK arc of an ICG whose SE is held at 1, which would leave shift mode with no clock behind
# any gate. The shift constraints are read from a copy without scan_en's case analysis; the tree is the same in both
# modes, and sign-off times shift with the constant in place.
file mkdir build/checks
set shift_copy build/checks/clock_report.shift.sdc
set source [open constraints/upupa_rvb.shift.sdc]
set target [open $shift_copy w]
set lifted 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} {
        incr lifted
        continue
    }
    puts $target $line
}
close $source
close $target
if {$lifted != 1} {
    error "expected one set_case_analysis on scan_en in constraints/upupa_rvb.shift.sdc, found $lifted"
}
read_sdc -mode func constraints/upupa_rvb.func.sdc
read_sdc -mode shift $shift_copy
set scenes {}
foreach mode $modes {
    foreach {corner libraries} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
        lappend scenes ${mode}_$corner
    }
}

# PARASITICS

source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, so the values come from the extraction rules as in the flow.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# The flow's own extraction is read where it lies beside the database.
set flow_spef [file rootname $database].slow.spef
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $flow_spef]} {
    read_spef $flow_spef
    lappend lines "parasitics from $flow_spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report_path].spef
    write_spef $spef
    read_spef $spef
    lappend lines "parasitics extracted from the routing into $spef"
} else {
    # Clock wires are estimated on M5, where the clock tree stage routes them.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    lappend lines "parasitics estimated from placement, clock wires as M5 (no routing in the database)"
}
sta::worst_slack_cmd max

# CLOCK NETWORK

# Walk from the clk port through buffers, inverters and clock gates. Flops and SRAMs are the sinks.
set tree_pins {}
set sinks {}
set others {}
set buffers 0
set gates 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master_name]} {
                lappend tree_pins $pin_name
                if {[string match ICG* $master_name]} {
                    incr gates
                } else {
                    incr buffers
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
                        lappend next [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master_name] || [[$inst getMaster] isBlock]} {
                lappend sinks [list $pin_name [[$inst getMaster] isBlock] [string map {\\ {}} [$inst getName]]]
            } else {
                lappend others $pin_name
            }
        }
    }
    set nets $next
}
set flop_count [llength [lsearch -all -index 1 $sinks 0]]
set sram_count [llength [lsearch -all -index 1 $sinks 1]]
lappend lines "clock network: $buffers buffers and inverters, $gates clock gates, $flop_count flop and $sram_count SRAM clock pins"
if {[llength $others]} {
    lappend lines "clock also reaches [llength $others] other pins: [lrange $others 0 4]"
}
item [expr {$buffers > 0}] "clock tree built ($buffers buffers and inverters between clk and the sinks)"
if {!$buffers} {
    finish
}

# PORT REGISTERS

# Port registers are the flops that a path from an input ends at, or that a path to an output starts from: the rv_ and
# bev_ ports, rst_n and the scan inputs, whose chain heads sign-off counts in func mode too. clk and scan_en are left
# out (scan_en reaches every flop, and func mode holds it at 0), and so are the scan outputs, which func mode gates off.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_en)$}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
set port_registers {}
foreach inst [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $inst]
    if {$name ne "" && [regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
        dict set port_registers $name 1
    }
}
lappend lines "port registers: [dict size $port_registers] flops on paths from [llength $inputs] inputs and to [llength $outputs] outputs"

# ARRIVALS

# Insertion delay is the rising clock's arrival midway between early and late, so the SDC's derates cancel, as in the
# port budgets.
proc arrivals {pin_name} {
    set early {}
    set late {}
    foreach vertex [[get_pins $pin_name] vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene]} continue
                set time [expr {[$path arrival] * 1e12}]
                if {$side eq "min" && (![dict exists $early $scene] || $time < [dict get $early $scene])} {
                    dict set early $scene $time
                }
                if {$side eq "max" && (![dict exists $late $scene] || $time > [dict get $late $scene])} {
                    dict set late $scene $time
                }
            }
            $paths finish
        }
    }
    set found {}
    dict for {scene time} $late {
        if {[dict exists $early $scene]} {
            dict set found $scene [expr {([dict get $early $scene] + $time) / 2}]
        }
    }
    return $found
}

set latencies {}
set unclocked {}
foreach sink $sinks {
    set pin_name [lindex $sink 0]
    set inst_name [lindex $sink 2]
    set times [arrivals $pin_name]
    foreach scene $scenes {
        if {[dict exists $times $scene]} {
            dict lappend latencies $scene [list [dict get $times $scene] $pin_name [dict exists $port_registers $inst_name]]
        } else {
            dict lappend unclocked $scene $pin_name
        }
    }
}
foreach scene $scenes {
    set missing [expr {[dict exists $unclocked $scene] ? [llength [dict get $unclocked $scene]] : 0}]
    set text "$scene propagated clock at [expr {[llength $sinks] - $missing}] of [llength $sinks] sinks"
    if {$missing} {
        append text ", none at [lindex [dict get $unclocked $scene] 0] and [expr {$missing - 1}] others"
    }
    item [expr {$missing == 0}] $text
}

# SLEWS

proc worst_slew {pin_name scene} {
    set worst 0.0
    set scene_object [sta::find_scene $scene]
    foreach vertex [[get_pins $pin_name] vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene_object] max 0 3])}]
        }
    }
    return $worst
}

set slew_pins [concat $tree_pins [lmap sink $sinks {lindex $sink 0}]]
set slews {}
foreach scene $scenes {
    set worst {}
    foreach pin_name $slew_pins {
        lappend worst [list [worst_slew $pin_name $scene] $pin_name]
    }
    dict set slews $scene [lsort -real -decreasing -index 0 $worst]
}

# SUMMARY BY SCENE

set limit_ps 350
lappend lines ""
lappend lines [format "%-9s %-27s %-27s %s" scene "all sinks (ps)" "port registers (ps)" "worst clock slew (ps)"]
lappend lines [format "%-9s %8s %8s %8s  %8s %8s %8s  %s" "" earliest latest spread earliest latest spread ""]
proc spread {entries} {
    if {![llength $entries]} {
        return [format "%8s %8s %8s" - - -]
    }
    set first [lindex $entries 0 0]
    set last [lindex $entries end 0]
    return [format "%8.1f %8.1f %8.1f" $first $last [expr {$last - $first}]]
}
foreach scene $scenes {
    set all [expr {[dict exists $latencies $scene] ? [lsort -real -index 0 [dict get $latencies $scene]] : {}}]
    set ports [lsearch -all -inline -index 2 $all 1]
    lappend lines [format "%-9s %s  %s  %.1f at %s" $scene [spread $all] [spread $ports] {*}[lindex [dict get $slews $scene] 0]]
}
lappend lines ""

# LIMITS

foreach mode $modes {
    set all [expr {[dict exists $latencies ${mode}_ss] ? [dict get $latencies ${mode}_ss] : {}}]
    set ports [lsort -real -index 0 [lsearch -all -inline -index 2 $all 1]]
    if {[llength $ports] != [dict size $port_registers]} {
        item 0 "$mode SS clock arrival at [llength $ports] of [dict size $port_registers] port registers"
    }
    if {![llength $ports]} continue
    lassign [lindex $ports end] latest pin_name
    item [expr {$latest <= $limit_ps}] [format "%s SS insertion delay at port registers %.1f ps at most (limit %d), at %s" $mode $latest $limit_ps $pin_name]
}

# Sign-off holds every port register to within 5% of the period of the mean arrival at all flops, at each corner.
set sink_kind {}
foreach sink $sinks {
    if {![lindex $sink 1]} {
        dict set sink_kind [lindex $sink 0] 1
    }
}
lappend lines ""
foreach mode $modes {
    set channel [open constraints/upupa_rvb.$mode.sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $text -> period]} {
        item 0 "$mode unparsed: no create_clock on clk in constraints/upupa_rvb.$mode.sdc"
        continue
    }
    set window [expr {0.05 * $period}]
    foreach corner {ss tt ff} {
        set scene ${mode}_$corner
        set flops {}
        foreach entry [expr {[dict exists $latencies $scene] ? [dict get $latencies $scene] : {}}] {
            if {[dict exists $sink_kind [lindex $entry 1]]} {
                lappend flops $entry
            }
        }
        set ports [lsearch -all -inline -index 2 $flops 1]
        if {![llength $flops] || ![llength $ports]} {
            item 0 "$scene port window: no arrivals"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 0}]] / [llength $flops]}]
        set worst {0.0 -}
        set over 0
        foreach entry $ports {
            set offset [expr {[lindex $entry 0] - $mean}]
            if {abs($offset) > abs([lindex $worst 0])} {
                set worst [list $offset [lindex $entry 1]]
            }
            if {abs($offset) > $window} {
                incr over
            }
        }
        set early [expr {[tcl::mathfunc::min {*}[lmap entry $ports {lindex $entry 0}]] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}[lmap entry $ports {lindex $entry 0}]] - $mean}]
        item [expr {$over == 0}] [format "%s port registers %+.1f to %+.1f ps from the mean arrival %.1f ps at %d flops (window %.1f), worst %s, %d of %d over" \
            $scene $early $late $mean [llength $flops] $window [lindex $worst 1] $over [llength $ports]]
    }
}

# The SDC's max transition on clock paths, where it sets one, binds every pin of the tree.
foreach mode $modes {
    set channel [open constraints/upupa_rvb.$mode.sdc]
    set text [read $channel]
    close $channel
    set clock_limit ""
    foreach {command} [regexp -all -inline -line {^\s*set_max_transition\M.*$} $text] {
        if {![regexp {\-clock_path\M} $command]} continue
        if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $command -> clock_limit]} {
            item 0 "$mode unparsed: [string trim $command]"
        }
    }
    foreach {corner libraries} $corners {
        set worst [lindex [dict get $slews ${mode}_$corner] 0]
        if {$clock_limit eq ""} {
            lappend lines [format "%s %s worst clock slew %.1f ps at %s (the SDC sets no clock max transition)" $mode $corner {*}$worst]
        } else {
            item [expr {[lindex $worst 0] <= $clock_limit}] [format "%s %s worst clock slew %.1f ps at %s (SDC clock limit %s ps)" $mode $corner {*}$worst $clock_limit]
        }
    }
}

# Sign-off holds the clock pins of registers and SRAMs to 60 ps at TT.
set sink_limit_ps 60.0
set sink_pins {}
foreach sink $sinks {
    dict set sink_pins [lindex $sink 0] 1
}
foreach mode $modes {
    set over 0
    set worst {0.0 -}
    foreach entry [dict get $slews ${mode}_tt] {
        if {![dict exists $sink_pins [lindex $entry 1]]} continue
        if {[lindex $worst 1] eq "-"} {
            set worst $entry
        }
        if {[lindex $entry 0] > $sink_limit_ps} {
            incr over
        }
    }
    item [expr {$over == 0}] [format "%s TT clock-pin slew %.1f ps at most at %s (limit %.0f), %d of %d sink pins over" \
        $mode {*}$worst $sink_limit_ps $over [dict size $sink_pins]]
}

# Worst pins at the slow corner for the record.
lappend lines "" "worst clock slews at func_ss"
foreach entry [lrange [dict get $slews func_ss] 0 9] {
    lappend lines [format "  %7.1f ps  %s" {*}$entry]
}
finish
