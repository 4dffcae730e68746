source [file join [file dirname [info script]] setup.tcl]
source flow/common/scan_insert.tcl

read_db $build/3_pdn.odb

# SCAN FLOPS
# The PMU chains already pass through the top in the RTL. The top's own flops
# become scan flops here and are stitched after global placement.
set swapped [scan_swap scan_en]
puts "scan flops: $swapped"

# SUPPLIES OF THE NEW CELLS
global_connect
flow_check_supplies

write_db $build/4_scan.odb
