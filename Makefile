# Golmud-PMU build: models, bench, both flow levels and sign-off.
SHELL := /bin/bash
ROOT := $(abspath .)
THREADS ?= 8
.DEFAULT_GOAL := all

# The top reads the routed PMU's views, or in CI the placed PMU's early views.
PMU_VIEWS ?= build/pmu
PMU_LEF = $(ROOT)/$(PMU_VIEWS)/pmu.lef
PMU_LIB_SS = $(ROOT)/$(PMU_VIEWS)/pmu_ss.lib
PMU_LIB_FF = $(ROOT)/$(PMU_VIEWS)/pmu_ff.lib

# The repairs on the routed top read PMU_REPAIR_VIEWS, the final views when
# the top was built on the trial views (make PMU_VIEWS=build/pmu/trial
# PMU_REPAIR_VIEWS=build/pmu top-gds).
PMU_REPAIR_VIEWS ?= $(PMU_VIEWS)
# The PMU's layout goes into the top's GDS from the same folder.
PMU_GDS = $(ROOT)/$(PMU_REPAIR_VIEWS)/final.gds
PMU_REPAIR_LIB_SS = $(ROOT)/$(PMU_REPAIR_VIEWS)/pmu_ss.lib
PMU_REPAIR_LIB_FF = $(ROOT)/$(PMU_REPAIR_VIEWS)/pmu_ff.lib

include flow/pmu.mk
include flow/pmu_cluster.mk
include scripts/checks.mk
include scripts/formal.mk
include scripts/handoff.mk

.PHONY: all model probe-leg-rc probe-setup-swap probe-clock-extracted ci ci-signoff ci-flow check-pmu-floorplan check-top-floorplan check-selftest signoff clean

all: pmu-gds pmu-views top-gds

# LEVELS
# The top is built on the partition's views, which pmu.mk writes.
$(CLUSTER_BUILD)/stamps/synth: $(PMU_VIEWS)/pmu_ss.lib

# MODEL CHECKING
# Outside CI: the Murphi runs need rumur from Debian's packages.
model:
	bash model/run_models.sh

# CLOCK LEG PARASITICS
# Outside CI: the extracted capacitance of a trunk leg by its neighbours.
probe-leg-rc:
	python3 scripts/leg_rc_probe.py build/leg_rc_probe

# SETUP SWAPS AFTER THE ECO
# Outside CI: the slew and setup swaps of the repair after the ECO on the
# PMU's route after the ECO, with 30 ps of setup margin, up to the reroute.
probe-setup-swap: build/pmu/9_eco_route.odb
	scripts/setup_swap_probe.sh build/setup_swap_probe 30

# TRUNK ON THE FIRST ROUTE
# Outside CI: the clock-tree stage's trunk figures on the extraction that the
# ECO reads, written to clock_extracted.txt beside it. It reruns no stage.
probe-clock-extracted:
	export PROBE_OUT=$(CLUSTER_BUILD)/clock_extracted.txt; $(CLUSTER_OPENROAD_REPAIR) \
		-log $(CLUSTER_BUILD)/logs/probe_clock_extracted.log $(CLUSTER_ROOT)/scripts/clock_extracted_probe.tcl

# CONTINUOUS INTEGRATION
# The four-state check reads the RTL alone: sign-off's bench runs in two
# states, where an output that nothing drives reads 0, so a lost tie-off of
# an output (the cluster's scan_out[79:64]) shows only there.
ci: ci-signoff ci-flow check-four-state check-four-state-selftest

# The reports stay out of build/ci/pmu_cluster, where ci-flow builds the top's
# floorplan at the same time, because signoff refuses an --out that holds
# files it did not write.
CI_SIGNOFF_OUT ?= build/ci/signoff
ci-signoff:
	signoff run signoff/pmu.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_SIGNOFF_OUT)/pmu
	signoff run signoff/pmu_cluster.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
		--out $(CI_SIGNOFF_OUT)/pmu_cluster

# The top's floorplan is built on the early views in a folder of its own.
CI_TOP := PMU_VIEWS=build/pmu/early CLUSTER_BUILD=$(ROOT)/build/ci/pmu_cluster

ci-flow: pmu-place check-pmu-floorplan check-selftest check-flat-hold-selftest pmu-early-views
	$(MAKE) $(CI_TOP) top-floorplan check-top-floorplan
	signoff run signoff/pmu.toml --early build/pmu/5_place.odb -j $(THREADS) --out build/ci/pmu_early
	signoff run signoff/pmu_cluster.toml -D views=build/pmu/early --early build/ci/pmu_cluster/2_floorplan.odb \
		-j $(THREADS) --out build/ci/pmu_cluster_early

# FLOORPLAN AND SCAN TARGETS
check-pmu-floorplan: build/pmu/5_place.odb
	CHECK_LEVEL=pmu CHECK_DB=build/pmu/5_place.odb CHECK_CHAINS=build/pmu/scan_chains.txt \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-top-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb
	CHECK_LEVEL=pmu_cluster CHECK_DB=$(CLUSTER_BUILD)/2_floorplan.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a copy with a turned macro and a moved clock pin.
check-selftest: build/pmu/5_place.odb
	@mkdir -p build/ci
	CHECK_DB=build/pmu/5_place.odb BROKEN_DB=build/ci/broken_pmu.odb \
		openroad -no_init -no_splash -exit tests/cases/broken_floorplan.tcl
	! CHECK_LEVEL=pmu CHECK_DB=build/ci/broken_pmu.odb CHECK_CHAINS=build/pmu/scan_chains.txt \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/ci/broken_pmu.log 2>&1
	grep -q "FAIL clock pin" build/ci/broken_pmu.log
	grep -q "stands .* from the macro behind it" build/ci/broken_pmu.log

# SIGN-OFF
# Both levels to GDS, the whole sign-off of the PMU and then of the top, in
# every mode, and the project's own checks. The PMU is signed off once its
# GDS and views are built, whether or not the top's layout then finishes.
# Every part runs, and the target fails if any of them failed. Both sign-off
# runs write their figures to runs/signoff.csv (--record).
signoff:
	@status=0; \
	if $(MAKE) pmu-gds pmu-views; then \
		signoff run signoff/pmu.toml -j $(THREADS) --record || status=1; \
	else \
		echo "signoff: the PMU's GDS or views did not build; its sign-off did not run"; status=1; \
	fi; \
	if $(MAKE) top-gds; then \
		signoff run signoff/pmu_cluster.toml -j $(THREADS) --record || status=1; \
	else \
		echo "signoff: the top's GDS did not build; its sign-off did not run"; status=1; \
	fi; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
