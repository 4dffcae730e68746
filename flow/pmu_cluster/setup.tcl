source flow/common/kit.tcl
source flow/common/report.tcl
source [file join [file dirname [info script]] checks.tcl]

set build $::env(CLUSTER_BUILD)
set sdc_file constraints/pmu_cluster.sdc

# LIBRARIES
# SS for setup and FF for hold, each with its own view of the placed PMU.
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_*]
    }
}
read_liberty -corner ss $::env(PMU_LIB_SS)
read_liberty -corner ff $::env(PMU_LIB_FF)
