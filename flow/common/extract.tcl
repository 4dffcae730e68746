source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/backend.tcl
source flow/$::env(FLOW_LEVEL)/level.tcl
set_thread_count $::env(FLOW_THREADS)

# EXTRACTION OF THE ROUTED BLOCK
# extract_parasitics drops the router's patch wires from the database, so
# it runs in a session of its own that writes only the SPEF. Without this the
# block went to sign-off with 12,741 M2 minimum-area misses.
read_db $build/8_fix.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_start.spef
