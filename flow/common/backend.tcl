# CORNERS
# SS for setup and FF for hold, each with its own views. The register file
# has one typical view, read at both corners. extra is a dict of further
# Liberty files by corner.
proc kit_read_corners {{extra {}}} {
    global kit_dir kit_vts kit_macros
    suppress_message STA 1212
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt $kit_vts {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set names [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
                read_liberty -corner $corner [lindex [lsort $names] 0]
            }
        }
        foreach macro $kit_macros {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
        }
        if {[dict exists $extra $corner]} {
            foreach lib [dict get $extra $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# CLOCK REPORT
# Latency and skew of every clock at both corners, appended to path.
proc flow_report_clocks {path title} {
    set file [open $path a]
    puts $file "\n$title"
    close $file
    foreach corner {SS FF} {
        tee -quiet -append -file $path [list report_clock_latency -scenes $corner -digits 1]
        tee -quiet -append -file $path [list report_clock_skew -setup -scenes $corner -digits 1]
    }
}

# HOLD BUFFERS
# Cells that the flow inserted for hold, by the names that the flat timing
# check counts, and their share of the standard-cell area.
source scripts/hold_buffers.tcl
proc flow_hold_share {} {
    set block [ord::get_db_block]
    set hold 0.0
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
        set cells [expr {$cells + $area}]
        if {[is_hold_buffer [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    return [list $count $hold [expr {100.0 * $hold / $cells}]]
}

# STAGE SUMMARY
# Timing at both corners, utilization and hold buffers, written to path and
# to the log.
proc flow_stage_summary {path title} {
    lassign [flow_report_timing $path.part $title] wns tns hold
    set file [open $path a]
    set part [open $path.part]
    puts -nonewline $file [read $part]
    close $part
    close $file
    file delete $path.part
    lassign [flow_utilization] core_area used percent
    lassign [flow_hold_share] hold_count hold_area hold_percent
    set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, utilization %.1f%%, %d instances, %d hold buffers (%.1f%% of cell area)" \
        $title $wns $tns $hold $percent [llength [[ord::get_db_block] getInsts]] $hold_count $hold_percent]
    puts $summary
    set file [open $path a]
    puts $file $summary
    close $file
    return [list $wns $tns $hold]
}

# CLOCK GATE SPLITTING
# A gate that clocks more than limit pins is copied, one copy for each group
# of at most limit pins found by halving the group's box, so that every gated
# branch is one stage deep and the tree builder balances gates like leaf
# buffers. Every gate gets the master named, and a gate in front of a macro's
# clock pin (25 fF on the register file) the stronger macro_master. The
# copies take the original's enable and clock.
proc flow_group_pins {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach pin $pins x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $pin]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [flow_group_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [flow_group_pins [lrange $sorted $half end] $limit]]
}

proc flow_pins_centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set count [llength $pins]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc flow_split_clock_gates {limit master_name macro_master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set macro_master [[ord::get_db] findMaster $macro_master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set pins {}
        set macro 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set macro 1
                }
            }
        }
        $gate swapMaster [expr {$macro ? $macro_master : $master}]
        set groups [flow_group_pins $pins $limit]
        # Each gate stands at the centre of the registers it drives. The
        # first group stays on the original gate, which placement put at the
        # centre of all its registers: left there, the read crossbar's index
        # gate drove its last 9 registers from 66 um away, with 69.3 ps of
        # clock slew at TT on the routed block (limit 60 ps).
        if {[llength $groups] > 1} {
            lassign [flow_pins_centre [lindex $groups 0]] x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
        for {set index 1} {$index < [llength $groups]} {incr index} {
            set name "[$gate getName]_split$index"
            set copy [odb::dbInst_create $block $master $name]
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_split$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach pin [lindex $groups $index] {
                $pin disconnect
                $pin connect $net
            }
            $copy setLocation {*}[flow_pins_centre [lindex $groups $index]]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    return [list [llength $gates] $copies]
}
