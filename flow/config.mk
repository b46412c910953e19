LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LAYOUT_DIR)/..)

export DESIGN_NAME = bmr
export DESIGN_NICKNAME = bmr
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SRAMs, with both corners that the flow repairs at
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export FLOOR_WIDTH = 2980
export DIE_AREA := $(shell tclsh $(LAYOUT_DIR)/outline.tcl $(FLOOR_WIDTH) die)
export CORE_AREA := $(shell tclsh $(LAYOUT_DIR)/outline.tcl $(FLOOR_WIDTH) core)
export MAKE_TRACKS = $(LAYOUT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_DIR)/routing.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/rows.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 6

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
# spare clusters, on the chains and the clk net before the tree
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1
# Repair keeps the logic as synthesized: cones that it rebuilt for slack kept
# the equivalence check of the final netlist from finishing within its hour.
export SKIP_PIN_SWAP = 1

# clock tree
# IHP's fanout limit of 8 binds the tree too. The tree builder spends skew on
# setup unless bounded, and port budgets allow about 0.3 ns about the mean.
# The tool layer turns the skew bound, in ns, into the tree builder's options.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
export PRE_CTS_TCL = $(LAYOUT_DIR)/clock_tree.tcl
# SRAM clock pins ahead of their read registers, in ns
export SRAM_CLOCK_LEAD = -0.4
# repair after the constraints are read on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_repair.tcl
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
# hold into the SRAM inputs needs the margin to survive routing
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route.tcl

# detailed route and fill
# Decaps are inserted after the repair on extracted wires, whose rounds take
# them for fillers because the kit's decap cells are of class SPACER, and
# before a last detailed routing pass that clears Metal1 around them. The
# total and the lane band's share are derived in the specification's
# Decoupling section.
export PRE_FILLCELL_TCL = $(LAYOUT_DIR)/decaps.tcl
export DECAP_TARGET_PF = 2100
export DECAP_BAND_SHARE = 0.42
# plain fill cells, without the platform's decaps
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Margins of the repair on extracted wires after detailed routing, whose
# command the tool layer supplies. Sign-off times the slow corner at 1.12
# times the nominal capacitance that the flow extracts, which cost the routed
# block 0.29 ns of setup slack.
export ROUTED_SETUP_MARGIN = 0.3
export ROUTED_HOLD_MARGIN = 0.05
