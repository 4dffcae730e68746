# SCAN CHAIN ORDER ON THE CLOCK TREE
# Placement stitches each chain by location in stripes, before any clock
# tree exists. On the clock-tree database of the fifth routing's views
# (commit fddad94), 11,484 of the 14,004 links between neighbours of the
# top's chains joined registers on different clock leaves, and the chains
# held 87.8 mm of wire. A link between leaves loses the common-path credit
# below the point where the two clocks part, so with the 5% derates it
# misses hold where a link within one leaf does not, and 8,843 of the
# 11,642 hold buffers of that clock tree stage ended at a scan input.
#
# scan_reorder keeps each chain's registers, ports, length and its first
# and last registers, whose scan input and output reach the ports through
# the buffers that placement put in, and orders the rest again on the
# built tree: the registers of one clock leaf (the net at their clock pins)
# follow each other, nearest first, and the leaves follow each other
# nearest first by their centres. Only scan inputs and the scan-out sinks
# are connected again; buffers of the old links left with no load are
# removed, and a new link longer than reorder_span gets repeaters along
# it. The new order is written to chains_out, in the format of the
# placement's list.

# The instance driving a net, or NULL.
proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Buffers between a net and the register or port behind it.
proc reorder_buffers_behind {net} {
    set found {}
    while {$net ne "NULL"} {
        set inst [reorder_driver $net]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

# The chains of a list file: index, domain, ports and instance names.
proc reorder_read_chains {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index domain in_port out_port length]} {
            lappend chains [list $index $domain $in_port $out_port $length {}]
        } elseif {[llength $chains] && [string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 5 [concat [lindex $last 5] [list [string trim $line]]]
        } else {
            error "scan_reorder: unparsed line in $path: $line"
        }
    }
    close $file
    return $chains
}

# Nearest first: items are {key x y}; returns the keys in order and the last point.
proc reorder_nearest {items x y} {
    set order {}
    while {[llength $items]} {
        set best -1
        set best_distance 0
        set k 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        lassign [lindex $items $best] key x y
        lappend order $key
        set items [lreplace $items $best $best]
    }
    return [list $order $x $y]
}

