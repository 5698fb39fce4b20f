source eco/wire_guard.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set before [wire_snapshot]

# CLOCK TRUNK WITHOUT ITS WIRE

foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
    }
}
foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set trunk [$iterm getNet]
    }
}
odb::dbWire_destroy [$trunk getWire]

if {[wire_guard $before {} {CLOCK} $::env(GUARD_REPORT)]} {
    exit 1
}
