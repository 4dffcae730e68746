# Holds a placed database and the flow settings to the floorplan and scan
# targets of the specification. Usage, from the project root:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_LEVEL (pmu or pmu_cluster), CHECK_DB and, for pmu, CHECK_CHAINS.

set level $::env(CHECK_LEVEL)
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    puts "pass $text"
}

proc microns {value} {
    return [[ord::get_db_block] dbuToMicrons $value]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]

# TARGETS
set utilization_low 50.0
set utilization_high 60.0
set chain_limit 1000
set channel_limit 12.0
set edge_tolerance 0.5

# AREA
# Utilization counts cells, taps and macros over the core, which for the
# cluster is the L itself (the polygon of the die less its margin).
# The die polygon's corners as a Tcl list of points.
proc die_points {} {
    set vector [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set points {}
    for {set k 0} {$k < [$vector size]} {incr k} {
        lappend points [$vector get $k]
    }
    # A closed polygon repeats its first corner at the end.
    set first [lindex $points 0]
    set last [lindex $points end]
    if {[llength $points] > 1 && [$first getX] == [$last getX] && [$first getY] == [$last getY]} {
        set points [lrange $points 0 end-1]
    }
    return $points
}

proc polygon_area {points} {
    set area 0.0
    set count [llength $points]
    for {set k 0} {$k < $count} {incr k} {
        set a [lindex $points $k]
        set b [lindex $points [expr {($k + 1) % $count}]]
        set area [expr {$area + [microns [$a getX]] * [microns [$b getY]] - [microns [$b getX]] * [microns [$a getY]]}]
    }
    return [expr {abs($area) / 2.0}]
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
        set used [expr {$used + $area}]
    }
}

