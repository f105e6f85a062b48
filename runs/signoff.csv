name,figure,value
mvpp-final,bench_latency_cycles,30
mvpp-final,bench_row_period_cycles,7688
mvpp-final,cell_area_um2,12095.8
mvpp-final,core_area_um2,49953.9
mvpp-final,die_area_um2,51903.6
mvpp-final,excepted_endpoints,32
mvpp-final,exceptions,13
mvpp-final,hold_slack_ns,0.00496
mvpp-final,latency_spread_cycles,0
mvpp-final,max_delays_ns,0.8
mvpp-final,period_ns,0.8417
mvpp-final,power_mw,167.591
mvpp-final,setup_slack_ns,0.010184
mvpp-final,synth_cells,75567
mvpp-final,timed_endpoints,118645
mvpp-final,wire_length_um,662828
