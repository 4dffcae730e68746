name,figure,value
pmu,bench_done_to_read_cycles,12
pmu,bench_min_gbps,32
pmu,cell_area_um2,5308.62
pmu,core_area_um2,17056.1
pmu,die_area_um2,17232.3
pmu,excepted_endpoints,0
pmu,exceptions,2
pmu,hold_slack_ns,0.003076
pmu,period_ns,1
pmu,power_mw,38.9702
pmu,setup_slack_ns,0.01036
pmu,synth_cells,27892
pmu,timed_endpoints,24934
pmu,wire_length_um,386698
pmu_cluster,bench_done_to_read_cycles,12
pmu_cluster,bench_min_gbps,32
pmu_cluster,cell_area_um2,11361.1
pmu_cluster,core_area_um2,273452
pmu_cluster,die_area_um2,275854
pmu_cluster,excepted_endpoints,360
pmu_cluster,exceptions,8
pmu_cluster,hold_slack_ns,-0.002106
pmu_cluster,max_delays_ns,1
pmu_cluster,period_ns,1
pmu_cluster,power_mw,321.286
pmu_cluster,setup_slack_ns,-0.018023
pmu_cluster,synth_cells,42677
pmu_cluster,timed_endpoints,63076
pmu_cluster,wire_length_um,1.97065e+06
