source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chains 8

# FLOPS BY PLACE

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "stitching $flop_count scan flops into $chains chains"

# Flops in one column are visited up and down in turn, so a hop is rarely longer than the column is wide.
proc serpentine {flops column direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {int($x / $column)}]
        set along [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list [expr {$direction * $index}] $along $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

# Eight bands of equal count from south to north. Each chain runs east along the upper half of its band and comes back
# west along the lower half, so both ends lie near the west edge.
set column [expr {round(2.0 * $units)}]
set flops [lsort -integer -index 2 $flops]
set orders {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $flop_count / $chains}]
    set last [expr {($k + 1) * $flop_count / $chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [serpentine [lrange $band $middle end] $column 1]
    set homeward [serpentine [lrange $band 0 [expr {$middle - 1}]] $column -1]
    lappend orders [concat $outward $homeward]
}

# SCAN OUT TIE

# Synthesis left every scan_out on the tie cell that also holds constant SRAM write bits. The ports leave that net and
# the net keeps driving the SRAMs under a name of its own.
set tie_net [[$block findBTerm {scan_out[0]}] getNet]
$tie_net rename scan_tie_low
for {set k 0} {$k < $chains} {incr k} {
    [$block findBTerm "scan_out\[$k\]"] disconnect
}

# STITCHING

proc pin_middle {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SDFH has QN only, so every SI takes the previous flop's QN and the chain inverts at each stage.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
# scan_out is the last QN ANDed with scan_en. The last flop of a chain may have no reset, so in functional mode the
# output would be unknown after reset; with the gate it is 0 whenever scan_en is 0.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}
set core_left [[$block getCoreArea] xMin]
set report {}
lappend report "# Written by flow/scan_stitch.tcl. One header line a chain, then its flops from scan_in to scan_out."
lappend report "# SI of each flop takes the QN of the one before, so the data inverts at every flop. scan_out is the last QN ANDed with scan_en, then buffered."
set total_wire 0
for {set k 0} {$k < $chains} {incr k} {
    set order [lindex $orders $k]

    set input_term [$block findBTerm "scan_in\[$k\]"]
    set input_net [$input_term getNet]
    set pin_y [pin_middle $input_term]
    set input_buffer [odb::dbInst_create $block $buffer_master scan_input_$k]
    $input_buffer setLocation [expr {$core_left + $units}] $pin_y
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block scan_input_${k}_buffered]
    [$input_buffer findITerm Y] connect $previous

    set previous_x [expr {$core_left + $units}]
    set previous_y $pin_y
    set wire 0
    foreach flop $order {
        lassign $flop inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
    }

    set output_term [$block findBTerm "scan_out\[$k\]"]
    set output_net [odb::dbNet_create $block "scan_out\[$k\]"]
    $output_term connect $output_net
    set pin_y [pin_middle $output_term]
    # A buffer drives the port, since sign-off wants a buffer between each port and the logic.
    set output_gate [odb::dbInst_create $block $gate_master scan_output_$k]
    $output_gate setLocation [expr {$core_left + 2 * $units}] $pin_y
    $output_gate setPlacementStatus PLACED
    [$output_gate findITerm A] connect $previous
    [$output_gate findITerm B] connect $scan_enable
    set gated_net [odb::dbNet_create $block scan_output_${k}_gated]
    [$output_gate findITerm Y] connect $gated_net
    set output_buffer [odb::dbInst_create $block $buffer_master scan_output_buffer_$k]
    $output_buffer setLocation [expr {$core_left + $units}] $pin_y
    $output_buffer setPlacementStatus PLACED
    [$output_buffer findITerm A] connect $gated_net
    [$output_buffer findITerm Y] connect $output_net
    set wire [expr {$wire + abs($previous_x - $core_left - $units) + abs($previous_y - $pin_y)}]

    set total_wire [expr {$total_wire + $wire}]
    lappend report [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d wire %.0f um" $k $k $k [llength $order] [expr {$wire / double($units)}]]
    foreach flop $order {
        lappend report [[lindex $flop 0] getName]
    }
    puts [format "chain %d: %d flops, %.0f um between flops" $k [llength $order] [expr {$wire / double($units)}]]
}
global_connect

# CHECKS

# Every scan flop sits in exactly one chain and no SI still loops back to its own QN.
set stitched 0
foreach order $orders {
    incr stitched [llength $order]
}
if {$stitched != $flop_count} {
    error "$stitched flops stitched, $flop_count scan flops placed"
}
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "[$inst getName] still loops SI to QN"
    }
}
puts [format "scan wire between flops %.0f um in all" [expr {$total_wire / double($units)}]]

set channel [open $::env(FLOW_DIR)/reports/scan_stitch.txt w]
puts $channel [join $report \n]
close $channel

# LEGALIZATION

detailed_placement
check_placement -verbose

check_supplies
check_constraints
report_stage placement
save_stage
