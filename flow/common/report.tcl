# SDC WITH A MATCH CHECK
# OpenSTA only warns when a name in the SDC matches nothing. The flow stops
# instead, so that a renamed port or register is seen at once.
proc flow_read_sdc {path} {
    tee -variable messages [list read_sdc $path]
    set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* match).*$} $messages]
    if {[llength $misses]} {
        error "$path names objects that do not exist:\n[join $misses \n]"
    }
}

# UNCONSTRAINED ENDPOINTS
proc flow_check_constraints {} {
    tee -quiet -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
    if {[string trim $messages] ne ""} {
        puts $messages
        error "check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

# MACRO LEGALITY
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach value $corners {
            if {$value % $grid} { error "macro $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
    return [expr {[llength $boxes] / 2}]
}

# SUPPLY CONNECTIONS
proc flow_check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
}

# UTILIZATION
# Cells, taps and macros over the core, as signoff counts it.
proc flow_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list $core_area $used [expr {100.0 * $used / $core_area}]]
}

# TIMING REPORT
proc flow_report_timing {path title} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set file [open $path w]
    puts $file "$title"
    puts $file [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
    close $file
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $path
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 5 -format end >> $path
    return [list $wns $tns $hold]
}
