CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLUSTER_FLOW := $(CLUSTER_ROOT)/flow/pmu_cluster
CLUSTER_BUILD := $(CLUSTER_ROOT)/build/pmu_cluster
CLUSTER_THREADS ?= 8
# The detailed routes (route, fix, eco_route, eco_fix, eco_clean) run at a
# count of their own: they are CPU-bound and run alone on the machine.
CLUSTER_ROUTE_THREADS ?= 14
FLOW_HOME ?= /opt/orfs/flow

# PMU VIEWS
# The placed PMU's abstract and timing views, written by pmu-views.
PMU_LEF ?= $(CLUSTER_ROOT)/build/pmu/pmu.lef
PMU_LIB_SS ?= $(CLUSTER_ROOT)/build/pmu/pmu_ss.lib
PMU_LIB_FF ?= $(CLUSTER_ROOT)/build/pmu/pmu_ff.lib
PMU_GDS ?= $(CLUSTER_ROOT)/build/pmu/final.gds
CLUSTER_VIEWS = $(PMU_LEF) $(PMU_LIB_SS) $(PMU_LIB_FF)

# Timing views of the repairs on the routed top. A top built on the PMU's
# trial views is repaired on its final ones, whose clock tree reads 13 ps
# earlier at SS and FF, so that hold into the slices counts the final
# clock-to-output.
PMU_REPAIR_LIB_SS ?= $(PMU_LIB_SS)
PMU_REPAIR_LIB_FF ?= $(PMU_LIB_FF)

# The platform's list plus DFFHQx4, which has no scan twin. It must be given on
# make's command line because the platform's config overwrites it.
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk WORK_HOME=$(CLUSTER_BUILD)/orfs \
	NUM_CORES=$(CLUSTER_THREADS) PMU_LEF=$(PMU_LEF) PMU_LIB_SS=$(PMU_LIB_SS) \
	'DONT_USE_CELLS=$(CLUSTER_DONT_USE)'
CLUSTER_ORFS_RESULTS = $(CLUSTER_BUILD)/orfs/results/asap7/pmu_cluster/base

CLUSTER_OPENROAD = cd $(CLUSTER_ROOT) && env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	FLOW_LEVEL=pmu_cluster FLOW_THREADS=$(CLUSTER_THREADS) CLUSTER_BUILD=$(CLUSTER_BUILD) PMU_LEF=$(PMU_LEF) PMU_LIB_SS=$(PMU_LIB_SS) PMU_LIB_FF=$(PMU_LIB_FF) \
	openroad -no_init -no_splash -threads $(CLUSTER_THREADS) -exit

CLUSTER_REPAIR_ENV = cd $(CLUSTER_ROOT) && env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	FLOW_LEVEL=pmu_cluster FLOW_THREADS=$(CLUSTER_THREADS) CLUSTER_BUILD=$(CLUSTER_BUILD) PMU_LEF=$(PMU_LEF) \
	PMU_LIB_SS=$(PMU_REPAIR_LIB_SS) PMU_LIB_FF=$(PMU_REPAIR_LIB_FF)
CLUSTER_OPENROAD_REPAIR = $(CLUSTER_REPAIR_ENV) openroad -no_init -no_splash -threads $(CLUSTER_THREADS) -exit
CLUSTER_OPENROAD_ROUTE = $(subst FLOW_THREADS=$(CLUSTER_THREADS),FLOW_THREADS=$(CLUSTER_ROUTE_THREADS),$(subst -threads $(CLUSTER_THREADS),-threads $(CLUSTER_ROUTE_THREADS),$(CLUSTER_OPENROAD)))
CLUSTER_REPAIR_ROUTE_ENV = $(subst FLOW_THREADS=$(CLUSTER_THREADS),FLOW_THREADS=$(CLUSTER_ROUTE_THREADS),$(CLUSTER_REPAIR_ENV))

CLUSTER_SCRIPTS = $(CLUSTER_FLOW)/setup.tcl $(CLUSTER_FLOW)/checks.tcl \
	$(CLUSTER_ROOT)/flow/common/kit.tcl $(CLUSTER_ROOT)/flow/common/report.tcl

# Content stamps: a stamp is rewritten only when the hash of its inputs changes,
# so a stage reruns on new content and never on a new date alone.
define cluster_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts cluster-force
cluster-force:

