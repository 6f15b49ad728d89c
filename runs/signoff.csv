name,figure,value
aloe_lic,bench_cycles_per_block,229
aloe_lic,bench_deadline_cycles_per_block,229
aloe_lic,bench_dependent_cycles_per_block,388
aloe_lic,cell_area_um2,12162.4
aloe_lic,core_area_um2,28665.4
aloe_lic,die_area_um2,30485
aloe_lic,excepted_endpoints,4
aloe_lic,exceptions,5
aloe_lic,hold_slack_ns,0.005821
aloe_lic,max_delays_ns,1
aloe_lic,period_ns,1
aloe_lic,power_mw,69.7307
aloe_lic,setup_slack_ns,0.03256
aloe_lic,synth_cells,82007
aloe_lic,timed_endpoints,50720
aloe_lic,wire_length_um,447321
aloe_lic_eco,bench_cycles_per_block,229
aloe_lic_eco,bench_deadline_cycles_per_block,229
aloe_lic_eco,bench_dependent_cycles_per_block,388
aloe_lic_eco,cell_area_um2,12182.6
aloe_lic_eco,core_area_um2,28665.4
aloe_lic_eco,die_area_um2,30485
aloe_lic_eco,excepted_endpoints,4
aloe_lic_eco,exceptions,6
aloe_lic_eco,hold_slack_ns,0.011943
aloe_lic_eco,max_delays_ns,1
aloe_lic_eco,period_ns,1
aloe_lic_eco,power_mw,69.7578
aloe_lic_eco,setup_slack_ns,0.01967
aloe_lic_eco,synth_cells,81786
aloe_lic_eco,timed_endpoints,40796
aloe_lic_eco,wire_length_um,448285
