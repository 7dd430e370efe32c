# Sphalerite-UQA: ORFS design settings (synthesis)
UQA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UQA_TECH ?= $(UQA_ROOT)/build/flow/tech
UQA_RTL ?= $(UQA_ROOT)/rtl

export DESIGN_NAME = uqa
export DESIGN_NICKNAME = uqa
export PLATFORM = sky130hd

export VERILOG_FILES = $(sort $(wildcard $(UQA_RTL)/*.sv))
export SDC_FILE = $(UQA_ROOT)/constraints/uqa_func.sdc

# SRAMs: LEF copies from the technology set-up, the kit's Liberty
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(UQA_TECH)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(UQA_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS =
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500
export DONT_USE_CELLS += $(shell grep -v '^\#' $(UQA_TECH)/synth_dont_use.txt | cut -d' ' -f1)

# Clock gates from the synthesis pass
export UQA_CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export UQA_CLOCK_GATE_MIN_FLOPS = 4
