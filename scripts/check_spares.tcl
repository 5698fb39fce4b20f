source flow/spare_plan.tcl

set database $::env(CHECK_DATABASE)
set report [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : ""}]
set lines {}
set failures 0

proc say {line} {
    lappend ::lines $line
    puts $line
}

proc item {passed name detail} {
    say "[expr {$passed ? "PASS" : "FAIL"}] $name $detail"
    if {!$passed} {
        incr ::failures
    }
}

# Every way out writes the report, so that a check stopped early still leaves its reason there.
proc finish {} {
    say "[expr {$::failures ? "CHECK FAIL" : "CHECK PASS"}] $::failures failed"
    if {$::report ne ""} {
        file mkdir [file dirname $::report]
        set channel [open $::report w]
        puts $channel [join $::lines \n]
        close $channel
    }
    exit [expr {$::failures ? 1 : 0}]
}

# First five of a list
proc examples {list} {
    if {![llength $list]} {
        return ""
    }
    set more [expr {[llength $list] > 5 ? ", ..." : ""}]
    return ": [join [lrange $list 0 4] ", "]$more"
}

proc microns {value} {
    return [format %.3f [expr {$value / $::units}]]
}

say "spare cells in $database"
if {![file exists $database]} {
    item 0 database "no database at $database"
    finish
}
read_db $database

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]

# PLAN

set property [odb::dbStringProperty_find $block spare_islands]
if {$property eq "NULL"} {
    item 0 plan "no spare_islands property in the database"
    finish
}
set islands {}
set unreadable {}
foreach entry [split [$property getValue] ";"] {
    set fields [regexp -all -inline {\S+} $entry]
    lassign $fields name kind x y
    if {[llength $fields] != 4 || ![regexp {^[a-z0-9]+$} $name] || ![dict exists $::spare_mixes $kind] ||
            ![string is double -strict $x] || ![string is double -strict $y] || [dict exists $islands $name]} {
        lappend unreadable "'[string trim $entry]'"
        continue
    }
    dict set islands $name $kind
}
set kinds {}
dict for {name kind} $islands {
    dict incr kinds $kind
}
set kind_counts [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "]
item [expr {![llength $unreadable] && [dict size $islands]}] plan \
    "[dict size $islands] islands ($kind_counts) in the spare_islands property, [llength $unreadable] entries unreadable[examples $unreadable]"
if {![dict size $islands]} {
    finish
}

# ISLANDS

# Spare and tie cells by name
set cells {}
set counts {}
set unlisted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([^_]+)_([a-z0-9]+)_[0-9]+$} $name -> island type] || ![dict exists $islands $island]} {
        lappend unlisted $name
        continue
    }
    dict incr counts "$island $type"
    if {$type eq "tie" || [dict exists $::spare_masters $type]} {
        lappend cells [list $inst $island $type]
    }
}

# Tie cells per kind, counted as the flow does
set tie_counts {}
dict for {kind mix} $::spare_mixes {
    set inputs 0
    foreach {type count} $mix {
        foreach mterm [[$db findMaster [dict get $::spare_masters $type]] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE SI}} {
                incr inputs $count
            }
        }
    }
    dict set tie_counts $kind [expr {($inputs + $::spare_inputs_per_tie - 1) / $::spare_inputs_per_tie}]
}

# Island contents against the mix
set off {}
set planned_spares 0
set planned_ties 0
dict for {island kind} $islands {
    set mix [dict get $::spare_mixes $kind]
    dict set mix tie [dict get $tie_counts $kind]
    set differences {}
    dict for {type count} $mix {
        set actual [expr {[dict exists $counts "$island $type"] ? [dict get $counts "$island $type"] : 0}]
        if {$actual != $count} {
            lappend differences "$type $actual of $count"
        }
        if {$type eq "tie"} {
            incr planned_ties $count
        } else {
            incr planned_spares $count
        }
    }
    foreach key [dict keys $counts "$island *"] {
        set type [lindex $key 1]
        if {![dict exists $mix $type]} {
            lappend differences "$type [dict get $counts $key] extra"
        }
    }
    if {[llength $differences]} {
        lappend off "$island [join $differences ", "]"
    }
}
set spare_count [llength [lsearch -all -not -index 2 $cells tie]]
set tie_count [llength [lsearch -all -index 2 $cells tie]]
set detail "[expr {[dict size $islands] - [llength $off]}] of [dict size $islands] hold their kind's mix and tie cells,\
    $spare_count spare cells and $tie_count tie cells ($planned_spares and $planned_ties planned)"
if {[llength $off]} {
    append detail ", off: [join [lrange $off 0 4] "; "]"
}
item [expr {![llength $off]}] islands $detail
item [expr {![llength $unlisted]}] unlisted "[llength $unlisted] spare_* instances outside the listed islands[examples $unlisted]"

