# CLOCK TRUNK OF THE TOP
# Procedures shared by the clock-tree stage, which builds the trunk and aligns
# it on placement estimates, and the global-route stage, which aligns it
# again on routed estimates (flow/pmu_cluster/level.tcl).

source flow/common/clock_balance.tcl

# Cells of the trunk
set branch_cell BUFx12f_ASAP7_75t_L
set root_cell BUFx16f_ASAP7_75t_L
set pmu_pin_cell BUFx24_ASAP7_75t_L
set delay_cell BUFx8_ASAP7_75t_L
set segment_limit 200.0
# A weaker first buffer delays a branch by less than a stage of the delay line.
set trim_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# PMU VIEW
# The PMU's registers see its clock pin late by the clock tree in its view.
proc view_clock_tree {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "$path gives no time unit"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set pattern {_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
    set figures {}
    foreach side {min max} {
        if {![regexp $side$pattern $text -> value]} {
            error "$path has no ${side}_clock_tree_path on its clock pin"
        }
        dict set figures $side [expr {$scale * $value}]
    }
    return $figures
}

# The view's tree at the two scenes (slow first, fast second). The top
# registers aim at the middle of the PMU's spread. Aimed at its maximum
# (trial views), they arrived 495 to 563 ps at SS against 447 to 530 ps for
# the PMU's sinks: 116 ps flat, over the 100 ps limit, and late for the
# PMU's outputs into the slices.
proc clock_view_setup {scene_names} {
    global scenes pmu_view pmu_insertion
    set scenes $scene_names
    lassign $scenes slow fast
    set pmu_view [dict create $slow [view_clock_tree $::env(PMU_LIB_SS)] $fast [view_clock_tree $::env(PMU_LIB_FF)]]
    set pmu_insertion [dict map {scene figures} $pmu_view {
        expr {([dict get $figures min] + [dict get $figures max]) / 2}
    }]
    puts [format "PMU view clock tree: SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
        {*}[dict values [dict get $pmu_view $slow]] {*}[dict values [dict get $pmu_view $fast]]]
}

# GEOMETRY
proc um {value} {
    return [[ord::get_db_block] dbuToMicrons $value]
}

proc box_centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rows in dbu, the spans taken by fixed cells, and points every 2 um on
# every fourth row
proc clock_geometry {} {
    global rows site_width taken row_points block_boxes
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken {}
    set block_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend block_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            continue
        }
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Points every 2 um on every fourth row
    set row_points {}
    set index 0
    foreach row $rows {
        if {[incr index] % 4} continue
        lassign $row y x_min x_max
        for {set x [expr {[um $x_min] + 1.0}]} {$x < [um $x_max] - 1.0} {set x [expr {$x + 2.0}]} {
            lappend row_points [list $x [um $y]]
        }
    }
}

proc nearest_row_point {xy} {
    global row_points
    set best {}
    set best_distance 1e12
    foreach point $row_points {
        set d [distance $point $xy]
        if {$d < $best_distance} {
            set best $point
            set best_distance $d
        }
    }
    return $best
}

# BLOCK CROSSINGS
# The PMU's view blocks M1 to M6 over its whole outline, so over a PMU a
# clock wire can run north-south on M7 but not east-west. A leg whose two
# L-shaped routes both run east-west across a PMU is routed round it: on
# the route of commit 7eccd4a the leg clk_tap_0_b_net, 139 um across
# u_pmu0, was routed 265 um long, its far end read 264 ps of slew at SS,
# and tap 0 arrived about 100 ps after the others.
proc runs_across_block {y x0 x1} {
    global block_boxes
    foreach box $block_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y > $by0 && $y < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
            return 1
        }
    }
    return 0
}

proc leg_crosses_block {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {[runs_across_block $ay $ax $bx] && [runs_across_block $by $ax $bx]}]
}

# The row point that splits a path of length um from source to target into
# two legs as equal as the rows allow. A point with a leg across a block is
# taken only if no other point fits.
proc branch_point {source target length} {
    global row_points
    set best {}
    set best_cost 1e12
    foreach point $row_points {
        set first [distance $source $point]
        set second [distance $point $target]
        set cost [expr {10.0 * abs($first + $second - $length) + abs($first - $second)}]
        if {$cost >= $best_cost} continue
        if {[leg_crosses_block $source $point] || [leg_crosses_block $point $target]} {
            set cost [expr {$cost + 1e6}]
        }
        if {$cost < $best_cost} {
            set best $point
            set best_cost $cost
        }
    }
    return $best
}

