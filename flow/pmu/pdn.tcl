source flow/common/kit.tcl
source flow/common/report.tcl
set_thread_count 8

read_db build/pmu/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 and straps on M5 and M6. The M6 straps are the pins
# that the cluster joins from M7. Every routing with M5 straps at a pitch of
# 5.4 um left its last router violations in one spot of the read crossbar,
# beside the M2-to-M5 via stacks of one strap, whose M3 and M4 landings meet
# the multiplexers' dense pins. At the platform's pitch of 10.8 um there are
# half as many stacks. On the fifth routing's final database, with every
# second strap pair and its vias removed, a static estimate of the worst
# drop (OpenROAD's analyze_power_grid, SS, the tool's default power) went
# from 0.37% to 0.75%, against the partition's share of 1%.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files have horizontal M4 supply bars, which M5 straps over
# each macro join to the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
flow_check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/pmu/3_pdn.odb
