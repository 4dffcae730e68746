# Besides the shared checks, every hardened block must be fixed and lie inside
# the L, clear of the notch.
proc check_l_macros {} {
    flow_check_macros
    set block [ord::get_db_block]
    set outline [core_outline]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] \
                           [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
            if {![inside_outline $outline [$block dbuToMicrons $x] [$block dbuToMicrons $y]]} {
                error "macro $name leaves the L"
            }
        }
    }
}

# The core polygon in microns, as a flat list of x y.
proc core_outline {} {
    set block [ord::get_db_block]
    set points [[$block getCoreAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend outline [$block dbuToMicrons [$point x]] [$block dbuToMicrons [$point y]]
    }
    return $outline
}

# Points on the edge count as inside. The outline is rectilinear.
proc inside_outline {outline x y} {
    set crossings 0
    set count [expr {[llength $outline] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {$x1 == $x2 && abs($x - $x1) < 1e-6 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            return 1
        }
        if {$y1 == $y2 && abs($y - $y1) < 1e-6 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
            return 1
        }
        if {$x1 == $x2 && $x1 > $x && ($y1 > $y) != ($y2 > $y)} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}

# Cells, taps and macros over the L, which is the core polygon.
proc l_utilization {} {
    set block [ord::get_db_block]
    set points [[$block getCoreAreaPolygon] getPoints]
    set area 0.0
    for {set i 0} {$i < [$points size]} {incr i} {
        set this [$points get $i]
        set next [$points get [expr {($i + 1) % [$points size]}]]
        set area [expr {$area + [$block dbuToMicrons [$this x]] * [$block dbuToMicrons [$next y]] - \
            [$block dbuToMicrons [$next x]] * [$block dbuToMicrons [$this y]]}]
    }
    set area [expr {abs($area) / 2}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
    }
    return [list $area $used [expr {100.0 * $used / $area}]]
}
