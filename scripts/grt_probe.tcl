# Probe global route: a placed or clock-tree database routed with congestion
# allowed and PROBE_ITER overflow iterations, for judging a floorplan or
# placement change. Writes the congestion report PROBE_RPT; bin it with
# scripts/congestion_bins.py. Environment as for the level's stages, plus
# PROBE_DB, PROBE_ITER and PROBE_RPT.
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(PROBE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
if {[info exists grt_adjustments]} {
    foreach {layer adjustment} $grt_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -allow_congestion -congestion_iterations $::env(PROBE_ITER) -congestion_report_file $::env(PROBE_RPT) -verbose
