export DESIGN_NAME     = ffn_slice
export DESIGN_NICKNAME = ffn_slice
export PLATFORM        = asap7

FFN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(FFN_ROOT)/rtl/ffn_slice*.sv)) \
                       $(FFN_ROOT)/rtl/ffn_clock_gate.sv \
                       $(FFN_ROOT)/rtl/ffn_sram_256x64.sv \
                       $(FFN_ROOT)/rtl/ffn_regfile_64x64.sv
export SDC_FILE      = $(FFN_ROOT)/flow/ffn_slice.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The platform defaults to the fast corner, which would size the logic for FF.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FFN_ROOT)/flow/ffn_slice/clock_gate.tcl
export ICG_CELL                = ICGx2_ASAP7_75t_L

# The platform's adder map builds the adder trees from the weak HAxp5 and FAx1 cells.
export ADDER_MAP_FILE =
export ABC_AREA       = 0

# Yosys's own generic ABC pass turned the Kogge-Stone adders back into carry chains (the
# 32-bit write-back add into the partial-output SRAMs), so only the Liberty mapping runs.
export SYNTH_ARGS = -noabc
