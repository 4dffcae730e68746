# PROJECT CHECKS
# Flat timing, utilization, scan shift and the four-state simulation run on
# the routed views of both levels. The -placed targets run them on the placed
# databases, with netlists and estimated parasitics written to build/scripts.
CHECKS_BUILD := build/scripts
CHECKS_THREADS := 4
CHECKS_PLACED := $(CHECKS_BUILD)/placed
CHECKS_STA = sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

.PHONY: checks check-flat-timing check-utilization check-scan-shift check-four-state \
	checks-placed checks-placed-views check-flat-timing-placed check-utilization-placed check-scan-shift-placed \
	checks-selftest check-flat-timing-selftest check-utilization-selftest check-scan-shift-selftest \
	check-four-state-selftest

checks: check-flat-timing check-utilization check-scan-shift check-four-state

# FLAT TIMING
# One session for each mode and corner. Every session runs, and any failure
# fails the target.
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for mode in func shift; do for corner in SS FF; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_timing.tcl \
			> $(CHECKS_BUILD)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -v '^Warning' $(CHECKS_BUILD)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

check-utilization:
	$(CHECKS_OPENROAD) scripts/utilization.tcl

check-scan-shift:
	scripts/scan_shift.sh pmu
	scripts/scan_shift.sh pmu_cluster

check-four-state:
	scripts/four_state.sh

# PLACED DATA
# No target here names a flow output as a prerequisite, so that a check never
# starts a flow run. A missing input fails the check instead.
checks-placed-views:
	VIEWS_LEVEL=pmu VIEWS_DB=build/pmu/5_place.odb VIEWS_OUT=$(CHECKS_PLACED) \
		$(CHECKS_OPENROAD) scripts/placed_views.tcl
	VIEWS_LEVEL=pmu_cluster VIEWS_DB=build/pmu_cluster/5_place.odb VIEWS_OUT=$(CHECKS_PLACED) \
		$(CHECKS_OPENROAD) scripts/placed_views.tcl

CHECKS_PLACED_FLAT = FLAT_TRIAL=1 FLAT_OUT=$(CHECKS_BUILD)/flat_placed \
	FLAT_PMU_NETLIST=$(CHECKS_PLACED)/pmu.v FLAT_TOP_NETLIST=$(CHECKS_PLACED)/pmu_cluster.v \
	FLAT_PMU_SPEF=$(CHECKS_PLACED)/pmu.spef FLAT_TOP_SPEF=$(CHECKS_PLACED)/pmu_cluster.spef

checks-placed: check-flat-timing-placed check-utilization-placed check-scan-shift-placed check-four-state

check-flat-timing-placed: checks-placed-views
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for mode in func shift; do for corner in SS FF; do \
		$(CHECKS_PLACED_FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_timing.tcl \
			> $(CHECKS_BUILD)/flat_placed_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -v '^Warning' $(CHECKS_BUILD)/flat_placed_$${mode}_$$corner.log; \
	done; done; exit $$status

check-utilization-placed:
	UTIL_PMU_DB=build/pmu/5_place.odb UTIL_TOP_DB=build/pmu_cluster/5_place.odb \
		UTIL_OUT=$(CHECKS_BUILD)/utilization_placed.txt $(CHECKS_OPENROAD) scripts/utilization.tcl

check-scan-shift-placed: checks-placed-views
	SCAN_BUILD=$(CHECKS_BUILD)/scan_placed SCAN_PMU_NETLIST=$(CHECKS_PLACED)/pmu.v scripts/scan_shift.sh pmu
	SCAN_BUILD=$(CHECKS_BUILD)/scan_placed SCAN_PMU_NETLIST=$(CHECKS_PLACED)/pmu.v \
		SCAN_TOP_NETLIST=$(CHECKS_PLACED)/pmu_cluster.v scripts/scan_shift.sh pmu_cluster

# SELF-TESTS
# Each check must fail on its deliberately bad input, for the reason given.
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest

checks-selftest: check-flat-timing-selftest check-utilization-selftest check-scan-shift-selftest \
	check-four-state-selftest

# Constraints without the core clock, and a run that names a SPEF that is not there.
check-flat-timing-selftest: checks-placed-views
	@mkdir -p $(CHECKS_SELFTEST)
	! $(CHECKS_PLACED_FLAT) FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_SDC=tests/cases/flat_missing_clock.sdc \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_clock.log 2>&1
	grep -q "FAIL tests/cases/flat_missing_clock.sdc defines no clock clk" $(CHECKS_SELFTEST)/flat_clock.log
	! $(CHECKS_PLACED_FLAT) FLAT_TRIAL=0 FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_PMU_SPEF=$(CHECKS_SELFTEST)/absent.spef \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_spef.log 2>&1
	grep -q "FAIL cannot read $(CHECKS_SELFTEST)/absent.spef" $(CHECKS_SELFTEST)/flat_spef.log

# A PMU moved to widen a channel, and a PMU drop over its share.
check-utilization-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	CHECK_DB=build/pmu_cluster/5_place.odb BROKEN_DB=$(CHECKS_SELFTEST)/wide_channel.odb \
		$(CHECKS_OPENROAD) tests/cases/wide_channel.tcl
	! UTIL_PMU_DB=build/pmu/5_place.odb UTIL_TOP_DB=$(CHECKS_SELFTEST)/wide_channel.odb \
		UTIL_PMU_IR=tests/cases/ir_over_budget.json UTIL_OUT=$(CHECKS_SELFTEST)/utilization.txt \
		$(CHECKS_OPENROAD) scripts/utilization.tcl > $(CHECKS_SELFTEST)/utilization.log 2>&1
	grep -q "^channel u_pmu0 to u_pmu1 .* FAIL" $(CHECKS_SELFTEST)/utilization.log
	grep -q "^IR drop, PMU .* FAIL" $(CHECKS_SELFTEST)/utilization.log

# A PMU netlist with one flop taken out of chain 3.
check-scan-shift-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	CHECK_DB=build/pmu/5_place.odb CHECK_CHAINS=build/pmu/scan_chains.txt \
		BROKEN_NETLIST=$(CHECKS_SELFTEST)/broken_chain.v $(CHECKS_OPENROAD) tests/cases/broken_chain.tcl
	! SCAN_BUILD=$(CHECKS_SELFTEST)/scan SCAN_PMU_NETLIST=$(CHECKS_SELFTEST)/broken_chain.v \
		scripts/scan_shift.sh pmu > $(CHECKS_SELFTEST)/scan.log 2>&1
	grep -Eq "^FAIL chain3: expected after [0-9]+ cycles .*, came out after [0-9]+ cycles" $(CHECKS_SELFTEST)/scan.log

# An unknown forced onto tok_out_valid after reset.
check-four-state-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	! XPROP_BUILD=$(CHECKS_SELFTEST)/xprop scripts/four_state.sh tests/cases/xprop_forced_x.v \
		> $(CHECKS_SELFTEST)/four_state.log 2>&1
	grep -q "^FAIL tok_out_valid: unknown" $(CHECKS_SELFTEST)/four_state.log
