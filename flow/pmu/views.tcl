source flow/common/kit.tcl
source flow/common/report.tcl
set_thread_count 8

# One corner per session, because a session with several gives every view
# the slow clock-to-output delays.
set corner $::env(PMU_VIEW_CORNER)
set suffix [string tolower $corner]

# The early views come from the placed block, for checks that run before the
# block is routed.
set early [expr {[info exists ::env(PMU_VIEW_EARLY)] && $::env(PMU_VIEW_EARLY)}]
set out [expr {$early ? "build/pmu/early" : "build/pmu"}]
file mkdir $out
read_db [expr {$early ? "build/pmu/5_place.odb" : "build/pmu/final.odb"}]
kit_read_libs $corner

# The views are written without drivers, because write_timing_model would add
# the clock driver's delay to every arc, and with the scan enable free, so that
# the top times it in shift mode.
set ::clock_tree_built [expr {!$early}]
set ::env(PMU_SDC_NO_DRIVERS) 1
set ::env(PMU_SDC_SCAN_FREE) 1
flow_read_sdc constraints/pmu.sdc
if {$early} {
    kit_set_rc
    estimate_parasitics -placement
} else {
    read_spef build/pmu/final.spef
}

# TIMING MODEL
write_timing_model -library_name pmu_$suffix -cell_name pmu $out/pmu_$suffix.lib

# ABSTRACT
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/pmu.lef
}
