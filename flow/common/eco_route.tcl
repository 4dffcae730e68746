source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/common/route_pins.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
# Settings of a level that only this stage reads.
if {[file exists flow/$::env(FLOW_LEVEL)/eco_route.tcl]} {
    source flow/$::env(FLOW_LEVEL)/eco_route.tcl
}
set_thread_count $::env(FLOW_THREADS)

# REPAIR THAT ROUTES AGAIN
# The repair on the routed block (flow/common/eco.tcl) swaps masters only.
# This stage adds cells where a swap cannot help, and routes the changed
# nets again with the rest of the routing in place:
# - a buffer halfway along the routed path of each net that still breaks
#   the pin slew limit;
# - delay cells in front of each scan input that still misses hold in the
#   shift mode.
#
# Repeaters on routed detours. A net whose route runs round the register
# files can break the pin slew limit with its driver on SLVT already: on
# the PMU's third routing, four OA21x2 nets from x = 11 um to NAND2 inputs
# at x = 76 to 80 um were routed up over the register files and down again
# (about 200 um), and the inputs read 397 to 495 ps at SS against 320 ps.
# repair_design judges a net by its Steiner estimate, which crosses the
# register files (RSZ-0034 named the four nets and changed nothing).
#
# A clock net gets no repeater. On the top's third routing (commit
# 0914202) repeater_217 on the trunk leg clk_tap_3_a_net made tap
# clk_tap_3 later than the trunk was balanced for, and the registers of
# u_slice5 on it missed hold by up to 51.0 ps at FF.
read_db $build/9_eco.odb
set kit_vts {LVT SLVT RVT}
kit_read_corners $view_libs
# The extraction of the repair's input: the repair swaps masters only, so
# its wires are the same.
read_spef -corner SS $build/eco_start.spef
read_spef -corner FF $build/eco_start.spef
set ::clock_tree_built 1
flow_read_sdc $sdc_file
kit_set_rc

# A net whose routed path is shorter than this is left alone: a buffer
# halfway along it would not shorten the wire enough to matter.
set repeater_min_path 80.0
set repeater_master BUFx4f_ASAP7_75t_L

# Delay on scan hops. A scan hop joins two neighbouring flops whose clocks
# can arrive far apart: on the top's global route with the clock routed
# first, 1,316 of its 1,317 hold misses at FF were scan inputs, the worst
# -47.4 ps (u_slice3, launch clock 259.5 ps, capture clock 367.1 ps).
# HB4xp67 on RVT adds about 34 ps at FF; each hop gets as many as its miss
# and the margin need at 30 ps each. They are named hold_hop_*, so they
# count in the hold-buffer share.
set hop_margin 8.0
set hop_master HB4xp67_ASAP7_75t_R
set hop_step 30.0

# A level may ask for more (its level.tcl or eco_route.tcl):
# - eco_keep_off_blocks: a repeater whose halfway point lies over a hardened
#   block slides along its path to the nearest point clear of every block.
#   On the top, repeater_197 of the first run stopped the legalizer
#   (DPL-0036); a point over a PMU lies farther from a free site than the
#   legalizer searches by default.
# - eco_displacement: the legalizer's search distance in um, {x y}.
# - eco_func_hold: delay cells in front of each endpoint that still misses
#   hold in the functional mode, as many as the miss and the margin need at
#   hop_step each, but no more than its setup slack less setup_margin
#   carries at hop_step_slow each. HB4xp67 on RVT read 34 to 37 ps at FF
#   and 67 to 75 ps at SS into 5 to 10 fF alone, but 107.5 to 114.5 ps at
#   SS in chains on the routed top (commit 0914202), where 80 ps a cell let
#   four cells take u_switch/vec_rd1_valid from +339.6 ps of setup slack
#   to -133.7 ps. Where the cells start and which placement group they
#   join: hop_seed below.
# - eco_route_all: every signal and clock wire is destroyed once the new
#   cells are legalized and the incremental global route has ended, and the
#   detailed router routes every net again from the guides. The router stops
#   with DRT-1231 when a net's wire inside one of its windows touches a pin
#   none of whose access points lies in that window; routed on a routed
#   block, the old wires meet pins whose access points were computed again
#   with the new cells beside them.
if {![info exists eco_route_all]} {
    set eco_route_all 0
}
if {![info exists eco_keep_off_blocks]} {
    set eco_keep_off_blocks 0
}
if {![info exists eco_func_hold]} {
    set eco_func_hold 0
}
set hop_step_slow 115.0
set setup_margin 3.0

