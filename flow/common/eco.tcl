source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

# REPAIR ON THE ROUTED BLOCK
# The repair swaps cells on failing setup paths to their SLVT twins, and
# cells on short hold paths to their RVT twins. The twins have the same
# footprint and pins (only the implant layer differs), so no wire changes
# and the block needs no new routing. It reads the routed block after the
# reroute of the router's last violations. A repair that added or moved
# cells and rerouted their 2,377 nets crashed the detailed router after 46
# minutes on the PMU (signal 11 after checkConnectivity errors on nets it
# had not touched).
read_db $build/8_fix.odb
set kit_vts {LVT SLVT RVT}
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
kit_read_corners $view_libs

# EXTRACTED PARASITICS
# From flow/common/extract.tcl, in a session of its own. They are read before
# the SDC, whose port budgets count from the mean clock arrival at the time
# it is read: read first, the SDC took the means without wire parasitics,
# and the final stage read the PMU's input wr_valid at +3.7 ps where sign-off
# read -0.002 ps on the same extraction (third routing).
read_spef -corner SS $build/eco_start.spef
read_spef -corner FF $build/eco_start.spef
set ::clock_tree_built 1
flow_read_sdc $sdc_file
kit_set_rc
file delete $build/eco_timing.txt
flow_stage_summary $build/eco_timing.txt "routed, before the repair"

# The SLVT twin of a master, or nothing.
# Clock gates stay as they are: a faster gate moves its registers' clock.
proc eco_twin {master} {
    if {[string match ICG* [$master getName]]} {
        return NULL
    }
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} {
        return NULL
    }
    return [[ord::get_db] findMaster $name]
}

# The database instance of a pin, or NULL for a port.
proc eco_instance {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
        return NULL
    }
    return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# Instances on the worst paths of one kind (max or min) with less than
# slack_max of slack, one path an endpoint.
proc eco_path_instances {delay slack_max count} {
    set insts [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
        foreach point [get_property $path points] {
            set inst [eco_instance [get_property $point pin]]
            if {$inst ne "NULL"} {
                dict set insts [$inst getName] $inst
            }
        }
    }
    return [dict values $insts]
}

# Swapped cells on paths of one kind with less than slack_max of slack go
# back to the masters kept in the named table; returns how many went back.
proc eco_take_back {table_name delay {slack_max 0.0}} {
    upvar #0 $table_name table
    set back 0
    foreach inst [eco_path_instances $delay $slack_max 2000] {
        if {[dict exists $table [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $table [$inst getName]]]
            dict unset table [$inst getName]
            incr back
        }
    }
    return $back
}

# Each round swaps every LVT cell on paths with less than setup_margin of
# setup slack, then times again. Sign-off read the PMU's worst path 0.1 ps
# below the stage's figure (-0.002 ps against +0.1 ps), hence the margin.
set setup_margin 3.0
set swapped [dict create]
for {set round 0} {$round < 10} {incr round} {
    set changes 0
    foreach inst [eco_path_instances max $setup_margin 2000] {
        set twin [eco_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr changes
    }
    puts [format "eco round %d: %d cells to SLVT, setup WNS %.1f ps" $round $changes [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$changes} break
}

# SLEW
# Drivers of pins over the slew limit go to their SLVT twins, which drive
# the same wire harder on the same footprint. A long wire stays as it is: on
# the PMU's third routing the clock gates' test enables (up to 335 ps at SS,
# limit 320 ps) are within reach of a swap, the NAND2 inputs behind routed
# detours of about 200 um (up to 495 ps) are not.
proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc eco_slew_drivers {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name term_name]} continue
        set inst [eco_find_inst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name for a slew violation"
        }
        set net [[$inst findITerm $term_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return [dict values $drivers]
}

set slew_swaps 0
foreach inst [eco_slew_drivers] {
    set twin [eco_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $twin
    incr slew_swaps
}
puts "eco: $slew_swaps drivers of slew violations to SLVT"

# The functional mode is judged in the state the stage started in. A mode
# read after another in one session gave other slacks than a fresh session
# (on the PMU: shift setup -954 ps against +9,053 ps, and func hold -1.8 ps
# against +0.1 ps after a second read of func), so func is read only once,
# and the shift figures below serve the hold check only.
# A swap that broke hold, in either mode, is taken back.
proc eco_revert_all {mode} {
    for {set round 0} {$round < 5} {incr round} {
        set reverted [eco_take_back swapped min]
        puts "eco: $reverted cells back to LVT for hold in $mode"
        if {!$reverted} break
    }
}
eco_revert_all func

# HOLD
# Cells on paths with less than hold_margin of hold slack go to their RVT
# twins, which are slower on the same footprint; flops, latches and clock
# gates stay. On the PMU, sign-off read 3 ps less hold on input paths than
# the stage did, hence the margin. A swap that leaves a path under the setup
# margin goes back: taken back only below zero, an RVT input buffer left the
# PMU's input wr_valid at -0.002 ps at sign-off (third routing).
set hold_margin 8.0
proc eco_rvt_twin {master} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        return NULL
    }
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} name]} {
        return NULL
    }
    return [[ord::get_db] findMaster $name]
}
set slowed [dict create]
for {set round 0} {$round < 5} {incr round} {
    set changes 0
    foreach inst [eco_path_instances min $hold_margin 5000] {
        set twin [eco_rvt_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        dict set slowed [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr changes
    }
    set back [eco_take_back slowed max $setup_margin]
    puts [format "eco hold round %d: %d cells to RVT, %d back for setup, hold WNS %.1f ps" \
        $round $changes $back [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {!$changes || $changes == $back} break
}
puts "eco: [dict size $slowed] cells on RVT"
flow_stage_summary $build/eco_timing.txt "after the repair"
set ::env($mode_variable) shift
flow_read_sdc $sdc_file
eco_revert_all shift
puts "eco: [dict size $swapped] cells left on SLVT"
flow_stage_summary $build/eco_timing.txt "after the repair, shift (hold only)"

check_placement -verbose
flow_check_supplies
write_db $build/9_eco.odb
