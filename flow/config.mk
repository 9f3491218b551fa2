FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = singida_dc
export DESIGN_NICKNAME = singida_dc
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/singida_dc/synth/singida_dc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/singida_dc_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export NUM_CORES = 8

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export CORE_UTILIZATION_TARGET = 0.53
export DIE_ASPECT_RATIO = 1.8
# The pin margin is the last site step under 10 um, 9.6 um. With 10 um the
# die of the frozen netlist came out at 2,551,337 um2, over the die-area goal
# of 2,551,000 um2 by 0.01%, because its height rounds up to a whole row.
export CORE_MARGIN = 9.6
# The outline is held at release 2.0's, which the utilization target and
# aspect gave from release 1.1's netlist, so that the chip takes any release
# in the same place. The netlist of the settle rule would have given a die
# 0.96 um wider.
export DIE_OUTLINE = 2142.24 1190.70
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# SPARE CELLS
# Placed and fixed after the macros and rows, before the power grid.
export SPARE_GROUPS = 27
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# LATER STAGES
# Kept apart, so that a change to them reruns no synthesis or placement.
include $(FLOW_DIR)/after_place.mk
