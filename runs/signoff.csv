name,figure,value
stronsay_bft,bench_cycles,5840
stronsay_bft,bench_throughput_pct,100
stronsay_bft,bench_trigger_latency_cycles,11
stronsay_bft,cell_area_um2,1.35092e+06
stronsay_bft,core_area_um2,3.04461e+06
stronsay_bft,die_area_um2,3.12225e+06
stronsay_bft,excepted_endpoints,39812
stronsay_bft,exceptions,15
stronsay_bft,hold_slack_ns,0.041558
stronsay_bft,max_delays_ns,61.407
stronsay_bft,period_ns,7.407
stronsay_bft,power_mw,128.798
stronsay_bft,setup_slack_ns,0.113777
stronsay_bft,synth_cells,86712
stronsay_bft,timed_endpoints,54622
stronsay_bft,wire_length_um,3.97209e+06
