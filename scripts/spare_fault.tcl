read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set island [lindex [split [[odb::dbStringProperty_find $block spare_islands] getValue] ";"] 0 0]

# ODB refuses to change the pins of a dont_touch cell, so the faults clear the flag first.
switch $::env(SPARE_FAULT) {
    input {
        # SPARE GATE ON LOGIC

        # The nearest functional cell's output net, as a careless metal fix would pick it.
        set gate [$block findInst spare_${island}_nand2_0]
        set origin [$gate getLocation]
        set best 1e30
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match spare_* [$inst getName]] || ![$master isCore] || [regexp {^(TAP|FILL|DECAP|TIE)} [$master getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
            set location [$inst getLocation]
            set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
            if {$distance < $best} {
                set best $distance
                set net [$output getNet]
            }
        }
        $gate setDoNotTouch 0
        set pin [$gate findITerm A]
        $pin disconnect
        $pin connect $net
        $gate setDoNotTouch 1
        puts "moved [$gate getName]/A to [$net getName]"
    }
    island {
        # ISLAND REMOVED

        set removed 0
        foreach inst [$block getInsts] {
            if {![string match spare_${island}_* [$inst getName]]} continue
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach net [$block getNets] {
            if {[string match spare_${island}_* [$net getName]] && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
        puts "removed island $island, $removed cells"
    }
    default {
        error "no fault named $::env(SPARE_FAULT)"
    }
}

write_db $::env(SPARE_FAULT_OUTPUT)
