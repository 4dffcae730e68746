name,figure,value
pmu,bench_done_to_read_cycles,12
pmu,bench_min_gbps,32
pmu,cell_area_um2,5319.5
pmu,core_area_um2,17056.1
pmu,die_area_um2,17232.3
pmu,excepted_endpoints,0
pmu,exceptions,2
pmu,hold_slack_ns,0.004263
pmu,period_ns,1
pmu,power_mw,39.3717
pmu,setup_slack_ns,0.003659
pmu,synth_cells,27892
pmu,timed_endpoints,24934
pmu,wire_length_um,386930
