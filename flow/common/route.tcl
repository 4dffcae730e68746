source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $build/7_grt.odb
kit_read_corners $view_libs
set ::clock_tree_built 1
flow_read_sdc $sdc_file
kit_set_rc

# DETAILED ROUTE
# The router stops after route_iterations passes and reports what is left.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/antenna.rpt

# FILLERS
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
flow_check_supplies
write_db $build/8_route.odb
