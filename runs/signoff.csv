name,figure,value
sfb_bridge,bench_read_beats_per_kcycle,434
sfb_bridge,bench_retry_cycles,6
sfb_bridge,bench_rx_frame_cycles,33
sfb_bridge,bench_twoway_frame_cycles,46.28
sfb_bridge,bench_tx_frame_cycles,33
sfb_bridge,bench_tx_long_burst_frame_cycles,41.54
sfb_bridge,bench_tx_single_frame_burst_cycles,34.03
sfb_bridge,cell_area_um2,958546
sfb_bridge,core_area_um2,2.77859e+06
sfb_bridge,die_area_um2,2.85342e+06
sfb_bridge,excepted_endpoints,5294
sfb_bridge,exceptions,14
sfb_bridge,hold_slack_ns,0.06848
sfb_bridge,max_delays_ns,7
sfb_bridge,period_ns,7.142
sfb_bridge,power_mw,54.9454
sfb_bridge,setup_slack_ns,0.05039
sfb_bridge,synth_cells,30531
sfb_bridge,timed_endpoints,40469
sfb_bridge,wire_length_um,3.39339e+06