set block [ord::get_db_block]
proc repeater_um {dbu} {
    return [[ord::get_db_block] dbuToMicrons $dbu]
}

proc repeater_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Violating input pins by net, from the report of every corner.
proc repeater_violations {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set by_net [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name term_name]} continue
        set inst [repeater_find_inst $inst_name]
        if {$inst eq "NULL"} {
            error "repeaters: no instance $inst_name for a slew violation"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "repeaters: pin $inst_name/$term_name has no net"
        }
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        dict set by_net [$net getName] $inst_name/$term_name $iterm
    }
    return $by_net
}

# Guides as {layer_level xlo ylo xhi yhi}.
proc repeater_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $guides
}

proc repeater_centre {guide} {
    lassign $guide level xlo ylo xhi yhi
    return [list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
}

# Guides that hold a point, or the nearest guide if none does.
proc repeater_guides_at {guides x y} {
    set found {}
    set nearest -1
    set nearest_distance -1
    set index 0
    foreach guide $guides {
        lassign $guide level xlo ylo xhi yhi
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
            lappend found $index
        }
        lassign [repeater_centre $guide] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    return [expr {[llength $found] ? $found : [list $nearest]}]
}

# The routed path from the driver to a load, as the centres of the guides
# along it: the shortest path over guides that touch, on one layer or on
# layers next to each other.
proc repeater_path {guides from to} {
    set count [llength $guides]
    set distance [lrepeat $count -1]
    set previous [lrepeat $count -1]
    set done [lrepeat $count 0]
    foreach start $from {
        lset distance $start 0
    }
    while 1 {
        set current -1
        for {set index 0} {$index < $count} {incr index} {
            set d [lindex $distance $index]
            if {$d >= 0 && ![lindex $done $index] && ($current < 0 || $d < [lindex $distance $current])} {
                set current $index
            }
        }
        if {$current < 0 || $current in $to} break
        lset done $current 1
        lassign [lindex $guides $current] level xlo ylo xhi yhi
        lassign [repeater_centre [lindex $guides $current]] cx cy
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $done $index]} continue
            lassign [lindex $guides $index] other_level other_xlo other_ylo other_xhi other_yhi
            if {abs($other_level - $level) > 1} continue
            if {$other_xlo > $xhi || $other_xhi < $xlo || $other_ylo > $yhi || $other_yhi < $ylo} continue
            lassign [repeater_centre [lindex $guides $index]] ox oy
            set new [expr {[lindex $distance $current] + abs($ox - $cx) + abs($oy - $cy)}]
            set old [lindex $distance $index]
            if {$old < 0 || $new < $old} {
                lset distance $index $new
                lset previous $index $current
            }
        }
    }
    if {$current < 0} {
        return {}
    }
    set points {}
    for {set index $current} {$index >= 0} {set index [lindex $previous $index]} {
        set points [linsert $points 0 [repeater_centre [lindex $guides $index]]]
    }
    return $points
}

proc repeater_path_length {points} {
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The point at the given fraction of the path's length.
proc repeater_path_point {points fraction} {
    set goal [expr {$fraction * [repeater_path_length $points]}]
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step > 0 && $length + $step >= $goal} {
            set part [expr {double($goal - $length) / $step}]
            return [list [expr {round($x0 + $part * ($x1 - $x0))}] [expr {round($y0 + $part * ($y1 - $y0))}]]
        }
        set length [expr {$length + $step}]
    }
    return [lindex $points end]
}

# The outlines of the hardened blocks, each grown by one um.
set block_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [$block micronsToDbu 1.0]
    lappend block_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc repeater_over_block {point} {
    global block_boxes
    lassign $point x y
    foreach box $block_boxes {
        lassign $box xlo ylo xhi yhi
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
            return 1
        }
    }
    return 0
}

# The point nearest halfway along the path that lies clear of every block,
# in steps of 1% of the path's length, or nothing.
proc repeater_clear_point {points} {
    for {set step 0} {$step <= 50} {incr step} {
        foreach fraction [list [expr {0.5 - 0.01 * $step}] [expr {0.5 + 0.01 * $step}]] {
            set point [repeater_path_point $points $fraction]
            if {![repeater_over_block $point]} {
                return $point
            }
        }
    }
    return {}
}

