# Flat timing of the cluster with both levels' netlists and parasitics. Usage,
# from the project root, one mode and one corner a session:
#   scripts/spef_join.py --top build/pmu_cluster/final.spef --pmu build/pmu/final.spef \
#     --out build/scripts/flat/boundary.spef
#   FLAT_MODE=func FLAT_CORNER=SS sta -no_init -threads 4 -exit scripts/flat_timing.tcl
# FLAT_PMU_NETLIST, FLAT_TOP_NETLIST, FLAT_PMU_SPEF, FLAT_TOP_SPEF,
# FLAT_BOUNDARY_SPEF and FLAT_SDC replace the routed files. FLAT_TRIAL=1 runs
# on placed data, where a missing SPEF is allowed.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set pmu_netlist [setting FLAT_PMU_NETLIST build/pmu/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/pmu_cluster/final.v]
set pmu_spef [setting FLAT_PMU_SPEF build/pmu/final.spef]
set top_spef [setting FLAT_TOP_SPEF build/pmu_cluster/final.spef]
set sdc_file [setting FLAT_SDC constraints/pmu_cluster.sdc]
set trial [setting FLAT_TRIAL 0]
set out_dir [setting FLAT_OUT build/scripts/flat]
set boundary_spef [setting FLAT_BOUNDARY_SPEF $out_dir/boundary.spef]

# TARGETS
set insertion_limit 600.0
set skew_limit 100.0
# The PMU's clock latency budget from its clk pin, centre and tolerance
set pmu_latency_budget {SS {213.0 30.0} FF {134.0 23.0}}
set hold_share_limit 10.0
set unannotated_limit 10
set macros {fakeregfile_128x64}
set physical_only {TAPCELL* FILLER* DECAP*}

# REPORT
file mkdir $out_dir
set tag [string tolower "${mode}_$corner"]
set report [open $out_dir/$tag.txt w]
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

# One line a figure. A limit is judged with the comparison given.
proc figure {name value unit {compare ""} {limit ""}} {
    global failures
    set text [format "%-28s %12.1f %-3s" $name $value $unit]
    if {$compare eq ""} {
        say $text
        return
    }
    set met [expr "\$value $compare \$limit"]
    say [format "%s   limit %s %-8s %s" $text $compare $limit [expr {$met ? "pass" : "FAIL"}]]
    if {!$met} { incr failures }
}

# Report output of a command, kept in a variable. Errors pass through.
proc capture {name body} {
    upvar 1 $name text
    sta::redirect_string_begin
    catch {uplevel 1 $body} result options
    set text [sta::redirect_string_end]
    return -options $options $result
}

proc finish {} {
    global failures report
    if {$failures} {
        say "FLAT TIMING FAIL: $failures"
        close $report
        exit 1
    }
    say "FLAT TIMING PASS"
    close $report
    exit 0
}

say "flat timing of pmu_cluster, mode $mode, corner $corner[expr {$trial ? ", trial on placed data" : ""}]"
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift"; finish }
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF"; finish }

# INPUT FILES
set missing 0
foreach path [list $pmu_netlist $top_netlist $sdc_file] {
    if {![file readable $path]} { fail "cannot read $path"; incr missing }
}
set spef_read 1
foreach path [list $pmu_spef $top_spef $boundary_spef] {
    if {![file readable $path]} {
        if {$trial} {
            say "note: no $path, timed without parasitics"
            set spef_read 0
        } else {
            fail "cannot read $path"
            incr missing
        }
    }
}
if {$missing} { finish }

# LIBRARIES
# One corner a session. Each flavour that a netlist uses is read, and the
# macro's single typical view serves every corner.
set flavours {}
foreach path [list $pmu_netlist $top_netlist] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
        dict set flavours [dict get {L LVT R RVT SL SLVT} $suffix] 1
    }
}
unset text
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The SIMPLE groups hold timing groups on output pins, which are ignored.
suppress_msg 1212
foreach vt [dict keys $flavours] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set names [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $names]} { fail "no $vt $corner Liberty for the $group cells"; finish }
        # The RVT SIMPLE group has two FF versions. The older is the platform's.
        read_liberty [lindex $names 0]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
