source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/common/route_pins.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

# ROUTING VIOLATIONS AFTER THE ECO
# The route after the ECO (flow/common/eco_route.tcl) stops after
# route_iterations passes. On the top's fourth routing (commit bb0484c) it
# left 20 violations (11 metal spacing, mostly signal wires beside M6 supply
# straps, 6 shorts and 3 cut spacing), 13 of them in one spot of the west
# spine at x = 100 to 123 um, y = 150 to 152 um. The signal nets named in
# them lose their wires, get new guides and are routed again with the rest
# of the routing in place, as flow/common/route_fix.tcl does after the
# first detailed route. This stage differs from that one in its files and
# in its fillers: the ECO put cells on SLVT and RVT, and the filler placer
# fills beside each with cells of its own implant (DPL-0050 without them).
read_db $build/9_eco_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
set block [ord::get_db_block]

# The router writes names with escaped brackets and hierarchy separators;
# the database may hold either spelling.
proc eco_fix_net {block name} {
    foreach spelling [list $name [string map {\\[ [ \\] ] \\/ /} $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco fix: no net $name"
}

set nets {}
set report [open $build/eco_route_drc.rpt]
while {[gets $report line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            lappend nets [eco_fix_net $block $name]
        }
    }
}
close $report
# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231, see route_attempts.sh): their nets are routed again too.
foreach name [route_pin_nets $build/eco_fix_pins.txt] {
    lappend nets [eco_fix_net $block $name]
}
set nets [lsort -unique $nets]
puts "eco fix: [llength $nets] nets to route again"

if {[llength $nets]} {
    remove_fillers
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    # A level may stop this reroute earlier than its detailed route.
    set iterations [expr {[info exists fix_iterations] ? $fix_iterations : $route_iterations}]
    detailed_route -output_drc $build/eco_fix_drc.rpt -droute_end_iter $iterations -verbose 1
    check_antennas -report_file $build/eco_fix_antenna.rpt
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
    file delete $build/eco_fix_drc.rpt
    close [open $build/eco_fix_drc.rpt w]
}
write_db $build/9_fix.odb
