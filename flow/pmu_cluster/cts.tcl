source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_place.odb
flow_read_sdc $sdc_file
kit_set_rc
kit_set_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at M2's resistance. The long branches
# run on M6 and M7, so the tree is estimated on M6.
set_wire_rc -clock -layer M6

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

set scenes {ss ff}
set pmu_view [dict create ss [view_clock_tree $::env(PMU_LIB_SS)] ff [view_clock_tree $::env(PMU_LIB_FF)]]
# The top registers aim at the middle of the PMU's spread. Aimed at its
# maximum (trial views), they arrived 495 to 563 ps at SS against 447 to
# 530 ps for the PMU's sinks: 116 ps flat, over the 100 ps limit, and late
# for the PMU's outputs into the slices.
set pmu_insertion [dict map {scene figures} $pmu_view {
    expr {([dict get $figures min] + [dict get $figures max]) / 2}
}]
puts [format "PMU view clock tree: SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
    {*}[dict values [dict get $pmu_view ss]] {*}[dict values [dict get $pmu_view ff]]]

# GEOMETRY
set block [ord::get_db_block]

proc um {value} {
    return [[ord::get_db_block] dbuToMicrons $value]
}

proc box_centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rows in dbu, and the spans taken by fixed cells
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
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

# The row point that splits a path of length um from source to target into
# two legs as equal as the rows allow.
proc branch_point {source target length} {
    global row_points
    set best {}
    set best_cost 1e12
    foreach point $row_points {
        set first [distance $source $point]
        set second [distance $point $target]
        set cost [expr {10.0 * abs($first + $second - $length) + abs($first - $second)}]
        if {$cost < $best_cost} {
            set best $point
            set best_cost $cost
        }
    }
    return $best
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

# Three buffers: at the source, at the branch point and at the target.
proc clock_branch {name net source target length last_master} {
    global branch_cell
    set middle [branch_point $source $target $length]
    set first_net [clock_net ${name}_a]
    set second_net [clock_net ${name}_b]
    set end_net [clock_net $name]
    clock_buffer ${name}_a $branch_cell $source $net $first_net
    clock_buffer ${name}_b $branch_cell $middle $first_net $second_net
    clock_buffer ${name}_c $last_master $target $second_net $end_net
    return [list $end_net [distance $source $middle] [distance $middle $target]]
}

# SINKS
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_xy [box_centre [[lindex [$clock_port getBPins] 0] getBBox]]
set pmu_pins {}
set flop_pins {}
set gate_pins {}
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend pmu_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
}
puts "clk: [llength $pmu_pins] PMU pins, [llength $gate_pins] clock gates, [llength $flop_pins] registers"
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}

# TRUNK
set branch_cell BUFx12f_ASAP7_75t_L
set root_cell BUFx16f_ASAP7_75t_L
set pmu_pin_cell BUFx24_ASAP7_75t_L
set delay_cell BUFx8_ASAP7_75t_L
set segment_limit 200.0

# The root stands at the south edge of the spine, north of the pin.
set spine_edge 1e12
foreach iterm $pmu_pins {
    set spine_edge [expr {min($spine_edge, [lindex [box_centre [$iterm getBBox]] 1])}]
}
set root_xy [nearest_row_point [list [lindex $port_xy 0] [expr {$spine_edge + 3.0}]]]
set trunk_xy [nearest_row_point $port_xy]
set stages [expr {max(1, int(ceil([distance $trunk_xy $root_xy] / $segment_limit)))}]
set net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set xy [list [lindex $root_xy 0] [expr {[lindex $trunk_xy 1] + $fraction * ([lindex $root_xy 1] - [lindex $trunk_xy 1])}]]
    set next [clock_net clk_trunk_$stage]
    clock_buffer clk_trunk_$stage $branch_cell $xy $net $next
    set net $next
}
set root_net [clock_net clk_root]
clock_buffer clk_root $root_cell $root_xy $net $root_net

