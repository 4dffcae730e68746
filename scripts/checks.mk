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
	flat-sessions flat-report flat-sessions-placed \
	checks-placed checks-placed-views check-flat-timing-placed check-utilization-placed check-scan-shift-placed \
	checks-selftest check-flat-timing-selftest check-flat-hold-selftest check-utilization-selftest \
	check-scan-shift-selftest check-four-state-selftest

checks: check-flat-timing check-utilization check-scan-shift check-four-state

# FLAT TIMING
# The nets across PMU pins are joined into one SPEF first, then one session
# runs for each mode and corner. Every session runs, the check then fails on
# any session without a pass, and the report collates the four.
FLAT_OUT ?= $(CHECKS_BUILD)/flat
FLAT_REPORT ?= $(CHECKS_BUILD)/flat_report.txt

# $(1) output folder, $(2) PMU SPEF, $(3) top SPEF, $(4) settings for each session
define flat_sessions
	@mkdir -p $(1)
	@rm -f $(1)/boundary.spef $(1)/func_*.txt $(1)/shift_*.txt
	scripts/spef_join.py --pmu $(2) --top $(3) --out $(1)/boundary.spef
	@for mode in func shift; do for corner in SS FF; do \
		$(4) FLAT_OUT=$(1) FLAT_PMU_SPEF=$(2) FLAT_TOP_SPEF=$(3) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			$(CHECKS_STA) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1; \
		grep -v '^Warning' $(1)/$${mode}_$$corner.log; \
	done; done
endef

# $(1) output folder
define flat_verdicts
	@status=0; for session in func_ss func_ff shift_ss shift_ff; do \
		grep -q '^FLAT TIMING PASS' $(1)/$$session.txt || status=1; \
	done; exit $$status
endef

flat-sessions:
	$(call flat_sessions,$(FLAT_OUT),build/pmu/final.spef,build/pmu_cluster/final.spef,)

check-flat-timing: flat-sessions
	$(call flat_verdicts,$(FLAT_OUT))

flat-report: flat-sessions
	scripts/flat_report.py $(FLAT_OUT) --out $(FLAT_REPORT)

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

flat-sessions-placed: checks-placed-views
	$(call flat_sessions,$(CHECKS_BUILD)/flat_placed,$(CHECKS_PLACED)/pmu.spef,$(CHECKS_PLACED)/pmu_cluster.spef,$(CHECKS_PLACED_FLAT))

check-flat-timing-placed: flat-sessions-placed
	$(call flat_verdicts,$(CHECKS_BUILD)/flat_placed)

check-utilization-placed:
	UTIL_PMU_DB=build/pmu/5_place.odb UTIL_TOP_DB=build/pmu_cluster/5_place.odb \
		UTIL_OUT=$(CHECKS_BUILD)/utilization_placed.txt $(CHECKS_OPENROAD) scripts/utilization.tcl

check-scan-shift-placed: checks-placed-views
	SCAN_BUILD=$(CHECKS_BUILD)/scan_placed SCAN_PMU_NETLIST=$(CHECKS_PLACED)/pmu.v scripts/scan_shift.sh pmu
	SCAN_BUILD=$(CHECKS_BUILD)/scan_placed SCAN_PMU_NETLIST=$(CHECKS_PLACED)/pmu.v \
		SCAN_TOP_NETLIST=$(CHECKS_PLACED)/pmu_cluster.v SCAN_TOP_CHAINS=build/pmu_cluster/scan_chains.txt \
		scripts/scan_shift.sh pmu_cluster

# SELF-TESTS
# Each check must fail on its deliberately bad input, for the reason given.
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest

checks-selftest: check-flat-timing-selftest check-flat-hold-selftest check-utilization-selftest \
	check-scan-shift-selftest check-four-state-selftest

