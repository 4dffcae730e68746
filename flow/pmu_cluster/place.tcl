source [file join [file dirname [info script]] setup.tcl]
source flow/common/scan_insert.tcl

read_db $build/4_scan.odb

# The functional mode holds the scan enable by case analysis, and
# repair_design leaves such a net alone, so the enable stays free until its
# tree is built.
set ::env(CLUSTER_SDC_SCAN_FREE) 1
flow_read_sdc $sdc_file
kit_set_rc
kit_set_dont_use

# Top signals stay on M1 to M7, so that M8 and M9 carry only the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The placer's own repairs are not kept, because they chain the buffers of
# high-fanout nets instead of building trees.
buffer_ports

# The switch, token router and configuration bus crowded the spine's row
# from y 150 to 160 um (up to 100% cell density), where the detailed route
# left most of its violations. A partial blockage over the row spreads them
# during global placement. The legalizer would take it for a hard blockage,
# so it is removed before the slices are legalized. At 45% over y 145 to
# 170 um the densest 10 um bin read 71.0% placed and 81.5% after the clock
# tree's hold buffers, and the detailed route still left a third of its
# violations in the switch's read side (x 100 to 150 um, y 150 to 175 um).
# At 30% over y 140 to 180 um a trial read 55.5% and 65.4%, with placed
# setup +0.9 ps against -13.2 ps (runs/top_global_route.rst).
set crowd [odb::dbBlockage_create [ord::get_db_block] 60000 140000 250000 180000]
$crowd setMaxDensity 30.0
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $crowd

# SPINE SLICES
# Each spine slice is fenced into a strip along the port edge of its PMU, as
# wide as the PMU and clear of its 2 um halo on whole rows. A 10 um strip held
# a slice at a third of the density on average, but the legalizer packed its
# write half against the PMU's write pins, and global routing overflowed
# where the buses pass from one slice to the next. Strips of 30 um (with the
# padding below) took a trial global route from 64,111 to 11,081 overflowing
# tracks, but beside the switch they pushed its cells apart, and its credit
# and pending counters lost 280 ps. So the slices east of the switch
# (u_slice2 to u_slice4 and u_slice7) get 30 um, and the others 10 um. The 50
# um spine under the notch keeps 18 um above its strips. The global placer
# diverges with fences in this outline (GPL-0304), so the legalizer moves the
# slices in after global placement. Later repair buffers stay free of the
# fences.
set block [ord::get_db_block]
set halo 2.0

# The global placer packs each slice at the global density (0.60), and the
# legalizer then piled it against the strip's nearest edge: at the slice
# junctions under the notch a probe global route (three overflow
# iterations) of the placed top left 1,969 overflowing tracks. Each slice is
# spread over its strip instead, keeping the placer's order in x and in y;
# the same probe then left 21.
proc spread_slice {members x1 x2 y1 y2} {
    set count [llength $members]
    set points [lmap inst $members { list $inst {*}[$inst getLocation] }]
    set new_x {}
    set index 0
    foreach point [lsort -integer -index 1 $points] {
        set inst [lindex $point 0]
        set room [expr {$x2 - $x1 - [[$inst getMaster] getWidth]}]
        dict set new_x $inst [expr {$x1 + int(($index + 0.5) / $count * $room)}]
        incr index
    }
    set index 0
    foreach point [lsort -integer -index 2 $points] {
        set inst [lindex $point 0]
        set room [expr {$y2 - $y1 - [[$inst getMaster] getHeight]}]
        $inst setLocation [dict get $new_x $inst] [expr {$y1 + int(($index + 0.5) / $count * $room)}]
        incr index
    }
}

set min_depths {10.0 10.0 30.0 30.0 30.0 10.0 10.0 30.0}
for {set k 0} {$k < 8} {incr k} {
    set area 0.0
    set members {}
    foreach inst [$block getInsts] {
        if {![string match "u_slice$k/*" [$inst getName]]} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
    }
    if {![llength $members]} {
        error "spine slice u_slice$k has no cells"
    }
    set box [[$block findInst u_pmu$k] getBBox]
    set width [$block dbuToMicrons [$box getDX]]
    set depth [expr {ceil(max([lindex $min_depths $k], 3 * $area / $width) / 0.27) * 0.27}]
    if {[[$block findInst u_pmu$k] getOrient] eq "R0"} {
        set y1 [expr {ceil(([$block dbuToMicrons [$box yMax]] + $halo) / 0.27) * 0.27}]
        set y2 [expr {$y1 + $depth}]
    } else {
        set y2 [expr {floor(([$block dbuToMicrons [$box yMin]] - $halo) / 0.27) * 0.27}]
        set y1 [expr {$y2 - $depth}]
    }
    set region [odb::dbRegion_create $block slice$k]
    odb::dbBox_create $region [$box xMin] [$block micronsToDbu $y1] [$box xMax] [$block micronsToDbu $y2]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region slice$k]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "slice %d: %d cells, %.1f um2, y %.2f to %.2f" $k [llength $members] $area $y1 $y2]
    spread_slice $members [$box xMin] [$box xMax] [$block micronsToDbu $y1] [$block micronsToDbu $y2]
}

# TIE CELLS
# Synthesis keeps the modules apart, so their constant inputs meet one tie
# cell, which drove 1,097 pins across the whole L. Each pin gets its own.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */$port] 0]
}

# Slice cells may come from anywhere along the spine. With the slices fenced
# 10 um deep, each slice's write register and select sat in a 40 by 10 um
# block beside the PMU's write pins, and global routing overflowed there by
# up to 40 tracks a 25 um bin. The legalizer gives slice cells four sites on
# each side, which about doubles their footprint. A lower global density
# (0.45) spread the switch as well, and its credit counters lost 200 ps.
set_placement_padding -instances [get_cells u_slice*/*] -left 4 -right 4
detailed_placement -max_displacement 500

# SCAN CHAINS
# Fifteen chains on clk and one on fclk, scan_in and scan_out 64 to 79. No
# chain may end on the first stage of a synchronizer.
set chains {}
for {set index 64} {$index < 79} {incr index} {
    lappend chains [list clk scan_in\[$index\] scan_out\[$index\]]
}
lappend chains [list fclk scan_in\[79\] scan_out\[79\]]
scan_stitch $chains 1000 $build/scan_chains.txt BUFx2_ASAP7_75t_L {*_sync/meta*}

# REPAIR
# A fanout limit gives the enable and reset nets trees in place of chains.
# The PMU's timing views have no slew limit on their pins, so the kit's 320 ps
# is set on the whole design. Without it the long nets into the far PMUs stay
# unbuffered.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
set_max_transition 320 [current_design]
repair_design
unset ::env(CLUSTER_SDC_SCAN_FREE)
flow_read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# A second pass mends the slew of nets that the fanout buffers of the first
# one and the timing repair leave behind (3.5 ns on a few long slice nets).
repair_design
global_connect

# DETAILED PLACEMENT
# Repair buffers on wires that cross a PMU land on the block, up to 65 um from
# the nearest row, so the legalizer may move them further than its default.
detailed_placement -max_displacement 100
check_placement -verbose
check_l_macros
flow_check_supplies

# REPORTS
estimate_parasitics -placement
flow_check_constraints
lassign [flow_report_timing $build/place_timing.txt "placed, SS and FF, func"] wns tns hold
lassign [l_utilization] l_area used percent
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, utilization of the L %.1f%%" \
    $wns $tns $hold $percent]
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
