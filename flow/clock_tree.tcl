source flow/common.tcl
open_stage

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their request registers. Their
# clock pins leave the net now and join the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams $inst [$pin getNet]
    $pin disconnect
}

# CLOCK TREE

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 to M7, where M5 has about 19.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Wire repair inside the tree builder takes any flavour, so the others are barred while it runs.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none
report_cts -out_file $::env(FLOW_DIR)/reports/4_1_cts.cts.txt

# TRUNK

# The SDC drives clk from a BUFx2, which cannot drive 100 um of wire to the root. A strong buffer beside the pin
# takes the wire over.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -buffer_name clkbuf_port -net_name clknet_port \
    -location [list [expr {([[$block getCoreArea] xMin] + $units) / double($units)}] [expr {[$pin_box yMin] / double($units)}]]
repair_clock_nets

# The trunk is the chain of single-load nets from the clk pin east to the root, where the tree first branches.
set trunk {}
set net [[$block findBTerm clk] getNet]
while {1} {
    lappend trunk $net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
}
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    # Double width on M6 and M7 only: where a double-width wire on M4 or M5 met the clk pin or a buffer's pin, detailed
    # routing was left with Rect Only violations that it could not clear.
    set factor [expr {$layer_name in {M6 M7} ? 2.0 : 1.0}]
    lappend widths $layer_name [expr {$factor * [$layer getWidth] / $units}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
proc describe {iterm} {
    set box [[$iterm getInst] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%s (%s) at %.1f %.1f um" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            puts "trunk [$net getName] to [describe $iterm]"
        }
    }
}

# SRAMS ON THE REGISTER TREE

# The free-running leaves lie in the centre, up to 190 um from an SRAM's clock pin, and below seven balancing buffers.
# Each SRAM instead takes a buffer of its own beside the pin, fed from the net that clocks the nearest clock gate. It then
# sees about the latency of the gated request registers, a little earlier, which the 50 ps of SRAM hold needs.
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach {sram net} $srams {
    set pin [$sram findITerm clk]
    set pin_box [$pin getBBox]
    set best ""
    set best_distance 0
    foreach gate $gates {
        set box [$gate getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock gate near [$sram getName]"
    }
    set parent [[$best findITerm CLK] getNet]
    regexp {(\w+_bank\d)\.u_ram$} [$sram getName] -> bank
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$bank]
    set side [expr {[$sram getOrient] eq "MY" ? [$pin_box xMax] + 2 * $units : [$pin_box xMin] - 4 * $units}]
    $buffer setLocation $side [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block clknet_$bank]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    puts [format "%s clk from %s through %s, clock gate %.1f um away" [$sram getName] [$parent getName] [$buffer getName] \
        [expr {$best_distance / double($units)}]]
}
global_connect
repair_clock_nets

# LEAF SPLITTING

# A gated clock with few sinks gets few levels, so one of its leaves can span 150 um: in the first pass the quantizer's
# stage registers saw 150 to 187 ps of clock slew, against sign-off's 60 ps at the typical corner. The slew there comes
# from the wire (about 19 ohm and 0.17 fF a micron on M5): nets of 70 um gave 26 ps, one of 150 um gave 187. Each net
# into clock pins whose loads see more than 58 ps at the slow corner (about 52 at the typical one) is therefore rebuilt
# as a small tree of LVT buffers: a net wider than the span (driver and loads) or with too many loads is halved along its
# longer side, each half getting a buffer at its centre (see split_net). A slow clock gate driving registers becomes an
# ICGx3 instead.
set leaf_target_ps 58.0
set leaf_span [expr {70 * $units}]
set leaf_size 12
set leaf_buffer BUFx8_ASAP7_75t_L
set leaf_buffers 0

proc sta_pin {iterm} {
    set inst [sta::find_instance [[$iterm getInst] getName]]
    return [get_pins -of_objects $inst -filter "name==[[$iterm getMTerm] getName]"]
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc mean {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# One LVT buffer at x y (database units) takes the given loads off their net; returns the buffer's output net.
proc leaf_buffer {net loads x y} {
    global block units leaf_buffer leaf_buffers
    set made [insert_buffer -buffer_cell $leaf_buffer -net [$net getName] \
        -load_pins [lmap load $loads {sta_pin [lindex $load 0]}] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name clkleaf_$leaf_buffers -net_name clkleaf_${leaf_buffers}_net]
    # insert_buffer appends a number to both names and returns the new instance.
    set inst [$block findInst [get_full_name $made]]
    if {$inst eq "NULL"} {
        error "insert_buffer made no buffer on [$net getName]"
    }
    incr leaf_buffers
    set output [[$inst findITerm Y] getNet]
    $output setSigType CLOCK
    return $output
}

# Loads of a net with their centres, and the centre of its driver.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
        }
    }
    return $loads
}

