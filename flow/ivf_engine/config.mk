export PLATFORM = asap7
export DESIGN_NAME = ivf_engine
export DESIGN_NICKNAME = ivf_engine

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PROJECT_FLOW = $(PROJECT_DIR)/flow
LEVEL_DIR = $(PROJECT_FLOW)/ivf_engine
PART_VIEWS = $(PROJECT_DIR)/build/flow/ivf_part/results/asap7/ivf_part/base

# SOURCES
# The partition is a black box here, taken from its abstract's Liberty view.
# Its own top file is left out, and so is its candidate queue wrapper, whose
# SRAM has no view at this level.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ivf_pkg.sv $(filter-out %/ivf_pkg.sv %/ivf_part.sv %/ram_256x64.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ivf_engine.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# MACROS
SRAMS = fakeram7_128x64 fakeram7_2048x39 fakeram7_64x256
SRAM_LIBS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef) $(PART_VIEWS)/ivf_part.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PART_VIEWS)/ivf_part_slow.lib
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds
export PART_SLOW_LIB = $(PART_VIEWS)/ivf_part_slow.lib

# CORNERS
# Each corner reads the partition's view for that corner, written in a
# session of its own.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_VIEWS)/ivf_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_VIEWS)/ivf_part_fast.lib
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

# The top has no clock gates. The tree builder puts every gate on a tree of
# its own beside the free registers and pads the register tree with delay
# buffers to balance the two, which took the top's registers to 650 ps of
# insertion against the 595 ps that must also cover the partitions' trees.
export CLOCK_GATES = 0

# FLOORPLAN
# The outline is sized from the partition's abstract in outline.tcl.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/lib/scan_swap.tcl
export SCAN_EXCLUDE = u_tap/* u_csr/u_div/u_ff
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.55

# Buffer removal before placement must keep the cells that the constraints name.
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/keep_cells.tcl

# Buffers from placement repair need their supply pins joined.
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/lib/connect_supplies.tcl

# SCAN
# Chains are stitched by placement once the cells have moved to their places.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/lib/post_global_place.tcl
export SCAN_CHAINS = 32
export SCAN_CHAIN_MAP = $(RESULTS_DIR)/ivf_engine_chains.csv
export SCAN_PARTITION_MAP = $(PART_VIEWS)/ivf_part_chains.csv

# CLOCK TREE
# The tree builder clocks the top's registers alone: the SRAM clock pins,
# the partitions' clock pins, the divider and both mux inputs come off the
# clock nets first (clock_detach.tcl) and are joined again on branches built
# after the tree (clock.tcl, clock_trunk.tcl). With LVT buffers up to x12 the
# registers' mean arrival was 497 ps; SLVT buffers up to x16f in clusters of
# 20 sinks within 40 um gave 370 ps at 50 ps of clock slew (top-cts-10), which
# leaves the trunk room. Port budgets follow the tree, so the constraints are
# read again once it is built and timing is repaired there.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_detach.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# HOLD
# With both corners loaded, the divided and muxed clocks take the slow
# corner's latency at the fast corner too, so the flow's stages repair setup
# only, and hold.tcl repairs hold after global routing with the fast corner
# alone, after which hold_trim.tcl takes out the hold buffers that cost
# setup at SS with the slow corner alone (make top-route). The flow's margin
# is set out of reach for that.
export HOLD_SLACK_MARGIN = -10000
export HOLD_REPAIR_MARGIN = 15

# ROUTING
# The clock branches are corrected on global routes before the flow's own
# global routing (clock_retune.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/clock_retune.tcl

# Global routing repairs slew, capacitance and setup with its own
# parasitics. Without that repair, top-signoff-1 had 990 pins over the slew
# limit on long nets that placement had judged short. Placement repair keeps
# a margin for the same reason.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ECO
# The routed top is repaired again with extracted parasitics (make top-eco).
# Hold buffers may spend an endpoint's setup slack at SS down to the guard.
# The ECO's first routes routed the whole die afresh, and in top-eco-5 the
# first round's +5.1 ps at SS came out at -44.7 ps after it, with slew up to
# 511 ps on long nets, so setup and slew are repaired with wider margins.
# The route now keeps the untouched nets' guides (top-eco-7); the margins
# have not been narrowed since.
export ECO_SLEW_MARGIN = 30
export ECO_CAP_MARGIN = 30
export ECO_SETUP_MARGIN = 20
export ECO_MAX_PASSES = 1000
# One port path missed hold by 0.5 ps at FF behind a margin of 5 ps
# (top-signoff-19).
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_GUARD = 10
# A split's buffers cost the heap paths 40 ps against release-3 once routed
# (top-read-20). The ECO's own timing has also read the heaps 32 to 40 ps
# better than sign-off (top-eco-15, top-eco-17).
export ECO_SPLIT_GUARD = 50
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# The swap after the last round (eco_swap.tcl) stops at this setup slack.
export ECO_SWAP_GUARD = 5
# From the third round on, the clock session feeds late tree buffers from a
# nearer driver (eco_feed.tcl) and moves each input port's buffer to its pin
# (eco_ports.tcl). In rebuild-2-eco2 a tree net routed round the list
# directory's SRAM set the flat core skew (126.4 to 147.5 ps at SS,
# top-flat-11), and the input ports' long wires set the timing model's
# error (17.7 ps, model-check-7).
export ECO_FEED_ROUND = 3
export ECO_FEED_LATE = 45
export ECO_FEED_WINDOW = 60
export ECO_FEED_REACH = 10
export ECO_PORT_NEAR = 15

# The AXI4-Lite registers on the test branch, against the top registers'
# mean at SS on the extraction. With the far lite_clk cluster on its own
# late feed, they spread over about 40 ps: at +13.2 ps (read by
# top-eco-19's session on top-eco-18's route) they came 43.6 ps late at SS
# (top-signoff-18), and one buffer earlier, near -14 ps, 50.6 ps early at FF
# (top-signoff-19), which left a window from about +2 to +11 ps (7 in
# rebuild-1). With the cluster's feed matched (lite_feed.tcl) they spread
# over about 10 ps, and from SS to FF they move about 40 ps earlier against
# the top registers on the estimates after the global route's retune
# (top-grt-20), where the tree stage without the feed read 41 ps and
# sign-off 47 ps. Both corners were then to pass from about +10 to +37 ps.
# In rebuild-2 the first round's aim of +23 ps left the AXI4-Lite port
# registers 3.3 ps past the port skew limit at SS in capture, at +8.5 ps on
# the sign-off extraction (top-signoff-20). Against the mean of the
# registers on port paths they pass at SS from about 4 to 20 ps earlier,
# and at FF, where the branch moves about half as far, up to about 12 ps
# earlier. The second round aims at -3 ps, about 12 ps earlier. One aim for
# each round.
export ECO_TEST_BRANCH_AIM = 23 -3
