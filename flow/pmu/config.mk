PMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pmu
export DESIGN_NICKNAME = pmu

# The file list is the one signoff reads. Until it exists, the cluster's own
# files are left out of rtl/.
ifneq ($(wildcard $(PMU_ROOT)/designs/pmu.json),)
export VERILOG_FILES = $(addprefix $(PMU_ROOT)/,$(shell jq -r '.files[]' $(PMU_ROOT)/designs/pmu.json))
else
export VERILOG_FILES = $(filter-out $(PMU_ROOT)/rtl/cl_% $(PMU_ROOT)/rtl/pmu_cluster.v,$(sort $(wildcard $(PMU_ROOT)/rtl/*.v)))
endif
export SDC_FILE = $(PMU_ROOT)/constraints/pmu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The kit's adder map gives ripple half-adder chains, 64 stages on a 32-bit
# counter. Without it Yosys builds Kogge-Stone carries, and -noabc leaves the
# mapping to the flow's own ABC run.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
