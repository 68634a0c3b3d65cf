name,figure,value
samphire_pue,bench_core_pixels_per_clock,0.9877
samphire_pue,bench_cycles,23722
samphire_pue,bench_pixels_per_clock,0.8334
samphire_pue,cell_area_um2,539503
samphire_pue,core_area_um2,2.90416e+06
samphire_pue,die_area_um2,3.0036e+06
samphire_pue,die_aspect_ratio,4.50558
samphire_pue,excepted_endpoints,408
samphire_pue,exceptions,14
samphire_pue,hold_slack_ns,0.098395
samphire_pue,max_delays_ns,47.5
samphire_pue,period_ns,7.5
samphire_pue,power_mw,55.9632
samphire_pue,power_window_ratio,1.00002
samphire_pue,setup_slack_ns,0.14819
samphire_pue,synth_cells,21675
samphire_pue,timed_endpoints,25932
samphire_pue,wire_length_um,1.75365e+06
samphire_pue_a1,a1_cells_changed,0
samphire_pue_a1,bench_core_pixels_per_clock,0.9877
samphire_pue_a1,bench_cycles,23722
samphire_pue_a1,bench_pixels_per_clock,0.8334
samphire_pue_a1,cell_area_um2,539503
samphire_pue_a1,core_area_um2,2.90416e+06
samphire_pue_a1,die_area_um2,3.0036e+06
samphire_pue_a1,die_aspect_ratio,4.50558
samphire_pue_a1,excepted_endpoints,408
samphire_pue_a1,exceptions,14
samphire_pue_a1,hold_slack_ns,0.098395
samphire_pue_a1,max_delays_ns,47.5
samphire_pue_a1,period_ns,7.5
samphire_pue_a1,power_mw,55.9509
samphire_pue_a1,power_window_ratio,1.00002
samphire_pue_a1,setup_slack_ns,0.148191
samphire_pue_a1,synth_cells,21336
samphire_pue_a1,timed_endpoints,25932
samphire_pue_a1,wire_length_um,1.76076e+06
samphire_pue_d1,bench_core_pixels_per_clock,0.9877
samphire_pue_d1,bench_cycles,23722
samphire_pue_d1,bench_pixels_per_clock,0.8334
samphire_pue_d1,cell_area_um2,539927
samphire_pue_d1,core_area_um2,2.86669e+06
samphire_pue_d1,die_area_um2,2.94606e+06
samphire_pue_d1,die_aspect_ratio,2.03893
samphire_pue_d1,excepted_endpoints,408
samphire_pue_d1,exceptions,14
samphire_pue_d1,hold_slack_ns,0.099858
samphire_pue_d1,max_delays_ns,47.5
samphire_pue_d1,period_ns,7.5
samphire_pue_d1,power_mw,55.7053
samphire_pue_d1,power_window_ratio,1.00002
samphire_pue_d1,setup_slack_ns,0.293947
samphire_pue_d1,synth_cells,21675
samphire_pue_d1,timed_endpoints,25932
samphire_pue_d1,wire_length_um,1.73168e+06
samphire_pue_d1_eco,bench_core_pixels_per_clock,0.9877
samphire_pue_d1_eco,bench_cycles,23722
samphire_pue_d1_eco,bench_pixels_per_clock,0.8334
samphire_pue_d1_eco,cell_area_um2,542379
samphire_pue_d1_eco,core_area_um2,2.86669e+06
samphire_pue_d1_eco,die_area_um2,2.94606e+06
samphire_pue_d1_eco,die_aspect_ratio,2.03893
samphire_pue_d1_eco,eco_cells_added_or_moved,197
samphire_pue_d1_eco,excepted_endpoints,408
samphire_pue_d1_eco,exceptions,14
samphire_pue_d1_eco,hold_slack_ns,0.099858
samphire_pue_d1_eco,max_delays_ns,47.5
samphire_pue_d1_eco,period_ns,7.5
samphire_pue_d1_eco,power_mw,55.6118
samphire_pue_d1_eco,power_window_ratio,1.00002
samphire_pue_d1_eco,setup_slack_ns,0.292665
samphire_pue_d1_eco,synth_cells,21597
samphire_pue_d1_eco,timed_endpoints,25932
samphire_pue_d1_eco,wire_length_um,1.74022e+06
samphire_pue_eco,bench_core_pixels_per_clock,0.9877
samphire_pue_eco,bench_cycles,23722
samphire_pue_eco,bench_pixels_per_clock,0.8334
samphire_pue_eco,cell_area_um2,541976
samphire_pue_eco,core_area_um2,2.90416e+06
samphire_pue_eco,die_area_um2,3.0036e+06
samphire_pue_eco,die_aspect_ratio,4.50558
samphire_pue_eco,eco_cells_added_or_moved,200
samphire_pue_eco,excepted_endpoints,408
samphire_pue_eco,exceptions,14
samphire_pue_eco,hold_slack_ns,0.098395
samphire_pue_eco,max_delays_ns,47.5
samphire_pue_eco,period_ns,7.5
samphire_pue_eco,power_mw,55.8651
samphire_pue_eco,power_window_ratio,1.00002
samphire_pue_eco,setup_slack_ns,0.148193
samphire_pue_eco,synth_cells,21597
samphire_pue_eco,timed_endpoints,25932
samphire_pue_eco,wire_length_um,1.76168e+06
