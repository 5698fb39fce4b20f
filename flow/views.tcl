source flow/common.tcl

# ONE CORNER

# A view written with both corners loaded takes the slow clock-to-output at the fast corner too, so each corner has
# a session of its own.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library [set ::${corner}_libraries] {
    read_liberty -corner $corner $library
}
read_db $::env(STAGE_INPUT)
read_spef -corner $corner $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
# The model would count the SDC's driving cell on clk into every arc, about 25 ps, which flatters hold at the top. The
# views read a copy of the func mode's SDC that leaves clk out of set_driving_cell.
set text [read_file constraints/upupa_rvb.func.sdc]
if {[regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
    error "no set_driving_cell on all inputs in the func SDC"
}
set view_sdc $::env(VIEW_DIR)/upupa_rvb_views.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
read_constraints $view_sdc
source $::platform_dir/setRC.tcl

set_clock_latency -source 0 [all_clocks]

# VIEWS

write_timing_model -scene $corner -library_name upupa_rvb_$corner -cell_name upupa_rvb $::env(VIEW_DIR)/upupa_rvb_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/upupa_rvb.lef
}
