export PLATFORM = asap7
export DESIGN_NAME = ivf_part
export DESIGN_NICKNAME = ivf_part

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PROJECT_FLOW = $(PROJECT_DIR)/flow
LEVEL_DIR = $(PROJECT_FLOW)/ivf_part

# SOURCES
PART_MODULES = ivf_part part_ingress query_store ram_64x256 score_lanes lane_square adder_tree \
  predicate filter cand_rings ram_256x64 part_counts mbist_march
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ivf_pkg.sv $(foreach module,$(PART_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/ivf_part.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# MACROS
MACROS = fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Synthesis maps at the slow corner. Repair sees both corners, with the
# SRAMs' typical view in each. The typical list serves only the partition's
# own typical timing view.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(PROJECT_FLOW)/lib/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 833.3

# Synthesis maps to LVT and RVT only. Mapped for delay, it made 37% of the
# partition's cells SLVT against a limit of 35%, so SLVT is left to timing
# repair, which swaps cells on failing paths alone.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export CLOCK_GATES = 1

# FLOORPLAN
# The outline is sized from the synthesized area in outline.tcl.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/lib/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62

# Buffers from placement repair need their supply pins joined.
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/lib/connect_supplies.tcl

# SCAN
# Chains are stitched by placement once the cells have moved to their places.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/lib/post_global_place.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAP = $(RESULTS_DIR)/ivf_part_chains.csv

# CLOCK TREE
# The tree is built of LVT buffers up to x12 on M5 wires (setup.tcl), with
# the SRAM clock pins hung on the register tree afterwards. Port budgets
# follow the tree, so the constraints are read again once it is built and
# timing is repaired there.
export PRE_CTS_TCL = $(PROJECT_FLOW)/lib/sram_clock_detach.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15
