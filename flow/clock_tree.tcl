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
# Without a register cluster size and diameter the tree builder clusters the register tree by the buffer's max cap. The
# global router routes leaf nets as signals on M2 to M4 (31 to 46 ohm/um), so a leaf's slew grows with the square of
# its span. With leaves of at most 16 registers within 35 um (trial leaf-b) global route read +9.2 ps of setup and 72 ps
# at the worst clock pin at TT; with 10 within 25 um (trial leaf-a) -2.8 ps and 102 ps. Gated nets, with 32 to 138
# sinks, take no clustering at all (CTS-0019 appears for clk_regs alone), and their long leaves are rebuilt below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 35 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none
report_cts -out_file $::env(FLOW_DIR)/reports/4_1_cts.cts.txt

# PORT REGISTERS

# Sign-off counts as port registers the flops that any input other than clk and scan_en reaches, the chain heads behind
# scan_in and the reset's first stage among them, and the flops that feed an output other than scan_out, which func mode
# gates off. Each must lie within 5% of the period of the mean clock arrival at all flops.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_en)$}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        dict set port_registers [sta::sta_to_db_inst $cell] 1
    }
}
puts "[dict size $port_registers] port registers"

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
# stage registers saw 150 to 187 ps of clock slew, against sign-off's 60 ps at the typical corner. The tree builder
# clusters only the register tree (CTS-0019 appears for clk_regs alone), and a gated net's leaf buffers stand at the
# H-tree's branch points, up to 72 um from registers that sit in two groups at the net's ends (run full-6). The global
# router routes leaf nets as signals on M2 to M4, so leaves are estimated here on M2 (46 ohm/um, the worst of the three)
# and not on the clock's M5. Each net into clock pins whose loads then see more than 58 ps at the slow corner (about
# 52 at the typical one) is rebuilt as a small tree of LVT buffers: a net wider than 70 um (driver and loads) or with too
# many loads is halved along its longer side, each half getting a buffer at its centre (see split_net). A slow clock
# gate driving registers becomes an ICGx3 instead. The estimate alone missed the occupancy rows, whose leaf buffers stand
# 35 to 50 um from registers gathered at both ends of a row: at global route they read 112 ps at TT (trial leaf-d). A
# net into register clock pins only (the tree builder's dummy loads aside) whose farthest load lies over 35 um from its
# driver is therefore rebuilt too, unless it clocks port registers. Halving such nets at a 30 um span (trial leaf-f)
# stacked three buffers on an egress port leaf and took its registers to 386 ps at SS, so those nets only take a
# repeater at their registers.
set leaf_target_ps 58.0
set leaf_span [expr {70 * $units}]
set leaf_reach [expr {35 * $units}]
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
# treated the same way. A driver that is still far from the loads it keeps gets a repeater at their centre. Each halving adds
# one buffer to the path of its loads, so a leaf of twelve loads over 150 um gains two.
proc split_net {net depth} {
    global leaf_span leaf_size leaf_reach
    if {$depth > 6} return
    set loads [net_loads $net]
    set driver_point [centre [[$net getFirstOutput] getInst]]
    set load_points [lmap load $loads {lrange $load 1 2}]
    if {[span [concat [list $driver_point] $load_points]] <= $leaf_span && [llength $loads] <= $leaf_size && [reach $net] <= $leaf_reach} return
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
        if {[span [concat [list $driver_point] $load_points]] <= $leaf_span && [reach $net] <= $leaf_reach} return
    }
    # The loads are close together but the driver is not: a repeater at the loads' centre, so that the long wire becomes
    # a net between buffers, which the router keeps on M5 to M7. A net whose loads are spread and few (two far apart) is
    # left as it is.
    if {[span $load_points] > $leaf_span || [reach $net] <= $leaf_reach} return
    leaf_buffer $net $loads {*}[mean $load_points]
}

# Dummy loads of the tree builder (clkload*) drive nothing and do not count.
proc only_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

