source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLUSTER GRID
# Rails on M1 and M2 under the rows, M7 straps that also cross the PMUs, and
# the M8 and M9 mesh over the whole L, whose M9 straps are the supply pins.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid cluster -layers {M1 M2}
# The stacked vias up to M7 end in a V6 array, which the deck spaces at 45 nm.
# One cut a layer: with the two columns that the strap's width allows, each
# stack's pads on M3 to M6 were 0.37 to 0.39 um wide, so under every M7 strap
# (one each 5.4 um) about ten M3 and eight M5 tracks were closed every 0.54 um.
# The top's detailed route then stopped at 60 violations after 8 iterations,
# 34 of them signal wires shorted to those pads, mostly on M3.
add_pdn_connect -grid cluster -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid cluster -layers {M7 M8}
# The default V8 array breaks the deck's spacing.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# PMU GRID
# The PMU's supply pins are its M6 straps, reached from the M7 straps above.
define_pdn_grid -name pmu -macro -cells pmu -voltage_domains CORE
# pdngen's V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid pmu -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
flow_check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_pdn.odb
