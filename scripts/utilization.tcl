# Utilization, PMU channels, SLVT share and the IR budget split of both
# levels. Usage, from the project root:
#   openroad -no_init -threads 4 -exit scripts/utilization.tcl
# UTIL_PMU_DB and UTIL_TOP_DB replace the routed databases, UTIL_PMU_IR and
# UTIL_TOP_IR the sign-off reports that hold the IR figures.
package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set pmu_db [setting UTIL_PMU_DB build/pmu/final.odb]
set top_db [setting UTIL_TOP_DB build/pmu_cluster/final.odb]
set pmu_ir [setting UTIL_PMU_IR build/signoff/pmu/report.json]
set top_ir [setting UTIL_TOP_IR build/signoff/pmu_cluster/report.json]
set out [setting UTIL_OUT build/scripts/utilization.txt]

# TARGETS
# The PMU band is the placed check's (scripts/check_floorplan.tcl).
set utilization_low 50.0
set utilization_high 60.0
set slvt_limit 32.0
set channel_limit 12.0
set ir_pmu_limit 1.0
set ir_top_limit 2.0
set ir_total_limit 3.0
set copies 8

# REPORT
file mkdir [file dirname $out]
set report [open $out w]
set failures 0

proc say {text} {
    global report
    puts $text
    puts $report $text
}

proc fail {text} {
    global failures
    say "FAIL $text"
    incr failures
}

# One line a figure, judged against a limit or, with "in", a band.
proc figure {name value unit {compare ""} {limit ""}} {
    global failures
    set text [format "%-34s %9.2f %-3s" $name $value $unit]
    if {$compare eq ""} {
        say $text
        return
    }
    if {$compare eq "in"} {
        lassign $limit low high
        set met [expr {$value >= $low && $value <= $high}]
        set limit "$low to $high"
    } else {
        set met [expr "\$value $compare \$limit"]
    }
    say [format "%s   limit %s %-8s %s" $text $compare $limit [expr {$met ? "pass" : "FAIL"}]]
    if {!$met} { incr failures }
}

proc finish {} {
    global failures report
    if {$failures} {
        say "UTILIZATION FAIL: $failures"
        close $report
        exit 1
    }
    say "UTILIZATION PASS"
    close $report
    exit 0
}

foreach path [list $pmu_db $top_db] {
    if {![file readable $path]} { fail "cannot read $path" }
}
if {$failures} { finish }

# CELL COUNTS
# Logic cells exclude taps, fill and decap. Used area counts cells, taps and
# macros, as the sign-off placement figures do.
proc block_counts {block} {
    set dbu [$block getDbUnitsPerMicron]
    set counts {cells 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        } elseif {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
        } else {
            dict incr counts cells
            dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
            if {[string first _SL $name] >= 0} { dict incr counts slvt }
        }
    }
    return $counts
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# PMU
set pmu_database [odb::dbDatabase_create]
odb::read_db $pmu_database $pmu_db
set pmu_block [[$pmu_database getChip] getBlock]
if {[$pmu_block getName] ne "pmu"} { fail "$pmu_db holds [$pmu_block getName], not pmu"; finish }
set pmu [block_counts $pmu_block]
set core [$pmu_block getCoreArea]
set pmu_core [expr {[microns $pmu_block [$core dx]] * [microns $pmu_block [$core dy]]}]
set pmu_used [expr {[dict get $pmu cell_area] + [dict get $pmu tap_area] + [dict get $pmu macro_area]}]
say "PMU, $pmu_db"
say [format "  cells %d (%.1f um2), taps %.1f um2, macros %.1f um2, core %.1f um2" [dict get $pmu cells] \
    [dict get $pmu cell_area] [dict get $pmu tap_area] [dict get $pmu macro_area] $pmu_core]
figure "PMU utilization" [expr {100.0 * $pmu_used / $pmu_core}] % in [list $utilization_low $utilization_high]
figure "PMU SLVT share of cells" [expr {100.0 * [dict get $pmu slvt] / max(1, [dict get $pmu cells])}] % <= $slvt_limit

# CLUSTER
read_db $top_db
set block [ord::get_db_block]
if {[$block getName] ne "pmu_cluster"} { fail "$top_db holds [$block getName], not pmu_cluster"; finish }
set top [block_counts $block]

# The die outline as points in microns, without the closing repeat.
set vector [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set k 0} {$k < [$vector size]} {incr k} {
    set point [$vector get $k]
    lappend outline [list [microns $block [$point getX]] [microns $block [$point getY]]]
}
if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }

# The L's core is its outline cut to the core box, which removes the margin
# on every edge and keeps the notch out. Each side of the box clips the
# polygon in turn (Sutherland-Hodgman), which is exact for a convex box.
proc clip {points axis side bound} {
    set kept {}
    set count [llength $points]
    for {set k 0} {$k < $count} {incr k} {
        set current [lindex $points $k]
        set previous [lindex $points [expr {($k + $count - 1) % $count}]]
        set inside_current [expr {$side * ([lindex $current $axis] - $bound) >= 0}]
        set inside_previous [expr {$side * ([lindex $previous $axis] - $bound) >= 0}]
        if {$inside_current != $inside_previous} {
            set fraction [expr {($bound - [lindex $previous $axis]) / double([lindex $current $axis] - [lindex $previous $axis])}]
            set x [expr {[lindex $previous 0] + $fraction * ([lindex $current 0] - [lindex $previous 0])}]
            set y [expr {[lindex $previous 1] + $fraction * ([lindex $current 1] - [lindex $previous 1])}]
            lappend kept [list $x $y]
        }
        if {$inside_current} { lappend kept $current }
    }
    return $kept
}

