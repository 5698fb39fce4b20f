source flow/common.tcl
open_stage

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rows in the pin channels are only 4 um wide. An M5 pitch of 3.6 um puts a whole VDD and VSS pair over each of them.
# Each strap leaves an M3 landing pad on every rail of its net. With the strap centres on the M5 tracks, the VSS pad stood
# 3 nm off the M3 tracks and left the track beside it 15 nm from the pad (18 nm needed), so pins on that track broke M3
# spacing under one strap pair in runs full-2, full-3 and full-7. Both centres now sit on M3 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 3.6 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array stands 34 nm apart and the deck wants 45, hence the wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS wire rules between M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID

# The fakeram supply pins run across the macro on M4, and the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS

check_supplies floorplanning

report_stage
save_stage
