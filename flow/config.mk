# LLRT flow settings

# Design
LLRT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LLRT_DEPTH ?= 4
export DESIGN_NAME = llrt
export DESIGN_NICKNAME = llrt
export PLATFORM = asap7
export FLOW_DIR = $(LLRT_ROOT)/flow

export VERILOG_FILES ?= $(sort $(wildcard $(LLRT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(LLRT_ROOT)/constraints/llrt_func.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = DEPTH $(LLRT_DEPTH)

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Read unpacked arrays as registers, not memories. Memory inference gave the
# register file's counter arrays 48-bit word names that collide with the
# RTL's element names, so the rtl check could not pair them (runs/010).
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan and placement
include $(FLOW_DIR)/layout.mk

# Clock tree and routing
include $(FLOW_DIR)/route.mk