# PLAN
set violations [repeater_violations]
set plans {}
foreach name [dict keys $violations] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        puts "repeaters: net $name is a clock net, left to the clock tree"
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        puts "repeaters: net $name has no driving cell pin, left alone"
        continue
    }
    set guides [repeater_guides $net]
    if {![llength $guides]} {
        error "repeaters: net $name has no guides"
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set from [repeater_guides_at $guides $driver_x $driver_y]
    # The path to the violating load farthest from the driver.
    set far_load NULL
    set far_distance -1
    dict for {pin_name iterm} [dict get $violations $name] {
        lassign [$iterm getAvgXY] ok x y
        set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$d > $far_distance} {
            set far_load $iterm
            set far_distance $d
        }
    }
    lassign [$far_load getAvgXY] ok load_x load_y
    set points [repeater_path $guides $from [repeater_guides_at $guides $load_x $load_y]]
    if {![llength $points]} {
        error "repeaters: no path over the guides of net $name"
    }
    set length [repeater_um [repeater_path_length $points]]
    if {$length < $repeater_min_path} {
        puts [format "repeaters: net %s, path %.1f um, left alone" $name $length]
        continue
    }
    set point [repeater_path_point $points 0.5]
    if {$eco_keep_off_blocks && [repeater_over_block $point]} {
        set halfway $point
        set point [repeater_clear_point $points]
        if {![llength $point]} {
            puts [format "repeaters: net %s, path %.1f um, lies over blocks along its whole length, left alone" $name $length]
            continue
        }
        puts [format "repeaters: net %s, halfway point %.1f %.1f lies over a block, moved to %.1f %.1f" $name \
            [repeater_um [lindex $halfway 0]] [repeater_um [lindex $halfway 1]] \
            [repeater_um [lindex $point 0]] [repeater_um [lindex $point 1]]]
    }
    puts [format "repeaters: net %s, driver at %.1f %.1f, load at %.1f %.1f, path %.1f um, repeater at %.1f %.1f, %d inputs behind it" \
        $name [repeater_um $driver_x] [repeater_um $driver_y] [repeater_um $load_x] [repeater_um $load_y] $length \
        [repeater_um [lindex $point 0]] [repeater_um [lindex $point 1]] [dict size [dict get $violations $name]]]
    lappend plans [list $net $point [dict values [dict get $violations $name]]]
}

# Where the delay cells of an endpoint start, and the placement group they
# join: a cell's own place and group; for a block's input pin, the nearest
# point of a group's region within hop_region_reach of the pin (the top's
# spine slices are fenced into strips along the PMUs' port edges, 2 um from
# them), or with eco_keep_off_blocks the point of the net's path from its
# driver nearest the pin that lies clear of every block, or the pin. On the
# routed top (commit 0914202) the delay cells of slice registers joined no
# group, the legalizer kept them out of the fenced strips, and 333 of the
# 1,320 links to registers and 464 of 494 to PMU pins ran more than 10 um
# (the longest 73 um); with a seed clear of the PMUs but still outside the
# strips, a probe of the legalization alone left 463 of 494.
set hop_region_reach 5.0
proc hop_seed {input} {
    global eco_keep_off_blocks hop_region_reach
    set inst [$input getInst]
    if {![[$inst getMaster] isBlock]} {
        return [list {*}[$inst getLocation] [$inst getGroup]]
    }
    set block [ord::get_db_block]
    lassign [$input getAvgXY] ok x y
    set best NULL
    set best_distance -1
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
            set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $px $py $group]
                set best_distance $distance
            }
        }
    }
    if {$best_distance >= 0 && $best_distance <= [$block micronsToDbu $hop_region_reach]} {
        return $best
    }
    set net [$input getNet]
    if {!$eco_keep_off_blocks || $net eq "NULL"} {
        return [list $x $y NULL]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set guides [repeater_guides $net]
    if {$driver eq "NULL" || ![llength $guides]} {
        return [list $x $y NULL]
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set points [repeater_path $guides [repeater_guides_at $guides $driver_x $driver_y] \
        [repeater_guides_at $guides $x $y]]
    for {set step 100} {$step >= 0 && [llength $points]} {incr step -1} {
        set point [repeater_path_point $points [expr {0.01 * $step}]]
        if {![repeater_over_block $point]} {
            return [list {*}$point NULL]
        }
    }
    return [list $x $y NULL]
}

# Endpoints that miss hold in the functional mode, with the cells each
# needs and its setup slack allows (the SDC read above is func's).
proc hop_setup_slack {pin} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set worst [get_property $path slack]
    }
    return $worst
}