# ROOT SPOTS
# The trunk's first-level buffers (the first buffer of every branch and the
# delay line) stand around the root, each at a spot of its own: row points
# spot_pitch um apart in x on spot_rows rows of points (1.08 um apart, so
# that no two rows share a supply rail) north of the root, which stands at
# the spine's south edge. Fixed side by side at the root, the 40 or so
# buffers stood in the two rows that share the rail at y = 137.97 um, and
# drew the top's worst IR drop there (4.65% on VDD and 5.16% on VSS at SS on
# the third routing, commit 0914202, against 0.27 mV on average). Each
# buffer takes the free spot nearest the point it drives towards.
set spot_pitch 5.4
set spot_columns 5
set spot_rows 10
proc root_spots {} {
    global root_xy spot_pitch spot_columns spot_rows spots_free
    set spots_free {}
    lassign $root_xy x0 y0
    for {set row 0} {$row < $spot_rows} {incr row} {
        for {set column 0} {$column < $spot_columns} {incr column} {
            set dx [expr {($column - ($spot_columns - 1) / 2.0) * $spot_pitch}]
            set spot [nearest_row_point [list [expr {$x0 + $dx}] [expr {$y0 + 1.08 * $row}]]]
            if {$spot ni $spots_free} {
                lappend spots_free $spot
            }
        }
    }
}

proc root_spot {toward} {
    global spots_free root_xy
    if {![info exists spots_free]} {
        root_spots
    }
    if {![llength $spots_free]} {
        return $root_xy
    }
    set best 0
    set best_distance 1e12
    for {set i 0} {$i < [llength $spots_free]} {incr i} {
        set d [distance [lindex $spots_free $i] $toward]
        if {$d < $best_distance - 1e-6} {
            set best $i
            set best_distance $d
        }
    }
    set spot [lindex $spots_free $best]
    set spots_free [lreplace $spots_free $best $best]
    return $spot
}

# Every tree cell is fixed on the free site nearest its point before the
# legalizer runs, so that the legalizer moves the logic and not the tree.
proc fix_at {inst xy} {
    global rows site_width taken
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set x [$block micronsToDbu [lindex $xy 0]]
    set y [$block micronsToDbu [lindex $xy 1]]
    set order {}
    foreach row $rows {
        lassign $row row_y x_min x_max
        set dx [expr {$x < $x_min ? $x_min - $x : ($x > $x_max - $width ? $x - $x_max + $width : 0)}]
        lappend order [list [expr {abs($row_y - $y) + $dx}] $row]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign [lindex $entry 1] row_y x_min x_max orient
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set start [expr {$x_min + (($x - $width / 2 - $x_min) / $site_width) * $site_width}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
            if {$left < $x_min || $left + $width > $x_max} continue
            set free 1
            foreach span $spans {
                if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient $orient
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                dict lappend taken $row_y [list $left [expr {$left + $width}]]
                return
            }
        }
    }
    error "no free site for [$inst getName]"
}

# TREE CELLS
# A net never takes the name of an instance: the netlist would not be legal
# Verilog (the scan shift check did not compile the clock-tree netlist while
# the trunk's buffers and their output nets shared names), so the trunk's
# nets that follow a buffer's name end in _net.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {name master xy input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    fix_at $inst $xy
    return $inst
}

# Three buffers: at a root spot, at the branch point and at the target. The
# wire from the root to the spot counts in the branch's length.
proc clock_branch {name net source target length last_master} {
    global branch_cell
    set spot [root_spot $target]
    set length [expr {$length - [distance $source $spot]}]
    set source $spot
    set middle [branch_point $source $target $length]
    set first_net [clock_net ${name}_a_net]
    set second_net [clock_net ${name}_b_net]
    set end_net [clock_net $name]
    clock_buffer ${name}_a $branch_cell $source $net $first_net
    set first_net [clock_leg ${name}_a1 $first_net $source $middle]
    clock_buffer ${name}_b $branch_cell $middle $first_net $second_net
    set second_net [clock_leg ${name}_b1 $second_net $middle $target]
    clock_buffer ${name}_c $last_master $target $second_net $end_net
    return [list $end_net [distance $source $middle] [distance $middle $target]]
}