say "libraries: [join [dict keys $flavours] {, }] at $corner, [join $macros {, }]"

# NETLISTS
read_verilog $pmu_netlist
read_verilog $top_netlist
link_design pmu_cluster
set copies [get_cells -filter "ref_name == pmu" u_pmu*]
if {[llength $copies] != 8} {
    fail "pmu_cluster holds [llength $copies] PMU copies, not 8"
    finish
}

# Every leaf must have a timing view, except taps and fill. Areas are taken
# from Liberty, so taps count in neither share below.
proc walk {instance level} {
    global leaves physical_only
    set children [$instance child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {![$child is_leaf]} {
            walk $child [get_full_name $child]
            continue
        }
        set cell [$child liberty_cell]
        set name [get_name $child]
        if {$cell eq "NULL"} {
            set master [get_name [$child cell]]
            set allowed 0
            foreach pattern $physical_only {
                if {[string match $pattern $master]} { set allowed 1 }
            }
            if {!$allowed} { dict lappend leaves unlinked "[get_full_name $child] ($master)" }
            continue
        }
        dict lappend leaves $level [list $name [get_name $cell]]
    }
    $children finish
}
set leaves {}
walk [sta::top_instance] top
if {[dict exists $leaves unlinked]} {
    set unlinked [dict get $leaves unlinked]
    fail "[llength $unlinked] instances have no timing view, such as [lrange $unlinked 0 4]"
    finish
}

# PARASITICS
# read_spef -path keeps each level's nets apart, so a net that crosses a PMU
# pin would carry the wire of one side only. scripts/spef_join.py joins both
# sides of every such net, clock nets included, and its SPEF is read last,
# which replaces the partial networks of those nets.
if {$spef_read} {
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $pmu_spef
    }
    read_spef $top_spef
    read_spef $boundary_spef
    set file [open $boundary_spef]
    set joined [regexp -all -line {^\*D_NET } [read $file]]
    close $file
    say [format "%-28s %12d" "nets across PMU pins joined" $joined]

    capture annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
        if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
        if {$section eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
            # A driver without loads, such as an unused input port or a
            # half adder's unused output, carries no delay.
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                lappend unannotated $name
                continue
            }
            # An unused input port has no net at all.
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend unannotated $name
            }
        } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
            lappend partial $name
        }
    }
    if {[llength $partial]} {
        fail "[llength $partial] nets only partly annotated, with drivers [join [lrange $partial 0 4] {, }]"
    } else {
        say [format "%-28s %12d     limit = 0" "nets partly annotated" 0]
    }
    if {[llength $unannotated] > $unannotated_limit} {
        fail "[llength $unannotated] nets with loads are not annotated, such as [lrange $unannotated 0 4]"
    } else {
        say [format "%-28s %12d     limit <= %d" "nets not annotated" [llength $unannotated] $unannotated_limit]
    }
}

# CONSTRAINTS
# The SDC picks its mode from SIGNOFF_MODE and propagates the clocks once
# the tree is built.
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
capture messages { read_sdc $sdc_file }
set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|Error).*$} $messages]
if {[llength $misses]} {
    fail "$sdc_file names objects that do not exist: [lrange $misses 0 4]"
}
set clocks_missing 0
foreach clock {clk fclk} {
    if {[sta::find_clock $clock] eq "NULL"} {
        fail "$sdc_file defines no clock $clock"
        incr clocks_missing
    }
}
if {$clocks_missing} { finish }
set_propagated_clock [all_clocks]