set hops {}
set func_hops 0
set func_short 0
if {$eco_func_hold} {
    # The paths are read out first: a later find_timing_paths frees them.
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hop_margin] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach miss $misses {
        lassign $miss pin slack
        set name [get_full_name $pin]
        set need [expr {int(ceil(($hop_margin - $slack) / $hop_step))}]
        set setup [hop_setup_slack $pin]
        if {$setup eq "" || $setup > 1e6} {
            set cells $need
            set setup_text "none"
        } else {
            set cells [expr {min($need, int(floor(($setup - $setup_margin) / $hop_step_slow)))}]
            set setup_text [format "%.1f ps" $setup]
        }
        if {$cells < $need} {
            incr func_short
        }
        puts [format "func hold: %s, hold slack %.1f ps, setup slack %s, %d cells needed, %d given" $name $slack $setup_text $need [expr {max($cells, 0)}]]
        if {$cells <= 0} continue
        set slash [string last / $name]
        if {$slash < 0} {
            puts "func hold: $name is a port, left alone"
            continue
        }
        set inst [repeater_find_inst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco route: no instance for endpoint $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "eco route: no pin for endpoint $name"
        }
        lappend hops [list $iterm $cells]
        incr func_hops
    }
    puts "func hold: $func_hops endpoints behind delay cells, $func_short given fewer than their miss needs"
}

# Scan inputs that miss hold in the shift mode, with the cells each needs.
set ::env($mode_variable) shift
flow_read_sdc $sdc_file
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hop_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![string match */SI $name]} continue
    set slack [get_property $path slack]
    set cells [expr {int(ceil(($hop_margin - $slack) / $hop_step))}]
    set slash [string last / $name]
    set inst [repeater_find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco route: no instance for scan input $name"
    }
    lappend hops [list [$inst findITerm SI] $cells]
    puts [format "scan hop: %s, hold slack %.1f ps, %d cells" $name $slack $cells]
}
puts "scan hops: [expr {[llength $hops] - $func_hops}] scan inputs get delay cells"

# EDIT AND ROUTE AGAIN
# Only the new cells move in the legalizer: every other cell is locked
# around it and gets its status back after.
set master [[ord::get_db] findMaster $repeater_master]
set hop_cell [[ord::get_db] findMaster $hop_master]
if {[llength $plans] || [llength $hops]} {
    remove_fillers
    global_route -start_incremental
    set index 0
    foreach plan $plans {
        lassign $plan net point loads
        while {[$block findInst repeater_$index] ne "NULL" || [$block findNet repeater_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master repeater_$index]
        set output [odb::dbNet_create $block repeater_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        $buffer setLocation [lindex $point 0] [lindex $point 1]
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr index
    }
    set index 0
    foreach hop $hops {
        lassign $hop input cells
        set net [$input getNet]
        lassign [hop_seed $input] x y group
        $input disconnect
        set previous $net
        for {set cell 0} {$cell < $cells} {incr cell} {
            while {[$block findInst hold_hop_$index] ne "NULL" || [$block findNet hold_hop_net_$index] ne "NULL"} {
                incr index
            }
            set delay [odb::dbInst_create $block $hop_cell hold_hop_$index]
            set output [odb::dbNet_create $block hold_hop_net_$index]
            [$delay findITerm A] connect $previous
            [$delay findITerm Y] connect $output
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $delay
            }
            set previous $output
            incr index
        }
        $input connect $previous
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # Pins that an earlier attempt of this stage found without an access
    # point (DRT-1231, see route_attempts.sh): their nets are routed again.
    foreach name [route_pin_nets $build/eco_route_pins.txt] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {[string match repeater_* [$inst getName]] || [string match hold_hop_* [$inst getName]]} continue
        lappend kept [list $inst [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {[info exists eco_displacement]} {
        detailed_placement -max_displacement $eco_displacement
    } else {
        detailed_placement
    }
    foreach item $kept {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    global_route -end_incremental
    if {$eco_route_all} {
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "eco route: the wires of all $destroyed routed nets destroyed, every net routed again from its guides"
    }
    detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build/eco_route_antenna.rpt
    # The repair has put cells on SLVT and RVT, and the filler placer fills
    # beside each with cells of its own implant (DPL-0050 without them).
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
}
puts "eco route: [llength $plans] repeaters on routed detours, [expr {[llength $hops] - $func_hops}] scan inputs and $func_hops functional endpoints behind delay cells"
write_db $build/9_eco_route.odb
