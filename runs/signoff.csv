name,figure,value
samphire_pue,bench_core_pixels_per_clock,0.9877
samphire_pue,bench_cycles,23722
samphire_pue,bench_pixels_per_clock,0.8334
samphire_pue,cell_area_um2,535954
samphire_pue,core_area_um2,2.90416e+06
samphire_pue,die_area_um2,3.0036e+06
samphire_pue,die_aspect_ratio,4.50558
samphire_pue,excepted_endpoints,408
samphire_pue,exceptions,14
samphire_pue,hold_slack_ns,0.109127
samphire_pue,max_delays_ns,47.5
samphire_pue,period_ns,7.5
samphire_pue,power_mw,55.3972
samphire_pue,power_window_ratio,1.00002
samphire_pue,setup_slack_ns,0.229826
samphire_pue,synth_cells,21230
samphire_pue,timed_endpoints,25952
samphire_pue,wire_length_um,1.75635e+06
samphire_pue_a1,a1_cells_changed,0
samphire_pue_a1,bench_core_pixels_per_clock,0.9877
samphire_pue_a1,bench_cycles,23722
samphire_pue_a1,bench_pixels_per_clock,0.8334
samphire_pue_a1,cell_area_um2,535954
samphire_pue_a1,core_area_um2,2.90416e+06
samphire_pue_a1,die_area_um2,3.0036e+06
samphire_pue_a1,die_aspect_ratio,4.50558
samphire_pue_a1,excepted_endpoints,408
samphire_pue_a1,exceptions,14
samphire_pue_a1,hold_slack_ns,0.10904
samphire_pue_a1,max_delays_ns,47.5
samphire_pue_a1,period_ns,7.5
samphire_pue_a1,power_mw,55.3833
samphire_pue_a1,power_window_ratio,1.00002
samphire_pue_a1,setup_slack_ns,0.229826
samphire_pue_a1,synth_cells,21477
samphire_pue_a1,timed_endpoints,25952
samphire_pue_a1,wire_length_um,1.76179e+06
samphire_pue_d1,bench_core_pixels_per_clock,0.9877
samphire_pue_d1,bench_cycles,23722
samphire_pue_d1,bench_pixels_per_clock,0.8334
samphire_pue_d1,cell_area_um2,540350
samphire_pue_d1,core_area_um2,2.86669e+06
samphire_pue_d1,die_area_um2,2.94606e+06
samphire_pue_d1,die_aspect_ratio,2.03893
samphire_pue_d1,excepted_endpoints,408
samphire_pue_d1,exceptions,14
samphire_pue_d1,hold_slack_ns,0.104538
samphire_pue_d1,max_delays_ns,47.5
samphire_pue_d1,period_ns,7.5
samphire_pue_d1,power_mw,55.6042
samphire_pue_d1,power_window_ratio,1.00002
samphire_pue_d1,setup_slack_ns,0.296583
samphire_pue_d1,synth_cells,21230
samphire_pue_d1,timed_endpoints,25952
samphire_pue_d1,wire_length_um,1.72354e+06
samphire_pue_d1_eco,bench_core_pixels_per_clock,0.9877
samphire_pue_d1_eco,bench_cycles,23722
samphire_pue_d1_eco,bench_pixels_per_clock,0.8334
samphire_pue_d1_eco,cell_area_um2,543182
samphire_pue_d1_eco,core_area_um2,2.86669e+06
samphire_pue_d1_eco,die_area_um2,2.94606e+06
samphire_pue_d1_eco,die_aspect_ratio,2.03893
samphire_pue_d1_eco,eco_cells_added_or_moved,266
samphire_pue_d1_eco,excepted_endpoints,408
samphire_pue_d1_eco,exceptions,14
samphire_pue_d1_eco,hold_slack_ns,0.104538
samphire_pue_d1_eco,max_delays_ns,47.5
samphire_pue_d1_eco,period_ns,7.5
samphire_pue_d1_eco,power_mw,55.5121
samphire_pue_d1_eco,power_window_ratio,1.00002
samphire_pue_d1_eco,setup_slack_ns,0.302623
samphire_pue_d1_eco,synth_cells,21803
samphire_pue_d1_eco,timed_endpoints,25952
samphire_pue_d1_eco,wire_length_um,1.73147e+06
samphire_pue_eco,bench_core_pixels_per_clock,0.9877
samphire_pue_eco,bench_cycles,23722
samphire_pue_eco,bench_pixels_per_clock,0.8334
samphire_pue_eco,cell_area_um2,538438
samphire_pue_eco,core_area_um2,2.90416e+06
samphire_pue_eco,die_area_um2,3.0036e+06
samphire_pue_eco,die_aspect_ratio,4.50558
samphire_pue_eco,eco_cells_added_or_moved,201
samphire_pue_eco,excepted_endpoints,408
samphire_pue_eco,exceptions,14
samphire_pue_eco,hold_slack_ns,0.109014
samphire_pue_eco,max_delays_ns,47.5
samphire_pue_eco,period_ns,7.5
samphire_pue_eco,power_mw,55.289
samphire_pue_eco,power_window_ratio,1.00002
samphire_pue_eco,setup_slack_ns,0.230381
samphire_pue_eco,synth_cells,21803
samphire_pue_eco,timed_endpoints,25952
samphire_pue_eco,wire_length_um,1.76498e+06