# The macro has only a typical view. The PMU's constraints derate it by 10%
# each way and the top's do not reach inside the PMU, so the same derate is
# set here.
foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# SHIFT CASE
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave every gated register untimed in shift. The SDC's case on
# scan_en is moved from the port to the SE pins of the scan flops, so the
# data paths are timed as the SDC defines them, and the clock gates' SE pins
# see scan_en as data, timed against the shift clock at each gate.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_muxes {}
    set gate_pins {}
    set other_loads {}
    set queue [list [list [get_nets scan_en] 1]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net value
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin is_hierarchical]} {
                lappend queue [list [get_nets [get_full_name $pin]] $value]
                continue
            }
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_property $cell liberty_cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set next [expr {[get_property $lib_cell is_inverter] ? 1 - $value : $value}]
                lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $next]
            } elseif {[string match SDFH* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "SE" && $value} {
                lappend scan_muxes $pin
            } elseif {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "SE" && $value} {
                lappend gate_pins $pin
            } else {
                lappend other_loads [get_full_name $pin]
            }
        }
    }
    set_case_analysis 1 $scan_muxes
    say [format "%-28s %12d     held at 1" "scan_en at scan flops" [llength $scan_muxes]]
    say [format "%-28s %12d     timed against the shift clock" "scan_en at clock gates" [llength $gate_pins]]
    if {[llength $other_loads]} {
        fail "scan_en reaches [llength $other_loads] pins other than a scan flop's or a clock gate's SE, such as [join [lrange $other_loads 0 4] {, }]"
    }
}

capture unclocked { check_setup -verbose -no_clock }
if {[regexp {(\d+) unclocked} $unclocked -> count]} {
    fail "$count register clock pins see no clock"
}

# SETUP AND HOLD
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure "setup WNS" $wns ps >= 0
figure "setup TNS" $tns ps
figure "hold WNS" $hold ps >= 0
figure "hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]] ps
capture paths {
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -fields {slew cap fanout}
    report_checks -path_delay min -fields {slew cap fanout}
}
set file [open $out_dir/${tag}_paths.txt w]
puts $file $paths
close $file

