source flow/common/kit.tcl
source flow/common/report.tcl
set_thread_count 8

# One corner per session, because a session with several gives every view
# the slow clock-to-output delays.
set corner $::env(PMU_VIEW_CORNER)
set suffix [string tolower $corner]
set stage [expr {[info exists ::env(PMU_VIEW_STAGE)] ? $::env(PMU_VIEW_STAGE) : "5_place"}]

read_db build/pmu/$stage.odb
kit_read_libs $corner
set ::env(PMU_SDC_NO_DRIVERS) 1
flow_read_sdc constraints/pmu.sdc
kit_set_rc
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name pmu_$suffix -cell_name pmu build/pmu/pmu_$suffix.lib

# ABSTRACT
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/pmu/pmu.lef
}
