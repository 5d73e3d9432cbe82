name,figure,value
palila_rdm,bench_lost_words,0
palila_rdm,bench_merge_bubbles,0
palila_rdm,bench_sustained_mwps,100
palila_rdm,cell_area_um2,924277
palila_rdm,core_area_um2,2.66884e+06
palila_rdm,die_area_um2,2.81681e+06
palila_rdm,excepted_endpoints,5804
palila_rdm,exceptions,10
palila_rdm,hold_slack_ns,0.044243
palila_rdm,max_delays_ns,8.5
palila_rdm,period_ns,8.5
palila_rdm,power_mw,26.4282
palila_rdm,setup_slack_ns,0.675112
palila_rdm,synth_cells,23566
palila_rdm,timed_endpoints,40821
palila_rdm,wire_length_um,2.77284e+06
palila_rdm_eco1,bench_lost_words,0
palila_rdm_eco1,bench_merge_bubbles,0
palila_rdm_eco1,bench_sustained_mwps,100
palila_rdm_eco1,cell_area_um2,924475
palila_rdm_eco1,core_area_um2,2.66884e+06
palila_rdm_eco1,die_area_um2,2.81681e+06
palila_rdm_eco1,excepted_endpoints,5804
palila_rdm_eco1,exceptions,10
palila_rdm_eco1,hold_slack_ns,0.044256
palila_rdm_eco1,max_delays_ns,8.5
palila_rdm_eco1,period_ns,8.5
palila_rdm_eco1,power_mw,26.4369
palila_rdm_eco1,setup_slack_ns,0.676283
palila_rdm_eco1,synth_cells,23538
palila_rdm_eco1,timed_endpoints,40821
palila_rdm_eco1,wire_length_um,2.77661e+06