# Constraints without the core clock, a run that names a SPEF that is not
# there, constraints that hold every clock gate's SE at 1 in shift, and a
# joined SPEF of the routed views without one net across a PMU pin, u_pmu7's
# cfg_rdata[13] driven by output305.
check-flat-timing-selftest: checks-placed-views
	@mkdir -p $(CHECKS_SELFTEST)
	! $(CHECKS_PLACED_FLAT) FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_SDC=tests/cases/flat_gated_shift.sdc \
		FLAT_MODE=shift FLAT_CORNER=FF $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_gated.log 2>&1
	grep -Eq "^FAIL [0-9]+ register clock pins see no rising clock edge" $(CHECKS_SELFTEST)/flat_gated.log
	scripts/spef_join.py --pmu build/pmu/final.spef --top build/pmu_cluster/final.spef \
		--out $(CHECKS_SELFTEST)/boundary.spef
	tests/cases/boundary_net_removed.py $(CHECKS_SELFTEST)/boundary.spef $(CHECKS_SELFTEST)/boundary_removed.spef
	! FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_BOUNDARY_SPEF=$(CHECKS_SELFTEST)/boundary_removed.spef \
		FLAT_MODE=func FLAT_CORNER=FF $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_boundary.log 2>&1
	grep -q "^FAIL 1 nets only partly annotated, with drivers u_pmu7/output305/Y$$" $(CHECKS_SELFTEST)/flat_boundary.log
	! $(CHECKS_PLACED_FLAT) FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_SDC=tests/cases/flat_missing_clock.sdc \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_clock.log 2>&1
	grep -q "FAIL tests/cases/flat_missing_clock.sdc defines no clock clk" $(CHECKS_SELFTEST)/flat_clock.log
	! $(CHECKS_PLACED_FLAT) FLAT_TRIAL=0 FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_PMU_SPEF=$(CHECKS_SELFTEST)/absent.spef \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_spef.log 2>&1
	grep -q "FAIL cannot read $(CHECKS_SELFTEST)/absent.spef" $(CHECKS_SELFTEST)/flat_spef.log

# A cluster netlist of ASAP7 cells, which needs no flow database. Its repair
# buffers (hold1 in the PMU, hold7 at the top) and the delay cells of the
# route after the ECO (hold_hop_N) are over the share at both levels, and
# only the three shares may fail. Without the delay cells every share would
# be under the limit. The top's hold_word register must not count.
check-flat-hold-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	! FLAT_TRIAL=1 FLAT_OUT=$(CHECKS_SELFTEST)/flat_hold FLAT_SDC=tests/cases/flat_hold.sdc \
		FLAT_PMU_NETLIST=tests/cases/flat_hold_pmu.v FLAT_TOP_NETLIST=tests/cases/flat_hold_cluster.v \
		FLAT_PMU_SPEF=$(CHECKS_SELFTEST)/absent.spef FLAT_TOP_SPEF=$(CHECKS_SELFTEST)/absent.spef \
		FLAT_BOUNDARY_SPEF=$(CHECKS_SELFTEST)/absent.spef FLAT_MODE=func FLAT_CORNER=SS \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_hold.log 2>&1
	test $$(grep -Ec "^hold buffer share, (pmu|top|flat) +[0-9.]+ % +limit < 10.0 +FAIL$$" $(CHECKS_SELFTEST)/flat_hold.log) -eq 3
	grep -q "^FLAT TIMING FAIL: 3$$" $(CHECKS_SELFTEST)/flat_hold.log
	grep -Eq "^hold buffers, pmu .*, 3 cells$$" $(CHECKS_SELFTEST)/flat_hold.log
	grep -Eq "^hold buffers, top .*, 3 cells$$" $(CHECKS_SELFTEST)/flat_hold.log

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

# An unknown forced onto tok_out_valid after reset, and the top's own scan
# outputs left undriven.
check-four-state-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	! XPROP_BUILD=$(CHECKS_SELFTEST)/xprop scripts/four_state.sh tests/cases/xprop_forced_x.v \
		> $(CHECKS_SELFTEST)/four_state.log 2>&1
	grep -q "^FAIL tok_out_valid: unknown" $(CHECKS_SELFTEST)/four_state.log
	! XPROP_BUILD=$(CHECKS_SELFTEST)/xprop_float scripts/four_state.sh tests/cases/xprop_scan_out_float.v \
		> $(CHECKS_SELFTEST)/four_state_float.log 2>&1
	grep -q "^FAIL scan_out: unknown" $(CHECKS_SELFTEST)/four_state_float.log
	grep -q "^FOUR STATE FAIL: 1 of " $(CHECKS_SELFTEST)/four_state_float.log