# CLOCK INSERTION AND SKEW
# Sinks are the edge-triggered registers and the macro clock pins that clk
# reaches. Each counts with the late arrival of its rising edge, derates
# included, measured from the cluster's clk pin.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro $macros {
    set clock_pins {}
    foreach lib_pin [get_lib_pins -quiet */$macro/*] {
        if {[get_property $lib_pin is_clock]} { lappend clock_pins [get_name $lib_pin] }
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $macro"]] {
        if {[get_property $pin lib_pin_name] in $clock_pins} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set arrivals {}
set fabric 0
set edgeless {}
dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} continue
    # A clock gate held open by a constant can pass the clock without its
    # rising edge, which leaves the register untimed although clocked.
    set arrival [get_property $pin arrival_max_rise]
    if {!($arrival > -1e30 && $arrival < 1e30)} {
        lappend edgeless $name
        continue
    }
    if {"clk" ni $clocks} {
        if {"fclk" in $clocks} { incr fabric }
        continue
    }
    lappend arrivals [list $arrival $name]
}
if {[llength $edgeless]} {
    fail "[llength $edgeless] register clock pins see no rising clock edge, such as [join [lrange $edgeless 0 4] {, }]"
}
if {![llength $arrivals]} {
    fail "clk reaches no register or macro clock pin"
    finish
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
say [format "%-28s %12d     and %d on fclk, not counted" "clk sinks" [llength $arrivals] $fabric]
figure "insertion min" $earliest ps
figure "insertion mean" [expr {$sum / [llength $arrivals]}] ps
figure "insertion max" $latest ps <= $insertion_limit
figure "skew" [expr {$latest - $earliest}] ps <= $skew_limit
say "  earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"

# PMU CLOCK LATENCY
# For each copy, the arrival at its clk pin and the latency from there to its
# own sinks. OpenSTA keeps no arrival on a hierarchical pin, so the pin's
# arrival is taken at the output of the top's driver of its net, and the
# short top wire after it counts in the copy's latency.
set latencies {}
foreach entry $arrivals {
    lassign $entry arrival name
    if {[regexp {^(u_pmu\d+)/} $name -> copy_name]} {
        dict lappend latencies $copy_name $arrival
    }
}
set earliest_latency 1e9
set worst_latency -1e9
foreach copy $copies {
    set copy_name [get_full_name $copy]
    set drivers {}
    set clock_net [get_nets -quiet -of_objects [get_pins $copy_name/clk]]
    foreach pin [get_pins -quiet -of_objects $clock_net] {
        if {[get_property $pin direction] eq "output" && ![string match $copy_name/* [get_full_name $pin]]} {
            lappend drivers $pin
        }
    }
    # Before the tree is built the cluster's clk port drives the pin.
    if {![llength $drivers] && [llength [get_ports -quiet [get_full_name $clock_net]]]} {
        lappend drivers [sta::find_pin [get_full_name $clock_net]]
    }
    if {[llength $drivers] != 1} {
        fail "$copy_name/clk has [llength $drivers] drivers outside the copy, not one"
        continue
    }
    if {![dict exists $latencies $copy_name]} {
        fail "clk reaches no sink inside $copy_name"
        continue
    }
    set pin_arrival [get_property [lindex $drivers 0] arrival_max_rise]
    set values [lsort -real [lmap arrival [dict get $latencies $copy_name] { expr {$arrival - $pin_arrival} }]]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    say [format "%-28s %12.1f ps   latency %.1f %.1f %.1f ps over %d sinks" "$copy_name clk pin" \
        $pin_arrival [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end] [llength $values]]
    set earliest_latency [expr {min($earliest_latency, [lindex $values 0])}]
    set worst_latency [expr {max($worst_latency, [lindex $values end])}]
}
lassign [dict get $pmu_latency_budget $corner] centre tolerance
figure "PMU latency min" $earliest_latency ps >= [expr {$centre - $tolerance}]
figure "PMU latency max" $worst_latency ps <= [expr {$centre + $tolerance}]

# HOLD BUFFERS
# Share of the standard-cell area in hold buffers, for the PMU, the top's own
# cells and the flat design. The stage summaries count by the same names.
source scripts/hold_buffers.tcl
proc cell_area {cell} {
    global areas
    if {![dict exists $areas $cell]} {
        dict set areas $cell [get_property [lindex [get_lib_cells */$cell] 0] area]
    }
    return [dict get $areas $cell]
}
set areas {}
set totals {pmu {cells 0.0 hold 0.0 count 0} top {cells 0.0 hold 0.0 count 0}}
dict for {level members} $leaves {
    set kind [expr {$level eq "top" ? "top" : "pmu"}]
    foreach member $members {
        lassign $member name cell
        if {$cell in $macros} continue
        set area [cell_area $cell]
        dict set totals $kind cells [expr {[dict get $totals $kind cells] + $area}]
        if {[is_hold_buffer $name]} {
            dict set totals $kind hold [expr {[dict get $totals $kind hold] + $area}]
            dict set totals $kind count [expr {[dict get $totals $kind count] + 1}]
        }
    }
}
set flat_cells 0.0
set flat_hold 0.0
foreach kind {pmu top} {
    set cells [dict get $totals $kind cells]
    set hold_area [dict get $totals $kind hold]
    set count [dict get $totals $kind count]
    set flat_cells [expr {$flat_cells + $cells}]
    set flat_hold [expr {$flat_hold + $hold_area}]
    if {$kind eq "pmu"} {
        set cells [expr {$cells / [llength $copies]}]
        set hold_area [expr {$hold_area / [llength $copies]}]
        set count [expr {$count / [llength $copies]}]
    }
    say [format "%-28s %12.1f um2 of %.1f um2, %d cells" "hold buffers, $kind" $hold_area $cells $count]
    figure "hold buffer share, $kind" [expr {$cells > 0 ? 100.0 * $hold_area / $cells : 0.0}] % < $hold_share_limit
}
figure "hold buffer share, flat" [expr {100.0 * $flat_hold / $flat_cells}] % < $hold_share_limit

finish
