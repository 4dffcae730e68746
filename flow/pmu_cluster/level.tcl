set build $::env(CLUSTER_BUILD)
set sdc_file constraints/pmu_cluster.sdc
set mode_variable CLUSTER_SDC_MODE
set signal_layers M2-M7
# The clock-tree stage estimates the trunk on M6. Routed on M4 to M7, the
# branches to the PMU clock pins read 327 to 372 ps at SS on the global
# route's estimates (285 to 293 ps on placement estimates; the budget is
# 300 ps), so the clock keeps to M6 and M7.
set clock_layers M6-M7
set view_libs [dict create SS [list $::env(PMU_LIB_SS)] FF [list $::env(PMU_LIB_FF)]]
set max_slew 150
set route_iterations 30
# The switch's read FIFOs (two of 12 entries of 256 bits, read through
# 12-to-1 multiplexers) crowd the vertical layers in the west spine once the
# clock tree and hold buffers are in: a probe global route (three overflow
# iterations) of the clock-tree database left 2,308 overflowing tracks, 2,250
# of them vertical. Without the adjustment on M3, M5 and M7 it left 270.
set grt_adjustments {M3 0.0 M5 0.0 M7 0.0}

# CLOCK TRUNK ON ROUTED ESTIMATES
# The clock-tree stage aligns the trunk's taps on placement estimates. On the
# global route's estimates their mean late arrivals spread from 531 to 659 ps
# at SS (runs/top_global_route.rst), so this stage aligns the PMU branches
# and the taps again on the routed estimates, before its repair. Only the
# delay line's nets and the branches' first buffers change.
proc grt_after_route {} {
    global build
    # The file's variables are global, as in the clock-tree stage.
    uplevel #0 {source flow/pmu_cluster/clock_trunk.tcl}
    clock_view_setup {SS FF}
    clock_geometry
    clock_trunk_from_db
    set ::align_parasitics global_routing
    file delete $build/grt_clock.txt
    clock_figures $build/grt_clock.txt "global route, before the alignment"
    global_route -start_incremental
    measure_trims
    align_pmu_branches 3
    align_taps 8
    trim_delay_line
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    clock_figures $build/grt_clock.txt "global route, aligned"
}

# REPAIR ON ROUTED ESTIMATES
# repair_design ran for more than two hours on the top's global route
# without an end and was stopped, so the top repairs setup and hold only;
# its slews were repaired at placement to max_slew. Hold buffers of both
# modes share a budget of 9% of the standard-cell area, under the
# specification's 10%, with the rest left for the routed block.
set grt_hold_share 9.0
proc grt_hold {} {
    global grt_hold_share
    lassign [flow_hold_share] count hold_area percent
    set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set block [ord::get_db_block]
    set small_area [expr {[$block dbuToMicrons [$small getWidth]] * [$block dbuToMicrons [$small getHeight]]}]
    set cell_area [expr {$percent > 0 ? 100.0 * $hold_area / $percent : 0.0}]
    set left [expr {int(($grt_hold_share - $percent) / 100.0 * $cell_area / $small_area)}]
    if {$left <= 0} {
        puts "hold repair skipped: $percent% of the cell area is in hold buffers"
        return
    }
    set share [expr {100.0 * $left / [llength [$block getInsts]]}]
    if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent $share} message]} {
        if {![string match *RSZ-0060* $message]} { error $message }
        puts "hold repair stopped at the budget of $grt_hold_share% of the cell area"
    }
}

proc grt_repair {} {
    global mode_variable sdc_file
    set start [clock seconds]
    repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
    puts "setup repair: [expr {[clock seconds] - $start}] s"
    grt_hold
    puts "hold repair, func: [expr {[clock seconds] - $start}] s"
    set ::env($mode_variable) shift
    flow_read_sdc $sdc_file
    estimate_parasitics -global_routing
    grt_hold
    puts "hold repair, shift: [expr {[clock seconds] - $start}] s"
    set ::env($mode_variable) func
    flow_read_sdc $sdc_file
}
