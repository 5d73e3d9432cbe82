name,figure,value
palila_rdm,bench_lost_words,0
palila_rdm,bench_merge_bubbles,0
palila_rdm,bench_sustained_mwps,100
palila_rdm,cell_area_um2,878139
palila_rdm,core_area_um2,2.07193e+06
palila_rdm,die_area_um2,2.209e+06
palila_rdm,excepted_endpoints,5834
palila_rdm,exceptions,10
palila_rdm,hold_slack_ns,0.041777
palila_rdm,max_delays_ns,8.5
palila_rdm,period_ns,8.5
palila_rdm,power_mw,10.9662
palila_rdm,setup_slack_ns,1.05234
palila_rdm,synth_cells,23745
palila_rdm,timed_endpoints,41005
palila_rdm,wire_length_um,2.67109e+06
palila_rdm_eco2,bench_lost_words,0
palila_rdm_eco2,bench_merge_bubbles,0
palila_rdm_eco2,bench_sustained_mwps,100
palila_rdm_eco2,cell_area_um2,873967
palila_rdm_eco2,core_area_um2,2.07193e+06
palila_rdm_eco2,die_area_um2,2.209e+06
palila_rdm_eco2,excepted_endpoints,5804
palila_rdm_eco2,exceptions,10
palila_rdm_eco2,hold_slack_ns,0.008986
palila_rdm_eco2,max_delays_ns,8.5
palila_rdm_eco2,period_ns,8.5
palila_rdm_eco2,power_mw,11.5258
palila_rdm_eco2,setup_slack_ns,0.826482
palila_rdm_eco2,synth_cells,23603
palila_rdm_eco2,timed_endpoints,40930
palila_rdm_eco2,wire_length_um,2.64013e+06
