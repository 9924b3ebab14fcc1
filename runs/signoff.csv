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
riser_prx,power_mw,9.70824
riser_prx,setup_slack_ns,0.496537
riser_prx,synth_cells,29400
riser_prx,timed_endpoints,30980
riser_prx,wire_length_um,2.12098e+06
riser_prx32,bench_cycles,595143
riser_prx32,bench_doppler_step_cycles,2916
riser_prx32,cell_area_um2,795210
riser_prx32,core_area_um2,2.5456e+06
riser_prx32,die_area_um2,2.57917e+06
riser_prx32,excepted_endpoints,11416
riser_prx32,exceptions,24
riser_prx32,hold_slack_ns,0.075622
riser_prx32,max_delays_ns,67.142
riser_prx32,period_ns,7.142
riser_prx32,power_mw,13.4377
riser_prx32,setup_slack_ns,0.64472
riser_prx32,synth_cells,36175
riser_prx32,timed_endpoints,38894
riser_prx32,wire_length_um,2.62872e+06
riser_prx32_eco1,bench_cycles,595143
riser_prx32_eco1,bench_doppler_step_cycles,2916
riser_prx32_eco1,cell_area_um2,814907
riser_prx32_eco1,core_area_um2,2.5456e+06
riser_prx32_eco1,die_area_um2,2.57917e+06
riser_prx32_eco1,excepted_endpoints,11656
riser_prx32_eco1,exceptions,24
riser_prx32_eco1,hold_slack_ns,0.058541
riser_prx32_eco1,max_delays_ns,67.142
riser_prx32_eco1,period_ns,7.142
riser_prx32_eco1,power_mw,13.7949
riser_prx32_eco1,setup_slack_ns,0.075513
riser_prx32_eco1,synth_cells,37064
riser_prx32_eco1,timed_endpoints,39714
riser_prx32_eco1,wire_length_um,2.72858e+06
riser_prx32_eco2,bench_cycles,595146
riser_prx32_eco2,bench_doppler_step_cycles,2916
riser_prx32_eco2,cell_area_um2,846937
riser_prx32_eco2,core_area_um2,2.5456e+06
riser_prx32_eco2,die_area_um2,2.57917e+06
riser_prx32_eco2,excepted_endpoints,11771
riser_prx32_eco2,exceptions,25
riser_prx32_eco2,hold_slack_ns,0.076631
riser_prx32_eco2,max_delays_ns,83.142
riser_prx32_eco2,period_ns,7.142
riser_prx32_eco2,power_mw,13.9395
riser_prx32_eco2,setup_slack_ns,0.105793
riser_prx32_eco2,synth_cells,38007
riser_prx32_eco2,timed_endpoints,39959
riser_prx32_eco2,wire_length_um,2.88512e+06
riser_prx_eco1,bench_cycles,328271
riser_prx_eco1,bench_doppler_step_cycles,2916
riser_prx_eco1,cell_area_um2,659026
riser_prx_eco1,core_area_um2,1.92453e+06
riser_prx_eco1,die_area_um2,2.2075e+06
riser_prx_eco1,excepted_endpoints,8929
riser_prx_eco1,exceptions,25
riser_prx_eco1,hold_slack_ns,0.092528
riser_prx_eco1,max_delays_ns,83.142
riser_prx_eco1,period_ns,7.142
riser_prx_eco1,power_mw,9.73924
riser_prx_eco1,setup_slack_ns,0.302625
riser_prx_eco1,synth_cells,30654
riser_prx_eco1,timed_endpoints,31171
riser_prx_eco1,wire_length_um,2.20699e+06