# SYNTHESIS
$(CLUSTER_BUILD)/stamps/synth: cluster-force
	$(call cluster_stamp,$(shell $(CLUSTER_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p') \
		$(CLUSTER_FLOW)/config.mk $(CLUSTER_ROOT)/constraints/pmu_cluster.sdc $(PMU_LEF) $(PMU_LIB_SS),$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/synth.v: $(CLUSTER_BUILD)/stamps/synth
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v
	cp $(CLUSTER_BUILD)/orfs/reports/asap7/pmu_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/synth_stat.txt
	cp $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v $@

top-synth: $(CLUSTER_BUILD)/synth.v

# FLOORPLAN
$(CLUSTER_BUILD)/stamps/floorplan: $(CLUSTER_BUILD)/synth.v cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_SCRIPTS) $(CLUSTER_FLOW)/floorplan.tcl \
		$(CLUSTER_ROOT)/constraints/pmu_cluster.sdc $(CLUSTER_VIEWS))

$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/stamps/floorplan
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_floorplan.log $(CLUSTER_FLOW)/floorplan.tcl

top-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb

# POWER GRID
$(CLUSTER_BUILD)/stamps/pdn: $(CLUSTER_BUILD)/2_floorplan.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_SCRIPTS) $(CLUSTER_FLOW)/pdn.tcl)

$(CLUSTER_BUILD)/3_pdn.odb: $(CLUSTER_BUILD)/stamps/pdn
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/3_pdn.log $(CLUSTER_FLOW)/pdn.tcl

top-pdn: $(CLUSTER_BUILD)/3_pdn.odb

# SCAN
$(CLUSTER_BUILD)/stamps/scan: $(CLUSTER_BUILD)/3_pdn.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_SCRIPTS) $(CLUSTER_ROOT)/flow/common/scan_insert.tcl \
		$(CLUSTER_FLOW)/scan.tcl)

$(CLUSTER_BUILD)/4_scan.odb: $(CLUSTER_BUILD)/stamps/scan
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/4_scan.log $(CLUSTER_FLOW)/scan.tcl

top-scan: $(CLUSTER_BUILD)/4_scan.odb

# PLACEMENT
$(CLUSTER_BUILD)/stamps/place: $(CLUSTER_BUILD)/4_scan.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_SCRIPTS) $(CLUSTER_ROOT)/flow/common/scan_insert.tcl \
		$(CLUSTER_FLOW)/place.tcl $(CLUSTER_ROOT)/constraints/pmu_cluster.sdc $(CLUSTER_VIEWS) \
		$(CLUSTER_ROOT)/flow/common/layout_image.py)

# The layout picture is drawn by KLayout from the DEF.
CLUSTER_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PMU_LEF)

$(CLUSTER_BUILD)/5_place.odb: $(CLUSTER_BUILD)/stamps/place
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/5_place.log $(CLUSTER_FLOW)/place.tcl
	klayout -zz -r $(CLUSTER_ROOT)/flow/common/layout_image.py -rd layout=$(CLUSTER_BUILD)/5_place.def \
		-rd image=$(CLUSTER_BUILD)/5_place.png -rd lefs="$(CLUSTER_LEFS)"

top-place: $(CLUSTER_BUILD)/5_place.odb

# CLOCK TREE
$(CLUSTER_BUILD)/stamps/cts: $(CLUSTER_BUILD)/5_place.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_SCRIPTS) $(CLUSTER_FLOW)/cts.tcl \
		$(CLUSTER_FLOW)/clock_trunk.tcl $(CLUSTER_ROOT)/flow/common/clock_balance.tcl $(CLUSTER_FLOW)/scan_reorder.tcl $(CLUSTER_ROOT)/flow/common/scan_insert.tcl \
		$(CLUSTER_BUILD)/scan_chains.txt $(CLUSTER_ROOT)/constraints/pmu_cluster.sdc $(CLUSTER_VIEWS))

$(CLUSTER_BUILD)/6_cts.odb: $(CLUSTER_BUILD)/stamps/cts
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/6_cts.log $(CLUSTER_FLOW)/cts.tcl

top-cts: $(CLUSTER_BUILD)/6_cts.odb

# GLOBAL ROUTE, DETAILED ROUTE, EXTRACTION
# The same stages as the PMU's, read with the top's settings.
PYTHON_EXE ?= python3
CLUSTER_BACK = $(CLUSTER_ROOT)/flow/pmu_cluster/level.tcl $(CLUSTER_ROOT)/flow/common/backend.tcl \
	$(CLUSTER_ROOT)/flow/common/kit.tcl $(CLUSTER_ROOT)/flow/common/report.tcl \
	$(CLUSTER_ROOT)/constraints/pmu_cluster.sdc $(CLUSTER_VIEWS)
