name,figure,value
rxdfe,bench_cycles_per_sample,4
rxdfe,cell_area_um2,1.1054e+06
rxdfe,core_area_um2,4.99952e+06
rxdfe,die_area_um2,5.09513e+06
rxdfe,excepted_endpoints,41593
rxdfe,exceptions,27
rxdfe,hold_slack_ns,-0.00903
rxdfe,max_delays_ns,27.011
rxdfe,period_ns,11.111
rxdfe,power_mw,181.103
rxdfe,setup_slack_ns,-0.263021
rxdfe,synth_cells,114383
rxdfe,timed_endpoints,53049
rxdfe,wire_length_um,6.29802e+06
