source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/scan_insert.tcl
set_thread_count 8

read_db build/pmu/3_pdn.odb

# SCAN FLOPS
set swapped [scan_swap scan_en]
puts "scan flops: $swapped"

# SUPPLIES OF THE NEW CELLS
global_connect
flow_check_supplies

write_db build/pmu/4_scan.odb
