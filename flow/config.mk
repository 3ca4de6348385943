FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = mgc
export DESIGN_NICKNAME = mgc
export PLATFORM = asap7

# design
export VERILOG_FILES = $(REPO_DIR)/rtl/mgc_pkg.sv $(filter-out %/mgc_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(REPO_DIR)/constraints/flow.sdc
export MGC_CONSTRAINTS = $(REPO_DIR)/constraints
export SYNTH_HDL_FRONTEND = slang

# sram macros
MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export ABC_AREA = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_swap.tcl

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# timing repair
export TNS_END_PERCENT = 5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supplies.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
