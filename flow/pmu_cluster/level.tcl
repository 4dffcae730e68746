set build $::env(CLUSTER_BUILD)
set sdc_file constraints/pmu_cluster.sdc
set mode_variable CLUSTER_SDC_MODE
set signal_layers M2-M7
# The clock-tree stage estimates the trunk on M6. On the global route's
# estimates the top registers read 486.6 to 704.7 ps at SS with the clock on
# M4 to M7, and 436.8 to 594.3 ps with it on M6 and M7. The router still
# puts a few trunk legs low where the spine's M6 is full (the first leg to
# u_pmu7: 160 um of M2, 112 ps), so the PMU clock pins read 279.3 to
# 374.8 ps (285 to 293 ps on placement estimates).
set clock_layers M6-M7
set view_libs [dict create SS [list $::env(PMU_LIB_SS)] FF [list $::env(PMU_LIB_FF)]]
set max_slew 150
# The detailed route, the reroute of its violations and the route after the
# ECO each stop after 8 iterations and save their database. An iteration of
# the whole top takes up to 22 minutes at 8 threads, so 30 in one stage did
# not fit in a working session, and a stopped stage keeps nothing. On the
# placement with the blockage of 30% the violations went 47,643, 11,302,
# 9,627, 1,009, 306, 84, 64 and 64 in the first 8 iterations (74 minutes);
# in the 9th the router grew from 18 to 45 GB within 5 minutes, and with
# another route beside it the machine ran out of memory and stopped it.
set route_iterations 8
# The route after the ECO destroys every wire of the top and routes each net
# again from its guides (eco_route_all), so the first detailed route serves
# only the extraction on which the ECO plans, and it stops after iteration 5.
# On the route of commit a46ac78, iterations 6 to 8 took 84 of its 200
# minutes, each with one worker busy, and went from 87 to 28 violations.
if {[info exists ::env(FLOW_FIRST_ROUTE)]} {
    set route_iterations 5
}
# The reroutes of the last violations (route_fix.tcl, eco_fix.tcl) end
# after the iteration numbered fix_iterations, so they run six, the last
# being the first stubborn-tiles iteration. On the 60 violations of an
# earlier route the violations went 132, 89, 69, 61, 61, and in the sixth the
# router grew from 22 to 47 GB in four minutes and the machine stopped it.
# The reroute after the fourth routing's ECO route (commit 5c8dc00), with
# two smaller runs beside it, went 379, 112, 79, 28, 28 and 0 in its sixth,
# at a peak of 25.8 GB.
set fix_iterations 5
# The switch's read FIFOs (two of 12 entries of 256 bits, read through
# 12-to-1 multiplexers) crowd the vertical layers in the west spine once the
# clock tree and hold buffers are in: a probe global route (three overflow
# iterations) of the clock-tree database left 2,308 overflowing tracks, 2,250
# of them vertical. Without the adjustment on M3, M5 and M7 it left 270.
set grt_adjustments {M3 0.0 M5 0.0 M7 0.0}

# CLOCK TRUNK ON ROUTED ESTIMATES
# The clock-tree stage aligns the trunk's taps on placement estimates. The
# stage reports the clock on the global route's estimates before its repair.
# Aligning the PMU branches and the taps again on these estimates (commit
# 1a7bdc5) moved the PMU clock pins from 279.3-374.8 ps to 305.2-389.4 ps at
# SS and the top registers from 436.8-594.3 ps to 454.1-608.6 ps: the
# incremental route of the changed nets moved the trunk's legs again, so the
# alignment is not repeated here.
proc grt_after_route {} {
    global build
    clock_trunk_from_db
    clock_figures $build/grt_clock.txt "global route, before repair"
}

# CLOCK ROUTED FIRST
# Routed with every other net, the clock lost the spine's M6 to the signal
# nets: the router laid some trunk legs on M2 (the first leg to u_pmu7: 160 um,
# 112 ps), and the PMU clock pins read 279.3 to 374.8 ps at SS with a flat
# skew of 170.9 ps. Routed alone on the same clock-tree database, the clock
# nets read 277.3 to 295.1 ps at the PMU pins and 82.9 ps of flat skew. So
# the stage routes the clock nets alone first and keeps their guides, routes
# every net as before (the repair and the reports see that route), and gives
# the clock nets their own guides back before the database is written, so
# that the detailed router lays the clock where it was routed alone. A clock
# net whose pins moved in the repair's legalization keeps the guides of the
# full route.
proc grt_route {} {
    global build clock_first
    set block [ord::get_db_block]
    clock_leg_spacing $block
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
            $net setSpecial
            lappend signal_nets $net
        }
    }
    global_route -congestion_iterations 50 -verbose
    estimate_parasitics -global_routing
    # The file's variables are global, as in the clock-tree stage.
    uplevel #0 {source flow/pmu_cluster/clock_trunk.tcl}
    clock_view_setup {SS FF}
    clock_trunk_from_db
    file delete $build/grt_clock.txt
    clock_figures $build/grt_clock.txt "clock nets routed alone"
    set clock_first [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        dict set clock_first [$net getName] [list [clock_first_pins $net] [clock_first_guides $net]]
    }
    foreach net $signal_nets {
        $net clearSpecial
    }
    puts "clock routed first: guides of [dict size $clock_first] clock nets kept"
    global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose
}