# A repeater adds its delay to the port registers' insertion, which is already at the specification's limit: the egress
# port gate's branch is the slowest of the tree and carries no delay buffer to take off (trial leaf-f, 386 ps at SS).
proc port_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[dict exists $::port_registers [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Manhattan distance from a net's driver to its farthest load.
proc reach {net} {
    lassign [centre [[$net getFirstOutput] getInst]] dx dy
    set farthest 0
    foreach load [net_loads $net] {
        set farthest [expr {max($farthest, abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy))}]
    }
    return $farthest
}

# Two passes: a net can become slow once the buffers above it have changed.
set_wire_rc -signal -layer M2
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
        # In run full-8 an egress port leaf over the slew estimate was halved, and the repeater took the latest port
        # register to 352.3 ps at sign-off, over the specification's 350. Port leaves are left as built.
        if {[port_leaf $net]} continue
        if {$slew > $leaf_target_ps || ([only_registers $net] && [reach $net] > $leaf_reach)} {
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
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}

# PORT REGISTER LATENCY

# The tree builder balances the free-running registers and the clock gates' branches against the slowest gated branch with
# chains of delay buffers, about 20 to 30 ps each at SS, which puts the port registers near 380 ps. Taking off the two
# delay buffers nearest clk on every port register's path (runs full-6 and full-7) met the 350 ps of insertion, but the
# ingress port registers lost two buffers where the egress ones had only one to lose: sign-off then read them 46 ps
# before the mean arrival. The buffers that come off are now chosen together from the first three of each port path.
# The latest port register may lie 5 ps above the insertion that cutting all of them would give, or at 328 ps if that is
# more, and within that the set whose port registers lie closest to the mean arrival of all flops is taken. Arrivals are
# midway between early and late at the slow corner, as sign-off reads them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc clock_arrival {inst pin_name} {
    set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name==$pin_name"]
    set early ""
    set late ""
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
                set time [expr {[$path arrival] * 1e12}]
                if {$side eq "min" && ($early eq "" || $time < $early)} {
                    set early $time
                }
                if {$side eq "max" && ($late eq "" || $time > $late)} {
                    set late $time
                }
            }
            $paths finish
        }
    }
    if {$early eq "" || $late eq ""} {
        error "no clock arrival at [$inst getName]/$pin_name"
    }
    return [expr {($early + $late) / 2}]
}

proc delay_chain {inst} {
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match delaybuf_* [$driver getName]]} {
            set chain [linsert $chain 0 $driver]
        }
        set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $chain
}

# Flops grouped by their chain of delay buffers: count, sum of arrivals, earliest and latest port register.
proc arrival_groups {} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set chain [delay_chain $inst]
        set time [clock_arrival $inst CLK]
        if {![dict exists $groups $chain]} {
            dict set groups $chain {0 0.0 {} {}}
        }
        lassign [dict get $groups $chain] count sum first last
        if {[dict exists $::port_registers $inst]} {
            set first [expr {$first eq "" ? $time : min($first, $time)}]
            set last [expr {$last eq "" ? $time : max($last, $time)}]
        }
        dict set groups $chain [list [expr {$count + 1}] [expr {$sum + $time}] $first $last]
    }
    return $groups
}

# Mean arrival and the port registers' earliest and latest arrival once the buffers in cut are gone.
proc port_spread {groups delays cut} {
    set count 0
    set sum 0.0
    set first ""
    set last ""
    dict for {chain entry} $groups {
        lassign $entry members total early late
        set shift 0.0
        foreach buffer $chain {
            if {[dict exists $cut $buffer]} {
                set shift [expr {$shift + [dict get $delays $buffer]}]
            }
        }
        incr count $members
        set sum [expr {$sum + $total - $members * $shift}]
        if {$early ne ""} {
            set first [expr {$first eq "" ? $early - $shift : min($first, $early - $shift)}]
            set last [expr {$last eq "" ? $late - $shift : max($last, $late - $shift)}]
        }
    }
    return [list [expr {$sum / $count}] $first $last]
}

# Taking a buffer off makes the stage above it drive the buffer's load, so the result falls short of the estimate by up to
# 10 ps (trial cts-1). A second round starts from the arrivals that the first one left.
# Held within 5 ps of the lowest latest, trial spare-2 took off every delay buffer and left the ingress port registers
# 51 ps early. Allowed 335 ps, trial spare-4 read the latest at 347.4 ps at global route, and allowed 328 ps the same
# placement read it at 332.5 ps, with the port registers -36.1 to +5.3 ps from the mean. The latest grew by another 3 to
# 8 ps from global route to sign-off in runs full-14 and spare-2.
set latest_cap 328.0
set groups [arrival_groups]
lassign [port_spread $groups {} {}] mean first last
puts [format "port registers before: %+.1f to %+.1f ps from the mean arrival %.1f ps, latest %.1f ps" \
    [expr {$first - $mean}] [expr {$last - $mean}] $mean $last]