# PIN SIDES
proc pin_edge {bterm} {
    global die_x1 die_y1 die_x2 die_y2 edge_tolerance
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    if {abs($y2 - $die_y2) < $edge_tolerance} { return north }
    if {abs($y1 - $die_y1) < $edge_tolerance} { return south }
    if {abs($x1 - $die_x1) < $edge_tolerance} { return west }
    if {abs($x2 - $die_x2) < $edge_tolerance} { return east }
    return inside
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_layer {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    return [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

if {$level eq "pmu"} {
    # PMU OUTLINE
    set core_utilization [expr {100.0 * ($used + $macro_area) / $core_area}]
    if {$core_utilization < $utilization_low || $core_utilization > $utilization_high} {
        fail [format "utilization %.1f%% outside %.0f to %.0f%%" $core_utilization $utilization_low $utilization_high]
    } else {
        pass [format "utilization %.1f%%" $core_utilization]
    }

    # PORT EDGE
    set clock_x 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set edge [pin_edge $bterm]
        if {$edge ne "north"} {
            fail "pin [$bterm getName] on the $edge edge, not the port edge"
        }
        if {[layer_number [pin_layer $bterm]] > [layer_number M6]} {
            fail "pin [$bterm getName] above M6"
        }
        if {[$bterm getName] eq "clk"} {
            set clock_x [lindex [pin_centre $bterm] 0]
        }
    }
    set middle [expr {($die_x1 + $die_x2) / 2}]
    if {abs($clock_x - $middle) > 2.0} {
        fail [format "clock pin at x %.2f um, centre of the port edge at %.2f um" $clock_x $middle]
    } else {
        pass [format "clock pin %.2f um from the centre of the port edge" [expr {abs($clock_x - $middle)}]]
    }

    # MACROS
    # Two rows of eight against the far edge from the port edge. A macro's
    # pins are on its west edge in R0 and its east edge in MY, and each pin
    # edge must face a logic channel while its back abuts its pair.
    set rows {}
    set core_y1 [microns [$core yMin]]
    set core_x1 [microns [$core xMin]]
    set core_x2 [microns [$core xMax]]
    set lowest 1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]] [$inst getOrient] [$inst getName]]
        set lowest [expr {min($lowest, [microns [$box yMin]])}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
    if {[dict size $rows] != 2} {
        fail "macros stand in [dict size $rows] rows, not 2"
    }
    if {$lowest - $core_y1 > 2.0} {
        fail [format "lowest macro row %.2f um above the far edge of the core" [expr {$lowest - $core_y1}]]
    }
    set channel_least 3.0
    dict for {y row} $rows {
        set row [lsort -real -index 0 $row]
        if {[llength $row] != 8} {
            fail "macro row at y $y holds [llength $row] macros, not 8"
        }
        for {set k 0} {$k < [llength $row]} {incr k} {
            lassign [lindex $row $k] x1 x2 orient name
            set west_gap [expr {$k == 0 ? $x1 - $core_x1 : $x1 - [lindex $row [expr {$k - 1}] 1]}]
            set east_gap [expr {$k == [llength $row] - 1 ? $core_x2 - $x2 : [lindex $row [expr {$k + 1}] 0] - $x2}]
            if {$orient ni {R0 MY}} {
                fail "macro $name is $orient, not R0 or MY"
                continue
            }
            set pin_gap [expr {$orient eq "R0" ? $west_gap : $east_gap}]
            set back_gap [expr {$orient eq "R0" ? $east_gap : $west_gap}]
            if {$pin_gap < $channel_least} {
                fail [format "macro %s pins face a gap of %.2f um, not a channel" $name $pin_gap]
            }
            if {$back_gap > 1.0 && $k > 0 && $k < [llength $row] - 1} {
                fail [format "macro %s stands %.2f um from the macro behind it" $name $back_gap]
            }
        }
    }
    pass "macro rows and orientations checked"

    # KEEP-OUTS
    # No standard cell overlaps a macro or its halo.
    set halo 1.0
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} {
            continue
        }
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach keepout $macro_boxes {
            lassign $keepout x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                incr intruders
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells inside a macro keep-out of $halo um"
    } else {
        pass "no cell inside a macro keep-out of $halo um"
    }

    # SCAN CHAINS
    # The chain list from the flow must cover every flop once, within the
    # length limit, one clock domain a chain, and match the netlist's SI wiring.
    set chain_file [open $::env(CHECK_CHAINS)]
    set chains {}
    set current ""
    while {[gets $chain_file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> index clock first last length]} {
            set current $index
            dict set chains $current [list $clock $first $last $length {}]
        } elseif {$current ne "" && [string trim $line] ne ""} {
            dict set chains $current [lreplace [dict get $chains $current] 4 4 [concat [lindex [dict get $chains $current] 4] [list [string trim $line]]]]
        } elseif {[string trim $line] ne ""} {
            fail "chain list: unparsed line '$line'"
        }
    }
    close $chain_file
    # The instance that drives a net, looking through buffers and inverters
    # that the stitching or repair put in.
    proc chain_source {net} {
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return {}
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
                continue
            }
            return [list inst [$inst getName]]
        }
        return {}
    }

    set on_chain {}
    dict for {index chain} $chains {
        lassign $chain clock first last length flops
        if {[llength $flops] != $length} {
            fail "chain $index lists [llength $flops] flops, header says $length"
        }
        if {$length > $chain_limit} {
            fail "chain $index holds $length flops, over $chain_limit"
        }
        set previous ""
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "chain $index: no instance $name"
                continue
            }
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                fail "chain $index: $name is [[$inst getMaster] getName], not a scan flop"
            }
            dict set on_chain $name $index
            set source [chain_source [[$inst findITerm SI] getNet]]
            set expected [expr {$previous eq "" ? [list port $first] : [list inst $previous]}]
            if {$source ne $expected} {
                fail "chain $index: SI of $name comes from '$source', not '$expected'"
            }
            set previous $name
        }
        set source [chain_source [[$block findBTerm $last] getNet]]
        if {$source ne [list inst $previous]} {
            fail "chain $index: $last is driven from '$source', not the last flop"
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            fail "flop [$inst getName] ($master) was not swapped for a scan flop"
        }
        if {[string match SDFH* $master]} {
            incr scan_flops
            if {![dict exists $on_chain [$inst getName]]} {
                fail "scan flop [$inst getName] is on no chain"
            }
            set se [[$inst findITerm SE] getNet]
            if {$se eq "NULL"} {
                fail "scan flop [$inst getName] has no scan enable"
            }
        }
    }
    if {[dict size $chains] == 0} {
        fail "no scan chain listed"
    } else {
        pass "[dict size $chains] chains, $scan_flops scan flops, [dict size $on_chain] on chains"
    }
} else {
    # CLUSTER OUTLINE
    # The die is the L: its polygon has six corners, and its area is three
    # quarters of the bounding rectangle less nothing else.
    set width [expr {$die_x2 - $die_x1}]
    set height [expr {$die_y2 - $die_y1}]
    if {abs($width / $height - 2.0) > 0.02} {
        fail [format "outline %.1f x %.1f um is not 2:1" $width $height]
    }
    set points [llength [die_points]]
    if {$points != 6} {
        fail "die outline has $points corners, not the 6 of an L"
    } else {
        pass [format "L outline %.1f x %.1f um" $width $height]
    }
    set notch_x [expr {$die_x1 + $width * 2.0 / 3.0}]
    set notch_y [expr {$die_y1 + $height / 2.0}]

    # PMU PLACEMENT
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName]]
        if {[microns [$box yMax]] < $notch_y} {
            lappend south $entry
            if {[$inst getOrient] ne "R0"} {
                fail "[$inst getName] in the south arm is [$inst getOrient], not R0"
            }
        } else {
            lappend north $entry
            if {[$inst getOrient] ne "MX"} {
                fail "[$inst getName] in the north arm is [$inst getOrient], not MX"
            }
            if {[microns [$box xMax]] > $notch_x} {
                fail "[$inst getName] reaches into the notch"
            }
        }
    }
    if {[llength $south] != 5 || [llength $north] != 3} {
        fail "[llength $south] PMUs in the south arm and [llength $north] in the north, not 5 and 3"
    }
    foreach arm [list $south $north] {
        set arm [lsort -real -index 0 $arm]
        for {set k 1} {$k < [llength $arm]} {incr k} {
            set channel [expr {[lindex $arm $k 0] - [lindex $arm [expr {$k - 1}] 1]}]
            if {$channel > $channel_limit} {
                fail [format "channel of %.2f um beside %s, over %.0f um" $channel [lindex $arm $k 2] $channel_limit]
            }
        }
    }
    pass "PMU arms checked"

    set l_area [polygon_area [die_points]]
    set l_utilization [expr {100.0 * ($used + $macro_area) / $l_area}]
    pass [format "utilization %.1f%% of the L (%.0f um2)" $l_utilization $l_area]

    # PIN SIDES
    set south_arm [lsort -real -index 0 $south]
    set clock_low [lindex $south_arm 1 1]
    set clock_high [lindex $south_arm 2 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        lassign [pin_centre $bterm] x y
        if {$edge eq "east" || ($edge eq "north" && $x > $notch_x) || ($edge eq "inside")} {
            fail "pin $name is on a notch edge or inside the die"
        }
        if {[string match vec_* $name] || [string match tok_* $name]} {
            if {$edge ne "west"} {
                fail "stream or token pin $name on the $edge edge"
            }
        } elseif {[string match ahb_* $name]} {
            if {$edge ne "south" || $x > $clock_low} {
                fail "AHB pin $name not on the south edge near the south-west corner"
            }
        } elseif {$name eq "clk"} {
            if {$edge ne "south" || $x < $clock_low || $x > $clock_high} {
                fail "clk pin not on the south edge between the second and third PMUs"
            }
        }
        if {[layer_number [pin_layer $bterm]] > [layer_number M7]} {
            fail "pin $name above M7"
        }
    }
    pass "pin sides checked"
}

# ROUTING LAYERS
# The flow's placement script sets the top routing layer of its level.
set expected_layer [expr {$level eq "pmu" ? "M6" : "M7"}]
set script [open flow/$level/place.tcl]
set text [read $script]
close $script
if {![regexp -line {^\s*set_routing_layers\s.*-signal\s+M\d+-(M\d+)} $text -> top_layer]} {
    fail "flow/$level/place.tcl sets no signal routing layers"
} elseif {$top_layer ne $expected_layer} {
    fail "flow/$level/place.tcl routes signals up to $top_layer, not $expected_layer"
} else {
    pass "signal routing up to $expected_layer in the flow settings"
}

if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
