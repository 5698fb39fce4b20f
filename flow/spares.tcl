source flow/common.tcl
source flow/spare_plan.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::units)}]
}

# STANDARD-CELL AREA AND CELLS, BY QUERY

# The core sites are the rows, which the floorplan cut at each macro and its halo.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
puts "[llength $rows] row segments, $macros macros"

# Every placed standard cell but taps, with the unit that a flop's name gives (u_scatter.slots... is scatter).
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAP} [$master getName]]} continue
    set box [$inst getBBox]
    set unit ""
    if {[regexp {^SDF} [$master getName]]} {
        regexp {^u_([a-z_]+?)\d*\.} [$inst getName] -> unit
    }
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
}
puts "[llength $cells] placed cells"

# LOGIC ISLANDS

# Recursive bisection: a group that is to hold k islands is cut across its longer side into two groups of cells in the
# ratio floor(k/2) to ceil(k/2). Each final group gives an island at its median cell, named after the unit that owns most
# of its flops.
proc bisect {cells count} {
    if {$count == 1} {
        return [list $cells]
    }
    set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set short_names {scatter scatter egress egress feature_fetch fetch ingress ingress parser parser quantizer quant \
    gather_dump gather status status lane_queue queue reset reset}
set islands {}
set index {}
foreach group [bisect $cells $::spare_logic_islands] {
    set xs [lsort -integer [lmap cell $group {lindex $cell 0}]]
    set ys [lsort -integer [lmap cell $group {lindex $cell 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set owners {}
    foreach cell $group {
        set unit [lindex $cell 2]
        if {$unit ne ""} {
            dict incr owners $unit
        }
    }
    set name logic
    if {[dict size $owners]} {
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
        set name [expr {[dict exists $short_names $unit] ? [dict get $short_names $unit] : "logic"}]
    }
    set number [expr {[dict exists $index $name] ? [dict get $index $name] : 0}]
    dict set index $name [expr {$number + 1}]
    lappend islands [list $name$number logic $x $y]
}

# EDGE ISLANDS

# Samples: every other row, every um along it, and both ends. A sample is covered when an island lies within the
# planning radius (Manhattan). Greedy cover: the candidate that covers the most uncovered samples becomes an edge island,
# until none is left. Candidates are samples on row segments wide enough for an island.
set plan [expr {round($::spare_plan_um * $units)}]
set step $units
# A candidate keeps the whole island inside its own row segment.
set inset [expr {round(1.55 * $units)}]
set samples {}
set candidates {}
set row_index 0
foreach row $rows {
    lassign $row y x_min x_max
    set y [expr {$y + $row_height / 2}]
    set wide [expr {$x_max - $x_min >= round(3.5 * $units)}]
    if {$row_index % 2 == 0 || $row_index == [llength $rows] - 1} {
        for {set x $x_min} {$x < $x_max} {incr x $step} {
            lappend samples [list $x $y]
            if {$wide && $row_index % 8 == 0 && ($x - $x_min) % (2 * $step) == 0} {
                lappend candidates [list [expr {max($x_min + $inset, min($x, $x_max - $inset))}] $y]
            }
        }
        lappend samples [list $x_max $y]
    }
    incr row_index
}
puts "[llength $samples] samples, [llength $candidates] candidates"

proc nearest {x y islands} {
    set best 1e30
    foreach island $islands {
        set distance [expr {abs($x - [lindex $island 2]) + abs($y - [lindex $island 3])}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

set uncovered {}
foreach sample $samples {
    lassign $sample x y
    if {[nearest $x $y $islands] > $plan} {
        lappend uncovered $sample
    }
}
# Each round takes the westmost uncovered sample, and of the candidates that cover it, the one that covers the most.
set edge 0
while {[llength $uncovered]} {
    set uncovered [lsort -integer -index 0 $uncovered]
    lassign [lindex $uncovered 0] sx sy
    set best_count 0
    set best ""
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {abs($sx - $cx) + abs($sy - $cy) > $plan} continue
        set count 0
        foreach sample $uncovered {
            if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $plan} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "no candidate covers the sample at [um $sx] [um $sy] um"
    }
    lassign $best cx cy
    lappend islands [list edge$edge edge $cx $cy]
    incr edge
    set left {}
    foreach sample $uncovered {
        if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) > $plan} {
            lappend left $sample
        }
    }
    set uncovered $left
}
puts "[llength $islands] islands, $edge of them edge islands"

# CELLS

# Names are spare_<island>_<type>_<n>, spare_<island>_tie_<n> for the tie cells and spare_<island>_low_<n> for their
# nets. A net may not share its cell's name, because the netlist then declares one name twice.

# An island's cells fill rows of at most 3 um, starting from the row nearest its centre and taking the next nearest
# rows that span the island's width.
set island_width [expr {round(3.0 * $units)}]
proc island_rows {x_left x_right y} {
    set fitting {}
    foreach row $::rows {
        lassign $row row_y x_min x_max orient
        if {$x_min <= $x_left && $x_max >= $x_right} {
            lappend fitting [list [expr {abs($row_y + $::row_height / 2 - $y)}] $row_y $orient]
        }
    }
    return [lsort -integer -index 0 $fitting]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

set clock_net [[$block findBTerm clk] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend scan_flops [list [$box xMin] [$box yMin] [[$inst findITerm SE] getNet]]
    }
}

set spare_count 0
set tie_count 0
set untouchable {}
set property {}
foreach island $islands {
    lassign $island name kind x y
    set mix [dict get $::spare_mixes $kind]
    set x_left [expr {$x - $island_width / 2}]
    set x_left [expr {[lindex $rows 0 1] + (($x_left - [lindex $rows 0 1]) / $site_width) * $site_width}]
    set x_right [expr {$x_left + $island_width}]
    set free_rows [island_rows $x_left $x_right $y]

    # The cells, largest first, so that the flops open the rows.
    set created {}
    set inputs 0
    foreach {type count} $mix {
        set master [$db findMaster [dict get $::spare_masters $type]]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${name}_${type}_$n]
            lappend created [list [$master getWidth] $type $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                    incr inputs
                }
            }
        }
    }
    set tie_master [$db findMaster $::spare_tie_master]
    set ties {}
    for {set n 0} {$n < ($inputs + $::spare_inputs_per_tie - 1) / $::spare_inputs_per_tie} {incr n} {
        set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$n]
        set net [new_net spare_${name}_low_$n]
        [$tie findITerm L] connect $net
        lappend untouchable $tie
        lappend ties $net
        lappend created [list [$tie_master getWidth] tie $tie]
        incr tie_count
    }

    set row_number 0
    set x_next $x_left
    foreach item [lsort -integer -decreasing -index 0 $created] {
        lassign $item width type inst
        if {$x_next + $width > $x_right} {
            incr row_number
            set x_next $x_left
        }
        if {$row_number >= [llength $free_rows]} {
            error "island $name has no room near [um $x] [um $y] um"
        }
        lassign [lindex $free_rows $row_number] - row_y orient
        $inst setOrient $orient
        $inst setLocation $x_next $row_y
        $inst setPlacementStatus PLACED
        set x_next [expr {$x_next + $width}]
    }

    # Inputs go to the island's tie cells in turn; outputs stay open. The flop's D is tied too, its clock is the free
    # clk net and its SE the scan enable net of the nearest functional flop. Its SI loops to its QN until the stitch
    # stage puts it into a chain.
    set next_tie 0
    set loads 0
    foreach item $created {
        lassign $item width type inst
        if {$type eq "tie"} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SE SI}} continue
            $iterm connect [lindex $ties $next_tie]
            if {[incr loads] == $::spare_inputs_per_tie} {
                set loads 0
                incr next_tie
            }
        }
        if {$type eq "dff"} {
            [$inst findITerm CLK] connect $clock_net
            set box [$inst getBBox]
            set best 1e30
            foreach flop $scan_flops {
                lassign $flop fx fy se
                set distance [expr {abs($fx - [$box xMin]) + abs($fy - [$box yMin])}]
                if {$distance < $best} {
                    set best $distance
                    set se_net $se
                }
            }
            [$inst findITerm SE] connect $se_net
            set loop [new_net [$inst getName]_scan_loop]
            [$inst findITerm QN] connect $loop
            [$inst findITerm SI] connect $loop
        } else {
            lappend untouchable $inst
        }
        incr spare_count
    }
    lappend property [format "%s %s %.3f %.3f" $name $kind [um $x] [um $y]]
}

# The plan travels with the database for scripts/check_spares.tcl: each island's name, kind and planned centre.
odb::dbStringProperty_create $block spare_islands [join $property ";"]

# Gates and tie cells are dont_touch, so that no repair stage sizes, buffers or removes them. global_connect skips a
# dont_touch cell, so their supply pins are joined first. The flops stay free: a dont_touch flop stops the tree builder.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# PLANNED COVER

# The planned centres against the distance rule, over all samples; legalization and the island's extent take from the
# margin between the planning radius and the rule.
set worst 0
foreach sample $samples {
    lassign $sample x y
    set distance [nearest $x $y $islands]
    if {$distance > $worst} {
        set worst $distance
        set worst_at $sample
    }
}
puts [format "%d spare cells and %d tie cells in %d islands; farthest sample %.1f um from an island centre, at %.1f %.1f um" \
    $spare_count $tie_count [llength $islands] [um $worst] [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
if {$worst > $plan} {
    error "planned cover misses the planning radius"
}
set channel [open $::env(FLOW_DIR)/reports/spares_plan.txt w]
puts $channel "# Written by flow/spares.tcl: each island's name, kind and planned centre in um."
puts $channel [join $property \n]
close $channel

check_constraints
report_stage placement
save_stage
