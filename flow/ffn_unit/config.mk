export DESIGN_NAME     = ffn_unit
export DESIGN_NICKNAME = ffn_unit
export PLATFORM        = asap7

FFN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SYNTHESIS
# The slices are hardened blocks: their Liberty view makes ffn_slice a black box,
# and the files used only inside the slice stay out.
FFN_SLICE_ONLY = $(wildcard $(FFN_ROOT)/rtl/ffn_slice*.sv) \
                 $(FFN_ROOT)/rtl/ffn_sram_256x64.sv \
                 $(FFN_ROOT)/rtl/ffn_regfile_64x64.sv
export VERILOG_FILES ?= $(filter-out $(FFN_SLICE_ONLY), $(sort $(wildcard $(FFN_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(FFN_ROOT)/flow/ffn_unit.func.sdc

export SLICE_ABSTRACT_DIR ?= $(FFN_ROOT)/build/ffn_slice/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(SLICE_ABSTRACT_DIR)/ffn_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(SLICE_ABSTRACT_DIR)/ffn_slice_SS.lib

# The platform defaults to the fast corner, which would size the logic for FF.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FFN_ROOT)/flow/ffn_slice/clock_gate.tcl
export ICG_CELL                = ICGx2_ASAP7_75t_L

# The platform's adder map builds the adders from the weak HAxp5 and FAx1 cells.
export ADDER_MAP_FILE =
export ABC_AREA       = 0
# Yosys's generic ABC pass folds the prefix adders back into carry chains.
export SYNTH_ARGS     = -noabc
