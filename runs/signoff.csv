name,figure,value
samphire_pue,bench_cycles,23722
samphire_pue,bench_pixels_per_clock,0.8334
samphire_pue,cell_area_um2,570883
samphire_pue,core_area_um2,2.90416e+06
samphire_pue,die_area_um2,3.0036e+06
samphire_pue,excepted_endpoints,408
samphire_pue,exceptions,14
samphire_pue,hold_slack_ns,0.084669
samphire_pue,max_delays_ns,48.333
samphire_pue,period_ns,8.333
samphire_pue,power_mw,63.3517
samphire_pue,setup_slack_ns,0.296891
samphire_pue,synth_cells,25705
samphire_pue,timed_endpoints,25682
samphire_pue,wire_length_um,1.76086e+06
