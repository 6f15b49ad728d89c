name,figure,value
aloe_lic,bench_cycles_per_block,229
aloe_lic,bench_deadline_cycles_per_block,229
aloe_lic,bench_dependent_cycles_per_block,388
aloe_lic,cell_area_um2,11749
aloe_lic,core_area_um2,28665.4
aloe_lic,die_area_um2,30485
aloe_lic,excepted_endpoints,4
aloe_lic,exceptions,6
aloe_lic,hold_slack_ns,0.001096
aloe_lic,max_delays_ns,1
aloe_lic,period_ns,1
aloe_lic,power_mw,69.73
aloe_lic,setup_slack_ns,-0.001864
aloe_lic,synth_cells,82419
aloe_lic,timed_endpoints,40412
aloe_lic,wire_length_um,459098
