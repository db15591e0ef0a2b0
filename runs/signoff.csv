name,figure,value
merope_rx,bench_cycles,44528
merope_rx,bench_iteration_cycles,517
merope_rx,cell_area_um2,2.11403e+06
merope_rx,core_area_um2,6.67509e+06
merope_rx,die_area_um2,6.79281e+06
merope_rx,excepted_endpoints,258
merope_rx,exceptions,10
merope_rx,hold_slack_ns,0.075649
merope_rx,max_delays_ns,8
merope_rx,period_ns,8.695
merope_rx,power_mw,135.768
merope_rx,setup_slack_ns,0.460876
merope_rx,synth_cells,75108
merope_rx,timed_endpoints,99181
merope_rx,wire_length_um,7.20707e+06
merope_rx_final,bench_cycles,44528
merope_rx_final,bench_iteration_cycles,517
merope_rx_final,cell_area_um2,2.17069e+06
merope_rx_final,core_area_um2,6.67509e+06
merope_rx_final,die_area_um2,6.79281e+06
merope_rx_final,excepted_endpoints,256
merope_rx_final,exceptions,10
merope_rx_final,hold_slack_ns,0.064026
merope_rx_final,max_delays_ns,8
merope_rx_final,period_ns,8.695
merope_rx_final,power_mw,136.868
merope_rx_final,setup_slack_ns,0.480969
merope_rx_final,synth_cells,77043
merope_rx_final,timed_endpoints,102224
merope_rx_final,wire_length_um,7.4151e+06