# MASTERS AND DONT_TOUCH

set planned_masters [dict merge $::spare_masters [list tie $::spare_tie_master]]
set resized {}
set loose {}
foreach cell $cells {
    lassign $cell inst island type
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $planned_masters $type]} {
        lappend resized "[$inst getName]:$master"
    }
    if {$type ne "dff" && ![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
    }
}
item [expr {![llength $resized]}] masters "[llength $resized] of [llength $cells] spare and tie cells off their planned master[examples $resized]"
item [expr {![llength $loose]}] dont_touch "[llength $loose] gates and tie cells without dont_touch[examples $loose]"

# TIE NETS

# A buffer between tie cell and pin, as a repair stage might add one, fails the item like any other driver.
set inputs 0
set untied {}
foreach cell $cells {
    lassign $cell inst island type
    if {$type eq "tie"} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SE SI}} continue
        incr inputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend untied "[$inst getName]/$pin unconnected"
            continue
        }
        set driven_by {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend driven_by "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend driven_by "port [$bterm getName]"
        }
        if {[llength $driven_by] != 1 || ![regexp "^spare_${island}_tie_\[0-9\]+/L\$" [lindex $driven_by 0]]} {
            lappend untied "[$inst getName]/$pin on [$net getName] driven by [expr {[llength $driven_by] ? [join $driven_by ,] : "nothing"}]"
        }
    }
}
item [expr {![llength $untied]}] tie_inputs "[llength $untied] of $inputs gate inputs and flop D pins off their island's tie cells[examples $untied]"

# Tie net loads
set strangers {}
foreach cell $cells {
    lassign $cell inst island type
    if {$type ne "tie"} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} {
        lappend strangers "[$inst getName] drives no net"
        continue
    }
    foreach bterm [$net getBTerms] {
        lappend strangers "[$net getName]:port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getInst] eq $inst} continue
        if {![$iterm isInputSignal] || $pin in {CLK SE SI} || ![regexp "^spare_${island}_" $load] || [string match *_tie_* $load]} {
            lappend strangers "[$net getName]:$load/$pin"
        }
    }
}
item [expr {![llength $strangers]}] tie_loads "$tie_count tie nets, [llength $strangers] loads other than their island's spare data pins[examples $strangers]"

# GATE OUTPUTS

set outputs 0
set driving {}
foreach cell $cells {
    lassign $cell inst island type
    if {$type in {tie dff}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend driving "[$inst getName]/[[$iterm getMTerm] getName]:[$net getName]"
        }
    }
}
item [expr {![llength $driving]}] outputs "[llength $driving] of $outputs gate outputs connected[examples $driving]"

# FLOPS

# Cells between port and net, or -1
proc depth_below {net port pattern} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $depth
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp $pattern [[[$driver getInst] getMaster] getName]]} {
            return -1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return -1
}

# Source of SI behind hold and repair buffers
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return unconnected
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} {
                return chain
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [expr {$inst eq $flop ? "own QN" : "chain"}]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "no end"
}

# Clock, scan enable and chain pins
set flops 0
set depths {}
set unclocked {}
set unenabled {}
set unchained {}
foreach cell $cells {
    lassign $cell inst island type
    if {$type ne "dff"} continue
    incr flops
    set name [$inst getName]

    set depth [depth_below [[$inst findITerm CLK] getNet] clk {^(BUF|INV)}]
    if {$depth < 0} {
        lappend unclocked $name
    } else {
        lappend depths $depth
    }

    # Repair may have built a buffer tree on scan_en.
    if {[depth_below [[$inst findITerm SE] getNet] scan_en {^BUF}] < 0} {
        lappend unenabled $name
    }

    set source [scan_source $inst]
    if {$source ne "chain"} {
        lappend unchained "$name/SI:$source"
    }
    set net [[$inst findITerm QN] getNet]
    set heard 0
    if {$net ne "NULL"} {
        set heard [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && !([$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "SI")} {
                incr heard
            }
        }
    }
    if {!$heard} {
        lappend unchained "$name/QN:no load but its own SI"
    }
}
set tree "none on the clock tree"
if {[llength $depths]} {
    set shallow [tcl::mathfunc::min {*}$depths]
    set deep [tcl::mathfunc::max {*}$depths]
    set tree "[expr {$shallow == $deep ? $deep : "$shallow to $deep"}] clock cells below clk"
}
item [expr {$flops && ![llength $unclocked]}] flop_clock "$flops spare flops, $tree, [llength $unclocked] off the clock tree[examples $unclocked]"
item [expr {$flops && ![llength $unenabled]}] flop_scan_enable "[llength $unenabled] of $flops SE pins not reaching scan_en through buffers[examples $unenabled]"
item [expr {$flops && ![llength $unchained]}] flop_scan_chain "[llength $unchained] of [expr {2 * $flops}] SI and QN pins outside a scan chain[examples $unchained]"

