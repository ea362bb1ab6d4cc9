name,figure,value
mmse_precoder,bench_cycles_per_subband,3314
mmse_precoder,cell_area_um2,8835.16
mmse_precoder,core_area_um2,27890.7
mmse_precoder,die_area_um2,29382
mmse_precoder,excepted_endpoints,276
mmse_precoder,exceptions,16
mmse_precoder,hold_slack_ns,0.005661
mmse_precoder,max_delays_ns,0.889
mmse_precoder,period_ns,0.889
mmse_precoder,power_mw,56.1484
mmse_precoder,setup_slack_ns,0.021026
mmse_precoder,synth_cells,59642
mmse_precoder,timed_endpoints,33884
mmse_precoder,wire_length_um,387237
mmse_precoder_eco1,bench_cycles_per_subband,3314
mmse_precoder_eco1,cell_area_um2,8739.46
mmse_precoder_eco1,core_area_um2,27890.7
mmse_precoder_eco1,die_area_um2,29382
mmse_precoder_eco1,excepted_endpoints,268
mmse_precoder_eco1,exceptions,16
mmse_precoder_eco1,hold_slack_ns,0.002153
mmse_precoder_eco1,max_delays_ns,0.889
mmse_precoder_eco1,period_ns,0.889
mmse_precoder_eco1,power_mw,56.601
mmse_precoder_eco1,setup_slack_ns,0.008269
mmse_precoder_eco1,synth_cells,59569
mmse_precoder_eco1,timed_endpoints,33484
mmse_precoder_eco1,wire_length_um,382341
mmse_precoder_eco2,bench_cycles_per_subband,3314
mmse_precoder_eco2,cell_area_um2,8739.46
mmse_precoder_eco2,core_area_um2,27890.7
mmse_precoder_eco2,die_area_um2,29382
mmse_precoder_eco2,excepted_endpoints,268
mmse_precoder_eco2,exceptions,16
mmse_precoder_eco2,hold_slack_ns,0.008673
mmse_precoder_eco2,max_delays_ns,0.889
mmse_precoder_eco2,period_ns,0.889
mmse_precoder_eco2,power_mw,55.9877
mmse_precoder_eco2,setup_slack_ns,0.009599
mmse_precoder_eco2,synth_cells,59569
mmse_precoder_eco2,timed_endpoints,33484
mmse_precoder_eco2,wire_length_um,382341
