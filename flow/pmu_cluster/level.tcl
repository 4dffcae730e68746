set build $::env(CLUSTER_BUILD)
set sdc_file constraints/pmu_cluster.sdc
set mode_variable CLUSTER_SDC_MODE
set signal_layers M2-M7
set clock_layers M4-M7
set view_libs [dict create SS [list $::env(PMU_LIB_SS)] FF [list $::env(PMU_LIB_FF)]]
set max_slew 150
set route_iterations 30
