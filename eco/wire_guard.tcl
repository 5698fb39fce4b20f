# WIRE SHAPES

set wire_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_opcodes [set odb::dbWireDecoder_$name] $name
}

# Boxes of a net's wire as {group layer xmin ymin xmax ymax}: the boxes of one via share a group, every other box has
# its own. The decoder gives no offsets for RECT patches, so those are read from the raw wire data, in the same order.
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set ndr [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set group 0
    set points {}
    set path_shapes 0
    set ruled 0
    set anchors {}
    while {1} {
        set opcode [dict get $::wire_opcodes [$decoder next]]
        if {$opcode in {PATH JUNCTION SHORT VWIRE END_DECODE}} {
            # A path of one point and no via is a square patch, as DRT writes it at a worker's edge.
            if {[llength $points] == 1 && $path_shapes == 0} {
                lassign [lindex $points 0] x y extension
                lappend boxes [list [incr group] [$layer getName] {*}[point_box $layer $width $x $y $extension]]
            }
            if {$opcode eq "END_DECODE"} {
                break
            }
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set ruled 0
            set points {}
            set path_shapes 0
            # DRT writes no branches; the start point of one is not given by the decoder, so it stops the check.
            if {$opcode in {JUNCTION SHORT}} {
                error "wire of [$net getName]: [string tolower $opcode] paths are not handled"
            }
            continue
        }
        switch -- $opcode {
            RULE {
                set width [[$decoder getRule] getWidth]
                set ruled 1
            }
            POINT - POINT_EXT {
                if {$opcode eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set extension -1
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {[llength $points]} {
                    lappend boxes [list [incr group] [$layer getName] \
                        {*}[segment_box $layer $width [lindex $points end] [list $x $y $extension]]]
                    incr path_shapes
                }
                lappend points [list $x $y $extension]
            }
            VIA - TECH_VIA {
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign [lindex $points end] x y
                incr group
                foreach box [$via getBoxes] {
                    lappend boxes [list $group [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                incr path_shapes
                set layer [expr {[$layer getName] eq [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
                set width [$layer getWidth]
                if {$ruled && $ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
                    set width [[$ndr getLayerRule $layer] getWidth]
                }
                set points [list [list $x $y -1]]
            }
            RECT {
                lappend anchors [list [incr group] [$layer getName] {*}[lrange [lindex $points end] 0 1]]
                incr path_shapes
            }
        }
    }
    if {![llength $anchors]} {
        return $boxes
    }
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    if {[llength $patches] != [llength $anchors]} {
        error "wire of [$net getName]: [llength $anchors] RECT patches decoded, [llength $patches] in its raw data"
    }
    foreach anchor $anchors patch $patches {
        lassign $anchor group layer x y
        lassign $patch left bottom right top
        lappend boxes [list $group $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
    return $boxes
}

proc point_box {layer width x y extension} {
    set half [expr {$width / 2}]
    set along [expr {$extension < 0 ? $half : $extension}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list [expr {$x - $along}] [expr {$y - $half}] [expr {$x + $along}] [expr {$y + $half}]]
    }
    return [list [expr {$x - $half}] [expr {$y - $along}] [expr {$x + $half}] [expr {$y + $along}]]
}

proc segment_box {layer width from to} {
    set half [expr {$width / 2}]
    if {[lindex $from 0] > [lindex $to 0] || [lindex $from 1] > [lindex $to 1]} {
        lassign [list $to $from] from to
    }
    lassign $from x1 y1 extension1
    lassign $to x2 y2 extension2
    set extension1 [expr {$extension1 < 0 ? $half : $extension1}]
    set extension2 [expr {$extension2 < 0 ? $half : $extension2}]
    if {$y1 == $y2 && $x1 != $x2} {
        return [list [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y2 + $half}]]
    }
    if {$x1 == $x2 && $y1 != $y2} {
        return [list [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x2 + $half}] [expr {$y2 + $extension2}]]
    }
    if {$x1 == $x2 && $y1 == $y2} {
        return [point_box $layer $width $x1 $y1 [expr {max($extension1, $extension2)}]]
    }
    error "diagonal segment ($x1 $y1) ($x2 $y2) on [$layer getName]"
}

# Shapes of an instance pin in block coordinates: the master's pin boxes turned by the orientation and moved to the origin.
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box isVia]} continue
            set corners {}
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                switch -- $orient {
                    R0 { lappend corners $x $y }
                    MX { lappend corners $x [expr {-$y}] }
                    MY { lappend corners [expr {-$x}] $y }
                    R180 { lappend corners [expr {-$x}] [expr {-$y}] }
                    R90 { lappend corners [expr {-$y}] $x }
                    R270 { lappend corners $y [expr {-$x}] }
                    MXR90 { lappend corners $y $x }
                    MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
                    default { error "orientation $orient of [$inst getName]" }
                }
            }
            lassign $corners x1 y1 x2 y2
            lappend boxes [list [[$box getTechLayer] getName] [expr {min($x1, $x2) + $origin_x}] [expr {min($y1, $y2) + $origin_y}] \
                [expr {max($x1, $x2) + $origin_x}] [expr {max($y1, $y2) + $origin_y}]]
        }
    }
    return $boxes
}

# SIGNATURES

# Order-free: a router that writes the same shapes in another order leaves the signature as it was.
proc wire_signature {net} {
    set items {}
    foreach box [wire_boxes $net] {
        lappend items [lrange $box 1 end]
    }
    set text [join [lsort $items] \n]
    return [list [llength $items] [zlib crc32 $text]]
}