# PMU BRANCHES
# Each branch ends at its PMU's clock pin, outside the halo. All have the
# wire of the longest, so the near ones take a detour.
set pmu_targets {}
set pmu_length 0.0
foreach iterm $pmu_pins {
    set inst [$iterm getInst]
    set pin_xy [box_centre [$iterm getBBox]]
    set outward [expr {[lindex $pin_xy 1] > [lindex [box_centre [$inst getBBox]] 1] ? 3.0 : -3.0}]
    set target [nearest_row_point [list [lindex $pin_xy 0] [expr {[lindex $pin_xy 1] + $outward}]]]
    dict set pmu_targets [$inst getName] [list $iterm $target]
    set pmu_length [expr {max($pmu_length, [distance $root_xy $target])}]
}
set pmu_clock_pins {}
foreach name [lsort -dictionary [dict keys $pmu_targets]] {
    lassign [dict get $pmu_targets $name] iterm target
    lassign [clock_branch clk_$name $root_net $root_xy $target $pmu_length $pmu_pin_cell] net first second
    $iterm connect $net
    lappend pmu_clock_pins "$name/[[$iterm getMTerm] getName]"
    puts [format "branch %-8s %6.1f + %5.1f um to (%.1f, %.1f)" $name $first $second {*}$target]
}

# REGISTER GROUPS
# Clock gates and free registers are grouped apart, because the gated
# registers lie a gate and a tree further down.
proc sink_points {iterms} {
    return [lmap iterm $iterms { list $iterm {*}[box_centre [[$iterm getInst] getBBox]] }]
}

# k-means groups of about size sinks
proc group_by_means {iterms size} {
    set sinks [lsort -real -index 1 [sink_points $iterms]]
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    set centres {}
    for {set g 0} {$g < $count} {incr g} {
        lappend centres [lrange [lindex $sinks [expr {int(($g + 0.5) * [llength $sinks] / $count)}]] 1 2]
    }
    for {set iteration 0} {$iteration < 50} {incr iteration} {
        set members [lrepeat $count {}]
        foreach sink $sinks {
            set best 0
            set best_distance 1e12
            for {set g 0} {$g < $count} {incr g} {
                set d [distance [lindex $centres $g] [lrange $sink 1 2]]
                if {$d < $best_distance} {
                    set best $g
                    set best_distance $d
                }
            }
            lset members $best [concat [lindex $members $best] [list $sink]]
        }
        set moved 0
        for {set g 0} {$g < $count} {incr g} {
            set group [lindex $members $g]
            if {![llength $group]} continue
            set centre [list [mean [lmap sink $group { lindex $sink 1 }]] [mean [lmap sink $group { lindex $sink 2 }]]]
            if {[distance $centre [lindex $centres $g]] > 0.01} { set moved 1 }
            lset centres $g $centre
        }
        if {!$moved} break
    }
    set groups {}
    for {set g 0} {$g < $count} {incr g} {
        set group [lindex $members $g]
        if {[llength $group]} {
            lappend groups [list [lmap sink $group { lindex $sink 0 }] {*}[lindex $centres $g]]
        }
    }
    return $groups
}

# A sink joins the first group centred within radius um that has room.
proc group_by_radius {iterms radius size} {
    set groups {}
    foreach sink [lsort -real -index 1 [sink_points $iterms]] {
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] members x y
            if {[llength $members] < $size && [distance [list $x $y] [lrange $sink 1 2]] <= $radius} {
                set count [llength $members]
                lappend members [lindex $sink 0]
                set x [expr {($x * $count + [lindex $sink 1]) / ($count + 1)}]
                set y [expr {($y * $count + [lindex $sink 2]) / ($count + 1)}]
                lset groups $g [list $members $x $y]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list [lindex $sink 0]] {*}[lrange $sink 1 2]]
        }
    }
    return $groups
}

set flop_groups [group_by_means $flop_pins 80]
set gate_groups [group_by_radius $gate_pins 30.0 12]
set register_groups [concat $flop_groups $gate_groups]

