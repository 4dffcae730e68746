# MODE
# signoff names the mode in SIGNOFF_MODE and the flow in PMU_SDC_MODE. The
# flow repairs func, then reads shift for a second hold repair of the chains.
set sdc_mode func
if {[info exists ::env(PMU_SDC_MODE)]} { set sdc_mode $::env(PMU_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
switch -- $sdc_mode {
    func    { set clk_period 1000 }
    shift   { set clk_period 10000 }
    default { error "pmu.sdc: unknown mode $sdc_mode" }
}

# PORT BUDGETS
# From "Golmud-PMU integration notes", section "Port budgets", in both modes.
set input_max 600
set input_min 0
set output_max 600
set output_min 0
set scan_enable_max 400

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has only a typical view, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS
# Views for the top are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(PMU_SDC_NO_DRIVERS)] || !$::env(PMU_SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# SCAN ENABLE
# The shift mode holds the scan multiplexers on SI for the whole test, and
# the functional mode holds them on D, so the enable is timed only at the
# shift clock. The timing views leave it free, so that the top times the
# enable's arcs in its own shift mode.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(PMU_SDC_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# LOADS
set_load 5 [all_outputs]

# PORT DELAYS
# Each budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs

# The scan enable fans out to every flop, so the top gives it an early
# arrival (integration notes) and the PMU keeps the rest for its tree.
# Only the shift mode and the timing views time it.
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
