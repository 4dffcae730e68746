source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/common/route_pins.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

# LAST ROUTING VIOLATIONS
# The slew repair after the ECO route (flow/common/eco_fix.tcl) routes its
# swapped cells' nets again, and on the top's trunk rework (commit 415103d)
# its 933 nets went 5,251, 201, 100, 11, 10 and 10 violations in the six
# iterations that the stage runs: 4 shorts of rd_head0_data[55] in the
# head at x = 100 to 104 um, y = 153 um, and end-of-line rules on M2 beside
# a u_cfg_bus flop. This stage routes the signal nets named in them again,
# with the rest of the routing in place, as eco_fix.tcl does after the ECO
# route, and changes no cell.
read_db $build/9_fix.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
set block [ord::get_db_block]

# The router writes names with escaped brackets and hierarchy separators;
# the database may hold either spelling.
proc eco_clean_net {block name} {
    foreach spelling [list $name [string map {\\[ [ \\] ] \\/ /} $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco clean: no net $name"
}

set nets {}
set report [open $build/eco_fix_drc.rpt]
while {[gets $report line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            lappend nets [eco_clean_net $block $name]
        }
    }
}
close $report
# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231, see route_attempts.sh): their nets are routed again too.
foreach name [route_pin_nets $build/eco_clean_pins.txt] {
    lappend nets [eco_clean_net $block $name]
}
set nets [lsort -unique $nets]
puts "eco clean: [llength $nets] nets to route again"

if {[llength $nets]} {
    remove_fillers
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_clean_drc.rpt -droute_end_iter $fix_iterations -verbose 1
    check_antennas -report_file $build/eco_clean_antenna.rpt
    # The repair put cells on SLVT and RVT: fillers of each implant.
    set fillers {}
    foreach vt {L SL R} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    flow_check_supplies
} else {
    file delete $build/eco_clean_drc.rpt
    close [open $build/eco_clean_drc.rpt w]
}
write_db $build/9_clean.odb
