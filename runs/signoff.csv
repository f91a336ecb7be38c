name,figure,value
stronsay_bft,bench_cycles,5776
stronsay_bft,bench_throughput_pct,100
stronsay_bft,bench_trigger_latency_cycles,11
stronsay_bft,cell_area_um2,1.29172e+06
stronsay_bft,core_area_um2,3.04461e+06
stronsay_bft,die_area_um2,3.12225e+06
stronsay_bft,excepted_endpoints,27906
stronsay_bft,exceptions,15
stronsay_bft,hold_slack_ns,0.051051
stronsay_bft,max_delays_ns,62.333
stronsay_bft,period_ns,8.333
stronsay_bft,power_mw,115.907
stronsay_bft,setup_slack_ns,0.626585
stronsay_bft,synth_cells,78732
stronsay_bft,timed_endpoints,53052
stronsay_bft,wire_length_um,3.72968e+06
