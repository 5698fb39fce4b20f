# LIBRARIES AND DATABASE

set stage_start [clock seconds]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_DIR)/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# A routed stage passes its extraction, which is read ahead of the constraints: the port budgets count from the
# register whose clock arrival is nearest the mean when the SDC is read, and with the parasitics read afterwards the
# flow took another register than sign-off and read the bev_tready path 8.4 ps better (run full-6).
proc open_stage {{spef ""}} {
    define_corners slow fast
    foreach library $::slow_libraries { read_liberty -corner slow $library }
    foreach library $::fast_libraries { read_liberty -corner fast $library }
    read_db $::env(STAGE_INPUT)
    if {$spef ne ""} {
        # ASAP7 has one set of extraction rules, so both corners read the same file.
        read_spef -corner slow $spef
        read_spef -corner fast $spef
    }
    read_constraints constraints/upupa_rvb.flow.sdc
    source $::platform_dir/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops power analysis (PSM-0021). Values from the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
}

# Any STA warning while the constraints are read (an unmatched name above all) stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        error "reading $file failed: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $output]
    if {[llength $warnings]} {
        error "constraint warnings in $file:\n[join $warnings \n]"
    }
}

# CHECKS

proc check_constraints {} {
    set report $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks > $report
    set text [string trim [read_file $report]]
    if {$text ne ""} {
        error "check_setup is not clean, see $report:\n[string range $text 0 2000]"
    }
}

proc check_supplies {{scope placed}} {
    global_connect
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] supply pins off their net: [lrange $floating 0 9]"
    }
    set flags [expr {$scope eq "floorplanning" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$flags} message]} {
            error "check_power_grid $net: $message"
        }
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# REPORTS

proc design_areas {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
    return [list $cells $macros $core_area]
}

proc report_stage {{parasitics none}} {
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    set lines {}
    lappend lines "stage $::env(STAGE_NAME)"
    lappend lines [format "setup slow  wns %8.1f ps  tns %10.1f ps" [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
    lappend lines [format "hold  slow  worst %8.1f ps  tns %10.1f ps" [sta::worst_slack -scene slow -min] [sta::total_negative_slack -scene slow -min]]
    lappend lines [format "hold  fast  worst %8.1f ps  tns %10.1f ps" [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
    lassign [design_areas] cells macros core_area
    set instances [llength [[ord::get_db_block] getInsts]]
    lappend lines [format "instances %d  cell area %.1f um2  macro area %.1f um2" $instances $cells $macros]
    if {$core_area > 0} {
        set core [[ord::get_db_block] getCoreArea]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set width [expr {[$core dx] / double($units)}]
        set height [expr {[$core dy] / double($units)}]
        lappend lines [format "core %.3f x %.3f um, aspect %.2f:1" $width $height [expr {$width / $height}]]
        lappend lines [format "core area %.1f um2  utilization %.1f %%" $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
    }
    lappend lines "runtime [expr {[clock seconds] - $::stage_start}] s"
    set channel [open $::env(FLOW_DIR)/reports/$::env(STAGE_NAME).txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc save_stage {} {
    write_db $::env(STAGE_OUTPUT)
}
