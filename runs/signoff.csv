name,figure,value
samphire_pue,bench_cycles,23722
samphire_pue,bench_pixels_per_clock,0.8334
samphire_pue,cell_area_um2,574087
samphire_pue,core_area_um2,2.90416e+06
samphire_pue,die_area_um2,3.0036e+06
samphire_pue,die_aspect_ratio,4.50558
samphire_pue,excepted_endpoints,408
samphire_pue,exceptions,14
samphire_pue,hold_slack_ns,0.10031
samphire_pue,max_delays_ns,48.333
samphire_pue,period_ns,8.333
samphire_pue,power_mw,63.6625
samphire_pue,setup_slack_ns,0.251526
samphire_pue,synth_cells,25705
samphire_pue,timed_endpoints,25682
samphire_pue,wire_length_um,1.77682e+06
samphire_pue_eco,bench_cycles,23722
samphire_pue_eco,bench_pixels_per_clock,0.8334
samphire_pue_eco,cell_area_um2,578148
samphire_pue_eco,core_area_um2,2.90416e+06
samphire_pue_eco,die_area_um2,3.0036e+06
samphire_pue_eco,die_aspect_ratio,4.50558
samphire_pue_eco,eco_cells_added_or_moved,308
samphire_pue_eco,excepted_endpoints,408
samphire_pue_eco,exceptions,14
samphire_pue_eco,hold_slack_ns,0.096166
samphire_pue_eco,max_delays_ns,48.333
samphire_pue_eco,period_ns,8.333
samphire_pue_eco,power_mw,63.5263
samphire_pue_eco,setup_slack_ns,0.271463
samphire_pue_eco,synth_cells,25931
samphire_pue_eco,timed_endpoints,25682
samphire_pue_eco,wire_length_um,1.78788e+06