# A net is short enough when its driver and loads lie within the span and it has at most the group size of loads.
# Otherwise its loads are halved along the longer side; a half of two or more loads gets a buffer at its centre and is
# treated the same way. A driver that is still far from the buffers it keeps gets a repeater halfway. Each halving adds
# one buffer to the path of its loads, so a leaf of twelve loads over 150 um gains two.
proc split_net {net depth} {
    global leaf_span leaf_size
    if {$depth > 6} return
    set loads [net_loads $net]
    set driver_point [centre [[$net getFirstOutput] getInst]]
    set load_points [lmap load $loads {lrange $load 1 2}]
    if {[span [concat [list $driver_point] $load_points]] <= $leaf_span && [llength $loads] <= $leaf_size} return
    if {[llength $loads] > 2 && ([llength $loads] > $leaf_size || [span $load_points] > $leaf_span)} {
        set xs [lmap point $load_points {lindex $point 0}]
        set ys [lmap point $load_points {lindex $point 1}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $index $loads]
        set middle [expr {[llength $sorted] / 2}]
        foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
            if {[llength $half] < 2} continue
            split_net [leaf_buffer $net $half {*}[mean [lmap load $half {lrange $load 1 2}]]] [expr {$depth + 1}]
        }
        set loads [net_loads $net]
        set load_points [lmap load $loads {lrange $load 1 2}]
        if {[span [concat [list $driver_point] $load_points]] <= $leaf_span} return
    }
    # The loads are close together but the driver is not: a repeater halfway, then the same test on its net. A net whose
    # loads are spread and few (two far apart) is left as it is.
    lassign [mean $load_points] x y
    lassign $driver_point dx dy
    if {[span $load_points] > $leaf_span || abs($x - $dx) + abs($y - $dy) <= $leaf_span / 2} return
    split_net [leaf_buffer $net $loads [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]] [expr {$depth + 1}]
}

# Two passes: a net can become slow once the buffers above it have changed.
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isBlock]} continue
        # Only nets into clock pins (flops, clock gates, SRAMs) are split. Nets between the tree's buffers keep their
        # shape: a buffer there adds its delay to every register below, the port registers among them.
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ([regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getInst] isBlock])} {
                incr sinks
            }
        }
        if {!$sinks} continue
        set slew [worst_load_slew $net]
        if {$slew > $leaf_target_ps} {
            lappend slow_nets [list $net $slew]
        }
    }
    puts "leaf splitting pass $pass: [llength $slow_nets] clock nets over $leaf_target_ps ps"
    foreach entry $slow_nets {
        lassign $entry net slew
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
            replace_cell [sta::find_instance [$driver getName]] ICGx3_ASAP7_75t_L
            puts [format "  %-60s %6.1f ps, clock gate to ICGx3" [$net getName] $slew]
            continue
        }
        set before $leaf_buffers
        split_net $net 0
        puts [format "  %-60s %6.1f ps, %d buffers" [$net getName] $slew [expr {$leaf_buffers - $before}]]
    }
}
puts "leaf splitting added $leaf_buffers buffers"
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}

# LEGALIZATION

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# TIMING REPAIR

# Port budgets count from the mean arrival at the registers, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/upupa_rvb.flow.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold buffers come from the RVT library, as the Vt plan gives them.
set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10
unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
detailed_placement
check_placement -verbose

# CLOCK REPORT

# Every buffer that drives a clock net must be LVT.
set flavours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUF.*_ASAP7_75t_(\w+)$} $master_name -> flavour] && $flavour ne "L"} {
        lappend flavours "[[$driver getInst] getName] ($master_name)"
    }
}
if {[llength $flavours]} {
    error "[llength $flavours] clock buffers are not LVT: [lrange $flavours 0 9]"
}

estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/4_1_cts.clock.txt
report_clock_latency -scenes slow > $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report

check_supplies
check_constraints
report_stage placement
save_stage
