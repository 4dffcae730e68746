source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $build/8_route.odb
kit_read_corners $view_libs
set ::clock_tree_built 1
flow_read_sdc $sdc_file
kit_set_rc
kit_set_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef -corner SS $build/eco_start.spef
read_spef -corner FF $build/eco_start.spef
file delete $build/eco_timing.txt
flow_stage_summary $build/eco_timing.txt "routed, before the repair"

# REPAIR
# Cells that the repair adds, resizes or moves lose their wires, and only
# their nets are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set_max_transition $max_slew [current_design]
repair_design
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set ::env($mode_variable) shift
flow_read_sdc $sdc_file
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set ::env($mode_variable) func
flow_read_sdc $sdc_file
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "repair: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# DETAILED ROUTE
if {[dict size $touched]} {
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/eco_antenna.rpt
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
flow_check_supplies
write_db $build/9_eco.odb
