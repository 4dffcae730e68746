CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pmu_cluster
export DESIGN_NICKNAME = pmu_cluster

# The PMU is a hardened block, read from its Liberty view, so its own files
# stay out: the cluster's modules and the wrappers that both levels share.
export VERILOG_FILES = $(CLUSTER_ROOT)/rtl/pmu_cluster.v $(sort $(wildcard $(CLUSTER_ROOT)/rtl/cl_*.v)) \
	$(CLUSTER_ROOT)/rtl/clock_gate.v $(CLUSTER_ROOT)/rtl/sync_2ff.v
export SDC_FILE = $(CLUSTER_ROOT)/constraints/pmu_cluster.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# HARDENED PMU
PMU_LEF ?= $(CLUSTER_ROOT)/build/pmu/pmu.lef
PMU_LIB_SS ?= $(CLUSTER_ROOT)/build/pmu/pmu_ss.lib
export ADDITIONAL_LEFS = $(PMU_LEF)
export ADDITIONAL_LIBS = $(PMU_LIB_SS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
