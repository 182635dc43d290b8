# ----------------------------------------------------------------------------
# config.mk  ORFS synthesis settings of the ncf block
# ----------------------------------------------------------------------------

NCF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Design and kit
# ============================================================================

export DESIGN_NAME   = ncf
export PLATFORM      = asap7
export PLATFORM_DIR  = $(NCF_ROOT)/build/platform/asap7_m7
export VERILOG_FILES ?= $(sort $(wildcard $(NCF_ROOT)/rtl/*.v))
export SDC_FILE      = $(NCF_ROOT)/constraints/ncf_func.sdc

# Synthesis maps at the slow corner (SS, 0.63 V, 100 C)
export CORNER        = WC

# SRAM macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ============================================================================
# Synthesis
# ============================================================================

# The first Vt gives the clock buffers, ties and hold buffers, and the flops
# come from its library alone. SLVT is left out, because ABC then puts about
# 40% of the cells on SLVT, over the specification's 32%. Repair can add SLVT
# by slack later.
export ASAP7_USE_VT  = LVT RVT
export DFF_LIB_FILE  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Keep every module, so that slices and lanes keep their own registers and
# the wrappers (SRAM, clock gate, synchronizers) keep their instance names.
# The adder modules are merged into their parents first, because their
# instances get different constant bits, which no boundary would pass.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
export SYNTH_CANONICALIZE_TCL  = $(NCF_ROOT)/flow/synth_flatten.tcl

# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

export ABC_CLOCK_PERIOD_IN_PS = 1000
