# NET DRIVER
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# CLOCK DOMAIN
# The clock port behind a register's clock pin, traced back through
# buffers, inverters and clock gates.
proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { error "clock of [$inst getName] has no driver" }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            error "clock of [$inst getName] comes from $master [$gate getName]"
        }
    }
}

# FLOP SWAP
# Every DFFHQN and DFFLQN flop becomes the SDFH or SDFL flop of the same
# drive. Both have only QN, so the chains invert at every stage. SI is tied
# to the flop's own QN until the chains are stitched after placement.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable
    }
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF[HL]QNx\d_} $master]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|DH|DL)} $master]} {
            error "[$inst getName] is a $master, which has no scan twin"
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        regexp {^DFF([HL])QNx(\d)_(.*)$} [[$inst getMaster] getName] -> edge drive suffix
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        if {![dict exists $nets QN]} { dict set nets QN [odb::dbNet_create $block ${name}_qn] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets QN]
    }
    return [llength $flops]
}

# CHAIN STITCHING
# chains holds one {domain scan_in scan_out} entry per chain. The registers of
# a domain are cut into stripes of equal count from west to east, one per
# chain. Each chain runs down the west half of its stripe and back up the
# east half, so it starts and ends near the port edge. Falling-edge
# registers lead their chain (lsort keeps the order of equal keys), so every
# stage shifts once a cycle.
proc scan_stitch {chains max_length list_path buffer_master {first_stage_pattern {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
        dict lappend flops [scan_domain $inst] [list $inst $x $y $edge]
    }

    set domains [lsort -unique [lmap chain $chains { lindex $chain 0 }]]
    foreach domain [dict keys $flops] {
        if {$domain ni $domains} { error "no scan chain is given for clock domain $domain" }
    }

    set list_file [open $list_path w]
    set index 0
    foreach domain $domains {
        set members [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : {}}]
        set ports {}
        foreach chain $chains {
            if {[lindex $chain 0] eq $domain} { lappend ports [lrange $chain 1 2] }
        }
        set members [lsort -integer -index 1 $members]
        set count [llength $members]
        set stripes [llength $ports]
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set first [expr {$stripe * $count / $stripes}]
            set last [expr {($stripe + 1) * $count / $stripes - 1}]
            set group [lrange $members $first $last]
            set middle [expr {[llength $group] / 2}]
            set down [lsort -integer -decreasing -index 2 [lrange $group 0 [expr {$middle - 1}]]]
            set up [lsort -integer -index 2 [lrange $group $middle end]]
            set order [lsort -integer -index 3 [concat $down $up]]
            set order [lmap member $order { lindex $member 0 }]
            if {[llength $order] > $max_length} {
                error "scan chain $index has [llength $order] registers, more than $max_length"
            }

            # A chain never ends on the first stage of a synchronizer.
            if {$first_stage_pattern ne "" && [llength $order] > 1} {
                set end [expr {[llength $order] - 1}]
                for {set swap $end} {$swap >= 0} {incr swap -1} {
                    if {![string match $first_stage_pattern [[lindex $order $swap] getName]]} break
                }
                if {$swap < 0} { error "scan chain $index holds only synchronizer first stages" }
                set tail [lindex $order $end]
                lset order $end [lindex $order $swap]
                lset order $swap $tail
            }

            lassign [lindex $ports $stripe] in_port out_port
            scan_connect_chain $order $in_port $out_port $buffer_master
            puts $list_file "chain $index $domain $in_port $out_port [llength $order]"
            foreach inst $order { puts $list_file [$inst getName] }
            incr index
        }
    }
    close $list_file
    return $index
}

# CHAIN WIRING
# The scan output ports are tied low in the RTL. The tie is cut here, also
# behind any port buffer, and the chain's last QN drives the port instead.
# Scan ports without a buffer get one at the pin, as buffer_ports gives the
# other ports.
proc scan_connect_chain {order in_port out_port buffer_master} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan ports $in_port or $out_port do not exist" }

    set port_net [$in_term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $in_port]
        $in_term connect $port_net
    }
    set net [odb::dbNet_create $block [scan_plain_name $in_port]_scan]
    scan_port_buffer $in_term $port_net $net $buffer_master
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }

    set sink $out_term
    set tied [$out_term getNet]
    while {$tied ne "NULL"} {
        set driver [scan_driver $tied]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $master]} break
        if {![string match BUF* $master]} { error "$out_port is driven by $master, not by a tie" }
        set sink [[$driver getInst] findITerm A]
        set tied [$sink getNet]
    }
    $sink disconnect
    if {$sink eq $out_term} {
        set port_net [odb::dbNet_create $block [scan_plain_name $out_port]_port]
        $out_term connect $port_net
        scan_port_buffer $out_term $net $port_net $buffer_master
    } else {
        $sink connect $net
    }

    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [scan_driver $tied]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tied
    }
}

proc scan_plain_name {port} {
    return [string map {[ _ ] {}} $port]
}

# PORT BUFFER
proc scan_port_buffer {term from to buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master [scan_plain_name [$term getName]]_buffer]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [$term getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
        [expr {min([$box yMin], [[$block getCoreArea] yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
}
