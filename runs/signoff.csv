name,figure,value
moresca_dpd,bench_coefficients,9
moresca_dpd,bench_dac_cycles,16384
moresca_dpd,bench_dac_samples,16384
moresca_dpd,bench_latency_cycles,12
moresca_dpd,bench_transmit_from_ns,206
moresca_dpd,bench_transmit_to_ns,45615
moresca_dpd,bench_update_cycles,42918
moresca_dpd,cell_area_um2,8279.82
moresca_dpd,core_area_um2,18898.8
moresca_dpd,die_area_um2,19199.5
moresca_dpd,excepted_endpoints,15
moresca_dpd,exceptions,4
moresca_dpd,hold_slack_ns,0.003449
moresca_dpd,max_delays_ns,0.889
moresca_dpd,period_ns,0.889
moresca_dpd,power_mw,64.6413
moresca_dpd,samples_per_cycle,1
moresca_dpd,setup_slack_ns,0.00626
moresca_dpd,synth_cells,52375
moresca_dpd,timed_endpoints,26569
moresca_dpd,update_cycles_per_coefficient_squared,529.852
moresca_dpd,wire_length_um,364629
moresca_dpd_1250,bench_coefficients,9
moresca_dpd_1250,bench_dac_cycles,16384
moresca_dpd_1250,bench_dac_samples,16384
moresca_dpd_1250,bench_latency_cycles,12
moresca_dpd_1250,bench_transmit_from_ns,186
moresca_dpd_1250,bench_transmit_to_ns,41048
moresca_dpd_1250,bench_update_cycles,42918
moresca_dpd_1250,cell_area_um2,8330.91
moresca_dpd_1250,core_area_um2,18898.8
moresca_dpd_1250,die_area_um2,19199.5
moresca_dpd_1250,excepted_endpoints,15
moresca_dpd_1250,exceptions,4
moresca_dpd_1250,hold_slack_ns,0.001512
moresca_dpd_1250,max_delays_ns,0.8
moresca_dpd_1250,period_ns,0.8
moresca_dpd_1250,power_mw,72.8775
moresca_dpd_1250,samples_per_cycle,1
moresca_dpd_1250,setup_slack_ns,0.022678
moresca_dpd_1250,synth_cells,52391
moresca_dpd_1250,timed_endpoints,26589
moresca_dpd_1250,update_cycles_per_coefficient_squared,529.852
moresca_dpd_1250,wire_length_um,366530
moresca_dpd_clip,bench_coefficients,9
moresca_dpd_clip,bench_dac_cycles,16384
moresca_dpd_clip,bench_dac_samples,16384
moresca_dpd_clip,bench_latency_cycles,12
moresca_dpd_clip,bench_transmit_from_ns,206
moresca_dpd_clip,bench_transmit_to_ns,45615
moresca_dpd_clip,bench_update_cycles,42918
moresca_dpd_clip,cell_area_um2,8288.1
moresca_dpd_clip,core_area_um2,18898.8
moresca_dpd_clip,die_area_um2,19199.5
moresca_dpd_clip,excepted_endpoints,15
moresca_dpd_clip,exceptions,4
moresca_dpd_clip,hold_slack_ns,0.003475
moresca_dpd_clip,max_delays_ns,0.889
moresca_dpd_clip,period_ns,0.889
moresca_dpd_clip,power_mw,64.6605
moresca_dpd_clip,samples_per_cycle,1
moresca_dpd_clip,setup_slack_ns,0.006133
moresca_dpd_clip,synth_cells,52197
moresca_dpd_clip,timed_endpoints,26589
moresca_dpd_clip,update_cycles_per_coefficient_squared,529.852
moresca_dpd_clip,wire_length_um,365838
moresca_dpd_swap,bench_coefficients,9
moresca_dpd_swap,bench_dac_cycles,16384
moresca_dpd_swap,bench_dac_samples,16384
moresca_dpd_swap,bench_latency_cycles,12
moresca_dpd_swap,bench_transmit_from_ns,186
moresca_dpd_swap,bench_transmit_to_ns,41048
moresca_dpd_swap,bench_update_cycles,42918
moresca_dpd_swap,cell_area_um2,8330.91
moresca_dpd_swap,core_area_um2,18898.8
moresca_dpd_swap,die_area_um2,19199.5
moresca_dpd_swap,excepted_endpoints,15
moresca_dpd_swap,exceptions,4
moresca_dpd_swap,hold_slack_ns,0.001071
moresca_dpd_swap,max_delays_ns,0.8
moresca_dpd_swap,period_ns,0.8
moresca_dpd_swap,power_mw,72.8777
moresca_dpd_swap,samples_per_cycle,1
moresca_dpd_swap,setup_slack_ns,0.022106
moresca_dpd_swap,synth_cells,52548
moresca_dpd_swap,timed_endpoints,26589
moresca_dpd_swap,update_cycles_per_coefficient_squared,529.852
moresca_dpd_swap,wire_length_um,366549
