source flow/common.tcl
open_stage

set block [ord::get_db_block]

# PORT BUFFERS

# Synthesis buffers go first so that timing-driven placement sizes the nets afresh.
remove_buffers
buffer_ports

# HIGH FANOUT NETS

# repair_design spends hours on a net with thousands of loads (scan_en reaches every SE pin), so such nets get a
# buffer tree first. Loads are grouped in name order, which keeps the bits of a register under one buffer.
proc split_fanout {net limit master} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [[$iterm getInst] getName] $iterm]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]
    set level 0
    while {[llength $loads] > $limit} {
        set next {}
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set name "fanout_[$net getId]_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block $name]
            foreach load [lrange $loads $first [expr {$first + $limit - 1}]] {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm Y] connect $output
            lappend next [list $name [$buffer findITerm A]]
        }
        set loads $next
        incr level
    }
    foreach load $loads {
        set iterm [lindex $load 1]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
}

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
        }
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 128 && !$clock} {
        puts "splitting [$net getName], $loads loads"
        split_fanout $net 32 $master
    }
}
global_connect

# GLOBAL PLACEMENT

# Timing-driven placement weights the worst nets from the flow SDC, both corners loaded.
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

check_constraints
report_stage placement
save_stage
