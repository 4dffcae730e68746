# Netlist and estimated parasitics of a placed level, for trial runs of the
# flat timing and scan shift checks before the routed views exist. Usage:
#   VIEWS_LEVEL=pmu VIEWS_DB=build/pmu/5_place.odb VIEWS_OUT=build/scripts/placed \
#     openroad -no_init -exit scripts/placed_views.tcl
source flow/common/kit.tcl

set level $::env(VIEWS_LEVEL)
set out $::env(VIEWS_OUT)
file mkdir $out

read_db $::env(VIEWS_DB)
suppress_message STA 1212
kit_read_libs SS
if {$level eq "pmu_cluster"} {
    read_liberty build/pmu/pmu_ss.lib
}
kit_set_rc

write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.spef
