source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/common/route_pins.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

# ROUTING VIOLATIONS
# The router's last iterations leave a few violations in one crowded spot
# (on the PMU 16, beside a supply via stack, unchanged from the 15th to the
# 30th iteration). The signal nets named in them lose their wires, get new
# guides and are routed again, with the rest of the routing in place. On the
# PMU the 24 nets of its 16 violations routed clean in 19 iterations (57
# minutes at 4 threads; each iteration covers the whole block).
read_db $build/8_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10

set names {}
set report [open $build/route_drc.rpt]
while {[gets $report line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            lappend names $name
        }
    }
}
close $report

# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231, see route_attempts.sh): their nets are routed again too.
set block [ord::get_db_block]
lappend names {*}[route_pin_nets $build/route_fix_pins.txt]
set names [lsort -unique $names]
puts "route fix: [llength $names] nets to route again"

if {[llength $names]} {
    remove_fillers
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route fix: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    # A level may stop this reroute earlier than its detailed route.
    set iterations [expr {[info exists fix_iterations] ? $fix_iterations : $route_iterations}]
    detailed_route -output_drc $build/route_fix_drc.rpt -droute_end_iter $iterations -verbose 1
    check_antennas -report_file $build/route_fix_antenna.rpt
    filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
        DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement -verbose
    flow_check_supplies
}
write_db $build/8_fix.odb
