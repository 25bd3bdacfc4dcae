name,figure,value
sfb_bridge,bench_read_beats_per_kcycle,435
sfb_bridge,bench_retry_cycles,6
sfb_bridge,bench_rx_frame_cycles,33
sfb_bridge,bench_twoway_frame_cycles,46.87
sfb_bridge,bench_tx_frame_cycles,41.54
sfb_bridge,bench_tx_single_frame_burst_cycles,33.9
sfb_bridge,cell_area_um2,911484
sfb_bridge,core_area_um2,2.89117e+06
sfb_bridge,die_area_um2,2.96748e+06
sfb_bridge,excepted_endpoints,9910
sfb_bridge,exceptions,13
sfb_bridge,hold_slack_ns,-0.461024
sfb_bridge,max_delays_ns,7
sfb_bridge,period_ns,7.142
sfb_bridge,power_mw,98.9214
sfb_bridge,setup_slack_ns,-1.41653
sfb_bridge,synth_cells,50335
sfb_bridge,timed_endpoints,37843
sfb_bridge,wire_length_um,3.28989e+06