# REGISTER BRANCHES
# The branches to free registers leave the root with one length for all.
# Each moves later to the stage of the delay line that aligns its registers.
# Branches to clock gates take the shortest path: their registers lie a gate
# and a tree of up to 3,072 sinks further down, and with the common length
# (425 um) the largest groups arrived 40 to 85 ps after the others at SS with
# no earlier stage to move to.
set register_length 0.0
foreach group $flop_groups {
    set target [nearest_row_point [lrange $group 1 2]]
    set register_length [expr {max($register_length, [distance $root_xy $target])}]
}
set tap_nets {}
set tap_branches {}
set index 0
foreach group $register_groups {
    set target [nearest_row_point [lrange $group 1 2]]
    set length [expr {$index < [llength $flop_groups] ? $register_length : [distance $root_xy $target]}]
    lassign [clock_branch clk_tap_$index $root_net $root_xy $target $length $branch_cell] net first second
    foreach iterm [lindex $group 0] {
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend tap_branches [$block findInst clk_tap_${index}_a]
    puts [format "tap %-3d %4d sinks %6.1f + %5.1f um to (%.1f, %.1f)" $index [llength [lindex $group 0]] $first $second {*}$target]
    incr index
}

global_connect
detailed_placement -max_displacement 100

# LEAF TREES
# Listed nets only, so that the trunk stays as placed. A gated net gets a
# tree only when it is listed.
set leaf_nets $tap_nets
foreach iterm $gate_pins {
    lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
lappend leaf_nets [[[$block findBTerm fclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -sink_clustering_enable \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
detailed_placement -max_displacement 100

# ALIGNMENT
set_propagated_clock [all_clocks]

proc update_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Rising clk arrival, midway between early and late
proc rise_arrival {pin scene} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> path_scene] && $path_scene eq $scene} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clk arrival at $pin"
    }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean_arrival {pins scene} {
    return [mean [lmap pin $pins { rise_arrival $pin $scene }]]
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

set tap_registers {}
set gate_registers {}
foreach net $tap_nets {
    dict set tap_registers $net [sinks_below [$block findNet $net] registers]
    foreach gate [sinks_below [$block findNet $net] gates] {
        dict set gate_registers $net $gate [sinks_below [[$gate findITerm GCLK] getNet] registers]
    }
}

# Delay line
# Buffers at the root in a string, stage 0 being the root net
set delay_nets [list $root_net]
proc add_delay_stage {} {
    global delay_nets delay_cell root_xy
    set stage [llength $delay_nets]
    set net [clock_net clk_delay_$stage]
    clock_buffer clk_delay_$stage $delay_cell $root_xy [lindex $delay_nets end] $net
    lappend delay_nets $net
}
add_delay_stage
add_delay_stage

# Trim sizes
# A weaker first buffer delays a branch by less than a stage. What each size
# adds is measured once, on a register branch.
set trim_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set probe [lindex $tap_branches 0]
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
$probe swapMaster [[ord::get_db] findMaster $branch_cell]
foreach cell [lreverse $trim_cells] {
    foreach scene $scenes {
        dict set trim_delays $cell $scene [expr {[dict get $trim_delays $cell $scene] - [dict get $trim_delays $branch_cell $scene]}]
    }
    puts [format "trim %-20s SS %5.1f ps, FF %5.1f ps" $cell [dict get $trim_delays $cell ss] [dict get $trim_delays $cell ff]]
}

# PMU branches
# Each is trimmed towards the latest PMU pin.
for {set pass 0} {$pass < 3} {incr pass} {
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

# Clock gates
# Within a group, every gate but the one whose registers arrive latest gets
# delay buffers in front of its clock pin, once.
update_timing
set step {}
foreach scene $scenes {
    dict set step $scene [expr {[rise_arrival clk_delay_2/Y $scene] - [rise_arrival clk_delay_1/Y $scene]}]
}
set pad_count 0
dict for {net gates} $gate_registers {
    if {[dict size $gates] < 2} continue
    set means {}
    dict for {gate pins} $gates {
        foreach scene $scenes {
            dict set means $gate $scene [mean_arrival $pins $scene]
        }
    }
    set latest [lindex [lsort -real -decreasing -index 1 [lmap gate [dict keys $means] { list $gate [dict get $means $gate ss] }]] 0 0]
    dict for {gate values} $means {
        set best 0
        set best_error 1e12
        for {set count 0} {$count <= 20} {incr count} {
            set error 0.0
            foreach scene $scenes {
                set wanted [expr {[dict get $means $latest $scene] - [dict get $values $scene]}]
                set error [expr {max($error, abs($wanted - $count * [dict get $step $scene]))}]
            }
            if {$error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        if {!$best} continue
        set clock [$gate findITerm CLK]
        set input [$clock getNet]
        $clock disconnect
        for {set i 0} {$i < $best} {incr i} {
            set output [clock_net clk_pad_$pad_count]
            clock_buffer clk_pad_$pad_count $delay_cell [box_centre [$gate getBBox]] $input $output
            set input $output
            incr pad_count
        }
        $clock connect $input
    }
}
puts "gate padding: $pad_count buffers"

# Taps
# Each pass moves every tap branch to the stage and size that bring the mean
# of its registers nearest the PMU pins' mean plus the view's insertion, at
# both scenes. Past its end the line is counted at its mean stage delay, and
# a move needs a clear gain, so that the passes settle.
for {set pass 0} {$pass < 8} {incr pass} {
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

# Unused end of the line
while {[llength $delay_nets] > 1} {
    set net [lindex $delay_nets end]
    if {[llength [$net getITerms]] > 1} break
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    set delay_nets [lrange $delay_nets 0 end-1]
}
global_connect
detailed_placement -max_displacement 100

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again.
set ::clock_tree_built 1
flow_read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FIGURES
# The PMU's registers are taken at its clock pin plus the view's tree.
set register_pins [concat {*}[dict values $tap_registers]]

proc clock_figures {path title} {
    global scenes pmu_clock_pins register_pins pmu_view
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
    close $file
    foreach scene $scenes {
        tee -quiet -append -file $path [list report_clock_latency -scenes $scene -include_internal_latency -digits 1]
    }
}

proc hold_by_scene {} {
    global scenes
    return [lmap scene $scenes { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min] }]
}

file delete $build/cts_clock.txt
clock_figures $build/cts_clock.txt "clock tree, before repair"
lassign [flow_report_timing $build/cts_before.txt "clock tree, before repair, SS and FF, func"] wns tns hold
puts [format "before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS SS %.1f ps, FF %.1f ps" $wns $tns {*}[hold_by_scene]]

# REPAIR
repair_timing -setup -skip_last_gasp

# Hold buffers: the buffers added from here on, and the standard-cell area
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}

proc hold_buffers {} {
    global block before_hold
    set count 0
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![dict exists $before_hold [$inst getName]] && [regexp {^BUF} [$master getName]]} {
            incr count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    return [list $count $hold_area $cell_area]
}

# Both hold passes share a budget of 8% of the standard-cell area, which
# leaves room under the specification's limit for the repairs after routing.
# The budget is passed as a count of the smallest buffer. A pass that spends
# it stops with RSZ-0060, and the stage goes on to report what is left.
set hold_margin 10
set hold_share 8.0
set small_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set small_area [expr {[um [$small_buffer getWidth]] * [um [$small_buffer getHeight]]}]
proc repair_hold {} {
    global block hold_margin hold_share small_area
    lassign [hold_buffers] count hold_area cell_area
    set left [expr {int(($hold_share / 100.0 * $cell_area - $hold_area) / $small_area)}]
    if {$left <= 0} {
        puts "hold repair skipped: the budget of $hold_share% of the cell area is spent"
        return
    }
    set percent [expr {100.0 * $left / [llength [$block getInsts]]}]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $percent} message]} {
        if {![string match *RSZ-0060* $message]} { error $message }
        puts "hold repair stopped at the budget of $hold_share% of the cell area"
    }
}

repair_hold
detailed_placement -max_displacement 100

# Shift mode
# The chains are timed only here, where the scan enable is held.
set ::env(CLUSTER_SDC_MODE) shift
flow_read_sdc $sdc_file
estimate_parasitics -placement
repair_hold
unset ::env(CLUSTER_SDC_MODE)
flow_read_sdc $sdc_file
detailed_placement -max_displacement 100
check_placement -verbose
check_l_macros
global_connect
flow_check_supplies

# REPORTS
estimate_parasitics -placement
flow_check_constraints
clock_figures $build/cts_clock.txt "clock tree, repaired"
lassign [flow_report_timing $build/cts_timing.txt "clock tree, repaired, SS and FF, func"] wns tns hold
lassign [hold_buffers] hold_count hold_area cell_area
set summary [format "clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS SS %.1f ps, FF %.1f ps, %d hold buffers (%.1f um2, %.2f%% of %.0f um2 of cells)" \
    $wns $tns {*}[hold_by_scene] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $summary
set file [open $build/cts_timing.txt a]
puts $file $summary
close $file

write_db $build/6_cts.odb
