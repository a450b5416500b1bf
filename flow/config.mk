# OpenROAD-flow-scripts settings for synthesis of marten_corr

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RTL_DIR      ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME     = marten_corr
export DESIGN_NICKNAME = marten_corr
export PLATFORM        = asap7

# Design sources and sizing
export VERILOG_FILES     = $(sort $(wildcard $(RTL_DIR)/*.v))
export LAGS             ?= 56
export VERILOG_TOP_PARAMS = LAGS $(LAGS)
export SDC_FILE          = $(PROJECT_ROOT)/constraints/marten_corr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# Slow corner for mapping
export CORNER = WC

# Flops and clock buffers take the first Vt, logic may use all three
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeregfile_32x46.lef \
                         $(MACRO_DIR)/lef/fakeram7_256x32.lef \
                         $(MACRO_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping: no stock adder cells, and no ABC inside the coarse synth pass
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