# PLACEMENT

# Row segments by height
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set flips {R0 {R0 MY} MX {MX R180}}

# Status, core and sites
set core [$block getCoreArea]
set misplaced {}
foreach cell $cells {
    set inst [lindex $cell 0]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED LOCKED FIRM}} {
        lappend misplaced "[$inst getName]:$status"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend misplaced "[$inst getName]:outside the core"
        continue
    }
    set on_row 0
    if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
            lassign $span x_min x_max orient spacing
            if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && ([$box xMin] - $x_min) % $spacing == 0 &&
                    [$inst getOrient] in [dict get $flips $orient]} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        lappend misplaced "[$inst getName]:off the sites at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]"
    }
}
item [expr {![llength $misplaced]}] placement "[llength $misplaced] of [llength $cells] spare and tie cells not placed on a core site[examples $misplaced]"

# Spares on top of each other, row by row. Overlaps with functional cells are left to the flow's placement checks, since
# before legalization every cell may overlap.
set by_row {}
foreach cell $cells {
    set inst [lindex $cell 0]
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set stacked {}
dict for {y row} $by_row {
    set right -1
    set previous ""
    foreach span [lsort -integer -index 0 $row] {
        lassign $span x_min x_max name
        if {$x_min < $right} {
            lappend stacked "$previous/$name"
        }
        if {$x_max > $right} {
            set right $x_max
            set previous $name
        }
    }
}
item [expr {![llength $stacked]}] overlap "[llength $stacked] overlapping pairs of spare and tie cells[examples $stacked]"

# DISTANCE

# Samples are site centres along each row segment: every step-th site and the last. The distance to the nearest spare
# changes by at most the distance moved along the row, so no unsampled site can be worse by more than half a step.
set site [[lindex [$block getRows] 0] getSite]
set step [expr {int(0.5 * $units / [$site getWidth] + 1e-9)}]
set samples {}
set sample_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set y [expr {[$box yMin] + [$site getHeight] / 2.0}]
    set x0 [expr {[$box xMin] + [$site getWidth] / 2.0}]
    set last [expr {[$row getSiteCount] - 1}]
    set xs {}
    for {set k 0} {$k < $last} {incr k $step} {
        lappend xs [expr {$x0 + $k * [$row getSpacing]}]
    }
    lappend xs [expr {$x0 + $last * [$row getSpacing]}]
    lappend samples [list $y $xs]
    incr sample_count [llength $xs]
}
set pitch [expr {$step * [$site getWidth]}]
say "distance sampled at every ${step}th site centre ([microns $pitch] um) and the last site of each of [llength $samples]\
    row segments, $sample_count samples a type, no site more than [microns [expr {$step / 2 * [$site getWidth]}]] um from a sample"

# Along one row the distance to the nearest spare is the lower of two sweeps: from the west over spares at or west of
# the sample, and from the east over spares at or east of it.
proc worst_distance {centres} {
    set count [llength $centres]
    set worst -1
    set worst_at {}
    foreach row $::samples {
        lassign $row y xs
        set from_west {}
        set index 0
        set best 1e30
        foreach x $xs {
            while {$index < $count && [lindex $centres $index 0] <= $x} {
                lassign [lindex $centres $index] cx cy
                set best [expr {min($best, abs($y - $cy) - $cx)}]
                incr index
            }
            lappend from_west [expr {$x + $best}]
        }
        set from_east {}
        set index [expr {$count - 1}]
        set best 1e30
        foreach x [lreverse $xs] {
            while {$index >= 0 && [lindex $centres $index 0] >= $x} {
                lassign [lindex $centres $index] cx cy
                set best [expr {min($best, abs($y - $cy) + $cx)}]
                incr index -1
            }
            lappend from_east [expr {$best - $x}]
        }
        foreach x $xs west $from_west east [lreverse $from_east] {
            set distance [expr {min($west, $east)}]
            if {$distance > $worst} {
                set worst $distance
                set worst_at [list $x $y]
            }
        }
    }
    return [list $worst {*}$worst_at]
}

# Worst site per type
set centres {}
foreach cell $cells {
    lassign $cell inst island type
    if {$type eq "tie" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend centres $type [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set limit [expr {$::spare_distance_um * $units}]
foreach type [dict keys $::spare_masters] {
    if {![dict exists $centres $type]} {
        item 0 distance "$type has no placed spare"
        continue
    }
    lassign [worst_distance [lsort -real -index 0 [dict get $centres $type]]] worst x y
    item [expr {$worst <= $limit}] distance [format "%-5s %5.1f um at most, at %s %s um (%.1f allowed)" \
        $type [expr {$worst / $units}] [microns $x] [microns $y] $::spare_distance_um]
}

finish
