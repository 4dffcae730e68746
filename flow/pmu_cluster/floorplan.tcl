source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PMU_LEF)
read_verilog $build/synth.v
link_design pmu_cluster
flow_read_sdc $sdc_file

# SIZES
proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

set block [ord::get_db_block]
set pmu_master [[ord::get_db] findMaster pmu]
set pmu_width [$block dbuToMicrons [$pmu_master getWidth]]
set pmu_height [$block dbuToMicrons [$pmu_master getHeight]]
set site_width 0.054
set row_height 0.270

# Block origins lie on the common grid of sites and M5 tracks, so that the
# block pins stay on the top's tracks in both orientations.
set macro_grid 0.432
set head_width 45.0
set channel_limit 12.0
set pmu_pitch [snap [expr {$pmu_width + 10.0}] $macro_grid]
set channel [expr {$pmu_pitch - $pmu_width}]
set arm_west [snap_up $head_width $macro_grid]
set east_margin 5.0

# The south arm sets the width, and the outline is a 2:1 rectangle less its
# north-east third of the width and half of the height.
set die_width [snap_up [expr {$arm_west + 4 * $pmu_pitch + $pmu_width + $east_margin}] $site_width]
set die_height [snap_up [expr {$die_width / 2}] [expr {2 * $row_height}]]
set notch_x [snap_up [expr {$die_width * 2 / 3}] $site_width]
set notch_y [expr {$die_height / 2}]

# The spine is 50 um wide under the notch, and the north arm sits against the
# north edge of the core. The core stands back from the die by four rows,
# because a rail on the die edge loses its vias.
set margin [expr {4 * $row_height}]
set spine_under_notch 50.0
set south_y [snap [expr {$notch_y - $spine_under_notch - $pmu_height}] $row_height]
set north_y [snap [expr {$die_height - $margin - $pmu_height}] $row_height]
set north_arm_east [expr {$arm_west + 2 * $pmu_pitch + $pmu_width}]

if {$channel > $channel_limit} {
    error "channel of $channel um is over the limit of $channel_limit um"
}
if {$south_y < $margin} {
    error "the south arm does not fit under the spine: PMU height $pmu_height um"
}
if {$north_arm_east > $notch_x} {
    error "the north arm reaches into the notch"
}

# OUTLINE
# The die is the L itself, a polygon, so that rows, taps, the grid and the
# placer all stop at the notch.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_east [expr {$die_width - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_north [expr {$die_height - $margin}]
set core [list $margin $margin $core_east $margin $core_east $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_north $margin $core_north]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
# South arm u_pmu0 to u_pmu4 west to east, port edge north. North arm u_pmu5 to
# u_pmu7 west to east, mirrored so that the port edge faces the spine.
for {set k 0} {$k < 5} {incr k} {
    set x [expr {$arm_west + $k * $pmu_pitch}]
    place_macro -macro_name u_pmu$k -location [list $x $south_y] -orientation R0 -exact
}
for {set k 0} {$k < 3} {incr k} {
    set x [expr {$arm_west + $k * $pmu_pitch}]
    place_macro -macro_name u_pmu[expr {5 + $k}] -location [list $x $north_y] -orientation MX -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_l_macros

# ROWS AND TAPS
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The pin placer stops on any region constraint with a polygonal die, so the
# pins are placed here in rows along the edges, on the tracks of make_tracks.
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set pin_length 0.6

# Ports in name order from start, one every pitch um on each of the layers in
# turn: northwards on the west edge, eastwards on the south edge.
proc place_port_row {ports edge start pitch layers} {
    global pin_tracks pin_length
    set names {}
    foreach port $ports {
        lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $pin_tracks $layer] offset track
        set along [expr {$start + ($index / [llength $layers]) * $pitch}]
        set along [expr {round(($along - $offset) / $track) * $track + $offset}]
        set width [[ord::get_db_block] dbuToMicrons [[[ord::get_db_tech] findLayer $layer] getWidth]]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0 $along] \
                -pin_size [list $pin_length $width] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along 0] \
                -pin_size [list $width $pin_length] -force_to_die_boundary
        }
        incr index
    }
    return [expr {$start + ($index / [llength $layers]) * $pitch}]
}

# clk enters the south edge in the channel between the second and third PMUs of
# the south arm.
set clk_x [expr {$arm_west + $pmu_pitch + $pmu_width + $channel / 2}]
place_port_row [get_ports clk] south $clk_x 0.192 M5

# Streams and token links on the west edge, centred on the spine.
set stream_ports [get_ports {vec_* tok_*}]
set stream_span [expr {[llength $stream_ports] / 2 * 0.192}]
set spine_middle [expr {($south_y + $pmu_height + $north_y) / 2}]
set stream_start [expr {$spine_middle - $stream_span / 2}]
place_port_row $stream_ports west $stream_start 0.192 {M4 M6}

# Scan on the west edge just south of the streams, beside the spine, where
# the PMUs' scan ports and the top's chains are. From the south edge, east
# of the AHB pins, the chains into the PMUs crossed the south arm, and their
# repair buffers' wires ran over the blocks, which leave only M7 free.
set scan_ports [get_ports scan_*]
set scan_span [expr {([llength $scan_ports] + 1) / 2 * 0.192}]
place_port_row $scan_ports west [expr {$stream_start - 2.0 - $scan_span}] 0.192 {M4 M6}

# AHB-Lite at the south-west corner under the head column, then fclk and the
# resets east of it.
set ahb_end [place_port_row [get_ports ahb_*] south 2.0 0.192 M5]
place_port_row [get_ports {fclk rst_n frst_n}] south [expr {$ahb_end + 2.0}] 0.192 M5

foreach port [$block getBTerms] {
    if {![llength [$port getBPins]] || [[lindex [$port getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no pin"
    }
}

# REPORT
lassign [l_utilization] l_area used utilization
set report [open $build/floorplan.rpt w]
puts $report [format "pmu          %.3f x %.3f um" $pmu_width $pmu_height]
puts $report [format "die          %.3f x %.3f um, notch from x %.3f y %.3f" $die_width $die_height $notch_x $notch_y]
puts $report [format "core L       %.1f um2" $l_area]
puts $report [format "head column  %.3f um" $arm_west]
puts $report [format "channel      %.3f um" $channel]
puts $report [format "south arm    y %.3f to %.3f" $south_y [expr {$south_y + $pmu_height}]]
puts $report [format "north arm    y %.3f to %.3f" $north_y [expr {$north_y + $pmu_height}]]
puts $report [format "spine        %.3f um under the notch, %.3f um west of it" \
    [expr {$notch_y - $south_y - $pmu_height}] [expr {$north_y - $south_y - $pmu_height}]]
puts $report [format "used         %.1f um2 of cells, taps and macros" $used]
puts $report [format "utilization  %.1f %% of the L" $utilization]
close $report
puts [exec cat $build/floorplan.rpt]

write_db $build/2_floorplan.odb
