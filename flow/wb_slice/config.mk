# ============================================================================
# config.mk
# ORFS synthesis settings of wb_slice
# ============================================================================

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_FOLDERS ?= $(REPOSITORY)/rtl

export DESIGN_NAME     = wb_slice
export DESIGN_NICKNAME = wb_slice
export PLATFORM        = asap7

# ============================================================================
# Sources
# ============================================================================

# The package comes first; rtl_files.py follows the module tree from the top.
export VERILOG_FILES := $(shell python3 $(REPOSITORY)/flow/rtl_files.py wb_slice $(addprefix --rtl ,$(RTL_FOLDERS)))
export SDC_FILE       = $(REPOSITORY)/flow/sdc/wb_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Macros
# ============================================================================

KIT := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef \
                         $(KIT)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT)/lib/NLDM/fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

# Slow corner for mapping. The kit's default is the fast one.
export CORNER = WC

# The stock adder map and ABC's generic pass leave 800 MHz out of reach at
# this size. LVT comes first so that flops and clock buffers are LVT; SLVT
# then stays near a sixth of the cells, under the 35% ceiling.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ASAP7_USE_VT     = LVT RVT SLVT

export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 65536
export SKIP_REPORT_METRICS   = 1
