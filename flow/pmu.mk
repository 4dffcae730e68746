PMU_SAVED_GOAL := $(.DEFAULT_GOAL)
PMU_BUILD := build/pmu
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PMU_THREADS := 8
PMU_OPENROAD := PMU_SDC_MODE=func /usr/bin/time -f "%e s elapsed, %M kB" openroad -threads $(PMU_THREADS) -no_init -no_splash -exit
PMU_COMMON := flow/common/kit.tcl flow/common/report.tcl flow/common/scan_insert.tcl
PMU_SDC := constraints/pmu.sdc

# SOURCES
# The same list as flow/pmu/config.mk reads.
ifneq ($(wildcard designs/pmu.json),)
PMU_RTL := $(shell jq -r '.files[]' designs/pmu.json)
else
PMU_RTL := $(filter-out rtl/cl_% rtl/pmu_cluster.v,$(sort $(wildcard rtl/*.v)))
endif

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of a stage's inputs and settings, and is
# rewritten only when they differ from the last run.
define pmu_stamp
	@mkdir -p $(dir $@) $(PMU_BUILD)/logs
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pmu-force
pmu-force:

# SYNTHESIS
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS
# unless it is given on the command line.
PMU_ORFS := $(PMU_BUILD)/orfs
PMU_SYNTH_SETTINGS := NUM_CORES=$(PMU_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

$(PMU_BUILD)/stamps/synth: pmu-force
	$(call pmu_stamp,$(PMU_RTL) flow/pmu/config.mk,$(PMU_SYNTH_SETTINGS))

$(PMU_BUILD)/synth.v: $(PMU_BUILD)/stamps/synth
	rm -rf $(PMU_ORFS)
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/pmu/config.mk WORK_HOME=$(CURDIR)/$(PMU_ORFS) \
		$(PMU_SYNTH_SETTINGS) synth
	cp $(PMU_ORFS)/reports/asap7/pmu/base/synth_stat.txt $(PMU_BUILD)/synth_stat.txt
	cp $(PMU_ORFS)/results/asap7/pmu/base/1_2_yosys.v $@

# FLOORPLAN
$(PMU_BUILD)/stamps/floorplan: pmu-force $(PMU_BUILD)/synth.v
	$(call pmu_stamp,$(PMU_BUILD)/synth.v flow/pmu/floorplan.tcl $(PMU_COMMON) $(PMU_SDC))

$(PMU_BUILD)/2_floorplan.odb: $(PMU_BUILD)/stamps/floorplan
	$(PMU_OPENROAD) -log $(PMU_BUILD)/logs/2_floorplan.log flow/pmu/floorplan.tcl

# POWER GRID
$(PMU_BUILD)/stamps/pdn: pmu-force $(PMU_BUILD)/2_floorplan.odb
	$(call pmu_stamp,$(PMU_BUILD)/2_floorplan.odb flow/pmu/pdn.tcl $(PMU_COMMON))

$(PMU_BUILD)/3_pdn.odb: $(PMU_BUILD)/stamps/pdn
	$(PMU_OPENROAD) -log $(PMU_BUILD)/logs/3_pdn.log flow/pmu/pdn.tcl

# SCAN FLOPS
$(PMU_BUILD)/stamps/scan: pmu-force $(PMU_BUILD)/3_pdn.odb
	$(call pmu_stamp,$(PMU_BUILD)/3_pdn.odb flow/pmu/scan.tcl $(PMU_COMMON))

$(PMU_BUILD)/4_scan.odb: $(PMU_BUILD)/stamps/scan
	$(PMU_OPENROAD) -log $(PMU_BUILD)/logs/4_scan.log flow/pmu/scan.tcl

# PLACEMENT
# The layout picture is drawn by KLayout from the DEF.
PMU_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_128x64.lef)

$(PMU_BUILD)/stamps/place: pmu-force $(PMU_BUILD)/4_scan.odb
	$(call pmu_stamp,$(PMU_BUILD)/4_scan.odb flow/pmu/place.tcl $(PMU_COMMON) $(PMU_SDC))

$(PMU_BUILD)/5_place.odb: $(PMU_BUILD)/stamps/place
	$(PMU_OPENROAD) -log $(PMU_BUILD)/logs/5_place.log flow/pmu/place.tcl
	klayout -zz -r flow/common/layout_image.py -rd layout=$(PMU_BUILD)/5_place.def \
		-rd image=$(PMU_BUILD)/5_place.png -rd lefs="$(PMU_LEFS)"

# VIEWS FOR THE CLUSTER
$(PMU_BUILD)/stamps/views: pmu-force $(PMU_BUILD)/5_place.odb
	$(call pmu_stamp,$(PMU_BUILD)/5_place.odb flow/pmu/views.tcl $(PMU_COMMON) $(PMU_SDC))

$(PMU_BUILD)/pmu_ss.lib: $(PMU_BUILD)/stamps/views
	PMU_VIEW_CORNER=SS $(PMU_OPENROAD) -log $(PMU_BUILD)/logs/6_views_ss.log flow/pmu/views.tcl
	PMU_VIEW_CORNER=FF $(PMU_OPENROAD) -log $(PMU_BUILD)/logs/6_views_ff.log flow/pmu/views.tcl
	PMU_VIEW_CORNER=TT $(PMU_OPENROAD) -log $(PMU_BUILD)/logs/6_views_tt.log flow/pmu/views.tcl

# TARGETS
.PHONY: pmu-synth pmu-floorplan pmu-pdn pmu-scan pmu-place pmu-views
pmu-synth: $(PMU_BUILD)/synth.v
pmu-floorplan: $(PMU_BUILD)/2_floorplan.odb
pmu-pdn: $(PMU_BUILD)/3_pdn.odb
pmu-scan: $(PMU_BUILD)/4_scan.odb
pmu-place: $(PMU_BUILD)/5_place.odb
pmu-views: $(PMU_BUILD)/pmu_ss.lib

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(PMU_SAVED_GOAL)