proc polygon_area {points} {
    set area 0.0
    set count [llength $points]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $points $k] x1 y1
        lassign [lindex $points [expr {($k + 1) % $count}]] x2 y2
        set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
    }
    return [expr {abs($area) / 2.0}]
}

set box [$block getCoreArea]
set l_core $outline
set l_core [clip $l_core 0 1 [microns $block [$box xMin]]]
set l_core [clip $l_core 0 -1 [microns $block [$box xMax]]]
set l_core [clip $l_core 1 1 [microns $block [$box yMin]]]
set l_core [clip $l_core 1 -1 [microns $block [$box yMax]]]
set l_area [polygon_area $l_core]
set box_area [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + [microns $block [$row_box dx]] * [microns $block [$row_box dy]]}]
}
set top_used [expr {[dict get $top cell_area] + [dict get $top tap_area] + [dict get $top macro_area]}]
say "cluster, $top_db"
say [format "  outline of %d corners, L core %.1f um2 (core box %.1f um2), rows %.1f um2" \
    [llength $outline] $l_area $box_area $row_area]
say [format "  cells %d (%.1f um2), taps %.1f um2, PMUs %.1f um2" [dict get $top cells] \
    [dict get $top cell_area] [dict get $top tap_area] [dict get $top macro_area]]
if {[llength $outline] != 6} { fail "the die outline has [llength $outline] corners, not the 6 of an L" }
figure "L utilization" [expr {100.0 * $top_used / $l_area}] %
figure "top rows utilization" [expr {100.0 * ([dict get $top cell_area] + [dict get $top tap_area]) / $row_area}] %
figure "top SLVT share of cells" [expr {100.0 * [dict get $top slvt] / max(1, [dict get $top cells])}] % <= $slvt_limit
set flat_cells [expr {$copies * [dict get $pmu cells] + [dict get $top cells]}]
set flat_slvt [expr {$copies * [dict get $pmu slvt] + [dict get $top slvt]}]
figure "flat SLVT share of cells" [expr {100.0 * $flat_slvt / $flat_cells}] % <= $slvt_limit

# CHANNELS
# A PMU's port edge faces the spine and the west end of each arm faces the
# head column, so neither is a channel. Every other side meets a neighbour
# in its arm or the die edge, and that gap is a plain channel, except the
# room east of each arm's last PMU, which the floorplan sets by the outline
# (31.7 um in the north arm) and which is reported without a limit.
set pmus {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pmu"} continue
    set inst_box [$inst getBBox]
    lappend pmus [list [$inst getName] [$inst getOrient] [microns $block [$inst_box xMin]] [microns $block [$inst_box yMin]] \
        [microns $block [$inst_box xMax]] [microns $block [$inst_box yMax]]]
}
if {[llength $pmus] != $copies} { fail "the cluster holds [llength $pmus] PMUs, not $copies"; finish }

# Nearest outline edge beyond a side of a box, over the box's span.
proc edge_gap {outline side x1 y1 x2 y2} {
    set gap 1e9
    set count [llength $outline]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $outline $k] ax ay
        lassign [lindex $outline [expr {($k + 1) % $count}]] bx by
        if {$ax == $bx && $side in {east west} && min($ay, $by) < $y2 && max($ay, $by) > $y1} {
            if {$side eq "east" && $ax >= $x2} { set gap [expr {min($gap, $ax - $x2)}] }
            if {$side eq "west" && $ax <= $x1} { set gap [expr {min($gap, $x1 - $ax)}] }
        }
        if {$ay == $by && $side in {north south} && min($ax, $bx) < $x2 && max($ax, $bx) > $x1} {
            if {$side eq "north" && $ay >= $y2} { set gap [expr {min($gap, $ay - $y2)}] }
            if {$side eq "south" && $ay <= $y1} { set gap [expr {min($gap, $y1 - $ay)}] }
        }
    }
    return $gap
}

set widest 0.0
set widest_name ""
foreach arm {R0 MX} {
    set members [lsort -real -index 2 [lsearch -all -inline -index 1 $pmus $arm]]
    set away [expr {$arm eq "R0" ? "south" : "north"}]
    for {set k 0} {$k < [llength $members]} {incr k} {
        lassign [lindex $members $k] name orient x1 y1 x2 y2
        set channels [list "$name $away edge" [edge_gap $outline $away $x1 $y1 $x2 $y2]]
        if {$k + 1 < [llength $members]} {
            set next [lindex $members [expr {$k + 1}]]
            lappend channels "$name to [lindex $next 0]" [expr {[lindex $next 2] - $x2}]
        } else {
            figure "room east of $name" [edge_gap $outline east $x1 $y1 $x2 $y2] um
        }
        foreach {label width} $channels {
            figure "channel $label" $width um <= $channel_limit
        }
    }
}

# IR BUDGET SPLIT
# The drop of each level comes from its own sign-off run, which records the
# worst net's figure in its report.
proc ir_figure {path} {
    if {![file readable $path]} { return "" }
    set file [open $path]
    set data [json::json2dict [read $file]]
    close $file
    if {[dict exists $data figures ir_drop_pct]} { return [dict get $data figures ir_drop_pct] }
    if {[dict exists $data checks ir figures ir_drop_pct value]} { return [dict get $data checks ir figures ir_drop_pct value] }
    return ""
}

set drops {}
foreach {level path limit} [list PMU $pmu_ir $ir_pmu_limit top $top_ir $ir_top_limit] {
    set drop [ir_figure $path]
    if {$drop eq ""} {
        fail "no IR figure for the $level in $path"
        continue
    }
    figure "IR drop, $level" $drop % <= $limit
    lappend drops $drop
}
if {[llength $drops] == 2} {
    figure "IR drop, PMU and top" [tcl::mathop::+ {*}$drops] % <= $ir_total_limit
}

finish
