source flow/common/kit.tcl
source flow/common/report.tcl
set_thread_count 8

# DESIGN
kit_read_lefs
kit_read_libs SS
read_verilog build/pmu/synth.v
link_design pmu
flow_read_sdc constraints/pmu.sdc

# CELL AREAS
# Flops are counted at the size of their scan twins, and every macro input
# net at five hold buffers, since the macros ask for 50 ps of hold at every
# corner.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set buffers 0
set gates 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFF[HL]QNx(\d)_(.*)$} $name -> drive suffix]} {
        incr flops
        set twin [$db findMaster SDF[string index $name 3]x${drive}_$suffix]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    if {[string match ICG* $name]} { incr gates }
}

set hold_nets {}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set net [get_nets -of_objects $pin]
        if {$net ne ""} { dict set hold_nets [get_full_name $net] 1 }
    }
}
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {5 * [dict size $hold_nets] * [master_area $hold_buffer]}]

# OUTLINE
# A square core at the specification's 53%. Taps come every 25 um in each
# row and at both ends of each row segment, so they are counted from a first
# guess of the side.
set utilization 0.53
set site_width 0.054
set row_height 0.27
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set side [expr {sqrt(($cell_area + $scan_area + $hold_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {($side / $row_height) * (ceil($side / 25.0) + 6)}]
    set side [expr {sqrt(($cell_area + $scan_area + $hold_area + $macro_area + $taps * $tap_area) / $utilization)}]
}
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# The core fills the die from west to east, so the end macros sit on the
# die edges. One row height to the south keeps the edge rail inside the die,
# and the north margin keeps the M5 straps clear of the M5 pins.
set core_bottom 0.27
set margin_north 1.08
set core_top [expr {$core_bottom + $core_height}]
set die_width $core_width
set die_height [expr {$core_top + $margin_north}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $core_width $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# PINS
# Every pin is on the north edge on M5. Write pins lie to the west, read
# pins to the east and the rest around the clock pin at the centre, so the
# order holds in the mirrored placements of the cluster too.
proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
set west [concat [port_names wr_valid] [port_names wr_data*] [port_names wr_credit]]
set centre_west [concat [port_names rst_n] [port_names cfg_valid] [port_names cfg_write] \
    [port_names cfg_addr*] [port_names cfg_wdata*] [port_names cfg_ack] [port_names cfg_error] \
    [port_names cfg_rdata*]]
set centre_east [concat [port_names tk_*] [port_names dbg_*] [port_names scan_*]]
set east [concat [port_names rd_enable] [port_names rd_credit] [port_names rd_valid] [port_names rd_data*]]
set placed [concat $west $centre_west clk $centre_east $east]
foreach port [port_names *] {
    if {$port ni $placed} { error "port $port has no place on the port edge" }
}

set track 0.048
set track_offset 0.012
set pin_pitch [expr {floor(($core_width - 4.0) / [llength $placed] / $track) * $track}]
set centre [expr {$track_offset + round(($die_width / 2.0 - $track_offset) / $track) * $track}]
set first [expr {$centre - $pin_pitch * ([llength $west] + [llength $centre_west])}]
set index 0
foreach port $placed {
    set x [expr {$first + $index * $pin_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_height - 0.144}]] \
        -pin_size {0.024 0.288} -force_to_die_boundary -placed_status
    incr index
}

# MACROS
# Two rows of eight on the south edge. From the west: a mirrored macro on
# the west edge, three back-to-back pairs, and a plain one on the east edge.
# Every pin edge faces one of the four channels, where the write and read
# crossbars and the hold buffers go. With the end macros on the die edges,
# no short rows are left outside them.
set macro_names [lsort -dictionary [lmap macro $macros { $macro getName }]]
if {[llength $macro_names] != 16} { error "expected 16 macros, found [llength $macro_names]" }
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel [expr {floor(($core_width - 8 * $macro_width) / 4.0 / 0.001) * 0.001}]
set columns {}
set x 0.0
foreach {orient gap} {MY 1 R0 0 MY 1 R0 0 MY 1 R0 0 MY 1 R0 0} {
    lappend columns [list $x $orient]
    set x [expr {$x + $macro_width + $gap * $channel}]
}
lset columns end 0 [expr {$core_width - $macro_width}]

# Banks 0 to 7 take the upper row, nearer the logic. The lower row starts
# on the first M4 track above the core edge, 18 nm up, so the macro pins lie
# on tracks and no row fits below.
set macro_bottom [expr {ceil($core_bottom / 0.048) * 0.048}]
set index 0
foreach name $macro_names {
    lassign [lindex $columns [expr {$index % 8}]] x orient
    set y [expr {$macro_bottom + ($index < 8 ? $macro_height : 0.0)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    incr index
}
flow_check_macros

# TAPS
# Rows stop 1.08 um short of a macro's pin edge and of the top of the
# macro block, which leaves room for the pin escapes.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# SIZE RECORD
lassign [flow_utilization] core_area used percent
set record [open build/pmu/floorplan.txt w]
puts $record [format "cells %d, %d without buffers (%d flops, %d clock gates, %d buffers), area %.1f um2" \
    $cells [expr {$cells - $buffers}] $flops $gates $buffers $cell_area]
puts $record [format "scan swap adds %.1f um2" $scan_area]
puts $record [format "hold margin %d nets x 5 x %.4f um2 = %.1f um2" [dict size $hold_nets] [master_area $hold_buffer] $hold_area]
puts $record [format "macros %d, area %.1f um2" [llength $macros] $macro_area]
puts $record [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $record [format "channels %.3f um, pin pitch %.3f um, clock pin at x = %.3f um" $channel $pin_pitch $centre]
puts $record [format "utilization now %.1f%% (%.1f of %.1f um2), with scan and hold margin %.1f%%" \
    $percent $used $core_area [expr {100.0 * ($used + $scan_area + $hold_area) / $core_area}]]
close $record
puts [exec cat build/pmu/floorplan.txt]

write_db build/pmu/2_floorplan.odb
