set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts [expr {[info exists ::env(KIT_VT)] ? $::env(KIT_VT) : "LVT"}]
set kit_macros {fakeregfile_128x64}

# LEF TAG OF A FLAVOUR
proc kit_vt_tag {vt} {
    return [string map {LVT L RVT R SLVT SL} $vt]
}

# PHYSICAL VIEWS
proc kit_read_lefs {} {
    global kit_dir kit_vts kit_macros
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $kit_vts {
        read_lef $kit_dir/lef/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
    }
    foreach macro $kit_macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# TIMING VIEWS
# corner is SS, TT or FF. The macros have one typical view, read at every corner.
proc kit_read_libs {corner} {
    global kit_dir kit_vts kit_macros
    set lib_dir $kit_dir/lib/NLDM
    # The SIMPLE groups hold timing groups on output pins, which are ignored.
    suppress_message STA 1212
    foreach vt $kit_vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set names [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            # The RVT SIMPLE group has two FF versions. The older is the platform's.
            read_liberty [lindex [lsort $names] 0]
        }
    }
    foreach macro $kit_macros {
        read_liberty $lib_dir/$macro.lib
    }
}

# PARASITIC ESTIMATES
proc kit_set_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# CELLS KEPT OUT OF REPAIR
# The platform bars the fractional-drive cells to ease congestion. The flops
# without a scan twin are barred too.
proc kit_set_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
}
