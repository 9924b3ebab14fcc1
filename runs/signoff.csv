name,figure,value
riser_prx,bench_cycles,328268
riser_prx,bench_doppler_step_cycles,2916
riser_prx,cell_area_um2,643782
riser_prx,core_area_um2,1.92453e+06
riser_prx,die_area_um2,2.2075e+06
riser_prx,excepted_endpoints,8832
riser_prx,exceptions,24
riser_prx,hold_slack_ns,0.093299
riser_prx,max_delays_ns,67.142
riser_prx,period_ns,7.142
riser_prx,power_mw,9.63492
riser_prx,setup_slack_ns,0.496537
riser_prx,synth_cells,29400
riser_prx,timed_endpoints,30980
riser_prx,wire_length_um,2.12098e+06
