name,figure,value
rxdfe,bench_cycles_per_sample,4
rxdfe,cell_area_um2,1.12244e+06
rxdfe,core_area_um2,4.99952e+06
rxdfe,die_area_um2,5.09513e+06
rxdfe,excepted_endpoints,42688
rxdfe,exceptions,27
rxdfe,hold_slack_ns,0.041291
rxdfe,max_delays_ns,27.011
rxdfe,period_ns,11.111
rxdfe,power_mw,182.614
rxdfe,setup_slack_ns,0.039466
rxdfe,synth_cells,112188
rxdfe,timed_endpoints,54888
rxdfe,wire_length_um,6.59782e+06
