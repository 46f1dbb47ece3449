name,figure,value
fru,bench_cycles,9817
fru,bench_egress_gaps,0
fru,bench_fragments_lost,0
fru,bench_ingress_gbps,228.96
fru,bench_insert_interval_cycles,3.965
fru,bench_shuffled_train_lost,64
fru,cell_area_um2,37726.7
fru,core_area_um2,128556
fru,die_area_um2,131822
fru,excepted_endpoints,8
fru,exceptions,3
fru,hold_slack_ns,-0.035266
fru,period_ns,1
fru,power_mw,193.329
fru,setup_slack_ns,-0.058661
fru,synth_cells,171647
fru,timed_endpoints,227601
fru,wire_length_um,2.36702e+06