proc wire_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [wire_signature $net]
    }
    return $snapshot
}

proc wire_snapshot_write {path snapshot} {
    set channel [open $path w]
    dict for {name signature} $snapshot {
        puts $channel [list $name {*}$signature]
    }
    close $channel
}

proc wire_snapshot_read {path} {
    set channel [open $path]
    set snapshot {}
    while {[gets $channel line] >= 0} {
        dict set snapshot [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    return $snapshot
}

# OPEN CHECK

proc find_root {parents_name node} {
    upvar 1 $parents_name parents
    while {$parents($node) ne $node} {
        set parents($node) $parents($parents($node))
        set node $parents($node)
    }
    return $node
}

# Pieces of a net: every pin and wire box is a node, nodes that touch on one layer join. Returns
# {pieces floating}: one list of pin names per piece that holds pins, and the count of wire pieces with no pin.
proc net_pieces {net} {
    set nodes {}
    foreach box [wire_boxes $net] {
        lappend nodes [list wire:[lindex $box 0] {*}[lrange $box 1 end]]
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set boxes [pin_boxes $iterm]
        if {![llength $boxes]} {
            error "pin $name of [$net getName] has no shapes"
        }
        lappend pins $name
        foreach box $boxes {
            lappend nodes [list pin:$name {*}$box]
        }
    }
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        set count 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend nodes [list pin:$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                incr count
            }
        }
        if {!$count} {
            error "port $name of [$net getName] has no shapes"
        }
        lappend pins $name
    }
    array set parents {}
    set by_layer {}
    foreach node $nodes {
        set parents([lindex $node 0]) [lindex $node 0]
        dict lappend by_layer [lindex $node 1] $node
    }
    dict for {layer list} $by_layer {
        set sorted [lsort -integer -index 2 $list]
        set count [llength $sorted]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sorted $i] node_i - x1_i y1_i x2_i y2_i
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $sorted $j] node_j - x1_j y1_j x2_j y2_j
                if {$x1_j > $x2_i} break
                if {$y1_j <= $y2_i && $y1_i <= $y2_j} {
                    set parents([find_root parents $node_j]) [find_root parents $node_i]
                }
            }
        }
    }
    set pieces {}
    foreach name $pins {
        dict lappend pieces [find_root parents pin:$name] $name
    }
    set floating 0
    foreach node [array names parents wire:*] {
        set root [find_root parents $node]
        if {$root eq $node && ![dict exists $pieces $root]} {
            incr floating
        }
    }
    return [list [dict values $pieces] $floating]
}

# GUARD

# Compares the wires with a snapshot taken before the reroute. Reports the nets that changed without being asked for,
# and checks the pins of every changed net, every asked net and every net of a held signal type (clock by default) for
# opens. Returns the count of problems: opens, unrouted nets and lost nets. A changed net of a held type is marked in the
# report but is no problem while it joins its pins, since the router moves the access stacks of the clock port buffer's
# nets even with the clock rule taken off.
proc wire_guard {before asked {held_types {CLOCK}} {report_path ""}} {
    set block [ord::get_db_block]
    set lines {}
    set problems 0
    set changed {}
    set checked {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name]} {
            lappend lines "new net $name"
            dict set checked $name $net
            continue
        }
        set signature [wire_signature $net]
        if {$signature ne [dict get $before $name]} {
            dict set changed $name [list [lindex [dict get $before $name] 0] [lindex $signature 0]]
            dict set checked $name $net
        }
        if {$name in $asked || [$net getSigType] in $held_types} {
            dict set checked $name $net
        }
    }
    foreach name [dict keys $before] {
        if {[$block findNet $name] eq "NULL"} {
            lappend lines "net $name is gone"
            incr problems
        }
    }
    foreach name $asked {
        if {[$block findNet $name] eq "NULL"} {
            lappend lines "asked net $name is not in the database"
            incr problems
        }
    }

    set others 0
    dict for {name counts} $changed {
        if {$name in $asked} continue
        incr others
        set net [$block findNet $name]
        set type [$net getSigType]
        set held [expr {$type in $held_types}]
        lappend lines [format "changed %-28s %-6s shapes %4d -> %4d%s" $name $type {*}$counts [expr {$held ? "  HELD TYPE" : ""}]]
    }

    set opens 0
    dict for {name net} $checked {
        set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pin_count < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend lines "unrouted $name: $pin_count pins and no wire"
            incr problems
            incr opens
            continue
        }
        lassign [net_pieces $net] pieces floating
        if {[llength $pieces] > 1} {
            lappend lines "open $name: [llength $pieces] pieces"
            foreach piece $pieces {
                lappend lines "    [join $piece {, }]"
            }
            incr problems
            incr opens
        }
        if {$floating} {
            lappend lines "floating wire on $name: $floating pieces reach no pin"
        }
    }
    set lines [linsert $lines 0 \
        "wire guard: [dict size $changed] nets changed, $others of them not asked for; [dict size $checked] nets checked for opens, $opens open" \
        "asked: [join $asked { }]"]
    lappend lines [expr {$problems ? "WIRE GUARD FAIL: $problems problems" : "WIRE GUARD PASS"}]
    if {$report_path ne ""} {
        set channel [open $report_path w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts [join $lines \n]
    return $problems
}
