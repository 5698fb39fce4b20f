name,figure,value
upupa_rvb,bench_column_unit_cycles,1565
upupa_rvb,bench_conflicts_unit_cycles,1556
upupa_rvb,bench_merge_unit_cycles,1809
upupa_rvb,bench_random_unit_cycles,1941
upupa_rvb,bench_row_unit_cycles,1565
upupa_rvb,bench_stride2_unit_cycles,1677
upupa_rvb,bench_unit_cycles,1561
upupa_rvb,cell_area_um2,8523.37
upupa_rvb,core_area_um2,30690.6
upupa_rvb,die_area_um2,32595.8
upupa_rvb,excepted_endpoints,0
upupa_rvb,exceptions,2
upupa_rvb,hold_slack_ns,0.002713
upupa_rvb,period_ns,0.889
upupa_rvb,power_mw,52.0423
upupa_rvb,setup_slack_ns,0.003306
upupa_rvb,synth_cells,53507
upupa_rvb,timed_endpoints,33068
upupa_rvb,wire_length_um,741695
upupa_rvb-eco,bench_column_unit_cycles,1565
upupa_rvb-eco,bench_conflicts_unit_cycles,1556
upupa_rvb-eco,bench_merge_unit_cycles,1809
upupa_rvb-eco,bench_random_unit_cycles,1941
upupa_rvb-eco,bench_row_unit_cycles,1565
upupa_rvb-eco,bench_stride2_unit_cycles,1677
upupa_rvb-eco,bench_unit_cycles,1561
upupa_rvb-eco,cell_area_um2,8523.66
upupa_rvb-eco,core_area_um2,30690.6
upupa_rvb-eco,die_area_um2,32595.8
upupa_rvb-eco,excepted_endpoints,0
upupa_rvb-eco,exceptions,2
upupa_rvb-eco,hold_slack_ns,0.009951
upupa_rvb-eco,period_ns,0.889
upupa_rvb-eco,power_mw,52.0415
upupa_rvb-eco,setup_slack_ns,0.002612
upupa_rvb-eco,synth_cells,53507
upupa_rvb-eco,timed_endpoints,33068
upupa_rvb-eco,wire_length_um,741701
