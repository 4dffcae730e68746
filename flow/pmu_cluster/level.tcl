set build $::env(CLUSTER_BUILD)
set sdc_file constraints/pmu_cluster.sdc
set mode_variable CLUSTER_SDC_MODE
set signal_layers M2-M7
set clock_layers M4-M7
set view_libs [dict create SS [list $::env(PMU_LIB_SS)] FF [list $::env(PMU_LIB_FF)]]
set max_slew 150
set route_iterations 30
# The switch's read FIFOs (two of 12 entries of 256 bits, read through
# 12-to-1 multiplexers) crowd the vertical layers in the west spine once the
# clock tree and hold buffers are in: a probe global route (three overflow
# iterations) of the clock-tree database left 2,308 overflowing tracks, 2,250
# of them vertical. Without the adjustment on M3, M5 and M7 it left 270.
set grt_adjustments {M3 0.0 M5 0.0 M7 0.0}