CLUSTER_REPAIR_BACK = $(filter-out $(PMU_LIB_SS) $(PMU_LIB_FF),$(CLUSTER_BACK)) $(PMU_REPAIR_LIB_SS) $(PMU_REPAIR_LIB_FF)

$(CLUSTER_BUILD)/stamps/grt: $(CLUSTER_BUILD)/6_cts.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_BACK) $(CLUSTER_ROOT)/flow/common/grt.tcl \
		$(CLUSTER_FLOW)/clock_trunk.tcl $(CLUSTER_ROOT)/flow/common/clock_balance.tcl)

$(CLUSTER_BUILD)/7_grt.odb: $(CLUSTER_BUILD)/stamps/grt
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/7_grt.log $(CLUSTER_ROOT)/flow/common/grt.tcl

# The first route stops early (FLOW_FIRST_ROUTE, flow/pmu_cluster/level.tcl).
$(CLUSTER_BUILD)/stamps/route: $(CLUSTER_BUILD)/7_grt.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_BACK) $(CLUSTER_ROOT)/flow/common/route.tcl,FLOW_FIRST_ROUTE=1)

$(CLUSTER_BUILD)/8_route.odb: $(CLUSTER_BUILD)/stamps/route
	export FLOW_FIRST_ROUTE=1; $(CLUSTER_OPENROAD_ROUTE) -log $(CLUSTER_BUILD)/logs/8_route.log $(CLUSTER_ROOT)/flow/common/route.tcl

# The route after the ECO routes every net of the top again, so the top does
# not reroute the first route's violations and the ECO reads that route as
# it is. On the route of commit a46ac78 the reroute of 31 nets ran more than
# 1 h 40 min and went 331, 97 and 94 violations in its first three iterations.
$(CLUSTER_BUILD)/stamps/fix: $(CLUSTER_BUILD)/8_route.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^),first route kept)

$(CLUSTER_BUILD)/8_fix.odb: $(CLUSTER_BUILD)/stamps/fix
	cp $(CLUSTER_BUILD)/8_route.odb $@

$(CLUSTER_BUILD)/stamps/eco: $(CLUSTER_BUILD)/8_fix.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_REPAIR_BACK) $(CLUSTER_ROOT)/flow/common/extract.tcl \
		$(CLUSTER_ROOT)/flow/common/eco.tcl)

$(CLUSTER_BUILD)/9_eco.odb: $(CLUSTER_BUILD)/stamps/eco
	$(CLUSTER_OPENROAD_REPAIR) -log $(CLUSTER_BUILD)/logs/9_extract.log $(CLUSTER_ROOT)/flow/common/extract.tcl
	$(CLUSTER_OPENROAD_REPAIR) -log $(CLUSTER_BUILD)/logs/9_eco.log $(CLUSTER_ROOT)/flow/common/eco.tcl

$(CLUSTER_BUILD)/stamps/eco_route: $(CLUSTER_BUILD)/9_eco.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_BUILD)/eco_start.spef $(CLUSTER_REPAIR_BACK) \
		$(CLUSTER_ROOT)/flow/common/eco_route.tcl $(CLUSTER_ROOT)/flow/pmu_cluster/eco_route.tcl \
		$(CLUSTER_ROOT)/flow/common/route_attempts.sh $(CLUSTER_ROOT)/flow/common/route_pins.tcl)

# Run again on DRT-1231 as the PMU's (route_attempts.sh).
$(CLUSTER_BUILD)/9_eco_route.odb: $(CLUSTER_BUILD)/stamps/eco_route
	$(CLUSTER_REPAIR_ROUTE_ENV) flow/common/route_attempts.sh flow/common/eco_route.tcl $(CLUSTER_BUILD)/eco_route_pins.txt \
		$(CLUSTER_BUILD)/logs/9_eco_route.log openroad -no_init -no_splash -threads $(CLUSTER_ROUTE_THREADS) -exit

