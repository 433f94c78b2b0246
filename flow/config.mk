# ORFS settings for synthesis of keelung_bpu

KEELUNG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = keelung_bpu
export DESIGN_NICKNAME = keelung_bpu
export PLATFORM = asap7

# Sources
FLOW_RTL ?= $(sort $(wildcard $(KEELUNG_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(FLOW_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(KEELUNG_ROOT)/flow/sdc/keelung_bpu_flow.sdc

# Macros (synthesis reads only the macro's pins from the kit's view; every timing stage reads make views')
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# LVT first gives the flops and clock buffers; SLVT is measured after synthesis.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

export NUM_CORES ?= 4
