name,figure,value
volute_lane,bench_cycles,36098
volute_lane,bench_fields_per_cycle,3.9659
volute_lane,bench_nullable_fields_per_cycle,3.667
volute_lane,bench_power_end_ns,39495
volute_lane,bench_power_start_ns,36470
volute_lane,bench_string_bytes_per_cycle,2.729
volute_lane,cell_area_um2,8838.5
volute_lane,core_area_um2,17200.8
volute_lane,die_area_um2,17785.7
volute_lane,excepted_endpoints,0
volute_lane,exceptions,1
volute_lane,hold_slack_ns,0.003026
volute_lane,period_ns,1.111
volute_lane,power_mw,44.8309
volute_lane,setup_slack_ns,0.008415
volute_lane,synth_cells,54624
volute_lane,timed_endpoints,56716
volute_lane,wire_length_um,402699
