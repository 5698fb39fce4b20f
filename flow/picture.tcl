read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# One box a line (kind and corners in database units) for flow/picture.py.
set channel [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $channel
