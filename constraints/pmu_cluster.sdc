# MODE
# signoff names the mode in SIGNOFF_MODE and the flow in CLUSTER_SDC_MODE. The
# flow repairs func, then reads shift for a second hold repair of the chains.
set sdc_mode func
if {[info exists ::env(CLUSTER_SDC_MODE)]} { set sdc_mode $::env(CLUSTER_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
switch -- $sdc_mode {
    func    { set clk_period 1000; set fclk_period 4000 }
    shift   { set clk_period 10000; set fclk_period 10000 }
    default { error "pmu_cluster.sdc: unknown mode $sdc_mode" }
}

# CLK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FCLK
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 120 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk fclk}]
}

# CLOCK CROSSINGS
# clk and fclk are asynchronous. Every crossing is a toggle with a two-flop
# synchronizer, or data held stable until such a toggle has been seen, so one
# core period bounds the skew between the bits of a crossing bundle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
# Hold has no meaning between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
# Same bound for the request bundle and the reset handshake into the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The PMU's timing view has one table an arc, which reads its outputs at FF
# up to 15.7 ps later than flat timing of both netlists (median 14.7 ps over
# the 1,031 top registers that PMU outputs drive), and so hides hold misses
# from the top. At 0.85 early every one of them reads 1.4 ps or more
# earlier than flat. Flat timing has no such cell.
set pmu_views [get_lib_cells -quiet */pmu]
if {[llength $pmu_views]} {
    set_timing_derate -early 0.85 -cell_delay $pmu_views
}

# DRIVERS AND LOADS
# Views for the chip are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(CLUSTER_SDC_NO_DRIVERS)] || !$::env(CLUSTER_SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# SCAN ENABLE
# The shift mode holds the scan multiplexers on SI for the whole test, and
# the functional mode holds them on D, so the enable is timed only at the
# shift clock. The flow leaves it free while it builds the enable's tree.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(CLUSTER_SDC_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# RESETS
# rst_n is asynchronous at its pin and enters through a two-flop synchronizer,
# so it is bounded to one core period and has no hold check. frst_n is
# released on an fclk edge, as AHB-Lite's HRESETn, and is timed with the AHB
# ports below.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous pin: its bound above stays.
set_false_path -hold -from [get_ports rst_n]

# PORT DELAYS
# Every cluster port is registered inside, so each budget counts from the mean
# clock arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# Write and read streams
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" vec_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" vec_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" vec_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" vec_*]

# Token links
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" tok_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tok_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" tok_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tok_*]

# AHB-Lite
set_input_delay {*}$fabric -max 2000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 2000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# Resets
# rst_n carries a delay only so that its synchronizer has a clocked start
# point. Its bound above governs every path from it.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 2000 [get_ports frst_n]
set_input_delay {*}$fabric -min 0 [get_ports frst_n]

# Scan
# The tester drives the scan pins from beside the cluster, so they get 100 ps
# and the long routes from the far PMUs to the south-west corner get the rest
# of the cycle. Chain 79 runs through the fabric registers, every other chain
# on clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 79} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[79]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[79]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[79]}]

# The scan enable reaches every flop of the cluster and of the PMUs. It
# arrives 10 ps after the clock. In shift mode the top's tree has the rest of
# the 10 ns cycle to bring it to each PMU pin.
set_input_delay {*}$core -max 10 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
