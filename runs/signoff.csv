name,figure,value
mvpp-final,bench_latency_cycles,30
mvpp-final,bench_row_period_cycles,7688
mvpp-final,cell_area_um2,12283.2
mvpp-final,core_area_um2,49953.9
mvpp-final,die_area_um2,51903.6
mvpp-final,excepted_endpoints,32
mvpp-final,exceptions,13
mvpp-final,hold_slack_ns,0.003315
mvpp-final,latency_spread_cycles,0
mvpp-final,max_delays_ns,0.8
mvpp-final,period_ns,0.8417
mvpp-final,power_mw,169.75
mvpp-final,setup_slack_ns,0.00554
mvpp-final,synth_cells,76076
mvpp-final,timed_endpoints,118677
mvpp-final,wire_length_um,676481
