name,figure,value
palila_rdm,bench_lost_words,0
palila_rdm,bench_merge_bubbles,0
palila_rdm,bench_sustained_mwps,100
palila_rdm,cell_area_um2,855466
palila_rdm,core_area_um2,2.07193e+06
palila_rdm,die_area_um2,2.209e+06
palila_rdm,excepted_endpoints,5804
palila_rdm,exceptions,10
palila_rdm,hold_slack_ns,0.008614
palila_rdm,max_delays_ns,8.5
palila_rdm,period_ns,8.5
palila_rdm,power_mw,11.3591
palila_rdm,setup_slack_ns,0.855081
palila_rdm,synth_cells,23674
palila_rdm,timed_endpoints,40925
palila_rdm,wire_length_um,2.62329e+06