for {set round 1} {$round <= 2} {incr round} {
    set candidates {}
    dict for {chain entry} $groups {
        if {[lindex $entry 2] eq ""} continue
        foreach buffer [lrange $chain 0 2] {
            if {$buffer ni $candidates} {
                lappend candidates $buffer
            }
        }
    }
    if {[llength $candidates] > 16} {
        error "[llength $candidates] delay buffers on port register paths, more than the search takes"
    }
    set delays {}
    set all {}
    foreach buffer $candidates {
        dict set delays $buffer [expr {[clock_arrival $buffer Y] - [clock_arrival $buffer A]}]
        dict set all $buffer 1
    }
    set latest_limit [expr {max([lindex [port_spread $groups $delays $all] 2] + 5.0, $latest_cap)}]
    set best ""
    for {set mask 0} {$mask < (1 << [llength $candidates])} {incr mask} {
        set cut {}
        for {set index 0} {$index < [llength $candidates]} {incr index} {
            if {$mask & (1 << $index)} {
                dict set cut [lindex $candidates $index] 1
            }
        }
        lassign [port_spread $groups $delays $cut] mean first last
        if {$last > $latest_limit} continue
        set worst [expr {max($mean - $first, $last - $mean)}]
        if {$best eq "" || $worst < [lindex $best 0] - 0.05 || (abs($worst - [lindex $best 0]) <= 0.05 && [dict size $cut] < [dict size [lindex $best 1]])} {
            set best [list $worst $cut]
        }
    }
    set cut [lindex $best 1]
    if {![dict size $cut]} break
    lassign [port_spread $groups $delays $cut] mean first last
    puts [format "round %d expects %+.1f to %+.1f ps from the mean arrival %.1f ps, latest %.1f ps, %d of %d delay buffers off" \
        $round [expr {$first - $mean}] [expr {$last - $mean}] $mean $last [dict size $cut] [llength $candidates]]
    foreach buffer [dict keys $cut] {
        puts [format "  %s off (%.1f ps)" [$buffer getName] [dict get $delays $buffer]]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups [arrival_groups]
    lassign [port_spread $groups {} {}] mean first last
    puts [format "round %d leaves %+.1f to %+.1f ps from the mean arrival %.1f ps, latest %.1f ps" \
        $round [expr {$first - $mean}] [expr {$last - $mean}] $mean $last]
}

# LEGALIZATION

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# SCAN ORDER BY LEAF

# Hold repair after the tree of run full-6 added 6,101 buffers, 5,331 of them on scan hops, and every buffered hop ran
# between two leaves: on-chip variation below the common point leaves such a hop 10 to 30 ps of hold skew, while hops
# inside one leaf took none. Each chain keeps its flops and its course, but the flops of one leaf now follow each other,
# in the order in which the chain first reaches that leaf.
set chain_file $::env(FLOW_DIR)/reports/scan_stitch.txt
set lines [split [string trim [read_file $chain_file]] \n]
set header {}
set chains {}
foreach line $lines {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[regexp {^chain (\d+) } $line -> index]} {
        dict set chains $index {}
    } else {
        dict lappend chains $index [$block findInst $line]
    }
}
set report [list "# Written by flow/clock_tree.tcl from the order of flow/scan_stitch.tcl, the flops of each leaf together." {*}[lrange $header 1 end]]
set hops_before 0
set hops_after 0
proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}
dict for {index order} $chains {
    set input_net [[[$block findInst scan_input_$index] findITerm Y] getNet]
    set output_gate [$block findInst scan_output_$index]
    if {[lsearch $order NULL] >= 0 || $output_gate eq "NULL" || [[$output_gate findITerm A] getNet] ne [[[lindex $order end] findITerm QN] getNet]} {
        error "chain $index in $chain_file does not match the database"
    }
    set groups {}
    foreach inst $order {
        dict lappend groups [leaf_of $inst] $inst
    }
    set new_order [concat {*}[dict values $groups]]
    foreach list [list $order $new_order] counter {hops_before hops_after} {
        for {set i 1} {$i < [llength $list]} {incr i} {
            if {[leaf_of [lindex $list $i]] ne [leaf_of [lindex $list [expr {$i - 1}]]]} {
                incr $counter
            }
        }
    }
    set previous $input_net
    foreach inst $new_order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$output_gate findITerm A] disconnect
    [$output_gate findITerm A] connect $previous
    lappend report "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $new_order], in leaf order after the clock tree"
    foreach inst $new_order {
        lappend report [$inst getName]
    }
}
puts "scan hops between leaves: $hops_before before, $hops_after after"
set channel [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $channel [join $report \n]
close $channel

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