# The route after the ECO leaves a few violations and pins over the slew
# limit: the drivers of those pins get stronger twins, and their nets and the
# violations' are routed again (flow/common/eco_fix.tcl), again on DRT-1231 as
# above. A session of its own first extracts the route.
$(CLUSTER_BUILD)/stamps/eco_fix: $(CLUSTER_BUILD)/9_eco_route.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_BUILD)/eco_route_drc.rpt $(CLUSTER_REPAIR_BACK) \
		$(CLUSTER_ROOT)/flow/common/eco_fix.tcl $(CLUSTER_FLOW)/eco_fix.tcl $(CLUSTER_ROOT)/flow/common/route_attempts.sh \
		$(CLUSTER_ROOT)/flow/common/route_pins.tcl $(CLUSTER_ROOT)/flow/common/reroute.tcl)

$(CLUSTER_BUILD)/9_fix.odb: $(CLUSTER_BUILD)/stamps/eco_fix
	export ECO_FIX_PHASE=extract; $(CLUSTER_OPENROAD_REPAIR) -log $(CLUSTER_BUILD)/logs/9_fix_extract.log $(CLUSTER_ROOT)/flow/common/eco_fix.tcl
	$(CLUSTER_REPAIR_ROUTE_ENV) flow/common/route_attempts.sh flow/common/eco_fix.tcl $(CLUSTER_BUILD)/eco_fix_pins.txt \
		$(CLUSTER_BUILD)/logs/9_fix.log openroad -no_init -no_splash -threads $(CLUSTER_ROUTE_THREADS) -exit

# Its last violations are routed again once more (flow/common/eco_clean.tcl).
$(CLUSTER_BUILD)/stamps/eco_clean: $(CLUSTER_BUILD)/9_fix.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_BUILD)/eco_fix_drc.rpt $(CLUSTER_REPAIR_BACK) \
		$(CLUSTER_ROOT)/flow/common/eco_clean.tcl $(CLUSTER_ROOT)/flow/common/route_attempts.sh \
		$(CLUSTER_ROOT)/flow/common/route_pins.tcl $(CLUSTER_ROOT)/flow/common/reroute.tcl)

$(CLUSTER_BUILD)/9_clean.odb: $(CLUSTER_BUILD)/stamps/eco_clean
	$(CLUSTER_REPAIR_ROUTE_ENV) flow/common/route_attempts.sh flow/common/eco_clean.tcl $(CLUSTER_BUILD)/eco_clean_pins.txt \
		$(CLUSTER_BUILD)/logs/9_clean.log openroad -no_init -no_splash -threads $(CLUSTER_ROUTE_THREADS) -exit

$(CLUSTER_BUILD)/stamps/final: $(CLUSTER_BUILD)/9_clean.odb cluster-force
	$(call cluster_stamp,$(filter-out cluster-force,$^) $(CLUSTER_REPAIR_BACK) $(CLUSTER_ROOT)/flow/common/final.tcl,FLOW_FINAL_INPUT=9_clean.odb)

$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/stamps/final
	export FLOW_FINAL_INPUT=9_clean.odb; $(CLUSTER_OPENROAD_REPAIR) -log $(CLUSTER_BUILD)/logs/10_final.log $(CLUSTER_ROOT)/flow/common/final.tcl

# GDS
# The PMU's layout is merged in from its own GDS.
CLUSTER_GDS_IN = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(PMU_GDS)

$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.odb $(PMU_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(CLUSTER_BUILD)/klayout.lyt \
		--lef-files $(CLUSTER_LEFS) --reference-dir $(CLUSTER_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=pmu_cluster -rd in_def=$(CLUSTER_BUILD)/final.def \
		-rd in_files="$(CLUSTER_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(CLUSTER_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_BUILD)/logs/11_gds.log 2>&1
	klayout -zz -r $(CLUSTER_ROOT)/flow/common/layout_image.py -rd layout=$(CLUSTER_BUILD)/final.def \
		-rd image=$(CLUSTER_BUILD)/final.png -rd lefs="$(CLUSTER_LEFS)"

.PHONY: top-grt top-route top-fix top-eco top-eco-route top-eco-fix top-eco-clean top-final top-gds
top-grt: $(CLUSTER_BUILD)/7_grt.odb
top-route: $(CLUSTER_BUILD)/8_route.odb
top-fix: $(CLUSTER_BUILD)/8_fix.odb
top-eco: $(CLUSTER_BUILD)/9_eco.odb
top-eco-route: $(CLUSTER_BUILD)/9_eco_route.odb
top-eco-fix: $(CLUSTER_BUILD)/9_fix.odb
top-eco-clean: $(CLUSTER_BUILD)/9_clean.odb
top-final: $(CLUSTER_BUILD)/final.odb
top-gds: $(CLUSTER_BUILD)/final.gds