# TRUNK SPACING
# The trunk's legs take a double-spacing rule on M6 and M7. Extracted with
# the kit's rules, a 100 um M6 wire reads 0.25 to 0.27 fF/um with wires on
# both neighbouring tracks and 0.10 to 0.14 fF/um alone, against the
# 0.176 fF/um that the tree was balanced on (`make probe-leg-rc`), and
# on the route of commit 5944e4e the extracted legs took 1.4 to 2.5 times
# their estimated wire delay. One free track on each side holds a leg at
# 0.13 to 0.15 fF/um. The leaf trees keep the default rule.
proc clock_leg_spacing {block} {
    create_ndr -name clock_leg -spacing {M1:M5 *1 M6:M7 *3 M8:Pad *1} -width *1
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "CLOCK" || [string match clk_leaf_* $name]} continue
        if {$name ne "clk" && ![string match clk_*_net $name]} continue
        assign_ndr -ndr clock_leg -net $name
        incr count
    }
    puts "trunk spacing: $count clock nets on the double-spacing rule"
}

proc clock_first_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}

proc clock_first_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}

proc grt_before_write {} {
    global build clock_first
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set replaced 0
    set kept {}
    dict for {name saved} $clock_first {
        lassign $saved pins guides
        set net [$block findNet $name]
        if {$net eq "NULL" || [clock_first_pins $net] ne $pins} {
            lappend kept $name
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via_layer xlo ylo xhi yhi congested to_term jumper
            set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
                [odb::new_Rect $xlo $ylo $xhi $yhi] $congested]
            $new setIsConnectedToTerm $to_term
            $new setIsJumper $jumper
        }
        incr replaced
    }
    set file [open $build/grt_clock.txt a]
    puts $file "\nclock guides: $replaced clock nets take the guides of their own route, [llength $kept] keep those of the full route"
    foreach name $kept {
        puts $file "  kept: $name"
    }
    close $file
    puts "clock routed first: $replaced clock nets take their own guides, [llength $kept] keep the full route's"
}

# REPAIR ON ROUTED ESTIMATES
# repair_design ran for more than two hours on the top's global route
# without an end and was stopped, so the top repairs setup only; its slews
# were repaired at placement to max_slew. The repair runs inside an
# incremental route, which reroutes the nets it changes: outside one,
# repair_timing stopped at its first change with EST-0104 (inconsistent
# parasitics state). Inside one, setup repair took 112 s (-198.9 ps to
# -18.7 ps), but hold repair (5,022 endpoints, -87.8 ps) gave no line of
# progress in 13 minutes and was stopped, so hold stays as the clock-tree
# stage repaired it, and the misses that the routed clock adds are left for
# a repair on the routed block.
#
# On the placement with the partial blockage the full route needs two of its
# overflow iterations and leaves gcells at capacity, and the incremental
# route of the repair's changes (28 resized cells, 4 buffers) then stopped
# the stage with congestion (GRT-0116): it reroutes only the changed nets.
# Allowed to end congested, it wrote no congestion report, so its overflow
# is not known. So the repaired cells are legalized inside the incremental
# route, which may end congested, and then every net is routed again with
# the overflow iterations, which stop the stage if they cannot clear it. The
# stage's own legalization that follows then has nothing left to move.
#
# A buffer of the repair may land inside a spine slice's fenced strip
# (flow/pmu_cluster/place.tcl), whose sites only the slice's own cells may
# take, up to 30 um from the nearest site outside it. The legalizer's default
# search reaches 500 sites and 100 rows (27 um each way), and a cell that it
# cannot place stops the stage, so it looks as far as in the route after the
# ECO (eco_displacement below). grt_repair.txt lists each cell that it moved
# more than 10 um.
proc grt_repair {} {
    global build eco_displacement
    set start [clock seconds]
    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend before [list $inst {*}[$inst getLocation]]
        }
    }
    detailed_placement -max_displacement $eco_displacement
    set far {}
    foreach item $before {
        lassign $item inst x y
        lassign [$inst getLocation] new_x new_y
        set distance [$block dbuToMicrons [expr {abs($new_x - $x) + abs($new_y - $y)}]]
        if {$distance > 10.0} {
            set group [$inst getGroup]
            lappend far [format "  %s (%s, %s): from (%.3f, %.3f) to (%.3f, %.3f) um, %.3f um" \
                [$inst getName] [[$inst getMaster] getName] [expr {$group eq "NULL" ? "no fence" : "fence [$group getName]"}] \
                [$block dbuToMicrons $x] [$block dbuToMicrons $y] \
                [$block dbuToMicrons $new_x] [$block dbuToMicrons $new_y] $distance]
        }
    }
    set file [open $build/grt_repair.txt w]
    puts $file "setup repair: [llength $before] placed cells legalized, [llength $far] moved more than 10 um"
    foreach line $far {
        puts $file $line
    }
    close $file
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose
    puts "setup repair: [expr {[clock seconds] - $start}] s, every net routed again after it"
}

# ROUTE AFTER THE ECO
# On the first routed top (commit cf60320) the ECO's Vt swaps left hold at
# -104.2 ps in func (the RVT swaps did not move the worst endpoint), and the
# legalizer stopped on repeater_197 (DPL-0036: no site found). Its place
# was not read before the database was lost; a halfway point over a PMU
# lies farther from a free site than the legalizer's default search. The route after the ECO keeps repeaters off the PMUs, puts
# delay cells in front of the endpoints that still miss hold in func as
# their setup slack allows, and lets the legalizer look for the new cells'
# sites up to 100 um away in x and 50 um in y.
set eco_keep_off_blocks 1
set eco_func_hold 1
set eco_displacement {100 50}
