# ============================================================================
# config.mk
# ORFS synthesis settings of wb_top
# ============================================================================

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_FOLDERS ?= $(REPOSITORY)/rtl
SLICE_VIEWS ?= $(REPOSITORY)/build/wb_slice

export DESIGN_NAME     = wb_top
export DESIGN_NICKNAME = wb_top
export PLATFORM        = asap7

# ============================================================================
# Sources
# ============================================================================

# wb_slice is a hardened block here, so its RTL is left out and its
# Liberty view stands for it.
export VERILOG_FILES := $(shell python3 $(REPOSITORY)/flow/rtl_files.py wb_top --black-box wb_slice $(addprefix --rtl ,$(RTL_FOLDERS)))
export SDC_FILE       = $(REPOSITORY)/flow/sdc/wb_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Macros
# ============================================================================

KIT := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x128.lef \
                         $(KIT)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/wb_slice.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_VIEWS)/wb_slice_ss.lib

# ============================================================================
# Synthesis
# ============================================================================

# Slow corner for mapping. The kit's default is the fast one.
export CORNER = WC

# Same mapping choices as the slice: no stock adder map, no generic ABC
# pass, LVT flops and clock buffers with SLVT kept near a sixth of the cells.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ASAP7_USE_VT     = LVT RVT SLVT

export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 65536
export SKIP_REPORT_METRICS   = 1
