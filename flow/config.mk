# rxdfe synthesis settings for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
BUILD ?= $(REPO_DIR)/build/rxdfe
TAPS ?= 4

# design
export DESIGN_NAME = rxdfe
export DESIGN_NICKNAME = rxdfe
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export WORK_HOME = $(BUILD)/orfs

# sources, in design.json's order where it exists
ifneq ($(wildcard $(REPO_DIR)/design.json),)
export VERILOG_FILES := $(addprefix $(REPO_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/design.json))
else
export VERILOG_FILES := $(REPO_DIR)/rtl/rxdfe_pkg.sv $(REPO_DIR)/rtl/rxdfe_coeffs_pkg.sv \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
endif
export SYNTH_HDL_FRONTEND = slang
# Arrays of registers stay flops. Inferred as memories, those written under several clock
# gates are left unmapped and stop synthesis.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SDC_FILE = $(FLOW_DIR)/constraints/rxdfe_func.sdc

# SRAM macros, with run-time views made by flow/scripts/macro_views.tcl
export MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export MACRO_VIEWS = $(BUILD)/views
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# corners; synthesis maps against the slow one
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
override LIB_FILES = $(SLOW_LIB_FILES)
export LIB_FILES

# synthesis
# The stock adder map and ABC's speed script give ripple adders at the slow corner. The area
# script maps for delay, and the ports of each module keep their names for the SDC's queries.
# Yosys's own ABC pass stays in: without it the area script maps into small gates and the
# block had 2.4 times the cells (HB3 21,000 against 8,800) for the same logic depth.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS =
# Booth-encode the multipliers. Plain array multipliers left ABC working for over 30 minutes
# on the power detector.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11111

# Map enabled registers to a plain flop and a mux. The enable flop's scan twin puts a second
# mux in every path through it, about 0.2 ns more at the slow corner.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1

# signal layers; met5 carries only the supply straps
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