# A link longer than reorder_span um between two registers gets
# repeaters (reorder_repeater) spaced evenly on the straight line; returns
# the net that the scan input joins.
set reorder_span 60.0
set reorder_repeater BUFx4f_ASAP7_75t_L
set reorder_count 0
proc reorder_repeaters {net from to} {
    global reorder_span reorder_repeater reorder_count
    set block [ord::get_db_block]
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set count [expr {int(ceil($length / $reorder_span)) - 1}]
    set master [[ord::get_db] findMaster $reorder_repeater]
    for {set k 1} {$k <= $count} {incr k} {
        while {[$block findInst scan_link_$reorder_count] ne "NULL" || \
               [$block findNet scan_link_net_$reorder_count] ne "NULL"} {
            incr reorder_count
        }
        set buffer [odb::dbInst_create $block $master scan_link_$reorder_count]
        set output [odb::dbNet_create $block scan_link_net_$reorder_count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set f [expr {double($k) / ($count + 1)}]
        $buffer setLocation [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]
        $buffer setPlacementStatus PLACED
        set net $output
        incr reorder_count
    }
    return $net
}

proc scan_reorder {chains_in chains_out first_stage_pattern} {
    set block [ord::get_db_block]
    set out [open $chains_out w]
    set removed 0
    set between_before 0
    set between_after 0
    foreach chain [reorder_read_chains $chains_in] {
        lassign $chain index domain in_port out_port length names
        if {[llength $names] != $length} {
            error "scan_reorder: chain $index lists [llength $names] registers, header says $length"
        }

        # Registers by clock leaf, with their locations
        set leaves [dict create]
        set old_leaf ""
        foreach name [lsort $names] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan_reorder: no instance $name" }
            lassign [$inst getLocation] x y
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $name $x $y]
        }
        foreach name $names {
            set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
            if {$old_leaf ne "" && $leaf ne $old_leaf} { incr between_before }
            set old_leaf $leaf
        }

        # The chain keeps its first and last registers, whose scan input and
        # output reach the ports through the buffers that placement put in:
        # their leaves come first and last, each register at its end.
        set first [lindex $names 0]
        set last [lindex $names end]
        set first_leaf [[[[$block findInst $first] findITerm CLK] getNet] getName]
        set last_leaf [[[[$block findInst $last] findITerm CLK] getNet] getName]
        lassign [[$block findInst $first] getLocation] x y

        # Leaves nearest first by their centres, registers nearest first within
        set centres {}
        foreach leaf [lsort [dict keys $leaves]] {
            if {$leaf eq $first_leaf || $leaf eq $last_leaf} continue
            set members [dict get $leaves $leaf]
            set cx [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]]] / [llength $members]}]
            set cy [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]]] / [llength $members]}]
            lappend centres [list $leaf $cx $cy]
        }
        set order [list $first]
        set rest [lsearch -all -inline -not -exact -index 0 [dict get $leaves $first_leaf] $first]
        if {$first_leaf eq $last_leaf} {
            set rest [lsearch -all -inline -not -exact -index 0 $rest $last]
        }
        lassign [reorder_nearest $rest $x $y] part x y
        set order [concat $order $part]
        lassign [reorder_nearest $centres $x $y] leaf_order
        foreach leaf $leaf_order {
            lassign [reorder_nearest [dict get $leaves $leaf] $x $y] part x y
            set order [concat $order $part]
        }
        if {$first_leaf ne $last_leaf} {
            set rest [lsearch -all -inline -not -exact -index 0 [dict get $leaves $last_leaf] $last]
            lassign [reorder_nearest $rest $x $y] part x y
            set order [concat $order $part]
        }
        if {$last ne $first} {
            lappend order $last
        }
        if {[llength $order] != $length || [llength [lsort -unique $order]] != $length} {
            error "scan_reorder: chain $index: new order holds [llength $order] registers, not $length"
        }

        # Placement ended no chain on the first stage of a synchronizer, and
        # the last register stays last.
        if {$first_stage_pattern ne "" && [string match $first_stage_pattern [lindex $order end]]} {
            error "scan_reorder: chain $index ends on [lindex $order end]"
        }

        set old_leaf ""
        foreach name $order {
            set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
            if {$old_leaf ne "" && $leaf ne $old_leaf} { incr between_after }
            set old_leaf $leaf
        }

        # The scan-out sink: the port, or the first buffer on its way
        set out_term [$block findBTerm $out_port]
        if {$out_term eq "NULL"} { error "scan_reorder: no port $out_port" }
        set sink $out_term
        set net [$out_term getNet]
        while {1} {
            set driver [reorder_driver $net]
            if {$driver eq "NULL"} { error "scan_reorder: $out_port has no driver" }
            if {[string match SDF* [[$driver getMaster] getName]]} break
            if {![string match BUF* [[$driver getMaster] getName]]} {
                error "scan_reorder: $out_port is driven through [[$driver getMaster] getName]"
            }
            set sink [$driver findITerm A]
            set net [$sink getNet]
        }
        if {[$driver getName] ne [lindex $names end]} {
            error "scan_reorder: $out_port is driven by [$driver getName], not by the chain's last register"
        }

        # Connect again, and keep the buffers that the old links passed. The
        # first register keeps its scan input. A link longer than
        # reorder_span um gets repeaters spaced evenly along it.
        set candidates {}
        set net NULL
        foreach name $order {
            set inst [$block findInst $name]
            set si [$inst findITerm SI]
            if {$net ne "NULL"} {
                set candidates [concat $candidates [reorder_buffers_behind [$si getNet]]]
                $si disconnect
                $si connect [reorder_repeaters $net $previous $inst]
            }
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        }
        $sink disconnect
        $sink connect $net

        # Buffers left without a load go, with their output nets.
        set changed 1
        while {$changed} {
            set changed 0
            foreach inst $candidates {
                if {[lsearch -exact $candidates $inst] < 0} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set loads [llength [$output getBTerms]]
                    foreach iterm [$output getITerms] {
                        if {[$iterm isInputSignal]} { incr loads }
                    }
                    if {$loads} continue
                }
                set candidates [lsearch -all -inline -not -exact $candidates $inst]
                odb::dbInst_destroy $inst
                if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                    odb::dbNet_destroy $output
                }
                incr removed
                set changed 1
            }
        }

        puts $out "chain $index $domain $in_port $out_port [llength $order]"
        foreach name $order { puts $out $name }
    }
    close $out
    puts "scan reorder: links between clock leaves $between_before before, $between_after after; $removed buffers removed, $::reorder_count repeaters added"
    return [list $between_before $between_after $removed]
}
