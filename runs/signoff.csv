name,figure,value
rxdfe,bench_cycles_per_sample,4
rxdfe,cell_area_um2,987481
rxdfe,core_area_um2,4.99952e+06
rxdfe,die_area_um2,5.09513e+06
rxdfe,excepted_endpoints,37335
rxdfe,exceptions,25
rxdfe,hold_slack_ns,-1.1081
rxdfe,max_delays_ns,21.111
rxdfe,period_ns,11.111
rxdfe,power_mw,164.373
rxdfe,setup_slack_ns,-2.37306
rxdfe,synth_cells,113984
rxdfe,timed_endpoints,45595
rxdfe,wire_length_um,5.72214e+06
