name,figure,value
acf_bridge,bench_cycles,177214
acf_bridge,bench_heap_op_cycles,8
acf_bridge,bench_release_latency_cycles,6
acf_bridge,bench_rx_line_rate_pct,100
acf_bridge,bench_tx_line_rate_pct,100
acf_bridge,cell_area_um2,19818.4
acf_bridge,core_area_um2,44799.1
acf_bridge,die_area_um2,46684.2
acf_bridge,excepted_endpoints,1820
acf_bridge,exceptions,8
acf_bridge,hold_slack_ns,0.005047
acf_bridge,max_delays_ns,1
acf_bridge,period_ns,1.111
acf_bridge,power_mw,72.5672
acf_bridge,setup_slack_ns,0.010587
acf_bridge,synth_cells,103131
acf_bridge,timed_endpoints,119360
acf_bridge,wire_length_um,1.23234e+06
