source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/scan_insert.tcl
set_thread_count 8

read_db build/pmu/4_scan.odb
kit_read_libs SS

# The functional mode holds the scan enable by case analysis, and
# repair_design leaves such a net alone, so the enable stays free until its
# tree is built.
set ::env(PMU_SDC_SCAN_FREE) 1
flow_read_sdc constraints/pmu.sdc
kit_set_rc
kit_set_dont_use

# The PMU routes on M1 to M6, so that the top crosses it on M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
# The placer's own repairs are not kept, because they chain the buffers of
# high-fanout nets (scan_en, rst_n) instead of building trees.
buffer_ports
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
set chains {}
for {set index 0} {$index < 8} {incr index} {
    lappend chains [list clk scan_in\[$index\] scan_out\[$index\]]
}
scan_stitch $chains 1000 build/pmu/scan_chains.txt BUFx2_ASAP7_75t_L

# MACRO PIN DRIVERS
# A write mask bit reaches 32 pins of its macro. Such a net gets one buffer
# beside the macro's pin edge, because repair_design would otherwise thread
# a chain of repeaters through the pins, one stage every two pins.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set drivers 0
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    set groups {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        dict lappend groups [get_nets -of_objects $pin] $pin
    }
    set box [[sta::sta_to_db_inst $macro] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict for {net pins} $groups {
        if {[llength $pins] < 8} continue
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
        }
        set x [expr {$x < $centre ? $x - 2.0 : $x + 2.0}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name macro_driver$drivers -net_name macro_driver_net$drivers
        incr drivers
    }
}

# REPAIR
# A fanout limit gives the enable and reset nets trees in place of chains.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
unset ::env(PMU_SDC_SCAN_FREE)
flow_read_sdc constraints/pmu.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
flow_check_macros
flow_check_supplies

# REPORTS
estimate_parasitics -placement
flow_check_constraints
lassign [flow_report_timing build/pmu/place_timing.txt "placed, SS, func"] wns tns hold
lassign [flow_utilization] core_area used percent
set summary [format "placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, utilization %.1f%% (%.1f of %.1f um2), %d instances" \
    $wns $tns $hold $percent $used $core_area [llength [[ord::get_db_block] getInsts]]]
puts $summary
set file [open build/pmu/place_timing.txt a]
puts $file $summary
close $file

write_db build/pmu/5_place.odb
write_def build/pmu/5_place.def
