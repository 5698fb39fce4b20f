# CLOCK

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE

# The tester releases scan_en in functional operation, so every clock gate and memory enable follows the design.
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The fakeram views exist only at the typical corner, so their cells carry twice the kit's derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# PORT LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Range-view ingress, north edge
set rv_inputs [get_ports {rv_tvalid rv_tdata[*] rv_tkeep[*] rv_tlast rv_tuser[*]}]
set_input_delay {*}$outside -max 360 $rv_inputs
set_input_delay {*}$outside -min 0 $rv_inputs
set_output_delay {*}$outside -max 360 [get_ports rv_tready]
set_output_delay {*}$outside -min 0 [get_ports rv_tready]

# Bird's-eye-view egress, south edge
set bev_outputs [get_ports {bev_tvalid bev_tdata[*] bev_tkeep[*] bev_tlast bev_tuser[*]}]
set_output_delay {*}$outside -max 400 $bev_outputs
set_output_delay {*}$outside -min 0 $bev_outputs
set_input_delay {*}$outside -max 400 [get_ports bev_tready]
set_input_delay {*}$outside -min 0 [get_ports bev_tready]

# Reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan data
# The tester drives scan_in and samples scan_out only in shift mode. A full cycle keeps the ends of a stitched chain bounded here.
set_input_delay {*}$outside -max 1 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
