name,figure,value
stronsay_bft,bench_cycles,5840
stronsay_bft,bench_throughput_pct,100
stronsay_bft,bench_trigger_latency_cycles,11
stronsay_bft,cell_area_um2,1.3531e+06
stronsay_bft,core_area_um2,3.04461e+06
stronsay_bft,die_area_um2,3.12225e+06
stronsay_bft,excepted_endpoints,39920
stronsay_bft,exceptions,15
stronsay_bft,hold_slack_ns,0.034919
stronsay_bft,max_delays_ns,61.407
stronsay_bft,period_ns,7.407
stronsay_bft,power_mw,128.973
stronsay_bft,setup_slack_ns,0.127106
stronsay_bft,synth_cells,86859
stronsay_bft,timed_endpoints,54754
stronsay_bft,wire_length_um,4.04249e+06