# A leg longer than leg_limit gets a repeater halfway along it. A leg's wire
# delay grows with the square of its length, and so does the error of its
# estimate: on the fourth routing (commit bb0484c) the legs of 215 and
# 193 um to tap clk_tap_1 took 129.6 and 96.7 ps at FF routed, those of 153
# and 176 um to u_pmu5 58.4 and 67.6 ps, and the tap arrived later than the
# clock-tree stage had aligned it on placement estimates.
set leg_limit 120.0
proc clock_leg {name net from to} {
    global branch_cell leg_limit
    set length [distance $from $to]
    if {$length <= $leg_limit} {
        return $net
    }
    set output [clock_net ${name}_net]
    clock_buffer $name $branch_cell [branch_point $from $to $length] $net $output
    return $output
}

# TIMING
# Parasitics are estimated from placement or from the global route.
set align_parasitics placement
proc update_timing {} {
    global align_parasitics
    estimate_parasitics -$align_parasitics
    sta::worst_slack_cmd max
}

proc scene_error {times targets} {
    set error 0.0
    dict for {scene time} $times {
        set error [expr {max($error, abs($time - [dict get $targets $scene]))}]
    }
    return $error
}

# Register clock pins, or clock gates, below a net. The tree builder's dummy
# loads have no output net and count as neither.
proc sinks_below {net kind} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {$kind eq "gates"} {
                    lappend found $inst
                } else {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {$kind eq "registers"} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Registers below each tap net
proc clock_tap_registers {} {
    global tap_nets tap_registers
    set block [ord::get_db_block]
    set tap_registers {}
    foreach net $tap_nets {
        dict set tap_registers $net [sinks_below [$block findNet $net] registers]
    }
}

# DELAY LINE
# Buffers at the root in a string, stage 0 being the root net
proc add_delay_stage {} {
    global delay_nets delay_cell root_xy
    set stage [llength $delay_nets]
    set net [clock_net clk_delay_${stage}_net]
    clock_buffer clk_delay_$stage $delay_cell [root_spot $root_xy] [lindex $delay_nets end] $net
    lappend delay_nets $net
}

# Unused end of the line
proc trim_delay_line {} {
    global delay_nets
    while {[llength $delay_nets] > 1} {
        set net [lindex $delay_nets end]
        if {[llength [$net getITerms]] > 1} break
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        set delay_nets [lrange $delay_nets 0 end-1]
    }
}

# TRIM SIZES
# What each size adds is measured on a register branch, whose first buffer
# then gets its own master back.
proc measure_trims {} {
    global tap_branches trim_cells trim_delays branch_cell scenes
    set probe [lindex $tap_branches 0]
    set own [[$probe getMaster] getName]
    foreach iterm [[[$probe findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { set probe_pin "[[$iterm getInst] getName]/Y" }
    }
    set trim_delays {}
    foreach cell $trim_cells {
        $probe swapMaster [[ord::get_db] findMaster $cell]
        update_timing
        foreach scene $scenes {
            dict set trim_delays $cell $scene [rise_arrival $probe_pin $scene]
        }
    }
    $probe swapMaster [[ord::get_db] findMaster $own]
    lassign $scenes slow fast
    foreach cell [lreverse $trim_cells] {
        foreach scene $scenes {
            dict set trim_delays $cell $scene [expr {[dict get $trim_delays $cell $scene] - [dict get $trim_delays $branch_cell $scene]}]
        }
        puts [format "trim %-20s SS %5.1f ps, FF %5.1f ps" $cell [dict get $trim_delays $cell $slow] [dict get $trim_delays $cell $fast]]
    }
}

# PMU BRANCHES
# Each is trimmed towards the latest PMU pin.
proc align_pmu_branches {passes} {
    global pmu_clock_pins scenes trim_delays trim_cells
    set block [ord::get_db_block]
    for {set pass 0} {$pass < $passes} {incr pass} {
        update_timing
        set times {}
        set latest {}
        foreach pin $pmu_clock_pins {
            set branch [$block findInst clk_[lindex [split $pin /] 0]_a]
            foreach scene $scenes {
                set time [expr {[rise_arrival $pin $scene] - [dict get $trim_delays [[$branch getMaster] getName] $scene]}]
                dict set times $pin $scene $time
                dict set latest $scene [expr {[dict exists $latest $scene] ? max([dict get $latest $scene], $time) : $time}]
            }
        }
        set changes 0
        dict for {pin base} $times {
            set branch [$block findInst clk_[lindex [split $pin /] 0]_a]
            set best {}
            set best_error 1e12
            foreach cell $trim_cells {
                set error [scene_error [dict map {scene time} $base { expr {$time + [dict get $trim_delays $cell $scene]} }] $latest]
                if {$error < $best_error - 1.0} {
                    set best $cell
                    set best_error $error
                }
            }
            if {$best ne [[$branch getMaster] getName]} {
                $branch swapMaster [[ord::get_db] findMaster $best]
                incr changes
            }
        }
        puts "PMU branch trim pass $pass: $changes changes"
        if {!$changes} break
    }
}

# TAPS
# Each pass moves every tap branch to the stage and size that bring the mean
# of its registers nearest the PMU pins' mean plus the view's insertion, at
# both scenes. Past its end the line is counted at its mean stage delay, and
# a move needs a clear gain, so that the passes settle.
proc align_taps {passes} {
    global pmu_clock_pins pmu_insertion scenes delay_nets tap_nets tap_branches tap_registers trim_delays trim_cells
    set block [ord::get_db_block]
    for {set pass 0} {$pass < $passes} {incr pass} {
        update_timing
        set targets {}
        foreach scene $scenes {
            dict set targets $scene [expr {[mean_arrival $pmu_clock_pins $scene] + [dict get $pmu_insertion $scene]}]
        }
        set stage_count [llength $delay_nets]
        set delays {}
        set step {}
        foreach scene $scenes {
            set root_time [rise_arrival clk_root/Y $scene]
            dict set delays $scene 0 0.0
            for {set stage 1} {$stage < $stage_count} {incr stage} {
                dict set delays $scene $stage [expr {[rise_arrival clk_delay_$stage/Y $scene] - $root_time}]
            }
            dict set step $scene [expr {[dict get $delays $scene [expr {$stage_count - 1}]] / ($stage_count - 1)}]
        }

        set changes 0
        set worst 0.0
        foreach net $tap_nets branch $tap_branches {
            set stage [lsearch -exact $delay_nets [[$branch findITerm A] getNet]]
            set own [[$branch getMaster] getName]
            set base {}
            foreach scene $scenes {
                dict set base $scene [expr {[mean_arrival [dict get $tap_registers $net] $scene] - \
                    [dict get $delays $scene $stage] - [dict get $trim_delays $own $scene]}]
            }
            set best [list $stage $own]
            set best_error [scene_error [dict map {scene time} $base {
                expr {$time + [dict get $delays $scene $stage] + [dict get $trim_delays $own $scene]}
            }] $targets]
            for {set candidate 0} {$candidate < $stage_count + 40} {incr candidate} {
                foreach cell $trim_cells {
                    set times {}
                    foreach scene $scenes {
                        if {$candidate < $stage_count} {
                            set delay [dict get $delays $scene $candidate]
                        } else {
                            set delay [expr {[dict get $delays $scene [expr {$stage_count - 1}]] + \
                                ($candidate - $stage_count + 1) * [dict get $step $scene]}]
                        }
                        dict set times $scene [expr {[dict get $base $scene] + $delay + [dict get $trim_delays $cell $scene]}]
                    }
                    set error [scene_error $times $targets]
                    if {$error < $best_error - 2.0} {
                        set best [list $candidate $cell]
                        set best_error $error
                    }
                }
            }
            lassign $best new_stage new_cell
            if {$new_stage != $stage} {
                while {[llength $delay_nets] <= $new_stage} { add_delay_stage }
                set input [$branch findITerm A]
                $input disconnect
                $input connect [lindex $delay_nets $new_stage]
                incr changes
            }
            if {$new_cell ne $own} {
                $branch swapMaster [[ord::get_db] findMaster $new_cell]
                incr changes
            }
            set worst [expr {max($worst, $best_error)}]
        }
        puts [format "tap alignment pass %d: %d changes, line of %d stages, worst tap error %.1f ps" \
            $pass $changes [expr {[llength $delay_nets] - 1}] $worst]
        if {!$changes} break
    }
}

# TRUNK OF A BUILT TREE
# The trunk's nets and cells, found by the names that the clock-tree stage
# gives them.
proc clock_trunk_from_db {} {
    global tap_nets tap_branches delay_nets root_xy pmu_clock_pins
    set block [ord::get_db_block]
    set tap_nets {}
    set tap_branches {}
    for {set index 0} {[$block findNet clk_tap_$index] ne "NULL"} {incr index} {
        lappend tap_nets clk_tap_$index
        lappend tap_branches [$block findInst clk_tap_${index}_a]
    }
    set delay_nets [list [$block findNet clk_root_net]]
    for {set stage 1} {[$block findNet clk_delay_${stage}_net] ne "NULL"} {incr stage} {
        lappend delay_nets [$block findNet clk_delay_${stage}_net]
    }
    set root_xy [box_centre [[$block findInst clk_root] getBBox]]
    set pmu_clock_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [[$block findNet clk_[$inst getName]] getITerms] {
            if {[[$iterm getInst] getName] eq [$inst getName]} {
                lappend pmu_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    clock_tap_registers
    puts "clock trunk: [llength $tap_nets] taps, [expr {[llength $delay_nets] - 1}] delay stages, [llength $pmu_clock_pins] PMU clock pins"
}

# CLOCK FIGURES
# Appended to path. The PMU's registers are taken at its clock pin plus the
# view's tree.
proc clock_figures {path title} {
    global scenes pmu_clock_pins tap_registers pmu_view
    set register_pins [concat {*}[dict values $tap_registers]]
    sta::worst_slack_cmd max
    set file [open $path a]
    puts $file "\n$title"
    foreach scene $scenes {
        lassign [dict values [dict get $pmu_view $scene]] view_min view_max
        set pins [lmap pin $pmu_clock_pins { rise_arrival $pin $scene }]
        set registers [lmap pin $register_pins { rise_arrival $pin $scene }]
        set pin_low [tcl::mathfunc::min {*}$pins]
        set pin_high [tcl::mathfunc::max {*}$pins]
        set register_low [tcl::mathfunc::min {*}$registers]
        set register_high [tcl::mathfunc::max {*}$registers]
        set aligned_low [expr {min($register_low, $pin_low + $view_max)}]
        set aligned_high [expr {max($register_high, $pin_high + $view_max)}]
        set flat_low [expr {min($register_low, $pin_low + $view_min)}]
        set flat_high [expr {max($register_high, $pin_high + $view_max)}]
        set lines [list \
            [format "%s: clk pin to PMU clock pins          %6.1f to %6.1f ps, skew %5.1f ps" $scene $pin_low $pin_high [expr {$pin_high - $pin_low}]] \
            [format "%s: PMU view clock tree                %6.1f to %6.1f ps" $scene $view_min $view_max] \
            [format "%s: clk pin to top registers           %6.1f to %6.1f ps, skew %5.1f ps, mean %.1f ps, %d registers" $scene \
                $register_low $register_high [expr {$register_high - $register_low}] [mean $registers] [llength $registers]] \
            [format "%s: PMU means and top registers        %6.1f to %6.1f ps, spread %5.1f ps" $scene $aligned_low $aligned_high [expr {$aligned_high - $aligned_low}]] \
            [format "%s: clk pin to any register, flat      %6.1f to %6.1f ps, skew %5.1f ps" $scene $flat_low $flat_high [expr {$flat_high - $flat_low}]]]
        foreach line $lines {
            puts $line
            puts $file $line
        }
    }
    # The slowest register clock pin, at the slower scene
    set worst 0.0
    set worst_pin ""
    foreach pin $register_pins {
        set slew [get_property [get_pins $pin] slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    set line [format "register clock pin slew at most %.1f ps (%s)" $worst $worst_pin]
    puts $line
    puts $file $line
    close $file
    foreach scene $scenes {
        tee -quiet -append -file $path [list report_clock_latency -scenes $scene -include_internal_latency -digits 1]
    }
}
